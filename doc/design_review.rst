Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through
it. A second review of the plan added cases SR-1 to SR-6. Each finding below held for the plan, and the
specification carries its fix. The last column names the test or run that covers it. Severity is high where
the fault corrupts data or blocks the block, and medium where it degrades a result.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Loop gain 0.5, y = 1000: in phase state B the gain from the peak is 0.5j and already undoes the 90
       degrees. A further -90 degree rotation gave -1000j, an error of 1414 against image terms near 30.
     - high
     - Each capture is normalised by its own pair's gain and nothing else. Lag and gain are kept per pair.
     - model convergence check; bench ``convergence``
   * - DR-2
     - The textbook update converges to the conjugates of the unknowns. Handing the lanes -w gave a residual
       image of -24.4 dBc, worse than none, and a leakage of 32 LSB.
     - high
     - The lanes receive the negated conjugates of the weights.
     - bench ``convergence``; model convergence check
   * - DR-3
     - Within a capture s is constant, so direction (1, 0, 0, 1) is not excited. Per-sample forgetting grew P
       along it by about 3,200 per 512-sample block at m = 6, and by 2^48 at m = 4.
     - medium
     - P is divided by lambda once at each capture boundary, never per sample.
     - model P range check at the smallest m; estimator overflow flag in the bench
   * - DR-4
     - Inferred clock gates tied the test enable low or used dlclkp, so the sender's shadow missed shift edges.
     - high
     - Every gate is an explicit sdlclkp wrapper with SCE on ``scan_en``; synthesis infers none.
     - floorplan and scan check (no tied SCE); scan shift simulation
   * - DR-5
     - clk_tx stopped, ring writes 256 then 512: an update toggle read unchanged after the restart and the
       reference writer kept a stale length.
     - medium
     - Four-phase transfer per domain with a pending flag, reload after reset, core applies at chain boundaries.
     - bench ``config_stopped``
   * - DR-6
     - A clk_tx reset cleared the done toggle, which clk_core read as done with 312 stale words. A core reset
       started an unrequested capture.
     - high
     - Four-phase start and done idling at reset values; writers abort when the request falls.
     - bench ``resets``
   * - DR-7
     - A clk_orx stop abandoned pair B, the repeat captured the reference at once and the observation after the
       restart, and a chain got a wrong set.
     - high
     - A pair starts only while both writers are alive, and is abandoned if either goes down.
     - bench ``stop_restart``
   * - DR-8
     - clk_tx stopped without a request and restarted with a 0.4 ns first pulse through an open gate.
     - high
     - Clock monitors clear the gate enable asynchronously; the gate reopens after 16 clean edges.
     - bench ``lost_clock``
   * - DR-9
     - At length 64 the aligner read 95 stale words; at 256 and lag 20 the last updates read stale words; an
       invalid y[n-1] was used; a peak at the window's edge was accepted.
     - high
     - Length 160 to 512, capture tag and valid checked on every word, edge peaks rejected.
     - bench ``capture_edges``
   * - DR-10
     - clk_tx on the east edge with its root near x = 700 um: 3.77 ns of insertion, 3.95 ns derated.
     - high
     - Each clock pin at the edge point nearest its root; budget includes the wire.
     - skew and insertion script after the tree and after routing
   * - DR-11
     - Island flops on the ungated root were clocked 2.15 ns before the gated registers at ss.
     - high
     - Island flops are sinks of the same tree, balanced with the gated branch.
     - skew script; hold and removal at ff in sign-off
   * - DR-12
     - In shift mode the ring registers were clocked 2.1 ns from the mean, beyond 3% of 40 ns.
     - high
     - Balanced clk_scan trunk to the four muxes and a common latency below each.
     - sign-off clock checks and skew script in shift mode
   * - DR-13
     - The macros' read ports faced the channels, and the default 40 um halo left no rows in a 60 um gap.
     - medium
     - Macros turned so read ports face the middle band, halo at most 10 um, tapped rows in the gaps.
     - floorplan check; global-route overflow at the macros
   * - DR-14
     - A 64-word capture is shorter than the aligner's 159 words, and at 512 words one chain took longer than
       the whole stop test.
     - high
     - capture_length 160 to 512; the stop test runs at the shortest settings and counts its transfers.
     - bench ``stop_restart`` and ``capture_edges``
   * - SR-1
     - Chain 2 is muted, every pair is rejected and repeated, and the sequencer never leaves it. New settings
       never apply, because the chain boundary never comes.
     - high
     - After max_rejects rejected pairs the visit ends without an update, with a status flag, as a chain
       boundary.
     - bench ``silent_chain``
   * - SR-2
     - The clk_tx root gate closes while clk_tx still runs, and the output register holds the last sample with
       valid high, so the converter takes it again in every cycle.
     - high
     - ``tx_out_valid`` comes from an island register that is 1 only after an edge that passed the gate.
     - bench ``stop_restart`` and ``lost_clock`` (valid checked in every cycle)
   * - SR-3
     - clk_tx alone is reset while the coefficient request is high. Waiting for idle on both sides leaves both
       waiting forever.
     - high
     - Only senders wait for idle. A receiver follows the request's level, so it copies and acknowledges a held
       request after its reset.
     - bench ``resets``
   * - SR-4
     - clk_tx stopped or in soft reset blocks the ring, including the frame that would clear the soft reset.
     - high
     - Pending flag and held copy per domain; the ring never refuses a frame.
     - bench ``config_stopped``
   * - SR-5
     - clk_core stopped while a capture runs; clk_tx stops and restarts unseen, and the reference has a gap that
       the observation lacks, or the core waits forever.
     - high
     - Each writer holds an interrupted flag, set by its reset or a reopened gate during a capture, until the
       request falls. clk_core then repeats the capture.
     - bench ``stop_restart`` and ``resets``
   * - SR-6
     - With 128 updates per pair at 58 cycles, four coefficient sets need 59,392 core cycles, more than the
       50,000 of the stop test.
     - high
     - ESTIMATE.max_updates limits the updates per pair; the stop test uses it.
     - bench ``stop_restart`` (``FIGURE stop_transfers``)

