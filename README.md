# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![routed layout, run AA: the six SRAMs in two rows, the logic in the middle band](doc/images/routed.png)

## Status

Release 1.3 is commit 74dfd3a. Its RTL (frozen at bb02736) mends three faults of release 1.2 that the testbench now
shows at the ports: words written to the ring during a domain's soft reset reached the domain only one transfer
after a stale copy, a lost-clock declaration that came after the clock had restarted changed a running root gate's
enable and could drop an output sample's valid bit, and a writer's clock that stopped while clk_core was stopped
went unseen, so the capture across it was used. It also takes in release 1.2's functional ECO of the stop
controller, so the block was synthesized and laid out again (run AA, runs/r14_release_1_3.rst). Run AA is `make
final` on a clone of bb02736 at one path with an empty build folder and an empty HOME, the clock round run again in
that clone after b2870df changed it, and then `make signoff` in the same clone at 01fd1a1, whose flow inputs are
unchanged, so that no stage was rebuilt (content stamps). The figures below are run AA's. Figures through the SRAMs
rest on their typical-only Liberty and are estimates.

The block is not signed off. Run AA's final sign-off, `signoff run signoff/txiq.toml` at 794fe72 in run AA's clone,
gave SIGNOFF PASS with 30 checks, the record against `runs/signoff.csv` included (32 figures within 2%). Its own
scripts from `make signoff` in the same clone at 01fd1a1 (scan shift, four-state, utilization, idle power and the
views with VIEWS PASS, each with its failing case) pass but `make clock-skew`, which fails in shift mode at ss
(insertion 4.649 ns against 3.5, skew 0.603 ns against 0.6) and in func mode at ss for the insertion delay of
clk_core (3.565 ns) and clk_tx (3.521 ns). That `make signoff` also ran the whole sign-off, which failed two checks
that the commits after it mended in the sign-off configuration and record alone: crossings named the arm toggle's
destination by the register's name instead of the island output that the checker reports, and the record still held
release 1.2's count of excepted endpoints. A full sign-off at 55fb4b5 then failed only that record row, which
794fe72 renewed with `--only exceptions --record`. The views' failing case expected its moved pin on the east edge,
where a die 0.46 um wider no longer puts it; the check rejected the case, and 74dfd3a accepts the line that it
printed, with which `make views-bad` passed. `--release` was not run, because an own script fails and
`skew-insertion` is open.

