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
  logic signed [28:0]  product_re_q [TAPS];
  logic signed [28:0]  product_im_q [TAPS];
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
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      logic signed [15:0] weight_re;
      logic signed [15:0] weight_im;
      logic signed [11:0] sample_i;
      logic signed [11:0] sample_q;
      weight_re = image_coef_q[32*k+:16];
      weight_im = image_coef_q[32*k+16+:16];
      sample_i  = history_q[24*k+12+:12];
      sample_q  = history_q[24*k+:12];
      product_re_q[k] <= weight_re * sample_i + weight_im * sample_q;
      product_im_q[k] <= weight_im * sample_i - weight_re * sample_q;
    end
    sample2_q <= history_q[23:0];
  end

  // image sum register
  logic signed [29:0] sum_re;
  logic signed [29:0] sum_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] rounded_re;
  logic signed [29:0] rounded_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    sum_re = 30'sd16384;
    sum_im = 30'sd16384;
    for (int k = 0; k < TAPS; k++) begin
      sum_re = sum_re + 30'(product_re_q[k]);
      sum_im = sum_im + 30'(product_im_q[k]);
    end
    rounded_re = sum_re >>> 15;
    rounded_im = sum_im >>> 15;
  end

  always_ff @(posedge clk) begin
    image_re_q <= rounded_re[14:0];
    image_im_q <= rounded_im[14:0];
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
