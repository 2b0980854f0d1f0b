`timescale 1ns/1ps

module aligner_tb;

  localparam int MAX_CASES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.329 clk = ~clk;

  // vectors from tests/unit/aligner/vectors.py
  logic [35:0] config_words [MAX_CASES];
  logic [31:0] ref_words [MAX_CASES*512];
  logic [31:0] obs_words [MAX_CASES*512];
  logic [75:0] expect_words [MAX_CASES];
  int          case_count;
  string       vectors;

  logic        align_start = 1'b0;
  logic        align_pair = 1'b0;
  logic [2:0]  align_tag = '0;
  logic [9:0]  align_length = '0;
  logic [4:0]  lag_base = '0;
  logic [15:0] threshold = '0;
  logic        align_busy;
  logic        align_done;
  logic        align_accept;
  logic [5:0]  align_lag;
  logic [15:0] align_peak;
  logic        align_read;
  logic        align_read_pair;
  logic [8:0]  align_ref_addr;
  logic [8:0]  align_obs_addr;
  logic [31:0] align_ref_word;
  logic [31:0] align_obs_word;
  logic [5:0]  lag_a;
  logic [35:0] inverse_gain_a;
  logic [5:0]  lag_b;
  logic [35:0] inverse_gain_b;

  txiq_aligner dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .align_start     (align_start),
    .align_pair      (align_pair),
    .align_tag       (align_tag),
    .align_length    (align_length),
    .lag_base        (lag_base),
    .threshold       (threshold),
    .align_busy      (align_busy),
    .align_done      (align_done),
    .align_accept    (align_accept),
    .align_lag       (align_lag),
    .align_peak      (align_peak),
    .align_read      (align_read),
    .align_read_pair (align_read_pair),
    .align_ref_addr  (align_ref_addr),
    .align_obs_addr  (align_obs_addr),
    .align_ref_word  (align_ref_word),
    .align_obs_word  (align_obs_word),
    .lag_a           (lag_a),
    .inverse_gain_a  (inverse_gain_a),
    .lag_b           (lag_b),
    .inverse_gain_b  (inverse_gain_b)
  );

  // capture reader: the word of a read launched at edge t is on the outputs from edge t+2
  int         case_index = 0;
  logic       read_d;
  logic [8:0] ref_addr_d;
  logic [8:0] obs_addr_d;

  always_ff @(posedge clk) begin
    read_d     <= align_read;
    ref_addr_d <= align_ref_addr;
    obs_addr_d <= align_obs_addr;
    if (read_d) begin
      align_ref_word <= ref_words[case_index*512+int'(ref_addr_d)];
      align_obs_word <= obs_words[case_index*512+int'(obs_addr_d)];
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("BENCH ERROR: %s", message);
    end
  endtask

  initial begin
    #(5_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int file;
    logic [5:0]  kept_lag [2];
    logic [35:0] kept_gain [2];
    kept_lag[0] = '0;
    kept_lag[1] = '0;
    kept_gain[0] = '0;
    kept_gain[1] = '0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_aligner/vectors";
    end
    file = $fopen({vectors, "/counts.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no vectors in %s", vectors);
      $finish;
    end
    void'($fscanf(file, "%d", case_count));
    $fclose(file);
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/ref.hex"}, ref_words);
    $readmemh({vectors, "/obs.hex"}, obs_words);
    $readmemh({vectors, "/expect.hex"}, expect_words);

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int index = 0; index < case_count; index++) begin
      logic [35:0] c;
      logic [75:0] x;
      int          cycles;
      c = config_words[index];
      x = expect_words[index];
      #1;
      case_index = index;
      align_pair = c[0];
      align_tag = c[3:1];
      align_length = c[13:4];
      lag_base = c[18:14];
      threshold = c[34:19];
      align_start = 1'b1;
      @(posedge clk);
      #1;
      align_start = 1'b0;
      cycles = 0;
      while (!align_done) begin
        @(posedge clk);
        #1;
        cycles++;
        if (!align_busy && !align_done) begin
          fail("busy fell before done");
        end
      end
      if (align_accept) begin
        kept_lag[c[0]] = x[6:1];
        kept_gain[c[0]] = {x[40:23], x[58:41]};
      end
      if (align_accept != x[0] || align_lag != x[6:1] || align_peak != x[22:7]) begin
        fail($sformatf("case %0d: accept %0d lag %0d peak %0d, expected %0d %0d %0d", index, align_accept, align_lag,
                       align_peak, x[0], x[6:1], x[22:7]));
      end
      if (lag_a != kept_lag[0] || inverse_gain_a != kept_gain[0] || lag_b != kept_lag[1] ||
          inverse_gain_b != kept_gain[1]) begin
        fail($sformatf("case %0d: pair results a %0d %h b %0d %h, expected a %0d %h b %0d %h", index, lag_a,
                       inverse_gain_a, lag_b, inverse_gain_b, kept_lag[0], kept_gain[0], kept_lag[1], kept_gain[1]));
      end
      if (cycles != int'(x[75:59])) begin
        fail($sformatf("case %0d: %0d cycles, expected %0d", index, cycles, x[75:59]));
      end
      $display("case %0d: accept %0d lag %0d peak %0d gain %h cycles %0d", index, align_accept, align_lag,
               align_peak, c[0] ? inverse_gain_b : inverse_gain_a, cycles);
      repeat (3) @(posedge clk);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
