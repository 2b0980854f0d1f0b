module txiq_lane #(
  parameter int IMAGE_TAPS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [23:0]                  in_data,
  input  logic                         in_valid,
  input  logic                         correction_enable,

  input  logic                         coef_write,
  input  logic [32*IMAGE_TAPS+23:0]    coef_data,

  output logic [23:0]                  out_data,
  output logic                         out_valid
);

  localparam int TAPS = IMAGE_TAPS;

  // coefficient set
  logic [32*TAPS-1:0] image_coef_q;
  logic [23:0]        leakage_hold_q;
  logic [23:0]        leakage_q;
  logic [1:0]         leakage_load_q;

  // pipeline
  logic [24*TAPS-1:0]  history_q;
  logic [29:0]         product_re_sum_q;
  logic [29:0]         product_re_carry_q;
  logic [29:0]         product_im_sum_q;
  logic [29:0]         product_im_carry_q;
  logic [23:0]         sample2_q;
  logic [23:0]         sample3_q;
  logic signed [14:0]  image_re_q;
  logic signed [14:0]  image_im_q;
  logic [23:0]         out_data_q;
  logic [3:0]          valid_q;
  logic [2:0]          enable_q;

  // coefficient registers
  // the products of a sample are formed one edge after its input register, so the image taps change at
  // the write edge and the leakage, used two edges later, follows two edges after that. Writes must be at
  // least two cycles apart, which the receiver's handshake guarantees.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_coef_q   <= '0;
      leakage_q      <= '0;
      leakage_load_q <= '0;
    end else begin
      if (coef_write) begin
        image_coef_q <= coef_data[32*TAPS-1:0];
      end
      leakage_load_q <= {leakage_load_q[0], coef_write};
      if (leakage_load_q[1]) begin
        leakage_q <= leakage_hold_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      leakage_hold_q <= coef_data[32*TAPS+23:32*TAPS];
    end
  end

  // input register and sample history
  // cleared by reset so that the first sample after a reset sees x[n-1] = 0, as the specification states
  if (TAPS > 1) begin : g_history
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_q <= '0;
      end else begin
        history_q <= {history_q[24*TAPS-25:0], in_data};
      end
    end
  end else begin : g_single
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history_q <= '0;
      end else begin
        history_q <= in_data;
      end
    end
  end

  // product register
  // Every partial product of the image sum is one bit of a carry-save tree, and the register keeps the tree's
  // sum and carry words, so the image sum stage makes the one carry-propagate add. Products are signed
  // (Baugh-Wooley): a partial product of negative weight enters inverted, and its -2^k goes into one constant
  // row together with the rounding constant.
  localparam int unsigned ROWS = 24 * TAPS + 1;

  function automatic logic negative_weight(input int unsigned i, input int unsigned j, input logic negated);
    return ((i == 15) != (j == 11)) != negated;
  endfunction

  function automatic logic [29:0] product_row(input logic [15:0] weight, input logic [11:0] sample,
                                              input int unsigned j, input logic negated);
    logic [29:0] row;
    row = '0;
    for (int unsigned i = 0; i < 16; i++) begin
      row[i+j] = (weight[i] & sample[j]) ^ negative_weight(i, j, negated);
    end
    return row;
  endfunction

  function automatic logic [29:0] product_constant(input logic negated);
    logic [29:0] value;
    value = '0;
    for (int unsigned i = 0; i < 16; i++) begin
      for (int unsigned j = 0; j < 12; j++) begin
        if (negative_weight(i, j, negated)) begin
          value = value - (30'd1 << (i + j));
        end
      end
    end
    return value;
  endfunction

  localparam logic [29:0] CONSTANT_RE = 30'd16384 + 30'(TAPS) * (product_constant(1'b0) + product_constant(1'b0));
  localparam logic [29:0] CONSTANT_IM = 30'd16384 + 30'(TAPS) * (product_constant(1'b0) + product_constant(1'b1));

  function automatic int unsigned rows_at(int unsigned level);
    int unsigned count;
    count = ROWS;
    for (int unsigned step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int unsigned level_count();
    int unsigned count;
    int unsigned levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int unsigned LEVELS = level_count();

  logic [29:0] rows_re [LEVELS+1][ROWS] /* verilator split_var */;
  logic [29:0] rows_im [LEVELS+1][ROWS] /* verilator split_var */;

  // partial products
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [15:0] weight_re;
    logic [15:0] weight_im;
    logic [11:0] sample_i;
    logic [11:0] sample_q;

    assign weight_re = image_coef_q[32*k+:16];
    assign weight_im = image_coef_q[32*k+16+:16];
    assign sample_i  = history_q[24*k+12+:12];
    assign sample_q  = history_q[24*k+:12];

    for (genvar j = 0; j < 12; j++) begin : g_row
      assign rows_re[0][24*k+j]    = product_row(weight_re, sample_i, j, 1'b0);
      assign rows_re[0][24*k+12+j] = product_row(weight_im, sample_q, j, 1'b0);
      assign rows_im[0][24*k+j]    = product_row(weight_im, sample_i, j, 1'b0);
      assign rows_im[0][24*k+12+j] = product_row(weight_re, sample_q, j, 1'b1);
    end
  end

  assign rows_re[0][ROWS-1] = CONSTANT_RE;
  assign rows_im[0][ROWS-1] = CONSTANT_IM;

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int unsigned COUNT = rows_at(level);
    localparam int unsigned GROUPS = COUNT / 3;
    localparam int unsigned REST = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [29:0] x_re;
      logic [29:0] y_re;
      logic [29:0] z_re;
      logic [29:0] x_im;
      logic [29:0] y_im;
      logic [29:0] z_im;

      assign x_re = rows_re[level][3*group];
      assign y_re = rows_re[level][3*group+1];
      assign z_re = rows_re[level][3*group+2];
      assign x_im = rows_im[level][3*group];
      assign y_im = rows_im[level][3*group+1];
      assign z_im = rows_im[level][3*group+2];
      assign rows_re[level+1][2*group]   = x_re ^ y_re ^ z_re;
      assign rows_re[level+1][2*group+1] = ((x_re & y_re) | (x_re & z_re) | (y_re & z_re)) << 1;
      assign rows_im[level+1][2*group]   = x_im ^ y_im ^ z_im;
      assign rows_im[level+1][2*group+1] = ((x_im & y_im) | (x_im & z_im) | (y_im & z_im)) << 1;
    end

    for (genvar index = 0; index < REST; index++) begin : g_pass
      assign rows_re[level+1][2*GROUPS+index] = rows_re[level][3*GROUPS+index];
      assign rows_im[level+1][2*GROUPS+index] = rows_im[level][3*GROUPS+index];
    end

    for (genvar index = 2 * GROUPS + REST; index < ROWS; index++) begin : g_unused
      assign rows_re[level+1][index] = '0;
      assign rows_im[level+1][index] = '0;
    end
  end

  always_ff @(posedge clk) begin
    product_re_sum_q   <= rows_re[LEVELS][0];
    product_re_carry_q <= rows_re[LEVELS][1];
    product_im_sum_q   <= rows_im[LEVELS][0];
    product_im_carry_q <= rows_im[LEVELS][1];
    sample2_q          <= history_q[23:0];
  end

  // image sum register
  // the sum is exact in 30 bits, so its bits 29:15 are the rounded image term
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] sum_re;
  logic [29:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = product_re_sum_q + product_re_carry_q;
  assign sum_im = product_im_sum_q + product_im_carry_q;

  always_ff @(posedge clk) begin
    image_re_q <= sum_re[29:15];
    image_im_q <= sum_im[29:15];
    sample3_q  <= sample2_q;
  end

  // output register
  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7ff;
    end else if (value < -16'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  logic signed [15:0] total_re;
  logic signed [15:0] total_im;

  assign total_re = 16'($signed(sample3_q[23:12])) + 16'(image_re_q) + 16'($signed(leakage_q[11:0]));
  assign total_im = 16'($signed(sample3_q[11:0])) + 16'(image_im_q) + 16'($signed(leakage_q[23:12]));

  always_ff @(posedge clk) begin
    if (enable_q[2]) begin
      out_data_q <= {saturate(total_re), saturate(total_im)};
    end else begin
      out_data_q <= sample3_q;
    end
  end

  // valid and enable beside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= '0;
      enable_q <= '0;
    end else begin
      valid_q  <= {valid_q[2:0], in_valid};
      enable_q <= {enable_q[1:0], correction_enable};
    end
  end

  assign out_data  = out_data_q;
  assign out_valid = valid_q[3];

endmodule
