  // resets
  bit core_in_reset = 0;
  bit orx_in_reset = 0;
  realtime reset_known_from[3] = '{1.0e12, 1.0e12, 1.0e12};
  bit lb_skip_next = 1;

  function automatic void domain_reset_begin(int d);
    domain_reset[d] = 1;
    reset_known_from[d] = $realtime + 2.0 * ring_half;
    case (d)
      DOM_CORE: begin
        core_in_reset = 1;
        core_disturbances++;
        lb_skip_next = 1;
        core_sets_lost();
      end
      DOM_TX: begin
        tx_in_reset = 1;
        tx_disturb_begin();
        tx_reset_begin_edge = tx_edge;
      end
      default: orx_in_reset = 1;
    endcase
  endfunction

  function automatic void domain_reset_end(int d);
    domain_reset[d] = 0;
    reset_known_from[d] = 1.0e12;
    case (d)
      DOM_CORE: begin
        core_in_reset = 0;
        core_status_restart();
        lb_skip_next = 1;
      end
      DOM_TX: begin
        tx_in_reset = 0;
        tx_release(-1);
      end
      default: orx_in_reset = 0;
    endcase
  endfunction

  function automatic void tx_release(int drop_order);
    tx_reset_epoch++;
    epoch_enables = ring_reg[REG_TX_CONFIG][3:0];
    epoch_drop_order = drop_order;
    epoch_reset_edge = tx_reset_begin_edge;
    tx_reset_begin_edge = -1;
    tx_flush_edge = tx_edge + 6;
    last_tx_reset_time = $realtime;
    ensettle_edge = tx_edge + 400;
    tx_disturb_end(24);
  endfunction

  int por_post_settle = -1;

  task automatic power_on_reset(input real low_ns);
    por_n = 0;
    por_count++;
    core_disturbances++;
    lb_skip_next = 1;
    for (int d = 0; d < 3; d++) begin
      domain_reset[d] = 1;
      reset_known_from[d] = $realtime + 1.0;
    end
    core_in_reset = 1;
    orx_in_reset = 1;
    tx_reset_begin_edge = -1;
    if (!tx_in_reset) begin
      tx_in_reset = 1;
      tx_disturb_begin();
    end
    core_sets_lost();
    foreach (ring_expect[k]) ring_dropped[ring_expect[k].id] = 1;
    ring_expect.delete();
    if (por_post_settle >= 0) void'(ring_post(1, REG_SETTLE, 24'(por_post_settle)));
    por_post_settle = -1;
    #(low_ns);
    por_n = 1;
    ring_ready_cycle = ring_cycle + 2;
    ring_model_reset();
    tx_enable_written.delete();
    settle_recent = '{64, 64, 64, 64};
    capture_recent = '{160, 160, 160, 160};
    run_recent = '{6'h0, 6'h0};
    for (int d = 0; d < 3; d++) begin
      domain_reset[d] = 0;
      reset_known_from[d] = 1.0e12;
    end
    core_in_reset = 0;
    orx_in_reset = 0;
    tx_in_reset = 0;
    tx_release(global_order);
    core_status_restart();
    lb_skip_next = 1;
  endtask

  task automatic soft_reset(input logic [2:0] domains, input int extra_frames);
    ring_write(REG_CONTROL, {21'h0, domains});
    for (int k = 0; k < extra_frames; k++) begin
      @(negedge clk_ring);
    end
    ring_write(REG_CONTROL, 24'h0);
  endtask

  // stop and restart
  int stops_done[3];
  realtime ack_timeout_ns = 60000.0;

  function automatic logic stop_ack(int dom);
    case (dom)
      DOM_CORE: return stop_ack_core;
      DOM_TX: return stop_ack_tx;
      default: return stop_ack_orx;
    endcase
  endfunction

  function automatic void set_stop_req(int dom, logic value);
    case (dom)
      DOM_CORE: stop_req_core = value;
      DOM_TX: stop_req_tx = value;
      default: stop_req_orx = value;
    endcase
  endfunction

  function automatic string dom_name(int dom);
    case (dom)
      DOM_CORE: return "clk_core";
      DOM_TX: return "clk_tx";
      default: return "clk_orx";
    endcase
  endfunction

  task automatic wait_ack(input int dom, input logic level, output bit ok);
    realtime start;
    start = $realtime;
    ok = 1;
    while (stop_ack(dom) !== level) begin
      #2;
      if ($realtime - start > ack_timeout_ns) begin
        fail($sformatf("stop_ack of %s did not go to %0d within %0.0f ns", dom_name(dom), level, ack_timeout_ns));
        ok = 0;
        return;
      end
    end
  endtask

  task automatic stop_request(input int dom);
    bit ok;
    if (dom == DOM_CORE) wait (!batch_active);
    if (dom == DOM_CORE) core_disturbances++;
    if (dom == DOM_TX) tx_disturb_begin();
    set_stop_req(dom, 1);
    wait_ack(dom, 1, ok);
  endtask

  task automatic stop_release(input int dom);
    bit ok;
    set_stop_req(dom, 0);
    wait_ack(dom, 0, ok);
    if (dom == DOM_TX) tx_disturb_end(8);
    stops_done[dom]++;
  endtask

  task automatic stop_sequence(input int dom, input real hold_ns, input bit short_first);
    stop_request(dom);
    clock_stop(dom);
    #(hold_ns);
    clock_start(dom, short_first);
    stop_release(dom);
  endtask

  task automatic lose_clock(input int dom, input real hold_ns);
    if (dom == DOM_CORE) core_disturbances++;
    if (dom == DOM_TX) tx_disturb_begin();
    clock_stop(dom);
    #(hold_ns);
    clock_start(dom, 1);
    if (dom == DOM_TX) tx_disturb_end(64);
  endtask

  // stop_ack stays low in reset
  initial begin
    forever begin
      @(negedge clk_ring);
      for (int d = 0; d < 3; d++) begin
        if (por_n && domain_reset[d] && $realtime > reset_known_from[d] && stop_ack(d) === 1'b1)
          fail($sformatf("stop_ack of %s high while the domain is in reset", dom_name(d)));
      end
    end
  end

  // coefficient sets reported by clk_core
  logic [23:0] poll_transfers = '0;
  bit poll_force = 1;
  coef_t last_tuple;
  int last_tuple_chain = 0;
  bit tuple_any = 0;
  int tuples_since_reset = 0;
  int count_base_order = 0;
  int acked_since_reset = 0;
  int transfers_total = 0;
  bit poll_on = 0;
  bit poll_busy = 0;
  real set_tol_w = 0.0;
  real set_tol_c = 0.0;
  int sets_checked = 0;
  int chain_sets[4];
  coef_t chain_last_reported[4];
  realtime chain_last_reported_at[4];

  function automatic void core_sets_lost();
    for (int c = 0; c < 4; c++)
      foreach (set_q[c][k])
        if (set_q[c][k].order > count_base_order + acked_since_reset) set_q[c][k].optional_set = 1;
  endfunction

  coef_t tuple_before_reset;
  int chain_before_reset = 0;

  function automatic void core_status_restart();
    if (tuple_any) begin
      tuple_before_reset = last_tuple;
      chain_before_reset = last_tuple_chain;
    end
    tuple_any = 0;
    last_tuple = '0;
    last_tuple_chain = 0;
    tuples_since_reset = 0;
    count_base_order = global_order;
    transfers_total += acked_since_reset;
    acked_since_reset = 0;
    poll_transfers = '0;
    poll_force = 1;
  endfunction

  function automatic coef_t expected_set(int c);
    coef_t s;
    s.w0_re = 16'(round_half_up(-b0_re[c] * 32768.0));
    s.w0_im = 16'(round_half_up(-b0_im[c] * 32768.0));
    s.w1_re = 16'(round_half_up(-b1_re[c] * 32768.0));
    s.w1_im = 16'(round_half_up(-b1_im[c] * 32768.0));
    s.leak_re = 12'(round_half_up(-d_re[c]));
    s.leak_im = 12'(round_half_up(-d_im[c]));
    return s;
  endfunction

  function automatic real coef_distance_w(coef_t a, coef_t b);
    real m;
    m = 0.0;
    if (magnitude(real'(a.w0_re) - real'(b.w0_re)) > m) m = magnitude(real'(a.w0_re) - real'(b.w0_re));
    if (magnitude(real'(a.w0_im) - real'(b.w0_im)) > m) m = magnitude(real'(a.w0_im) - real'(b.w0_im));
    if (magnitude(real'(a.w1_re) - real'(b.w1_re)) > m) m = magnitude(real'(a.w1_re) - real'(b.w1_re));
    if (magnitude(real'(a.w1_im) - real'(b.w1_im)) > m) m = magnitude(real'(a.w1_im) - real'(b.w1_im));
    return m;
  endfunction

  function automatic real coef_distance_c(coef_t a, coef_t b);
    real m;
    m = magnitude(real'(a.leak_re) - real'(b.leak_re));
    if (magnitude(real'(a.leak_im) - real'(b.leak_im)) > m) m = magnitude(real'(a.leak_im) - real'(b.leak_im));
    return m;
  endfunction

  function automatic void record_tuple(logic [23:0] transfers, logic [23:0] v[8]);
    coef_t s;
    int c;
    int count;
    set_entry_t entry;
    coef_t want;
    s.w0_re = v[0][15:0];
    s.w0_im = v[1][15:0];
    s.w1_re = v[2][15:0];
    s.w1_im = v[3][15:0];
    s.leak_re = v[4][11:0];
    s.leak_im = v[4][23:12];
    c = int'(transfers[17:16]);
    count = int'(transfers[15:0]);
    if (count < acked_since_reset)
      fail($sformatf("TRANSFERS went back from %0d to %0d without a reset", acked_since_reset, count));
    acked_since_reset = count;
    if (tuple_any && s == last_tuple && c == last_tuple_chain) return;
    // the LAST words survive a reset of clk_core, and they are no new set
    if (!tuple_any && count == 0 && s == tuple_before_reset && c == chain_before_reset)
      return;
    tuple_any = 1;
    last_tuple = s;
    last_tuple_chain = c;
    tuples_since_reset++;
    global_order++;
    if (tuples_since_reset > count + 1)
      fail($sformatf("status shows %0d distinct sets sent, TRANSFERS only %0d acknowledged", tuples_since_reset,
                     count));
    entry.coef = s;
    entry.optional_set = 0;
    entry.acked = tuples_since_reset <= count;
    entry.order = global_order;
    entry.seen_at = $realtime;
    chain_sets[c]++;
    chain_last_reported[c] = s;
    chain_last_reported_at[c] = $realtime;
    note($sformatf("set %0d for chain %0d (TRANSFERS %0d): %s", global_order, c, count, coef_text(s)));
    if (IMAGE_TAPS == 1 && (s.w1_re != 0 || s.w1_im != 0))
      fail($sformatf("LAST_W1 words %0d, %0d are not 0 with one image tap", s.w1_re, s.w1_im));
    if (set_tol_w > 0.0) begin
      want = expected_set(c);
      sets_checked++;
      if (coef_distance_w(s, want) > set_tol_w || coef_distance_c(s, want) > set_tol_c)
        fail($sformatf("chain %0d set %s is far from the loop's %s (tolerance %0.0f, %0.1f)", c, coef_text(s),
                       coef_text(want), set_tol_w, set_tol_c));
    end
    model_set_reported(c, s);
    chain_learn(c, entry);
  endfunction

  bit batch_active = 0;

  // LAST_W1 reads 0 at one image tap, and the lanes would show any other value, so the regular poll skips the
  // two words and final_checks reads them
  bit poll_taps = 0;

  task automatic poll_once();
    logic [23:0] t0;
    logic [23:0] v[8];
    logic [23:0] r[8];
    int sel[8];
    int n;
    bit ok;
    ok = 0;
    status_peek(ST_TRANSFERS, t0);
    if (t0 == poll_transfers && !poll_force) return;
    sel[0] = ST_LAST_W0_RE;
    sel[1] = ST_LAST_W0_IM;
    n = 2;
    if (poll_taps || IMAGE_TAPS == 2) begin
      sel[2] = ST_LAST_W1_RE;
      sel[3] = ST_LAST_W1_IM;
      n = 4;
    end
    sel[n] = ST_LAST_LEAKAGE;
    sel[n + 1] = ST_TRANSFERS;
    n += 2;
    batch_active = 1;
    for (int attempt = 0; attempt < 4 && !ok; attempt++) status_fetch_quick(n, sel, r, ok);
    if (!ok) status_fetch_batch(n, sel, r, ok);
    batch_active = 0;
    v[0] = r[0];
    v[1] = r[1];
    v[2] = (n == 6) ? r[2] : '0;
    v[3] = (n == 6) ? r[3] : '0;
    v[4] = r[n - 2];
    v[5] = r[n - 1];
    if (ok && v[5] == t0) begin
      record_tuple(t0, v);
      poll_transfers = t0;
      poll_force = 0;
    end else begin
      poll_force = 1;
    end
  endtask

  // the shadow has no reset, so after the first por_n its words are read once, before RUN is written, and a
  // tuple equal to them at TRANSFERS 0 is no new set
  task automatic shadow_baseline();
    logic [23:0] v[8];
    int sel[8];
    bit ok;
    sel[0] = ST_LAST_W0_RE;
    sel[1] = ST_LAST_W0_IM;
    sel[2] = ST_LAST_W1_RE;
    sel[3] = ST_LAST_W1_IM;
    sel[4] = ST_LAST_LEAKAGE;
    sel[5] = ST_TRANSFERS;
    ok = 0;
    for (int attempt = 0; attempt < 4 && !ok; attempt++) status_fetch_quick(6, sel, v, ok);
    if (!ok) status_fetch_batch(6, sel, v, ok);
    if (!ok) fail("the coefficient shadow could not be read after por_n");
    tuple_before_reset.w0_re = v[0][15:0];
    tuple_before_reset.w0_im = v[1][15:0];
    tuple_before_reset.w1_re = v[2][15:0];
    tuple_before_reset.w1_im = v[3][15:0];
    tuple_before_reset.leak_re = v[4][11:0];
    tuple_before_reset.leak_im = v[4][23:12];
    chain_before_reset = int'(v[5][17:16]);
  endtask

  initial begin
    forever begin
      wait (poll_on);
      poll_busy = 1;
      poll_once();
      poll_busy = 0;
      @(negedge clk_ring);
    end
  end

  task automatic poll_pause();
    poll_on = 0;
    wait (!poll_busy);
  endtask

  task automatic poll_until_chain_sets(input int want, input logic [3:0] chains, input longint max_core_cycles);
    longint start;
    bit done;
    start = core_cycles;
    forever begin
      done = 1;
      for (int c = 0; c < 4; c++) if (chains[c] && chain_sets[c] < want) done = 0;
      if (done) return;
      if (core_cycles - start > max_core_cycles) begin
        fail($sformatf("chains %b got fewer than %0d sets each within %0d clk_core cycles (%0d %0d %0d %0d)",
                       chains, want, max_core_cycles, chain_sets[0], chain_sets[1], chain_sets[2], chain_sets[3]));
        return;
      end
      #1000;
    end
  endtask

  // loopback outputs
  logic [2:0] lb_last = '0;
  longint lb_change_cycle = 0;
  realtime lb_change_time = 0;
  int lb_changes = 0;
  int lb_new_visits = 0;
  int lb_visit_from = 0;
  bit lb_trace = 0;
  int lb_visits[4];
  longint lb_log_cycle[$];

  function automatic int next_chain(int c, logic [3:0] mask);
    for (int k = 1; k <= 4; k++) if (mask[(c + k) % 4]) return (c + k) % 4;
    return -1;
  endfunction

  function automatic void lb_transition(logic [2:0] from, logic [2:0] to);
    int s0, s1, settle_min, capture_min;
    longint bound;
    bit ok;
    s0 = int'(from[2:1]);
    s1 = int'(to[2:1]);
    ok = 0;
    if (!from[0] && to[0]) ok = (s0 == s1);
    else if (!to[0]) begin
      for (int k = 0; k < 2; k++) if (next_chain(s0, run_recent[k][3:0]) == s1) ok = 1;
    end
    if (!ok)
      fail($sformatf("loopback moved from chain %0d phase %0d to chain %0d phase %0d (RUN 0x%02h, before 0x%02h)", s0,
                     from[0], s1, to[0], run_recent[1], run_recent[0]));
    settle_min = settle_recent[0];
    capture_min = capture_recent[0];
    for (int k = 1; k < 4; k++) begin
      if (settle_recent[k] < settle_min) settle_min = settle_recent[k];
      if (capture_recent[k] < capture_min) capture_min = capture_recent[k];
    end
    bound = longint'(settle_min) + longint'(real'(capture_min) * 16.276 / 12.658 * 0.98);
    if (core_cycles - lb_change_cycle < bound)
      fail($sformatf("loopback changed after %0d clk_core cycles, SETTLE %0d and capture %0d need %0d",
                     core_cycles - lb_change_cycle, settle_min, capture_min, bound));
  endfunction

  always @(negedge clk_core) begin
    logic [2:0] now;
    if (por_n) begin
      now = {lb_select, lb_phase};
      if (core_in_reset && $realtime > reset_known_from[DOM_CORE] && now != 3'b000)
        fail($sformatf("lb_select %0d lb_phase %0d during a reset of clk_core", lb_select, lb_phase));
      if (now != lb_last) begin
        if (lb_trace) note($sformatf("loopback chain %0d phase %0d%s", now[2:1], now[0], lb_skip_next ? " (after reset)" : ""));
        if (!lb_skip_next) begin
          lb_transition(lb_last, now);
          if (!now[0] && lb_last[0]) begin
            lb_new_visits++;
            lb_visit_from = int'(lb_last[2:1]);
            visit_started(int'(now[2:1]));
          end
        end
        model_loopback(now, $realtime - core_half);
        lb_log_cycle.push_back(core_cycles);
        lb_skip_next = 0;
        lb_last = now;
        lb_change_cycle = core_cycles;
        lb_change_time = $realtime;
        lb_changes++;
        if (!now[0]) lb_visits[now[2:1]]++;
      end
    end else begin
      lb_last = '0;
      lb_skip_next = 1;
    end
  end

  // end of run
  task automatic final_checks();
    item_t it;
    poll_pause();
    for (int round = 0; round < 8 && !core_in_reset && core_run; round++) begin
      bit waiting;
      waiting = 0;
      for (int c = 0; c < 4; c++) begin
        chain_drain(c);
        if (pending[c].size() != 0) waiting = 1;
      end
      if (!waiting && round >= 1) break;
      poll_force = 1;
      poll_taps = 1;
      poll_once();
      poll_taps = 0;
    end
    for (int c = 0; c < 4; c++) begin
      chain_drain(c);
      if (pending[c].size() != 0) begin
        it = pending[c][0];
        fail($sformatf("chain %0d: %0d samples from edge %0d match no reported set; first x=%s y=%s, set in force %s",
                       c, pending[c].size(), it.edge_index, iq_text(it.x), iq_text(it.y), coef_text(cur_set[c])));
      end
      foreach (set_q[c][k]) begin
        if (!set_q[c][k].optional_set && en_cur[c] && !chain_quiet[c] &&
            set_q[c][k].seen_at < $realtime - 20000.0 && set_q[c][k].seen_at > last_tx_reset_time + 60000.0)
          fail($sformatf("chain %0d: set %s reported at %0.0f ns never reached the lane", c,
                         coef_text(set_q[c][k].coef), set_q[c][k].seen_at));
      end
      if (checked[c] == 0) fail($sformatf("chain %0d: no output sample was checked", c));
    end
    ring_idle();
    for (int k = 0; k < 4 * 34 && ring_expect.size() != 0; k++) @(negedge clk_ring);
    if (ring_expect.size() != 0) fail($sformatf("%0d ring frames were never passed on", ring_expect.size()));
  endtask

  task automatic finish_bench();
    if (finishing) return;
    finishing = 1;
    $display("summary: test %s seed %0d, %0d clk_core cycles, %0d clk_tx edges, %0d ring frames passed on", test_name,
             seed, core_cycles, tx_edge, ring_replies);
    for (int c = 0; c < 4; c++)
      $display("summary: chain %0d, %0d samples checked, %0d sets reported, %0d switches, %0d visits", c, checked[c],
               chain_sets[c], switches[c], lb_visits[c]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin
    wait (errors >= error_limit);
    fail("too many errors, run stopped");
    finish_bench();
  end
