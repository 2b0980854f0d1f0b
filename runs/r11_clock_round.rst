Runs T and U: the clock round on the routed database
======================================================

Run S missed the insertion limit in func mode on clk_core (3.898 ns) and clk_tx (3.645 ns), and the skew limit on
clk_tx (0.605 ns), both at SRAM clock pins. The stage report of run S with sign-off's ss extraction
(``scripts/clock_stages.tcl``) showed where the time went. Below the root gates the tree builder had left delay
buffers that it had placed to balance branches on placement estimates, and with extracted wires those branches
came out late instead:

.. code-block:: text

   clk_core latest macro: u_ref_ram1/u_macro/clk1
     u_core_control/g_gated.u_root_gate/u_cell/GCLK     sdlclkp_4    0.495  0.003  1.350
     clkbuf_0_core_clk/X                                clkbuf_16    0.598  0.006  1.953
     delaybuf_7_clk_core/X                              clkbuf_16    0.390  0.001  2.344
     delaybuf_8_clk_core/X                              clkbuf_16    0.226  0.001  2.571
     delaybuf_9_clk_core/X                              clkbuf_16    0.264  0.003  2.838
     clkbuf_1_0__f_core_clk/X                           clkbuf_16    0.567  0.020  3.424
     u_ref_ram1/delaybuf_6_clk_core/X                   clkbuf_16    0.455  0.019  3.898

The 2,671 gated clk_core registers sat behind one more delay buffer (``delaybuf_13_clk_core``, 0.324 ns) ahead of
the register tree, the island behind a chain of eight (1.88 ns), and clk_tx's two SRAM clock pins behind two
(0.80 ns). The root stages are over the specification's budget (mux 0.41 against 0.3 ns, gate 0.50 to 0.59
against 0.4 ns), but the hd library has no faster cell for either, and the tree below the gate (1.8 to 1.9 ns)
is within its 2.0 ns.

The clock round
---------------

A new stage, ``flow/eco_clock.tcl``, runs on the routed database before the ECO round (specification, "Clock
distribution"). It extracts the layout with the kit's max rules and the kit's cut resistances, which the
technology LEF leaves out, so that its arrivals agree with sign-off's ss extraction (run S: 3.858 against 3.898
ns at clk_core, 3.644 against 3.645 ns at clk_tx). It then bypasses or moves up tree buffers on the paths of
the latest sinks of each domain outside its bounds, predicts the result from the buffers' delays, routes the
touched nets again and repeats. The review of the round before its first routed run is in the design review,
"Clock round review".

Run T is the round on run S's routed database (``build/trial_s6``, a copy of run S's build folder), followed by
the ECO round, the final stage and sign-off's timing and layout checks.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Round
     - clk_core (ns)
     - clk_tx (ns)
     - shift mode (ns)
     - moves
   * - run S, before
     - 3.303 to 3.858
     - 3.041 to 3.644
     - 4.128 to 4.937
     -
   * - round 1, predicted
     - 2.979 to 3.239
     - 2.781 to 3.234
     - 3.869 to 4.322
     - 14 moves, 12 buffers removed
   * - round 2, measured
     - 3.076 to 3.283
     - 2.925 to 3.342
     - 4.007 to 4.433
     - none left; passes through

Round 1 bypassed ``delaybuf_13_clk_core``, the delay chains of the six SRAM clock branches and one island buffer,
moved the estimator FIFO's subtree up past its first buffer and two clk_tx branches up one level, and in shift
mode bypassed one padding cell each on the clk_orx and clk_ring muxes. The prediction was 0.04 to 0.15 ns early,
because each move hands load to its driver. After the ECO round (29 drivers upsized, 4 repeaters, 4 hold buffers,
antennas clean after two rounds in their own session) sign-off passed every group it was asked for:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   figures: setup_slack_ns=0.12435 hold_slack_ns=0.003656

``make clock-skew`` on run T, with the kit-rule extraction of each corner:

.. code-block:: text

   PASS func ss_100C_1v60 clk_core: skew 0.227 ns (limit 0.6), insertion 3.288 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_orx: skew 0.309 ns (limit 0.6), insertion 2.756 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_ring: skew 0.091 ns (limit 0.6), insertion 2.022 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_tx: skew 0.417 ns (limit 0.6), insertion 3.337 ns (limit 3.5)
   FAIL shift ss_100C_1v60 clk_scan: skew 0.424 ns (limit 0.6), insertion 4.431 ns (limit 3.5)

