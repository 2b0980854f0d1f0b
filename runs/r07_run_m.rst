Run M: the frozen RTL to GDS, and the ECO round
===============================================

Run M took the frozen RTL and the flow of commit 1fa0a41 from synthesis to GDS on 8 threads: synthesis in 3
minutes, placement in 22, the tree and its repair in 7, global routing and repair in 16, detailed routing with
antenna repair in 88 and the final report in 5. Three changes from run L went in, each from a run L report:
constants propagated across the kept hierarchy (49,157 cells at synthesis against 49,950), the estimator's list
of M words held as a packed array, and delay cells on the faster domains' clk_scan mux inputs after the tree:

.. code-block:: text

   clock balance: core shift-mode mean 6.360 ns against 6.360 ns, 0 delay cells on clk_scan
   clock balance: tx   shift-mode mean 6.312 ns against 6.360 ns, 1 delay cells on clk_scan
   clock balance: orx  shift-mode mean 6.324 ns against 6.360 ns, 3 delay cells on clk_scan
   clock balance: ring shift-mode mean 6.292 ns against 6.360 ns, 5 delay cells on clk_scan

Global routing had no overflow; repair after it left setup at -0.090 ns on one endpoint and hold at +0.061 ns.
Detailed routing went from 22,364 violations to none, and five antenna rounds left one net.

Sign-off
--------

``signoff run signoff/txiq.toml --record`` ran on run M's netlist, database and GDS with the configuration and
bench of commit 2b46e16, on 8 cores, in 37 minutes. Its verdict was SIGNOFF FAIL: 23 checks passed, antenna
failed and five checks were open.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure or cause
   * - rtl, equiv, gatesim
     - pass
     - 4,797 registers proved against the RTL, the packed list included; bench passes on both netlists
   * - slack
     - open
     - func met at every corner; shift hold -0.022 ns at ff from scan_in[6] (run L: -0.474 ns at ss)
   * - clocks
     - open
     - shift-mode port registers 0.27 ns from the mean at ss (run L: 2.14 ns, limit 1.2); clock-pin slew 259 ps at
       tt on 105 of 4,797 pins (limit 150)
   * - electrical
     - open
     - 80 pins over 0.75 ns at ss, worst 1.05 ns on the state SRAM's address bits (buf_4 with 70 loads); the
       constant nets of run L are gone
   * - antenna
     - fail
     - one net, ``u_obs_ram1`` addr1[7] on met4, ratio 21,164 against 13,233
   * - bench, mutants
     - open
     - no run toggles clk_scan; 18 of 30 mutants caught
   * - power, ir
     - pass
     - 66.3 mW at tt, 30.5 mW of it in the SRAMs (estimate); IR drop 0.21%

Worst slack per clock in func mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Clock
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - clk_core
     - +0.194
     - +0.036
   * - clk_tx
     - +3.033
     - +0.056
   * - clk_orx
     - +6.082
     - +0.103
   * - clk_ring
     - +51.78
     - +0.192

Die 2,413 x 1,741 um (4.20 mm2), core 2,404 x 1,719 um, 49.0% utilization, 54,706 placed cells.

Clock-pin slew
--------------

The registers over 150 ps sit on leaf nets whose buffer the tree builder left at a branch point across the
macros, up to 875 um from its registers (the ORX input registers at the south edge), on leaves of 30 registers
spread along a row, and as single registers on branch nets. The tree step (``flow/clock_slew.tcl``) now moves
such leaf buffers to their registers and splits any clock net whose worst register is over 0.22 ns at the slow
corner: on run L's tree, with placement parasitics, the worst clock-pin slew at ss fell from 0.360 to 0.226 ns.
Run M's tree was built before this step existed, so the ECO round applies the split on the routed database.

ECO round
---------

``flow/eco.tcl`` reads the parasitics of a separate extraction session, splits clock leaves whose worst register
is over 0.22 ns at ss, upsizes the drivers of wide nets whose routed slew is over 0.6 ns, repairs setup and hold,
legalizes only new and resized cells, reroutes their nets, repairs antennas and routes in detail. Two earlier forms
failed: with repair_design, its wire buffers stopped the incremental global route with GRT-0029 (on run L), and
with buffers added on branch clock nets the router stopped twice with DRT-1231 on ``clkbuf_3_6__f_tx_clk_regs/X``
(on run M). The third form ran on a copy of run M's routed database in 26 minutes on 6 threads: 5 leaves split, 6
drivers upsized, 4 hold buffers, 131 diodes in five antenna rounds, detailed routing from 3,809 violations to none.

A whole sign-off of that database (``-D build=flow_e``, configuration of 56e8d94) was read up to its IR check:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Run M
     - Run M with the ECO round
   * - clocks, clock-pin slew at tt
     - 259 ps, 105 pins over
     - 231 ps, 13 pins over
   * - electrical, slew at ss
     - 80 pins over, worst 1.05 ns
     - 12 pins over, worst 0.95 ns (``u_ref_ram0`` addr1)
   * - slack, shift hold at ff
     - -0.022 ns
     - -0.019 ns
   * - antenna
     - 1 net
     - 3 nets
   * - routing, parasitics
     - pass
     - fail: the three nets of the upsized drivers are open

The round's hold repair times the scan ports against their functional clocks, as the flow's SDC does, so the
shift-mode miss at ``scan_in[6]`` is not seen there. The opens come from the upsized drivers: their nets lost their
wires and were not fully rerouted. The ECO database is therefore not the final one, and the final stage still reads
the router's database.

Bench, mutants and idle power
-----------------------------

The bench of commit ec30e60 adds a capture-mode segment on clk_scan to the saturation run, waits for the estimator
to be idle before the idle window opens, and adds two checks. Sign-off's own checks on it (``--only
lock,design,bench,coverage``, ``--only mutants``, ``--only gatesim`` on run M's netlists) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bench of 2b46e16
     - Bench of ec30e60
   * - Mutants over all modules (bar 26 of 30)
     - 18
     - 27
   * - Mutants in control logic (bar 14 of 20)
     - 14
     - 16
   * - Coverage, lines and branches
     - 96.7%, 95.8%
     - 97.8%, 97.1%
   * - Twelve runs at RTL
     - 39 s
     - 29.6 s (38.5 to 40.2 s on a loaded machine)
   * - Gate simulation, both netlists
     - pass
     - pass

Seven mutants survive, each for a reason found by reading it against the bench: the aligner's numerator bit 2
only matters for a correlation peak below about 300, where the resulting sets do not change the lanes; the
reciprocal's branch for q below 16 is never reached (the smallest q in any run was 567,360); the ORX island's
power-on reset settles within 32 clk_orx edges, before any frame can start a capture; the reference writer's tag is
held stable for the whole request; the status lag differs only for about 210 clk_core cycles between the aligner's
decision and its done; the aligner's stale arrival term is cleared by the next sweep's first word; and the
estimator's extra fetches after its update limit do not change the pair.

``make idle-power`` on run M's final netlist with its extraction, at tt: 1.308 mW of standard-cell power in the
idle window (clk_tx stopped, estimator busy 0.0% of the window, 1,586 clk_ring edges) against 96.151 mW under the
workload, a ratio of 1.4% against the 15% limit.
