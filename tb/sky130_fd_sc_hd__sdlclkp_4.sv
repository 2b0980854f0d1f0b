module sky130_fd_sc_hd__sdlclkp_4(input wire CLK, input wire GATE, output wire GCLK, input wire SCE);
  logic statet; always_latch if ((((1'b1 & ~CLK) & ~GATE) & ~SCE)) statet = 1'b0; else if ((((1'b1 & ~CLK) & ~GATE) & SCE)) statet = 1'b1; else if ((((1'b1 & ~CLK) & GATE) & ~SCE)) statet = 1'b1; else if ((((1'b1 & ~CLK) & GATE) & SCE)) statet = 1'b1; else if ((1'b1 & CLK)) ;
  assign GCLK = (CLK & statet);

  // root gate enable check
  // Once por_n is high, GATE of a root gate may change only in the time step of a rising edge of CLK, launched
  // by a register of this clock, or while CLK is stopped, with no rising edge for more than 1.5 periods. The
  // period is the median of the last three intervals, so that a stop or a short first pulse is not taken for
  // one. An edge of this time step counts even when the edge tracker has not run yet.
  // Only root gates (u_root_gate) are checked, because a unit's own gate may see its enable cleared by its
  // domain's asynchronous reset. por_n is read by an upward name through the design's top, so that a build of
  // the design without the testbench elaborates too.
  bit root = 1'b0;
  logic clk_seen = 1'b0;
  logic gate_seen = 1'b0;
  realtime rise_at = 0.0;
  realtime interval[3] = '{0.0, 0.0, 0.0};
  int rises = 0;
  bit edge_now;
  bit stopped;

  function automatic bit named_root(string path);
    string part = "u_root_gate";
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic realtime period();
    realtime a = interval[0];
    realtime b = interval[1];
    realtime c = interval[2];
    if (rises < 3) return a;
    if (rises < 4) return (a < b) ? a : b;
    if ((a >= b && a <= c) || (a <= b && a >= c)) return a;
    if ((b >= a && b <= c) || (b <= a && b >= c)) return b;
    return c;
  endfunction

  initial root = named_root($sformatf("%m"));

  always @(CLK) begin
    if (CLK === 1'b1 && clk_seen !== 1'b1) begin
      interval[2] = interval[1];
      interval[1] = interval[0];
      interval[0] = $realtime - rise_at;
      rise_at = $realtime;
      rises++;
    end
    clk_seen = CLK;
  end

  always @(GATE) begin
    if (root && txiq.por_n === 1'b1 && (GATE === 1'b0 || GATE === 1'b1) && (gate_seen === 1'b0 || gate_seen === 1'b1) &&
        GATE !== gate_seen) begin
      edge_now = (rises > 0 && rise_at == $realtime) || (CLK === 1'b1 && clk_seen !== 1'b1);
      stopped = rises < 2 || $realtime - rise_at > 1.5 * period();
      if (!edge_now && !stopped)
        $error("%m: GATE %s at %0.3f ns while CLK runs, %0.3f ns after its last rising edge (period %0.3f ns)",
               GATE ? "rose" : "fell", $realtime, $realtime - rise_at, period());
    end
    gate_seen = GATE;
  end
endmodule
