Shift-mode insertion budget, the clk_core stop window, and release 1.2
======================================================================

Shift-mode insertion: stage budget
----------------------------------

Release 1.1 (run V) misses only the shift-mode insertion delay: 4.431 ns at ss against 3.5 ns, with a skew of
0.424 ns. Four earlier attempts (r04, r09, r10, r11) kept the root muxes at the centres of their domains, so
clk_scan paid for a long wire of its own on top of each functional clock's. Two structures that remove that
second wire were budgeted before any flow run:

- Shared entry (A): the pins of clk_core, clk_tx, clk_orx and clk_scan side by side at the north centre, the
  three root muxes at their pins and fed straight from the ports, and a clkbuf_16 after each mux that drives
  the wire to the root gate, which stays at the centre of its domain. Each domain's long wire is then the same
  in both modes. The ring keeps its pin, mux and padded clk_scan trunk.
- One strong stage (B): the clk_scan pin buffer drives the four muxes' clk_scan inputs on one net.

``scripts/clock_entry.tcl`` applies either structure to run V's routed database (connectivity and placement
only), and ``scripts/clock_stages.tcl`` times the result at ss with the placement estimate or with a fresh
global route of the flow's layers and adjustments (``TXIQ_SPEF=global_route``). On run V's unchanged database
the global-route figures fall within 0.09 ns of sign-off's kit-rule extraction for every latest sink:

.. list-table:: latest sinks at ss (ns); release from sign-off's extraction, A and B from global route
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Sink
     - Release, sign-off
     - Release, global route
     - A, global route
     - B, global route
   * - func clk_core register / macro
     - 3.281 / 3.288
     - 3.250 / 3.270
     - 3.378 / 3.391
     - 3.261 / 3.270
   * - func clk_tx register / macro
     - 3.286 / 3.337
     - 3.371 / 3.384
     - 3.356 / 3.364
     - 3.375 / 3.378
   * - func clk_orx register / macro
     - 2.756 / 2.587
     - 2.752 / 2.851
     - 3.087 / 3.160
     - 2.763 / 2.848
   * - func clk_ring register
     - 2.022
     - 2.142
     - 2.142
     - 2.146
   * - shift, latest gated register
     - 4.380
     - 4.434
     - 3.489
     - 3.889
   * - shift, latest macro
     - 4.431
     - 4.442
     - 3.557
     - 3.910
   * - shift, earliest gated register
     - 4.006
     - 4.034
     - 2.903
     - 3.268

Arrival at each root mux output and below it for the latest register of each domain (ns at ss):

.. code-block:: text

   domain, mode     release (sign-off)                 A (global route)
                    mux output  below   latest         mux output  below   latest
   clk_core func    0.850       2.431   3.281          0.330       3.048   3.378
   clk_tx   func    0.851       2.435   3.286          0.332       3.024   3.356
   clk_orx  func    0.652       2.104   2.756          0.326       2.761   3.087
   clk_ring func    0.976       1.046   2.022          1.088       1.054   2.142 (unchanged)
   clk_scan shift   1.945 (tx)  2.435   4.380          0.442       3.047   3.489 (core)

Under A the entry buffer and the long wire move below the mux, so that the arrival below the mux grows by the
same amount in both modes.

