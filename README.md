# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![routed layout, run AB: the six SRAMs in two rows, the logic in the middle band](doc/images/routed.png)

## Status

Release 1.4 is commit 1bcb80c. Its RTL (06a6686) mends a fault of release 1.3 that the testbench now shows
at the ports: after a soft reset a domain ran for about 200 ns with the reset values of its configuration words,
because the ring's transfer of the words came only after the domain had left reset, so a capture repeated after a
clk_orx soft reset wrote its first observation words unconjugated. Each domain now stays in reset until its
configuration receiver has taken the transfer that follows the reset, and a transfer with a newer write waiting
behind it does not count (design review, "Reset release review"). The clock tree step and the clock round changed
as well: root gates drive only short wires, delay chains are trimmed to their target, the round keeps long wires off
root gates, and the ECO round pads clock sinks far before their domain's latest sink and repairs shift-mode hold from
the sample inputs. The block was synthesized and laid out again (run AB, runs/r15_release_1_4.rst): `make final`
on a clone of 06a6686 at one path with HOME empty, whose ECO round was built again after 32ac46c, a8d5654 and
42ee877 changed it, and `make signoff` in that clone at 42ee877; run AC is that database through the ECO round of
1bcb80c, signed off at 1bcb80c. The figures below are run AB's unless marked as run AC's. Figures through
the SRAMs rest on their typical-only Liberty and are estimates.

