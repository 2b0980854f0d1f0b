Runs N and O: the clock distribution redesigned
===============================================

Runs N and O start from run M's placed database (frozen RTL 1fa0a41, the same placement) and rebuild the tree,
global routing and detailed routing with the changed flow. The stage report of run M at ss with its extracted
parasitics (``scripts/clock_stages.tcl``) showed where the insertion delay went:

.. code-block:: text

   clk_core latest register: u_core_control/toggle$_DFFE_PN0P_/CLK
     clk_core_pin_buffer/X          clkbuf_16    0.322   0.111   0.464      867
     u_core_control/u_root_mux/u_cell/X  mux2_4  0.508   0.001   0.973       42
     delaybuf_15_clk_core/X         clkbuf_16    0.276   0.001   1.250       46
     ... eleven more delay buffers of 0.22 ns ...
     clkbuf_2_3__f_core_clk_free_regs/X  clkbuf_16  0.325  0.005  4.583       93
   clk_core latest gated register: u_estimator/u_mac/scaled_re_q[33]$_DFF_P_/CLK
     u_core_control/u_root_mux/u_cell/X  mux2_4  0.508   0.001   0.973       16
     clkbuf_0_core_clk_free/X       clkbuf_16    0.266   0.001   1.240       15
     clkbuf_1_0__f_core_clk_free/X  clkbuf_16    0.202   0.000   1.442        6
     u_core_control/g_gated.u_root_gate/u_cell/GCLK  sdlclkp_4  0.461  0.003  1.906  29
     delaybuf_13_clk_core/X         clkbuf_16    0.312   0.001   2.219       34
     delaybuf_14_clk_core/X         clkbuf_16    0.229   0.001   2.448       40
     clkbuf_regs_1_clk_core/X       clkbuf_16    0.216   0.000   2.664        6
     ... four levels of clkbuf_16 ...                        4.475
   clk_scan latest register (shift): input88/X buf_4 0.181, place10350/X buf_4 0.654, place10349/X buf_4 0.810,
     the tree builder's two clkbuf_16, then the mux at 3.105 ns

The causes, each with its fix in the flow of this record:

- Two tree buffers stood between each root mux and its gate (0.47 ns). The gate now takes the mux output
  directly (``flow/clock_balance.tcl``).
- The mux2_4 took 0.42 to 0.51 ns behind the pin wire. The roots are mux2_8 (``flow/clock_roots.tcl``); at global
  routing clk_core's mux took 0.36 ns.
- Placement had buffered clk_scan's port and wire with buf_4 cells, 1.7 ns before the trunk. They are removed
  before the tree and a clkbuf_16 drives the pin.
- The tree builder padded the island, the macros and the register tree with delay chains towards its estimate
  of the slowest branch, and overshot. The slowest natural branch of clk_core was the estimator's FIFO gate, which
  the tree builder had hung two levels down on the macro tree, so the whole register tree carried 0.54 ns of
  padding. In run O the unit gate takes its clock from the first buffer below the root gate, the register trees'
  root buffers count as delay elements, and every chain is trimmed after the leaf moves and slew splits to the
  latest group mean less its delay buffers.
- The slew split had put one buffer between two macro clock pins 585 um apart. Macro pins now get a buffer each.
- Antenna repair had loaded the state SRAM's address nets with 68 to 74 diodes each (a 0.06 um2 gate at the end
  of a long met4 wire), which is why the nets had 70 loads and why the slew repair, which runs before the antenna
  repair, never saw them. The 180 SRAM inputs with a driver over 100 um away now get a buf_8 at the pin
  (``flow/macro_pin_buffers.tcl``).