Stages of the latest sinks, release (sign-off's extraction) against A (global route):

.. code-block:: text

   clk_tx, func          release                           A
   port                  0.029                             0.038
   pin buffer + wire     0.420 (885 um to the mux)         -
   root mux              0.401                             0.294
   entry buffer + wire   -                                 0.463 (1,112 um to the gate)
   root gate             0.549                             0.636
   tree, four levels     1.886                             1.925
   latest register       3.286                             3.356

   clk_scan, shift       release (u_ref_ram1)              A (u_weight_ram, clk_core's tree)
   port                  0.030                             0.113 (four loads)
   pin buffer + wire     0.581 (1,062 um)                  -
   trunk, two levels     0.941                             -
   root mux              0.393                             0.329
   entry buffer + wire   -                                 0.507 (1,196 um)
   root gate             0.550                             0.603
   tree and delay cells  1.936                             2.005
   latest sink           4.431                             3.557

B keeps the functional trees as they are, and its single stage costs 0.80 ns of driver and wire for 1.24 mm,
after which the core mux takes 0.60 ns with the slow input slew: 3.91 ns. It misses by about 0.4 ns, and a wider
wire lowers only the 0.10 ns of wire delay.

A removes the clk_scan pin stage and trunk, 1.52 ns, and adds an entry buffer of about 0.5 ns and a slower root
gate, so its shift-mode insertion is the functional insertion plus the clk_scan port's heavier load. Its latest
sink at global route is clk_core's macro branch at 3.557 ns, whose four delay cells balance it to the registers,
and its latest register is at 3.489 ns. On the unchanged database the global route reads 0.01 (macro) to 0.05 ns
(registers) later than sign-off's extraction, so A lands at about 3.44 to 3.55 ns. The three entry domains also
spread from 2.90 to 3.56 ns in shift mode, 0.65 ns against the 0.6 ns skew limit, so clk_orx would need padding
on its clk_scan input, and the clock round's shift-mode moves, which may touch only the trunk and the padding,
would have nothing else to take. The functional insertion of clk_core rises to about 3.41 ns and that of clk_orx
by 0.33 ns.

A fresh review of the budget, given only the requirements, the specification's clocking and floorplan sections
and the budget, found that the calibration in either mode puts A over the limit (3.55 ns with the shift-mode
offsets), that the new entry wires leave the north centre over ``u_ref_ram1`` and are not calibrated against
extraction (the release's own 1.15 mm macro branch of clk_tx extracts 0.25 ns slower than the estimate), and
that the move of the clock pins away from their data interfaces costs the chip. The findings that hold are in
the design review ("Shared clock entry review").

Verdict: neither structure fits. A lands at the limit with no margin, and only if the macro branches are
trimmed and clk_orx is padded in shift mode, before the routing error of its three new 1.1 to 1.5 mm wires;
B misses by 0.4 ns. No run of either structure was made, and ``skew-insertion`` stays in ``signoff/pending``
with the release's 4.431 ns. What limits it is the depth of the functional trees: below the root mux, the gate
and four clkbuf_16 levels take 2.4 to 2.5 ns at ss, so clk_scan must reach a mux output within about 1 ns of
its pin, while a port, a buffer and a mux take 0.93 ns with short wires.

The clk_core stop window
------------------------

Design review EC-5 (clk_ring may declare a stopped clk_core lost after ``stop_ack_core`` fell) had been found by
reasoning only. The ECO's bench now runs 30 clk_core stops after the stop and restart run (``+test=stop_restart
+seed=23 +core_window``): lengths spread over 400 to 900 ns from the last edge before the stop to the first after
it, half restarted with a 0.4 ns first pulse, while estimation runs on all four chains and the bench's checks
against the reference model stay on. For each stop the bench applies clk_ring's detection rule to the edge times
and the acknowledge's fall over the 16 positions of the monitor toggle, prints the stops that fall in the window
as ``FIGURE core_stop_window`` and fails when none does.

.. code-block:: text

   run                                             result  stop_restart  window phase  in the window
   stop_restart +seed=23 +core_window (sign-off)   PASS    46,361 cyc.   44,263 cyc.   7 (642 to 795 ns)
   stop_restart +seed=3 +core_window               PASS    42,684        42,447        8 (622 to 833 ns)
   stop_restart +seed=7 +core_window               PASS    46,238        39,128        5 (633 to 755 ns)
   core_stop_window alone, seeds 1 to 20           PASS    -             -             4 to 10 each
   core_stop_window alone, +stop_from_ns=200       FAIL    FIGURE core_stop_window 0, "no clk_core stop of
     +stop_to_ns=400 (a range that misses it)              200 to 400 ns can be declared lost"

Over the 600 stops of seeds 1 to 20, none shorter than 610 ns or longer than 842 ns fell in the window, so the
window is about 0.61 to 0.84 us. A probe build outside the project, which watched the lost indication inside the
design for seeds 1, 2, 3 and 13, saw 18 stops declared lost after ``stop_ack_core`` fell, each one a stop that
the bench had counted, and clk_core's root gate closed for 26 to 35 running edges each time. No coefficient
update was lost, no capture was corrupted and every handshake completed, so EC-5 delays the domain's work, as
the specification says, and needs no change of the ECO. The frozen RTL with the same bench passes as well.
Few of these stops meet a coefficient copy (none in 19 of the 20 seeds), because sets arrive about every
120 us, so no pause after the acknowledge was aimed at a copy.

The window runs are part of the ``stop_restart`` run because sign-off's bench allows twelve runs, all of which
the frozen bench uses.

Release 1.2: runs X and Y
-------------------------

Run X is ``make signoff`` on a clean clone of 8c38f59 (release 1.2) at ``/work/rel12``, with an empty build folder
and an empty HOME, nothing seeded, on 8 threads, beside a CI run for the first 30 minutes; it took 137 minutes.
Run Y is ``make signoff-eco`` in the same clone right after it, 50 minutes. The frozen design's files are those of
release 1.1.

Run X gave SIGNOFF PASS with 30 checks, the record against ``runs/signoff.csv`` included (28 figures within 2%).
Scan shift (nine chains, 4,797 registers), four-state, utilization (46.6% and 49.0%), idle power (2.9% at tt,
3.9% at ss) and the views (VIEWS PASS) passed, each failing case failing as meant. ``make clock-skew`` failed, and
this time in func mode too:

.. code-block:: text

   PASS func ss_100C_1v60 clk_core: skew 0.219 ns (limit 0.6), insertion 3.285 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_orx: skew 0.313 ns (limit 0.6), insertion 2.758 ns (limit 3.5)
   PASS func ss_100C_1v60 clk_ring: skew 0.093 ns (limit 0.6), insertion 2.018 ns (limit 3.5)
   FAIL func ss_100C_1v60 clk_tx: skew 0.770 ns (limit 0.6), insertion 3.465 ns (limit 3.5)
   PASS func ff_n40C_1v95 clk_core: skew 0.090 ns (limit 0.6), insertion 1.215 ns (limit 3.5)
   PASS func ff_n40C_1v95 clk_orx: skew 0.156 ns (limit 0.6), insertion 1.043 ns (limit 3.5)
   PASS func ff_n40C_1v95 clk_ring: skew 0.044 ns (limit 0.6), insertion 0.782 ns (limit 3.5)
   PASS func ff_n40C_1v95 clk_tx: skew 0.282 ns (limit 0.6), insertion 1.262 ns (limit 3.5)
   FAIL shift ss_100C_1v60 clk_scan: skew 0.770 ns (limit 0.6), insertion 4.539 ns (limit 3.5)
   PASS shift ff_n40C_1v95 clk_scan: skew 0.282 ns (limit 0.6), insertion 1.668 ns (limit 3.5)

Runs U and V had built identical databases, and run X did not. Its global placement, repair, detailed placement,
tree and global route logs equal run V's line for line, and the placed cells stand at the same places, but from the
placement repair on five buffers and one net are stored in another order in the database. Detailed routing depends
on that order, so its wires differ from the track assignment on (17,151 vertical wires against 17,188). Runs U and
V ran in checkouts whose paths have the same length, and run X in a shorter one. The clock round then saw other
extracted arrivals. Its first two rounds behaved as in run V, but its third round was still outside the bounds in
shift mode, and the moves of its second round had left clk_tx at 0.653 ns of skew where the round had predicted
0.451 ns. The third round moved again, the ECO round split leaves after it, and clk_tx ended at 0.770 ns with its
reference macros 0.6 ns before its latest register.

Worst slack per clock on run X's database (``scripts/worst_paths.tcl``, sign-off's parasitics): setup at ss
clk_core +0.117, clk_tx +2.539, clk_orx +6.136, clk_ring +51.74 ns; hold at ff between registers clk_core +0.102
(SRAM data pin, estimate), clk_tx +0.071, clk_orx +0.140, clk_ring +0.192 ns; shift mode setup +14.49 ns at ss and
hold +0.035 ns at ff. Sign-off's worst hold is +0.0549 ns in func mode and +0.0264 ns in shift mode at ff, on the
input path from ``tx_in_data[37]`` to ``u_lane1/history_q[13]``. ``signoff run signoff/txiq.toml --only
slack,power,routing,size,constrained,placement --record`` renewed the frozen design's rows of
``runs/signoff.csv`` from run X (setup +0.117 ns, hold +0.026 ns, 65.78 mW).

Run Y gave SIGNOFF PASS with 31 checks: [frozen] found no change of ports, pins, outline, clock tree or placement
against run X's database, 18 cells were added (at most 23), none removed or moved, the bench passed 19 of 19 items
with ``stop_restart +seed=23 +core_window`` (46,361 and 44,263 clk_core cycles, 7 stops in the window), gatesim 24
of 24, equivalence and rtl against the patched RTL, drc and lvs, and the record (32 figures). Scan shift,
four-state and the ECO's views (VIEWS PASS) passed, and ``make signoff-eco`` exited 0. Its timing is run X's
(setup +0.117 ns, hold +0.0267 ns). Its clock tree is run X's, so the clock-skew figures above stand for it. The
same ``--only ... --record`` run on its configuration renewed the ECO's rows of ``runs/signoff.csv`` from run Y.

``--release`` was run for neither configuration: ``make clock-skew`` fails, and ``skew-insertion`` is open.

Run Z: a clock round that undoes a worsening round
--------------------------------------------------

A variant of the clock round measures once more after its third round and undoes a round whose moves left the
domains further outside the bounds (the sum of each domain's excess over the insertion and skew bounds). On a copy
of run X's build, from the router's database on, its third round read 1.183 ns outside against 0.984 ns before
the second round's moves and passed the second round's input on. ``make clock-skew`` on the result:

.. code-block:: text

   func ss   clk_core 3.285 / 0.216, clk_tx 3.352 / 0.410, clk_orx 2.758 / 0.312, clk_ring 2.021 / 0.086 ns (all pass)
   func ff   clk_core 1.215 / 0.089, clk_tx 1.233 / 0.167, clk_orx 1.042 / 0.156, clk_ring 0.783 / 0.042 ns (all pass)
   shift     ss 4.427 / 0.440 ns (insertion fails), ff 1.639 / 0.177 ns

Its sign-off failed electrical, though: the clock pin ``u_ref_ram0/u_macro/clk1`` reached 0.75 ns of slew at ss in
both modes against 0.75 ns, which the ECO round, reading 0.699 ns on its own extraction, left as it was; hold fell
to +0.0026 ns. The variant was not adopted, and the flow keeps the clock round of release 1.1.

CI
--

``.ci/run`` on a clean clone of 8c38f59 with an empty HOME, beside run X: "ci: 7 of 7 steps passed" in 29
minutes, the ECO's bench with the clk_core window included.
