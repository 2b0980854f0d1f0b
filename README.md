# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![placed layout, run E: the six SRAMs in two rows under the power grid](doc/images/placed.png)

## Status

Figures below come from the runs named in `runs/`, on the commit given in each row. Figures through the SRAMs
rest on their typical-only Liberty and are estimates.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells, IMAGE_TAPS = 1 | about 37,000 | 49,950 after synthesis (open: 1.35 times the plan) | run record "Cell count and adder mapping", 34f203b |
| Estimator update | at most 64 clk_core cycles | 52 (`FIGURE update_cycles`, workload run) | bench, 6c0be75 |
| Stop and restart, 20 stops per domain | zero mismatches, at least 4 transfers | pass, 5 transfers in 45,905 core cycles | bench run stop_restart, 8446dc9 |
| Top-level bench at RTL | every run passes | all 12 runs pass; the clk_scan item is open (no run toggles it) | `make bench`, 8446dc9 |
| Placed setup WNS at ss, clk_core | no worse than -0.63 ns | -0.56 ns after detailed placement, without timing-driven global placement | run record "Cell count and adder mapping" (run J), 34f203b |
| Placed setup WNS at ss, clk_tx / clk_orx | no worse than -0.81 ns | +3.288 / +7.524 ns | runs/r02_placed_timing.rst (run E), 0c38af4 |
| `signoff --early` on the placed database | nothing failing | SIGNOFF PARTIAL: lock, constrained, sdc, exceptions, taps pass | run E's 3_place.odb, 0c38af4; `make early` in CI |
| Skew / insertion delay | 0.6 ns / 3.5 ns | not run (no clock tree yet) | |
| Recovery, removal, gating | met at ss and ff | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The design is not signed off. Every open item, with its figure and cause, is in `signoff/pending`.

Closed: the specification, interface and review table; the reference model (29 checks and 31 tests pass); the
full RTL at its planned structure; unit benches bit exact against the model; all twelve runs of the top-level
bench (workload, idle, stop and restart, resets, reset and configuration offsets, lost clock, configuration
while stopped, capture edges, convergence, saturation, silent chain); the
constraints for both modes; the flow through detailed placement with a designed floorplan, power grid and nine
scan chains, meeting setup at ss with ideal clocks (run E); the floorplan and scan check with its failing case.

Open: the cell count (49,950 against about 37,000, most of the difference in the estimator); a bench run on clk_scan; clock trees, routing, GDS and the whole sign-off; coverage and mutants in CI; the
project's scan shift, skew and insertion, four-state reset and idle-power scripts. The locked limits plan 74,000
cells where the specification gives about 37,000; this is listed as `lock-cells`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `txiq.sv` is the top |
| `tb/` | self-checking top-level testbench (Verilator), written from the specification |
| `model/` | Python reference model: lanes, capture words, aligner, estimator, loopback |
| `tests/` | model tests, unit benches, test inputs (`tests/cases/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks and floorplan scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, estimator chapter, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A kit with its
`sky130_fd_sc_hd` cells and `sky130_sram_macros`, and Python 3 with NumPy and pytest.

## Building

`make` with no target builds every stage to the final layout. The stages are `make synth`, `floorplan`,
`global_place`, `place`, `cts`, `route` and `final`, each restartable from the stage whose inputs changed.
`make model` runs the model's checks, `make bench` the sign-off bench check, and `make signoff` the whole
sign-off.

The test command, which `.ci/run` calls, is:

    make ci

It runs the model checks, the unit benches, `signoff run signoff/txiq.toml --only lock,design,bench`, the flow
through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and
scan check with its failing case.