Clock distribution review
-------------------------

The clock distribution plan (specification, "Clock distribution") was reviewed against the requirements
alone, before the first run of the redesigned tree, with the stages worked through the sky130_fd_sc_hd Liberty
tables at ss and tt. The findings below held, and the last column names what covers
each one.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The mux2_8 reaches 0.30 ns only at 15 fF and 0.10 ns of input slew, and the sdlclkp_4 reaches 0.40 ns
       only below 30 fF. Behind a 0.87 mm pin wire they take 0.40 to 0.42 and 0.46 to 0.51 ns at ss.
     - medium
     - None in the cells: the hd library has no stronger gate. The stage delays are recorded with each run.
     - stage report (``scripts/clock_stages.tcl``) in the run records
   * - CR-2
     - A tree of three to four levels and a leaf, with the units' gates in it, takes about 2.2 ns below the root
       gate at ss, so the total reaches 3.5 ns before the late derate. Only a two-level tree fits.
     - high
     - Open: the tree builder's depth is kept; the delay chains above the registers are trimmed instead.
     - ``make clock-skew`` at ss, extracted
   * - CR-3
     - In shift mode the trunk and the clk_scan pin buffer have about 0.6 ns left of the 3.5 ns, and one
       clkbuf_16 over about 2 mm to four muxes takes 0.64 ns with 0.57 ns of slew.
     - high
     - Open: the shift-mode insertion is recorded against the limit.
     - ``make clock-skew`` in shift mode
   * - CR-4
     - The specification gave two ways of matching the shift latency: delay cells on the muxes' clk_scan inputs,
       and trees built to one common latency with padding at the roots in both modes.
     - medium
     - Only the padding on the clk_scan inputs is used, and the specification says so in both places.
     - ``flow/clock_balance.tcl`` log, shift-mode skew
   * - CR-5
     - 0.55 ns/mm leaves out the pin buffer's own 0.31 ns, so a short pin wire (clk_orx, 0.31 mm) cannot meet it.
     - low
     - The stage report gives the pin buffer and the wire apart.
     - stage report in the run records
   * - CR-6
     - A residual of one delay buffer plus the spread inside a group can pass 0.6 ns of skew.
     - medium
     - Chains are trimmed to the nearest buffer (about 0.23 ns at ss), and the skew is read per domain.
     - ``make clock-skew``
   * - CR-7
     - In shift mode every register is one clock, so 0.12 ns between domain means plus up to 0.6 ns inside a
       tree passes the limit.
     - medium
     - Open: each tree's own spread has to stay under 0.48 ns for the shift limit to hold.
     - ``make clock-skew`` in shift mode
   * - CR-8
     - The mux2_8's falling edge is 0.3 ns slower than its rising edge, and the macros give data after the
       falling edge, so the half-cycle state read loses that margin.
     - medium
     - The half-cycle paths are timed from the falling edge with propagated clocks.
     - sign-off slack at ss
   * - CR-9
     - A split at 0.22 ns under the ss estimate leaves 3% margin to 150 ps at tt before coupling.
     - medium
     - The ECO round splits leaves again on the routed database with its extraction.
     - sign-off clocks at tt
   * - CR-10
     - The gating check of each root gate loses the island's 2.6 ns, and a restart at the lost-clock detection
       cycle can change the gate's enable inside its latch window.
     - medium
     - The gating check is timed. A lost level counts only while the clock has had no edge since the monitor
       armed (LR-2), so the enable changes inside the latch window only when the restart's first edge follows
       the declaration within the latch's setup time (LR-7).
     - sign-off slack (clock gating); bench ``lost_clock`` and ``stop_restart`` with the root-gate check

