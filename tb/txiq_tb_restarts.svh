  // loopback change number index of the run, counted from 0, with its clk_core cycle and time
  task automatic loopback_change(input int index, input longint max_cycles, output longint at_cycle,
                                 output realtime at, output logic [2:0] value, output bit ok);
    longint start;
    start = core_cycles;
    ok = 1;
    at_cycle = 0;
    at = 0;
    value = '0;
    while (lb_changes <= index) begin
      @(negedge clk_core);
      if (core_cycles - start > max_cycles) begin
        ok = 0;
        return;
      end
    end
    at_cycle = lb_log_cycle[index];
    at = lb_change_time - core_half;
    value = lb_last;
  endtask

  task automatic set_in_lane(input int chain, input int sets, input longint max_cycles, output bit ok);
    longint start;
    poll_until_chain_sets(sets, 4'(1 << chain), max_cycles);
    start = core_cycles;
    ok = 0;
    while (!ok && core_cycles - start < max_cycles) begin
      chain_drain(chain);
      ok = chain_sets[chain] >= sets && pending[chain].size() == 0 && set_q[chain].size() == 0 &&
           cur_set[chain] == chain_last_reported[chain];
      if (!ok) #1000;
    end
  endtask

  // words written during a soft reset are the ones the domain runs with when it leaves the reset
  task automatic run_reset_words();
    int changes;
    int order_before;
    longint select_cycle;
    longint phase_cycle;
    longint pair_cycles;
    longint start;
    longint held_cycles;
    longint from_edge;
    longint expected;
    realtime at;
    logic [2:0] value;
    logic [23:0] w;
    logic [23:0] count_before;
    logic [96:0] o;
    logic [96:0] x;
    int passed;
    int corrected;
    int id;
    bit ok;
    watchdog_ns = $realtime + 6.0e5;

    // chain 1 alone from power-on, and the length of its pair A at SETTLE 64
    poll_pause();
    power_on_reset(400.0);
    set_tol_w = 1000.0;
    set_tol_c = 8.0;
    ring_write(REG_ALIGN, 24'(align_threshold << 8));
    ring_write(REG_SETTLE, 24'd64);
    ring_write(REG_CAPTURE, 24'd160);
    ring_write(REG_ESTIMATE, estimate_word(16, 4, 6));
    changes = lb_changes;
    ring_write(REG_RUN, 24'h12);
    loopback_change(changes, 4000, select_cycle, at, value, ok);
    if (ok) loopback_change(changes + 1, 20000, phase_cycle, at, value, ok);
    if (!ok || value != 3'b011) fail("chain 1 was not visited after RUN was written");
    pair_cycles = phase_cycle - select_cycle;
    note($sformatf("chain 1 visited, pair A took %0d clk_core cycles at SETTLE 64", pair_cycles));

    // TX_CONFIG written during a clk_tx reset that the visit's set waits for. The set is handed over as the next
    // visit starts and takes 16 updates, so the reset begins just after that change.
    loopback_change(changes + 2, 20000, select_cycle, at, value, ok);
    if (!ok) fail("chain 1 was not visited twice after RUN was written");
    ring_write(REG_CONTROL, 24'h2);
    wait_core_cycles(16 * 64 + 200);
    order_before = global_order;
    start = core_cycles;
    ok = 0;
    while (!ok && core_cycles - start < 20000) begin
      poll_force = 1;
      poll_once();
      ok = global_order > order_before && tuples_since_reset > acked_since_reset;
    end
    if (!ok) fail("no coefficient set waited for clk_tx during its reset");
    count_before = 24'(acked_since_reset);
    ring_write(REG_TX_CONFIG, 24'hD);
    id = ring_post(1, REG_CONTROL, 24'h0);
    ring_wait_take(id);
    from_edge = tx_edge_at(ring_take_time[id]);
    while (tx_edge < from_edge + 420) @(negedge clk_tx);
    passed = 0;
    corrected = 0;
    for (longint t = from_edge; t < from_edge + 420; t++) begin
      o = out_hist[hist_index(t)];
      x = in_hist[hist_index(t - 3)];
      if (!o[96]) continue;
      if (o[47:24] == x[47:24]) begin
        passed++;
      end else begin
        if (corrected == 0)
          fail($sformatf("chain 1 gave %s for x=%s %0d clk_tx edges after its reset, disabled by TX_CONFIG 0x00000D",
                         iq_text(o[47:24]), iq_text(x[47:24]), t - from_edge));
        corrected++;
      end
    end
    read_status_word(ST_TRANSFERS, w);
    if (w[15:0] != count_before[15:0] + 16'd1)
      fail($sformatf("TRANSFERS %0d after the clk_tx reset, %0d before: the waiting set is acknowledged once", w[15:0],
                     count_before[15:0]));
    note($sformatf("clk_tx reset with TX_CONFIG 0x00000D written during it: chain 1 passed %0d samples, %0d corrected",
                   passed, corrected));
    if (passed < 300) fail($sformatf("only %0d valid samples of chain 1 after the clk_tx reset", passed));

    // the set reaches lane 1 once TX_CONFIG enables it again
    ring_write(REG_TX_CONFIG, 24'hF);
    set_in_lane(1, chain_sets[1], 20000, ok);
    if (!ok) fail("the first set of chain 1 did not reach its lane");

    // RUN.run cleared during a clk_core reset: no visit after it
    poll_pause();
    ring_write(REG_CONTROL, 24'h1);
    ring_write(REG_RUN, 24'h02);
    ring_write(REG_CONTROL, 24'h0);
    start = core_cycles;
    held_cycles = 0;
    while (core_cycles - start < 1000) begin
      @(negedge clk_core);
      if ({lb_select, lb_phase} != 3'b000) begin
        fail($sformatf("lb_select %0d lb_phase %0d %0d clk_core cycles after a clk_core reset that wrote RUN.run 0",
                       lb_select, lb_phase, core_cycles - start));
        break;
      end
      held_cycles = core_cycles - start;
    end
    read_status_word(ST_SEQUENCER, w);
    if (w[3]) fail($sformatf("SEQUENCER 0x%06h shows a run after a clk_core reset with RUN.run 0", w));
    note($sformatf("clk_core reset with RUN 0x02 written during it: lb_* at 0 for %0d cycles, SEQUENCER 0x%06h",
                   held_cycles, w));

    // SETTLE written during a clk_core reset with RUN.run set: the first pair after it settles that long
    changes = lb_changes;
    ring_write(REG_RUN, 24'h12);
    loopback_change(changes, 4000, select_cycle, at, value, ok);
    ring_write(REG_CONTROL, 24'h1);
    ring_write(REG_SETTLE, 24'd1500);
    changes = lb_changes;
    ring_write(REG_CONTROL, 24'h0);
    loopback_change(changes, 4000, select_cycle, at, value, ok);
    if (ok) loopback_change(changes + 1, 20000, phase_cycle, at, value, ok);
    if (!ok || value != 3'b011) fail("chain 1 was not visited after the clk_core reset");
    expected = pair_cycles + 1500 - 64;
    note($sformatf("clk_core reset with SETTLE 1500 written during it: pair A took %0d clk_core cycles, %0d expected",
                   phase_cycle - select_cycle, expected));
    if (phase_cycle - select_cycle < expected - 8 || phase_cycle - select_cycle > expected + 8)
      fail($sformatf("pair A after a clk_core reset that wrote SETTLE 1500 took %0d clk_core cycles, %0d at SETTLE 64",
                     phase_cycle - select_cycle, pair_cycles));
    ring_write(REG_SETTLE, 24'd64);
    poll_on = 1;
    final_checks();
  endtask

  // lag and peak of a capture as status word ALIGNMENT gives them
  function automatic void capture_peak(int length, int lag_base, output int lag, output int peak);
    longint best;
    longint measure;
    longint c_re;
    longint c_im;
    longint e_re;
    longint e_im;
    best = 0;
    lag = lag_base;
    for (int offset = 0; offset < 32; offset++) begin
      correlate(length, lag_base + offset, c_re, c_im, e_re, e_im);
      measure = ((c_re < 0) ? -c_re : c_re) + ((c_im < 0) ? -c_im : c_im);
      if (measure > best) begin
        best = measure;
        lag = lag_base + offset;
      end
    end
    peak = int'((best >>> 4) > 65535 ? 65535 : (best >>> 4));
  endfunction

  // the set that pair A and pair B give from these starts with every observation word conjugated
  function automatic coef_t conjugated_set(visit_t v, longint ref_a, longint obs_a, longint ref_b, longint obs_b);
    est_model_t state;
    int lag;
    longint g_re;
    longint g_im;
    state = model_state;
    capture_words(v.chain, ref_a, obs_a, v.length, 1);
    if (model_align(v.length, v.lag_base, v.threshold, lag, g_re, g_im))
      model_pair(state, v.chain, 0, v.length, lag, g_re, g_im, v);
    capture_words(v.chain, ref_b, obs_b, v.length, 1);
    if (model_align(v.length, v.lag_base, v.threshold, lag, g_re, g_im))
      model_pair(state, v.chain, 1, v.length, lag, g_re, g_im, v);
    return model_set(state, v.chain);
  endfunction

  // pair A taken at each clk_core edge from base on, where its lag and peak are those that clk_core reported, and
  // pair B as its loopback change predicts, until the set is the one reported. The first plain observation words of
  // pair A are taken as the input gave them, and conjugated is then the set that the same starts give with every
  // word conjugated.
  function automatic bit repeated_pair_match(visit_t v, realtime base, int requests, int spread, int lag_a,
                                             int peak_a, coef_t reported, int plain, output longint ref_first,
                                             output longint obs_first, output coef_t conjugated);
    longint b_ref[32];
    longint b_obs[32];
    int b_count;
    int lag;
    int peak;
    longint g_re;
    longint g_im;
    longint r;
    longint o;
    realtime request;
    bit tried[longint];
    est_model_t after_a;
    est_model_t after_b;
    ref_first = -1;
    obs_first = -1;
    b_count = pair_starts(v.phase1_at, v, spread, b_ref, b_obs);
    for (int k = 0; k < requests; k++) begin
      request = base + real'(k) * 2.0 * core_half;
      for (int dr = -1; dr <= 1; dr++) begin
        for (int d = -1; d <= 1; d++) begin
          if (dr - d > 1 || d - dr > 1) continue;
          r = first_edge_after(request, 0) + 2 + dr;
          o = first_edge_after(request, 1) + 2 + d;
          if (tried.exists((r << 32) | o)) continue;
          tried[(r << 32) | o] = 1;
          capture_words(v.chain, r, o, v.length, v.conjugate);
          for (int k = 0; k < plain; k++) model_obs[k] = orx_hist[hist_index(o + k)];
          capture_peak(v.length, v.lag_base, lag, peak);
          if (lag != lag_a || peak != peak_a) continue;
          if (!model_align(v.length, v.lag_base, v.threshold, lag, g_re, g_im)) continue;
          after_a = model_state;
          model_pair(after_a, v.chain, 0, v.length, lag, g_re, g_im, v);
          for (int b = 0; b < b_count; b++) begin
            capture_words(v.chain, b_ref[b], b_obs[b], v.length, v.conjugate);
            if (!model_align(v.length, v.lag_base, v.threshold, lag, g_re, g_im)) continue;
            after_b = after_a;
            model_pair(after_b, v.chain, 1, v.length, lag, g_re, g_im, v);
            if (model_set(after_b, v.chain) == reported) begin
              ref_first = r;
              obs_first = o;
              conjugated = (plain == 0) ? reported : conjugated_set(v, r, o, b_ref[b], b_obs[b]);
              return 1;
            end
          end
        end
      end
    end
    return 0;
  endfunction

  // Pair A's capture meets a clk_core stop during which a writer's clock stops without a request, so clk_core
  // never sees it stop. The capture must be abandoned and taken again once clk_core runs.
  task automatic capture_across_stop(input int writer);
    int chain;
    int changes;
    int sets;
    longint select_cycle;
    longint phase_cycle;
    longint ref_first;
    longint obs_first;
    realtime select_at;
    realtime phase_at;
    realtime capture_at;
    realtime restart_at;
    realtime writer_stop_at;
    realtime writer_start_at;
    real into_ns;
    real offset;
    logic [2:0] value;
    logic [23:0] w;
    logic [23:0] alignment;
    visit_t v;
    coef_t reported;
    coef_t conjugated;
    bit ok;
    watchdog_ns = $realtime + 8.0e5;

    // one chain alone from power-on, estimator state fresh
    poll_pause();
    power_on_reset(400.0);
    chain = 1 + int'($urandom % 3);
    set_tol_w = 1000.0;
    set_tol_c = 8.0;
    ring_write(REG_ALIGN, 24'(align_threshold << 8));
    ring_write(REG_SETTLE, 24'd64);
    ring_write(REG_CAPTURE, 24'd160);
    ring_write(REG_ESTIMATE, 24'h010006);
    model_tables();
    model_reset();
    sets = chain_sets[chain];
    changes = lb_changes;
    ring_write(REG_RUN, 24'(6'h10 | (1 << chain)));
    loopback_change(changes, 4000, select_cycle, select_at, value, ok);
    if (!ok || value != {2'(chain), 1'b0}) begin
      fail($sformatf("chain %0d was not visited after RUN was written", chain));
      return;
    end

    // clk_core stopped 0.6 to 1.6 us into pair A's capture, the writer's clock 200 ns later for 1 to 3 us
    capture_at = select_at + real'(ring_reg[REG_SETTLE] + 4) * 2.0 * core_half + 3.0 * domain_period(DOM_TX);
    into_ns = real'(600 + $urandom % 1001);
    if (capture_at + into_ns > $realtime) #(capture_at + into_ns - $realtime);
    stop_request(DOM_CORE);
    clock_stop(DOM_CORE);
    #200;
    if (writer == DOM_TX) tx_disturb_begin();
    clock_stop(writer);
    writer_stop_at = $realtime;
    #(real'(1000 + $urandom % 2001));
    clock_start(writer, 0);
    writer_start_at = $realtime;
    if (writer == DOM_TX) tx_disturb_end(64);
    #500;
    clock_start(DOM_CORE, 0);
    restart_at = $realtime;
    stop_release(DOM_CORE);
    note($sformatf("chain %0d: clk_core stopped %0.0f ns into pair A, %s lost for %0.0f ns (%0.0f samples)",
                   chain, into_ns, dom_name(writer), writer_start_at - writer_stop_at,
                   (writer_start_at - writer_stop_at) / domain_period(writer)));

    // pair A ends, then the visit's set
    loopback_change(changes + 1, 40000, phase_cycle, phase_at, value, ok);
    if (!ok || value != {2'(chain), 1'b1}) begin
      fail($sformatf("chain %0d did not move to pair B after the stops", chain));
      return;
    end
    read_status_word(ST_ALIGNMENT, alignment);
    poll_on = 1;
    wait_chain_set(chain, sets, 40000, ok);
    if (!ok) begin
      fail($sformatf("no set for chain %0d after the stops", chain));
      return;
    end
    reported = chain_last_reported[chain];
    read_status_word(ST_REJECTS, w);
    if (w[15:0] != 0)
      fail($sformatf("REJECTS %0d after the visit: the capture that the stops cut was aligned and rejected", w[15:0]));

    // bit-exact: pair A from a capture that starts after clk_core restarted
    v.chain = chain;
    v.start_known = 1;
    v.phase0_at = select_at;
    v.phase1_at = phase_at;
    v.phase1_seen = 1;
    v.length = int'(ring_reg[REG_CAPTURE][9:0]);
    v.settle = int'(ring_reg[REG_SETTLE][15:0]);
    v.lag_base = int'(ring_reg[REG_ALIGN][4:0]);
    v.threshold = int'(ring_reg[REG_ALIGN][23:8]);
    v.forget = int'(ring_reg[REG_ESTIMATE][3:0]);
    v.max_updates = int'(ring_reg[REG_ESTIMATE][13:4]);
    v.clear = ring_reg[REG_RUN][5];
    v.conjugate = ring_reg[REG_ORX_CONFIG][0];
    ok = repeated_pair_match(v, restart_at, 400, 0, int'(alignment[5:0]), int'(alignment[23:8]), reported, 0,
                             ref_first, obs_first, conjugated);
    if (!ok)
      ok = repeated_pair_match(v, restart_at, 400, 2, int'(alignment[5:0]), int'(alignment[23:8]), reported, 0,
                               ref_first, obs_first, conjugated);
    if (!ok) begin
      fail($sformatf("chain %0d set %s is not the bit-exact result of pair A taken after clk_core restarted",
                     chain, coef_text(reported)));
    end else begin
      offset = tx_time[hist_index(ref_first)] - restart_at;
      note($sformatf("chain %0d set %s: pair A taken again from %0.0f ns after clk_core restarted", chain,
                     coef_text(reported), offset));
    end

    // the set reaches the lane
    set_in_lane(chain, sets + 1, 20000, ok);
    if (!ok) fail($sformatf("chain %0d set %s did not reach its lane", chain, coef_text(reported)));
  endtask

  task automatic run_capture_across_stops();
    capture_across_stop(DOM_TX);
    capture_across_stop(DOM_ORX);
    final_checks();
  endtask

  // A soft reset of clk_orx inside pair A's capture. The receiver inverts Q and ORX_CONFIG conjugates it back, and
  // the loop delay is one sample, so the first words of the repeated capture enter the alignment.
  task automatic capture_across_orx_reset();
    int chain;
    int changes;
    int sets;
    int reset_id;
    int clear_id;
    int plain;
    longint select_cycle;
    longint phase_cycle;
    longint ref_first;
    longint obs_first;
    realtime select_at;
    realtime phase_at;
    realtime capture_at;
    realtime reset_at;
    realtime clear_at;
    real capture_ns;
    logic [2:0] value;
    logic [23:0] alignment;
    logic [23:0] w;
    visit_t v;
    coef_t reported;
    coef_t expected;
    bit ok;
    watchdog_ns = $realtime + 4.0e5;

    // chain 2 alone from power-on, estimator state fresh
    poll_pause();
    power_on_reset(400.0);
    chain = 2;
    loop_delay = 1;
    obs_conjugate = 1;
    set_tol_w = 1000.0;
    set_tol_c = 8.0;
    ring_write(REG_ORX_CONFIG, 24'h1);
    ring_write(REG_ALIGN, 24'(align_threshold << 8));
    ring_write(REG_SETTLE, 24'd64);
    ring_write(REG_CAPTURE, 24'd512);
    ring_write(REG_ESTIMATE, estimate_word(16, 4, 6));
    model_tables();
    model_reset();
    sets = chain_sets[chain];
    changes = lb_changes;
    ring_write(REG_RUN, 24'(6'h10 | (1 << chain)));

    // reset and clear posted together, so that the reset is taken 2 to 6 us into the 8.3 us capture
    random_wait_ns(0, 3000);
    reset_id = ring_post(1, REG_CONTROL, 24'h4);
    clear_id = ring_post(1, REG_CONTROL, 24'h0);
    loopback_change(changes, 4000, select_cycle, select_at, value, ok);
    if (!ok || value != {2'(chain), 1'b0}) begin
      fail($sformatf("chain %0d was not visited after RUN was written", chain));
      return;
    end
    ring_wait_take(clear_id);
    capture_at = select_at + real'(ring_reg[REG_SETTLE] + 4) * 2.0 * core_half + 3.0 * domain_period(DOM_TX);
    capture_ns = real'(ring_reg[REG_CAPTURE]) * domain_period(DOM_TX);
    reset_at = ring_take_time[reset_id];
    clear_at = ring_take_time[clear_id];
    if (reset_at < capture_at + 200.0 || reset_at > capture_at + capture_ns - 200.0)
      fail($sformatf("clk_orx reset taken %0.0f ns from the start of a %0.0f ns capture, not inside it",
                     reset_at - capture_at, capture_ns));
    note($sformatf("chain %0d: clk_orx reset %0.0f ns into pair A, cleared %0.0f ns later", chain,
                   reset_at - capture_at, clear_at - reset_at));

    // pair A ends, then the visit's set
    loopback_change(changes + 1, 40000, phase_cycle, phase_at, value, ok);
    if (!ok || value != {2'(chain), 1'b1}) begin
      fail($sformatf("chain %0d did not move to pair B after the clk_orx reset", chain));
      return;
    end
    read_status_word(ST_ALIGNMENT, alignment);
    poll_on = 1;
    wait_chain_set(chain, sets, 40000, ok);
    if (!ok) begin
      fail($sformatf("no set for chain %0d after the clk_orx reset", chain));
      return;
    end
    reported = chain_last_reported[chain];
    read_status_word(ST_REJECTS, w);
    if (w[15:0] != 0)
      fail($sformatf("REJECTS %0d after the visit to chain %0d: a capture after the clk_orx reset was rejected",
                     w[15:0], chain));

    // bit-exact: pair A from a capture after the reset, conjugated from its first word
    v.chain = chain;
    v.start_known = 1;
    v.phase0_at = select_at;
    v.phase1_at = phase_at;
    v.phase1_seen = 1;
    v.length = int'(ring_reg[REG_CAPTURE][9:0]);
    v.settle = int'(ring_reg[REG_SETTLE][15:0]);
    v.lag_base = int'(ring_reg[REG_ALIGN][4:0]);
    v.threshold = int'(ring_reg[REG_ALIGN][23:8]);
    v.forget = int'(ring_reg[REG_ESTIMATE][3:0]);
    v.max_updates = int'(ring_reg[REG_ESTIMATE][13:4]);
    v.clear = ring_reg[REG_RUN][5];
    v.conjugate = ring_reg[REG_ORX_CONFIG][0];
    ok = repeated_pair_match(v, clear_at, 160, 0, int'(alignment[5:0]), int'(alignment[23:8]), reported, 0, ref_first,
                             obs_first, expected);
    if (ok) begin
      note($sformatf("chain %0d set %s at lag %0d: pair A taken again from %0.0f ns after the reset was cleared",
                     chain, coef_text(reported), alignment[5:0], tx_time[hist_index(ref_first)] - clear_at));
    end else begin
      // leading words not conjugated
      plain = 0;
      for (int k = 1; k <= 16 && plain == 0; k++) begin
        if (repeated_pair_match(v, clear_at, 160, 0, int'(alignment[5:0]), int'(alignment[23:8]), reported, k,
                                ref_first, obs_first, expected))
          plain = k;
      end
      if (plain != 0)
        fail($sformatf("chain %0d set %s after a clk_orx reset, %s expected: capture words 0 to %0d not conjugated",
                       chain, coef_text(reported), coef_text(expected), plain - 1));
      else
        fail($sformatf("chain %0d set %s after a clk_orx reset is not the result of a capture conjugated from word 0",
                       chain, coef_text(reported)));
    end
    final_checks();
  endtask

  // stop requested through a clk_core soft reset
  // Interface, Resets: the ring raises the transfer of the words at its second edge after the bit is cleared, and
  // the rest of the domain leaves reset only after the receiver has taken it, so stop_ack cannot come earlier.
  task automatic stop_across_core_reset();
    int clear_id;
    realtime cleared_at;
    realtime earliest;
    bit ok;
    watchdog_ns = $realtime + 2.0e5;

    wait (!batch_active);
    core_disturbances++;
    ring_write(REG_CONTROL, 24'h1);
    set_stop_req(DOM_CORE, 1);
    #(2000.0);
    if (stop_ack_core !== 1'b0) fail($sformatf("stop_ack_core %b during a clk_core soft reset", stop_ack_core));
    clear_id = ring_post(1, REG_CONTROL, 24'h0);
    ring_wait_take(clear_id);
    cleared_at = ring_take_time[clear_id];
    earliest = cleared_at + 4.0 * ring_half;
    wait_ack(DOM_CORE, 1, ok);
    if (ok && $realtime < earliest)
      fail($sformatf("stop_ack_core rose %0.1f ns after the frame that ended a clk_core soft reset, %s (%0.1f ns)",
                     $realtime - cleared_at, "before the ring's transfer of the words", earliest - cleared_at));
    else if (ok)
      note($sformatf("stop held through a clk_core soft reset: stop_ack_core rose %0.1f ns after the reset ended",
                     $realtime - cleared_at));
    stop_release(DOM_CORE);
  endtask
