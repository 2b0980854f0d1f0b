# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![routed layout, run M: the six SRAMs in two rows, the logic in the middle band](doc/images/routed.png)

## Status

The design is not signed off. Run M took the frozen RTL (commit 1fa0a41, 49,157 cells) to GDS with the flow of
that commit, and one whole `signoff run` in both modes at ss, tt and ff judged it with the configuration and bench
of 2b46e16 in 37 minutes (runs/r07_run_m.rst). The figures below are run M's unless a row says otherwise. Its verdict was SIGNOFF FAIL: 23 checks passed, `antenna` failed on
one net, and `slack`, `clocks`, `electrical`, `bench` (clk_scan) and `mutants` were open. The bench of ec30e60 has
since closed the last two: in sign-off's own checks it passes with clk_scan toggled, catches 27 of 30 and 16 of 20
mutants, and passes gate simulation on run M's netlists. Figures through the SRAMs rest on their typical-only
Liberty and are estimates.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells | about 37,000 | 49,157 after synthesis (open: 1.33 times the plan, the estimator takes about 21,000) | run M, 1fa0a41 |
| Estimator update | at most 64 clk_core cycles | 52 (`FIGURE update_cycles`, workload run) | run M, signoff goals |
| Stop and restart, 20 stops per domain | zero mismatches, at least 4 transfers | pass, 5 transfers in 45,246 core cycles, at RTL and on both netlists | run M, signoff bench and gatesim |
| Setup at ss, func | no negative slack | clk_core +0.194, clk_tx +3.033, clk_orx +6.082, clk_ring +51.78 ns | run M, signoff slack |
| Hold at ff, func | no negative slack | clk_core +0.036, clk_tx +0.056, clk_orx +0.103, clk_ring +0.192 ns | run M, signoff slack |
| Hold, shift mode | no negative slack | met at ss and tt; -0.022 ns at ff from `scan_in[6]` (open) | run M, signoff slack |
| Recovery, removal, clock gating | met at every corner | recovery +6.95 ns at ss, removal +0.094 ns at ff; gating met | run M, signoff slack |
| Port registers near the mean arrival | signoff clocks check | met in both modes; shift 0.27 ns against 1.2 | run M, signoff clocks |
| Clock-pin slew at tt | at most 150 ps | 259 ps on 105 of 4,797 pins (open) | run M, signoff clocks |
| Skew in a domain, ss | at most 0.6 ns | clk_core 0.84, clk_tx 0.74, clk_orx 0.39, clk_ring 0.06 ns; shift 1.06 ns (open) | `make clock-skew`, run M, extracted |
| Insertion delay, ss | at most 3.5 ns | clk_core 4.65, clk_tx 4.05, clk_orx 3.41, clk_ring 2.07 ns (open); all within both limits at ff | `make clock-skew`, run M, extracted |
| Routing, met1 to met4 | no overflow, no DRC marker | no overflow; router check clean | run M, signoff routing |
| Antennas | none | 1 net, `u_obs_ram1` addr1[7] on met4 (open) | run M, signoff antenna |
| DRC (kit's KLayout deck), LVS | clean | both clean; the SRAMs are black boxes to both | run M, signoff drc, lvs |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | slew over 0.75 ns on 80 pins at ss, two buf_4 nets of 70 loads on the state SRAM's address (open); capacitance and fanout met | run M, signoff electrical |
| Register names and next states against the RTL | proved | 4,797 registers proved | run M, signoff rtl |
| Scan shift, nine chains | every chain shifts | pass: 4,797 registers | `make scan-shift`, run M |
| Four-state reset | no unknown control output | pass | `make four-state`, run M |
| Idle standard-cell power | at most 15% of full load | 1.4% at tt (1.31 mW against 96.2 mW), estimator idle through the window | `make idle-power`, run M, bench of ec30e60 |
| Power, workload at tt | measured | 66.3 mW, of which 30.5 mW in the SRAMs (estimate) | run M, signoff power |
| Static IR drop | at most 3% per rail | 0.21%, fed over the 252 met5 pin shapes of each rail | run M, signoff ir |
| Die | as small as the plan allows | 2,413 x 1,741 um, 4.20 mm2, 49.0% utilization | run M, signoff placement |
| Coverage | 90% of lines and branches | 97.8% of lines, 97.1% of branches | bench of ec30e60, signoff coverage |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | bench of ec30e60, signoff mutants |

The whole list of open items, with figures and causes, is `signoff/pending`.

Closed: the specification, interface and review table; the reference model; the full RTL, frozen at 1fa0a41;
unit benches bit exact against the model; the top-level bench at RTL and on both netlists, with a capture-mode
segment on clk_scan and an idle window with the estimator idle; mutants and coverage; constraints for both modes;
the flow from synthesis to GDS with a designed floorplan, power grid, nine scan chains, designed clock roots (pin
buffers, root gate at the centre of its sinks, mux beside it), a trimmed control island and a common shift-mode
latency; routing on met1 to met4 with no overflow and no router marker; the crossings, with a scheme and reason
for each; the register-level comparison with the RTL; the idle-power ratio; the project's scan shift, four-state
reset, skew and insertion, and utilization scripts, each seen to fail on a bad input, and the idle-power script,
which failed at 55% on the earlier bench's idle window, when the estimator was busy through it.

Open:
- Clock-pin slew at tt, one antenna net, two wide nets over the slew limit and a 22 ps shift hold miss at ff on
  run M. The ECO round (`make eco`) ran on run M's routed database (runs/r07_run_m.rst): clock-pin slew fell to 13
  pins over and slew at ss to 12 pins, but the nets of its upsized drivers were left open and three antenna nets
  remained, so the final stage reads the router's database. The tree step that splits clock nets before routing
  (`flow/clock_slew.tcl`) has been tried only at placement.
- Insertion delay on clk_core and clk_tx, and skew on both, at ss (three attempts in runs/r04_clock_trees.rst:
  stock tree, designed roots, island trim and larger leaf clusters).
- The cell count: 1.33 times the plan on the frozen RTL; the rest of the gap is the estimator.

The locked limits plan 74,000 cells where the specification gives about 37,000; this is listed as `lock-cells`.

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
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A kit with its
`sky130_fd_sc_hd` cells and `sky130_sram_macros`, and Python 3 with NumPy and pytest.

## Building

`make` with no target builds every stage to the final layout and its GDS. The stages are `make synth`,
`floorplan`, `global_place`, `place`, `cts`, `route` and `final`, each restartable from the stage whose inputs
changed. `make eco` runs the ECO round (`flow/eco.tcl`) on the router's database; the final stage reads the
router's database, because run O's ECO round ended with router markers (see the status). `make views` writes the hand-off views of the final database into `build/views`: GDS, a LEF abstract,
Liberty timing models at ss, tt and ff (one session a corner), the gate netlist with and without power pins, SPEF
for each corner, the SDC of each mode and the scan chain list, and checks their pins against the database.
`make signoff` rebuilds what is missing, runs the whole sign-off, the project's own checks (`scan-shift`,
`four-state`, `clock-skew`, `utilization`, `idle-power`, each with its failing case) and then `make views`.
`doc/integration.rst` is the integration manual.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model checks, the unit benches, `signoff run signoff/txiq.toml --only lock,design,bench,coverage`,
sign-off's mutants, the flow through global placement with its checks, `signoff run --early` on the placed
database, and the floorplan and scan check with its failing case. Every step runs, and the last line counts the
steps that passed. A clean clone with an empty HOME ran `.ci/run` in 31 minutes on commit 556c95d, with a flow
run beside it on 8 threads: "ci: 6 of 6 steps passed".
