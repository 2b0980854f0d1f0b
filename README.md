# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![placed layout](doc/images/placed.png)

## Status

Figures below come from the runs named in `runs/`, on the commit given in each row. Figures through the SRAMs
rest on their typical-only Liberty and are estimates.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells (IMAGE_TAPS = 1) | about 37,000 | 45,130 after synthesis | runs/r01_trial_synthesis.rst, 5a93c2c |
| Estimator update | at most 64 clk_core cycles | 49 (unit bench, model count) | tests/unit/estimator, 5a93c2c |
| Placed setup WNS at ss, clk_core | no worse than -0.63 ns | open | |
| Placed setup WNS at ss, clk_tx / clk_orx | no worse than -0.81 ns | open | |
| Top-level bench at RTL | every run passes | open | |
| Skew / insertion delay | 0.6 ns / 3.5 ns | not run (no clock tree yet) | |
| Recovery, removal, gating | met at ss and ff | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The design is not signed off. What is open is listed in `signoff/pending` and below.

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
