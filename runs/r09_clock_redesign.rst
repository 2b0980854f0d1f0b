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
