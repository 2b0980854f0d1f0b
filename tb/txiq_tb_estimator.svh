  // bit-exact aligner and estimator, run on the words that each visit captured
  localparam int EST_N = IMAGE_TAPS + 2;
  localparam int EST_ENTRIES = EST_N * (EST_N + 1) / 2;
  localparam longint OPERAND_LOW = -(64'sd1 <<< 17);
  localparam longint OPERAND_HIGH = (64'sd1 <<< 17) - 1;
  localparam longint WORD_LOW = -(64'sd1 <<< 31);
  localparam longint WORD_HIGH = (64'sd1 <<< 31) - 1;
  localparam longint Q_LOW = -(64'sd1 <<< 35);
  localparam longint Q_HIGH = (64'sd1 <<< 35) - 1;

  typedef struct {
    longint m[16];
    int exponent;
    int pending;
    longint mantissa;
    longint w[8];
  } est_chain_t;

  typedef struct {
    est_chain_t chain[4];
    bit init[4];
    bit overflow;
    int interval_max;
  } est_model_t;

  // update length and fetch reach at one and two taps
  localparam int UPDATE_CYCLES = (IMAGE_TAPS == 1) ? 52 : 63;
  localparam int FETCH_REACH = (IMAGE_TAPS == 1) ? 28 : 30;

  typedef struct {
    int chain;
    bit start_known;
    realtime phase0_at;
    realtime phase1_at;
    bit phase1_seen;
    int length;
    int settle;
    int lag_base;
    int threshold;
    int forget;
    int max_updates;
    bit clear;
    bit conjugate;
  } visit_t;

  bit model_on = 0;
  bit model_bursts = 0;
  longint burst_from = -1;
  longint burst_to = -1;
  int model_disturbances = 0;
  est_model_t model_state;
  visit_t model_visits[4][$];
  realtime run_take_time = 0;
  int model_sets_checked = 0;
  int entry_row[10];
  int entry_column[10];
  int entry_word[10];
  longint seed_table[64];
  logic [24:0] model_ref[512];
  logic [24:0] model_obs[512];

  function automatic longint clamp64(longint v, longint low, longint high);
    if (v < low) return low;
    if (v > high) return high;
    return v;
  endfunction

  function automatic longint sat_bits(longint v, int bits);
    return clamp64(v, -(64'sd1 <<< (bits - 1)), (64'sd1 <<< (bits - 1)) - 1);
  endfunction

  function automatic int bit_length(longint v);
    int n;
    n = 0;
    while (v > 0) begin
      v = v >>> 1;
      n++;
    end
    return n;
  endfunction

  function automatic void model_tables();
    int count;
    count = EST_N;
    for (int i = 0; i < EST_N; i++) begin
      entry_row[i] = i;
      entry_column[i] = i;
      entry_word[i] = i;
    end
    for (int column = 1; column < EST_N; column++) begin
      for (int row = 0; row < column; row++) begin
        entry_row[count] = row;
        entry_column[count] = column;
        entry_word[count] = EST_N + 2 * (count - EST_N);
        count++;
      end
    end
    for (int i = 0; i < 64; i++) seed_table[i] = (262144 + longint'(129 + 2 * i)) / longint'(2 * (129 + 2 * i));
  endfunction

  function automatic void model_reset();
    model_state.overflow = 0;
    model_state.interval_max = 0;
    for (int c = 0; c < 4; c++) begin
      model_state.init[c] = 0;
      model_visits[c].delete();
    end
  endfunction

  // complex product with either operand conjugated and the result negated
  function automatic void cproduct(longint ar, longint ai, longint br, longint bi, bit conj_a, bit conj_b, bit negate,
                                   output longint re, output longint im);
    longint s0, s1, s2, s3;
    case ({conj_a, conj_b})
      2'b00: begin s0 = 1; s1 = -1; s2 = 1; s3 = 1; end
      2'b01: begin s0 = 1; s1 = 1; s2 = -1; s3 = 1; end
      2'b10: begin s0 = 1; s1 = 1; s2 = 1; s3 = -1; end
      default: begin s0 = 1; s1 = -1; s2 = -1; s3 = -1; end
    endcase
    if (negate) begin
      s0 = -s0;
      s1 = -s1;
      s2 = -s2;
      s3 = -s3;
    end
    re = s0 * ar * br + s1 * ai * bi;
    im = s2 * ar * bi + s3 * ai * br;
  endfunction

  // source + value * 2^-shift, rounded half up and limited; out flags the limit
  function automatic longint accumulate(longint source, longint value, int shift, longint low, longint high,
                                        output bit out);
    int amount;
    longint extended;
    longint rounding;
    longint total;
    amount = int'(clamp64(longint'(shift + 18), 0, 63));
    extended = value <<< 18;
    rounding = (amount != 0) ? ((extended >>> (amount - 1)) & 1) : 0;
    total = source + sat_bits(extended >>> amount, 40) + rounding;
    out = total < low || total > high;
    return clamp64(total, low, high);
  endfunction

  function automatic longint acc_operand(longint source, longint value, int shift);
    bit out;
    return accumulate(source, value, shift, OPERAND_LOW, OPERAND_HIGH, out);
  endfunction

  function automatic longint word_operand(longint word);
    return sat_bits((word + 8192) >>> 14, 18);
  endfunction

  // regressor element j as the B operand
  function automatic void regressor(int j, longint yr, longint yi, longint pr, longint pi, bit negative,
                                    output longint br, output longint bi, output bit conj, output bit negate);
    br = yr;
    bi = yi;
    conj = 1;
    negate = 0;
    if (j > 0 && j < IMAGE_TAPS) begin
      br = pr;
      bi = pi;
    end
    if (j == IMAGE_TAPS) begin
      br = 64'sd1 <<< 15;
      bi = 0;
      conj = 0;
    end
    if (j == IMAGE_TAPS + 1) negate = negative;
  endfunction

  function automatic longint reciprocal(longint m);
    longint seed;
    longint correction;
    seed = seed_table[(m >>> 10) & 63];
    correction = ((64'sd1 <<< 27) - m * seed) >>> 10;
    return clamp64((seed * correction + 256) >>> 9, -(64'sd1 <<< 63), OPERAND_HIGH);
  endfunction

  function automatic void model_update(inout est_model_t st, input int chain, input logic [23:0] sample,
                                       input logic [23:0] previous, input logic [23:0] observation,
                                       input bit negative, input longint g_re, input longint g_im, input bit first,
                                       input int forget);
    est_chain_t s;
    longint yr, yi, pr, pi, or_, oi;
    longint p_re[4], p_im[4], k_re[4], k_im[4];
    longint ar, ai, br, bi, re, im, q, e_re, e_im;
    longint major, minor, total, alpha, r, source, value, diagonal_or;
    int alpha_exponent, other_exponent, length, shift, row, column, word;
    bit conj, negate, out;

    if (st.init[chain]) begin
      s = st.chain[chain];
    end else begin
      for (int k = 0; k < 16; k++) s.m[k] = 0;
      for (int k = 0; k < EST_N; k++) s.m[k] = 64'sd1 <<< 29;
      for (int k = 0; k < 8; k++) s.w[k] = 0;
      s.exponent = -6;
      s.pending = 0;
      s.mantissa = 64'sd1 <<< 21;
    end

    // forgetting before the first update of a pair
    if (first && forget != 0) begin
      s.mantissa = s.mantissa - (s.mantissa >>> forget);
      if (s.mantissa < (64'sd1 <<< 21)) begin
        s.mantissa = s.mantissa <<< 1;
        s.exponent--;
      end
      if (s.exponent < -16) begin
        s.exponent = -16;
        s.mantissa = 64'sd1 <<< 21;
        st.overflow = 1;
      end
    end

    yr = field_i(sample) <<< 5;
    yi = field_q(sample) <<< 5;
    pr = field_i(previous) <<< 5;
    pi = field_q(previous) <<< 5;
    or_ = field_i(observation) <<< 5;
    oi = field_q(observation) <<< 5;

    // p = M u
    for (int e = 0; e < EST_ENTRIES; e++) begin
      row = entry_row[e];
      column = entry_column[e];
      word = entry_word[e];
      ar = word_operand(s.m[word]);
      ai = (row == column) ? 0 : word_operand(s.m[word + 1]);
      regressor(column, yr, yi, pr, pi, negative, br, bi, conj, negate);
      cproduct(ar, ai, br, bi, 0, conj, negate, re, im);
      p_re[row] = acc_operand((row == column) ? 0 : p_re[row], re, 18);
      p_im[row] = acc_operand((row == column) ? 0 : p_im[row], im, 18);
      if (row != column) begin
        regressor(row, yr, yi, pr, pi, negative, br, bi, conj, negate);
        cproduct(ar, ai, br, bi, 1, conj, negate, re, im);
        p_re[column] = acc_operand(p_re[column], re, 18);
        p_im[column] = acc_operand(p_im[column], im, 18);
      end
    end

    // q = u^H p
    q = 0;
    for (int i = 0; i < EST_N; i++) begin
      regressor(i, yr, yi, pr, pi, negative, br, bi, conj, negate);
      cproduct(p_re[i], p_im[i], br, bi, 0, 0, negate, re, im);
      q = accumulate(q, re, 0, Q_LOW, Q_HIGH, out);
    end

    // e = g o - y - w^H u
    cproduct(or_, oi, g_re, g_im, 0, 0, 0, re, im);
    e_re = acc_operand(-(field_i(sample) <<< 4), re, 14);
    e_im = acc_operand(-(field_q(sample) <<< 4), im, 14);
    for (int j = 0; j < EST_N; j++) begin
      regressor(j, yr, yi, pr, pi, negative, br, bi, conj, negate);
      cproduct(word_operand(s.w[2 * j]), word_operand(s.w[2 * j + 1]), br, bi, 1, conj, !negate, re, im);
      e_re = acc_operand(e_re, re, 17);
      e_im = acc_operand(e_im, im, 17);
    end

    // alpha' = tau + q
    major = s.mantissa <<< 2;
    alpha_exponent = s.exponent;
    total = major;
    if (q > 0) begin
      length = bit_length(q);
      minor = (length <= 24) ? (q <<< (24 - length)) : (q >>> (length - 24));
      other_exponent = length - 31;
      if (other_exponent > alpha_exponent) begin
        total = major;
        major = minor;
        minor = total;
        length = alpha_exponent;
        alpha_exponent = other_exponent;
        other_exponent = length;
      end
      total = major + ((alpha_exponent - other_exponent < 25) ? (minor >>> (alpha_exponent - other_exponent)) : 0);
    end
    if ((total >>> 24) != 0) begin
      total = total >>> 1;
      alpha_exponent++;
    end
    alpha = total >>> 7;
    r = reciprocal(alpha);

    // k = p r
    for (int i = 0; i < EST_N; i++) begin
      cproduct(p_re[i], p_im[i], r, 0, 0, 0, 0, re, im);
      k_re[i] = acc_operand(0, re, 17);
      k_im[i] = acc_operand(0, im, 17);
    end

    // M = M - k p^H, renormalised by the pending shift
    diagonal_or = 0;
    shift = alpha_exponent - 2 - s.pending;
    if (shift + 18 < 0) st.overflow = 1;
    for (int e = 0; e < EST_ENTRIES; e++) begin
      row = entry_row[e];
      column = entry_column[e];
      word = entry_word[e];
      cproduct(k_re[row], k_im[row], p_re[column], p_im[column], 0, 1, 1, re, im);
      if (row == column) begin
        source = sat_bits(s.m[word] <<< s.pending, 41);
        value = accumulate(source, re, shift, 0, WORD_HIGH, out);
        if (value == WORD_HIGH && out) st.overflow = 1;
        diagonal_or = diagonal_or | value;
        s.m[word] = value;
      end else begin
        source = sat_bits(s.m[word] <<< s.pending, 41);
        s.m[word] = accumulate(source, re, shift, WORD_LOW, WORD_HIGH, out);
        if (out) st.overflow = 1;
        source = sat_bits(s.m[word + 1] <<< s.pending, 41);
        s.m[word + 1] = accumulate(source, im, shift, WORD_LOW, WORD_HIGH, out);
        if (out) st.overflow = 1;
      end
    end

    // w = w + k e*
    for (int j = 0; j < EST_N; j++) begin
      cproduct(k_re[j], k_im[j], e_re, e_im, 0, 1, 0, re, im);
      s.w[2 * j] = accumulate(s.w[2 * j], re, alpha_exponent - 1, WORD_LOW, WORD_HIGH, out);
      s.w[2 * j + 1] = accumulate(s.w[2 * j + 1], im, alpha_exponent - 1, WORD_LOW, WORD_HIGH, out);
    end

    // scale word
    s.exponent = s.exponent + s.pending;
    if (s.exponent > 31) begin
      s.exponent = 31;
      st.overflow = 1;
    end
    if (diagonal_or == 0) s.pending = 15;
    else s.pending = int'(clamp64(longint'(30 - bit_length(diagonal_or)), 0, 15));

    st.chain[chain] = s;
    st.init[chain] = 1;
  endfunction

  function automatic bit word_usable(logic [24:0] word, int address, int length);
    return address < length && word[24];
  endfunction

  function automatic void correlate(int length, int lag, output longint c_re, output longint c_im,
                                    output longint e_re, output longint e_im);
    longint yr, yi, o_r, o_i, sr, si;
    c_re = 0;
    c_im = 0;
    e_re = 0;
    e_im = 0;
    for (int i = 0; i < 128; i++) begin
      if (!word_usable(model_ref[i], i, length) || !word_usable(model_obs[i + lag], i + lag, length)) continue;
      yr = field_i(model_ref[i][23:0]);
      yi = field_q(model_ref[i][23:0]);
      o_r = field_i(model_obs[i + lag][23:0]);
      o_i = field_q(model_obs[i + lag][23:0]);
      sr = (yr >= 0) ? 1 : -1;
      si = (yi >= 0) ? 1 : -1;
      c_re += o_r * sr + o_i * si;
      c_im += o_i * sr - o_r * si;
      e_re += yr * sr + yi * si;
      e_im += yi * sr - yr * si;
    end
  endfunction

  function automatic longint divide(longint numerator, longint denominator);
    longint magnitude;
    longint quotient;
    magnitude = (numerator < 0) ? -numerator : numerator;
    if ((magnitude >>> 4) >= denominator) quotient = (64'sd1 <<< 17) - 1;
    else quotient = (magnitude <<< 13) / denominator;
    return (numerator < 0) ? -quotient : quotient;
  endfunction

  function automatic bit model_align(int length, int lag_base, int threshold, output int lag, output longint g_re,
                                     output longint g_im);
    longint best, measure, c_re, c_im, e_re, e_im, d;
    int best_offset;
    best = 0;
    best_offset = 0;
    for (int offset = 0; offset < 32; offset++) begin
      correlate(length, lag_base + offset, c_re, c_im, e_re, e_im);
      measure = ((c_re < 0) ? -c_re : c_re) + ((c_im < 0) ? -c_im : c_im);
      if (measure > best) begin
        best = measure;
        best_offset = offset;
      end
    end
    lag = lag_base + best_offset;
    g_re = 0;
    g_im = 0;
    if (best_offset == 0 || best_offset == 31 || best == 0 || best < (longint'(threshold) <<< 4)) return 0;
    correlate(length, lag, c_re, c_im, e_re, e_im);
    while (c_re >= 32768 || c_re < -32768 || c_im >= 32768 || c_im < -32768 || e_re >= 32768 || e_re < -32768 ||
           e_im >= 32768 || e_im < -32768) begin
      c_re = c_re >>> 1;
      c_im = c_im >>> 1;
      e_re = e_re >>> 1;
      e_im = e_im >>> 1;
    end
    d = c_re * c_re + c_im * c_im;
    g_re = divide(e_re * c_re + e_im * c_im, d);
    g_im = divide(e_im * c_re - e_re * c_im, d);
    return 1;
  endfunction

  function automatic void model_pair(inout est_model_t st, input int chain, input bit pair, input int length,
                                     input int lag, input longint g_re, input longint g_im, input visit_t v);
    int count;
    int previous;
    int interval;
    if (v.clear) begin
      for (int c = 0; c < 4; c++) st.init[c] = 0;
      st.overflow = 0;
    end
    count = 0;
    previous = 0;
    for (int n = 1; n + lag < length; n++) begin
      if (v.max_updates != 0 && count == v.max_updates) break;
      if (!word_usable(model_ref[n], n, length) || !word_usable(model_ref[n - 1], n - 1, length) ||
          !word_usable(model_obs[n + lag], n + lag, length))
        continue;

      // the next update starts one cycle later for each address beyond the fetch's reach
      if (count != 0) begin
        interval = UPDATE_CYCLES + ((n - previous > FETCH_REACH) ? n - previous - FETCH_REACH : 0);
        if (interval > 255) interval = 255;
        if (interval > st.interval_max) st.interval_max = interval;
      end
      previous = n;
      model_update(st, chain, model_ref[n][23:0], model_ref[n - 1][23:0], model_obs[n + lag][23:0], pair, g_re,
                   g_im, count == 0, v.forget);
      count++;
    end
  endfunction

  function automatic coef_t model_set(est_model_t st, int chain);
    coef_t s;
    longint w[8];
    s = '0;
    if (st.init[chain]) w = st.chain[chain].w;
    else for (int k = 0; k < 8; k++) w[k] = 0;
    s.w0_re = 16'(sat_bits((-w[0] + 16384) >>> 15, 16));
    s.w0_im = 16'(sat_bits((w[1] + 16384) >>> 15, 16));
    if (IMAGE_TAPS == 2) begin
      s.w1_re = 16'(sat_bits((-w[2] + 16384) >>> 15, 16));
      s.w1_im = 16'(sat_bits((w[3] + 16384) >>> 15, 16));
    end
    s.leak_re = 12'(sat_bits((-w[2 * IMAGE_TAPS] + (64'sd1 <<< 19)) >>> 20, 12));
    s.leak_im = 12'(sat_bits((w[2 * IMAGE_TAPS + 1] + (64'sd1 <<< 19)) >>> 20, 12));
    return s;
  endfunction

  // capture words: the reference from the lane output of edges T3 + k, the observation from the input sampled
  // at orx edges O3 + k, where T3 and O3 are the third edges after the capture request rises
  function automatic longint first_edge_after(realtime t, bit orx);
    longint e;
    e = orx ? orx_edge : tx_edge;
    while (e > 1 && (orx ? orx_time[hist_index(e - 1)] : tx_time[hist_index(e - 1)]) > t) e--;
    return e;
  endfunction

  function automatic void capture_words(int chain, longint ref_start, longint obs_start, int length, bit conjugate);
    logic [96:0] o;
    logic [24:0] w;
    for (int k = 0; k < 512; k++) begin
      o = out_hist[hist_index(ref_start + k)];
      model_ref[k] = (k < length) ? {o[96], o[24*chain+:24]} : '0;
      w = orx_hist[hist_index(obs_start + k)];
      if (conjugate) w[11:0] = (w[11:0] == 12'h800) ? 12'h7ff : -w[11:0];
      model_obs[k] = (k < length) ? w : '0;
    end
  endfunction

  // capture starts of one pair: the request rises SETTLE + 4 clk_core edges after the loopback change
  function automatic int pair_starts(realtime change_at, visit_t v, int spread, output longint ref_start[32],
                                     output longint obs_start[32]);
    realtime request;
    longint r, o;
    int n;
    bit seen;
    n = 0;
    request = change_at + real'(v.settle + 4) * 2.0 * core_half;
    r = first_edge_after(request, 0) + 2;
    o = first_edge_after(request, 1) + 2;
    ref_start[0] = r;
    obs_start[0] = o;
    n = 1;
    for (int dr = -spread; dr <= spread; dr++) begin
      for (int d = -spread; d <= spread; d++) begin
        if ((dr == 0 && d == 0) || dr - d > 1 || d - dr > 1 || n == 32) continue;
        ref_start[n] = r + dr;
        obs_start[n] = o + d;
        n++;
      end
    end
    return n;
  endfunction

  // the first visit after the run bit is written has no loopback change; its start lies within a microsecond
  function automatic int first_pair_starts(visit_t v, output longint ref_start[96], output longint obs_start[96]);
    realtime request;
    longint r, o;
    int n;
    bit known;
    n = 0;
    for (int k = 0; k < 96; k++) begin
      request = run_take_time + real'(k + v.settle + 4) * 2.0 * core_half;
      r = first_edge_after(request, 0) + 2;
      o = first_edge_after(request, 1) + 2;
      known = 0;
      for (int j = 0; j < n; j++) if (ref_start[j] == r && obs_start[j] == o) known = 1;
      if (!known) begin
        ref_start[n] = r;
        obs_start[n] = o;
        n++;
      end
    end
    return n;
  endfunction

  function automatic bit try_visit(visit_t v, coef_t reported, output est_model_t matched);
    longint a_ref[96], a_obs[96], b_ref[32], b_obs[32];
    int a_count, b_count, lag;
    longint g_re, g_im;
    est_model_t after[2];

    // the predicted starts first, then two edges either side
    for (int spread = 0; spread <= 2; spread += 2) begin
      if (v.start_known) begin
        a_count = pair_starts(v.phase0_at, v, spread, b_ref, b_obs);
        for (int k = 0; k < a_count; k++) begin
          a_ref[k] = b_ref[k];
          a_obs[k] = b_obs[k];
        end
      end else begin
        a_count = first_pair_starts(v, a_ref, a_obs);
      end
      b_count = pair_starts(v.phase1_at, v, spread, b_ref, b_obs);

      // pair A at each start, then pair B at each start after it
      for (int a = 0; a < a_count; a++) begin
        for (int b = -1; b < b_count; b++) begin
          if (b < 0) capture_words(v.chain, a_ref[a], a_obs[a], v.length, v.conjugate);
          else capture_words(v.chain, b_ref[b], b_obs[b], v.length, v.conjugate);
          if (!model_align(v.length, v.lag_base, v.threshold, lag, g_re, g_im)) begin
            if (b < 0) break;
            continue;
          end
          after[b >= 0] = (b < 0) ? model_state : after[0];
          model_pair(after[b >= 0], v.chain, b >= 0, v.length, lag, g_re, g_im, v);
          if (b >= 0 && model_set(after[1], v.chain) == reported) begin
            matched = after[1];
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // sets reported by clk_core wait here, so that the model is built once and not at every poll
  typedef struct {
    int chain;
    coef_t set;
  } report_t;

  report_t model_reports[$];

  initial begin
    report_t r;
    forever begin
      wait (model_reports.size() != 0);
      r = model_reports.pop_front();
      model_check(r.chain, r.set);
    end
  end

  function automatic void model_set_reported(int chain, coef_t reported);
    report_t r;
    if (!model_on) return;
    r.chain = chain;
    r.set = reported;
    model_reports.push_back(r);
  endfunction

  function automatic void model_check(int chain, coef_t reported);
    visit_t v;
    est_model_t matched;
    bit found;
    if (core_disturbances != model_disturbances) model_on = 0;
    if (!model_on) return;
    found = 0;
    foreach (model_visits[chain][k]) begin
      if (model_visits[chain][k].phase1_seen) begin
        v = model_visits[chain][k];
        model_visits[chain].delete(k);
        found = 1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("chain %0d: set %s with no visit seen", chain, coef_text(reported)));
      model_on = 0;
      return;
    end
    if (!try_visit(v, reported, matched)) begin
      fail($sformatf("chain %0d: set %s is not the bit-exact result of the visit's captures", chain,
                     coef_text(reported)));
      model_on = 0;
      return;
    end
    model_state = matched;
    model_sets_checked++;
  endfunction

  // invalid input samples that become capture words 5 onward of the pair now starting, so that two updates
  // lie further apart than the fetch reaches
  function automatic void invalid_burst(realtime change_at, int words);
    realtime request;
    longint first;
    request = change_at + real'(int'(ring_reg[REG_SETTLE][15:0]) + 4) * 2.0 * core_half;
    first = tx_edge + longint'($floor((request - tx_time[hist_index(tx_edge)]) / (2.0 * tx_half))) + 1;
    burst_from = first + 2 + 5 - 3;
    burst_to = burst_from + words;
  endfunction

  function automatic void model_loopback(logic [2:0] now, realtime at);
    visit_t v;
    int c;
    if (!model_on) return;
    c = int'(now[2:1]);
    if (model_bursts) invalid_burst(at, now[0] ? 31 : 33);
    if (!now[0]) begin
      v.chain = c;
      v.start_known = 1;
      v.phase0_at = at;
      v.phase1_seen = 0;
      v.length = int'(ring_reg[REG_CAPTURE][9:0]);
      v.settle = int'(ring_reg[REG_SETTLE][15:0]);
      v.lag_base = int'(ring_reg[REG_ALIGN][4:0]);
      v.threshold = int'(ring_reg[REG_ALIGN][23:8]);
      v.forget = int'(ring_reg[REG_ESTIMATE][3:0]);
      v.max_updates = int'(ring_reg[REG_ESTIMATE][13:4]);
      v.clear = ring_reg[REG_RUN][5];
      v.conjugate = ring_reg[REG_ORX_CONFIG][0];
      model_visits[c].push_back(v);
      return;
    end
    if (model_visits[c].size() != 0 && !model_visits[c][$].phase1_seen) begin
      model_visits[c][$].phase1_at = at;
      model_visits[c][$].phase1_seen = 1;
      return;
    end
    v.chain = c;
    v.start_known = 0;
    v.phase0_at = 0;
    v.phase1_at = at;
    v.phase1_seen = 1;
    v.length = int'(ring_reg[REG_CAPTURE][9:0]);
    v.settle = int'(ring_reg[REG_SETTLE][15:0]);
    v.lag_base = int'(ring_reg[REG_ALIGN][4:0]);
    v.threshold = int'(ring_reg[REG_ALIGN][23:8]);
    v.forget = int'(ring_reg[REG_ESTIMATE][3:0]);
    v.max_updates = int'(ring_reg[REG_ESTIMATE][13:4]);
    v.clear = ring_reg[REG_RUN][5];
    v.conjugate = ring_reg[REG_ORX_CONFIG][0];
    model_visits[c].push_back(v);
  endfunction

  function automatic void model_start();
    model_tables();
    model_reset();
    model_disturbances = core_disturbances;
    model_on = 1;
  endfunction

  task automatic model_summary();
    wait (model_reports.size() == 0);
    #1;
    note($sformatf("%0d coefficient sets matched the bit-exact aligner and estimator", model_sets_checked));
    if (model_sets_checked == 0) fail("no coefficient set was checked bit-exact");
    model_on = 0;
  endtask