Clock round review
------------------

The clock round on the routed database (specification, "Clock distribution") was reviewed against the
requirements and the clocking section alone, before its first routed run, with the stage figures of run S. The
findings below held. The last column names what covers each one.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CK-1
     - Without the clk_scan trunk the pin buffer drives about 2.5 mm of wire to four mux inputs, so it slows
       down, and the shift-mode insertion can stay over 3.5 ns although the buffers' delay is gone.
     - high
     - The round extracts again and repeats, and in shift mode it can also move functional branches of the
       latest domain.
     - ``make clock-skew`` in shift mode; the round's measured figures in the run record
   * - CK-2
     - A bypass hands the buffer's load to its driver. Behind the clk_core gate the sdlclkp_4 then drives the
       register tree's first net, and every sink on the driver's other branches moves later by an amount that
       the prediction leaves out.
     - medium
     - The prediction is checked by the next round's extraction, which starts with the measured arrivals.
     - the round's log, predicted against measured, in the run record
   * - CK-3
     - Moves only remove delay. A move that overshoots below the window cannot be undone.
     - medium
     - A move is taken only if every sink below it stays within 0.5 ns of the target or no earlier than the
       domain's earliest sink. A miss after three rounds stays in the pending list.
     - ``make clock-skew``
   * - CK-4
     - The older padding on the clk_orx and clk_ring muxes is too large once the clk_core and clk_tx trees
       are earlier, so one domain sets the shift-mode insertion.
     - high
     - The shift-mode pass treats every sink of clk_scan as one domain and bypasses padding cells first.
     - ``make clock-skew`` in shift mode
   * - CK-5
     - A moved sink launches earlier than its unmoved neighbours, so hold margins fall in both modes,
       including the scan chains' short Q to SI hops, and setup falls into a sink that moved more than its
       source, the SRAM inputs among them.
     - medium
     - The ECO round after the clock round repairs setup and hold with the flow's constraints, which time
       clk_scan as well.
     - sign-off slack at ss and ff in both modes (SRAM paths as estimates)
   * - CK-6
     - A macro clock pin taken onto a delay buffer's input net gets a longer wire from a weaker point, and
       its slew can rise.
     - medium
     - None in the round. The ECO round splits leaves and upsizes drivers by slew.
     - sign-off clocks and electrical
   * - CK-7
     - A move inside a domain must never cross a root gate or reach the island from the gated side, or a stop
       would leave sinks running.
     - high
     - A load moves only onto its own driver's input net, and the pin buffers, muxes and gates never move, so
       no sink changes its gate.
     - bench ``stop_restart`` at RTL and on the final netlist (sign-off gatesim); equivalence
   * - CK-8
     - Rerouted clock nets that run past an SRAM, and the gaps of the removed cells, can break routing or
       antenna rules.
     - medium
     - The touched nets are routed again in the incremental session, the gaps are filled, and the ECO round
       repairs antennas.
     - sign-off routing, antenna and drc

