  // common setup
  task automatic loop_defaults();
    real b0[4][2] = '{'{0.020, 0.030}, '{-0.025, 0.015}, '{0.030, -0.020}, '{-0.015, -0.025}};
    real b1[4][2] = '{'{0.008, -0.006}, '{-0.005, 0.009}, '{0.004, 0.007}, '{-0.007, -0.004}};
    real dl[4][2] = '{'{8.0, 16.0}, '{-12.0, 6.0}, '{5.0, -14.0}, '{-9.0, -7.0}};
    for (int c = 0; c < 4; c++) begin
      b0_re[c] = b0[c][0];
      b0_im[c] = b0[c][1];
      b1_re[c] = (IMAGE_TAPS == 2) ? b1[c][0] : 0.0;
      b1_im[c] = (IMAGE_TAPS == 2) ? b1[c][1] : 0.0;
      d_re[c] = dl[c][0];
      d_im[c] = dl[c][1];
    end
  endtask

  task automatic bench_setup();
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period) && period > 1.0) core_half = period / 2.0;
    void'($urandom(seed));
    tx_phase = real'($urandom % 16000) / 1000.0;
    orx_phase = real'($urandom % 16000) / 1000.0;
    core_phase = real'($urandom % 12000) / 1000.0;
    loop_defaults();
    ring_trace_fetch = $test$plusargs("fetch_trace");
    lb_trace = $test$plusargs("lb_trace");
    ring_model_reset();
    for (int c = 0; c < 4; c++) begin
      en_cur[c] = 1;
      cur_set[c] = '0;
      after_reset[c] = 0;
      checked[c] = 0;
      switches[c] = 0;
      rails_hit[c] = '0;
      chain_sets[c] = 0;
      chain_quiet[c] = 0;
      chain_last_reported[c] = '0;
      chain_last_reported_at[c] = 0;
      lb_visits[c] = 0;
      switch_edge[c] = -HIST;
      leak_raised[c] = 0;
    end
    for (int d = 0; d < 3; d++) begin
      stops_done[d] = 0;
      domain_reset[d] = 0;
      control_take_time[d] = 0;
    end
    for (int k = 0; k < HIST; k++) begin
      in_hist[k] = '0;
      out_hist[k] = '0;
    end
    tuple_before_reset = '0;
    last_tuple = '0;
    setup_done = 1;
  endtask

  function automatic logic [23:0] estimate_word(int max_updates, int max_rejects, int exponent);
    return 24'((max_rejects << 14) | (max_updates << 4) | exponent);
  endfunction

  task automatic short_settings(input int max_updates);
    ring_write(REG_SETTLE, 24'd16);
    ring_write(REG_ESTIMATE, estimate_word(max_updates, 4, 6));
  endtask

  task automatic start_estimation(input logic [3:0] chains);
    ring_write(REG_RUN, {18'h0, 2'b01, chains});
    poll_on = 1;
  endtask

  task automatic read_status_word(input int sel, output logic [23:0] value);
    bit was_on;
    was_on = poll_on;
    poll_pause();
    status_fetch(sel, value);
    poll_on = was_on;
  endtask

  task automatic wait_lb_change(input longint max_cycles, output bit ok);
    int count_before;
    longint start;
    count_before = lb_changes;
    start = core_cycles;
    ok = 1;
    while (lb_changes == count_before) begin
      @(negedge clk_core);
      if (core_cycles - start > max_cycles) begin
        ok = 0;
        return;
      end
    end
  endtask

  task automatic random_wait_ns(input int low_ns, input int high_ns);
    #(real'(low_ns + int'($urandom % (high_ns - low_ns + 1))));
  endtask

  // workload
  task automatic run_workload();
    logic [23:0] w;
    logic [23:0] a;
    int lag;
    watchdog_ns = 1.0e6;
    start_estimation(4'hF);
    wait_core_cycles(12000);
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    poll_until_chain_sets(1, 4'h3, 80000);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    read_status_word(ST_UPDATE_INTERVAL, w);
    $display("FIGURE update_cycles %0d", w[7:0]);
    if (w[7:0] != 52) fail($sformatf("UPDATE_INTERVAL %0d with every word usable, one update takes 52 cycles", w[7:0]));
    read_status_word(ST_UPDATES, w);
    read_status_word(ST_ALIGNMENT, a);
    note($sformatf("UPDATES %0d, lag %0d", w[15:0], a[5:0]));

    // every word is usable, so a pair without a limit updates at n = 1 .. capture_length - 1 - lag; the lag of
    // the last aligned pair may be one off that of the last estimated pair
    lag = int'(a[5:0]);
    if (int'(w[15:0]) < 159 - lag - 1 || int'(w[15:0]) > 159 - lag + 1)
      fail($sformatf("UPDATES %0d for a 160-word capture at lag %0d", w[15:0], lag));
    read_status_word(ST_SEQUENCER, w);
    note($sformatf("SEQUENCER 0x%06h", w));
    if (w[7:4] != 0) fail($sformatf("chains %b ended by max_rejects under normal load", w[7:4]));
    final_checks();
  endtask

  // sequencer word and transfer count in one batch
  task automatic estimator_progress(output logic [23:0] sequencer, output logic [23:0] transfers);
    int sel[8];
    logic [23:0] v[8];
    bit ok;
    sel[0] = ST_SEQUENCER;
    sel[1] = ST_TRANSFERS;
    poll_pause();
    status_fetch_batch(2, sel, v, ok);
    sequencer = v[0];
    transfers = v[1];
  endtask

  // with RUN.run cleared and no pair rejected, the estimator is done once every visit's set is acknowledged
  task automatic wait_estimation_done(output logic [23:0] sequencer, output logic [23:0] transfers);
    int pairs;
    bit ok;
    ok = 0;
    for (int k = 0; k < 100 && !ok; k++) begin
      estimator_progress(sequencer, transfers);
      pairs = int'(sequencer[23:12]);
      ok = !sequencer[3] && pairs >= 2 && pairs % 2 == 0 && int'(transfers[15:0]) == pairs / 2;
    end
    if (!ok)
      fail($sformatf("estimator not idle after RUN.run was cleared: SEQUENCER 0x%06h, TRANSFERS 0x%06h", sequencer,
                     transfers));
  endtask

  // idle: carrier off, estimator idle, ring busy
  task automatic run_idle();
    logic [23:0] w;
    logic [23:0] sequencer;
    logic [23:0] transfers;
    logic [23:0] sequencer_end;
    logic [23:0] transfers_end;
    logic [2:0] lb_hold;
    int pairs;
    bit ok;
    watchdog_ns = 4.5e5;
    short_settings(16);
    start_estimation(4'hF);
    wait_lb_change(20000, ok);
    ring_write(REG_RUN, 24'h00000F);

    // the visit in progress ends, then the estimator finishes pair B and clk_tx takes the set, so that no
    // capture, update or coefficient transfer is left when the window opens
    wait_estimation_done(sequencer, transfers);
    pairs = int'(sequencer[23:12]);
    note($sformatf("estimator idle: run active %0d, %0d pairs estimated, %0d sets acknowledged", sequencer[3], pairs,
                   transfers[15:0]));
    stop_request(DOM_TX);
    clock_stop(DOM_TX);
    wait_core_cycles(200);
    lb_hold = {lb_select, lb_phase};

    // ring traffic only; neither frame reaches clk_core, so its root gate stays closed
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int k = 0; k < 8; k++) begin
      ring_write(REG_CONTROL, 24'h0);
      ring_read(REG_RUN, w);
      if (w != 24'h00000F) fail($sformatf("RUN reads 0x%06h while idle", w));
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if ({lb_select, lb_phase} != lb_hold) fail("loopback outputs moved while the estimator was idle");
    if (stop_ack_tx !== 1'b1) fail("stop_ack_tx fell while clk_tx was stopped");
    estimator_progress(sequencer_end, transfers_end);
    note($sformatf("after the idle window: run active %0d, %0d pairs estimated, %0d sets acknowledged",
                   sequencer_end[3], sequencer_end[23:12], transfers_end[15:0]));
    if (sequencer_end != sequencer || transfers_end != transfers)
      fail($sformatf("estimator moved in the idle window: SEQUENCER 0x%06h to 0x%06h, TRANSFERS 0x%06h to 0x%06h",
                     sequencer, sequencer_end, transfers, transfers_end));
    clock_start(DOM_TX, 1);
    stop_release(DOM_TX);
    ring_write(REG_RUN, 24'h00001F);
    wait_lb_change(20000, ok);
    if (!ok) fail("estimation did not resume after the idle period");
    final_checks();
  endtask

  // The loop's leakage steps by 24 LSB at every visit of a chain, so that consecutive sets of one chain differ in
  // every output and the edge at which a lane takes a set can be read exactly.
  bit leak_steps = 0;
  bit leak_raised[4];
  real leak_step = 24.0;

  function automatic void visit_started(int c);
    if (!leak_steps) return;
    leak_raised[c] = !leak_raised[c];
    d_re[c] += leak_raised[c] ? leak_step : -leak_step;
    d_im[c] -= leak_raised[c] ? leak_step : -leak_step;
  endfunction

  function automatic real domain_period(int dom);
    case (dom)
      DOM_CORE: return 2.0 * core_half;
      DOM_TX: return 2.0 * tx_half;
      default: return 2.0 * orx_half;
    endcase
  endfunction

  // last clk_tx edge at or before t
  function automatic longint tx_edge_at(realtime t);
    longint low;
    longint high;
    longint mid;
    low = (tx_edge > HIST - 1) ? tx_edge - HIST + 1 : 1;
    high = tx_edge;
    if (tx_time[hist_index(low)] > t) return low - 1;
    while (low < high) begin
      mid = (low + high + 1) / 2;
      if (tx_time[hist_index(mid)] <= t) low = mid;
      else high = mid - 1;
    end
    return low;
  endfunction

  // last output that fits set a alone and the first after it that fits set b alone
  function automatic void find_switch(int c, coef_t a, coef_t b, longint low, longint high, output longint last_a,
                                      output longint first_b);
    logic [96:0] o;
    logic [96:0] x;
    logic [96:0] p;
    bit is_a;
    bit is_b;
    last_a = -1;
    first_b = -1;
    for (longint t = low; t <= high; t++) begin
      o = out_hist[hist_index(t)];
      x = in_hist[hist_index(t - 3)];
      p = in_hist[hist_index(t - 4)];
      if (!o[96] || !x[96]) continue;
      is_a = lane_eval(x[24*c+:24], p[24*c+:24], a) == o[24*c+:24];
      is_b = lane_eval(x[24*c+:24], p[24*c+:24], b) == o[24*c+:24];
      if (is_a && !is_b) last_a = t;
      if (is_b && !is_a && last_a >= 0) begin
        first_b = t;
        return;
      end
    end
  endfunction

  // the sample at the copy edge is the first with the new set, and it leaves three edges later
  function automatic bit copy_within(longint last_a, longint first_b, realtime from_at, realtime to_at);
    return tx_time[hist_index(last_a - 2)] >= from_at && tx_time[hist_index(first_b - 3)] <= to_at;
  endfunction

  // time for a coefficient handshake to return to idle after the copy: the acknowledge crosses into clk_core, the
  // request falls and crosses into clk_tx, the acknowledge falls and crosses back, each in up to three edges
  function automatic real handshake_return_ns();
    return 6.0 * domain_period(DOM_CORE) + 3.0 * domain_period(DOM_TX);
  endfunction

  function automatic longint resend_edges();
    return longint'($ceil(handshake_return_ns() / domain_period(DOM_TX))) + 1;
  endfunction

  // reported sets per chain
  coef_t stop_history[4][$];
  int stop_met[3];

  // A stop meets a transfer when the lane takes the set between the stop's request and its end, or before the
  // request by no more than the handshake needs to return to idle.
  function automatic bit transfer_in_stop(int c, coef_t a, coef_t b, realtime req_at, realtime end_at,
                                          output bit judged, output realtime copy_at);
    longint low;
    longint high;
    longint last_a;
    longint first_b;
    realtime from_at;
    from_at = req_at - handshake_return_ns();
    low = tx_edge_at(from_at) - 8;
    high = tx_edge_at(end_at) + 8;
    judged = !(low < tx_edge - HIST + 8 || high > tx_edge);
    copy_at = 0;
    if (!judged || a == b) return 0;
    find_switch(c, a, b, low, high, last_a, first_b);
    if (first_b < 0) return 0;
    copy_at = tx_time[hist_index(first_b - 3)];
    return copy_within(last_a, first_b, from_at, end_at);
  endfunction

  function automatic bit stop_met_transfer(realtime req_at, realtime end_at, output string text);
    bit judged;
    realtime copy_at;
    text = "no transfer";
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j + 1 < stop_history[c].size(); j++) begin
        if (transfer_in_stop(c, stop_history[c][j], stop_history[c][j + 1], req_at, end_at, judged, copy_at)) begin
          text = $sformatf("the transfer of set %s to chain %0d, copy edge %0.1f ns after the request",
                           coef_text(stop_history[c][j + 1]), c, copy_at - req_at);
          return 1;
        end
        if (!judged) begin
          text = "out of the transmit history, not judged";
          return 0;
        end
      end
    end
    return 0;
  endfunction

  // stop and restart at random points
  task automatic run_stop_restart();
    int order[60];
    int swap;
    int k;
    int dom;
    longint start;
    longint spent;
    logic [23:0] w;
    real hold;
    bit ok;
    int per_gap;
    realtime req_at[$];
    realtime ack_fall_at[$];
    int sets_seen[4];
    bit watching;
    string text;
    watchdog_ns = 3.6e6;
    short_settings(32);
    set_tol_w = 1000.0;
    set_tol_c = 8.0;
    start_estimation(4'hF);
    for (int i = 0; i < 60; i++) order[i] = i % 3;
    for (int i = 59; i > 0; i--) begin
      k = int'($urandom % (i + 1));
      swap = order[i];
      order[i] = order[k];
      order[k] = swap;
    end

    // stop edges and each chain's reported sets
    watching = 1;
    for (int c = 0; c < 4; c++) begin
      stop_history[c].delete();
      stop_history[c].push_back(cur_set[c]);
      sets_seen[c] = chain_sets[c];
    end
    fork
      while (watching) begin
        @(posedge stop_req_core or posedge stop_req_tx or posedge stop_req_orx);
        if (watching) req_at.push_back($realtime);
      end
      while (watching) begin
        @(negedge stop_ack_core or negedge stop_ack_tx or negedge stop_ack_orx);
        if (watching) ack_fall_at.push_back($realtime);
      end
      while (watching) begin
        @(negedge clk_ring);
        for (int c = 0; c < 4; c++) begin
          if (chain_sets[c] != sets_seen[c]) begin
            sets_seen[c] = chain_sets[c];
            stop_history[c].push_back(chain_last_reported[c]);
          end
        end
      end
    join_none

    start = core_cycles;
    for (int i = 0; i < 60; i++) begin
      dom = order[i];
      spent = core_cycles - start;
      per_gap = int'((46000 - spent) / (60 - i));
      if (per_gap < 60) per_gap = 60;
      case ($urandom % 3)
        0: begin
          wait_lb_change(longint'(per_gap), ok);
          wait_core_cycles(16 + longint'($urandom % 200));
        end
        default: wait_core_cycles(longint'($urandom % (2 * per_gap / 3 + 1)));
      endcase
      hold = real'(30 + ($urandom % 2000));
      if (dom == DOM_TX && ($urandom % 8) == 0) hold = real'(5000 + ($urandom % 10000));
      stop_sequence(dom, hold, ($urandom % 2) == 1);
    end
    spent = core_cycles - start;
    $display("FIGURE stop_cycles %0d", spent);
    if (spent > 50000) fail($sformatf("60 stops took %0d clk_core cycles", spent));
    for (int d = 0; d < 3; d++)
      if (stops_done[d] != 20) fail($sformatf("%s stopped %0d times", dom_name(d), stops_done[d]));
    if (spent < 50000) wait_core_cycles(50000 - spent);
    read_status_word(ST_TRANSFERS, w);
    $display("FIGURE stop_transfers %0d", w[15:0]);
    if (w[15:0] < 4) fail($sformatf("only %0d coefficient transfers during the stop test", w[15:0]));
    final_checks();
    watching = 0;
    poll_on = 1;

    // random stops that met a transfer
    stop_met = '{0, 0, 0};
    if (req_at.size() != 60 || ack_fall_at.size() != 60)
      fail($sformatf("stop edges seen: %0d requests and %0d releases for 60 stops", req_at.size(), ack_fall_at.size()));
    for (int i = 0; i < 60 && i < req_at.size() && i < ack_fall_at.size(); i++) begin
      dom = order[i];
      if (stop_met_transfer(req_at[i], ack_fall_at[i] + ((dom == DOM_TX) ? domain_period(DOM_TX) : 0.0), text)) begin
        stop_met[dom]++;
        note($sformatf("random stop %0d of %s met %s", i, dom_name(dom), text));
      end else if (text != "no transfer") begin
        note($sformatf("random stop %0d of %s: %s", i, dom_name(dom), text));
      end
    end
    note($sformatf("random stops that met a transfer: clk_core %0d, clk_tx %0d, clk_orx %0d", stop_met[DOM_CORE],
                   stop_met[DOM_TX], stop_met[DOM_ORX]));

    aimed_stops();
    $display("FIGURE stop_met_transfers %0d", stop_met[DOM_CORE] + stop_met[DOM_TX] + stop_met[DOM_ORX]);
    $display("FIGURE stop_met_transfers_core %0d", stop_met[DOM_CORE]);
    $display("FIGURE stop_met_transfers_tx %0d", stop_met[DOM_TX]);
    $display("FIGURE stop_met_transfers_orx %0d", stop_met[DOM_ORX]);
    for (int d = 0; d < 3; d++)
      if (stop_met[d] < 3) fail($sformatf("only %0d stops of %s met a coefficient transfer", stop_met[d], dom_name(d)));
    final_checks();
  endtask

  function automatic string phase_name(int phase);
    case (phase)
      0: return "request rising";
      1: return "request held";
      2: return "acknowledge";
      default: return "release";
    endcase
  endfunction

  // stop request time from the copy edge for each phase
  function automatic real aim_offset(int phase);
    case (phase)
      0: return -3.0 * domain_period(DOM_TX);
      1: return -1.5 * domain_period(DOM_TX);
      2: return 1.0 * domain_period(DOM_CORE);
      default: return 4.0 * domain_period(DOM_CORE) + 1.5 * domain_period(DOM_TX);
    endcase
  endfunction

  // A new visit hands the previous chain's pair B to the estimator, whose set reaches the lanes a fixed number of
  // clk_core cycles later, so the visit change is the anchor of the aim.
  task automatic wait_visit_anchor(output int chain, output realtime at, output longint anchor_edge,
                                   output coef_t in_lane, output int sets);
    wait_new_visit();
    chain = lb_visit_from;
    at = lb_change_time;
    anchor_edge = tx_edge;
    in_lane = chain_last_reported[chain];
    sets = chain_sets[chain];
  endtask

  task automatic wait_chain_set(input int chain, input int sets, input longint max_cycles, output bit ok);
    longint start;
    start = core_cycles;
    ok = 1;
    while (chain_sets[chain] == sets) begin
      #500;
      if (core_cycles - start > max_cycles) begin
        ok = 0;
        return;
      end
    end
  endtask

  task automatic anchored_copy(input int chain, input longint anchor_edge, input coef_t in_lane,
                               output realtime copy_at, output bit exact);
    longint last_a;
    longint first_b;
    copy_at = 0;
    exact = 0;
    find_switch(chain, in_lane, chain_last_reported[chain], anchor_edge, tx_edge - 1, last_a, first_b);
    if (first_b < 0) return;
    copy_at = tx_time[hist_index(first_b - 3)];
    exact = (first_b - last_a == 1);
  endtask

  // stops aimed at the phases of a coefficient transfer
  task automatic aimed_stops();
    int chain;
    int sets;
    int dom;
    int phase;
    realtime anchor_at;
    realtime aim_at;
    realtime req_at;
    realtime end_at;
    realtime copy_at;
    real lead;
    real hold;
    longint anchor_edge;
    coef_t in_lane;
    bit ok;
    bit exact;
    bit hit;
    bit judged;

    // RUN.clear starts every pair afresh, so that each set follows the stepped leakage of its own visit. The set
    // measured comes from the first visit that took the RUN word.
    ring_write(REG_RUN, 24'h00003F);
    leak_steps = 1;
    #2000;
    wait_visit_anchor(chain, anchor_at, anchor_edge, in_lane, sets);
    wait_chain_set(chain, sets, 20000, ok);
    if (!ok) fail($sformatf("chain %0d got no set within 20000 clk_core cycles of its pair B", chain));
    poll_pause();
    wait_visit_anchor(chain, anchor_at, anchor_edge, in_lane, sets);
    poll_on = 1;
    wait_chain_set(chain, sets, 20000, ok);
    if (!ok) begin
      fail($sformatf("chain %0d got no set within 20000 clk_core cycles of its pair B", chain));
      return;
    end
    anchored_copy(chain, anchor_edge, in_lane, copy_at, exact);
    if (copy_at == 0 || !exact) begin
      fail($sformatf("chain %0d's set %s has no clear copy edge after the visit change at %0.1f ns", chain,
                     coef_text(chain_last_reported[chain]), anchor_at));
      return;
    end
    lead = copy_at - anchor_at;
    note($sformatf("copy edge %0.1f ns (%0.1f clk_core cycles) after the visit change", lead,
                   lead / domain_period(DOM_CORE)));

    for (int i = 0; i < 12; i++) begin
      dom = i % 3;
      phase = i / 3;
      poll_pause();
      wait_visit_anchor(chain, anchor_at, anchor_edge, in_lane, sets);
      aim_at = anchor_at + lead + aim_offset(phase);
      if (aim_at < $realtime + 1.0) begin
        fail($sformatf("aimed stop of %s at the %s: aim at %0.1f ns already passed", dom_name(dom), phase_name(phase),
                       aim_at));
        poll_on = 1;
        continue;
      end
      #(aim_at - $realtime);
      req_at = $realtime;
      hold = real'(30 + ($urandom % 2000));
      stop_sequence(dom, hold, ($urandom % 2) == 1);
      end_at = $realtime + ((dom == DOM_TX) ? domain_period(DOM_TX) : 0.0);
      poll_on = 1;
      wait_chain_set(chain, sets, 20000, ok);
      if (!ok) begin
        fail($sformatf("chain %0d got no set after the stop of %s aimed at the %s", chain, dom_name(dom),
                       phase_name(phase)));
        continue;
      end
      hit = transfer_in_stop(chain, in_lane, chain_last_reported[chain], req_at, end_at, judged, copy_at);
      anchored_copy(chain, anchor_edge, in_lane, copy_at, exact);
      if (!judged || copy_at == 0) begin
        fail($sformatf("chain %0d: no copy edge of set %s after the stop of %s aimed at the %s", chain,
                       coef_text(chain_last_reported[chain]), dom_name(dom), phase_name(phase)));
        continue;
      end
      if (hit) stop_met[dom]++;
      note($sformatf("stop of %s aimed at the %s, %0.1f cycles from the expected copy edge: copy %0.1f ns after it, %s",
                     dom_name(dom), phase_name(phase), (req_at - anchor_at - lead) / domain_period(dom),
                     copy_at - anchor_at - lead, hit ? "met the transfer" : "missed it"));
    end
    note($sformatf("all stops that met a transfer: clk_core %0d, clk_tx %0d, clk_orx %0d", stop_met[DOM_CORE],
                   stop_met[DOM_TX], stop_met[DOM_ORX]));
  endtask

  // clk_core stops near clk_ring's detection time
  realtime core_rise_at[$];
  realtime core_request_at;
  realtime core_ack_fall_at;

  function automatic realtime ring_edge_after(realtime t);
    real period;
    period = 2.0 * ring_half;
    return ring_half + period * ($floor((t - ring_half) / period) + 1.0);
  endfunction

  // counts the toggle positions, of 16, at which clk_ring declares clk_core lost after stop_ack_core fell.
  // the monitor declares it ten ring edges after the one that samples a change, unless it samples the next change
  // by the eighth
  function automatic int lost_after_ack(int first, realtime ack_fall_at);
    int count;
    real period;
    realtime sampled;
    realtime next_sampled;
    count = 0;
    period = 2.0 * ring_half;
    for (int m = 0; m < 16; m++) begin
      sampled = ring_edge_after(core_rise_at[first - 1 - m]);
      next_sampled = ring_edge_after(core_rise_at[first + 15 - m]);
      if (next_sampled > sampled + 8.5 * period && sampled + 10.0 * period > ack_fall_at) count++;
    end
    return count;
  endfunction

  localparam int CORE_STOPS = 30;

  task automatic run_core_stop_window(input bit continued);
    int from_ns;
    int stops_before;
    int to_ns;
    real length[CORE_STOPS];
    bit runt[CORE_STOPS];
    real swap_length;
    bit swap_runt;
    int k;
    longint start;
    longint spent;
    logic [23:0] w;
    bit ok;
    int first;
    int edges;
    int phases;
    real stop_ns;
    int window;
    real window_low;
    real window_high;
    realtime last_at;
    realtime req_at[CORE_STOPS];
    realtime ack_fall_at[CORE_STOPS];
    int sets_seen[4];
    bit watching;
    string text;
    watchdog_ns = $realtime + 1.5e6;
    from_ns = 400;
    to_ns = 900;
    void'($value$plusargs("stop_from_ns=%d", from_ns));
    void'($value$plusargs("stop_to_ns=%d", to_ns));

    // after another run, estimation is already going with these settings and only the polling resumes
    if (continued) begin
      poll_on = 1;
    end else begin
      short_settings(32);
      set_tol_w = 1000.0;
      set_tol_c = 8.0;
      start_estimation(4'hF);
    end
    stops_before = stops_done[DOM_CORE];

    // lengths spread over the range, each second restart with a short first pulse
    for (int i = 0; i < CORE_STOPS; i++) begin
      length[i] = real'(i) + real'($urandom % 1000) / 1000.0;
      length[i] = real'(from_ns) + real'(to_ns - from_ns) * length[i] / real'(CORE_STOPS);
      runt[i] = i % 2;
    end
    for (int i = CORE_STOPS - 1; i > 0; i--) begin
      k = int'($urandom % (i + 1));
      swap_length = length[i];
      length[i] = length[k];
      length[k] = swap_length;
      swap_runt = runt[i];
      runt[i] = runt[k];
      runt[k] = swap_runt;
    end

    // clk_core edges, stop edges and each chain's reported sets
    watching = 1;
    core_rise_at.delete();
    for (int c = 0; c < 4; c++) begin
      stop_history[c].delete();
      stop_history[c].push_back(cur_set[c]);
      sets_seen[c] = chain_sets[c];
    end
    fork
      while (watching) begin
        @(posedge clk_core);
        core_rise_at.push_back($realtime);
      end
      while (watching) begin
        @(posedge stop_req_core);
        core_request_at = $realtime;
      end
      while (watching) begin
        @(negedge stop_ack_core);
        core_ack_fall_at = $realtime;
      end
      while (watching) begin
        @(negedge clk_ring);
        for (int c = 0; c < 4; c++) begin
          if (chain_sets[c] != sets_seen[c]) begin
            sets_seen[c] = chain_sets[c];
            stop_history[c].push_back(chain_last_reported[c]);
          end
        end
      end
    join_none

    start = core_cycles;
    window = 0;
    window_low = 0.0;
    window_high = 0.0;
    for (int i = 0; i < CORE_STOPS; i++) begin
      case ($urandom % 3)
        0: begin
          wait_lb_change(2000, ok);
          wait_core_cycles(16 + longint'($urandom % 200));
        end
        default: wait_core_cycles(200 + longint'($urandom % 1200));
      endcase

      // the stop runs from the last edge before it to the first edge after it
      stop_request(DOM_CORE);
      clock_stop(DOM_CORE);
      last_at = core_rise_at[$];
      first = core_rise_at.size();
      if (last_at + length[i] > $realtime) #(last_at + length[i] - $realtime);
      clock_start(DOM_CORE, runt[i]);
      stop_release(DOM_CORE);
      req_at[i] = core_request_at;
      ack_fall_at[i] = core_ack_fall_at;
      while (core_rise_at.size() < first + 16) @(negedge clk_core);

      edges = 0;
      while (first + edges < core_rise_at.size() && core_rise_at[first + edges] <= ack_fall_at[i]) edges++;
      stop_ns = core_rise_at[first] - last_at;
      phases = lost_after_ack(first, ack_fall_at[i]);
      if (phases > 0) begin
        if (window == 0 || stop_ns < window_low) window_low = stop_ns;
        if (window == 0 || stop_ns > window_high) window_high = stop_ns;
        window++;
      end
      note($sformatf("clk_core stop %0d of %0.1f ns, %s: stop_ack_core fell at edge %0d, lost after it at %0d of 16",
                     i, stop_ns, runt[i] ? "short first pulse" : "clean restart", edges, phases));
    end
    spent = core_cycles - start;
    $display("FIGURE core_stop_cycles %0d", spent);
    if (stops_done[DOM_CORE] - stops_before != CORE_STOPS)
      fail($sformatf("clk_core stopped %0d times", stops_done[DOM_CORE] - stops_before));
    wait_core_cycles(8000);
    read_status_word(ST_TRANSFERS, w);
    $display("FIGURE core_stop_transfers %0d", w[15:0]);
    if (w[15:0] < 4) fail($sformatf("only %0d coefficient transfers during the clk_core stops", w[15:0]));
    final_checks();
    watching = 0;

    // stops that met a transfer
    stop_met[DOM_CORE] = 0;
    for (int i = 0; i < CORE_STOPS; i++) begin
      if (stop_met_transfer(req_at[i], ack_fall_at[i], text)) begin
        stop_met[DOM_CORE]++;
        note($sformatf("clk_core stop %0d met %s", i, text));
      end
    end
    $display("FIGURE core_stop_met_transfers %0d", stop_met[DOM_CORE]);

    $display("FIGURE core_stop_window %0d", window);
    if (window == 0)
      fail($sformatf("no clk_core stop of %0d to %0d ns can be declared lost after stop_ack_core fell", from_ns,
                     to_ns));
    else
      note($sformatf("%0d of %0d clk_core stops, of %0.1f to %0.1f ns, can be declared lost after stop_ack_core fell",
                     window, CORE_STOPS, window_low, window_high));
  endtask

  bit side_done = 0;

  // a set held in flight: clk_tx stopped once clk_core is on a new chain
  task automatic hold_set_in_flight(output int chain, output coef_t held, output bit ok,
                                   input longint after_cycles = 0);
    int order_before;
    longint start;
    int visits;
    ok = 0;
    chain = 0;
    held = '0;
    for (int attempt = 0; attempt < 4 && !ok; attempt++) begin
      visits = lb_new_visits;
      start = core_cycles;
      while (lb_new_visits == visits) begin
        #200;
        if (core_cycles - start > 60000) begin
          fail("the sequencer moved to no new chain within 60000 clk_core cycles");
          return;
        end
      end
      while (core_cycles < lb_change_cycle + after_cycles) @(posedge clk_core);
      stop_request(DOM_TX);
      clock_stop(DOM_TX);
      order_before = global_order;

      // TRANSFERS stays put while clk_tx is stopped, so every poll reads the shadow
      poll_pause();
      start = core_cycles;
      while (core_cycles - start < 30000) begin
        poll_force = 1;
        poll_once();
        if (global_order > order_before) begin
          ok = tuples_since_reset > acked_since_reset;
          break;
        end
      end
      poll_on = 1;
      if (ok) begin
        chain = last_tuple_chain;
        held = last_tuple;
      end else begin
        note("no set held while clk_tx was stopped, trying again");
        clock_start(DOM_TX, 0);
        stop_release(DOM_TX);
      end
    end
    if (!ok) fail("no coefficient set was held in flight with clk_tx stopped");
  endtask

  // a frame whose take falls at a known time; returns that time
  task automatic post_timed(input bit [6:0] addr, input bit [23:0] data, output realtime take_at);
    int id;
    id = ring_post(1, addr, data);
    while (!ring_sending || ring_sending_id != id) @(posedge clk_ring);
    take_at = $realtime + 32.0 * 2.0 * ring_half;
  endtask

  task automatic resume_estimation(input int max_updates, input logic [3:0] chains);
    short_settings(max_updates);
    start_estimation(chains);
  endtask

  // each reset alone and together, at minimum length, with accesses right after
  task automatic run_resets();
    int order[3];
    int swap;
    int k;
    int dom;
    int id;
    logic [23:0] w;
    logic [23:0] earlier;
    bit changed;
    int sets_earlier[4];
    watchdog_ns = 1.8e6;

    // power-on reset cuts a frame
    id = ring_post(1, REG_SETTLE, 24'd99);
    while (!ring_sending) @(posedge clk_ring);
    repeat (12) @(posedge clk_ring);
    #(real'($urandom % 100));
    power_on_reset(400.0);
    ring_wait_take(id);
    if (!ring_dropped.exists(id)) fail("frame cut by por_n was taken");
    ring_read(REG_SETTLE, w);

    // ring frame as soon as the ring has seen two edges after por_n; one that starts on the first edge is
    // dropped by the design
    por_post_settle = 20;
    power_on_reset(400.0);
    ring_read(REG_SETTLE, w);
    if (w != 24'd20) fail($sformatf("frame sent right after the ring left reset was lost (SETTLE 0x%06h)", w));

    resume_estimation(8, 4'h3);
    poll_until_chain_sets(1, 4'h1, 40000);

    // each domain alone, in random order, stop request as the reset ends
    order = '{DOM_CORE, DOM_TX, DOM_ORX};
    for (int i = 2; i > 0; i--) begin
      k = int'($urandom % (i + 1));
      swap = order[i];
      order[i] = order[k];
      order[k] = swap;
    end
    for (int i = 0; i < 3; i++) begin
      dom = order[i];
      random_wait_ns(100, 20000);
      if (dom == DOM_CORE) begin
        poll_pause();
        status_fetch(ST_TRANSFERS, earlier);
      end
      void'(ring_post(1, REG_CONTROL, 24'(1 << dom)));
      id = ring_post(1, REG_CONTROL, 24'h0);
      ring_wait_take(id);
      side_done = 0;
      fork
        begin
          stop_sequence(dom, real'(100 + ($urandom % 1000)), 1);
          side_done = 1;
        end
      join_none
      wait (side_done);
      if (dom == DOM_CORE) begin
        read_status_word(ST_TRANSFERS, w);
        if (earlier[15:0] >= 1 && w[15:0] >= earlier[15:0])
          fail($sformatf("TRANSFERS %0d after a clk_core reset, %0d before", w[15:0], earlier[15:0]));
        poll_on = 1;
      end
      note($sformatf("%s reset alone", dom_name(dom)));
    end

    // all three together at minimum length
    poll_pause();
    void'(ring_post(1, REG_CONTROL, 24'h7));
    id = ring_post(1, REG_CONTROL, 24'h0);
    ring_wait_take(id);
    poll_on = 1;
    note("all soft resets together");

    // por_n alone at minimum length, mid traffic
    random_wait_ns(100, 3000);
    poll_pause();
    power_on_reset(400.0);
    resume_estimation(8, 4'h3);
    note("por_n alone");
    wait_lb_change(20000, changed);

    // por_n during soft resets
    poll_pause();
    ring_write(REG_CONTROL, 24'h7);
    random_wait_ns(100, 2000);
    power_on_reset(400.0);
    ring_read(REG_CONTROL, w);
    resume_estimation(8, 4'h3);
    note("por_n during soft resets");

    // capture handshakes meet resets of each domain; a long settle lets the frame land on the request
    ring_write(REG_SETTLE, 24'd400);
    for (int i = 0; i < 3; i++) begin
      realtime lead;
      realtime change_at;
      dom = i % 3;
      poll_pause();
      wait_lb_change(60000, changed);
      change_at = lb_change_time;
      lead = 400.0 * 2.0 * core_half - 32.5 * 2.0 * ring_half + real'(int'($urandom % 900) - 200);
      if (lead > 0.0) #(lead);
      void'(ring_post(1, REG_CONTROL, 24'(1 << dom)));
      id = ring_post(1, REG_CONTROL, 24'h0);
      ring_wait_take(id);
      note($sformatf("%s reset %0.0f ns after the loopback change", dom_name(dom), ring_take_time[id - 1] - change_at));
      poll_on = 1;
      wait_core_cycles(1000);
    end
    ring_write(REG_SETTLE, 24'd16);

    // operation resumes on both chains
    for (int c = 0; c < 2; c++) sets_earlier[c] = chain_sets[c];
    poll_until_chain_sets(sets_earlier[0] + 1, 4'h1, 60000);
    poll_until_chain_sets(sets_earlier[1] + 1, 4'h2, 60000);
    final_checks();
  endtask

  task automatic wait_for_any_set(input longint max_cycles);
    int total;
    longint start;
    total = global_order;
    start = core_cycles;
    while (global_order == total) begin
      #2000;
      if (core_cycles - start > max_cycles) begin
        fail($sformatf("no coefficient set within %0d clk_core cycles", max_cycles));
        return;
      end
    end
  endtask

  // A reset of dom k clk_tx cycles after the copy edge of a set held in flight, before it when k is negative.
  // stop_req_tx falls just after an edge of the restarted clock, so that the set is copied at the 20th edge after.
  task automatic coefficient_reset(input int dom, input int k, input longint capture_cycles);
    int chain;
    int steps;
    coef_t held;
    coef_t in_lane;
    bit ok;
    bit held_in_lane;
    realtime take_at;
    realtime start_at;
    realtime copy_at;
    real period;
    real offset;
    longint copy_edge;
    longint stop_edge;
    longint last_a;
    longint first_b;
    logic [23:0] count_before;
    logic [23:0] w;
    string outcome;
    period = domain_period(DOM_TX);
    hold_set_in_flight(chain, held, ok, capture_cycles);
    if (!ok) return;
    stop_edge = tx_edge;
    if (dom == DOM_TX) read_status_word(ST_TRANSFERS, count_before);
    poll_pause();
    chain_drain(chain);
    in_lane = cur_set[chain];

    // copy edge placed against the reset's take
    post_timed(REG_CONTROL, 24'(1 << dom), take_at);
    void'(ring_post(1, REG_CONTROL, 24'h0));
    clock_start(DOM_TX, ($urandom % 2) == 1);
    @(posedge clk_tx);
    @(posedge clk_tx);
    start_at = $realtime;
    steps = int'($floor((take_at - start_at) / period)) - k;
    copy_at = start_at + real'(steps) * period;
    #(copy_at - 20.0 * period + 1.0 - $realtime);
    stop_release(DOM_TX);
    if (take_at > copy_at - period + 1.0 && magnitude($realtime - (copy_at - period)) > period / 2.0)
      fail($sformatf("stop_ack_tx fell %0.1f ns from the 19th clk_tx edge after stop_req_tx fell",
                     $realtime - (copy_at - period)));
    ring_idle();
    #3000;

    // outcome
    offset = take_at - copy_at;
    copy_edge = tx_edge_at(copy_at + period / 2.0);
    chain_drain(chain);
    held_in_lane = cur_set[chain] == held;
    find_switch(chain, in_lane, held, stop_edge - 16, tx_edge - 1, last_a, first_b);
    read_status_word(ST_TRANSFERS, w);
    if (dom == DOM_CORE) begin
      outcome = held_in_lane ? "the held set reached the lane" : "the held set was lost";
      if (!held_in_lane && cur_set[chain] != in_lane)
        fail($sformatf("chain %0d holds %s after a clk_core reset, neither the held set nor %s", chain,
                       coef_text(cur_set[chain]), coef_text(in_lane)));
      if (offset > 0.0 && !held_in_lane)
        fail($sformatf("held set lost though clk_core was reset %0.1f ns after its copy edge", offset));
      if (offset < -3.0 * period && held_in_lane)
        fail($sformatf("held set copied though clk_core was reset %0.1f clk_tx cycles before its copy edge",
                       -offset / period));
      if (w[15:0] != 0) fail($sformatf("TRANSFERS %0d after a clk_core reset", w[15:0]));
    end else begin
      outcome = held_in_lane ? "the held set is in the lane" : "the lanes are at zero";
      if (!held_in_lane && cur_set[chain] != '0)
        fail($sformatf("chain %0d holds %s after a clk_tx reset, neither the held set nor zero", chain,
                       coef_text(cur_set[chain])));
      if (offset < 0.0 && !held_in_lane)
        fail($sformatf("set that clk_core held not copied after a clk_tx reset %0.1f ns before its copy edge", -offset));
      if (offset > 4.0 * domain_period(DOM_CORE) && held_in_lane)
        fail($sformatf("set copied again though clk_tx was reset %0.1f ns after the copy, past clk_core's acknowledge",
                       offset));
      if (w[15:0] != count_before[15:0] + 16'd1)
        fail($sformatf("TRANSFERS %0d after a clk_tx reset, %0d before: the held set is acknowledged once", w[15:0],
                       count_before[15:0]));
    end

    // copy edge, where the lane shows the set before the reset acts
    if ((dom == DOM_CORE && held_in_lane) || (dom == DOM_TX && offset > 4.0 * period)) begin
      if (first_b < 0 || copy_edge < last_a - 2 || copy_edge > first_b - 3)
        fail($sformatf("chain %0d took the held set between edges %0d and %0d, not at edge %0d", chain, last_a - 2,
                       first_b - 3, copy_edge));
    end
    note($sformatf("%s reset %0.2f clk_tx cycles from the copy edge of chain %0d: %s", dom_name(dom), offset / period,
                   chain, outcome));
    poll_on = 1;
  endtask

  // resets at each cycle offset of a coefficient transfer
  task automatic run_reset_offsets();
    int chain;
    coef_t held;
    bit ok;
    logic [23:0] w;
    longint capture_cycles;
    watchdog_ns = 5.5e6;
    resume_estimation(8, 4'h3);
    poll_until_chain_sets(1, 4'h1, 40000);
    leak_steps = 1;

    // clk_tx stops for a held set once pair A of the next chain is captured, so that the alignment goes on
    capture_cycles = longint'(ring_reg[REG_SETTLE]) +
                     longint'(real'(ring_reg[REG_CAPTURE]) * domain_period(DOM_TX) / domain_period(DOM_CORE)) + 40;

    // clk_tx reset, request in the synchronizer to acknowledge low
    for (int k = -4; k <= 5; k++) coefficient_reset(DOM_TX, k, capture_cycles);

    // clk_core reset while clk_core and clk_tx are stopped: the held set is lost and the count starts again once
    // clk_core runs
    hold_set_in_flight(chain, held, ok);
    if (ok) begin
      poll_pause();
      stop_request(DOM_CORE);
      clock_stop(DOM_CORE);
      soft_reset(3'b001, 0);
      if (stop_ack_core !== 1'b0) fail("stop_ack_core high after a clk_core reset with clk_core stopped");
      clock_start(DOM_CORE, 1);
      stop_release(DOM_CORE);
      read_status_word(ST_TRANSFERS, w);
      if (w[15:0] != 0) fail($sformatf("TRANSFERS %0d after a clk_core reset with clk_tx stopped", w[15:0]));
      clock_start(DOM_TX, 0);
      stop_release(DOM_TX);
      #3000;
      chain_drain(chain);
      if (cur_set[chain] == held)
        fail($sformatf("chain %0d took the set %s that a clk_core reset dropped", chain, coef_text(held)));
      poll_on = 1;
      note("clk_core reset with a coefficient request high and clk_core and clk_tx stopped");
    end

    // clk_core reset, request in the synchronizer to acknowledge low seen in clk_core
    for (int k = -4; k <= 7; k++) coefficient_reset(DOM_CORE, k, capture_cycles);
    wait_for_any_set(40000);
    final_checks();
  endtask

  // A reset of dom offset_ns after the edge at which its root gate reopens, with the ring's request for the word
  // written during the stop high. stop_req falls just after an edge, so that the gate reopens at the 19th edge.
  task automatic config_reset(input int dom, input real offset_ns, input logic [23:0] word, output real landed);
    int id;
    int steps;
    bit ok;
    realtime take_at;
    realtime start_at;
    realtime open_at;
    real period;
    logic [23:0] w;
    bit [6:0] address;
    period = domain_period(dom);
    address = (dom == DOM_CORE) ? REG_RUN : (dom == DOM_TX) ? REG_TX_CONFIG : REG_ORX_CONFIG;
    if (dom == DOM_CORE) poll_pause();
    stop_request(dom);
    clock_stop(dom);
    if (dom == DOM_ORX) obs_conjugate = word[0];
    void'(ring_post(1, address, word));
    id = ring_post(0, REG_RING_STATUS, 0);
    post_timed(REG_CONTROL, 24'(1 << dom), take_at);
    void'(ring_post(1, REG_CONTROL, 24'h0));

    // gate edge placed against the reset's take
    clock_start(dom, ($urandom % 2) == 1);
    case (dom)
      DOM_CORE: repeat (2) @(posedge clk_core);
      DOM_TX: repeat (2) @(posedge clk_tx);
      default: repeat (2) @(posedge clk_orx);
    endcase
    start_at = $realtime;
    steps = int'($floor((take_at - offset_ns - start_at) / period));
    open_at = start_at + real'(steps) * period;
    #(open_at - 19.0 * period + 1.0 - $realtime);
    stop_release(dom);
    if (take_at > open_at + 1.0 && magnitude($realtime - open_at) > period / 2.0)
      fail($sformatf("stop_ack of %s fell %0.1f ns from the 19th edge after stop_req fell", dom_name(dom),
                     $realtime - open_at));
    ring_wait_reply(id, w, ok);
    if (!ok || !w[1 + dom])
      fail($sformatf("RING_STATUS 0x%06h shows no %s transfer pending while it is stopped", w, dom_name(dom)));
    ring_idle();
    landed = (take_at - open_at) / period;
  endtask

  // Resets at each cycle offset of a configuration transfer. The domain takes the word as its gate reopens, so the
  // offsets step by its own cycle there, and then by a ring cycle while the acknowledge crosses back and the
  // request falls.
  task automatic run_config_offsets();
    bit ok;
    logic [23:0] w;
    logic [3:0] mask;
    real offsets[13];
    real landed;
    int visited;
    watchdog_ns = 2.4e6;
    set_tol_w = 1000.0;
    set_tol_c = 8.0;
    resume_estimation(8, 4'h3);
    wait_lb_change(20000, ok);

    // clk_core: chains 1 and 2 take turns, so that the first visit after the reset moves the loopback outputs off
    // their reset value at once
    for (int k = 0; k < 13; k++) begin
      offsets[k] = (k < 7) ? real'(k - 2) * domain_period(DOM_CORE) : real'(k - 6) * 2.0 * ring_half;
      mask = (k % 2) ? 4'h2 : 4'h4;
      config_reset(DOM_CORE, offsets[k], {18'h0, 2'b01, mask}, landed);
      run_recent[0] = run_recent[1];
      wait_lb_change(40000, ok);
      visited = int'(lb_select);
      if (!ok) fail("loopback outputs did not move after a clk_core reset");
      else if (!mask[visited])
        fail($sformatf("chain %0d visited with RUN chains %b after a clk_core reset", visited, mask));
      ring_read(REG_RING_STATUS, w);
      if (w[1]) fail("clk_core transfer still pending after the restart");
      note($sformatf("clk_core reset %0.2f cycles after its gate reopened, RUN chains %b pending: visit to chain %0d",
                     landed, mask, visited));
    end
    ring_write(REG_RUN, 24'h13);
    poll_on = 1;

    // clk_tx and clk_orx; the loop delivers the conjugate whenever ORX_CONFIG asks for it, so every set checks the
    // word that clk_orx holds
    for (int dom = DOM_TX; dom <= DOM_ORX; dom++) begin
      for (int k = 0; k < 13; k++) begin
        offsets[k] = (k < 7) ? real'(k - 2) * domain_period(dom) : real'(k - 6) * 2.0 * ring_half;
        if (dom == DOM_TX) config_reset(dom, offsets[k], (k % 2) ? 24'hF : 24'h2, landed);
        else config_reset(dom, offsets[k], (k % 2) ? 24'h1 : 24'h0, landed);
        ring_read(REG_RING_STATUS, w);
        if (w[1 + dom]) fail($sformatf("RING_STATUS 0x%06h: %s transfer still pending after the restart", w,
                                       dom_name(dom)));
        note($sformatf("%s reset %0.2f cycles after its gate reopened, new word pending: transfer done",
                       dom_name(dom), landed));
      end
    end
    ring_write(REG_TX_CONFIG, 24'hF);
    for (int c = 0; c < 2; c++) poll_until_chain_sets(chain_sets[c] + 1, 4'(1 << c), 60000);
    final_checks();
  endtask

  // clocks that stop without a request
  task automatic run_lost_clock();
    logic [23:0] w;
    bit ok;
    int sets_before;
    int order[6] = '{DOM_TX, DOM_ORX, DOM_CORE, DOM_ORX, DOM_TX, DOM_CORE};
    watchdog_ns = 1.1e6;
    set_tol_w = 1000.0;
    set_tol_c = 8.0;
    resume_estimation(24, 4'h3);
    for (int i = 0; i < 6; i++) begin
      wait_lb_change(40000, ok);
      wait_core_cycles(16 + longint'($urandom % 150));
      if (order[i] == DOM_CORE) begin
        poll_pause();
        core_disturbances++;
        clock_stop(DOM_CORE);
        #1500;
        ring_read(REG_RING_STATUS, w);
        if (!w[4]) fail($sformatf("RING_STATUS 0x%06h does not show clk_core lost 1.5 us after it stopped", w));
        #(real'($urandom % 2000));
        clock_start(DOM_CORE, 1);
        #3000;
        ring_read(REG_RING_STATUS, w);
        if (w[4]) fail($sformatf("RING_STATUS 0x%06h still shows clk_core lost after it returned", w));
        poll_on = 1;
      end else begin
        lose_clock(order[i], real'(400 + ($urandom % 3000)));
      end
      note($sformatf("%s lost and restarted", dom_name(order[i])));
    end
    clock_gaps();
    for (int c = 0; c < 2; c++) begin
      sets_before = chain_sets[c];
      poll_until_chain_sets(sets_before + 1, 4'(1 << c), 40000);
    end
    final_checks();
  endtask

  // configuration written while a domain is stopped or in reset
  task automatic run_config_stopped();
    logic [23:0] w;
    logic [23:0] earlier;
    int id;
    bit ok;
    watchdog_ns = 1.8e6;
    set_tol_w = 1000.0;
    set_tol_c = 8.0;
    resume_estimation(24, 4'h3);
    poll_until_chain_sets(1, 4'h3, 40000);

    // frames of the wrong length are dropped
    id = ring_post(1, REG_SETTLE, 24'd200, 31);
    id = ring_post(1, REG_SETTLE, 24'd300, 33);
    id = ring_post(1, REG_SETTLE, 24'd400, 40);
    ring_read(REG_SETTLE, w);

    // writes to read-only and unused addresses change nothing, and unused addresses read 0
    poll_pause();
    ring_read(REG_STATUS_DATA, earlier);
    ring_write(REG_STATUS_DATA, 24'h5A5A5A);
    ring_write(REG_RING_STATUS, 24'hFFFFFF);
    ring_write(7'h08, 24'hFFFFFF);
    ring_write(7'h7F, 24'h123456);
    ring_read(REG_STATUS_DATA, w);
    if (w != earlier) fail($sformatf("STATUS_DATA 0x%06h after a write to it, 0x%06h before", w, earlier));
    ring_read(7'h08, w);
    ring_read(7'h7F, w);
    poll_on = 1;

    // clk_tx stopped
    note("clk_tx stopped");
    stop_request(DOM_TX);
    clock_stop(DOM_TX);
    ring_write(REG_TX_CONFIG, 24'h5);
    ring_write(REG_TX_CONFIG, 24'hA);
    ring_read(REG_RING_STATUS, w);
    if (!w[2]) fail($sformatf("RING_STATUS 0x%06h shows no clk_tx transfer pending while clk_tx is stopped", w));
    clock_start(DOM_TX, 1);
    stop_release(DOM_TX);
    ensettle_edge = tx_edge + 400;
    ring_read(REG_RING_STATUS, w);
    if (w[2]) fail($sformatf("RING_STATUS 0x%06h: clk_tx transfer still pending after restart", w));
    #20000;
    ring_write(REG_TX_CONFIG, 24'hF);
    ensettle_edge = tx_edge + 400;

    // clk_orx stopped, receiver now delivers the conjugate
    note("clk_orx stopped, receiver now delivers the conjugate");
    stop_request(DOM_ORX);
    clock_stop(DOM_ORX);
    obs_conjugate = 1;
    ring_write(REG_ORX_CONFIG, 24'h1);
    ring_write(REG_ORX_CONFIG, 24'h0);
    ring_write(REG_ORX_CONFIG, 24'h1);
    ring_read(REG_RING_STATUS, w);
    if (!w[3]) fail($sformatf("RING_STATUS 0x%06h shows no clk_orx transfer pending while clk_orx is stopped", w));
    clock_start(DOM_ORX, 0);
    stop_release(DOM_ORX);
    wait_new_visit();
    wait_for_any_set(40000);

    // clk_core stopped
    note("clk_core stopped");
    poll_pause();
    stop_request(DOM_CORE);
    clock_stop(DOM_CORE);
    ring_write(REG_ESTIMATE, estimate_word(20, 4, 6));
    ring_write(REG_ESTIMATE, estimate_word(12, 4, 6));
    ring_write(REG_SETTLE, 24'd3000);
    ring_write(REG_SETTLE, 24'd40);
    ring_write(REG_CAPTURE, 24'd100);
    ring_write(REG_CAPTURE, 24'd700);
    ring_write(REG_CAPTURE, 24'd1023);
    ring_write(REG_CAPTURE, 24'd320);
    ring_read(REG_RING_STATUS, w);
    if (!w[1]) fail($sformatf("RING_STATUS 0x%06h shows no clk_core transfer pending while clk_core is stopped", w));
    clock_start(DOM_CORE, 1);
    stop_release(DOM_CORE);
    poll_on = 1;
    wait_new_visit();
    wait_for_any_set(40000);
    read_status_word(ST_UPDATES, w);
    if (w[15:0] != 12) fail($sformatf("UPDATES %0d, max_updates written last is 12", w[15:0]));

    // each domain in reset
    note("each domain in reset");
    poll_pause();
    ring_write(REG_CONTROL, 24'h7);
    ring_write(REG_TX_CONFIG, 24'h6);
    ring_write(REG_TX_CONFIG, 24'h9);
    ring_write(REG_ORX_CONFIG, 24'h1);
    ring_write(REG_ORX_CONFIG, 24'h0);
    obs_conjugate = 0;
    ring_write(REG_ESTIMATE, estimate_word(9, 4, 6));
    ring_write(REG_ESTIMATE, estimate_word(16, 4, 6));
    ring_write(REG_CAPTURE, 24'd160);
    ring_write(REG_CONTROL, 24'h0);
    poll_on = 1;
    for (int c = 0; c < 2; c++) poll_until_chain_sets(chain_sets[c] + 1, 4'(1 << c), 40000);
    ensettle_edge = tx_edge + 400;
    read_status_word(ST_UPDATES, w);
    if (w[15:0] != 16) fail($sformatf("UPDATES %0d, max_updates written last is 16", w[15:0]));

    // soft-reset bits clear while a domain is stopped; clk_core last, so that its sequencer restarts on a clean
    // pair
    note("soft-reset bits cleared while each domain is stopped");
    for (int d = 2; d >= 0; d--) begin
      if (d == DOM_CORE) poll_pause();
      stop_request(d);
      clock_stop(d);
      ring_write(REG_CONTROL, 24'(1 << d));
      ring_write(REG_CONTROL, 24'h0);
      ring_read(REG_CONTROL, w);
      if (w != 0) fail($sformatf("CONTROL 0x%06h after clearing with %s stopped", w, dom_name(d)));
      clock_start(d, 0);
      stop_release(d);
      poll_on = 1;
    end
    wait_for_any_set(40000);
    final_checks();
  endtask

  // lag at the window ends and invalid samples
  int lag_base_recent[2] = '{0, 0};

  // the reset threshold (16) lets noise peaks of uncorrelated captures through; these runs need rejections
  int align_threshold = 5000;
  int align_reads = 0;

  task automatic check_alignment(output int lag, output bit accepted);
    logic [23:0] w;
    int threshold;
    read_status_word(ST_ALIGNMENT, w);
    align_reads++;
    lag = int'(w[5:0]);
    accepted = w[6];
    threshold = int'(ring_reg[REG_ALIGN][23:8]);
    if (accepted) begin
      bit in_window;
      in_window = 0;
      for (int k = 0; k < 2; k++)
        if (lag > lag_base_recent[k] && lag < lag_base_recent[k] + 31) in_window = 1;
      if (!in_window)
        fail($sformatf("pair accepted at lag %0d with lag_base %0d (earlier %0d)", lag, lag_base_recent[1],
                       lag_base_recent[0]));
      if (int'(w[23:8]) < threshold)
        fail($sformatf("pair accepted with peak %0d below threshold %0d", w[23:8], threshold));
    end
  endtask

  task automatic set_lag_base(input int base);
    ring_write(REG_ALIGN, 24'((int'(ring_reg[REG_ALIGN][23:8]) << 8) | base));
    lag_base_recent[0] = lag_base_recent[1];
    lag_base_recent[1] = base;
  endtask

  bit expect_reject = 0;

  task automatic wait_new_visit();
    int visits;
    longint start;
    visits = lb_new_visits;
    start = core_cycles;
    while (lb_new_visits == visits) begin
      #200;
      if (core_cycles - start > 60000) begin
        fail("the sequencer moved to no new chain within 60000 clk_core cycles");
        return;
      end
    end
  endtask

  task automatic observe_lags(input int visits, output int low, output int high, output int accepted_count,
                              output int rejected_count);
    int lag;
    bit accepted;
    bit changed;
    low = 99;
    high = -1;
    accepted_count = 0;
    rejected_count = 0;
    for (int v = 0; v < visits; v++) begin
      wait_lb_change(60000, changed);
      if (!changed) fail("loopback outputs did not change within 60000 clk_core cycles");
      check_alignment(lag, accepted);
      if (accepted && expect_reject)
        fail($sformatf("pair accepted at lag %0d with lag_base %0d and loop delay %0d", lag, lag_base_recent[1],
                       loop_delay));
      if (accepted) accepted_count++;
      else rejected_count++;
      if (accepted && lag < low) low = lag;
      if (accepted && lag > high) high = lag;
    end
  endtask

  task automatic run_capture_edges();
    int low, high, acc, rej;
    int lag_min, lag_max;
    logic [23:0] w;
    logic [23:0] rejects_before;
    watchdog_ns = 1.6e6;
    ring_write(REG_ESTIMATE, estimate_word(16, 1, 6));
    ring_write(REG_SETTLE, 24'd16);
    ring_write(REG_ALIGN, 24'(align_threshold << 8));
    start_estimation(4'h3);
    observe_lags(2, lag_min, lag_max, acc, rej);
    note($sformatf("lags %0d to %0d with lag_base 0, %0d accepted %0d rejected", lag_min, lag_max, acc, rej));
    if (acc == 0) begin
      fail("no pair accepted with the lag inside the window");
      final_checks();
      return;
    end

    // the two writers start within one sample of each other, so the lag may also be one off what was seen

    // lag at the lower end, then just inside
    set_lag_base(lag_max + 1);
    read_status_word(ST_REJECTS, rejects_before);
    wait_new_visit();
    expect_reject = 1;
    observe_lags(2, low, high, acc, rej);
    expect_reject = 0;
    if (acc != 0) fail($sformatf("%0d pairs accepted with the lag at the lower end of the window", acc));
    read_status_word(ST_REJECTS, w);
    if (w[15:0] <= rejects_before[15:0]) fail("REJECTS did not move with the lag at the window's lower end");
    read_status_word(ST_SEQUENCER, w);
    if (w[7:4] == 0) fail("no chain ended by max_rejects with the lag at the window's end");
    set_lag_base(lag_min - 2);
    wait_new_visit();
    observe_lags(1, low, high, acc, rej);
    if (acc == 0) fail("no pair accepted with the lag just inside the lower end");

    // lag at the upper end, then just inside
    set_lag_base(0);
    loop_delay += 32 - lag_min;
    wait_new_visit();
    expect_reject = 1;
    observe_lags(2, low, high, acc, rej);
    expect_reject = 0;
    if (acc != 0) fail($sformatf("%0d pairs accepted with the lag at the upper end of the window", acc));
    loop_delay = 12 + 29 - lag_max;
    wait_new_visit();
    observe_lags(1, low, high, acc, rej);
    if (acc == 0) fail("no pair accepted with the lag just inside the upper end");
    loop_delay = 12;

    // invalid samples on both inputs
    set_tol_w = 600.0;
    set_tol_c = 4.0;
    tx_invalid_rate = 0.04;
    orx_invalid_rate = 0.04;
    wait_new_visit();
    wait_for_any_set(40000);
    tx_invalid_rate = 0.0;
    orx_invalid_rate = 0.0;
    final_checks();
  endtask

  // convergence on wideband samples; a single tone has no unique correlation peak within the 32-lag window
  task automatic run_convergence();
    real e_re, e_im, sum_re, sum_im, pow_e, pow_x, image_db, leak;
    logic [96:0] o, p, i0;
    real zr, zi, xr, xi;
    coef_t want;
    logic [23:0] sequencer;
    logic [23:0] transfers;
    longint t0;
    int n;
    int sets_earlier[2];
    int cleared;
    int first_change;
    longint pair_cycles[3];
    longint shorter;
    bit ok;
    watchdog_ns = 1.6e6;
    ring_write(REG_SETTLE, 24'd16);
    ring_write(REG_ESTIMATE, estimate_word(64, 4, 6));
    ring_write(REG_CAPTURE, 24'd512);
    model_start();
    start_estimation(4'h3);
    poll_until_chain_sets(2, 4'h3, 120000);
    ring_write(REG_RUN, 24'h03);
    wait_estimation_done(sequencer, transfers);
    poll_pause();
    poll_force = 1;
    poll_once();
    for (int c = 0; c < 4; c++) chain_drain(c);
    for (int c = 0; c < 2; c++) begin
      want = expected_set(c);
      note($sformatf("chain %0d converged to %s, loop wants %s", c, coef_text(chain_last_reported[c]), coef_text(want)));
      if (coef_distance_w(chain_last_reported[c], want) > 50.0 || coef_distance_c(chain_last_reported[c], want) > 1.0)
        fail($sformatf("chain %0d set %s is outside 50 (image, Q1.15) or 1 LSB (leakage) of %s", c,
                       coef_text(chain_last_reported[c]), coef_text(want)));
      if (cur_set[c] != chain_last_reported[c])
        fail($sformatf("chain %0d lane holds %s, last set reported %s", c, coef_text(cur_set[c]),
                       coef_text(chain_last_reported[c])));
    end

    // residual image and leakage on the loop output
    t0 = tx_edge;
    n = 4096;
    #(real'(n + 16) * 2.0 * tx_half);
    for (int c = 0; c < 2; c++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      pow_e = 0.0;
      pow_x = 0.0;
      for (longint t = t0; t < t0 + n; t++) begin
        loop_sample(c, t, zr, zi);
        i0 = in_hist[hist_index(t - 3)];
        xr = real'(field_i(i0[24*c+:24]));
        xi = real'(field_q(i0[24*c+:24]));
        sum_re += zr - xr;
        sum_im += zi - xi;
        pow_x += xr * xr + xi * xi;
      end
      sum_re /= real'(n);
      sum_im /= real'(n);
      for (longint t = t0; t < t0 + n; t++) begin
        loop_sample(c, t, zr, zi);
        i0 = in_hist[hist_index(t - 3)];
        e_re = zr - real'(field_i(i0[24*c+:24])) - sum_re;
        e_im = zi - real'(field_q(i0[24*c+:24])) - sum_im;
        pow_e += e_re * e_re + e_im * e_im;
      end
      image_db = 10.0 * $log10(pow_e / pow_x);
      leak = $sqrt(sum_re * sum_re + sum_im * sum_im);
      $display("FIGURE image_rejection_chain%0d_centi_db %0d", c, longint'(-image_db * 100.0));
      note($sformatf("chain %0d residual image %0.1f dBc, leakage %0.2f LSB", c, image_db, leak));
      if (image_db > -48.0) fail($sformatf("chain %0d residual image %0.1f dBc above -48 dBc", c, image_db));
      if (leak > 1.0) fail($sformatf("chain %0d residual leakage %0.2f LSB above 1 LSB", c, leak));
    end

    // new analog path; RUN.clear during one visit drops every chain's old estimate, so one full visit of each
    // chain after it lands near the new terms, where forgetting alone leaves them hundreds of LSBs off
    for (int c = 0; c < 2; c++) begin
      b0_re[c] += (c == 0) ? 0.03 : -0.025;
      b0_im[c] -= 0.02;
      d_re[c] += 6.0;
      d_im[c] -= 5.0;
      sets_earlier[c] = chain_sets[c];
    end
    poll_on = 1;
    ring_write(REG_RUN, 24'h33);
    wait_lb_change(20000, ok);
    if (!ok) fail("no visit started after RUN was written with clear");
    cleared = int'(lb_select);
    first_change = lb_changes - 1;

    // a new capture length written during the visit applies from the next chain boundary
    ring_write(REG_RUN, 24'h13);
    ring_write(REG_CAPTURE, 24'd400);
    poll_until_chain_sets(sets_earlier[cleared] + 2, 4'(1 << cleared), 60000);
    poll_until_chain_sets(sets_earlier[1 - cleared] + 1, 4'(1 << (1 - cleared)), 60000);

    // the aligner takes a fixed time and the estimator keeps up at 64 updates, so a pair lasts SETTLE, the
    // capture and the alignment; both pairs of the visit capture 512 words and the next visit's 400
    if (lb_log_cycle.size() < first_change + 4) begin
      fail("fewer than four loopback changes after RUN.clear");
    end else begin
      pair_cycles[0] = lb_log_cycle[first_change + 1] - lb_log_cycle[first_change];
      pair_cycles[1] = lb_log_cycle[first_change + 2] - lb_log_cycle[first_change + 1];
      pair_cycles[2] = lb_log_cycle[first_change + 3] - lb_log_cycle[first_change + 2];
      shorter = longint'(real'(512 - 400) * 16.276 / 12.658);
      note($sformatf("pairs of %0d, %0d and %0d clk_core cycles around the CAPTURE write", pair_cycles[0],
                     pair_cycles[1], pair_cycles[2]));
      if (pair_cycles[1] < pair_cycles[0] - 12 || pair_cycles[1] > pair_cycles[0] + 12)
        fail($sformatf("pair B took %0d clk_core cycles and pair A %0d, though CAPTURE changed only within the visit",
                       pair_cycles[1], pair_cycles[0]));
      if (pair_cycles[2] < pair_cycles[0] - shorter - 12 || pair_cycles[2] > pair_cycles[0] - shorter + 12)
        fail($sformatf("pair A of the next visit took %0d clk_core cycles, 400 words instead of 512 give %0d",
                       pair_cycles[2], pair_cycles[0] - shorter));
    end
    for (int c = 0; c < 2; c++) begin
      want = expected_set(c);
      note($sformatf("chain %0d after clear: %s, loop wants %s", c, coef_text(chain_last_reported[c]), coef_text(want)));
      if (coef_distance_w(chain_last_reported[c], want) > 150.0 || coef_distance_c(chain_last_reported[c], want) > 1.0)
        fail($sformatf("chain %0d set %s after RUN.clear is outside 150 (image, Q1.15) or 1 LSB (leakage) of %s", c,
                       coef_text(chain_last_reported[c]), coef_text(want)));
    end
    final_checks();
    model_summary();
  endtask

  // estimator idle and every set in its lane
  task automatic estimation_idle();
    logic [23:0] sequencer;
    logic [23:0] transfers;
    bit ok;
    ring_write(REG_RUN, 24'h00000F);
    wait_estimation_done(sequencer, transfers);
    poll_pause();
    ok = 0;
    for (int k = 0; k < 20 && !ok; k++) begin
      if (k != 0) #10000;
      poll_force = 1;
      poll_once();
      ok = 1;
      for (int c = 0; c < 4; c++) begin
        chain_drain(c);
        if (set_q[c].size() != 0 || pending[c].size() != 0) ok = 0;
      end
    end
    if (!ok) fail("coefficient sets still in flight with the estimator idle");
  endtask

  // capture mode: test_mode selects clk_scan at every root while clk_tx is stopped. Each switch falls where
  // clk_ring, clk_core and clk_scan are low, so that no root sees an extra edge.
  task automatic scan_capture_segment(input int samples);
    logic [96:0] in_seen[$];
    logic [96:0] o;
    logic [96:0] i0;
    logic [96:0] p0;
    logic [23:0] want;
    coef_t eff;
    int outputs;
    bit ok;

    // into capture mode; clk_core declares the stopped clk_tx lost before the switch, so that the lane gate
    // opens only once the lost-clock recovery has run on clk_scan and never closes again in the segment
    ring_idle();
    while (ring_expect.size() != 0) @(negedge clk_ring);
    stop_request(DOM_TX);
    clock_stop(DOM_TX);
    #400;
    @(negedge clk_ring);
    @(negedge clk_core);
    #1;
    test_mode = 1;
    tx_in_valid = 0;
    scan_run = 1;
    set_stop_req(DOM_TX, 0);
    wait_ack(DOM_TX, 0, ok);

    // lanes on clk_scan
    outputs = 0;
    for (int k = 0; k < samples + 8; k++) begin
      @(posedge clk_scan);
      in_seen.push_back({tx_in_valid, tx_in_data});
      #1;
      o = {tx_out_valid, tx_out_data};
      if (k >= 4) begin
        i0 = in_seen[k - 3];
        p0 = in_seen[k - 4];
        if (o[96] !== i0[96])
          fail($sformatf("capture mode: tx_out_valid %b at clk_scan edge %0d, input three edges earlier had %b", o[96],
                         k, i0[96]));
        for (int c = 0; c < 4; c++) begin
          eff = en_cur[c] ? cur_set[c] : '0;
          want = lane_eval(i0[24*c+:24], p0[24*c+:24], eff);
          if (o[24*c+:24] !== want)
            fail($sformatf("capture mode: chain %0d at clk_scan edge %0d gave %s for x=%s, expected %s (%s)", c, k,
                           iq_text(o[24*c+:24]), iq_text(i0[24*c+:24]), iq_text(want), coef_text(eff)));
        end
        if (o[96]) outputs++;
      end
      if (k < samples) begin
        for (int c = 0; c < 4; c++) tx_in_data[24*c+:24] = stimulus(c, longint'(k));
        tx_in_valid = ($urandom % 8) != 0;
      end else begin
        tx_in_valid = 0;
      end
    end
    note($sformatf("capture mode: %0d valid samples checked on clk_scan", outputs));
    if (outputs < samples / 2) fail($sformatf("capture mode: only %0d valid outputs on clk_scan", outputs));

    // back to functional mode; the lanes were flushed with invalid samples
    set_stop_req(DOM_TX, 1);
    wait_ack(DOM_TX, 1, ok);
    if (tx_out_valid !== 1'b0) fail("capture mode: tx_out_valid high with stop_ack_tx raised");
    @(posedge clk_scan);
    scan_run = 0;
    @(negedge clk_scan);
    #(scan_half);
    @(negedge clk_ring);
    @(negedge clk_core);
    #1;
    test_mode = 0;

    // clk_tx is lost again before it restarts, and the first edge after stop_ack_tx falls passes the gate
    #400;
    clock_start(DOM_TX, 1);
    set_stop_req(DOM_TX, 0);
    wait_ack(DOM_TX, 0, ok);
    last_src = tx_edge;
    tx_disturb_end(8);
    stops_done[DOM_TX]++;
  endtask

  // full-scale samples and large coefficients
  task automatic run_saturation();
    logic [23:0] w;
    real b0[4][2] = '{'{0.05, -0.45}, '{-0.06, 0.45}, '{0.04, 0.50}, '{-0.05, -0.50}};
    watchdog_ns = 1.0e6;
    for (int c = 0; c < 4; c++) begin
      source_kind[c] = SRC_FULL;
      b0_re[c] = b0[c][0];
      b0_im[c] = b0[c][1];
      b1_re[c] = (IMAGE_TAPS == 2) ? 0.1 * b0[c][1] : 0.0;
      b1_im[c] = (IMAGE_TAPS == 2) ? -0.1 * b0[c][0] : 0.0;
      d_re[c] = (c % 2) ? 150.0 : -200.0;
      d_im[c] = (c % 2) ? -180.0 : 120.0;
    end
    g_re = 0.45;
    g_im = 0.2;
    tx_invalid_rate = 0.01;
    short_settings(32);
    model_start();
    model_bursts = 1;
    start_estimation(4'hF);
    poll_until_chain_sets(1, 4'hF, 80000);
    #20000;
    for (int c = 0; c < 4; c++) begin
      note($sformatf("chain %0d rails reached %b", c, rails_hit[c]));
      if (rails_hit[c] != 4'hF) fail($sformatf("chain %0d saturated only on rails %b (I high, I low, Q high, Q low)", c,
                                               rails_hit[c]));
    end

    // valid samples only from here, so that the source of each output is plain when clk_tx stops
    tx_invalid_rate = 0.0;
    estimation_idle();
    model_bursts = 0;
    read_status_word(ST_UPDATE_INTERVAL, w);
    note($sformatf("UPDATE_INTERVAL %0d, %0d from the captured words", w[7:0], model_state.interval_max));
    if (int'(w[7:0]) != model_state.interval_max)
      fail($sformatf("UPDATE_INTERVAL %0d, the captured words give %0d", w[7:0], model_state.interval_max));
    model_summary();
    scan_capture_segment(256);
    final_checks();
  endtask

  // a muted chain, then a wrong lag window
  task automatic run_silent_chain();
    logic [23:0] w;
    int sets_earlier[4];
    int visiting;
    int first_chain;
    int total_earlier;
    bit ok;
    watchdog_ns = 1.6e6;
    source_kind[2] = SRC_ZERO;
    chain_quiet[2] = 1;
    ring_write(REG_SETTLE, 24'd16);
    ring_write(REG_ESTIMATE, estimate_word(24, 2, 6));
    ring_write(REG_ALIGN, 24'(align_threshold << 8));
    start_estimation(4'h7);
    while (lb_visits[0] < 1) wait_lb_change(60000, ok);

    // two rejected pairs end the muted chain's visit, the first one captured again
    read_status_word(ST_REJECTS, w);
    if (int'(w[15:0]) != 2 * lb_visits[2])
      fail($sformatf("REJECTS %0d after %0d visits to the muted chain with max_rejects 2", w[15:0], lb_visits[2]));
    ring_write(REG_ESTIMATE, estimate_word(24, 1, 6));
    poll_until_chain_sets(1, 4'h3, 40000);
    read_status_word(ST_SEQUENCER, w);
    if (!w[6]) fail($sformatf("SEQUENCER 0x%06h: muted chain 2 not ended by max_rejects", w));
    if (w[7] || w[5] || w[4]) fail($sformatf("SEQUENCER 0x%06h: a transmitting chain ended by max_rejects", w));
    if (chain_sets[2] != 0) fail($sformatf("muted chain 2 received %0d sets", chain_sets[2]));

    // wrong window, then corrected
    ring_write(REG_ALIGN, 24'((align_threshold << 8) | 28));
    for (int v = 0; v < 2; v++) begin
      visiting = int'(lb_select);
      while (int'(lb_select) == visiting) begin
        wait_lb_change(60000, ok);
        if (!ok) begin
          fail("sequencer stuck with the lag outside the window");
          break;
        end
      end
    end
    #60000;
    total_earlier = global_order;
    for (int c = 0; c < 4; c++) sets_earlier[c] = chain_sets[c];
    for (int v = 0; v < 3; v++) wait_lb_change(60000, ok);
    if (global_order != total_earlier) fail("sets still arrive with the lag outside the window");
    read_status_word(ST_SEQUENCER, w);
    if (w[5:4] != 2'b11) fail($sformatf("SEQUENCER 0x%06h: chains 0 and 1 not ended by max_rejects with the wrong window", w));
    ring_write(REG_ALIGN, 24'(align_threshold << 8));
    visiting = int'(lb_select);
    wait_for_any_set(60000);
    first_chain = last_tuple_chain;
    note($sformatf("ALIGN corrected during a visit to chain %0d, first set after it for chain %0d", visiting, first_chain));
    if (first_chain == visiting) fail($sformatf("chain %0d got a set from the visit during which ALIGN was corrected", visiting));
    final_checks();
  endtask

  // main
  initial begin
    bench_setup();
    fork
      begin
        while ($realtime < watchdog_ns) #1000;
        fail($sformatf("watchdog: run did not end within %0.0f ns", watchdog_ns));
        finish_bench();
      end
    join_none
    power_on_reset(600.0);
    #(500.0);
    shadow_baseline();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "stop_restart": begin
        run_stop_restart();
        if ($test$plusargs("core_window")) run_core_stop_window(1);
      end
      "core_stop_window": run_core_stop_window(0);
      "resets": begin
        run_resets();
        run_reset_words();
        stop_across_core_reset();
        capture_across_orx_reset();
      end
      "reset_offsets": run_reset_offsets();
      "config_offsets": run_config_offsets();
      "lost_clock": run_lost_clock();
      "config_stopped": run_config_stopped();
      "capture_edges": begin
        run_capture_edges();
        run_capture_across_stops();
      end
      "convergence": run_convergence();
      "saturation": run_saturation();
      "silent_chain": run_silent_chain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end
