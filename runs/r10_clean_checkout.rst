Runs P to R: slew after the diodes, the ECO stage and the clean checkout
=========================================================================

Run P is ``make signoff`` on a clean clone of commit b081bbf with an empty build folder: synthesis to GDS,
sign-off, the project's own scripts and the views, on 8 threads. Synthesis to the tree took 27 minutes, global
routing 10, detailed routing 35 and sign-off 30. Its verdict was SIGNOFF OPEN with 29 checks passing and
``electrical`` open, as in run O:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         slew/func/ss_100C_1v60: 16 pins over; worst ANTENNA_225/DIODE 0.7933 ns (at most 0.75)

The 16 pins sat on seven nets. Two buf_4 nets with eight diodes each (0.793 and 0.783 ns), a buf_6 that drives
``tx_out_data[38]`` over 660 um of wire to the die edge (0.792 ns), a buf_12 on a 1 mm wire to an edge buffer
(0.754 ns) and three nets within 0.005 ns of the limit. Setup at ss was +0.065 ns and hold at ff +0.019 ns.

Global routing (run Q)
----------------------

Run Q repeats global routing on run P's tree. The report of run P's global-route step showed where the slew came
from. The step's own slew repair runs before the antenna repair, so every net that later takes diodes is judged
without them, and one clk_core branch to three SRAM clock pins took 121 diodes (0.77 ns):

.. code-block:: text

   post-grt slew: round 1 net9616 0.803 ns, 10 loads, 8 diodes, driver place9617 sky130_fd_sc_hd__buf_4
   post-grt slew: round 1 delaynet_3_clk_core 0.766 ns, 124 loads, 121 diodes, driver delaybuf_3_clk_core clkbuf_16
   post-grt slew: round 2 delaynet_3_clk_core 0.848 ns, 149 loads, 146 diodes, driver delaybuf_3_clk_core clkbuf_16

Two changes went into the flow. Every SRAM clock pin whose driver stands over 100 um away takes a clkbuf_8 just
outside the halo, as the data pins already took a buf_8, so the long clock wire ends on a cell gate (eight more
pins, 188 in all). After the antenna repair, the global-route hook upsizes the driver of every net over 0.65 ns
within its family, inside an incremental route, and checks the moved nets for antennas again. Run Q upsized
seven drivers in one round and ended with no pin over 0.75 ns at the global route's estimate and no overflow.

ECO stage
---------

The ECO round now looks before it acts: a routed database with no setup or hold miss, no net at or over 0.6 ns
of slew (output ports included) and no register clock pin over 0.26 ns passes through unchanged, and the final
stage always reads the ECO database. A driver that can double is upsized, and one that cannot gets a buf_8
halfway to its loads.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Round, database
     - Changes
     - Detailed route
     - Sign-off (``--only``)
   * - threshold 0.7 ns, run P
     - 3 drivers upsized, 14 hold buffers
     - clean, no antenna net
     - one pin left, ``place3805/A`` 0.754 ns (the round read 0.658 ns)
   * - threshold 0.6 ns with repeaters, run P
     - 35 upsized, 3 repeaters, 14 hold buffers
     - clean after one antenna round (2 nets)
     - electrical, slack, antenna and clocks pass
   * - threshold 0.6 ns with repeaters, run R
     - 17 upsized, 4 repeaters, 34 hold buffers, no leaf split
     - clean after two antenna rounds (1 net each)
     - see below

The round's own extraction reads up to 0.1 ns less slew than sign-off's on long wires, which is why its
threshold stands 0.15 ns under the limit.

Run R
-----

Run R is ``make signoff`` on a clean clone of commit a10decd. Its build folder was seeded with run P's results
up to the tree, whose inputs are the same in both commits (the content stamps kept them). Global and detailed
routing ran at 99134a8, whose route-stage files equal a10decd's, and the ECO round, the final stage, sign-off,
the own scripts and the views ran at a10decd. Detailed routing took 41 minutes on 8 threads and ended with no
violation.

