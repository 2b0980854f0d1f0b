module txiq_complex_mac (
  input  logic               clk,

  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic [3:0]         negate,

  input  logic [5:0]         amount,
  input  logic signed [40:0] source_re,
  input  logic signed [40:0] source_im,
  output logic signed [41:0] total_re,
  output logic signed [41:0] total_im
);

  // stage 1: re = ar*br (+/-) ai*bi, im = ar*bi (+/-) ai*br in carry-save form
  logic [36:0] sum_rr;
  logic [36:0] carry_rr;
  logic [36:0] sum_ii;
  logic [36:0] carry_ii;
  logic [36:0] sum_ri;
  logic [36:0] carry_ri;
  logic [36:0] sum_ir;
  logic [36:0] carry_ir;
  logic [36:0] re_first_sum;
  logic [36:0] re_first_carry;
  logic [36:0] im_first_sum;
  logic [36:0] im_first_carry;
  logic [36:0] re_sum_q;
  logic [36:0] re_carry_q;
  logic [36:0] im_sum_q;
  logic [36:0] im_carry_q;

  txiq_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18),
    .WIDTH   (37)
  ) u_rr (
    .a      (a_re),
    .b      (b_re),
    .negate (negate[0]),
    .sum    (sum_rr),
    .carry  (carry_rr)
  );

  txiq_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18),
    .WIDTH   (37)
  ) u_ii (
    .a      (a_im),
    .b      (b_im),
    .negate (negate[1]),
    .sum    (sum_ii),
    .carry  (carry_ii)
  );

  txiq_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18),
    .WIDTH   (37)
  ) u_ri (
    .a      (a_re),
    .b      (b_im),
    .negate (negate[2]),
    .sum    (sum_ri),
    .carry  (carry_ri)
  );

  txiq_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (18),
    .WIDTH   (37)
  ) u_ir (
    .a      (a_im),
    .b      (b_re),
    .negate (negate[3]),
    .sum    (sum_ir),
    .carry  (carry_ir)
  );

  // four to two
  assign re_first_sum   = sum_rr ^ carry_rr ^ sum_ii;
  assign re_first_carry = ((sum_rr & carry_rr) | (sum_rr & sum_ii) | (carry_rr & sum_ii)) << 1;
  assign im_first_sum   = sum_ri ^ carry_ri ^ sum_ir;
  assign im_first_carry = ((sum_ri & carry_ri) | (sum_ri & sum_ir) | (carry_ri & sum_ir)) << 1;

  always_ff @(posedge clk) begin
    re_sum_q   <= re_first_sum ^ re_first_carry ^ carry_ii;
    re_carry_q <= ((re_first_sum & re_first_carry) | (re_first_sum & carry_ii) | (re_first_carry & carry_ii)) << 1;
    im_sum_q   <= im_first_sum ^ im_first_carry ^ carry_ir;
    im_carry_q <= ((im_first_sum & im_first_carry) | (im_first_sum & carry_ir) | (im_first_carry & carry_ir)) << 1;
  end

  // stage 2: carry-propagate add, then scale by 2^-amount and saturate to 40 bits
  // one spare bit below the product makes its lowest shifted-out bit the rounding bit
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;
  logic signed [64:0] extended_re;
  logic signed [64:0] extended_im;
  logic signed [64:0] shifted_both_re;
  logic signed [64:0] shifted_both_im;
  logic signed [63:0] shifted_re;
  logic signed [63:0] shifted_im;
  logic signed [39:0] scaled_re_q;
  logic signed [39:0] scaled_im_q;
  logic               rounding_re_q;
  logic               rounding_im_q;

  assign product_re      = re_sum_q + re_carry_q;
  assign product_im      = im_sum_q + im_carry_q;
  assign extended_re     = 65'(product_re) <<< 19;
  assign extended_im     = 65'(product_im) <<< 19;
  assign shifted_both_re = extended_re >>> amount;
  assign shifted_both_im = extended_im >>> amount;
  assign shifted_re      = shifted_both_re[64:1];
  assign shifted_im      = shifted_both_im[64:1];

  always_ff @(posedge clk) begin
    if (shifted_re[63:39] == {25{shifted_re[39]}}) begin
      scaled_re_q <= shifted_re[39:0];
    end else begin
      scaled_re_q <= {shifted_re[63], {39{~shifted_re[63]}}};
    end
    if (shifted_im[63:39] == {25{shifted_im[39]}}) begin
      scaled_im_q <= shifted_im[39:0];
    end else begin
      scaled_im_q <= {shifted_im[63], {39{~shifted_im[63]}}};
    end
    rounding_re_q <= shifted_both_re[0];
    rounding_im_q <= shifted_both_im[0];
  end

  // stage 3: add the source and the rounding bit
  always_ff @(posedge clk) begin
    total_re <= 42'(source_re) + 42'(scaled_re_q) + 42'(rounding_re_q);
    total_im <= 42'(source_im) + 42'(scaled_im_q) + 42'(rounding_im_q);
  end

endmodule
