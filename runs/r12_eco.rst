Runs V and W: release 1.1 from a clean clone, and the functional ECO of the stop controller
===========================================================================================

Run V
-----

Run V is ``make signoff`` on a clean clone of 792c15b (release 1.1) with an empty build folder and an empty HOME,
nothing seeded, on 8 threads. It rebuilt synthesis to GDS, the clock round, the ECO round, sign-off, the own
scripts and the views. Sign-off gave SIGNOFF PASS with 30 checks, the record against ``runs/signoff.csv`` included,
and every figure equal to run U's (setup +0.12435 ns, hold +0.003656 ns, 65.829 mW, 4.2008e+06 um2, 49,157 cells
after synthesis, 43,679 clk_core cycles in the stop run, 13 stops that met a transfer).

The own scripts gave run U's results: scan shift PASS (nine chains, 4,797 registers), four-state PASS, utilization
46.6% at the start and 49.0% final, idle power 2.9% of the workload at tt (3.9% at ss), VIEWS PASS, each failing
case failing as meant, and ``make clock-skew`` failing only in shift mode at ss:

.. code-block:: text

   PASS func ss_100C_1v60 clk_core: skew 0.227 ns (limit 0.6), insertion 3.288 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_tx: skew 0.417 ns (limit 0.6), insertion 3.337 ns (limit 3.5)
   FAIL shift ss_100C_1v60 clk_scan: skew 0.424 ns (limit 0.6), insertion 4.431 ns (limit 3.5)
   PASS shift ff_n40C_1v95 clk_scan: skew 0.172 ns (limit 0.6), insertion 1.641 ns (limit 3.5)

``make signoff`` therefore exited non-zero, and ``--release`` was not run. Run V took 152 minutes on 8 threads,
beside the ECO's trials and a CI run on the same machine.

The shift-mode budget, from run V's stage report (``scripts/clock_stages.tcl``, shift mode at ss, kit-rule
extraction), for the latest sink (``u_ref_ram1``'s clock pin, on clk_tx's tree):

.. code-block:: text

   port and pin buffer                          0.611 ns
   trunk, two clkbuf_16 levels                  0.941 ns   (pin buffer to the muxes' A1 inputs, 1.06 mm first hop)
   root mux (mux2_8)                            0.392 ns   -> 1.945 ns at the mux output
   root gate, delay buffer, two tree levels     2.486 ns   (the functional tree below the mux)
   latest sink                                  4.431 ns   against 3.5 ns

The tree below the mux is the functional one and takes 2.49 ns for this sink, which leaves 1.01 ns from the
clk_scan pin to the mux output. The port, the pin buffer and the mux alone take 0.93 ns with short wires, and the
clk_scan pin on the north edge lies 1.19 mm (clk_tx's mux) to 1.69 mm (clk_orx's) from the muxes, so a single stage
that drives the four muxes over about 2.5 mm of wire would need its wire and its extra load to cost under 0.1 ns.
No placement of the pin and muxes reaches that while the muxes sit at the centres of their domains, which the
functional insertion needs; the limit stays open.


The stop controller fault
-------------------------

The bench's ``stop_restart`` run on the frozen RTL, built as sign-off builds it (Verilator, the kit's SRAM models),
with seeds 1 to 200: seeds 23, 31, 77, 166 and 186 fail, each with output samples lost on clk_tx (``tx_out_valid 0
at edge N, input at edge N-3 had valid 1``), and the other 195 pass. In seed 23 a clk_tx stop of about 64 ns,
shorter than the monitor's detection time, is restarted with a 0.4 ns first pulse. The pulse and the next edge
toggle the clk_tx monitor flip-flop twice within one clk_core cycle, so clk_core sees no change for eight cycles
and declares clk_tx lost just after the restart, when ``stop_ack_tx`` has already fallen at the third edge after
``stop_req_tx``. The lost clock closes the running domain's root gate for about 21 edges.

The ECO (specification, "Functional ECO: stop controller") reloads the settle count while the domain is stopped and
its synchronized request is high, so the acknowledge falls at the 19th edge after the request's fall. With the
patched RTL and bench:

.. code-block:: text

   stop_restart, seeds 1 to 200        200 pass, 0 fail; stop run at most 47,238 clk_core cycles (mean 45,228)
   frozen RTL, same bench and seeds    195 pass, 5 fail (23, 31, 77, 166, 186)
   the twelve sign-off runs            all pass; stop_restart +seed=23: 46,361 cycles, 14 stops met a transfer
                                       (clk_core 4, clk_tx 6, clk_orx 4)
   frozen bench on the patched RTL     reset_offsets and config_offsets fail (13 errors each): the acknowledge
                                       falls at the 19th edge, which the frozen bench places at the third