Tree step, placement estimate at ss (``make clock-skew`` on 4_cts.odb)
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Domain
     - run M, extracted (final)
     - run N, tree step
     - run O, tree step
   * - clk_core insertion, skew
     - 4.65, 0.84
     - 4.188, 0.577
     - 3.939, 0.567 (gated registers 3.552)
   * - clk_tx insertion, skew
     - 4.05, 0.74
     - 3.928, 0.518
     - 3.512, 0.310
   * - clk_orx insertion, skew
     - 3.41, 0.39
     - 3.121, 0.300
     - 2.915, 0.300
   * - clk_ring insertion, skew
     - 2.07, 0.06
     - 2.193, 0.051
     - 2.193, 0.051
   * - clk_scan (shift) insertion, skew
     - 6.64, 1.06
     - 5.117, 0.715
     - 4.868, 0.674

The chain trim of run O removed 12 delay buffers on clk_core (target 3.391 ns), 10 on clk_tx (3.241 ns), 7 on
clk_orx (2.566 ns), and the register-tree root buffers of clk_tx and clk_orx. The remaining late sinks in run O are
macro clock pins (clk_core 3.94 ns at ``u_obs_ram0`` clk1 against 3.55 ns at the latest register).

Global routing
--------------

Run N showed that the slew repair of the global-route step comes before the antenna repair: at global routing 22
pins stood at 0.79 to 0.85 ns against 0.75, each on a net with up to eight diodes. Three attempts to repair slew
after the diodes failed:

- ``repair_design`` after the antenna repair, with the global route's parasitics, stopped with EST-0104
  (inconsistent parasitics state), both inside and outside an incremental route (runs N and O).
