Run L: the cell-count RTL to GDS and the whole sign-off
======================================================

Run L took the RTL of commit f9c08f1 (carry-save lanes, single-add aligner sums, the adder map under
``-noabc``) through the flow of that commit on 8 threads: synthesis in 2 minutes, placement in 16, the tree and
its repair in 6, global routing and repair in 17, detailed routing with antenna repair in 89, the final stage in
5 and the GDS merge in under a minute. Synthesis gave 49,950 cells.

Global routing had no overflow once both reference macros had their top edges on the 6.9 um line (at 0.8 um
above it, 35 edges overflowed). Repair after global routing left setup at +0.002 ns and hold at +0.057 ns.
Detailed routing went from 22,527 violations in the first iteration to none; the antenna rounds ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22527.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

``signoff run signoff/txiq.toml -D build=flow_l`` ran once on run L's netlist, database and GDS, in both modes at
ss, tt and ff, with 10 cores, in 46 minutes. The configuration and bench were those of commit ef9d8ec. Its verdict
was SIGNOFF FAIL: 21 checks passed, and the failures of gatesim, rtl and antenna were pending rows with nothing
left under them. ``record`` failed because runs/signoff.csv held run F's figures.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figure or cause
   * - gatesim
     - pass
     - the bench passes on the synthesised and the final netlist from three random starts and from all ones
   * - rtl, equiv, structure
     - pass
     - every register's next state, clock and reset proved equal to the RTL (scan_en = test_mode = 0)
   * - antenna, routing, drc, lvs
     - pass
     - no antenna net, no router marker, 236 KLayout rules clean, LVS clean with the SRAMs as black boxes
   * - coverage
     - pass
     - 96.7% of lines, 95.8% of branches
   * - mutants
     - open
     - 18 of 30 over all modules (bar 26), 14 of 20 in control logic (bar 14)
   * - bench
     - open
     - no run toggles clk_scan
   * - slack
     - open
     - shift-mode hold at scan_out[8] (-0.474 ns at ss) and scan_in[6] (-0.142 ns at ss); func met
   * - clocks
     - open
     - shift-mode port registers 2.14 ns from the mean at ss (limit 1.2); clock-pin slew met
   * - electrical
     - open
     - 284 pins over 0.75 ns at ss, worst 3.41 ns in ``u_estimator/u_reciprocal/u_refined``
   * - power, ir
     - pass
     - 66.7 mW at tt over the workload, 30.6 mW of it in the SRAMs (estimate); IR drop 0.21%

Worst slack per clock in func mode, from the sign-off timing reports:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Clock
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - clk_core
     - +0.246
     - +0.052
   * - clk_tx
     - +3.454
     - +0.009
   * - clk_orx
     - +6.251
     - +0.114
   * - clk_ring
     - +52.30
     - +0.198

Die 2,416 x 1,744 um (4.21 mm2), core 2,407 x 1,722 um, 49.0% utilization, 56,129 placed cells.

Diagnosis
---------

The slew misses sit on nets that constants drive. In the reciprocal, the multiplier takes ``{2'b00, seed}`` as
its B operand. Synthesis keeps each unit's module, so the constant bits stayed ports of the multiplier and its
Booth recoding was built for them. After the hierarchy was flattened in the database, an xor2_1 with one input
tied high drove 20 loads. No timing path passes a net whose value is fixed, so repair_design left it:

.. code-block:: text

   report_checks -through [get_pins u_estimator/u_reciprocal/u_refined/_0749_/X]
   No paths found.
   A-net pin u_estimator/u_reciprocal/u_refined/_0740__221/HI output

``SYNTH_OPT_HIER = 1`` propagates the constants into the kept modules: the multiplier of ``u_refined`` went from
905 to 664 cells and the design from 49,950 to 49,163.

The shift-mode misses come from the domains' trees below the root muxes. In shift mode clk_scan reaches all four
trees, whose insertion delays at ss were 4.5 (clk_core), 4.1 (clk_tx), 3.3 (clk_orx) and 2.1 ns (clk_ring), so the
ring chain's last register launched scan_out[8] early against the common port budget. The post-tree step now adds
delay cells on each faster domain's clk_scan mux input; on run L's tree this brought the four shift-mode means
to within 0.13 ns of each other.

Own checks on run L
-------------------

Scan shift passed on all nine chains (4,810 registers: 345 x 4, 1,003, 1,004, 1,003, 114, 306) and failed on a
tied scan input and on a chain one register short. Four-state reset passed and failed with lb_phase's reset removed. Skew and
insertion at ss, extracted, func mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Clock
     - Insertion (ns)
     - Skew (ns)
     - Result
   * - clk_core
     - 4.520
     - 0.660
     - fail (3.5, 0.6)
   * - clk_tx
     - 4.076
     - 0.677
     - fail
   * - clk_orx
     - 3.293
     - 0.259
     - pass
   * - clk_ring
     - 2.052
     - 0.035
     - pass

The ECO round was not run on run L.