The ECO round's first two tries on run R are part of the record. The first, with a split limit of 0.26 ns for
clock leaves, split none, and sign-off then read 150.14 ps of clock-pin slew at tt on eight registers of one
clk_core leaf (0.2234 ns at ss in the round's extraction). The second found 120 register clock pins over the new
limit of 0.215 ns and still split none, because each such leaf also drives one of the tree builder's dummy
loads. The third split four leaves, upsized 17 drivers, inserted 4 repeaters and 34 hold buffers (59 cells, 564
nets rerouted), and its detailed route was clean after one antenna round on one net.

.. code-block:: text

   eco: worst setup 0.244 ns, worst hold 0.021 ns
   eco: 21 nets at or over 0.60 ns of slew, worst 0.696 ns
   eco: 120 register clock pins over 0.215 ns
   eco: clknet_leaf_17_core_clk_regs over 0.215 ns at 0.223 ns, 15 of its 30 registers on clkbuf_eco_split_1
   eco: 4 clock leaves split
   eco: 17 drivers upsized and 4 repeaters inserted for slew
   eco: 59 new or resized cells, 564 nets rerouted

Sign-off in ``make signoff`` passed every check but the record, whose figures were those of run O:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed     (clock-pin slew at tt 143.2 ps)
   PASS  antenna, routing, drc, lvs, rtl, equiv, gatesim, bench, coverage, mutants, power, ir, goals
   FAIL  record       24 of 25 items passed
         fail excepted_endpoints: 871, recorded as 873 (within 0.02)
   SIGNOFF FAIL txiq (not signed off): 29 passed; failed: record

Worst slack with sign-off's extraction (``scripts/worst_paths.tcl``), first endpoint of each clock's group:

.. code-block:: text

   func ss clk_core setup  u_estimator/u_mac/re_sum_q[19]$_DFF_P_/D        15.158   14.973    0.185 (MET)
   func ss clk_tx setup    u_lane1/product_im_sum_q[12]$_DFF_P_/D           18.550   15.791    2.760 (MET)
   func ss clk_orx setup   u_obs_writer/orx_valid_q$_DFF_PN0_/D             17.465   11.329    6.136 (MET)
   func ss clk_ring setup  u_ring/settle_q[5]$_DFFE_PN0P_/D                 98.114   46.448   51.665 (MET)
   func ff clk_core hold   u_weight_ram/u_macro/din0[8]                      1.310    1.355    0.046 (MET)
   func ff clk_tx hold     u_lane1/history_q[10]$_DFF_PN0_/D                 1.123    1.220    0.098 (MET)
   func ff clk_orx hold    u_orx_control/gate_resumed$_DFF_PN0_/SCD          0.942    1.058    0.115 (MET)
   func ff clk_ring hold   u_ring_control/g_free.u_reset_sync/u_sync/q$_DFF_PN0_/D  0.673  0.865  0.192 (MET)
   shift ss clk_scan setup u_obs_ram0/dout1_q[3]$_DFFE_PP_/D                42.637   28.628   14.009 (MET)
   shift ss clk_scan hold  u_weight_ram/u_macro/din0[8]                      4.605    4.739    0.134 (MET)
   shift ff clk_scan hold  u_weight_ram/u_macro/din0[8]                      1.669    1.714    0.046 (MET)

The worst hold at ff is now an SRAM data pin, whose figure rests on the macro's typical view and is an estimate.

The SRAM clock pin buffers of run Q moved the macro clock pins late. With sign-off's ss extraction
(``scripts/clock_skew.tcl``) clk_core reached 4.109 ns at ``u_ref_ram1`` clk1 (run O: 3.724 ns) against 3.521 ns
at the latest register, so its skew rose to 0.806 ns, and clk_tx to 3.757 ns and 0.706 ns. Sign-off's own skew
figure, over the registers, stayed at 0.437 ns. The pin buffers were taken out again for run S.

Run S
-----

Run S is run R without the SRAM clock pin buffers, and with the global-route hook's legalisation locked to the
resized drivers. Its first try showed why the lock is needed: legalising the seven upsized drivers also moved
diodes, the incremental route rerouted the clk_core branch to three SRAM clock pins, and the antenna repair took
it from 121 to 146 diodes (0.848 ns at ss). With the lock the branch kept its 121 diodes (0.766 ns at the global
route's estimate, as in run P, whose sign-off passed those pins). The build folder was seeded with run P's
results up to the tree, and ``make signoff`` ran on a clean clone of commit 4c47c0b from global routing on.
Detailed routing took 40 minutes and ended with no violation.

The ECO round split five clock leaves, upsized 29 drivers, inserted 4 repeaters and 16 hold buffers (54 cells,
639 nets rerouted), and its detailed route was clean after two antenna rounds (three nets, then two).

Sign-off in ``make signoff`` passed every check but the record, whose figures were run R's; the only figure out
of its bound was the count of endpoints under exceptions. ``signoff run signoff/txiq.toml --record`` on the same
database gave SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed     (clock-pin slew at tt 143.2 ps)
   PASS  antenna, routing, drc, lvs, rtl, equiv, gatesim, bench, coverage, mutants, power, ir, goals
   FAIL  record       24 of 25 items passed     (make signoff, against run R's figures)
         fail excepted_endpoints: 873, recorded as 871 (within 0.02)
   SIGNOFF PASS txiq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (--record)

Power at tt under the workload was 66.0 mW (30.5 mW of it in the SRAMs, an estimate), static IR drop 0.21%,
54,203 placed cells at 49.0% utilization. The own scripts passed scan shift (4,797 registers), four-state,
utilization (46.6% at the start) and idle power (2.9% at tt), and ``make views`` ended in VIEWS PASS. The
clock-skew script with the flow's extraction failed at ss on clk_core (3.733 ns, skew 0.549 ns) and in shift
mode (4.752 ns, 0.818 ns), and passed clk_tx (3.384 ns, 0.464 ns); each failing case of the scripts failed as
it should.

Worst slack with sign-off's extraction (``scripts/worst_paths.tcl``), first endpoint of each clock's group:

.. code-block:: text

   func ss clk_core setup  u_estimator/u_mac/re_sum_q[19]$_DFF_P_/D        15.149   15.026    0.124 (MET)
   func ss clk_tx setup    u_lane1/product_im_sum_q[12]$_DFF_P_/D           18.530   15.799    2.731 (MET)
   func ss clk_orx setup   u_obs_writer/orx_valid_q$_DFF_PN0_/D             17.473   11.338    6.135 (MET)
   func ss clk_ring setup  u_ring/settle_q[6]$_DFFE_PN1P_/D                 98.120   46.429   51.691 (MET)
   func ff clk_core hold   u_state_ram/u_macro/din0[31]                      1.276    1.339    0.063 (MET)
   func ff clk_tx hold     u_lane1/history_q[10]$_DFF_PN0_/D                 1.119    1.221    0.102 (MET)
   func ff clk_orx hold    u_orx_control/gate_resumed$_DFF_PN0_/SCD          0.944    1.063    0.120 (MET)
   func ff clk_ring hold   u_ring_control/g_free.u_reset_sync/u_sync/q$_DFF_PN0_/D  0.677  0.869  0.192 (MET)
   shift ss clk_scan setup u_obs_ram0/dout1_q[3]$_DFFE_PP_/D                42.622   28.650   13.972 (MET)
   shift ss clk_scan hold  u_state_ram/u_macro/din0[31]                      4.452    4.662    0.210 (MET)
   shift ff clk_scan hold  u_ring/u_tx_transfer/u_ack_sync/stage1_q$_DFF_PN0_/D  1.638  1.698  0.060 (MET)

The ten clk_core setup endpoints at ss are again in the multiply-accumulate unit's sums. Recovery is +6.087 ns
at ss and +10.02 ns at ff, removal +0.294 and +0.095 ns, and the clock-gating checks hold by 3.95 ns at ss and
1.36 ns at ff.

Clock insertion and skew with sign-off's ss extraction (``scripts/clock_skew.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - run O
     - run R
     - run S
   * - clk_core
     - 3.724, 0.441
     - 4.109, 0.806
     - 3.898, 0.597
   * - clk_tx
     - 3.569, 0.520
     - 3.757, 0.706
     - 3.645, 0.605
   * - clk_orx
     - 2.741, 0.302
     - 2.763, 0.316
     - 2.760, 0.312
   * - clk_ring
     - 2.048, 0.063
     - 2.015, 0.083
     - 2.024, 0.091
   * - clk_scan (shift)
     - 4.832, 0.675
     - 5.203, 1.046
     - 4.981, 0.849

In run S the latest sinks of clk_core and clk_tx are the clock pins of ``u_ref_ram1`` (3.898 and 3.645 ns),
while the latest registers stand at 3.510 and 3.335 ns. Run O had kept run M's placement, so its trees differ
from those of the clean checkout. At ff every domain is within both limits in both modes.

Not done
--------

The insertion and skew limits stay open, and no further attempt on them was made in these runs beyond the clock
pin buffers of run R. The stop and restart test still meets only one transfer by chance.

Release
-------

With run S's record committed (2ceacf2), ``make signoff`` on a clean clone of 2ceacf2 reused every stage of run
S through the content stamps and ran sign-off again: SIGNOFF PASS with 30 checks passing, the record among them.
``signoff run signoff/txiq.toml --release`` on the same database gave SIGNOFF PASS with 30 checks. Its own
scripts gave the results of run S (scan shift and four-state pass, clock-skew fails at ss as above).