At ff every domain passes in both modes (shift mode 1.641 ns, skew 0.172 ns). Func mode is within both limits at
ss, and shift mode within the skew limit. Sign-off's worst hold, +0.0037 ns at ff in shift mode, is on the input path from
``tx_in_data[34]`` to ``u_lane1/history_q[10]``: the round made clk_tx's mean arrival, to which the port delays
refer, earlier than that register's clock (CK-5).

Stage table at ss, sign-off's extraction, latest register of each domain (run S, then run T):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage
     - clk_core S
     - clk_core T
     - clk_tx S
     - clk_tx T
     - shift T
   * - pin buffer and wire
     - 0.441
     - 0.441
     - 0.451
     - 0.449
     - 0.611, then 1.552 through two trunk buffers
   * - root mux
     - 0.410
     - 0.409
     - 0.402
     - 0.401
     - 0.392
   * - root gate
     - 0.495
     - 0.498
     - 0.546
     - 0.547
     - 0.547
   * - delay buffer ahead of the tree
     - 0.324
     - removed
     - none
     - none
     - none
   * - tree and leaf
     - 1.837
     - 1.930
     - 1.932
     - 1.886
     - 1.886
   * - latest register
     - 3.510
     - 3.281
     - 3.335
     - 3.286
     - 4.380

Shift mode
----------

The shift-mode insertion is the clk_scan trunk's arrival at the mux outputs (1.945 ns, 1.094 ns later than
clk_tx's functional path) plus the functional tree below the mux (up to 2.49 ns). It fits 3.5 ns only if clk_scan
reaches the mux outputs within about 1.0 ns, which is one strong stage from the north pin over 1.2 to 1.7 mm of
thick metal to all four muxes. The round's first form bypassed the trunk so that the pin buffer drove the mux
inputs directly. The incremental global route gave that net 1.67 mm of met2 guides although the clock layers were
set to met3 and met4 (a test session on the round's database), so the wire alone took 0.612 ns and the mux,
behind the slow edge, 0.735 ns. The mux outputs came only 0.16 ns earlier, and the round now leaves the trunk in
place and moves only the padding in shift mode. Leaf hoists for shift mode alone took dozens of register subtrees
for 0.05 ns each and were dropped. The shift-mode insertion limit stays open.

Run U
-----

Run U is ``make signoff`` on a clean clone of 0dc7e6a with an empty build folder and an empty HOME, nothing
seeded, on 8 threads. Its clock round made the same 14 moves as run T and measured the same figures in its second
round, and its ECO round the same edits (29 drivers upsized, 4 repeaters, 4 hold buffers, antennas clean after
two rounds). Sign-off gave SIGNOFF PASS with 30 checks, the record against run S's figures included, and
``signoff run --record`` on the same database SIGNOFF PASS with 29 checks and the new ``runs/signoff.csv``.
``make clock-skew`` gave run T's figures to the picosecond in both modes at ss and ff:

.. code-block:: text

   FAIL shift ss_100C_1v60 clk_scan: skew 0.424 ns (limit 0.6), insertion 4.431 ns (limit 3.5)
   PASS shift ff_n40C_1v95 clk_scan: skew 0.172 ns (limit 0.6), insertion 1.641 ns (limit 3.5)

Sign-off's worst figures on run U: setup +0.124 ns (clk_core at ss), hold +0.0037 ns (shift mode at ff, input
path from ``tx_in_data[34]``), 65.8 mW at tt, IR drop 0.21%, 54,184 placed cells, 4,200,829 um2.

Failed and dropped
------------------

- Moves made before the incremental global route started left the touched nets on their old guides, and the
  detailed route took a clk_tx net across ``u_ref_ram0`` on met2 (shorts with the macro's obstruction, 3 to 98
  violations through 64 iterations). The moves now come after ``global_route -start_incremental``.
- The antenna repair stopped with signal 11 in every session that followed the first round, fresh ones included.
  It names new diodes ``ANTENNA_<count + 1>``, and the round had removed the diodes of the nets that it deleted,
  so a new name was in use. The round now hands those diodes to the net before, and the antenna repair runs in a
  session of its own after the ECO round (``flow/eco_antennas.tcl``).
- A second round that took clk_core, then within its bounds at 3.287 ns, towards the 3.25 ns target left it at
  3.390 ns and clk_tx's skew at 0.844 ns. Only domains outside their bounds move now.

Not checked
-----------

Run T's sign-off left out the function, drc, lvs, power and ir checks, which run U covers. ``make signoff`` was not
run on the release commit itself, which adds only records and documents to 0dc7e6a. The prediction error of
the round is read from its next round's log only.