A mutant of the patch that reloads the count on the synchronized request alone, without the stopped flag, failed
``stop_restart`` with seeds 3 and 23 (``stop_ack of clk_core did not go to 1 within 60000 ns``): the reload holds
the gate shut and the domain never reaches its safe point.

The layout ECO
--------------

``eco/monitor.tcl`` edits the frozen ``6_final.odb``. A trial on run U's database, with the five new cells of each
island fed straight from the stopped flag's net, routed clean, and its sign-off passed every check but electrical
and record: the stopped flag of clk_core, driven by an sdfrtp_1 whose net also runs to the ``stop_ack_core`` port
and the scan chain, went from 0.521 to 0.824 ns of slew at ss after rerouting, against the SDC's 0.75 ns (10 pins).
The script now puts one buf_1 beside each stopped flag's flip-flop to feed the new cells, and that trial passed
electrical (19 of 19 items). Its first netlist named the buffer and its net alike, which the equivalence and frozen
checks could not read; the net is now ``eco_stopped_<domain>_q``.

Run W
-----

Run W is the ECO on run V's build: a checkout of 995379a whose flow folder is a copy of run V's, with an empty
HOME, brought to d04aeb6 (which adds the ECO's views to ``make signoff-eco``) before its sign-off. The content
stamps of the frozen stages matched, so nothing of the frozen design was built again; ``make eco-src eco-synth
eco-layout`` patched the copy of the RTL and bench, synthesized the patched RTL (49,159 cells), ran
``eco/monitor.tcl`` (18 cells added, 39 nets routed again, no router marker after detailed routing), repaired one
antenna net with one diode in one round and wrote the final report and GDS. ``signoff run signoff/txiq_eco.toml
--record`` then gave SIGNOFF PASS with 30 checks and wrote the ECO's rows of ``runs/signoff.csv``, and ``make
signoff-eco`` gave SIGNOFF PASS with 31 checks, the record included:

.. code-block:: text

   frozen     ports, pins, outline, clock_tree and placement: 0 changes
   goals      cells_added 18 (at most 23), cells_removed 0, cells_moved 0; nets_rerouted 65 (not bounded)
   equiv      6 of 6 items against the patched RTL's synthesis; rtl 6 of 6 against the patched RTL
   bench      19 of 19 at RTL, gatesim 24 of 24 on both netlists, stop_restart +seed=23: 46,361 clk_core cycles,
              5 transfers, 14 stops met a transfer (clk_core 4, clk_tx 6, clk_orx 4)
   slack      42 of 42: setup +0.124 ns (func, ss), hold +0.0036 ns (shift, ff, tx_in_data[34] to
              u_lane1/history_q[10], as in the frozen design)
   electrical 19 of 19; antenna, routing, drc, lvs, grid, ir (0.21%), power 65.83 mW (estimate)

``scripts/worst_paths.tcl`` on the ECO's database with its sign-off parasitics gives the frozen design's worst
paths per clock: setup at ss clk_core +0.124, clk_tx +2.743, clk_orx +6.135, clk_ring +51.69 ns; hold at ff between
registers clk_core +0.099 (SRAM data pin, estimate), clk_tx +0.062, clk_orx +0.140, clk_ring +0.192 ns. The scan shift (nine chains, 4,797 registers) and four-state checks passed on the ECO's netlist, and its views
passed their check (VIEWS PASS) with a LEF abstract equal to run V's and the mean clock arrivals of run V (clk_core
2.983, clk_tx 2.963, clk_orx 2.403 ns at ss). ``make signoff-eco`` exited 0. The clock tree is frozen, which the
[frozen] check confirms, so ``make clock-skew`` was not run on the ECO's database and the release's shift-mode
insertion delay of 4.431 ns at ss stands for it.

The frozen design's configuration now takes its shared settings from ``signoff/txiq_common.toml``, which the
ECO's configuration includes too. ``signoff run signoff/txiq.toml`` in that form, on run V's database from the
checkout of 93ae525, gave SIGNOFF PASS with 30 checks, the record included, as run V did.

CI
--

``.ci/run`` on a clean clone of d04aeb6 with an empty HOME, beside run W: "ci: 7 of 7 steps passed" in 25
minutes, the ECO's bench (``signoff run signoff/txiq_eco.toml --only lock,design,bench``) included. On a clean clone
of 93ae525, beside the sign-off run above: "ci: 7 of 7 steps passed" in 30 minutes.

Not checked
-----------

No stop of clk_core was aimed at the window in which clk_ring can still declare it lost after its acknowledge
fell (design review EC-5). ``make signoff-eco`` was not run from an empty build folder: run W reused run V's flow
build through the content stamps. ``--release`` was run for neither configuration.

