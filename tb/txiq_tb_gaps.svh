  // clock gaps near a monitor's detection time
  // The clock stays low from one rising edge to the next for length_ns, without a request, and restarts with a
  // full pulse. A stop asked for at a rising edge begins one period later.
  task automatic clock_gap(input int dom, input real length_ns, output real gap_ns);
    realtime from_at;
    case (dom)
      DOM_CORE: @(posedge clk_core);
      DOM_TX: @(posedge clk_tx);
      default: @(posedge clk_orx);
    endcase
    from_at = $realtime;
    clock_stop(dom);
    if (from_at + length_ns > $realtime) #(from_at + length_ns - $realtime);
    clock_start(dom, 0);
    gap_ns = $realtime - from_at;
  endtask

  // A capture ends a few microseconds after the loopback change that starts its pair, and the aligner then runs
  // for about 50 us. Gaps fall between, so that no capture spans one.
  localparam real WINDOW_FROM_NS = 6000.0;
  localparam real WINDOW_TO_NS = 44000.0;

  localparam int GAPS_TX = 8;
  localparam int GAPS_ORX = 8;
  localparam int GAPS_CORE = 8;
  localparam int ORX_BURST = 4;

  // gap lengths spread over a range, in random order
  function automatic void gap_lengths(real low, real high, ref real length[$], input int count);
    int k;
    real swap;
    length.delete();
    for (int i = 0; i < count; i++)
      length.push_back(low + (high - low) * (real'(i) + real'($urandom % 1000) / 1000.0) / real'(count));
    for (int i = count - 1; i > 0; i--) begin
      k = int'($urandom % (i + 1));
      swap = length[i];
      length[i] = length[k];
      length[k] = swap;
    end
  endfunction

  // clk_tx and clk_orx gaps of 108 to 117 ns end just before clk_core would declare the clock lost, 10 to 11
  // clk_core cycles after the last edge, and clk_core gaps of 0.8 to 1.1 us span clk_ring's detection time.
  // The transmit stream stays strictly checked, so every sample must leave valid, in order and with its value.
  task automatic clock_gaps();
    real tx_length[$];
    real orx_length[$];
    real core_length[$];
    real gap_ns;
    realtime take_at;
    bit ok;
    int burst;
    int dom;
    int changes;
    longint checked_before;
    longint start;
    watchdog_ns += 300000.0;
    ring_write(REG_TX_CONFIG, 24'h00000F);
    gap_lengths(108.0, 117.0, tx_length, GAPS_TX);
    gap_lengths(108.0, 117.0, orx_length, GAPS_ORX);
    gap_lengths(800.0, 1100.0, core_length, GAPS_CORE);
    checked_before = checked[0];
    start = core_cycles;

    // a lost clock before may have restarted a capture, so each window follows a fresh loopback change
    while (tx_length.size() + orx_length.size() + core_length.size() != 0) begin
      wait_lb_change(20000, ok);
      if (!ok) begin
        fail("no loopback change for the clock gaps");
        return;
      end
      if (lb_change_time + WINDOW_FROM_NS > $realtime) #(lb_change_time + WINDOW_FROM_NS - $realtime);
      changes = lb_changes;

      // the clk_orx root gate opens for a configuration transfer, and the gap starts within it
      poll_pause();
      burst = 0;
      while (orx_length.size() != 0 && burst < ORX_BURST && lb_changes == changes &&
             $realtime + 4000.0 < lb_change_time + WINDOW_TO_NS) begin
        post_timed(REG_ORX_CONFIG, ring_reg[REG_ORX_CONFIG], take_at);
        #(take_at + 420.0 - $realtime);
        clock_gap(DOM_ORX, orx_length.pop_front(), gap_ns);
        note($sformatf("clk_orx gap of %0.1f ns", gap_ns));
        burst++;
      end
      poll_on = 1;

      // clk_tx and clk_core gaps, the transmit stream strictly checked
      while (tx_length.size() + core_length.size() != 0 && lb_changes == changes &&
             $realtime < lb_change_time + WINDOW_TO_NS) begin
        random_wait_ns(300, 800);
        dom = ($urandom % (tx_length.size() + core_length.size()) < tx_length.size()) ? DOM_TX : DOM_CORE;
        if (dom == DOM_TX) begin
          if (tx_disturb_active != 0 || tx_edge <= tx_disturb_until || engine_epoch != tx_reset_epoch)
            fail("the transmit stream is not strictly checked at a clk_tx gap");
          clock_gap(DOM_TX, tx_length.pop_front(), gap_ns);
        end else begin
          core_disturbances++;
          clock_gap(DOM_CORE, core_length.pop_front(), gap_ns);
        end
        note($sformatf("%s gap of %0.1f ns", dom_name(dom), gap_ns));
      end
    end
    wait_core_cycles(200);
    note($sformatf("clock gaps done in %0d clk_core cycles", core_cycles - start));
    if (checked[0] - checked_before < 1000)
      fail($sformatf("only %0d samples of chain 0 checked across the clock gaps", checked[0] - checked_before));
  endtask
