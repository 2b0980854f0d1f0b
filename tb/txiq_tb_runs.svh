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
    longint ack_rise_edge[$];
    coef_t chain_history[4][$];
    int sets_seen[4];
    bit watching;
    longint first;
    longint last;
    logic [96:0] o;
    logic [96:0] x;
    logic [96:0] p;
    bit is_old;
    bit is_new;
    bit old_seen;
    bit hit;
    int met;
    int met_by_domain[3];
    watchdog_ns = 1.5e6;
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

    // stop edges and each chain's reported sets, for the stops that meet a transfer
    watching = 1;
    for (int c = 0; c < 4; c++) begin
      chain_history[c].push_back(cur_set[c]);
      sets_seen[c] = chain_sets[c];
    end
    fork
      while (watching) begin
        @(posedge stop_req_core or posedge stop_req_tx or posedge stop_req_orx);
        req_at.push_back($realtime);
      end
      while (watching) begin
        @(posedge stop_ack_core or posedge stop_ack_tx or posedge stop_ack_orx);
        ack_rise_edge.push_back(tx_edge);
      end
      while (watching) begin
        @(negedge stop_ack_core or negedge stop_ack_tx or negedge stop_ack_orx);
        ack_fall_at.push_back($realtime);
      end
      while (watching) begin
        @(negedge clk_ring);
        for (int c = 0; c < 4; c++) begin
          if (chain_sets[c] != sets_seen[c]) begin
            sets_seen[c] = chain_sets[c];
            chain_history[c].push_back(chain_last_reported[c]);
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

    // stops that met a transfer
    // A stop counts when tx_out shows a chain taking its next set at a clk_tx edge after stop_req rose and no
    // later than the fall of stop_ack, or for clk_tx the edge after it, at which a set that waited is copied.
    // Only a sample that fits the earlier set alone and a later one that fits the next set alone pin that edge,
    // and with clk_tx gated only samples wholly before the acknowledge or wholly after the restart are used.
    met = 0;
    met_by_domain = '{0, 0, 0};
    if (req_at.size() != 60 || ack_rise_edge.size() != 60 || ack_fall_at.size() != 60)
      fail($sformatf("stop edges seen: %0d requests, %0d acknowledges, %0d releases for 60 stops", req_at.size(),
                     ack_rise_edge.size(), ack_fall_at.size()));
    for (int i = 0; i < 60 && i < req_at.size() && i < ack_fall_at.size() && i < ack_rise_edge.size(); i++) begin
      dom = order[i];
      first = ack_rise_edge[i];
      while (first > 1 && tx_time[hist_index(first)] > req_at[i]) first--;
      first++;
      last = ack_rise_edge[i];
      while (last < tx_edge && tx_time[hist_index(last + 1)] <= ack_fall_at[i]) last++;
      if (dom == DOM_TX) last++;
      if (tx_edge - (first - 4) >= HIST || last + 3 > tx_edge) begin
        note($sformatf("stop %0d of %s is out of the transmit history and is not judged", i, dom_name(dom)));
        continue;
      end
      hit = 0;
      for (int c = 0; c < 4 && !hit; c++) begin
        for (int j = 0; j + 1 < chain_history[c].size() && !hit; j++) begin
          if (chain_history[c][j] == chain_history[c][j + 1]) continue;
          old_seen = 0;
          for (longint t = first + 2; t <= last + 3 && !hit; t++) begin
            if (dom == DOM_TX && t > ack_rise_edge[i] && t < last + 3) continue;
            o = out_hist[hist_index(t)];
            x = in_hist[hist_index(t - 3)];
            p = in_hist[hist_index(t - 4)];
            if (!o[96] || !x[96]) continue;
            is_old = lane_eval(x[24*c+:24], p[24*c+:24], chain_history[c][j]) == o[24*c+:24];
            is_new = lane_eval(x[24*c+:24], p[24*c+:24], chain_history[c][j + 1]) == o[24*c+:24];
            if (is_old && !is_new) old_seen = 1;
            if (is_new && !is_old && old_seen) hit = 1;
          end
          if (hit) note($sformatf("stop %0d of %s met the transfer of set %s to chain %0d", i, dom_name(dom),
                                  coef_text(chain_history[c][j + 1]), c));
        end
      end
      if (hit) begin
        met++;
        met_by_domain[dom]++;
      end
    end
    $display("FIGURE stop_met_transfers %0d", met);
    note($sformatf("stops that met a transfer: clk_core %0d, clk_tx %0d, clk_orx %0d", met_by_domain[DOM_CORE],
                   met_by_domain[DOM_TX], met_by_domain[DOM_ORX]));
  endtask

  bit side_done = 0;

  // a set held in flight: clk_tx stopped once clk_core is on a new chain
  task automatic hold_set_in_flight(output int chain, output coef_t held, output bit ok);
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
      stop_request(DOM_TX);
      clock_stop(DOM_TX);
      order_before = global_order;

      // TRANSFERS stays put while clk_tx is stopped, so every poll reads the shadow
      poll_pause();
      start = core_cycles;
      while (core_cycles - start < 30000) begin
        poll_force = 1;
        poll_once();
        if (global_order > order_before && tuples_since_reset > acked_since_reset) begin
          ok = 1;
          break;
        end
      end
      poll_on = 1;
      if (ok) begin
        chain = last_tuple_chain;
        held = last_tuple;
      end else begin
        note("no set sent while clk_tx was stopped, trying again");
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
    while (!ring_sending || ring_queue.size() != 0) @(posedge clk_ring);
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

  // resets at each cycle offset of a coefficient or configuration transfer
  task automatic run_reset_offsets();
    int chain;
    coef_t held;
    bit ok;
    realtime take_at;
    logic [23:0] w;
    int copied;
    logic [3:0] mask;
    watchdog_ns = 2.0e6;
    resume_estimation(8, 4'h3);
    poll_until_chain_sets(1, 4'h1, 40000);

    // clk_tx reset while the request is high: the set is copied after the reset
    for (int i = 0; i < 1; i++) begin
      hold_set_in_flight(chain, held, ok);
      if (!ok) break;
      ring_write(REG_CONTROL, 24'h2);
      clock_start(DOM_TX, i == 0);
      #(real'($urandom % 400));
      side_done = 0;
      fork
        begin
          stop_release(DOM_TX);
          side_done = 1;
        end
      join_none
      #(real'($urandom % 2000));
      ring_write(REG_CONTROL, 24'h0);
      wait (side_done);
      for (int t = 0; t < 100 && (acked_since_reset < tuples_since_reset || cur_set[chain] != held); t++) #2000;
      if (cur_set[chain] != held || pending[chain].size() != 0)
        fail($sformatf("chain %0d does not use the set held over its clk_tx reset: %s, held %s", chain,
                       coef_text(cur_set[chain]), coef_text(held)));
      if (acked_since_reset < tuples_since_reset)
        fail("the set held over a clk_tx reset was not acknowledged");
      note("clk_tx reset with a coefficient request high");
    end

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

    // clk_core reset at each clk_tx cycle of a coefficient transfer
    copied = 0;
    for (int k = 18; k < 22; k++) begin
      string outcome;
      hold_set_in_flight(chain, held, ok);
      if (!ok) break;
      poll_pause();
      post_timed(REG_CONTROL, 24'h1, take_at);
      void'(ring_post(1, REG_CONTROL, 24'h0));
      #(take_at - $realtime - real'(k) * 2.0 * tx_half - 0.5);
      clock_start(DOM_TX, 0);
      stop_release(DOM_TX);
      ring_idle();
      #3000;
      poll_on = 1;
      outcome = (cur_set[chain] == held) ? "reached the lane" : "was lost";
      if (cur_set[chain] == held) copied++;
      note($sformatf("clk_core reset %0d clk_tx cycles after the restart, held set %s", k, outcome));
    end

    if (copied == 0 || copied == 4)
      note("clk_core resets missed the handshake window: the held set was always lost or always copied");
    wait_for_any_set(40000);
    final_checks();
  endtask

  // resets at each cycle offset of a configuration transfer
  task automatic run_config_offsets();
    bit ok;
    realtime take_at;
    logic [23:0] w;
    logic [3:0] mask;
    watchdog_ns = 1.2e6;
    resume_estimation(8, 4'h3);
    wait_lb_change(20000, ok);

    // clk_core reset at offsets of a configuration transfer; chains 1 and 2 take turns, so that the first visit
    // after the reset moves the loopback outputs off their reset value at once
    for (int k = 0; k < 8; k++) begin
      mask = (k % 2) ? 4'h2 : 4'h4;
      poll_pause();
      stop_request(DOM_CORE);
      clock_stop(DOM_CORE);
      ring_write(REG_RUN, {18'h0, 2'b01, mask});
      ring_read(REG_RING_STATUS, w);
      if (!w[1]) fail($sformatf("RING_STATUS 0x%06h shows no clk_core transfer pending while clk_core is stopped", w));
      post_timed(REG_CONTROL, 24'h1, take_at);
      void'(ring_post(1, REG_CONTROL, 24'h0));
      #(take_at - $realtime - real'(k * 6) * 2.0 * core_half - 0.5);
      clock_start(DOM_CORE, 0);
      stop_release(DOM_CORE);
      ring_idle();
      run_recent[0] = run_recent[1];
      for (int v = 0; v < 1; v++) begin
        wait_lb_change(40000, ok);
        if (!ok) fail("loopback outputs did not move after a clk_core reset");
        if (!mask[lb_select])
          fail($sformatf("chain %0d visited with RUN chains %b after a clk_core reset", lb_select, mask));
      end
      ring_read(REG_RING_STATUS, w);
      if (w[1]) fail("clk_core transfer still pending after the restart");
    end
    ring_write(REG_RUN, 24'h13);
    poll_on = 1;

    // clk_tx and clk_orx resets at offsets of their configuration transfers
    for (int k = 0; k < 4; k++) begin
      int dom;
      dom = (k % 2) ? DOM_ORX : DOM_TX;
      stop_request(dom);
      clock_stop(dom);
      if (dom == DOM_TX) ring_write(REG_TX_CONFIG, 24'((k % 4 == 0) ? 4'h2 : 4'hF));
      else ring_write(REG_ORX_CONFIG, 24'h0);
      post_timed(REG_CONTROL, 24'(1 << dom), take_at);
      void'(ring_post(1, REG_CONTROL, 24'h0));
      #(take_at - $realtime - real'(k * 3) * 2.0 * tx_half - 0.5);
      clock_start(dom, 0);
      stop_release(dom);
      ring_idle();
      ring_read(REG_RING_STATUS, w);
      if (w[3:2] != 0) fail($sformatf("RING_STATUS 0x%06h after clk_tx and clk_orx run again", w));
    end
    poll_until_chain_sets(chain_sets[0] + 1, 4'h1, 60000);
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
      "stop_restart": run_stop_restart();
      "resets": run_resets();
      "reset_offsets": run_reset_offsets();
      "config_offsets": run_config_offsets();
      "lost_clock": run_lost_clock();
      "config_stopped": run_config_stopped();
      "capture_edges": run_capture_edges();
      "convergence": run_convergence();
      "saturation": run_saturation();
      "silent_chain": run_silent_chain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end