Stop controller review
----------------------

The settle reload of the stop controller (specification, "Clock monitors"), built first as a functional ECO on
release 1.1's layout, was checked against the requirements, the clock monitor section and the stop and restart
sequence, by reasoning and with the bench. The last column names what covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Mitigation
     - Evidence
   * - EC-1
     - A stop shorter than the monitor's detection time, restarted with a short first pulse, is declared lost
       after ``stop_ack`` fell, and the lost clock closes the gate of a running clk_tx: output samples are lost.
     - high
     - A held request reloads the settle count, so the acknowledge falls 16 clean edges after the request's fall.
     - bench ``stop_restart`` with ``+seed=23``; seeds 1 to 200 at RTL (runs/r12_eco.rst)
   * - EC-2
     - Reloading the count on the synchronized request alone would close the gate before the domain's safe
       point, in the middle of a coefficient copy.
     - high
     - The reload needs the stopped flag as well, which rises only at the safe point.
     - bench ``stop_restart``: the RTL with the reload on the request alone failed it with seeds 3 and 23
       (clk_core never acknowledged, runs/r12_eco.rst)
   * - EC-3
     - The acknowledge now falls at the 19th edge after the request's fall, and checks or an integrator that
       wait for the third edge break.
     - medium
     - The interface chapter and the integration manual give the new edge, and the bench's two placed checks
       use it.
     - bench ``reset_offsets`` and ``config_offsets``
   * - EC-4
     - Five new loads on the stopped flag's net, which also runs to the ``stop_ack`` port and the scan chain,
       raise its slew after rerouting.
     - medium
     - In the ECO, one buf_1 beside the flip-flop fed the new cells. In the synthesized design the flow buffers
       the net.
     - sign-off electrical
   * - EC-5
     - clk_ring declares clk_core lost 0.8 to 1.1 us after its last edge, so a clk_core stop of about 0.61 to
       0.84 us can still be declared lost after the acknowledge fell, and the gate closes for 26 to 35 edges
       while clk_core runs.
     - low
     - A declaration after the restart is ignored by clk_core's island (LR-2), so the gate stays open.
     - bench ``stop_restart +seed=23 +core_window``: 30 clk_core stops of 400 to 900 ns, 12 in the window, no
       update lost, root-gate check silent

Lost clock, soft reset and capture review
----------------------------------------