The functional ECO of release 1.2 (`eco/`, `mk/eco.mk`, `signoff/txiq_eco.toml`) is no longer built: its RTL
change is part of `rtl/`, its bench run is part of the bench, and its scripts run at commit 7bdee92 with
`make signoff-eco` there. Releases 1.0 (2ceacf2), 1.1 (792c15b) and 1.2 (8c38f59) stay buildable from their
commits.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells | about 49,000 after synthesis (planned size corrected, specification "Size") | 49,113 after synthesis, 54,310 placed | run AA, signoff size |
| Estimator update | at most 64 clk_core cycles | 52 | run AA, signoff goals |
| Die area | at most 4,210,000 um2 | 2,413.6 x 1,740.8 um, 4,201,630 um2, 49.0% utilization | run AA, signoff goals, `make utilization` |
| Setup at ss, func | no negative slack | clk_core +0.194, clk_tx +3.028, clk_orx +5.983, clk_ring +51.49 ns | run AA, signoff slack, `scripts/worst_paths.tcl` |
| Hold at ff, func | no negative slack | clk_core +0.062 (a scan-data pin in the estimator), clk_tx +0.073, clk_orx +0.175, clk_ring +0.158 ns | run AA, signoff slack, `scripts/worst_paths.tcl` |
| Setup and hold, shift | no negative slack | setup +14.89 ns at ss; hold +0.305 ns at ss and +0.062 ns at ff | run AA, signoff slack |
| Insertion delay, ss, func | at most 3.5 ns | clk_core 3.565 (open), clk_tx 3.521 (open), clk_orx 2.746, clk_ring 2.538 ns with the kit-rule ss extraction (sign-off's) | run AA, `make clock-skew` |
| Skew in a domain, ss, func | at most 0.6 ns | clk_core 0.564, clk_tx 0.485, clk_orx 0.307, clk_ring 0.278 ns | run AA, `make clock-skew` |
| Insertion and skew, shift, ss | at most 3.5 and 0.6 ns | 4.649 ns and 0.603 ns (both open) | run AA, `make clock-skew` |
| Insertion and skew at ff | as above | func: clk_core 1.321 and 0.217, clk_tx 1.279 and 0.128, clk_orx 1.001 and 0.118, clk_ring 0.971 and 0.112 ns; shift: 1.718 and 0.217 ns | run AA, `make clock-skew` |
| Port registers near the mean arrival, clock-pin slew at tt (at most 150 ps) | signoff clocks | met; clock-pin slew at tt 147.2 ps, no pin over | run AA, signoff clocks |
| Slew at ss, capacitance, fanout | 0.75 ns (SDC), Liberty and SDC limits | met | run AA, signoff electrical |
| Antennas | none | none | run AA, signoff antenna |
| Routing, met1 to met4 | no overflow, no DRC marker | no overflow, no marker, no open | run AA, signoff routing |
| DRC (kit's KLayout deck), LVS | clean | clean; the SRAMs are black boxes to both | run AA, signoff drc, lvs |
| Register names and next states against the RTL, equivalence | proved | pass | run AA, signoff rtl, equiv |
| Clock-domain crossings | every crossing listed with its scheme and reason | 22 of 22 | run AA, signoff crossings |
| Static IR drop | at most 3% per rail | 0.21% (3.71 mV) | run AA, signoff ir |
| Power, workload at tt | measured | 65.9 mW, SRAMs included (estimate) | run AA, signoff power |
| Idle standard-cell power | at most 15% of full load | 3.1% at tt, from every pin's activity in a gate-level simulation | run AA, `make idle-power` |
| Scan shift, nine chains | every chain shifts | pass, 4,815 registers | run AA, `make scan-shift` |
| Four-state reset | no unknown control output | pass | run AA, `make four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; mutants 27 of 30 and 16 of 20 | run AA, signoff coverage, mutants |

Exit criteria for the hand-off:

| Criterion | Figure | Run, commit |
|---|---|---|
| Recovery, removal and clock-gating checks clean at ss and ff on the final database with its extraction | recovery +7.114 ns (ss), +10.36 ns (ff); removal +0.323 ns (ss), +0.098 ns (ff); clock-gating checks met at both corners in both modes | run AA, signoff slack, `scripts/worst_paths.tcl` |
| Stop and restart, 20 random stops of each of clk_core, clk_tx and clk_orx within 50,000 core cycles, no mismatch, at RTL and on the final netlist, and stops aimed at each phase of a coefficient transfer | pass at RTL and on run AA's netlists with seed 23: 45,922 core cycles in the random part, 5 transfers, 13 stops that met a transfer (clk_core 4, clk_tx 5, clk_orx 4); then 30 clk_core stops of 400 to 900 ns aimed at clk_ring's detection time, 12 of them in the window, with the root-gate check silent; resets at every cycle offset of a coefficient and a configuration transfer pass | run AA, signoff bench and gatesim |
| Idle-power ratio from the workload and idle runs on the final netlist with its parasitics | 3.1% at tt, from every pin's activity in a gate-level simulation | run AA, `make idle-power` |
| Every crossing exception with its clocks, bound and reason | one table in the specification, "Crossing exceptions", with the constraints' comments matched to it | commit 55fb4b5 |

Closed: the specification, interface and review tables; the reference model; the RTL, frozen at bb02736; unit
benches; the top-level bench at RTL and on both netlists, with stops aimed at each phase of a coefficient
transfer, resets at every cycle offset of a transfer, words written during soft resets, writer stops inside a
clk_core stop, clock gaps at each monitor's detection time and a root-gate check that fails when a root gate's
enable changes while its clock runs; coverage and mutants; constraints for both modes with the crossing table;
the flow from synthesis to GDS with the redesigned clock roots and chain trim, SRAM input buffers at the pins,
shift-mode hold in the flow's own repair, the slew repair after the antenna diodes, the clock round on the routed
database that keeps its best measured result and an ECO stage that the final stage reads; every sign-off check;
insertion delay and skew at ff, and in func mode at ss for clk_orx and clk_ring; the hand-off views
(`make views`) and the integration manual; the idle-power ratio on the definition of the specification; the
planned size, corrected to the synthesized count; the stop-controller fault of release 1.2's frozen RTL, mended
in the RTL.

Open (`signoff/pending`):
- `skew-insertion`: in run AA, shift mode at ss misses both limits (insertion 4.649 ns against 3.5, skew 0.603 ns
  against 0.6) and func mode at ss misses the insertion limit for clk_core (3.565 ns) and clk_tx (3.521 ns), with
  the kit-rule ss extraction that sign-off also uses. Release 1.1 (runs U and V) met func mode and had 4.431 and
  0.424 ns in shift mode. Below each root mux the root gate and four clkbuf_16 levels take 2.4 to 2.5 ns at ss,
  so clk_scan must reach a mux output within about 1 ns of its pin, while a port, a buffer and a mux take 0.93 ns
  with short wires. Attempts: stock tree, designed roots, island trim and larger clusters
  (runs/r04_clock_trees.rst), the redesign of runs N and O (runs/r09_clock_redesign.rst), clock buffers at the
  SRAM clock pins (runs/r10_clean_checkout.rst), the clock round (runs/r11_clock_round.rst), and a last,
  budgeted attempt (runs/r13_clock_entry.rst): a shared clock entry and one strong clk_scan stage, neither of
  which fits. In run AA the clock round's second round predicted clk_core at 2.89 to 3.18 ns and measured 3.11
  to 4.22 ns after rerouting; the round now keeps its best measured database, the one after its first round, at
  3.565 ns (runs/r14_release_1_3.rst). Why that round measured so far from its prediction was not analysed.
- Weakness: a writer's clock that stops inside an unrequested clk_core stop shorter than clk_ring's arming time
  (about 0.6 us) is not seen, and the capture across it is used (design review LR-6). clk_core's monitors do not
  run while it is stopped, and only clk_core watches the writers.
- Weakness: a restart whose first edge follows a lost-clock declaration within the gate latch's setup time
  (a few tenths of a nanosecond) meets the latch while its enable changes (LR-7). Every asynchronous stop
  detector has this arbitration. The zero-delay bench cannot show it, and the probe sweeps did not meet it.
- Weakness: LR-4 and LR-5 of the design review, found in the first form of the mend, are covered by a probe
  simulation and by reasoning, not by a bench run.
- Weakness: hold at ff is met with small margins: +0.062 ns on a scan-data pin in the estimator, which func mode times too, and +0.073 ns in clk_tx (run AA). The port delays of `tx_in_data` refer to clk_tx's mean arrival, which lies before the lane registers' clocks.
- Weakness of the flow: the routed database, and with it the clock round's result, is not the same in every
  checkout, because detailed routing follows the order in which the database stores objects
  (runs/r13_clock_entry.rst). Run AA was built at one path; a clean clone elsewhere may route differently.


## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `txiq.sv` is the top |
| `tb/` | self-checking top-level testbench (Verilator), written from the specification |
| `model/` | Python reference model: lanes, capture words, aligner, estimator, loopback |
| `tests/` | model tests, unit benches, gate-level and power harnesses, test inputs (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, floorplan, clock-root and ECO scripts |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state reset, skew, utilization, idle power |
| `signoff/` | sign-off configuration, crossings, locked limits and the pending list |
| `doc/` | specification, interface, estimator chapter, design review, integration manual |
| `eco/` | release 1.2's functional ECO of the stop controller, with `mk/eco.mk` and `signoff/txiq_eco.toml`; it runs at commit 7bdee92, and its change is part of the RTL since |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record `signoff.csv` |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A kit with its
`sky130_fd_sc_hd` cells and `sky130_sram_macros`, and Python 3 with NumPy and pytest.

## Building

`make` with no target builds every stage to the final layout and its GDS. The stages are `make synth`,
`floorplan`, `global_place`, `place`, `cts`, `route`, `eco_clock`, `eco` and `final`, each restartable from the
stage whose inputs changed. `make eco_clock` runs the clock round (`flow/eco_clock.tcl`) on the router's
database: it extracts the layout with the kit's slow-corner rules, bypasses or moves up tree buffers on the
paths of the latest clock sinks of each domain outside its bounds, routes the touched nets again and repeats, at
most three times, then measures once more and keeps the measured database with the least func-mode excess over
the insertion and skew limits. `make eco` runs the ECO round (`flow/eco.tcl`) on that database, and the final stage reads its
result. The round splits clock leaves over the clock-pin limit, upsizes or buffers the drivers of nets near the
slew limit, mends setup and hold, and routes again; a database with nothing to mend passes through unchanged.
Antennas are then repaired in a session of their own (`flow/eco_antennas.tcl`). `make views` writes the hand-off views of the final database into `build/views`: GDS, a LEF abstract,
Liberty timing models at ss, tt and ff (one session a corner), the gate netlist with and without power pins, SPEF
for each corner, the SDC of each mode and the scan chain list, and checks their pins against the database.
`make signoff` rebuilds what is missing, runs the whole sign-off, the project's own checks (`scan-shift`,
`four-state`, `clock-skew`, `utilization`, `idle-power`, each with its failing case; `clock-skew` reads the
final database extracted with the kit's rules for each corner) and then `make views`. `doc/integration.rst` is the
integration manual.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model checks, the unit benches, `signoff run signoff/txiq.toml --only lock,design,bench,coverage`,
sign-off's mutants, the flow through global placement with its checks, `signoff run --early` on the placed
database, and the floorplan and scan check with its failing case. Every step runs, and the last line counts the
steps that passed. A clean clone of 70b71eb with an empty HOME ran `.ci/run` in 45 minutes, beside two sign-off
runs on the same machine: "ci: 6 of 6 steps passed", and so did a clean clone of e87c64f, in 47 minutes. The
commits after it change only the views' failing case, which CI does not run, the run record, the integration manual
and this README.
