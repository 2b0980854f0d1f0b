Release 1.4: reset release and clock insertion (run AB)
=======================================================

RTL
---

Release 1.3's mend of the soft-reset words (LR-1) holds a ring transfer off while the domain's soft-reset bit is
1, so the domain left reset about 200 ns before the transfer of its words arrived and ran meanwhile with their
reset values. The bench now shows it: in the ``resets`` run a clk_orx soft reset falls inside pair A's capture
with ORX_CONFIG.conjugate set and a loop delay of one sample, and the set is checked bit-exact against pair A
conjugated from word 0.

.. code-block:: text

   b962597 (release 1.3's RTL)  chain 2 set w0=(-1121,1503) w1=(0,0) c=(10,49) after a clk_orx reset,
                                w0=(-976,655) w1=(0,0) c=(-5,15) expected: capture words 0 to 2 not conjugated
                                BENCH FAIL
   1ea311f and 06a6686          chain 2 set w0=(-966,651) w1=(0,0) c=(-5,13) at lag 2: pair A taken again from
                                385 ns after the reset was cleared
                                BENCH PASS

In 1ea311f only the configuration receiver of each domain leaves reset with ``txiq_reset_sync``, and the rest of
the domain leaves it at the edge after the receiver has taken the transfer that follows the reset (RR-1). That
form was given to a reviewer with the requirements, the fault and the changed RTL before layout. With a probe
simulation outside the project the reviewer showed RR-2: a domain whose clock is idle, stopped or lost when its
reset ends finds the ring's copy from that time with a newer write pending behind it, and left reset with the
stale words. With clk_orx started 2 us after the writes that follow ``por_n``, words 0 to 34 of pair A's 160
observation words were written unconjugated (41 on b962597). 06a6686 passes each transfer's pending flag to the
receiver through a ``txiq_sync``, and the receiver marks only a transfer with no newer write waiting as taken.

A second probe run on 06a6686 (1,369 random-phase cases and the reviewer's 13 scenarios) found no stale word or
lane edge in the three failing scenarios and no domain left in reset, and gave the figures that the interface
chapter now states: the request rises at the ring's fourth edge after ``por_n`` or its second after the bit
clears, and ``rst_n`` rises at the fourth edge of the domain's clock after the request; with the clock stopped or
lost then, at the 22nd to 24th edge of the restarted clock, or the 61st to 80th when a newer write waits. In one
case a write that reached the ring 21.7 ns before clk_core took a transfer arrived with the next transfer, within
the pending flag's synchronizer delay, as any write during a transfer does. The probe is a zero-delay simulation;
it covers no metastability and no netlist. The bench covers RR-1 only; RR-2 rests on the probe.

Clock insertion of run AA
-------------------------

Run AA measured clk_core at 3.565 ns and clk_tx at 3.521 ns at ss, and the clock round's second round had
predicted clk_core at 2.89 to 3.18 ns and measured 3.11 to 4.22 ns. ``scripts/clock_stages.tcl`` on run AA's
database with sign-off's extraction:

.. code-block:: text

   stage (ns at ss)            clk_core latest   clk_tx latest
   port                        0.031             0.029
   pin buffer and wire         0.401             0.446
   root mux                    0.414             0.410
   root gate                   0.493             0.655   (output slew 0.46 ns on clk_tx)
   delay buffer                0.325             -
   tree, four levels           1.901             1.981   (first buffer 0.692 on clk_tx)
   latest register             3.565             3.521

Three causes were found:

- clk_tx's root gate, an sdlclkp_4, drove its loads 144 and 209 um away. The round's first move bypassed the
  macro branch's first buffer and put a buffer 421 um away on the gate, whose output slew at ss was then 0.46 ns,
  and the register tree's first buffer took 0.69 ns behind it. The round's prediction subtracts the bypassed
  buffer's delay from the moved sinks and leaves the rest unchanged; it does not model the load that a move hands
  to the driver above, which slows every other branch of that driver. clk_tx's latest register went from 3.44 to
  3.53 ns where 3.24 ns was predicted, and the second round's many moves of large subtrees on clk_core failed the
  same way.
- clk_core's register tree kept a delay buffer of 0.32 ns. The tree step's chain trim rounds each chain to the
  nearest buffer of the domain's target, which the estimator's FIFO gate group set (3.419 ns at the placement
  estimate, 3.194 ns natural for the register tree), and the register tree ended 0.11 ns over the target.
- Moving the FIFO gate onto the root gate's output, tried on run AA's placed database, made it worse: the gate
  then drove the 500 um wire to its tree itself (3.37 ns for the group, root gate 0.09 ns slower). It was
  dropped.

The tree step now places every buffer on a root gate's output beside the gate, trims each chain to at most 0.05
ns over the target, and keeps a chain's first buffer on a root gate when the chain's loads lie over 150 um away
(without that rule a trial removed clk_orx's whole macro chain and its registers came 0.49 ns later). The clock
round makes no move that puts a load over 150 um from a root mux or a clock gate. Trial on run AA's placed
database, placement estimate after the tree step: clk_core's register mean 3.53 to 3.23 ns, clk_tx's 3.43 to
3.25 ns.

Layout
------

Run AB is ``make final`` on a clone of 06a6686 at ``/work/rel14`` (build folder under ``/var/cache``, HOME
empty, 8 threads), whose synthesis and every later stage were built from that commit; the ECO round was then
built again at 32ac46c and a8d5654 (below). The tree step: root-gate loads moved 59 to 291 um to their gates,
targets clk_core 3.171, clk_tx 3.033, clk_orx 2.405 ns, register means 3.276, 3.216, 2.669 ns (run AA: 3.515,
3.422, 2.730 ns), shift-mode means 4.10 to 4.20 ns (run AA 4.40 to 4.46 ns). Detailed routing ended with no
marker.

The clock round (kit-rule slow extraction, latest sink / spread of the late arrivals, ns):

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Database measured
     - clk_core
     - clk_tx
     - clk_orx
     - shift
     - Moves made
   * - router's
     - 3.389 / 0.794
     - 3.439 / 0.513
     - 2.960 / 0.725
     - 4.487 / 0.832
     - 7, 5 buffers removed
   * - after round 1 (kept)
     - 3.230 / 0.632
     - 3.242 / 0.244
     - 2.961 / 0.723
     - 4.452 / 0.791
     - none left

Round 1 predicted clk_core 3.220, clk_tx 3.169 and shift 4.449 ns, and measured 3.230, 3.242 and 4.452 ns.

``make clock-skew`` on that database failed the skew limit in func mode at ss for clk_core (0.633 ns) and clk_orx
(0.721 ns), with every insertion delay within 3.5 ns: two aligner registers that the tree builder hung on
level-4 branch nets of clk_core came 0.63 ns before the FIFO's registers, and clk_orx's capture macros and its
island, whose delay chains the trim had shortened, came 0.72 and 0.56 ns before the writer's registers. The clock
round only moves the latest sinks up. The ECO round (32ac46c) now gives each sink that lies more than 0.5 ns
before the latest sink of its clock a clkbuf_16 stage: six pads, two for the aligner registers, one for each
capture macro and one for each of the two island leaves of clk_orx.

Its sign-off slack check then failed hold in shift mode at ff by 0.013 ns on 17 input paths (``tx_in_data[43]``
to ``u_lane1/history_q[19]``), because the flow's SDC gives clk_scan's delays to the scan ports only. The ECO
round (a8d5654) adds the shift-mode delays of the functional inputs before its hold repair, which inserted 47
hold buffers. Its setup repair also reports 15 endpoints at -3.0 ns that exist only in that session: the
functional bound ``set_max_delay 12.658`` from ``stop_req_core`` also applies to the added 10 ns clk_scan input
delay. It resized 31 cells on those paths and stopped (RSZ-0062); sign-off's modes have no such path.

Sign-off (run AB)
-----------------

``make signoff`` at 42ee877 in run AB's clone, after ``signoff run --only
slack,power,routing,size,constrained,placement,exceptions --record`` had renewed the layout's rows of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL txiq (not signed off): 28 passed; failed: mutants, electrical
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst u_weight_ram/u_macro/din0[0] 0.9878 ns (at most 0.75)
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
         survivor 19 (all): rtl/txiq_config_receiver.sv:41: u_sequencer.u_config_receiver.taken_q is never reset
   PASS  record       32 of 32 items passed

The other checks passed: crossings 23 of 23, bench 19 of 19, gatesim 24 of 24, coverage, equivalence, rtl, slack
42 of 42, clocks, drc, lvs, antenna, ir, power (66.3 mW, estimate), goals. The own scripts: scan shift (nine chains,
4,827 registers), four-state, utilization (46.7% and 49.0%), idle power (3.1% at tt) and VIEWS PASS, each with its
failing case; ``make clock-skew``:

.. code-block:: text

   PASS func ss_100C_1v60 clk_core: skew 0.355 ns (limit 0.6), insertion 3.236 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_orx: skew 0.540 ns (limit 0.6), insertion 2.961 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_ring: skew 0.120 ns (limit 0.6), insertion 2.085 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_tx: skew 0.244 ns (limit 0.6), insertion 3.241 ns (limit 3.5)
   FAIL shift ss_100C_1v60 clk_scan: skew 0.540 ns (limit 0.6), insertion 4.450 ns (limit 3.5)
   PASS shift ff_n40C_1v95 clk_scan: skew 0.206 ns (limit 0.6), insertion 1.645 ns (limit 3.5)

.. list-table:: clock figures at ss, kit-rule extraction (insertion / skew, ns)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode, clock
     - run X (release 1.2)
     - run AA (release 1.3)
     - run AB (release 1.4)
     - limit
   * - func clk_core
     - 3.285 / 0.219
     - 3.565 / 0.564
     - 3.236 / 0.355
     - 3.5 / 0.6
   * - func clk_tx
     - 3.465 / 0.770
     - 3.521 / 0.485
     - 3.241 / 0.244
     - 3.5 / 0.6
   * - func clk_orx
     - 2.758 / 0.313
     - 2.746 / 0.307
     - 2.961 / 0.540
     - 3.5 / 0.6
   * - func clk_ring
     - 2.018 / 0.093
     - 2.538 / 0.278
     - 2.085 / 0.120
     - 3.5 / 0.6
   * - shift
     - 4.539 / 0.770
     - 4.649 / 0.603
     - 4.450 / 0.540
     - 3.5 / 0.6

clk_orx's skew is larger than in runs X and AA, within the limit: its capture macros and island were padded to
0.54 ns before the writer's registers. Worst slack per clock on run AB's database (``scripts/worst_paths.tcl``,
kit-rule extraction): setup at ss clk_core +0.028, clk_tx +3.355, clk_orx +6.139, clk_ring +51.78 ns; hold at ff
clk_core +0.073, clk_tx +0.060, clk_orx +0.089, clk_ring +0.192 ns; shift mode setup +14.44 ns at ss, hold +0.269
ns at ss and +0.063 ns at ff; recovery +5.640 (ss) and +9.824 ns (ff), removal +0.202 (ss) and +0.084 ns (ff).

Not done in this run: the electrical miss was not mended, sign-off's mutants with the check of 1e8c186 had not
ended when this record was written, ``--release`` was not run, and CI on a clean clone of 1e8c186 was not run. CI on
a clean clone of a8d5cd4 gave "ci: 5 of 6 steps passed, failed: mutants" (the same survivor).

Run AC
------

Run AC is run AB's routed database through the ECO round of 1bcb80c, which gives a slew-violating net of more than
40 loads a repeater for each group of up to 40 neighbouring loads (five buf_8 cells on ``weight_din[0]`` in place of
one). ``signoff run --only slack,power,routing,size,constrained,placement,exceptions --record`` renewed the layout's
rows of ``runs/signoff.csv`` from it, and ``make signoff`` at 1bcb80c in the same clone then gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       32 of 32 items passed
   SIGNOFF PASS txiq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's worst setup is +0.0296 ns and its worst hold +0.0304 ns, power 66.3 mW (estimate). ``.ci/run`` on a
clean clone of cd24b25 with an empty HOME: "ci: 6 of 6 steps passed" in 55 minutes.
