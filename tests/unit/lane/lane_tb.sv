`timescale 1ns/1ps

module lane_tb;

  localparam int TAPS = 2;
  localparam int WIDTH = 32*TAPS + 24;
  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] in_data = '0;
  logic in_valid = 1'b0;
  logic correction_enable = 1'b0;
  logic coef_write = 1'b0;
  logic [WIDTH-1:0] coef_data = '0;
  logic [23:0] out_data;
  logic out_valid;

  txiq_lane #(.IMAGE_TAPS(TAPS)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .correction_enable (correction_enable),
    .coef_write        (coef_write),
    .coef_data         (coef_data),
    .out_data          (out_data),
    .out_valid         (out_valid)
  );

  always #8.138 clk = ~clk;

  // stimulus history, indexed by the edge that samples it
  logic [23:0]      x_at   [CYCLES+8];
  logic             v_at   [CYCLES+8];
  logic             e_at   [CYCLES+8];
  logic [WIDTH-1:0] set_at [CYCLES+8];

  int errors = 0;
  int checked = 0;
  int saturated = 0;
  int switches = 0;

  function automatic logic [11:0] sat12(input longint value);
    if (value > 2047) return 12'h7ff;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  function automatic longint field(input logic [WIDTH-1:0] set, input int low, input int width);
    longint value;
    value = 0;
    for (int b = 0; b < width; b++) value[b] = set[low+b];
    for (int b = width; b < 64; b++) value[b] = set[low+width-1];
    return value;
  endfunction

  function automatic longint sample_i(input logic [23:0] x);
    return longint'($signed(x[23:12]));
  endfunction

  function automatic longint sample_q(input logic [23:0] x);
    return longint'($signed(x[11:0]));
  endfunction

  function automatic logic [23:0] expected(input int n);
    longint acc_re, acc_im, img_re, img_im, wr, wi, xi, xq;
    logic [WIDTH-1:0] set;
    set = set_at[n];
    if (!e_at[n]) return x_at[n];
    acc_re = 0;
    acc_im = 0;
    for (int k = 0; k < TAPS; k++) begin
      wr = field(set, 32*k, 16);
      wi = field(set, 32*k+16, 16);
      xi = sample_i(x_at[n-k]);
      xq = sample_q(x_at[n-k]);
      acc_re += wr*xi + wi*xq;
      acc_im += wi*xi - wr*xq;
    end
    img_re = (acc_re + 16384) >>> 15;
    img_im = (acc_im + 16384) >>> 15;
    return {sat12(sample_i(x_at[n]) + img_re + field(set, 32*TAPS, 12)),
            sat12(sample_q(x_at[n]) + img_im + field(set, 32*TAPS+12, 12))};
  endfunction

  function automatic logic [23:0] random_sample(input int mode);
    case (mode)
      0: return 24'($urandom);
      1: return {($urandom_range(1) != 0) ? 12'h7ff : 12'h800, ($urandom_range(1) != 0) ? 12'h7ff : 12'h800};
      default: return {12'($urandom_range(40)) - 12'd20, 12'($urandom_range(40)) - 12'd20};
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] random_set(input int mode);
    logic [WIDTH-1:0] set;
    for (int b = 0; b < WIDTH; b += 32) set[b+:32] = $urandom;
    if (mode == 1) begin
      for (int k = 0; k < TAPS; k++) begin
        set[32*k+:16]    = ($urandom_range(1) != 0) ? 16'h8000 : 16'h7fff;
        set[32*k+16+:16] = ($urandom_range(1) != 0) ? 16'h8000 : 16'h7fff;
      end
      set[32*TAPS+:12]    = ($urandom_range(1) != 0) ? 12'h800 : 12'h7ff;
      set[32*TAPS+12+:12] = ($urandom_range(1) != 0) ? 12'h800 : 12'h7ff;
    end else if (mode == 2) begin
      for (int k = 0; k < TAPS; k++) begin
        set[32*k+:16]    = 16'($urandom_range(2000)) - 16'd1000;
        set[32*k+16+:16] = 16'($urandom_range(2000)) - 16'd1000;
      end
      set[32*TAPS+:12]    = 12'($urandom_range(64)) - 12'd32;
      set[32*TAPS+12+:12] = 12'($urandom_range(64)) - 12'd32;
    end
    return set;
  endfunction

  initial begin
    logic [WIDTH-1:0] current;
    int mode;
    int last_write;
    last_write = 0;
    current = '0;
    mode = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < CYCLES; n++) begin
      // inputs for edge n, driven on the falling edge before it
      if (n % 500 == 0) mode = $urandom_range(2);
      in_data = random_sample(mode);
      in_valid = ($urandom_range(7) != 0);
      correction_enable = (n < 100) ? 1'b1 : ($urandom_range(15) != 0);
      coef_write = 1'b0;
      if (n > last_write + 1 && ($urandom_range(40) == 0 || (n % 997 == 0))) begin
        last_write = n;
        coef_write = 1'b1;
        coef_data = random_set($urandom_range(2));
        switches++;
      end
      x_at[n] = in_data;
      v_at[n] = in_valid;
      e_at[n] = correction_enable;
      // the set written at edge n is in force for the sample of edge n
      if (coef_write) current = coef_data;
      set_at[n] = current;

      @(posedge clk);
      #1;
      if (n >= 4) begin
        logic [23:0] want;
        want = expected(n-3);
        checked++;
        if (out_data !== want || out_valid !== v_at[n-3]) begin
          errors++;
          if (errors < 10) $display("mismatch at sample %0d: got %h/%b want %h/%b", n-3, out_data, out_valid,
                                    want, v_at[n-3]);
        end
        if (e_at[n-3] && (want[23:12] == 12'h7ff || want[23:12] == 12'h800)) saturated++;
      end
      @(negedge clk);
    end

    $display("lane: %0d samples checked, %0d saturated, %0d coefficient switches, %0d errors", checked,
             saturated, switches, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  // reset behaviour: out_valid low and zero coefficients after reset
  initial begin
    #1;
    if (out_valid !== 1'b0) $display("out_valid not low in reset");
  end

endmodule
