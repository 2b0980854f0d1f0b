module txiq_sequencer #(
  parameter int unsigned IMAGE_TAPS = 2,
  localparam int unsigned SET_WIDTH = 32 * IMAGE_TAPS + 24
) (
  input  logic                 clk_free,
  input  logic                 clk,
  input  logic                 receiver_rst_n,
  input  logic                 rst_n,

  input  logic                 config_req,
  input  logic [70:0]          config_held,
  input  logic                 config_newer,
  output logic                 config_ack,
  output logic                 configured,

  input  logic                 status_req,
  input  logic [5:0]           status_select,
  output logic                 status_ack,
  output logic [23:0]          status_word,

  output logic [1:0]           lb_select,
  output logic                 lb_phase,

  output logic                 capture_start,
  output logic                 capture_pair,
  output logic [1:0]           capture_chain,
  output logic [9:0]           capture_length,
  output logic [2:0]           capture_tag,
  input  logic                 capture_done,
  input  logic                 capture_failed,
  input  logic                 capture_busy,

  output logic                 align_start,
  output logic                 align_pair,
  output logic [2:0]           align_tag,
  output logic [9:0]           align_length,
  output logic [4:0]           lag_base,
  output logic [15:0]          threshold,
  input  logic                 align_busy,
  input  logic                 align_done,
  input  logic                 align_accept,
  input  logic [5:0]           align_lag,
  input  logic [15:0]          align_peak,

  output logic                 est_start,
  output logic                 est_pair,
  output logic [1:0]           est_chain,
  output logic [2:0]           est_tag,
  output logic [9:0]           est_length,
  output logic                 est_last,
  output logic [9:0]           max_updates,
  output logic [3:0]           forget_shift,
  output logic                 est_clear,
  input  logic                 est_busy,
  input  logic                 est_done,
  input  logic                 est_safe,
  input  logic                 est_overflow,
  input  logic [15:0]          est_updates,
  input  logic                 est_update_start,

  input  logic                 coef_ready,
  input  logic [15:0]          coef_transfers,
  input  logic [1:0]           coef_last_chain,
  input  logic [SET_WIDTH-1:0] coef_last_set,

  output logic                 busy,
  output logic                 safe
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CAPTURE,
    ALIGN,
    HANDOFF
  } state_t;

  localparam int unsigned WORDS = 11;

  state_t                 state_q;
  logic [70:0]            received;
  logic                   receiver_busy;
  logic                   responder_busy;
  logic [3:0]             received_enable;
  logic                   received_run;
  logic                   start_visit;
  logic [1:0]             next_chain;
  logic [1:0]             candidate;

  logic                   clear_q;
  logic [9:0]             capture_length_q;
  logic [15:0]            settle_q;
  logic [4:0]             lag_base_q;
  logic [15:0]            threshold_q;
  logic [3:0]             forget_q;
  logic [9:0]             max_updates_q;
  logic [3:0]             max_rejects_q;

  logic [1:0]             last_chain_q;
  logic [1:0]             lb_select_q;
  logic                   lb_phase_q;
  logic [15:0]            settle_count_q;
  logic [3:0]             visit_rejects_q;
  logic [4:0]             rejects_after;
  logic [4:0]             reject_limit;
  logic                   limit_reached;
  logic [2:0]             tag_q;
  logic                   capture_start_q;
  logic                   align_start_q;
  logic [1:0]             buffer_busy;
  logic                   buffer_free;
  logic                   visit_end;
  logic                   new_visit;
  logic                   load_handoff;
  logic                   issue;

  logic                   handoff_pending_q;
  logic                   handoff_pair_q;
  logic [1:0]             handoff_chain_q;
  logic [2:0]             handoff_tag_q;
  logic [9:0]             handoff_length_q;
  logic                   handoff_last_q;
  logic [9:0]             handoff_max_updates_q;
  logic [3:0]             handoff_forget_q;
  logic                   handoff_clear_q;

  logic                   est_start_q;
  logic                   est_active_q;
  logic                   est_pair_q;
  logic [1:0]             est_chain_q;
  logic [2:0]             est_tag_q;
  logic [9:0]             est_length_q;
  logic                   est_last_q;
  logic [9:0]             est_max_updates_q;
  logic [3:0]             est_forget_q;
  logic                   est_clear_q;

  logic [3:0]             ended_q;
  logic [11:0]            pairs_q;
  logic [15:0]            rejects_q;
  logic [5:0]             lag_q;
  logic                   accepted_q;
  logic [15:0]            peak_q;
  logic [7:0]             interval_count_q;
  logic [7:0]             interval_max_q;
  logic                   interval_seen_q;
  logic [7:0]             interval;
  logic [WORDS-1:0][23:0] words;

  // configuration words, applied at chain boundaries
  txiq_config_receiver #(
    .WIDTH (71)
  ) u_config_receiver (
    .clk_free (clk_free),
    .clk      (clk),
    .rst_n    (receiver_rst_n),
    .req      (config_req),
    .held     (config_held),
    .newer    (config_newer),
    .ack      (config_ack),
    .words    (received),
    .taken    (configured),
    .busy     (receiver_busy)
  );

  assign received_enable = received[3:0];
  assign received_run    = received[4];
  assign start_visit     = received_run & (received_enable != '0);

  // next enabled chain after the last one visited
  always_comb begin
    next_chain = last_chain_q;
    candidate  = last_chain_q;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_chain_q + 2'(step);
      if (received_enable[candidate]) begin
        next_chain = candidate;
      end
    end
  end

  // pair buffers held by the estimator or waiting for it
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      buffer_busy[pair] = (est_active_q & (est_pair_q == 1'(pair))) |
                          (handoff_pending_q & (handoff_pair_q == 1'(pair)));
    end
  end

  assign buffer_free = ~buffer_busy[lb_phase_q];

  // rejects within a visit
  assign rejects_after = {1'b0, visit_rejects_q} + 5'd1;
  assign reject_limit  = (max_rejects_q == '0) ? 5'd1 : {1'b0, max_rejects_q};
  assign limit_reached = rejects_after >= reject_limit;

  // chain boundaries
  assign load_handoff = (state_q == HANDOFF) & ~handoff_pending_q;
  assign visit_end    = ((state_q == ALIGN) & align_done & ~align_accept & limit_reached) |
                        (load_handoff & lb_phase_q);
  assign new_visit    = ((state_q == IDLE) | visit_end) & start_visit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q          <= 1'b0;
      capture_length_q <= 10'd160;
      settle_q         <= '0;
      lag_base_q       <= '0;
      threshold_q      <= '0;
      forget_q         <= '0;
      max_updates_q    <= '0;
      max_rejects_q    <= '0;
    end else if (new_visit) begin
      clear_q          <= received[5];
      capture_length_q <= received[15:6];
      settle_q         <= received[31:16];
      lag_base_q       <= received[36:32];
      threshold_q      <= received[52:37];
      forget_q         <= received[56:53];
      max_updates_q    <= received[66:57];
      max_rejects_q    <= received[70:67];
    end
  end

  // visit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      last_chain_q    <= 2'd3;
      lb_select_q     <= '0;
      lb_phase_q      <= 1'b0;
      settle_count_q  <= '0;
      visit_rejects_q <= '0;
      tag_q           <= '0;
      capture_start_q <= 1'b0;
      align_start_q   <= 1'b0;
    end else begin
      capture_start_q <= 1'b0;
      align_start_q   <= 1'b0;
      if (new_visit) begin
        state_q         <= SETTLE;
        last_chain_q    <= next_chain;
        lb_select_q     <= next_chain;
        lb_phase_q      <= 1'b0;
        settle_count_q  <= received[31:16];
        visit_rejects_q <= '0;
      end else if (visit_end) begin
        state_q <= IDLE;
      end else begin
        case (state_q)
          IDLE: begin
          end
          SETTLE: begin
            if (settle_count_q != '0) begin
              settle_count_q <= settle_count_q - 1'b1;
            end else if (buffer_free) begin
              state_q         <= CAPTURE;
              capture_start_q <= 1'b1;
              tag_q           <= tag_q + 1'b1;
            end
          end
          CAPTURE: begin
            if (capture_done) begin
              state_q       <= ALIGN;
              align_start_q <= 1'b1;
            end else if (capture_failed) begin
              capture_start_q <= 1'b1;
              tag_q           <= tag_q + 1'b1;
            end
          end
          ALIGN: begin
            if (align_done) begin
              if (align_accept) begin
                state_q <= HANDOFF;
              end else begin
                state_q         <= SETTLE;
                settle_count_q  <= settle_q;
                visit_rejects_q <= rejects_after[3:0];
              end
            end
          end
          HANDOFF: begin
            if (load_handoff) begin
              state_q        <= SETTLE;
              lb_phase_q     <= 1'b1;
              settle_count_q <= settle_q;
            end
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  assign lb_select      = lb_select_q;
  assign lb_phase       = lb_phase_q;
  assign capture_start  = capture_start_q;
  assign capture_pair   = lb_phase_q;
  assign capture_chain  = lb_select_q;
  assign capture_length = capture_length_q;
  assign capture_tag    = tag_q;
  assign align_start    = align_start_q;
  assign align_pair     = lb_phase_q;
  assign align_tag      = tag_q;
  assign align_length   = capture_length_q;
  assign lag_base       = lag_base_q;
  assign threshold      = threshold_q;

  // hand-off to the estimator
  assign issue = handoff_pending_q & ~est_active_q & ~est_start_q & ~est_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_pending_q     <= 1'b0;
      handoff_pair_q        <= 1'b0;
      handoff_chain_q       <= '0;
      handoff_tag_q         <= '0;
      handoff_length_q      <= 10'd160;
      handoff_last_q        <= 1'b0;
      handoff_max_updates_q <= '0;
      handoff_forget_q      <= '0;
      handoff_clear_q       <= 1'b0;
    end else if (load_handoff) begin
      handoff_pending_q     <= 1'b1;
      handoff_pair_q        <= lb_phase_q;
      handoff_chain_q       <= lb_select_q;
      handoff_tag_q         <= tag_q;
      handoff_length_q      <= capture_length_q;
      handoff_last_q        <= lb_phase_q;
      handoff_max_updates_q <= max_updates_q;
      handoff_forget_q      <= forget_q;
      handoff_clear_q       <= clear_q;
    end else if (issue) begin
      handoff_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_start_q  <= 1'b0;
      est_active_q <= 1'b0;
    end else begin
      est_start_q <= issue;
      if (issue) begin
        est_active_q <= 1'b1;
      end else if (est_done) begin
        est_active_q <= 1'b0;
      end
    end
  end

  // the estimator's inputs stay fixed from its start to the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_pair_q        <= 1'b0;
      est_chain_q       <= '0;
      est_tag_q         <= '0;
      est_length_q      <= 10'd160;
      est_last_q        <= 1'b0;
      est_max_updates_q <= '0;
      est_forget_q      <= '0;
      est_clear_q       <= 1'b0;
    end else if (issue) begin
      est_pair_q        <= handoff_pair_q;
      est_chain_q       <= handoff_chain_q;
      est_tag_q         <= handoff_tag_q;
      est_length_q      <= handoff_length_q;
      est_last_q        <= handoff_last_q;
      est_max_updates_q <= handoff_max_updates_q;
      est_forget_q      <= handoff_forget_q;
      est_clear_q       <= handoff_clear_q;
    end
  end

  assign est_start    = est_start_q;
  assign est_pair     = est_pair_q;
  assign est_chain    = est_chain_q;
  assign est_tag      = est_tag_q;
  assign est_length   = est_length_q;
  assign est_last     = est_last_q;
  assign max_updates  = est_max_updates_q;
  assign forget_shift = est_forget_q;
  assign est_clear    = est_clear_q;

  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_q    <= '0;
      pairs_q    <= '0;
      rejects_q  <= '0;
      lag_q      <= '0;
      accepted_q <= 1'b0;
      peak_q     <= '0;
    end else begin
      if ((state_q == ALIGN) && align_done && !align_accept && limit_reached) begin
        ended_q[lb_select_q] <= 1'b1;
      end
      if (est_done) begin
        pairs_q <= pairs_q + 1'b1;
      end
      if (align_done) begin
        lag_q      <= align_lag;
        accepted_q <= align_accept;
        peak_q     <= align_peak;
        if (!align_accept) begin
          rejects_q <= rejects_q + 1'b1;
        end
      end
    end
  end

  // largest update interval within one pair
  assign interval = (interval_count_q == 8'hff) ? 8'hff : interval_count_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count_q <= '0;
      interval_max_q   <= '0;
      interval_seen_q  <= 1'b0;
    end else begin
      if (est_update_start) begin
        interval_count_q <= '0;
        interval_seen_q  <= 1'b1;
        if (interval_seen_q && interval > interval_max_q) begin
          interval_max_q <= interval;
        end
      end else begin
        interval_count_q <= interval;
        if (est_start_q) begin
          interval_seen_q <= 1'b0;
        end
      end
    end
  end

  // status words
  assign words[0]  = {pairs_q, 3'd0, est_overflow, ended_q, state_q != IDLE, lb_phase_q, lb_select_q};
  assign words[1]  = {6'd0, coef_last_chain, coef_transfers};
  assign words[2]  = {8'd0, coef_last_set[15:0]};
  assign words[3]  = {8'd0, coef_last_set[31:16]};
  assign words[6]  = coef_last_set[32*IMAGE_TAPS+23:32*IMAGE_TAPS];
  assign words[7]  = {peak_q, 1'b0, accepted_q, lag_q};
  assign words[8]  = {8'd0, rejects_q};
  assign words[9]  = {8'd0, est_updates};
  assign words[10] = {16'd0, interval_max_q};

  if (IMAGE_TAPS > 1) begin : g_second_tap
    assign words[4] = {8'd0, coef_last_set[47:32]};
    assign words[5] = {8'd0, coef_last_set[63:48]};
  end else begin : g_one_tap
    assign words[4] = '0;
    assign words[5] = '0;
  end

  txiq_status_responder #(
    .WORDS (WORDS)
  ) u_status_responder (
    .clk_free (clk_free),
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (status_req),
    .select   (status_select),
    .ack      (status_ack),
    .word     (status_word),
    .words    (words),
    .busy     (responder_busy)
  );

  // root gate and stop
  assign busy = (state_q != IDLE) | start_visit | handoff_pending_q | est_active_q | est_start_q | est_busy |
                align_busy | capture_busy | ~coef_ready | receiver_busy | responder_busy;
  assign safe = est_safe;

endmodule
