# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![routed layout, run U: the six SRAMs in two rows, the logic in the middle band](doc/images/routed.png)

## Status

Release 1.2 is commit 8c38f59. It keeps every file of the frozen design of release 1.1 (792c15b) and adds to the
functional ECO of the stop controller a bench case for the one untested weakness of that ECO. `make signoff` and
then `make signoff-eco` ran on a clean clone of 8c38f59 with an empty build folder and an empty HOME, nothing
seeded (runs X and Y, runs/r13_clock_entry.rst). The figures below are theirs unless a row names another run.
Figures through the SRAMs rest on their typical-only Liberty and are estimates.

The block is not signed off. Run X gave SIGNOFF PASS with 30 checks, the record against `runs/signoff.csv`
included, and every own script passed but `make clock-skew`, which fails in shift mode at ss (insertion 4.539 ns
against 3.5, skew 0.770 ns against 0.6) and in func mode at ss for clk_tx (skew 0.770 ns). Release 1.1's runs U
and V had built the same placement with another routing and met func mode (clk_tx 3.337 and 0.417 ns). Detailed
routing depends on the order in which the database stores a few buffers, which differed in run X's checkout,
and the clock round then took moves on clk_tx that the extraction after rerouting did not confirm. A clock round
that undoes such a round brought run X's database back within the func limits but failed sign-off's slew limit
at one SRAM clock pin (0.75 ns, run Z), so it was not adopted. A last attempt at the shift-mode insertion was
budgeted on run V's database, a shared clock entry and one strong clk_scan stage, and neither fits, so neither
was built. `--release` was not run, because an own script fails and `skew-insertion` is open.

The block with the functional ECO is not signed off either. Run Y gave SIGNOFF PASS with 31 checks: [frozen]
found no change of ports, pins, outline, clock tree or placed cells against run X's database, 18 cells were added
(target at most 23), equivalence held against the patched RTL's synthesis, and the bench passed at RTL and on
both netlists with `stop_restart +seed=23 +core_window`. Scan shift, four-state and the ECO's views (VIEWS PASS)
passed, and `make signoff-eco` exited 0, but its clock tree is run X's, so run X's clock-skew failure stands for
it. The ECO (specification, "Functional ECO: stop controller") mends a fault that the bench found on the frozen
RTL: a clk_tx stop shorter than the monitor's detection time and restarted with a short pulse was declared lost
after `stop_ack_tx` fell, which closed a running domain's gate (`stop_restart` seeds 23, 31, 77, 166 and 186 of 1
to 200 fail on the frozen RTL, none with the ECO). A held stop request now reloads the settle count, so
`stop_ack` falls at the 19th edge after `stop_req` falls (the third before). The RTL and bench changes are patches
in `eco/`, the layout change is a script on the frozen `6_final.odb` (15 logic cells and 3 buffers), and
`signoff/txiq_eco.toml` signs it off with the same limits and a [frozen] table. In release 1.2 the ECO's stop run
continues with 30 clk_core stops aimed at clk_ring's detection time. Seven of them can be declared lost after
`stop_ack_core` fell, and the run passes with no update lost.

