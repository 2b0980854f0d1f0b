module txiq_reciprocal (
  input  logic               clk,
  input  logic signed [5:0]  tau_exponent,
  input  logic [21:0]        tau_mantissa,
  input  logic signed [35:0] q,
  output logic [17:0]        reciprocal,
  output logic signed [6:0]  alpha_exponent
);

  // normalise q
  logic [34:0]        q_clipped;
  logic [5:0]         q_length;
  logic [34:0]        q_normal;
  logic [23:0]        small_q;
  logic signed [6:0]  small_exponent_q;
  logic               zero_q;

  assign q_clipped = q[35] ? '0 : q[34:0];

  always_comb begin
    q_length = '0;
    for (int unsigned index = 0; index < 35; index++) begin
      if (q_clipped[index]) begin
        q_length = 6'(index + 1);
      end
    end
  end

  assign q_normal = q_clipped << (6'd35 - q_length);

  always_ff @(posedge clk) begin
    small_q          <= q_normal[34:11];
    small_exponent_q <= 7'(q_length) - 7'sd31;
    zero_q           <= q_length == 6'd0;
  end

  // alpha' = tau + q
  logic [23:0]        big;
  logic signed [6:0]  big_exponent;
  logic               swap;
  logic [23:0]        high;
  logic [23:0]        low;
  logic signed [6:0]  high_exponent;
  logic [6:0]         difference;
  logic [23:0]        aligned;
  logic [24:0]        total;
  logic [16:0]        alpha_mantissa_q;
  logic signed [6:0]  alpha_exponent_q;

  assign big           = {tau_mantissa, 2'b00};
  assign big_exponent  = 7'(tau_exponent);
  assign swap          = ~zero_q & (small_exponent_q > big_exponent);
  assign high          = swap ? small_q : big;
  assign low           = zero_q ? '0 : (swap ? big : small_q);
  assign high_exponent = swap ? small_exponent_q : big_exponent;
  assign difference    = swap ? 7'(small_exponent_q - big_exponent) : 7'(big_exponent - small_exponent_q);
  assign aligned       = (zero_q || difference >= 7'd25) ? '0 : low >> difference;
  assign total         = 25'(high) + 25'(aligned);

  always_ff @(posedge clk) begin
    if (total[24]) begin
      alpha_mantissa_q <= total[24:8];
      alpha_exponent_q <= high_exponent + 7'sd1;
    end else begin
      alpha_mantissa_q <= total[23:7];
      alpha_exponent_q <= high_exponent;
    end
  end

  // seed
  logic [9:0]         seed;
  logic [9:0]         seed_q;
  logic [16:0]        mantissa_q;
  logic signed [6:0]  exponent_seed_q;

  always_comb begin
    case (alpha_mantissa_q[15:10])
      6'd0: seed = 10'd1016;
      6'd1: seed = 10'd1001;
      6'd2: seed = 10'd986;
      6'd3: seed = 10'd971;
      6'd4: seed = 10'd957;
      6'd5: seed = 10'd943;
      6'd6: seed = 10'd930;
      6'd7: seed = 10'd917;
      6'd8: seed = 10'd904;
      6'd9: seed = 10'd892;
      6'd10: seed = 10'd880;
      6'd11: seed = 10'd868;
      6'd12: seed = 10'd857;
      6'd13: seed = 10'd846;
      6'd14: seed = 10'd835;
      6'd15: seed = 10'd824;
      6'd16: seed = 10'd814;
      6'd17: seed = 10'd804;
      6'd18: seed = 10'd794;
      6'd19: seed = 10'd785;
      6'd20: seed = 10'd776;
      6'd21: seed = 10'd767;
      6'd22: seed = 10'd758;
      6'd23: seed = 10'd749;
      6'd24: seed = 10'd741;
      6'd25: seed = 10'd732;
      6'd26: seed = 10'd724;
      6'd27: seed = 10'd716;
      6'd28: seed = 10'd708;
      6'd29: seed = 10'd701;
      6'd30: seed = 10'd694;
      6'd31: seed = 10'd686;
      6'd32: seed = 10'd679;
      6'd33: seed = 10'd672;
      6'd34: seed = 10'd665;
      6'd35: seed = 10'd659;
      6'd36: seed = 10'd652;
      6'd37: seed = 10'd646;
      6'd38: seed = 10'd639;
      6'd39: seed = 10'd633;
      6'd40: seed = 10'd627;
      6'd41: seed = 10'd621;
      6'd42: seed = 10'd615;
      6'd43: seed = 10'd610;
      6'd44: seed = 10'd604;
      6'd45: seed = 10'd599;
      6'd46: seed = 10'd593;
      6'd47: seed = 10'd588;
      6'd48: seed = 10'd583;
      6'd49: seed = 10'd577;
      6'd50: seed = 10'd572;
      6'd51: seed = 10'd567;
      6'd52: seed = 10'd563;
      6'd53: seed = 10'd558;
      6'd54: seed = 10'd553;
      6'd55: seed = 10'd548;
      6'd56: seed = 10'd544;
      6'd57: seed = 10'd539;
      6'd58: seed = 10'd535;
      6'd59: seed = 10'd531;
      6'd60: seed = 10'd526;
      6'd61: seed = 10'd522;
      6'd62: seed = 10'd518;
      6'd63: seed = 10'd514;
      default: seed = 10'd514;
    endcase
  end

  always_ff @(posedge clk) begin
    seed_q          <= seed;
    mantissa_q      <= alpha_mantissa_q;
    exponent_seed_q <= alpha_exponent_q;
  end

  // Newton step, first product: T = m * seed
  logic [29:0]        estimate_sum;
  logic [29:0]        estimate_carry;
  logic [29:0]        estimate_sum_q;
  logic [29:0]        estimate_carry_q;
  logic [9:0]         seed_estimate_q;
  logic signed [6:0]  exponent_estimate_q;

  txiq_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (12),
    .WIDTH   (30)
  ) u_estimate (
    .a      ({1'b0, mantissa_q}),
    .b      ({2'b00, seed_q}),
    .negate (1'b0),
    .sum    (estimate_sum),
    .carry  (estimate_carry)
  );

  always_ff @(posedge clk) begin
    estimate_sum_q      <= estimate_sum;
    estimate_carry_q    <= estimate_carry;
    seed_estimate_q     <= seed_q;
    exponent_estimate_q <= exponent_seed_q;
  end

  // U = (2^27 - T) >> 10
  logic [29:0]        estimate;
  logic [29:0]        correction;
  logic [17:0]        correction_q;
  logic [9:0]         seed_correction_q;
  logic signed [6:0]  exponent_correction_q;

  assign estimate   = estimate_sum_q + estimate_carry_q;
  assign correction = 30'(1 << 27) - estimate;

  always_ff @(posedge clk) begin
    correction_q          <= correction[27:10];
    seed_correction_q     <= seed_estimate_q;
    exponent_correction_q <= exponent_estimate_q;
  end

  // Newton step, second product: seed * U
  logic [29:0]        refined_sum;
  logic [29:0]        refined_carry;
  logic [29:0]        refined_sum_q;
  logic [29:0]        refined_carry_q;
  logic signed [6:0]  exponent_refined_q;

  txiq_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (12),
    .WIDTH   (30)
  ) u_refined (
    .a      (correction_q),
    .b      ({2'b00, seed_correction_q}),
    .negate (1'b0),
    .sum    (refined_sum),
    .carry  (refined_carry)
  );

  always_ff @(posedge clk) begin
    refined_sum_q      <= refined_sum;
    refined_carry_q    <= refined_carry;
    exponent_refined_q <= exponent_correction_q;
  end

  // r in Q1.17
  logic [29:0]        refined;
  logic [20:0]        rounded;
  logic [17:0]        reciprocal_q;
  logic signed [6:0]  exponent_q;

  assign refined = refined_sum_q + refined_carry_q;
  assign rounded = 21'((refined + 30'd256) >> 9);

  always_ff @(posedge clk) begin
    reciprocal_q <= (rounded >= 21'(1 << 17)) ? 18'h1ffff : rounded[17:0];
    exponent_q   <= exponent_refined_q;
  end

  assign reciprocal     = reciprocal_q;
  assign alpha_exponent = exponent_q;

endmodule
