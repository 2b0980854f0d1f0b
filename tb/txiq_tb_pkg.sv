`timescale 1ns / 1ps

package txiq_tb_pkg;

  // coefficient set as it travels to a lane
  typedef struct packed {
    logic signed [11:0] leak_im;
    logic signed [11:0] leak_re;
    logic signed [15:0] w1_im;
    logic signed [15:0] w1_re;
    logic signed [15:0] w0_im;
    logic signed [15:0] w0_re;
  } coef_t;

  localparam int ITEM_SAMPLE = 0;
  localparam int ITEM_TX_RESET = 1;
  localparam int ITEM_ENABLE_SETTLE = 2;

  typedef struct {
    int kind;
    logic [23:0] y;
    logic [23:0] x;
    logic [23:0] xp0;
    logic [23:0] xp1;
    bit two_prev;
    logic [3:0] enables;
    int drop_order;
    longint reset_edge;
    longint edge_index;
    realtime at;
  } item_t;

  typedef struct {
    coef_t coef;
    bit optional_set;
    bit acked;
    int order;
    realtime seen_at;
  } set_entry_t;

  function automatic longint sat12(longint v);
    if (v > 2047) return 2047;
    if (v < -2048) return -2048;
    return v;
  endfunction

  function automatic longint field_i(logic [23:0] s);
    return longint'($signed(s[23:12]));
  endfunction

  function automatic longint field_q(logic [23:0] s);
    return longint'($signed(s[11:0]));
  endfunction

  function automatic logic [23:0] pack_iq(longint i, longint q);
    logic [11:0] pi;
    logic [11:0] pq;
    pi = i[11:0];
    pq = q[11:0];
    return {pi, pq};
  endfunction

  // lane equation, bit exact
  function automatic logic [23:0] lane_eval(logic [23:0] x, logic [23:0] xp, coef_t s);
    longint xi, xq, pi, pq;
    longint w0r, w0i, w1r, w1i;
    longint acc_re, acc_im, img_re, img_im;
    xi = field_i(x);
    xq = field_q(x);
    pi = field_i(xp);
    pq = field_q(xp);
    w0r = longint'(s.w0_re);
    w0i = longint'(s.w0_im);
    w1r = longint'(s.w1_re);
    w1i = longint'(s.w1_im);
    acc_re = w0r * xi + w0i * xq + w1r * pi + w1i * pq;
    acc_im = w0i * xi - w0r * xq + w1i * pi - w1r * pq;
    img_re = (acc_re + 16384) >>> 15;
    img_im = (acc_im + 16384) >>> 15;
    return pack_iq(sat12(xi + img_re + longint'(s.leak_re)), sat12(xq + img_im + longint'(s.leak_im)));
  endfunction

  // rails reached by saturation: {i high, i low, q high, q low}
  function automatic logic [3:0] lane_rails(logic [23:0] x, logic [23:0] xp, coef_t s);
    longint acc_re, acc_im, vi, vq;
    acc_re = longint'(s.w0_re) * field_i(x) + longint'(s.w0_im) * field_q(x) + longint'(s.w1_re) * field_i(xp) +
             longint'(s.w1_im) * field_q(xp);
    acc_im = longint'(s.w0_im) * field_i(x) - longint'(s.w0_re) * field_q(x) + longint'(s.w1_im) * field_i(xp) -
             longint'(s.w1_re) * field_q(xp);
    vi = field_i(x) + ((acc_re + 16384) >>> 15) + longint'(s.leak_re);
    vq = field_q(x) + ((acc_im + 16384) >>> 15) + longint'(s.leak_im);
    return {vi > 2047, vi < -2048, vq > 2047, vq < -2048};
  endfunction

  function automatic string coef_text(coef_t s);
    return $sformatf("w0=(%0d,%0d) w1=(%0d,%0d) c=(%0d,%0d)", s.w0_re, s.w0_im, s.w1_re, s.w1_im,
                     s.leak_re, s.leak_im);
  endfunction

  function automatic string iq_text(logic [23:0] s);
    return $sformatf("(%0d,%0d)", field_i(s), field_q(s));
  endfunction

  function automatic real magnitude(real v);
    return v < 0.0 ? -v : v;
  endfunction

  function automatic longint round_half_up(real v);
    return longint'($floor(v + 0.5));
  endfunction

endpackage
