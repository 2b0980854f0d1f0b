`timescale 1ns/1ps

module estimator_tb #(
  parameter int IMAGE_TAPS = 2
);

  localparam int SET_WIDTH = 32 * IMAGE_TAPS + 24;
  localparam int MAX_PAIRS = 32;
  localparam int MAX_SETS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.329 clk = ~clk;

  // vectors from tests/unit/estimator/vectors.py
  logic [75:0]  config_words [MAX_PAIRS];
  logic [31:0]  ref_words [MAX_PAIRS*512];
  logic [31:0]  obs_words [MAX_PAIRS*512];
  logic [19:0]  expect_words [MAX_PAIRS];
  logic [91:0]  set_words [MAX_SETS];
  logic [31:0]  state_final [256];
  logic [31:0]  weight_final [256];
  int           pair_count;
  int           set_count;
  int           update_cycles;
  string        vectors;

  // dut
  logic        est_start = 1'b0;
  logic        est_pair = 1'b0;
  logic [1:0]  est_chain = '0;
  logic [2:0]  est_tag = '0;
  logic [9:0]  est_length = '0;
  logic        est_last = 1'b0;
  logic [9:0]  max_updates = '0;
  logic [3:0]  forget_shift = '0;
  logic        est_clear = 1'b0;
  logic        est_busy;
  logic        est_done;
  logic        est_safe;
  logic        est_overflow;
  logic [15:0] est_updates;
  logic        est_update_start;
  logic        est_read;
  logic        est_read_pair;
  logic [8:0]  est_ref_addr;
  logic [8:0]  est_obs_addr;
  logic [31:0] est_ref_word;
  logic [31:0] est_obs_word;
  logic [5:0]  lag_a = '0;
  logic [35:0] inverse_gain_a = '0;
  logic [5:0]  lag_b = '0;
  logic [35:0] inverse_gain_b = '0;
  logic        coef_valid;
  logic [1:0]  coef_chain;
  logic [SET_WIDTH-1:0] coef_data;
  logic        coef_ready = 1'b0;
  logic        state_csb;
  logic        state_web;
  logic [3:0]  state_wmask;
  logic [7:0]  state_addr;
  logic [31:0] state_din;
  logic [31:0] state_dout;
  logic        weight_csb;
  logic        weight_web;
  logic [3:0]  weight_wmask;
  logic [7:0]  weight_addr;
  logic [31:0] weight_din;
  logic [31:0] weight_dout;

  txiq_estimator #(
    .IMAGE_TAPS (IMAGE_TAPS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .est_start        (est_start),
    .est_pair         (est_pair),
    .est_chain        (est_chain),
    .est_tag          (est_tag),
    .est_length       (est_length),
    .est_last         (est_last),
    .max_updates      (max_updates),
    .forget_shift     (forget_shift),
    .est_clear        (est_clear),
    .est_busy         (est_busy),
    .est_done         (est_done),
    .est_safe         (est_safe),
    .est_overflow     (est_overflow),
    .est_updates      (est_updates),
    .est_update_start (est_update_start),
    .est_read         (est_read),
    .est_read_pair    (est_read_pair),
    .est_ref_addr     (est_ref_addr),
    .est_obs_addr     (est_obs_addr),
    .est_ref_word     (est_ref_word),
    .est_obs_word     (est_obs_word),
    .lag_a            (lag_a),
    .inverse_gain_a   (inverse_gain_a),
    .lag_b            (lag_b),
    .inverse_gain_b   (inverse_gain_b),
    .coef_valid       (coef_valid),
    .coef_chain       (coef_chain),
    .coef_data        (coef_data),
    .coef_ready       (coef_ready),
    .state_csb        (state_csb),
    .state_web        (state_web),
    .state_wmask      (state_wmask),
    .state_addr       (state_addr),
    .state_din        (state_din),
    .state_dout       (state_dout),
    .weight_csb       (weight_csb),
    .weight_web       (weight_web),
    .weight_wmask     (weight_wmask),
    .weight_addr      (weight_addr),
    .weight_din       (weight_din),
    .weight_dout      (weight_dout)
  );

  txiq_sram_256x32 u_state_ram (
    .clk0    (clk),
    .csb0    (state_csb),
    .web0    (state_web),
    .wmask0  (state_wmask),
    .addr0   (state_addr),
    .din0    (state_din),
    .dout0_q (state_dout)
  );

  txiq_sram_256x32 u_weight_ram (
    .clk0    (clk),
    .csb0    (weight_csb),
    .web0    (weight_web),
    .wmask0  (weight_wmask),
    .addr0   (weight_addr),
    .din0    (weight_din),
    .dout0_q (weight_dout)
  );

  // capture reader: the word of a read launched at edge t is on the outputs from edge t+2
  int          pair_index = 0;
  logic        read_d;
  logic [8:0]  ref_addr_d;
  logic [8:0]  obs_addr_d;
  logic        read_pair_d;

  always_ff @(posedge clk) begin
    read_d      <= est_read;
    ref_addr_d  <= est_ref_addr;
    obs_addr_d  <= est_obs_addr;
    read_pair_d <= est_read_pair;
    if (read_d) begin
      est_ref_word <= ref_words[pair_index*512+int'(ref_addr_d)];
      est_obs_word <= obs_words[pair_index*512+int'(obs_addr_d)];
    end
  end

  // checks
  int errors = 0;
  int interval = 0;
  int interval_max = 0;
  int interval_count = 0;
  int interval_min = 1000;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("BENCH ERROR: %s", message);
    end
  endtask

  always_ff @(posedge clk) begin
    interval <= interval + 1;
    if (est_start) begin
      interval_count <= 0;
    end else if (est_update_start) begin
      if (interval_count > 0 && interval > interval_max) begin
        interval_max <= interval;
      end
      if (interval_count > 0 && interval < interval_min) begin
        interval_min <= interval;
      end
      interval_count <= interval_count + 1;
      interval <= 1;
    end
  end

  // the macros are never accessed at a safe point, and every update has one
  bit safe_seen = 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && est_safe && (!state_csb || !weight_csb)) begin
      fail("macro access while est_safe is high");
    end
    if (est_update_start) begin
      if (!safe_seen) begin
        fail("no safe cycle between two updates");
      end
      safe_seen <= 1'b0;
    end else if (est_safe) begin
      safe_seen <= 1'b1;
    end
  end

  // coefficient handshake with random delays; the set must hold until taken
  int          sets_taken = 0;
  logic [SET_WIDTH-1:0] held_data;
  logic [1:0]  held_chain;

  initial begin
    int wait_cycles;
    forever begin
      @(posedge clk);
      if (coef_valid) begin
        held_data = coef_data;
        held_chain = coef_chain;
        wait_cycles = $urandom_range(0, 400);
        repeat (wait_cycles) begin
          @(posedge clk);
          if (!coef_valid || coef_data != held_data || coef_chain != held_chain) begin
            fail("coefficient set changed before it was taken");
          end
        end
        #1;
        coef_ready = 1'b1;
        @(posedge clk);
        #1;
        coef_ready = 1'b0;
        if (sets_taken < set_count) begin
          if ({held_chain, held_data} != set_words[sets_taken][SET_WIDTH+1:0]) begin
            fail($sformatf("set %0d: chain %0d data %h, expected %h", sets_taken, held_chain, held_data,
                           set_words[sets_taken][SET_WIDTH+1:0]));
          end
        end else begin
          fail("unexpected coefficient set");
        end
        sets_taken++;
      end
    end
  end

  // watchdog
  initial begin
    #(20_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int counts [2];
    int file;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_estimator/vectors";
    end
    file = $fopen({vectors, "/counts.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no vectors in %s", vectors);
      $finish;
    end
    void'($fscanf(file, "%d %d %d", pair_count, set_count, update_cycles));
    $fclose(file);
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/ref.hex"}, ref_words);
    $readmemh({vectors, "/obs.hex"}, obs_words);
    $readmemh({vectors, "/expect.hex"}, expect_words);
    $readmemh({vectors, "/sets.hex"}, set_words);
    $readmemh({vectors, "/state_final.hex"}, state_final);
    $readmemh({vectors, "/weight_final.hex"}, weight_final);
    $readmemh({vectors, "/state_init.hex"}, u_state_ram.u_macro.mem);
    $readmemh({vectors, "/weight_init.hex"}, u_weight_ram.u_macro.mem);

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int index = 0; index < pair_count; index++) begin
      logic [75:0] c;
      c = config_words[index];
      while (est_busy) begin
        @(posedge clk);
      end
      #1;
      pair_index = index;
      est_chain = c[1:0];
      est_pair = c[2];
      est_tag = c[5:3];
      est_length = c[15:6];
      est_last = c[16];
      max_updates = c[26:17];
      forget_shift = c[30:27];
      est_clear = c[31];
      if (c[2]) begin
        lag_b = c[37:32];
        inverse_gain_b = {c[55:38], c[73:56]};
      end else begin
        lag_a = c[37:32];
        inverse_gain_a = {c[55:38], c[73:56]};
      end
      est_start = 1'b1;
      @(posedge clk);
      #1;
      est_start = 1'b0;
      est_clear = 1'b0;
      while (!est_done) begin
        @(posedge clk);
        #1;
      end
      if (est_updates != 16'(expect_words[index][15:0])) begin
        fail($sformatf("pair %0d: %0d updates, expected %0d", index, est_updates, expect_words[index][15:0]));
      end
      if (est_overflow != expect_words[index][16]) begin
        fail($sformatf("pair %0d: overflow %0d, expected %0d", index, est_overflow, expect_words[index][16]));
      end
      $display("pair %0d chain %0d updates %0d", index, c[1:0], est_updates);
    end

    while (sets_taken < set_count || coef_valid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    for (int address = 0; address < 256; address++) begin
      if (u_state_ram.u_macro.mem[address] !== state_final[address]) begin
        fail($sformatf("state word %0d is %h, expected %h", address, u_state_ram.u_macro.mem[address],
                       state_final[address]));
      end
      if (u_weight_ram.u_macro.mem[address] !== weight_final[address]) begin
        fail($sformatf("weight word %0d is %h, expected %h", address, u_weight_ram.u_macro.mem[address],
                       weight_final[address]));
      end
    end

    $display("IMAGE_TAPS %0d", IMAGE_TAPS);
    $display("FIGURE update_cycles %0d", interval_max);
    if (interval_max > 64) begin
      fail("update interval above 64 cycles");
    end
    if (interval_min != update_cycles) begin
      fail($sformatf("shortest update interval %0d cycles, the model schedule has %0d", interval_min, update_cycles));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