- With the placement estimate instead, the incremental route after ``repair_design`` crashed (segmentation
  fault, a test session on run O's tree).
- A slew margin of 50% for the step's own repair, set in the pre-route hook, made no progress for 15 minutes at
  20,000 of 59,000 nets and was stopped.

The final run O therefore routes with run M's settings at this step, and the remaining slew misses are left to the
figures below.

Run O to GDS
------------

With run M's settings at global routing (and the SRAM pin buffers), global routing had no overflow; setup at
the global route's estimate was -0.22 ns and 13 pins stood over 0.75 ns. Detailed routing went from 9,805
violations to none in 48 minutes on 8 threads, and its antenna rounds left no net. The tree step ran in two
sessions: the tree of run N's step (the same scripts before the hook) was saved, and the hook of this record ran
on it.

Stage delays at ss with sign-off's ss extraction (``scripts/clock_stages.tcl``), latest gated register:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - clk_core, run M
     - clk_core, run O
     - clk_tx, run M
     - clk_tx, run O
   * - port and pin buffer, with the wire to the root
     - 0.464
     - 0.438
     - 0.452
     - 0.455
   * - root mux
     - 0.508 (mux2_4)
     - 0.409 (mux2_8)
     - 0.464
     - 0.403
   * - buffers between mux and gate
     - 0.468
     - none
     - 0.459
     - none
   * - root gate
     - 0.461
     - 0.493
     - 0.523
     - 0.550
   * - delay buffers and register-tree root
     - 0.758
     - 0.324
     - 0.333
     - none
   * - tree levels and leaf
     - 1.811
     - 1.833
     - 1.798
     - 1.901
   * - latest gated register
     - 4.475
     - 3.502
     - 4.034
     - 3.337

The tree below the gate is what remains over the budget (2.0 ns against 1.8 to 1.9 ns of levels and leaf, plus a
delay buffer on clk_core), and the latest sinks are now macro clock pins: clk_core 3.724 ns at ``u_ref_ram1``
clk1 (behind three delay buffers and a 323 um branch) and clk_tx 3.569 ns at ``u_ref_ram1`` clk0. In shift mode
the clk_scan trunk reaches the muxes at 1.56 ns (run M: 2.64 ns behind the buf_4 chain), with 0.63 ns of it from
the pin buffer over 1,062 um to the trunk's root.

Own scripts on run O (``scripts/clock_skew.tcl``, ss):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - sign-off's ss extraction
     - the flow's extraction (``make clock-skew``)
   * - clk_core
     - insertion 3.724, skew 0.441
     - insertion 3.580, skew 0.426
   * - clk_tx
     - 3.569, 0.520
     - 3.330, 0.402
   * - clk_orx
     - 2.741, 0.302
     - 2.685, 0.333
   * - clk_ring
     - 2.048, 0.063
     - 1.971, 0.058
   * - clk_scan (shift)
     - 4.832, 0.675
     - 4.611, 0.658

At ff every domain is within both limits in both modes (clk_scan 1.803 ns, 0.250 ns). Scan shift passes on the
nine chains (4,797 registers), four-state passes, utilization is 46.6% at the start and 48.9% at the end, and the
idle-power ratio is 2.9% at tt; each script's failing case failed as it should.

Ten worst endpoints (``scripts/worst_paths.tcl``, sign-off's extraction), first lines:

.. code-block:: text

   func ss clk_core setup  u_estimator/u_mac/re_sum_q[17]$_DFF_P_/D     15.106   15.009    0.097 (MET)
   func ss clk_tx setup    u_lane1/product_im_sum_q[12]$_DFF_P_/D        18.536   15.842    2.694 (MET)
   func ss clk_orx setup   u_obs_writer/orx_valid_q$_DFF_PN0_/D          17.463   11.326    6.137 (MET)
   func ss clk_ring setup  u_ring/settle_q[10]$_DFFE_PN0P_/D             98.200   46.518   51.682 (MET)
   func ff clk_core hold   u_estimator/pending_q[0]$_DFFE_PP_/SCD         1.188    1.277    0.090 (MET)
   func ff clk_tx hold     u_lane2/history_q[18]$_DFF_PN0_/D              1.180    1.212    0.032 (MET)
   func ff clk_orx hold    u_orx_control/gate_resumed$_DFF_PN0_/SCD       0.930    1.077    0.147 (MET)
   func ff clk_ring hold   u_ring_control/g_free.u_reset_sync/u_sync/q$_DFF_PN0_/D  0.686  0.878  0.192 (MET)
   shift ss clk_scan hold  u_lane2/history_q[10]$_DFF_PN0_/D              4.153    4.333    0.180 (MET)
   shift ff clk_scan hold  u_lane2/history_q[18]$_DFF_PN0_/D              1.592    1.610    0.017 (MET)

The ten clk_core setup endpoints at ss are all in the multiply-accumulate unit's sums (+0.097 to about +0.2 ns).
Sign-off, with the port budgets that follow the tree, reads hold at ff at +0.012 ns on ``tx_in_data[66]``.

ECO round
---------

The ECO round ran on run O's router database: the first attempt crashed the timer (signal 11) when the flow's SDC
was read on top of the router's; the second stopped in detailed routing at a moved leaf buffer (DRT-0073). The
third split no clock leaf (limit 0.26 ns at ss), upsized two drivers (``u_estimator/place6698`` buf_2 to buf_4 at
0.842 ns, ``u_estimator/place6404`` buf_4 to buf_8 at 0.774 ns), found no setup miss and added 14 hold buffers
(endpoints below the 0.05 ns margin, none negative), 16 cells and 50 nets in all. Its detailed route stopped at
``u_aligner/c_im_q[9]`` RESET_B without an access point (DRT-1231), routed that cell's nets again and ended with 41
router markers after 64 iterations, while antennas were clean. The final stage therefore reads the router's
database, and the 14 slew pins stay open.

Sign-off
--------

``signoff run signoff/txiq.toml -D build=flow_o --record`` with the configuration and pending list of commit
9ace0d9 took 38 minutes on 8 cores:

.. code-block:: text

   SIGNOFF OPEN txiq (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 14 pins over; worst u_estimator/_07661_/B 0.9057 ns (at most 0.75)
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed   (clock-pin slew at tt 147.64 ps, at most 150)
   PASS  antenna, routing, drc, lvs, rtl, equiv, gatesim, bench, coverage, mutants, power, ir, goals

An earlier run on the same database with the pending list of run M (rows for slack, clocks and antenna) failed
only on those rows, which then had nothing under them. ``runs/signoff.csv`` holds the figures of the recorded run.