The block is not signed off, because `make clock-skew` fails in shift mode. `make signoff` at 1bcb80c in run AB's
clone, on run AC (run AB's routed database through the ECO round of 1bcb80c, which splits slew repeaters on nets of
more than 40 loads), gave SIGNOFF PASS with 30 checks, the record against `runs/signoff.csv` included (32 figures
within 2%, the layout's rows renewed from run AC by `signoff run --only
slack,power,routing,size,constrained,placement,exceptions --record`), mutants 2 of 2 (26 of 30 in the main set) and
electrical 19 of 19. Of its own scripts, scan shift, four-state and utilization passed with their failing cases,
and `make clock-skew` gave run AB's figures within 1 ps (shift mode at ss 4.449 ns, the only failure); idle power
and the views had not ended when this README was written. The figures of the own scripts below are those of `make
signoff` at 42ee877 on run AB, whose clock tree and pads run AC keeps. That earlier sign-off gave
SIGNOFF FAIL with 28 checks passed: mutants caught 25 of 30 (a mutant of the new reset release, clk_core's receiver's
taken flag never reset, survived; 1e8c186 adds the bench check that kills it), and electrical failed one pin
(`u_weight_ram/u_macro/din0[0]`, 0.988 ns of slew at ss against 0.75 ns, on a net of 167 loads behind one ECO
repeater, which 1bcb80c mends). Its own scripts: scan shift (nine chains, 4,827 registers), four-state, utilization
(46.7% and 49.0%), idle power (3.1% at tt) and the views (VIEWS PASS) pass, each with its failing case, and `make
clock-skew` passes every domain in func mode at ss and ff and fails in shift mode at ss (insertion 4.450 ns against
3.5 ns). `--release` was not run.

The functional ECO of release 1.2 (`eco/`, `mk/eco.mk`, `signoff/txiq_eco.toml`) is not built: its RTL change is
part of `rtl/`, its bench run is part of the bench, and its scripts run at commit 7bdee92 with `make signoff-eco`
there. Releases 1.0 (2ceacf2), 1.1 (792c15b), 1.2 (8c38f59) and 1.3 (74dfd3a) stay buildable from their commits.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells | about 49,000 after synthesis (planned size corrected, specification "Size") | 49,362 after synthesis | run AB, signoff size |
| Estimator update | at most 64 clk_core cycles | 52 | run AB, signoff goals |
| Die area | at most 4,210,000 um2 | 2,414.1 x 1,740.8 um, 4,202,430 um2, 49.0% utilization | run AB, signoff goals, `make utilization` |
| Setup at ss, func | no negative slack | clk_core +0.028, clk_tx +3.355, clk_orx +6.139, clk_ring +51.78 ns | run AB, signoff slack, `scripts/worst_paths.tcl` |
| Hold at ff, func | no negative slack | clk_core +0.073 (`configured_q` of clk_core's island), clk_tx +0.060, clk_orx +0.089, clk_ring +0.192 ns | run AB, signoff slack, `scripts/worst_paths.tcl` |
| Setup and hold, shift | no negative slack | setup +14.44 ns at ss; hold +0.269 ns at ss and +0.063 ns at ff | run AB, signoff slack, `scripts/worst_paths.tcl` |
| Insertion delay, ss, func | at most 3.5 ns | clk_core 3.236, clk_tx 3.241, clk_orx 2.961, clk_ring 2.085 ns with the kit-rule ss extraction (sign-off's) | run AB, `make clock-skew` |
| Skew in a domain, ss, func | at most 0.6 ns | clk_core 0.355, clk_tx 0.244, clk_orx 0.540, clk_ring 0.120 ns | run AB, `make clock-skew` |
| Insertion and skew, shift, ss | at most 3.5 and 0.6 ns | 4.450 ns (open) and 0.540 ns | run AB, `make clock-skew` |
| Insertion and skew at ff | as above | func: clk_core 1.199 and 0.148, clk_tx 1.201 and 0.100, clk_orx 1.098 and 0.206, clk_ring 0.802 and 0.053 ns; shift: 1.645 and 0.206 ns | run AB, `make clock-skew` |
| Port registers near the mean arrival, clock-pin slew at tt (at most 150 ps) | signoff clocks | met (figures in sign-off's report, not copied here) | run AB, signoff clocks |
| Slew at ss, capacitance, fanout | 0.75 ns (SDC), Liberty and SDC limits | met in run AC; run AB had one pin over, `u_weight_ram/u_macro/din0[0]` 0.988 ns in both modes | run AC, signoff electrical |
| Antennas | none | none | run AB, signoff antenna |
| Routing, met1 to met4 | no overflow, no DRC marker | no overflow, no marker, no open | run AB, signoff routing |
| DRC (kit's KLayout deck), LVS | clean | clean; the SRAMs are black boxes to both | run AB, signoff drc, lvs |
| Register names and next states against the RTL, equivalence | proved | pass | run AB, signoff rtl, equiv |
| Clock-domain crossings | every crossing listed with its scheme and reason | 23 of 23 | run AB, signoff crossings |
| Static IR drop | at most 3% per rail | pass (figure in sign-off's report, not copied here) | run AB, signoff ir |
| Power, workload at tt | measured | 66.3 mW, SRAMs included (estimate) | run AC, signoff power |
| Idle standard-cell power | at most 15% of full load | 3.1% at tt, from every pin's activity in a gate-level simulation | run AB, `make idle-power` |
| Scan shift, nine chains | every chain shifts | pass, 4,827 registers | run AB, `make scan-shift` |
| Four-state reset | no unknown control output | pass | run AB, `make four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; mutants 26 of 30 and the control set passed (run AB at 42ee877, before the check of 1e8c186: 25 of 30) | run AC at 1bcb80c, signoff coverage, mutants |

Exit criteria for the hand-off:

| Criterion | Figure | Run, commit |
|---|---|---|
| Recovery, removal and clock-gating checks clean at ss and ff on the final database with its extraction | recovery +5.640 ns (ss), +9.824 ns (ff); removal +0.202 ns (ss), +0.084 ns (ff); clock-gating checks met at both corners in both modes | run AB, signoff slack, `scripts/worst_paths.tcl` |
| Stop and restart, 20 random stops of each of clk_core, clk_tx and clk_orx within 50,000 core cycles, no mismatch, at RTL and on the final netlist, and stops aimed at each phase of a coefficient transfer | pass at RTL and on run AB's netlists with seed 23: 45,922 core cycles in the random part, 5 transfers, 13 stops that met a transfer (clk_core 4, clk_tx 5, clk_orx 4); then 30 clk_core stops of 400 to 900 ns aimed at clk_ring's detection time, 12 of them in the window, with the root-gate check silent; resets at every cycle offset of a coefficient and a configuration transfer pass | run AB, signoff bench and gatesim |
| Idle-power ratio from the workload and idle runs on the final netlist with its parasitics | 3.1% at tt, from every pin's activity in a gate-level simulation | run AB, `make idle-power` |
| Every crossing exception with its clocks, bound and reason | one table in the specification, "Crossing exceptions", with the constraints' comments matched to it | commit 55fb4b5 |

Closed: the specification, interface and review tables; the reference model; the RTL of 06a6686, with the reset
release behind each domain's configuration receiver (design review, "Reset release review"); unit benches; the
top-level bench at RTL and on both netlists, with stops aimed at each phase of a coefficient transfer, resets at
every cycle offset of a transfer, words written during soft resets, a clk_orx soft reset inside a capture with the
set checked bit-exact, a stop held through a clk_core soft reset, writer stops inside a clk_core stop, clock gaps at
each monitor's detection time and a root-gate check that fails when a root gate's enable changes while its clock
runs; coverage; constraints for both modes with the crossing table; the flow from synthesis to GDS with root gates
that drive only short wires, delay chains trimmed to the target, a clock round whose moves keep long wires off root
gates and that keeps its best measured database, and an ECO round that pads early clock sinks and repairs
shift-mode hold from the sample inputs; insertion delay and skew in func mode at ss and ff for every domain (run
AB); the hand-off views (`make views`) and the integration manual; the idle-power ratio; the planned size.

Open (`signoff/pending`):
- `skew-insertion`: in run AB, shift mode at ss misses the insertion limit (4.450 ns against 3.5, skew 0.540 ns
  within 0.6), with the kit-rule ss extraction that sign-off also uses; func mode and ff meet both limits for every
  domain. Release 1.3 (run AA) had 4.649 and 0.603 ns in shift mode and missed the func insertion limit for clk_core
  and clk_tx (3.565 and 3.521 ns), release 1.2 (run X) 4.539 and 0.770 ns. clk_scan reaches the root muxes' scan
  inputs 1.5 ns after its pin, and from each mux's output the root gate and the tree take 2.3 to 2.4 ns at ss.
  Run AA's misses came from a root gate that drove long wires, which the clock round's bypass made longer while its
  prediction left the slowdown out, and from a delay buffer that the chain trim kept ahead of clk_core's register
  tree (runs/r15_release_1_4.rst). Attempts: runs/r04_clock_trees.rst, runs/r09_clock_redesign.rst,
  runs/r10_clean_checkout.rst, runs/r11_clock_round.rst, runs/r13_clock_entry.rst (a shared clock entry and one
  strong clk_scan stage, budgeted and not built), runs/r14_release_1_3.rst and runs/r15_release_1_4.rst.
- Weakness: a domain whose clock is stopped when its reset ends leaves reset with the newest words only for writes
  that reached the ring more than about two of the domain's clock edges before the receiver took the transfer
  (interface, "Resets"); RR-2 is covered by a probe simulation outside the project, not by a bench run.
- Weakness: a writer's clock that stops inside an unrequested clk_core stop shorter than clk_ring's arming time
  (about 0.6 us) is not seen, and the capture across it is used (design review LR-6). clk_core's monitors do not
  run while it is stopped, and only clk_core watches the writers.
- Weakness: a restart whose first edge follows a lost-clock declaration within the gate latch's setup time
  (a few tenths of a nanosecond) meets the latch while its enable changes (LR-7). Every asynchronous stop
  detector has this arbitration. The zero-delay bench cannot show it, and the probe sweeps did not meet it.
- Weakness: LR-4 and LR-5 of the design review are covered by a probe simulation and by reasoning, not by a bench
  run.
- Weakness: timing margins are small: sign-off's worst setup +0.0296 ns and hold +0.0304 ns in run AC; in run AB
  setup at ss +0.028 ns in clk_core, hold at ff +0.060 ns in clk_tx and +0.073 ns on clk_core's `configured_q`.
- Weakness of the flow: the routed database, and with it the clock round's result, is not the same in every
  checkout, because detailed routing follows the order in which the database stores objects
  (runs/r13_clock_entry.rst). Run AB was built at one path; a clean clone elsewhere may route differently.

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
steps that passed. A clean clone of a8d5cd4 with an empty HOME ran `.ci/run` in 76 minutes beside layout and
sign-off runs: "ci: 5 of 6 steps passed, failed: mutants" (25 of 30 caught, the survivor that 1e8c186 addresses).
A clean clone of cd24b25 with an empty HOME ran `.ci/run` in 55 minutes beside sign-off runs: "ci: 6 of 6 steps
passed". The commits after it change the ECO round, which CI does not run, the run record, the documents and the
pending list.
