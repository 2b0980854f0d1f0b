module txiq_domain_control #(
  parameter bit          GATED         = 1'b1,
  parameter bit          IDLE_GATING   = 1'b0,
  parameter int unsigned TOGGLE_DIVIDE = 1,
  parameter int unsigned MONITORS      = 0,
  parameter bit          OUT_VALID     = 1'b0
) (
  input  logic       clk,
  input  logic       clk_scan,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       por_n,
  input  logic       soft_reset,
  input  logic       configured,

  input  logic       stop_req,
  output logic       stop_ack,
  input  logic       safe,
  input  logic       busy,

  input  logic       lost,
  input  logic       lost_arm,
  output logic       arm_echo,
  output logic       toggle,
  input  logic [1:0] watch_toggle,
  output logic [1:0] watch_lost,
  output logic [1:0] watch_arm,
  input  logic [1:0] watch_echo,

  input  logic       lane_valid,
  output logic       out_valid,

  output logic       clk_free,
  output logic       clk_gated,
  output logic       receiver_rst_n,
  output logic       rst_n,
  output logic       gate_resumed,
  output logic       halted,
  output logic       alive
);

  logic island_rst_n;

  // root clock
  txiq_clock_mux u_root_mux (
    .functional_clk (clk),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (clk_free)
  );

  // activity toggle
  if (TOGGLE_DIVIDE > 1) begin : g_toggle_divided
    localparam int unsigned DIVIDER_WIDTH = $clog2(TOGGLE_DIVIDE);

    logic [DIVIDER_WIDTH-1:0] divider_q;
    logic                     toggle_q;

    always_ff @(posedge clk_free or negedge island_rst_n) begin
      if (!island_rst_n) begin
        divider_q <= '0;
        toggle_q  <= 1'b0;
      end else begin
        divider_q <= divider_q + 1'b1;
        if (divider_q == DIVIDER_WIDTH'(TOGGLE_DIVIDE - 1)) begin
          toggle_q <= ~toggle_q;
        end
      end
    end

    assign toggle = toggle_q;
  end else if (TOGGLE_DIVIDE == 1) begin : g_toggle_every_edge
    logic toggle_q;

    always_ff @(posedge clk_free or negedge island_rst_n) begin
      if (!island_rst_n) begin
        toggle_q <= 1'b0;
      end else begin
        toggle_q <= ~toggle_q;
      end
    end

    assign toggle = toggle_q;
  end else begin : g_no_toggle
    assign toggle = 1'b0;
  end

  // clock monitors of other domains
  for (genvar i = 0; i < 2; i++) begin : g_monitor
    if (i < MONITORS) begin : g_used
      logic       seen;
      logic       echo;
      logic       previous_q;
      logic       echo_previous_q;
      logic [2:0] quiet_q;
      logic       arm_q;
      logic       lost_q;

      txiq_sync u_toggle_sync (
        .clk     (clk_free),
        .clear_n (island_rst_n),
        .d       (watch_toggle[i]),
        .q       (seen)
      );

      txiq_sync u_echo_sync (
        .clk     (clk_free),
        .clear_n (island_rst_n),
        .d       (watch_echo[i]),
        .q       (echo)
      );

      // lost after eight own cycles without a change of the toggle or the echo
      // The arm toggle flips four cycles before lost rises, while lost is low, unless the watched domain has not
      // yet copied the last flip. The watched domain counts lost only while it has had no edge since that flip,
      // and any edge it has changes its copy, which ends the count through the echo, so a declaration that the
      // domain ignores is followed by a new count.
      always_ff @(posedge clk_free or negedge island_rst_n) begin
        if (!island_rst_n) begin
          previous_q      <= 1'b0;
          echo_previous_q <= 1'b0;
          quiet_q         <= '0;
          arm_q           <= 1'b0;
          lost_q          <= 1'b0;
        end else begin
          previous_q      <= seen;
          echo_previous_q <= echo;
          if (seen != previous_q || echo != echo_previous_q) begin
            quiet_q <= '0;
            lost_q  <= 1'b0;
          end else if (quiet_q != 3'd7) begin
            quiet_q <= quiet_q + 1'b1;
            if (quiet_q == 3'd3 && echo == arm_q) begin
              arm_q <= ~arm_q;
            end
          end else begin
            lost_q <= 1'b1;
          end
        end
      end

      assign watch_lost[i] = lost_q;
      assign watch_arm[i]  = arm_q;
    end else begin : g_unused
      logic unused_watch_inputs;

      assign unused_watch_inputs = watch_toggle[i] ^ watch_echo[i];
      assign watch_lost[i]       = 1'b0;
      assign watch_arm[i]        = 1'b0;
    end
  end

  if (GATED) begin : g_gated
    logic       domain_reset_n;
    logic       configured_q;
    logic       arm_seen_q;
    logic       arm_seen_previous_q;
    logic       arm_seen_older_q;
    logic       lost_armed;
    logic       lost_clear_n;
    logic       clean;
    logic [4:0] settle_q;
    logic       ready;
    logic       stop_seen;
    logic       stopped_q;
    logic       stopped_next;
    logic       open_next;
    logic       closed_q;
    logic       resumed_q;
    logic       halted_q;
    logic       alive_q;
    logic       gate_enable;

    // resets
    // the island keeps its own power-on reset so that monitors and toggles run through a soft reset
    assign domain_reset_n = por_n & ~soft_reset;

    txiq_reset_sync u_reset_sync (
      .clk        (clk_free),
      .reset_n_in (domain_reset_n),
      .test_mode  (test_mode),
      .reset_n    (receiver_rst_n)
    );

    // the receiver of the configuration words leaves reset first, and the rest of the domain at the edge after the
    // receiver has taken the transfer that follows the reset, so the domain never runs with the words' reset values
    always_ff @(posedge clk_free or negedge receiver_rst_n) begin
      if (!receiver_rst_n) begin
        configured_q <= 1'b0;
      end else begin
        configured_q <= configured;
      end
    end

    assign rst_n = configured_q | test_mode;

    txiq_reset_sync u_island_reset_sync (
      .clk        (clk_free),
      .reset_n_in (por_n),
      .test_mode  (test_mode),
      .reset_n    (island_rst_n)
    );

    // lost clock qualifier
    // The monitor's arm toggle is taken by one flop, which is safe because the toggle changes only while lost is
    // low. Lost then counts only while this clock has had no edge since the toggle flipped, that is while the
    // clock is stopped, and it is released by the first edge after the restart. A copy that changes means that
    // the clock stood still for the monitor's arming time, which two more flops pass to the halted flag.
    always_ff @(posedge clk_free or negedge island_rst_n) begin
      if (!island_rst_n) begin
        arm_seen_q          <= 1'b0;
        arm_seen_previous_q <= 1'b0;
        arm_seen_older_q    <= 1'b0;
      end else begin
        arm_seen_q          <= lost_arm;
        arm_seen_previous_q <= arm_seen_q;
        arm_seen_older_q    <= arm_seen_previous_q;
      end
    end

    assign lost_armed = lost & (lost_arm ^ arm_seen_q);
    assign arm_echo   = arm_seen_q;

    // lost clock release
    // lost clears the synchronizer at once, and its release needs two own edges
    assign lost_clear_n = ~lost_armed | test_mode;

    txiq_sync u_lost_sync (
      .clk     (clk_free),
      .clear_n (lost_clear_n),
      .d       (1'b1),
      .q       (clean)
    );

    // a held request reloads the count too, so that a clock declared lost just after a short stop's restart
    // finds the acknowledge still high
    always_ff @(posedge clk_free or negedge island_rst_n) begin
      if (!island_rst_n) begin
        settle_q <= '0;
      end else if (!clean || (stopped_q && stop_seen)) begin
        settle_q <= 5'd16;
      end else if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
    end

    assign ready = clean & (settle_q == '0);

    // stop controller
    txiq_sync u_stop_sync (
      .clk     (clk_free),
      .clear_n (rst_n),
      .d       (stop_req),
      .q       (stop_seen)
    );

    always_comb begin
      if (stopped_q) begin
        stopped_next = stop_seen | ~ready;
      end else begin
        stopped_next = stop_seen & safe;
      end
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        stopped_q <= 1'b0;
      end else begin
        stopped_q <= stopped_next;
      end
    end

    assign stop_ack = stopped_q;

    // root gate
    if (IDLE_GATING) begin : g_idle
      assign open_next = ready & ~stopped_next & busy;
    end else begin : g_busy_unused
      logic unused_busy;

      assign unused_busy = busy;
      assign open_next   = ready & ~stopped_next;
    end

    always_ff @(posedge clk_free or negedge island_rst_n) begin
      if (!island_rst_n) begin
        closed_q  <= 1'b0;
        resumed_q <= 1'b0;
      end else begin
        closed_q  <= ~open_next;
        resumed_q <= closed_q & open_next;
      end
    end

    // halted from a stop or a lost clock until the first edge that reaches the gated tree again
    always_ff @(posedge clk_free or negedge island_rst_n) begin
      if (!island_rst_n) begin
        halted_q <= 1'b0;
      end else begin
        halted_q <= stopped_next | ~ready | (arm_seen_previous_q ^ arm_seen_older_q) | (halted_q & closed_q);
      end
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        alive_q <= 1'b0;
      end else begin
        alive_q <= ~stopped_next & ready;
      end
    end

    // the qualified lost level and the lost synchronizer that it clears are the inputs of the gate enable that
    // can change between edges, and both only while the clock is stopped or just after its edge, so the gate
    // and the output valid take the same decision at the next edge
    assign gate_enable = ~closed_q & clean & ~lost_armed;

    txiq_clock_gate u_root_gate (
      .clk       (clk_free),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (clk_gated)
    );

    assign gate_resumed = resumed_q;
    assign halted       = halted_q;
    assign alive        = alive_q;

    // qualified output valid
    // the enable records whether this edge reached the gated tree, so a held lane valid is never repeated
    if (OUT_VALID) begin : g_out_valid
      logic out_valid_enable_q;

      always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
          out_valid_enable_q <= 1'b0;
        end else begin
          out_valid_enable_q <= ~closed_q & clean;
        end
      end

      assign out_valid = lane_valid & out_valid_enable_q;
    end else begin : g_no_out_valid
      logic unused_lane_valid;

      assign unused_lane_valid = lane_valid;
      assign out_valid         = 1'b0;
    end
  end else begin : g_free
    logic unused_inputs;

    txiq_reset_sync u_reset_sync (
      .clk        (clk_free),
      .reset_n_in (por_n),
      .test_mode  (test_mode),
      .reset_n    (rst_n)
    );

    assign island_rst_n   = rst_n;
    assign receiver_rst_n = rst_n;
    assign unused_inputs  = soft_reset ^ configured ^ stop_req ^ safe ^ busy ^ lost ^ lost_arm ^ lane_valid ^ scan_en;
    assign arm_echo       = 1'b0;
    assign clk_gated      = clk_free;
    assign stop_ack       = 1'b0;
    assign gate_resumed   = 1'b0;
    assign halted         = 1'b0;
    assign alive          = 1'b1;
    assign out_valid      = 1'b0;
  end

endmodule
