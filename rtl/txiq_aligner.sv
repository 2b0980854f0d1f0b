module txiq_aligner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        align_start,
  input  logic        align_pair,
  input  logic [2:0]  align_tag,
  input  logic [9:0]  align_length,
  input  logic [4:0]  lag_base,
  input  logic [15:0] threshold,
  output logic        align_busy,
  output logic        align_done,
  output logic        align_accept,
  output logic [5:0]  align_lag,
  output logic [15:0] align_peak,

  output logic        align_read,
  output logic        align_read_pair,
  output logic [8:0]  align_ref_addr,
  output logic [8:0]  align_obs_addr,
  input  logic [31:0] align_ref_word,
  input  logic [31:0] align_obs_word,

  output logic [5:0]  lag_a,
  output logic [35:0] inverse_gain_a,
  output logic [5:0]  lag_b,
  output logic [35:0] inverse_gain_b
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    DECIDE,
    GAIN_PASS,
    NORMALISE,
    PRODUCT,
    DIVIDE
  } state_t;

  state_t      state_q;
  logic        pair_q;
  logic [2:0]  tag_q;
  logic [9:0]  length_q;
  logic [4:0]  lag_base_q;
  logic [15:0] threshold_q;
  logic        done_q;
  logic        accept_q;
  logic [5:0]  last_lag_q;
  logic [15:0] peak_q;
  logic [4:0]  best_offset_q;

  // reads: offset in bits 11:7 and reference address in bits 6:0
  logic [11:0] read_count_q;
  logic        read_q;
  logic [8:0]  ref_addr_q;
  logic [8:0]  obs_addr_q;
  logic        launch;
  logic [4:0]  launch_offset;
  logic [6:0]  launch_index;
  logic [8:0]  launch_obs;
  logic        sweep_end;
  logic        gain_end;

  assign launch_offset = (state_q == GAIN_PASS) ? best_offset_q : read_count_q[11:7];
  assign launch_index  = read_count_q[6:0];
  assign launch_obs    = 9'(lag_base_q) + 9'(launch_offset) + 9'(launch_index);
  assign sweep_end     = (state_q == SWEEP) & (read_count_q == 12'hfff);
  assign gain_end      = (state_q == GAIN_PASS) & (read_count_q[6:0] == 7'h7f);
  assign launch        = (state_q == SWEEP) | (state_q == GAIN_PASS);

  // the pipeline beside the reads: data arrives two cycles after the launch
  logic        flight_valid_q;
  logic        flight_inside_q;
  logic        flight_first_q;
  logic        flight_last_q;
  logic        arrive_valid_q;
  logic        arrive_inside_q;
  logic        arrive_first_q;
  logic        arrive_last_q;
  logic        measure_due_q;
  logic [4:0]  flight_offset_q;
  logic [4:0]  arrive_offset_q;
  logic [4:0]  measure_offset_q;


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q          <= 1'b0;
      ref_addr_q      <= '0;
      obs_addr_q      <= '0;
      flight_valid_q  <= 1'b0;
      flight_inside_q <= 1'b0;
      flight_first_q  <= 1'b0;
      flight_last_q   <= 1'b0;
      flight_offset_q <= '0;
      arrive_valid_q  <= 1'b0;
      arrive_inside_q <= 1'b0;
      arrive_first_q  <= 1'b0;
      arrive_last_q   <= 1'b0;
      arrive_offset_q <= '0;
    end else begin
      read_q          <= launch;
      ref_addr_q      <= {2'b00, launch_index};
      obs_addr_q      <= launch_obs;
      flight_valid_q  <= read_q;
      flight_inside_q <= (10'(ref_addr_q) < length_q) & (10'(obs_addr_q) < length_q);
      flight_first_q  <= ref_addr_q[6:0] == 7'h00;
      flight_last_q   <= ref_addr_q[6:0] == 7'h7f;
      flight_offset_q <= 5'(obs_addr_q - 9'(lag_base_q) - ref_addr_q);
      arrive_valid_q  <= flight_valid_q;
      arrive_inside_q <= flight_inside_q;
      arrive_first_q  <= flight_first_q;
      arrive_last_q   <= flight_last_q;
      arrive_offset_q <= flight_offset_q;
    end
  end

  assign align_read      = read_q;
  assign align_read_pair = pair_q;
  assign align_ref_addr  = ref_addr_q;
  assign align_obs_addr  = obs_addr_q;

  // correlation with the sign of the reference
  logic signed [11:0] ref_re;
  logic signed [11:0] ref_im;
  logic signed [11:0] obs_re;
  logic signed [11:0] obs_im;
  logic               use_term;
  logic               ref_re_negative;
  logic               ref_im_negative;
  logic signed [20:0] term_c_re [2];
  logic signed [20:0] term_c_im [2];
  logic signed [20:0] term_e_re [2];
  logic signed [20:0] term_e_im [2];
  logic [20:0]        ones_re;
  logic [20:0]        ones_im;
  logic signed [20:0] c_re_q;
  logic signed [20:0] c_im_q;
  logic signed [20:0] e_re_q;
  logic signed [20:0] e_im_q;

  // -x is taken as ~x + 1, with the ones of every term added in one more operand, so each sum is a single
  // multi-operand add into the accumulator
  function automatic logic signed [20:0] inverted_by(input logic signed [11:0] value, input logic negative);
    return 21'(value) ^ {21{negative}};
  endfunction

  assign ref_re    = align_ref_word[23:12];
  assign ref_im    = align_ref_word[11:0];
  assign obs_re    = align_obs_word[23:12];
  assign obs_im    = align_obs_word[11:0];
  assign use_term  = arrive_valid_q & arrive_inside_q & align_ref_word[24] & align_obs_word[24] &
                     (align_ref_word[27:25] == tag_q) & (align_obs_word[27:25] == tag_q);
  assign ref_re_negative = ref_re[11];
  assign ref_im_negative = ref_im[11];

  assign term_c_re[0] = inverted_by(obs_re, ref_re_negative);
  assign term_c_re[1] = inverted_by(obs_im, ref_im_negative);
  assign term_c_im[0] = inverted_by(obs_im, ref_re_negative);
  assign term_c_im[1] = inverted_by(obs_re, ~ref_im_negative);
  assign term_e_re[0] = inverted_by(ref_re, ref_re_negative);
  assign term_e_re[1] = inverted_by(ref_im, ref_im_negative);
  assign term_e_im[0] = inverted_by(ref_im, ref_re_negative);
  assign term_e_im[1] = inverted_by(ref_re, ~ref_im_negative);

  assign ones_re = 21'(ref_re_negative) + 21'(ref_im_negative);
  assign ones_im = 21'(ref_re_negative) + {20'd0, ~ref_im_negative};

  // magnitude of the finished sum, then the comparison with the best so far
  logic [20:0] measure_q;
  logic [4:0]  measured_offset_q;
  logic        compare_due_q;
  logic [20:0] best_q;
  logic [20:0] c_re_magnitude;
  logic [20:0] c_im_magnitude;

  assign c_re_magnitude = c_re_q[20] ? 21'(-c_re_q) : 21'(c_re_q);
  assign c_im_magnitude = c_im_q[20] ? 21'(-c_im_q) : 21'(c_im_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_due_q    <= 1'b0;
      measure_offset_q <= '0;
      measure_q        <= '0;
      measured_offset_q <= '0;
      compare_due_q    <= 1'b0;
      best_q           <= '0;
      best_offset_q    <= '0;
    end else begin
      measure_due_q    <= arrive_valid_q & arrive_last_q & (state_q == SWEEP || state_q == DECIDE);
      measure_offset_q <= arrive_offset_q;
      compare_due_q    <= measure_due_q;
      if (measure_due_q) begin
        measure_q         <= c_re_magnitude + c_im_magnitude;
        measured_offset_q <= measure_offset_q;
      end
      if (state_q == IDLE) begin
        best_q        <= '0;
        best_offset_q <= '0;
      end else if (compare_due_q && measure_q > best_q) begin
        best_q        <= measure_q;
        best_offset_q <= measured_offset_q;
      end
    end
  end

  logic       accept;
  logic [5:0] best_lag;

  assign accept   = (best_offset_q != 5'd0) & (best_offset_q != 5'd31) & (best_q != 21'd0) &
                    (best_q >= {1'b0, threshold_q, 4'd0});
  assign best_lag = 6'(lag_base_q) + 6'(best_offset_q);

  // gain: normalisation, sums of products and restoring division
  logic [3:0]          step_q;
  logic [1:0]          product_q;
  logic [4:0]          division_q;
  logic signed [32:0]  acc_q;
  logic [31:0]         d_q;
  logic [32:0]         remainder_q;
  logic [3:0]          low_bits_q;
  logic                negative_q;
  logic                saturate_q;
  logic [17:0]         gain_re_q;
  logic                pipeline_empty;
  logic                wide;
  logic                multiplier_bit_a;
  logic                multiplier_bit_b;
  logic signed [16:0]  multiplicand_a;
  logic signed [16:0]  multiplicand_b;
  logic signed [32:0]  product_terms;
  logic signed [32:0]  product_next;
  logic [31:0]         magnitude;
  logic                next_bit;
  logic [32:0]         trial;
  logic [32:0]         trial_difference;
  logic                fits;
  logic [17:0]         gain_magnitude;
  logic [17:0]         gain_value;

  function automatic logic outside(input logic signed [20:0] value);
    return !((value[20:15] == 6'd0) || ((value[20:15] == 6'h3f) && (value[14:0] != 15'd0)));
  endfunction

  assign pipeline_empty = ~read_q & ~flight_valid_q & ~arrive_valid_q & ~measure_due_q & ~compare_due_q;
  assign wide           = outside(c_re_q) | outside(c_im_q) | outside(e_re_q) | outside(e_im_q);

  // multiplier bits come from C, MSB first; the sums are D, Nr and Ni in turn
  assign multiplier_bit_a = c_re_q[5'(4'd15 - step_q)];
  assign multiplier_bit_b = c_im_q[5'(4'd15 - step_q)];

  always_comb begin
    case (product_q)
      2'd0: begin
        multiplicand_a = 17'(signed'(c_re_q[15:0]));
        multiplicand_b = 17'(signed'(c_im_q[15:0]));
      end
      2'd1: begin
        multiplicand_a = 17'(signed'(e_re_q[15:0]));
        multiplicand_b = 17'(signed'(e_im_q[15:0]));
      end
      default: begin
        multiplicand_a = 17'(signed'(e_im_q[15:0]));
        multiplicand_b = -17'(signed'(e_re_q[15:0]));
      end
    endcase
  end

  assign product_terms = (multiplier_bit_a ? 33'(multiplicand_a) : 33'sd0) +
                         (multiplier_bit_b ? 33'(multiplicand_b) : 33'sd0);
  assign product_next  = (step_q == 4'd0) ? -product_terms : (acc_q <<< 1) + product_terms;

  // quotient bit j takes bit j-13 of |N| while j >= 13
  assign magnitude        = acc_q[32] ? 32'(-acc_q) : 32'(acc_q);
  assign next_bit         = (division_q <= 5'd4) & low_bits_q[2'(5'd4 - division_q)];
  assign trial            = {remainder_q[31:0], next_bit};
  assign trial_difference = trial - 33'(d_q);
  assign fits             = ~trial_difference[32];
  assign gain_magnitude   = saturate_q ? 18'h1ffff : {1'b0, acc_q[15:0], fits};
  assign gain_value       = negative_q ? -gain_magnitude : gain_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_re_q <= '0;
      c_im_q <= '0;
      e_re_q <= '0;
      e_im_q <= '0;
    end else if (arrive_valid_q && use_term) begin
      c_re_q <= (arrive_first_q ? 21'sd0 : c_re_q) + term_c_re[0] + term_c_re[1] + signed'(ones_re);
      c_im_q <= (arrive_first_q ? 21'sd0 : c_im_q) + term_c_im[0] + term_c_im[1] + signed'(ones_im);
      e_re_q <= (arrive_first_q ? 21'sd0 : e_re_q) + term_e_re[0] + term_e_re[1] + signed'(ones_re);
      e_im_q <= (arrive_first_q ? 21'sd0 : e_im_q) + term_e_im[0] + term_e_im[1] + signed'(ones_im);
    end else if (arrive_valid_q && arrive_first_q) begin
      c_re_q <= '0;
      c_im_q <= '0;
      e_re_q <= '0;
      e_im_q <= '0;
    end else if (state_q == NORMALISE && pipeline_empty && wide) begin
      c_re_q <= c_re_q >>> 1;
      c_im_q <= c_im_q >>> 1;
      e_re_q <= e_re_q >>> 1;
      e_im_q <= e_im_q >>> 1;
    end
  end

  always_ff @(posedge clk) begin
    case (state_q)
      PRODUCT: begin
        acc_q <= product_next;
        if (product_q == 2'd0 && step_q == 4'd15) begin
          d_q <= product_next[31:0];
        end
      end
      DIVIDE: begin
        if (division_q == 5'd0) begin
          negative_q  <= acc_q[32];
          saturate_q  <= 33'(magnitude >> 4) >= 33'(d_q);
          remainder_q <= 33'(magnitude >> 4);
          low_bits_q  <= magnitude[3:0];
          acc_q       <= '0;
        end else begin
          remainder_q <= fits ? trial_difference : trial;
          acc_q       <= {acc_q[31:0], fits};
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      pair_q         <= 1'b0;
      tag_q          <= '0;
      length_q       <= '0;
      lag_base_q     <= '0;
      threshold_q    <= '0;
      read_count_q   <= '0;
      done_q         <= 1'b0;
      accept_q       <= 1'b0;
      last_lag_q     <= '0;
      peak_q         <= '0;
      step_q         <= '0;
      product_q      <= '0;
      division_q     <= '0;
      gain_re_q      <= '0;
      lag_a          <= '0;
      lag_b          <= '0;
      inverse_gain_a <= '0;
      inverse_gain_b <= '0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (align_start) begin
            state_q      <= SWEEP;
            pair_q       <= align_pair;
            tag_q        <= align_tag;
            length_q     <= align_length;
            lag_base_q   <= lag_base;
            threshold_q  <= threshold;
            read_count_q <= '0;
          end
        end
        SWEEP: begin
          read_count_q <= read_count_q + 12'd1;
          if (sweep_end) begin
            state_q <= DECIDE;
          end
        end
        DECIDE: begin
          if (pipeline_empty) begin
            last_lag_q   <= best_lag;
            peak_q       <= best_q[20] ? 16'hffff : best_q[19:4];
            read_count_q <= '0;
            if (accept) begin
              state_q <= GAIN_PASS;
            end else begin
              state_q  <= IDLE;
              done_q   <= 1'b1;
              accept_q <= 1'b0;
            end
          end
        end
        GAIN_PASS: begin
          read_count_q <= read_count_q + 12'd1;
          if (gain_end) begin
            state_q <= NORMALISE;
          end
        end
        NORMALISE: begin
          if (pipeline_empty && !wide) begin
            state_q   <= PRODUCT;
            step_q    <= '0;
            product_q <= 2'd0;
          end
        end
        PRODUCT: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'd15 && product_q != 2'd0) begin
            state_q    <= DIVIDE;
            division_q <= '0;
          end else if (step_q == 4'd15) begin
            product_q <= 2'd1;
          end
        end
        DIVIDE: begin
          division_q <= division_q + 5'd1;
          if (division_q == 5'd17) begin
            if (product_q == 2'd1) begin
              gain_re_q <= gain_value;
              state_q   <= PRODUCT;
              step_q    <= '0;
              product_q <= 2'd2;
            end else begin
              state_q  <= IDLE;
              done_q   <= 1'b1;
              accept_q <= 1'b1;
              if (pair_q) begin
                lag_b          <= last_lag_q;
                inverse_gain_b <= {gain_re_q, gain_value};
              end else begin
                lag_a          <= last_lag_q;
                inverse_gain_a <= {gain_re_q, gain_value};
              end
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign align_busy   = state_q != IDLE;
  assign align_done   = done_q;
  assign align_accept = accept_q;
  assign align_lag    = last_lag_q;
  assign align_peak   = peak_q;

endmodule
