Release 1.3: the mended RTL laid out again (run AA)
===================================================

RTL
---

Release 1.3 changes the RTL for three faults that the bench shows on release 1.2 with its functional ECO, and
takes the ECO's settle reload into the RTL (design review, "Lost clock, soft reset and capture review"):

- A ring transfer neither loads its copy nor requests while its domain's soft-reset bit is 1, and withdraws a
  request that is up when the reset begins (LR-1).
- Each clock monitor flips an arm toggle four of its cycles before it declares a clock lost. The watched
  domain's island copies it on every edge and counts the lost level only while the copy differs, that is while
  its clock has had no edge since the toggle flipped, and the copy is echoed back so that any edge restarts the
  monitor's count (LR-2, LR-4). The root gate's enable includes the lost synchronizer's output (LR-5).
- clk_core's halted flag, set by a stop, a lost clock or a changed arm copy, makes the capture reader abandon
  a capture in progress, which the sequencer repeats (LR-3).

The first form of the mend (7f8e855) was given to a reviewer before layout, who showed LR-4 to LR-6 with a probe
simulation; bb02736 mends LR-4 and LR-5. A probe testbench outside the project swept the restart figures of the
interface chapter over the phases of every clock on bb02736 (600 or more cases a figure): ``stop_ack`` falls at
the 19th edge after ``stop_req`` falls in every case, a lost clock's gate passes exactly its 21st edge (23rd
when the clock was idle at power-on), and of 1,500 clk_tx stops of 100 to 140 ns and 1,500 clk_core stops of 0.5
to 1.2 us, 937 and 649 were declared lost after the restart, and in none did the root gate's enable change
while the clock ran. On the previous RTL the same probe flags every one of those cases. 122 of 400 clk_core
stops with a burst of 1 to 15 edges kept their gate open on 7f8e855, and none on bb02736.

Layout
------

Run AA is ``make final`` on a clone of bb02736 at ``/work/rel13`` with an empty build folder, 8 threads, then
the clock round of b2870df in the same clone. Synthesis gave 49,113 cells (49,157 before), placement 54,310.
Global routing had no overflow, with setup met after repair (+0.001 ns at the placement estimate), and detailed
routing ended with no marker and no antenna violation.

The clock round measured, with the kit-rule slow extraction (ns, latest sink and skew):

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 19 21

   * - Database measured
     - clk_core
     - clk_tx
     - shift
     - Moves made from it
   * - router's
     - 3.797 / 0.884
     - 3.563 / 0.511
     - 4.879 / 0.884
     - 14, 10 buffers removed
   * - after round 1
     - 3.561 / 0.563
     - 3.526 / 0.488
     - 4.645 / 0.596
     - 73, 9 buffers removed
   * - after round 2
     - 4.222 / 1.116
     - 3.569 / 0.537
     - 5.304 / 1.266
     - 7
   * - after round 3 (fourth pass)
     - 4.222 / 1.116
     - 3.523 / 0.487
     - 5.304 / 1.267
     - none, measured only

Round 2 predicted clk_core at 2.890 to 3.181 ns and measured 3.105 to 4.222 ns after rerouting, with the
aligner's registers latest ("no move"). The flow kept the round's last output until then, so b2870df makes the
clock round keep the measured database with the least func-mode excess over the limits, and adds a fourth pass
that only measures. It kept the database after round 1 (worst excess 0.061 ns). Why round 2's 73 moves measured
so much worse than predicted was not analysed; the acceptance bounds and the prediction are unchanged.

The ECO round then upsized 32 drivers and inserted 2 repeaters for slew and 67 hold buffers (104 new or resized
cells, 458 nets rerouted), and the final stage wrote the GDS.

Results
-------

``make clock-skew`` on run AA's final database, kit-rule extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Domain
     - ss: insertion / skew (ns)
     - ff: insertion / skew (ns)
   * - func clk_core
     - 3.565 / 0.564 (insertion over)
     - 1.321 / 0.217
   * - func clk_tx
     - 3.521 / 0.485 (insertion over)
     - 1.279 / 0.128
   * - func clk_orx
     - 2.746 / 0.307
     - 1.001 / 0.118
   * - func clk_ring
     - 2.538 / 0.278
     - 0.971 / 0.112
   * - shift clk_scan
     - 4.649 / 0.603 (both over)
     - 1.718 / 0.217

``signoff run signoff/txiq.toml --only slack,power,routing,size,constrained,placement --record`` in the same
clone passed every item and renewed the design's rows of ``runs/signoff.csv``: setup +0.194 ns at ss, hold
+0.062 ns at ff, 65.92 mW (estimate), 49,113 cells after synthesis, 48.96% utilization. Worst slack per clock
(``scripts/worst_paths.tcl``, func mode, kit-rule extraction): setup at ss clk_core +0.194, clk_tx +3.028,
clk_orx +5.983, clk_ring +51.49 ns; hold at ff clk_core +0.062, clk_tx +0.073, clk_orx +0.175, clk_ring +0.158
ns.

Sign-off
--------

``make signoff`` in the same clone at 01fd1a1 rebuilt nothing (content stamps) and ran the whole sign-off: 28
checks passed, and two failed. Crossings listed three crossings as unlisted and one entry as matching nothing::

    fail unlisted/func: 3 crossings with no [[crossing]] entry: u_core_control.g_monitor[0].g_used.arm_q
    (clk_core) to u_tx_control.arm_echo (clk_tx), ...

The entry named the arm toggle's destination by its register, ``g_gated.arm_seen_q``, while the checker names
it by the island output that the register drives, ``arm_echo``. 55fb4b5 names it so, and ``--only crossings``
then passed 22 of 22. The record failed on one row, ``excepted_endpoints`` 901 against 873, which the earlier
``--record`` run had not renewed because it left out the exceptions check; the arm toggles and their echoes add
the endpoints. A full ``signoff run`` at 55fb4b5 failed only that row, and ``--only exceptions --record``
renewed it in 794fe72.

The same ``make signoff`` ran the own scripts: scan shift passed (4,815 registers in nine chains), four-state
passed, utilization passed (46.7% at the start, 49.0% final), idle power passed (3.1% of the workload at tt,
4.1% at ss), ``make clock-skew`` failed as above, and each script's failing case failed. ``make views`` ended in
VIEWS PASS with mean arrivals at ss of clk_core 3.233, clk_tx 3.146, clk_orx 2.382 and clk_ring 2.174 ns.
``make views-bad`` stopped, because the case's moved ``tx_in_valid`` pin, at a fixed place, now lies inside the
0.46 um wider die, and the check reported it as ``on met3 inside`` rather than ``on met3 E``. The check rejected
the case; 74dfd3a accepts either line, and ``make views-bad`` then passed in the same clone.

The final ``signoff run signoff/txiq.toml`` at 794fe72 in the same clone gave SIGNOFF PASS with 30 checks:
crossings 22 of 22, bench 19 of 19, gatesim 24 of 24, coverage (lines 98.2%, branches 97.5%), mutants (27 of
30 and 16 of 20), equivalence, rtl, slack 42 of 42, clocks (clock-pin slew at tt 147.2 ps), electrical, drc,
lvs, antenna, IR drop 0.21% (3.71 mV), power 65.92 mW (estimate) and the record, 32 figures within 2%.
``--release`` was not run, because ``make clock-skew`` fails and ``skew-insertion`` is open.
