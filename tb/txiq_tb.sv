`timescale 1ns / 1ps

module txiq_tb;
  import txiq_tb_pkg::*;

  localparam int HIST = 65536;
  localparam int IMAGE_TAPS = 1;
  localparam int DOM_CORE = 0;
  localparam int DOM_TX = 1;
  localparam int DOM_ORX = 2;

  localparam bit [6:0] REG_CONTROL = 7'h00;
  localparam bit [6:0] REG_TX_CONFIG = 7'h01;
  localparam bit [6:0] REG_ORX_CONFIG = 7'h02;
  localparam bit [6:0] REG_RUN = 7'h03;
  localparam bit [6:0] REG_CAPTURE = 7'h04;
  localparam bit [6:0] REG_SETTLE = 7'h05;
  localparam bit [6:0] REG_ALIGN = 7'h06;
  localparam bit [6:0] REG_ESTIMATE = 7'h07;
  localparam bit [6:0] REG_STATUS_SELECT = 7'h10;
  localparam bit [6:0] REG_STATUS_DATA = 7'h11;
  localparam bit [6:0] REG_RING_STATUS = 7'h12;

  localparam int ST_SEQUENCER = 0;
  localparam int ST_TRANSFERS = 1;
  localparam int ST_LAST_W0_RE = 2;
  localparam int ST_LAST_W0_IM = 3;
  localparam int ST_LAST_W1_RE = 4;
  localparam int ST_LAST_W1_IM = 5;
  localparam int ST_LAST_LEAKAGE = 6;
  localparam int ST_ALIGNMENT = 7;
  localparam int ST_REJECTS = 8;
  localparam int ST_UPDATES = 9;
  localparam int ST_UPDATE_INTERVAL = 10;

  // design ports
  logic clk_core = 0;
  logic clk_tx = 0;
  logic clk_orx = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;
  logic por_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [95:0] tx_in_data = '0;
  logic tx_in_valid = 0;
  logic [95:0] tx_out_data;
  logic tx_out_valid;
  logic [23:0] orx_in_data = '0;
  logic orx_in_valid = 0;
  logic [1:0] lb_select;
  logic lb_phase;
  logic ring_in_data = 0;
  logic ring_in_frame = 0;
  logic ring_out_data;
  logic ring_out_frame;
  logic stop_req_core = 0;
  logic stop_req_tx = 0;
  logic stop_req_orx = 0;
  logic stop_ack_core;
  logic stop_ack_tx;
  logic stop_ack_orx;

  txiq dut (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .clk_orx(clk_orx),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .por_n(por_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_in_data(tx_in_data),
    .tx_in_valid(tx_in_valid),
    .tx_out_data(tx_out_data),
    .tx_out_valid(tx_out_valid),
    .orx_in_data(orx_in_data),
    .orx_in_valid(orx_in_valid),
    .lb_select(lb_select),
    .lb_phase(lb_phase),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .stop_req_core(stop_req_core),
    .stop_req_tx(stop_req_tx),
    .stop_req_orx(stop_req_orx),
    .stop_ack_core(stop_ack_core),
    .stop_ack_tx(stop_ack_tx),
    .stop_ack_orx(stop_ack_orx)
  );

  // run bookkeeping
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int error_limit = 12;
  bit finishing = 0;
  realtime watchdog_ns = 2.0e6;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // clocks
  real core_half = 6.329;
  real tx_half = 8.138;
  real orx_half = 8.138;
  real ring_half = 50.0;
  real tx_phase = 0.0;
  real orx_phase = 0.0;
  real core_phase = 0.0;
  bit core_run = 1;
  bit tx_run = 1;
  bit orx_run = 1;
  bit core_stopped = 0;
  bit tx_stopped = 0;
  bit orx_stopped = 0;
  bit core_short = 0;
  bit tx_short = 0;
  bit orx_short = 0;
  real short_pulse_ns = 0.4;
  real scan_half = 20.0;
  bit scan_run = 0;
  bit setup_done = 0;
  longint core_cycles = 0;
  longint ring_cycle = 0;

  initial begin
    wait (setup_done);
    #(core_phase);
    forever begin
      if (!core_run) begin
        clk_core = 0;
        core_stopped = 1;
        wait (core_run);
        core_stopped = 0;
        if (core_short) begin
          clk_core = 1;
          #(short_pulse_ns);
          clk_core = 0;
          #(core_half);
        end
      end
      clk_core = 1;
      #(core_half);
      clk_core = 0;
      #(core_half);
    end
  end

  initial begin
    wait (setup_done);
    #(tx_phase);
    forever begin
      if (!tx_run) begin
        clk_tx = 0;
        tx_stopped = 1;
        wait (tx_run);
        tx_stopped = 0;
        if (tx_short) begin
          clk_tx = 1;
          #(short_pulse_ns);
          clk_tx = 0;
          #(tx_half);
        end
      end
      clk_tx = 1;
      #(tx_half);
      clk_tx = 0;
      #(tx_half);
    end
  end

  initial begin
    wait (setup_done);
    #(orx_phase);
    forever begin
      if (!orx_run) begin
        clk_orx = 0;
        orx_stopped = 1;
        wait (orx_run);
        orx_stopped = 0;
        if (orx_short) begin
          clk_orx = 1;
          #(short_pulse_ns);
          clk_orx = 0;
          #(orx_half);
        end
      end
      clk_orx = 1;
      #(orx_half);
      clk_orx = 0;
      #(orx_half);
    end
  end

  initial begin
    forever begin
      #(ring_half);
      clk_ring = 1;
      #(ring_half);
      clk_ring = 0;
    end
  end

  // clk_scan runs only in the capture-mode segment and stops low
  initial begin
    forever begin
      wait (scan_run);
      clk_scan = 1;
      #(scan_half);
      clk_scan = 0;
      #(scan_half);
    end
  end

  always @(posedge clk_core) core_cycles++;
  always @(posedge clk_ring) ring_cycle++;

  bit ring_trace_fetch = 0;

  task automatic clock_stop(input int dom);
    case (dom)
      DOM_CORE: begin core_run = 0; wait (core_stopped); end
      DOM_TX: begin tx_run = 0; wait (tx_stopped); end
      default: begin orx_run = 0; wait (orx_stopped); end
    endcase
  endtask

  task automatic clock_start(input int dom, input bit short_first);
    case (dom)
      DOM_CORE: begin core_short = short_first; core_run = 1; wait (!core_stopped); end
      DOM_TX: begin tx_short = short_first; tx_run = 1; wait (!tx_stopped); end
      default: begin orx_short = short_first; orx_run = 1; wait (!orx_stopped); end
    endcase
  endtask

  task automatic wait_core_cycles(input longint n);
    longint target;
    target = core_cycles + n;
    while (core_cycles < target) @(posedge clk_core);
  endtask

  // ring register model
  logic [23:0] ring_reg[128];
  int ring_control_edges = 0;
  realtime control_take_time[3];
  bit domain_reset[3];

  function automatic logic [23:0] reg_reset_value(int a);
    case (a)
      REG_TX_CONFIG: return 24'h00000F;
      REG_CAPTURE: return 24'd160;
      REG_SETTLE: return 24'd64;
      REG_ALIGN: return 24'h001000;
      REG_ESTIMATE: return 24'h010006;
      default: return 24'h0;
    endcase
  endfunction

  function automatic logic [23:0] reg_written_value(int a, logic [23:0] d);
    logic [9:0] len;
    case (a)
      REG_CONTROL: return {21'h0, d[2:0]};
      REG_TX_CONFIG: return {20'h0, d[3:0]};
      REG_ORX_CONFIG: return {23'h0, d[0]};
      REG_RUN: return {18'h0, d[5:0]};
      REG_CAPTURE: begin
        len = d[9:0];
        if (len < 160) return 24'd160;
        if (len > 512) return 24'd512;
        return {14'h0, len};
      end
      REG_SETTLE: return {8'h0, d[15:0]};
      REG_ALIGN: return d & 24'hFFFF1F;
      REG_ESTIMATE: return {6'h0, d[17:0]};
      REG_STATUS_SELECT: return {18'h0, d[5:0]};
      default: return 24'h0;
    endcase
  endfunction

  function automatic bit reg_writable(int a);
    return (a <= 7) || (a == REG_STATUS_SELECT);
  endfunction

  function automatic void ring_model_reset();
    for (int a = 0; a < 128; a++) ring_reg[a] = reg_reset_value(a);
  endfunction

  // ring frames
  typedef struct {
    bit wr;
    bit [6:0] addr;
    bit [23:0] data;
    int len;
    int id;
  } frame_t;

  typedef struct {
    int id;
    bit wr;
    bit [6:0] addr;
    bit check;
    bit [23:0] data;
    longint take;
  } expect_t;

  frame_t ring_queue[$];
  expect_t ring_expect[$];
  int ring_next_id = 0;
  logic [23:0] ring_reply[int];
  bit ring_taken[int];
  bit ring_dropped[int];
  realtime ring_take_time[int];
  int ring_latency = -1;
  int ring_replies = 0;
  longint por_count = 0;
  bit ring_sending = 0;
  int ring_sending_id = -1;
  longint ring_ready_cycle = 0;

  function automatic int ring_post(bit wr, bit [6:0] addr, bit [23:0] data, int len = 32);
    frame_t f;
    f.wr = wr;
    f.addr = addr;
    f.data = data;
    f.len = len;
    f.id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back(f);
    return f.id;
  endfunction

  task automatic ring_wait_take(input int id);
    while (!ring_taken.exists(id) && !ring_dropped.exists(id)) @(negedge clk_ring);
  endtask

  task automatic ring_wait_reply(input int id, output logic [23:0] data, output bit ok);
    longint start;
    start = ring_cycle;
    ok = 0;
    data = '0;
    while (!ring_reply.exists(id) && !ring_dropped.exists(id)) begin
      @(negedge clk_ring);
      if (ring_cycle - start > 20000) begin
        fail($sformatf("ring frame %0d got no reply", id));
        return;
      end
    end
    if (ring_reply.exists(id)) begin
      data = ring_reply[id];
      ok = 1;
      ring_reply.delete(id);
    end
  endtask

  task automatic ring_write(input bit [6:0] addr, input bit [23:0] data);
    int id;
    id = ring_post(1, addr, data);
    ring_wait_take(id);
  endtask

  task automatic ring_read(input bit [6:0] addr, output logic [23:0] data);
    int id;
    bit ok;
    id = ring_post(0, addr, 0);
    ring_wait_reply(id, data, ok);
  endtask

  task automatic ring_idle();
    while (ring_queue.size() != 0 || ring_sending) @(negedge clk_ring);
  endtask

  // frame effects at the take
  bit [3:0] tx_enable_written[$];
  int settle_recent[4] = '{64, 64, 64, 64};
  int capture_recent[4] = '{160, 160, 160, 160};
  logic [5:0] run_recent[2] = '{6'h0, 6'h0};

  function automatic void ring_take(frame_t f, longint take);
    expect_t x;
    int a;
    logic [23:0] prev;
    a = int'(f.addr);
    prev = ring_reg[a];
    if (f.wr && reg_writable(a)) ring_reg[a] = reg_written_value(a, f.data);
    if (f.wr && a == REG_STATUS_SELECT) ring_reg[REG_RING_STATUS][0] = 0;
    x.id = f.id;
    x.wr = f.wr;
    x.addr = f.addr;
    x.check = !(a == REG_STATUS_DATA || a == REG_RING_STATUS);
    x.data = (a < 8 || a == REG_STATUS_SELECT) ? ring_reg[a] : 24'h0;
    x.take = take;
    ring_expect.push_back(x);
    ring_taken[f.id] = 1;
    ring_take_time[f.id] = $realtime;
    if (f.wr) frame_effects(a, prev, ring_reg[a]);
  endfunction

  function automatic void frame_effects(int a, logic [23:0] prev, logic [23:0] now);
    case (a)
      REG_CONTROL: begin
        for (int d = 0; d < 3; d++) begin
          if (now[d] != prev[d]) control_take_time[d] = $realtime;
          if (now[d] && !prev[d]) domain_reset_begin(d);
          if (!now[d] && prev[d]) domain_reset_end(d);
        end
      end
      REG_TX_CONFIG: tx_config_written(now[3:0]);
      REG_RUN: begin
        run_take_time = $realtime;
        run_recent[0] = run_recent[1];
        run_recent[1] = now[5:0];
      end
      REG_SETTLE: begin
        for (int k = 0; k < 3; k++) settle_recent[k] = settle_recent[k + 1];
        settle_recent[3] = int'(now[15:0]);
      end
      REG_CAPTURE: begin
        for (int k = 0; k < 3; k++) capture_recent[k] = capture_recent[k + 1];
        capture_recent[3] = int'(now[9:0]);
      end
      default: ;
    endcase
  endfunction

  // ring sender, drives on the falling edge
  initial begin
    frame_t f;
    logic [31:0] word;
    longint por_at_start;
    forever begin
      @(negedge clk_ring);
      ring_in_frame = 0;
      ring_in_data = 0;
      if (ring_queue.size() == 0 || !por_n || ring_cycle < ring_ready_cycle) continue;
      f = ring_queue.pop_front();
      ring_sending = 1;
      ring_sending_id = f.id;
      word = {f.wr, f.addr, f.data};
      por_at_start = por_count;
      for (int i = 0; i < f.len; i++) begin
        ring_in_frame = 1;
        ring_in_data = (i < 32) ? word[31 - i] : 1'b0;
        @(negedge clk_ring);
      end
      ring_in_frame = 0;
      ring_in_data = 0;
      @(posedge clk_ring);
      if (f.len == 32 && por_count == por_at_start && por_n) ring_take(f, ring_cycle);
      else ring_dropped[f.id] = 1;
      ring_sending = 0;
    end
  end

  // ring receiver
  initial begin
    logic [31:0] word;
    int count;
    longint start;
    longint por_at_start;
    count = 0;
    word = '0;
    start = 0;
    por_at_start = 0;
    forever begin
      @(negedge clk_ring);
      if (!por_n) begin
        count = 0;
        continue;
      end
      if (ring_out_frame === 1'b1) begin
        if (count == 0) begin
          start = ring_cycle;
          por_at_start = por_count;
        end
        word = {word[30:0], ring_out_data};
        count++;
      end else if (count > 0) begin
        if (por_at_start == por_count) ring_output_frame(word, count, start);
        count = 0;
      end
    end
  end

  function automatic void ring_output_frame(logic [31:0] word, int count, longint start);
    expect_t x;
    int latency;
    if (count != 32) begin
      fail($sformatf("ring output frame of %0d cycles", count));
      return;
    end
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring output frame 0x%08h with no frame sent", word));
      return;
    end
    x = ring_expect.pop_front();
    ring_replies++;
    latency = int'(start - x.take);
    if (ring_latency < 0) ring_latency = latency;
    if (latency != ring_latency || latency < 0 || latency > 3)
      fail($sformatf("ring frame %0d passed on %0d cycles after its take, earlier frames %0d", x.id, latency,
                     ring_latency));
    if (word[31] != x.wr || word[30:24] != x.addr)
      fail($sformatf("ring frame %0d passed on as write=%0d address 0x%02h, sent write=%0d address 0x%02h", x.id,
                     word[31], word[30:24], x.wr, x.addr));
    if (x.check && word[23:0] != x.data)
      fail($sformatf("ring frame %0d (address 0x%02h) returned 0x%06h, register holds 0x%06h", x.id, x.addr,
                     word[23:0], x.data));
    if (x.addr == REG_RING_STATUS && word[23:5] != 0)
      fail($sformatf("RING_STATUS unused bits set: 0x%06h", word[23:0]));
    ring_reply[x.id] = word[23:0];
  endfunction

  // status fetch: select, ring status, data; repeated until the word is marked fetched
  bit fetch_lock = 0;
  int fetch_retry_limit = 400;

  task automatic fetch_acquire();
    forever begin
      if (!fetch_lock) begin
        fetch_lock = 1;
        break;
      end
      @(negedge clk_ring);
    end
  endtask

  task automatic status_fetch_one(input int sel, output logic [23:0] value, output bit ok);
    int id_status;
    int id_data;
    logic [23:0] status;
    logic [23:0] data;
    bit ok_status;
    bit ok_data;
    void'(ring_post(1, REG_STATUS_SELECT, 24'(sel)));
    ok = 0;
    value = '0;
    for (int attempt = 0; attempt < fetch_retry_limit; attempt++) begin
      id_status = ring_post(0, REG_RING_STATUS, 0);
      id_data = ring_post(0, REG_STATUS_DATA, 0);
      ring_wait_reply(id_status, status, ok_status);
      ring_wait_reply(id_data, data, ok_data);
      if (!ok_status || !ok_data) return;
      if (ring_trace_fetch) note($sformatf("fetch %0d attempt %0d status 0x%06h data 0x%06h", sel, attempt, status, data));
      if (status[0]) begin
        value = data;
        ok = 1;
        return;
      end
    end
    fail($sformatf("status word %0d never arrived", sel));
  endtask

  task automatic status_fetch_batch(input int n, input int sel[8], output logic [23:0] value[8], output bit ok);
    int id_status[8];
    int id_data[8];
    logic [23:0] status;
    logic [23:0] data;
    bit ok_status;
    bit ok_data;
    bit redo[8];
    fetch_acquire();
    ok = 1;
    for (int k = 0; k < n; k++) begin
      void'(ring_post(1, REG_STATUS_SELECT, 24'(sel[k])));
      id_status[k] = ring_post(0, REG_RING_STATUS, 0);
      id_data[k] = ring_post(0, REG_STATUS_DATA, 0);
    end
    for (int k = 0; k < n; k++) begin
      ring_wait_reply(id_status[k], status, ok_status);
      ring_wait_reply(id_data[k], data, ok_data);
      value[k] = data;
      redo[k] = !(ok_status && ok_data && status[0]);
      if (ring_trace_fetch) note($sformatf("batch fetch %0d status 0x%06h data 0x%06h", sel[k], status, data));
    end
    for (int k = 0; k < n; k++) begin
      if (redo[k]) begin
        status_fetch_one(sel[k], value[k], ok_status);
        if (!ok_status) ok = 0;
      end
    end
    fetch_lock = 0;
  endtask

  task automatic status_fetch(input int sel, output logic [23:0] value);
    int s[8];
    logic [23:0] v[8];
    bit ok;
    s[0] = sel;
    status_fetch_batch(1, s, v, ok);
    value = v[0];
  endtask

  // a trigger only: the word may still be the one fetched before
  task automatic status_peek(input int sel, output logic [23:0] value);
    int id;
    bit ok;
    fetch_acquire();
    void'(ring_post(1, REG_STATUS_SELECT, 24'(sel)));
    id = ring_post(0, REG_STATUS_DATA, 0);
    ring_wait_reply(id, value, ok);
    if (ring_trace_fetch) note($sformatf("peek %0d data 0x%06h", sel, value));
    fetch_lock = 0;
  endtask

  // select and data only; the fetch finishes well within one frame while clk_core runs, so the batch is
  // thrown away when the bench disturbed clk_core during it, and its last word is checked through RING_STATUS
  int core_disturbances = 0;

  task automatic status_fetch_quick(input int n, input int sel[8], output logic [23:0] value[8], output bit ok);
    int id_data[8];
    int id_status;
    int disturbances;
    logic [23:0] status;
    bit ok_reply;
    fetch_acquire();
    disturbances = core_disturbances;
    ok = core_run && !core_in_reset && stop_req_core !== 1'b1;
    for (int k = 0; k < n; k++) begin
      void'(ring_post(1, REG_STATUS_SELECT, 24'(sel[k])));
      if (k == n - 1) id_status = ring_post(0, REG_RING_STATUS, 0);
      id_data[k] = ring_post(0, REG_STATUS_DATA, 0);
    end
    ring_wait_reply(id_status, status, ok_reply);
    if (!ok_reply || !status[0]) ok = 0;
    for (int k = 0; k < n; k++) begin
      ring_wait_reply(id_data[k], value[k], ok_reply);
      if (!ok_reply) ok = 0;
    end
    if (core_disturbances != disturbances || !core_run || core_in_reset || stop_req_core === 1'b1) ok = 0;
    fetch_lock = 0;
  endtask

  // loopback model
  real b0_re[4];
  real b0_im[4];
  real b1_re[4];
  real b1_im[4];
  real d_re[4];
  real d_im[4];
  real g_re = 0.55;
  real g_im = 0.35;
  real q_re = 0.012;
  real q_im = -0.018;
  int loop_delay = 12;
  bit obs_conjugate = 0;
  real orx_invalid_rate = 0.0;
  real tx_invalid_rate = 0.0;

  // transmit stimulus
  localparam int SRC_RANDOM = 0;
  localparam int SRC_TONE = 1;
  localparam int SRC_FULL = 2;
  localparam int SRC_ZERO = 3;
  int source_kind[4] = '{SRC_RANDOM, SRC_RANDOM, SRC_RANDOM, SRC_RANDOM};
  int tone_step[4] = '{37, 53, 71, 89};
  int source_amplitude = 1400;
  bit chain_quiet[4];

  function automatic logic [23:0] stimulus(int c, longint n);
    longint i;
    longint q;
    real phase;
    case (source_kind[c])
      SRC_TONE: begin
        phase = 6.283185307179586 * real'((n * tone_step[c]) % 1024) / 1024.0;
        i = round_half_up(real'(source_amplitude) * $cos(phase));
        q = round_half_up(0.8 * real'(source_amplitude) * $cos(phase - 1.1));
      end
      SRC_FULL: begin
        case ($urandom % 4)
          0: i = 2047;
          1: i = -2048;
          default: i = longint'($urandom % 4096) - 2048;
        endcase
        case ($urandom % 4)
          0: q = 2047;
          1: q = -2048;
          default: q = longint'($urandom % 4096) - 2048;
        endcase
      end
      SRC_ZERO: begin
        i = 0;
        q = 0;
      end
      default: begin
        i = longint'($urandom % (2 * source_amplitude + 1)) - source_amplitude;
        q = longint'($urandom % (2 * source_amplitude + 1)) - source_amplitude;
      end
    endcase
    return pack_iq(i, q);
  endfunction

  // transmit history, one entry per clk_tx edge
  logic [96:0] in_hist[HIST];
  logic [96:0] out_hist[HIST];
  realtime tx_time[HIST];
  longint tx_edge = 0;

  function automatic int hist_index(longint e);
    return int'(e & (HIST - 1));
  endfunction

  // disturbed spans of the transmit stream
  int tx_disturb_active = 0;
  longint tx_disturb_until = 0;
  longint tx_flush_edge = 0;
  int tx_reset_epoch = 0;
  int engine_epoch = 0;
  bit tx_in_reset = 0;
  longint ensettle_edge = -1;
  logic [3:0] epoch_enables = 4'hF;
  int epoch_drop_order = -1;
  longint epoch_reset_edge = -1;
  longint tx_reset_begin_edge = -1;

  function automatic void tx_disturb_begin();
    tx_disturb_active++;
  endfunction

  function automatic void tx_disturb_end(int margin);
    tx_disturb_active--;
    if (tx_edge + margin > tx_disturb_until) tx_disturb_until = tx_edge + margin;
  endfunction

  // per-chain coefficient state
  coef_t cur_set[4];
  bit en_cur[4];
  bit en_pend[4][$];
  set_entry_t set_q[4][$];
  item_t pending[4][$];
  bit after_reset[4];
  longint checked[4];
  logic [3:0] rails_hit[4];
  int switches[4];
  int global_order = 0;
  realtime last_tx_reset_time = 0;

  function automatic void tx_config_written(logic [3:0] value);
    for (int c = 0; c < 4; c++) begin
      if (en_pend[c].size() == 0) begin
        if (en_cur[c] != value[c]) en_pend[c].push_back(value[c]);
      end else if (en_pend[c][$] != value[c]) begin
        en_pend[c].push_back(value[c]);
      end
    end
  endfunction

  function automatic bit item_match(item_t it, bit en, coef_t s);
    coef_t eff;
    eff = en ? s : '0;
    if (lane_eval(it.x, it.xp0, eff) == it.y) return 1;
    if (it.two_prev && lane_eval(it.x, it.xp1, eff) == it.y) return 1;
    return 0;
  endfunction

  // enable candidates: the one in force, then those still on their way
  function automatic bit enable_try(int c, int k);
    return (k == 0) ? en_cur[c] : en_pend[c][k-1];
  endfunction

  // a set that a lane took shortly before a clk_tx reset may be copied again, because clk_core may not have seen
  // its acknowledge yet
  coef_t resend_lane_set;
  longint switch_edge[4];

  // returns 0 when the sample needs a set not yet reported
  function automatic bit chain_step(int c, item_t it);
    int tries;
    if (it.kind == ITEM_TX_RESET) begin
      resend_lane_set = cur_set[c];
      cur_set[c] = '0;
      after_reset[c] = 1;
      en_cur[c] = 1'b1;
      en_pend[c].delete();
      if (it.enables[c] != 1'b1) en_pend[c].push_back(it.enables[c]);
      for (int k = set_q[c].size() - 1; k >= 0; k--) begin
        if (set_q[c][k].order <= it.drop_order) set_q[c].delete(k);
        else set_q[c][k].optional_set = 1;
      end
      if (it.reset_edge >= 0 && it.reset_edge - (switch_edge[c] - 3) <= resend_edges()) begin
        set_entry_t again;
        again.coef = resend_lane_set;
        again.optional_set = 1;
        again.acked = 0;
        again.order = it.drop_order;
        again.seen_at = it.at;
        set_q[c].push_front(again);
      end
      switch_edge[c] = -HIST;
      return 1;
    end
    if (it.kind == ITEM_ENABLE_SETTLE) begin
      if (en_pend[c].size() != 0) begin
        en_cur[c] = en_pend[c][$];
        en_pend[c].delete();
      end
      return 1;
    end
    checked[c]++;
    tries = en_pend[c].size() + 1;
    for (int k = 0; k < tries; k++) begin
      if (item_match(it, enable_try(c, k), cur_set[c])) begin
        if (enable_try(c, k)) rails_hit[c] |= lane_rails(it.x, it.xp0, cur_set[c]);
        if (k > 0) begin
          en_cur[c] = en_pend[c][k-1];
          for (int j = 0; j < k; j++) void'(en_pend[c].pop_front());
        end
        return 1;
      end
    end
    for (int j = 0; j < set_q[c].size(); j++) begin
      for (int k = 0; k < tries; k++) begin
        if (item_match(it, enable_try(c, k), set_q[c][j].coef)) begin
          for (int m = 0; m < j; m++) begin
            if (!set_q[c][m].optional_set && !after_reset[c])
              fail($sformatf("chain %0d skipped set %s at edge %0d", c, coef_text(set_q[c][m].coef),
                             it.edge_index));
          end
          cur_set[c] = set_q[c][j].coef;
          for (int m = 0; m <= j; m++) void'(set_q[c].pop_front());
          if (k > 0) begin
            en_cur[c] = en_pend[c][k-1];
            for (int m = 0; m < k; m++) void'(en_pend[c].pop_front());
          end
          after_reset[c] = 0;
          switches[c]++;
          switch_edge[c] = it.edge_index;
          return 1;
        end
      end
    end
    for (int j = 0; j < set_q[c].size(); j++) begin
      if (!set_q[c][j].optional_set) begin
        fail($sformatf("chain %0d edge %0d: x=%s x[n-1]=%s gave %s, expected %s (enable %0d, %s), next set %s",
                       c, it.edge_index, iq_text(it.x), iq_text(it.xp0), iq_text(it.y),
                       iq_text(lane_eval(it.x, it.xp0, en_cur[c] ? cur_set[c] : '0)), en_cur[c],
                       coef_text(cur_set[c]), coef_text(set_q[c][j].coef)));
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void chain_feed(int c, item_t it);
    if (pending[c].size() != 0 || !chain_step(c, it)) pending[c].push_back(it);
    if (pending[c].size() == 200000)
      fail($sformatf("chain %0d: %0d samples since edge %0d use a set that clk_core never reported", c,
                     pending[c].size(), pending[c][0].edge_index));
  endfunction

  function automatic void chain_drain(int c);
    while (pending[c].size() != 0) begin
      if (!chain_step(c, pending[c][0])) break;
      void'(pending[c].pop_front());
    end
  endfunction

  function automatic void chain_learn(int c, set_entry_t s);
    coef_t last;
    last = (set_q[c].size() != 0) ? set_q[c][$].coef : cur_set[c];
    if (s.coef == last && pending[c].size() == 0 && !after_reset[c]) return;
    set_q[c].push_back(s);
    chain_drain(c);
  endfunction

  // alignment of outputs to inputs
  longint last_src = 0;
  longint resync_count = 0;

  function automatic bit chain_could_match(int c, logic [23:0] y, logic [23:0] x, logic [23:0] xp0,
                                           logic [23:0] xp1);
    item_t it;
    bit en_try[$];
    it.kind = ITEM_SAMPLE;
    it.y = y;
    it.x = x;
    it.xp0 = xp0;
    it.xp1 = xp1;
    it.two_prev = 1;
    en_try.push_back(en_cur[c]);
    foreach (en_pend[c][k]) en_try.push_back(en_pend[c][k]);
    en_try.push_back(1'b1);
    foreach (en_try[k]) begin
      if (item_match(it, en_try[k], cur_set[c])) return 1;
      if (item_match(it, en_try[k], '0)) return 1;
      foreach (set_q[c][j]) if (item_match(it, en_try[k], set_q[c][j].coef)) return 1;
    end
    return 0;
  endfunction

  // -1 when no chain can decide, else the number of chains that match
  function automatic int source_score(longint e, longint t);
    logic [96:0] o;
    logic [96:0] i0;
    logic [96:0] p0;
    logic [96:0] p1;
    int score;
    int usable;
    o = out_hist[hist_index(t)];
    i0 = in_hist[hist_index(e)];
    p0 = in_hist[hist_index(e - 1)];
    p1 = in_hist[hist_index(last_src)];
    score = 0;
    usable = 0;
    for (int c = 0; c < 4; c++) begin
      if (chain_quiet[c] || pending[c].size() != 0) continue;
      usable++;
      if (chain_could_match(c, o[24*c+:24], i0[24*c+:24], p0[24*c+:24], p1[24*c+:24])) score++;
    end
    return usable == 0 ? -1 : score;
  endfunction

  function automatic bit skippable(longint e);
    logic [96:0] o;
    o = out_hist[hist_index(e)];
    return !o[96] || e <= tx_flush_edge;
  endfunction

  function automatic void feed_source(longint e, longint t, bit strict);
    logic [96:0] o;
    logic [96:0] i0;
    logic [96:0] p0;
    logic [96:0] p1;
    item_t it;
    o = out_hist[hist_index(t)];
    i0 = in_hist[hist_index(e)];
    p0 = in_hist[hist_index(e - 1)];
    p1 = in_hist[hist_index(last_src)];
    if (engine_epoch != tx_reset_epoch) begin
      engine_epoch = tx_reset_epoch;
      for (int c = 0; c < 4; c++) begin
        it.kind = ITEM_TX_RESET;
        it.enables = epoch_enables;
        it.drop_order = epoch_drop_order;
        it.reset_edge = epoch_reset_edge;
        it.edge_index = t;
        it.at = $realtime;
        chain_feed(c, it);
      end
    end
    if (ensettle_edge >= 0 && t >= ensettle_edge) begin
      ensettle_edge = -1;
      for (int c = 0; c < 4; c++) begin
        it.kind = ITEM_ENABLE_SETTLE;
        it.edge_index = t;
        chain_feed(c, it);
      end
    end
    for (int c = 0; c < 4; c++) begin
      it.kind = ITEM_SAMPLE;
      it.y = o[24*c+:24];
      it.x = i0[24*c+:24];
      it.xp0 = p0[24*c+:24];
      it.xp1 = p1[24*c+:24];
      it.two_prev = !strict && (e - 1 != last_src);
      it.edge_index = t;
      it.at = $realtime;
      chain_feed(c, it);
    end
    last_src = e;
  endfunction

  bit ack_tx_seen = 0;
  longint ack_tx_since = -1;

  function automatic void tx_engine(longint t);
    logic [96:0] o;
    logic [96:0] i0;
    longint e;
    bit strict;
    int score;
    o = out_hist[hist_index(t)];
    strict = (tx_disturb_active == 0) && (t > tx_disturb_until) && (engine_epoch == tx_reset_epoch);
    if (tx_in_reset && o[96]) fail($sformatf("tx_out_valid high at edge %0d while clk_tx is in reset", t));
    if (ack_tx_since >= 0 && t > ack_tx_since + 1 && o[96])
      fail($sformatf("tx_out_valid high at edge %0d with stop_ack_tx raised at edge %0d", t, ack_tx_since));
    if (strict) begin
      e = t - 3;
      if (e != last_src + 1) begin
        fail($sformatf("output at edge %0d comes from edge %0d, previous output came from edge %0d", t, e,
                       last_src));
      end
      i0 = in_hist[hist_index(e)];
      if (o[96] != i0[96])
        fail($sformatf("tx_out_valid %0d at edge %0d, input at edge %0d had valid %0d", o[96], t, e, i0[96]));
      feed_source(e, t, 1);
      return;
    end
    if (!o[96]) return;
    e = last_src + 1;
    if (e > t - 3) begin
      fail($sformatf("tx_out_valid high at edge %0d without a new sample", t));
      return;
    end
    while (e < t - 3) begin
      score = source_score(e, t);
      if (score != 0) break;
      if (!skippable(e)) break;
      e++;
    end
    feed_source(e, t, 0);
  endfunction

  // transmit driver, sampler and checker; outputs are sampled and inputs move at the falling edge, so that the
  // gated clocks inside the design never see a new input in the rising edge's own time step
  longint tx_valid_outputs = 0;

  always @(posedge clk_tx) begin
    tx_edge++;
    in_hist[hist_index(tx_edge)] = {tx_in_valid, tx_in_data};
    tx_time[hist_index(tx_edge)] = $realtime;
  end

  always @(negedge clk_tx) begin
    out_hist[hist_index(tx_edge)] = {tx_out_valid, tx_out_data};
    if (tx_out_valid) tx_valid_outputs++;
    if (stop_ack_tx === 1'b1) begin
      if (ack_tx_since < 0) ack_tx_since = tx_edge;
    end else begin
      ack_tx_since = -1;
    end
    if (por_n) tx_engine(tx_edge);
    for (int c = 0; c < 4; c++) tx_in_data[24*c+:24] = stimulus(c, tx_edge);
    if (tx_invalid_rate > 0.0 && tx_disturb_active == 0 && tx_edge > tx_disturb_until + 8)
      tx_in_valid = (real'($urandom % 10000) / 10000.0) >= tx_invalid_rate;
    else
      tx_in_valid = 1;
    if (tx_edge + 1 >= burst_from && tx_edge + 1 < burst_to) tx_in_valid = 0;
  end

  // observation driver
  longint orx_edge = 0;
  logic [24:0] orx_hist[HIST];
  realtime orx_time[HIST];

  function automatic void loop_sample(int c, longint n, output real zr, output real zi);
    logic [96:0] o;
    logic [96:0] p;
    real yr, yi, pr, pi;
    o = out_hist[hist_index(n)];
    p = out_hist[hist_index(n - 1)];
    yr = o[96] ? real'(field_i(o[24*c+:24])) : 0.0;
    yi = o[96] ? real'(field_q(o[24*c+:24])) : 0.0;
    pr = p[96] ? real'(field_i(p[24*c+:24])) : 0.0;
    pi = p[96] ? real'(field_q(p[24*c+:24])) : 0.0;
    zr = yr + b0_re[c] * yr + b0_im[c] * yi + b1_re[c] * pr + b1_im[c] * pi + d_re[c];
    zi = yi + b0_im[c] * yr - b0_re[c] * yi + b1_im[c] * pr - b1_re[c] * pi + d_im[c];
  endfunction

  always @(posedge clk_orx) begin
    orx_edge++;
    orx_hist[hist_index(orx_edge)] = {orx_in_valid, orx_in_data};
    orx_time[hist_index(orx_edge)] = $realtime;
  end

  always @(negedge clk_orx) begin
    real zr, zi, gr, gi, vr, vi, wr, wi;
    longint oi, oq;
    int c;
    c = int'(lb_select);
    loop_sample(c, tx_edge - loop_delay, zr, zi);
    gr = lb_phase ? -g_im : g_re;
    gi = lb_phase ? g_re : g_im;
    vr = gr * zr - gi * zi;
    vi = gr * zi + gi * zr;
    wr = vr + q_re * vr + q_im * vi;
    wi = vi + q_im * vr - q_re * vi;
    oi = sat12(round_half_up(wr));
    oq = sat12(round_half_up(wi));
    if (obs_conjugate) oq = sat12(-oq);
    if (orx_invalid_rate > 0.0 && (real'($urandom % 10000) / 10000.0) < orx_invalid_rate) begin
      orx_in_valid = 0;
      orx_in_data = 24'($urandom);
    end else begin
      orx_in_valid = 1;
      orx_in_data = pack_iq(oi, oq);
    end
  end

  `include "txiq_tb_control.svh"
  `include "txiq_tb_estimator.svh"
  `include "txiq_tb_gaps.svh"
  `include "txiq_tb_runs.svh"
  `include "txiq_tb_restarts.svh"

endmodule