The first three findings below are faults of release 1.2's RTL that its bench did not cover, each shown by a
failing case at the ports and mended in the RTL of release 1.3. The mends were then given to a reviewer with the
requirements, the faults and the changed RTL, who worked cases through them edge by edge with a probe simulation
and found LR-4 to LR-6, before the layout was built. LR-7 and LR-8 are the cases that remain by reasoning.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - A ring write while a domain is in soft reset: the transfer had loaded its copy and raised its request when
       the reset began, so the domain took the words from before the reset and the current ones one transfer
       later. After CONTROL = 1, RUN = 0x02, CONTROL = 0, clk_core started a visit with RUN.run at 0.
     - high
     - A transfer neither loads nor requests while the domain's soft-reset bit is 1, and withdraws a request
       that is up when the reset begins.
     - bench ``resets``: RUN, SETTLE and TX_CONFIG written during soft resets
   * - LR-2
     - A clk_tx stop just under the detection time: clk_core declared the clock lost after it had restarted,
       the lost level changed the running root gate's enable inside its latch window in about 1% of such
       events, and a sample left with ``tx_out_valid`` at 0. The same for clk_core after a requested stop of
       0.61 to 0.84 us (EC-5).
     - high
     - The monitor flips an arm toggle four cycles before it declares a clock lost, and the watched domain
       counts the lost level only while its clock has had no edge since then.
     - bench ``lost_clock`` with stops at the detection time and the root-gate check of every run
   * - LR-3
     - A writer's clock that stopped without a request while clk_core was stopped: clk_core's monitors do not
       run then, so pair A was kept across a reference gap of 130 samples and its coefficient set reached the
       lanes.
     - high
     - A capture in progress is abandoned and repeated when clk_core stops, is declared lost, or its monitor
       armed.
     - bench ``capture_edges``: clk_tx and clk_orx stopped inside a clk_core stop, set checked bit-exact
   * - LR-4
     - A burst of a few edges between the arm toggle and the declaration made the copy equal the toggle
       without the monitor seeing activity (clk_core: fewer than 16 edges), so the declaration was ignored
       and a stopped clock's gate stayed open.
     - high
     - The copy is echoed back through a synchronizer. A change of the echo restarts the monitor's count, and
       the toggle flips only once the echo has caught up.
     - probe simulation: 122 of 400 clk_core bursts failed on the first mend, none on the RTL as built
       (runs/r14_release_1_3.rst)
   * - LR-5
     - A declaration within a register's clock-to-output after the restart's first edge cleared the lost
       synchronizer through a short pulse of the qualified level while ``closed_q`` stayed 0, so the next
       edge passed with the output valid at 0.
     - medium
     - The gate enable includes the lost synchronizer's output, so the gate and the output valid take the
       same decision at the next edge.
     - reasoning and a probe with a 0.3 ns clock-to-output; not in the zero-delay bench
   * - LR-6
     - A writer stop inside an unrequested clk_core stop that is shorter than the monitor's arming time (about
       0.6 us) is not seen, and the capture across it is used.
     - medium
     - None. Only clk_core watches the writers; the halted flag covers every clk_core stop that clk_ring
       arms for.
     - open (README, weaknesses)
   * - LR-7
     - A restart whose first edge follows the declaration within the latch's setup time: the enable falls
       while the clock is still stopped, but too late for that edge.
     - low
     - None. It is the arbitration of any asynchronous stop detector; it needs a stop that ends within a few
       tenths of a nanosecond of the monitor's decision.
     - open (README, weaknesses)
   * - LR-8
     - A 0.4 ns first pulse after a lost clock ends the qualified level. If it does not also set ``closed_q``,
       the second edge could pass.
     - low
     - The gate enable includes the lost synchronizer's output, which stays 0 for two more edges.
     - reasoning

Reset release review
--------------------

