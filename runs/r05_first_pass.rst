First pass to GDS and the whole sign-off
========================================

Run F took the RTL of run E and the flow of commit 47061ca from the floorplan to GDS on 8 threads: placement in
25 minutes, the tree and its repair in 6, global routing with antenna repair in 21, detailed routing in 115
(of which the five antenna rounds took about 60), the final stage in 6 and the GDS merge in 1. The synthesis of
run E was reused, since neither the RTL nor the synthesis settings had changed.

Global routing had no overflow on met1 to met4 (usage 33%, 26%, 25% and 9%). Repair after global routing left
setup at -0.089 ns on three endpoints of the estimator's accumulate register (``u_estimator/u_mac/total_im``).
Detailed routing went from 40,726 violations in the first iteration to none in the tenth, then repaired antennas
five times, leaving one net:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40726.
   [INFO DRT-0199]   Number of violations = 3119.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.

The flow's final report, at its slow and fast corners with extracted parasitics, shows no negative setup slack
(worst +0.08 ns). The design area is 2,141,394 um2, 49% of the core, with 97,553 instances.

Sign-off
--------

``signoff run signoff/txiq.toml`` ran once on run F's netlist, database and GDS, in both modes at ss, tt and ff,
with 10 cores, in 49 minutes. Its verdict was SIGNOFF FAIL. Checks that failed only because a pending row had no failure left under it are counted as passed
here, and those rows are gone.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size
     - pass
     -
   * - bench
     - open
     - no run toggles clk_scan
   * - coverage
     - pass
     - 96.7% of lines, 95.1% of branches
   * - mutants
     - fail
     - 18 of 30 caught over all modules (bar 26)
   * - gatesim
     - open
     - 6 of 24 items pass; from random starts the estimator's sets differ from the loop's on both netlists
   * - equiv, structure
     - pass
     - compared with scan_en = test_mode = 0
   * - rtl
     - open
     - 210 registers of ``u_estimator.fifo_q`` matched under other names after synthesis
   * - crossings
     - open
     - 1,074 crossings had no scheme; after ``signoff/txiq_crossings.toml`` all pass
   * - placement, macros, grid, routing, corners, parasitics
     - pass
     -
   * - drc, lvs
     - pass
     - the kit's KLayout deck, 236 rules; the SRAMs are black boxes to both, and density was not checked
   * - electrical
     - open
     - slew above the SDC's 0.75 ns on 252 pins at ss, worst 2.78 ns inside the reciprocal's estimate stage
   * - antenna
     - open
     - one net, ``u_obs_ram0`` addr1[2] on met4
   * - power, ir
     - error
     - the workload was named ``test=workload``, not the run's name
   * - slack
     - open
     - 36 of 42 items pass; hold in shift mode misses at ``scan_out[8]`` (-0.81 ns at ss) and ``scan_in[5]``
       (-0.24 ns). Setup (clk_core +0.486 ns at ss), hold in func (+0.007 ns at ff), recovery and removal pass
       in both modes at every corner
   * - clocks
     - open
     - clock-pin slew 243 ps at tt (limit 150); shift-mode port registers 2.34 ns from the mean (limit 1.2)
   * - constrained, sdc, exceptions
     - pass
     -

The project's own scripts on the same database: the scan shift passes through all nine chains (4,498 registers),
the four-state reset simulation passes, and utilization is 46.6% at the floorplan and 49.1% routed. The skew
and insertion script reads, at ss with the final SPEF: clk_core 4.91 ns and 0.70 ns, clk_tx 4.15 and 0.67,
clk_orx 3.51 and 0.26, clk_ring 2.08 and 0.04; in shift mode 6.75 ns and 3.07 ns. At ff every domain is within
both limits. The idle-power ratio was not judged, because the bench's idle run keeps the estimator busy.

ECO round
---------

``flow/eco.tcl`` was run on a copy of run F's routed database. It put three delay cells on the clk_scan input
of the tx mux, four on orx and three on ring, which brought the four shift-mode means to 3.85 to 3.96 ns as it
read them, repaired setup and hold on the extracted parasitics (65 new or resized cells), and rerouted 122 nets.
Its detailed route then stopped:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1773.75, 482.8) end=(1774.22, 484.5), layer met4 on net u_weight_ram/delaynet_0_clk_core

The incremental global route leaves segments that the detailed router reads as diagonal wires on nets that the
round did not touch. The means that the round read also differ from the skew script's (6.75 ns at ss): the ECO
session has both of the flow's corners loaded, and its arrivals are not those of the slow corner alone. The
final stage therefore reads the router's database, and the shift-mode latency and the shift hold misses stay
open.