Release 1.0 (2ceacf2, run S) passed the `signoff` command with the clock limits missed in both modes; it stays
buildable from its commit.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells | about 49,000 after synthesis (planned size corrected, specification "Size") | 49,157 after synthesis, 54,189 placed | run X, signoff size |
| Estimator update | at most 64 clk_core cycles | 52 | run X, signoff goals |
| Die area | at most 4,210,000 um2 | 2,413 x 1,741 um, 4,200,829 um2, 49.0% utilization | run X, signoff goals, `make utilization` |
| Setup at ss, func | no negative slack | clk_core +0.117, clk_tx +2.539, clk_orx +6.136, clk_ring +51.74 ns | run X, signoff slack, `scripts/worst_paths.tcl` |
| Hold at ff, func | no negative slack | clk_core +0.102 (SRAM data pin, estimate), clk_tx +0.071, clk_orx +0.140, clk_ring +0.192 ns between registers; +0.055 ns on the input path from `tx_in_data[37]` to `u_lane1/history_q[13]` (sign-off's worst) | run X, signoff slack, `scripts/worst_paths.tcl` |
| Setup and hold, shift | no negative slack | setup +14.49 ns at ss; hold +0.207 ns at ss (from `tx_in_data[24]`) and +0.026 ns at ff (from `tx_in_data[37]` to `u_lane1/history_q[13]`) | run X, signoff slack |
| Insertion delay, ss, func | at most 3.5 ns | clk_core 3.285, clk_tx 3.465, clk_orx 2.758, clk_ring 2.018 ns with the kit-rule ss extraction (sign-off's) | run X, `make clock-skew` |
| Skew in a domain, ss, func | at most 0.6 ns | clk_core 0.219, clk_tx 0.770 (open), clk_orx 0.313, clk_ring 0.093 ns; run U had clk_tx at 0.417 ns | run X, `make clock-skew` |
| Insertion and skew, shift, ss | at most 3.5 and 0.6 ns | 4.539 ns and 0.770 ns (both open); run U had 4.431 and 0.424 ns | run X, `make clock-skew` |
| Insertion and skew at ff | as above | func: clk_core 1.215 and 0.090, clk_tx 1.262 and 0.282, clk_orx 1.043 and 0.156, clk_ring 0.782 and 0.044 ns; shift: 1.668 and 0.282 ns | run X, `make clock-skew` |
| Port registers near the mean arrival | signoff clocks | met | run X, signoff clocks |
| Clock-pin slew at tt | at most 150 ps | 144.3 ps, no pin over | run X, signoff clocks |
| Slew at ss | at most 0.75 ns (SDC) | met, no pin over | run X, signoff electrical |
| Capacitance, fanout | Liberty and SDC limits | met | run X, signoff electrical |
| Antennas | none | none | run X, signoff antenna |
| Routing, met1 to met4 | no overflow, no DRC marker | no overflow, no marker, no open | run X, signoff routing |
| DRC (kit's KLayout deck), LVS | clean | clean; the SRAMs are black boxes to both | run X, signoff drc, lvs |
| Register names and next states against the RTL, equivalence | proved | pass | run X, signoff rtl, equiv |
| Static IR drop | at most 3% per rail | 0.21% (3.72 mV) | run X, signoff ir |
| Power, workload at tt | measured | 65.8 mW, SRAMs included (estimate) | run X, signoff power |
| Idle standard-cell power | at most 15% of full load | 2.9% at tt, from every pin's activity in a gate-level simulation | run X, `make idle-power` |
| Scan shift, nine chains | every chain shifts | pass, 4,797 registers | run X, `make scan-shift` |
| Four-state reset | no unknown control output | pass | run X, `make four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass | run X, signoff coverage, mutants |

Exit criteria for the hand-off:

| Criterion | Figure | Run, commit |
|---|---|---|
| Recovery, removal and clock-gating checks clean at ss and ff on the final database with its extraction | recovery +6.115 ns (ss), +10.03 ns (ff); removal +0.301 ns (ss), +0.097 ns (ff); clock-gating setup and hold met at both corners in both modes (run U: worst hold +3.83 ns at ss and +1.31 ns at ff, GATE pins of the root gates) | run X, signoff slack; run U, `scripts/worst_paths.tcl` |
| Stop and restart, 20 random stops of each of clk_core, clk_tx and clk_orx within 50,000 core cycles, no mismatch, at RTL and on the final netlist, and stops aimed at each phase of a coefficient transfer | pass at RTL and on run X's netlists (committed seed 3): 43,679 core cycles in the random part, 5 transfers; 13 stops met a transfer (clk_core 4, clk_tx 4, clk_orx 5), of which 12 aimed and 1 random; resets at every cycle offset of a coefficient and a configuration transfer pass. Seed 23 fails on the frozen RTL (`stop-short-restart`); with the functional ECO it passes at RTL and on both netlists (46,361 core cycles, 14 stops met a transfer: clk_core 4, clk_tx 6, clk_orx 4), and seeds 1 to 200 pass at RTL; the ECO's run continues with 30 clk_core stops aimed at clk_ring's detection time, 7 of them in the window, and passes | run X, signoff bench and gatesim; ECO: run Y, runs/r12_eco.rst and runs/r13_clock_entry.rst |
| Idle-power ratio from the workload and idle runs on the final netlist with its parasitics | 2.9% at tt | run X, `make idle-power` |
| Every crossing exception with its clocks, bound and reason | one table in the specification, "Crossing exceptions" (31 exceptions in 17 rows), with the constraints' comments matched to it | commit 556c95d |

Closed: the specification, interface and review tables; the reference model; the RTL, frozen at 1fa0a41; unit
benches; the top-level bench at RTL and on both netlists, with stops aimed at each phase of a coefficient
transfer and resets at every cycle offset of a transfer; coverage and mutants; constraints for both modes with
the crossing table; the flow from synthesis to GDS with the redesigned clock roots and chain trim, SRAM input
buffers at the pins, shift-mode hold in the flow's own repair, the slew repair after the antenna diodes, the
clock round on the routed database and an ECO stage that the final stage reads; every sign-off check, slew at ss
and clock-pin slew at tt among them; insertion delay and skew at ff, and insertion delay in func mode at ss;
the hand-off views (`make views`) and the integration manual; the idle-power ratio on the definition of the
specification; the planned size, corrected to the synthesized count; the functional ECO of the stop controller
with its own sign-off configuration, and its bench case for the clk_core stop window (design review EC-5).

Open (`signoff/pending`):
- `skew-insertion`: in release 1.2 (run X), shift mode at ss misses both limits (insertion 4.539 ns against 3.5,
  skew 0.770 ns against 0.6) and func mode at ss misses the skew limit in clk_tx (0.770 ns), with the kit-rule ss
  extraction that sign-off also uses. Release 1.1 (runs U and V) had 4.431 and 0.424 ns in shift mode and met
  func mode. Below each root mux the root gate and four clkbuf_16 levels take 2.4 to 2.5 ns at ss, so clk_scan
  must reach a mux output within about 1 ns of its pin, while a port, a buffer and a mux take 0.93 ns with short
  wires. Attempts: stock tree, designed roots, island trim and larger clusters (runs/r04_clock_trees.rst), the
  redesign of runs N and O (runs/r09_clock_redesign.rst), clock buffers at the SRAM clock pins
  (runs/r10_clean_checkout.rst), the clock round (runs/r11_clock_round.rst), and a last, budgeted attempt
  (runs/r13_clock_entry.rst): a shared clock entry at the north centre, with the root muxes at the pins, lands at
  3.49 ns (registers) and 3.56 ns (macros) at global route with a shift-mode skew of 0.65 ns, and one strong
  clk_scan stage at 3.91 ns, so neither was built. The func-mode miss of run X comes from the clock round's
  third round on another routing of the same placement; a round that undoes a worsening round (run Z) met func
  mode and failed one slew limit, and was not adopted.
- `stop-short-restart`, frozen design only: the bench's `stop_restart` run fails on the frozen RTL with
  `+seed=23` (seeds 23, 31, 77, 166 and 186 of 1 to 200; the committed seed 3 passes). A clk_tx stop of about
  64 ns whose restart begins with a 0.4 ns pulse puts two clk_tx edges inside one clk_core cycle, the clk_core
  monitor sees no toggle for eight cycles and declares clk_tx lost after `stop_ack_tx` has fallen, and the root
  gate closes for about 21 clk_tx edges, so output samples are lost. The functional ECO of the stop controller
  mends it (above); by the ECO rule the frozen RTL keeps the fault.
- Weakness: hold at ff on the `tx_in_data` input paths stands at +0.026 ns in shift mode and +0.055 ns in func
  mode (run X, from `tx_in_data[37]` to `u_lane1/history_q[13]`; run U had +0.0037 and +0.042 ns), because the
  port delays refer to clk_tx's mean arrival, which lies before those registers' clocks. It meets the limit with
  little margin.
- Weakness of the flow: the routed database, and with it the clock round's result, is not the same in every
  checkout. Run X's placement equals run V's, but five buffers and one net are stored in another order, and
  detailed routing follows that order (runs/r13_clock_entry.rst).
- Weakness of the ECO: clk_ring declares clk_core lost 0.8 to 1.1 us after its last edge, so a clk_core stop of
  about 0.61 to 0.84 us can still be declared lost after its acknowledge fell, and clk_core's gate then closes
  for 26 to 35 edges while the domain runs (design review EC-5). The ECO's bench now aims stops at that window
  and shows that the pause only delays the domain's work; it stays a weakness, not a fault.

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
| `eco/` | the functional ECO of the stop controller: RTL and bench patches, its layout script, its design description |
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
most three times. `make eco` runs the ECO round (`flow/eco.tcl`) on that database, and the final stage reads its
result. The round splits clock leaves over the clock-pin limit, upsizes or buffers the drivers of nets near the
slew limit, mends setup and hold, and routes again; a database with nothing to mend passes through unchanged.
Antennas are then repaired in a session of their own (`flow/eco_antennas.tcl`). `make views` writes the hand-off views of the final database into `build/views`: GDS, a LEF abstract,
Liberty timing models at ss, tt and ff (one session a corner), the gate netlist with and without power pins, SPEF
for each corner, the SDC of each mode and the scan chain list, and checks their pins against the database.
`make signoff` rebuilds what is missing, runs the whole sign-off, the project's own checks (`scan-shift`,
`four-state`, `clock-skew`, `utilization`, `idle-power`, each with its failing case; `clock-skew` reads the
final database extracted with the kit's rules for each corner) and then `make views`.
`make signoff-eco` builds the functional ECO on the frozen final database: the patched copy of the RTL and bench
(`build/eco/src`, from `eco/*.patch`), the patched RTL synthesized for the equivalence check, the layout script
`eco/monitor.tcl` with its antenna repair, final report and GDS (`build/flow/results/sky130hd/txiq/eco/`), then
`signoff run signoff/txiq_eco.toml`, the scan shift and four-state checks on the ECO's netlist and its hand-off
views in `build/eco/views`. `doc/integration.rst` is the integration manual.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model checks, the unit benches, `signoff run signoff/txiq.toml --only lock,design,bench,coverage`,
sign-off's mutants, the flow through global placement with its checks, `signoff run --early` on the placed
database, the floorplan and scan check with its failing case, and `signoff run signoff/txiq_eco.toml --only
lock,design,bench` on the ECO's patched RTL and bench. Every step runs, and the last line counts the steps that
passed. A clean clone of 93ae525 with an empty HOME ran `.ci/run` in 30 minutes, beside a sign-off run on the
same machine: "ci: 7 of 7 steps passed" (d04aeb6 too, in 25 minutes). A clean clone of 8c38f59 (release 1.2),
beside run X: "ci: 7 of 7 steps passed" in 29 minutes. The commits after it change only the run record, the
sign-off record, the pending list and the documents.