LR-1's mend kept a ring transfer from loading or requesting while its domain's soft-reset bit was 1, so a domain
left reset before the transfer of its words arrived and ran for about 200 ns with their reset values. Release 1.4
holds each domain in reset behind its configuration receiver. The first form of that mend (1ea311f) was given to a
reviewer with the requirements, the fault and the changed RTL, who worked cases through it with a probe simulation
and found RR-2 to RR-4 before the layout was built.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - ORX_CONFIG.conjugate = 1, loop delay 3, a clk_orx soft reset during pair A's capture: the repeated capture
       started about 150 ns after clk_orx left reset, its first observation words were written unconjugated, and
       the chain's set differed from the model's. The same gap followed a soft reset of clk_tx (lanes with the
       reset enables of TX_CONFIG) and of clk_core.
     - high
     - Only the configuration receiver leaves reset with the synchronizer. The rest of the domain leaves reset
       at the edge after the receiver has taken the transfer that follows the reset.
     - bench ``resets``: a clk_orx soft reset inside pair A's capture, the set checked bit-exact against the
       capture conjugated from word 0
   * - RR-2
     - A domain whose clock was idle, stopped or lost when its reset ended found the ring's copy from that time
       with a newer write pending behind it, and left reset with the stale words: clk_orx started 2 us after the
       writes that follow ``por_n`` wrote words 0 to 34 of pair A unconjugated.
     - high
     - Each transfer passes its pending flag to the receiver through a ``txiq_sync``, and the receiver marks
       only a transfer with no newer write waiting as taken.
     - probe simulation: 0 stale words or lane edges in the three failing cases on 06a6686 (runs/r15_release_1_4.rst)
   * - RR-3
     - The documents gave the fourth edge after the request as the release, which does not hold when the clock
       is stopped or declared lost then (22nd to 24th edge of the restarted clock).
     - low
     - The interface chapter and the integration manual give both cases.
     - probe simulation, documents
   * - RR-4
     - The specification, the crossing list, the constraints' comments and the four-state bench still described
       the release as the reset synchronizer's two edges.
     - low
     - Reworded.
     - reading

Shared clock entry review
-------------------------

The stage budget of a shared clock entry for the shift-mode insertion delay (runs/r13_clock_entry.rst) was given
to a reviewer with the requirements and the specification's clocking and floorplan sections only, before any flow
run. The structure was not built, so the findings below stand as reasons and risks, and none is covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - Id
     - Failing case
     - Severity
     - Mitigation
     - Evidence
   * - CE-1
     - Calibrated with the shift-mode offsets of the release, the latest shift-mode sinks land at 3.55 ns, over
       the 3.5 ns limit.
     - high
     - None within the structure. The macro branches would need trimming, which the clock round may not do in
       shift mode.
     - global route of the structure on run V's database: 3.489 ns (registers) and 3.557 ns (macro)
   * - CE-2
     - The three new entry wires leave the north centre over ``u_ref_ram1`` and run 1.1 to 1.5 mm. A long clock
       wire can extract far slower than estimated, as the release's 1.15 mm macro branch of clk_tx did (0.03 ns
       estimated, 0.28 ns extracted).
     - high
     - None. Only a routed run with the kit-rule extraction would settle it.
     - not run
   * - CE-3
     - The entry domains spread over 2.90 to 3.56 ns in shift mode, 0.65 ns against the 0.6 ns skew limit, and
       the ring needs its own padding to land in the same window.
     - high
     - Delay cells on clk_orx's clk_scan input, which cost the window's margin.
     - global route of the structure on run V's database
   * - CE-4
     - Moving clk_tx and clk_orx to the north edge takes them 1 to 2 mm from their data pins on the west, east
       and south edges, which the chip's own routing must absorb within the port budgets.
     - high
     - None in the block.
     - by reasoning
   * - CE-5
     - A clock port driving a mux input directly, or four loads, passes the chip's input transition into the
       root mux, and the longer wires slow the root gate's input slew and its clock-gating check.
     - medium
     - Sign-off's electrical and clock-gating checks would judge it.
     - not run
   * - CE-6
     - Hold at ff, the scan ports' windows and the port budgets move with the new mean arrivals (clk_orx's about
       0.33 ns later in func mode, every domain's about 1 ns earlier in shift mode).
     - medium
     - The constraints take the mean arrivals from the built tree, so sign-off would recheck them.
     - not run
   * - CE-7
     - Three muxes, three entry buffers, the ring's trunk buffer and four asynchronous clock pins crowd the north
       channel above ``u_ref_ram1``'s write pins.
     - medium
     - None planned.
     - not run
