# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![routed layout, run F: the six SRAMs in two rows, the lanes west and the estimator east in the middle band](doc/images/routed.png)

## Status

The design is not signed off. Run F is the first pass to GDS: commit 47061ca's RTL and flow, routed and
streamed, then judged by one whole `signoff run` in both modes at ss, tt and ff in 49 minutes (runs/r05_first_pass.rst).
Its verdict was SIGNOFF FAIL: besides the open items below, stale pending rows failed, and they are now removed.
Figures come from the runs named in `runs/`. Figures through the SRAMs rest on their typical-only Liberty and
are estimates.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells, IMAGE_TAPS = 1 | about 37,000 | 49,950 after synthesis on main's RTL (open: 1.35 times the plan, the estimator takes 21,500); run F's RTL: 88,272, 97,553 routed | runs/r03_cell_count.rst (run L), f9c08f1; run F, 47061ca |
| Estimator update | at most 64 clk_core cycles | 52 (`FIGURE update_cycles`, workload run) | bench, 8446dc9 |
| Stop and restart, 20 stops per domain | zero mismatches, at least 4 transfers | pass at RTL, 5 transfers in 45,905 core cycles; fails in gate simulation from random starts, a bench fault (open) | bench run stop_restart, 8446dc9; signoff gatesim, run F |
| Setup at ss, func | no negative slack | clk_core +0.486, clk_tx +2.668, clk_orx +5.919, clk_ring +51.93 ns | run F, signoff slack |
| Hold at ff, func | no negative slack | clk_core +0.008, clk_tx +0.083, clk_orx +0.136, clk_ring +0.186 ns | run F, signoff slack |
| Hold, shift mode | no negative slack | -0.81 ns at `scan_out[8]`, -0.24 ns at `scan_in[5]` (open) | run F, signoff slack |
| Recovery, removal, clock gating | met at ss and ff | recovery +6.95 ns at ss, removal +0.064 ns at ff; gating met | run F, signoff slack |
| Skew in a domain, ss | at most 0.6 ns | clk_core 0.70, clk_tx 0.67, clk_orx 0.26, clk_ring 0.04 ns; shift 3.07 ns (open) | `make clock-skew`, run F, extracted |
| Insertion delay, ss | at most 3.5 ns | clk_core 4.91, clk_tx 4.15, clk_orx 3.51, clk_ring 2.08 ns (open); all within both limits at ff | `make clock-skew`, run F, extracted |
| Port registers near the mean arrival | signoff clocks check | met in func; shift 2.34 ns against 1.2 (open) | run F, signoff clocks |
| Clock-pin slew at tt | at most 150 ps | 243 ps on 97 of 4,498 pins (open) | run F, signoff clocks |
| Utilization | 46% at the start | 46.6% at the floorplan, 49.1% routed | `make utilization`, run F |
| Routing, met1 to met4 | no overflow, no DRC marker | no overflow; router check clean | run F, signoff routing |
| Antennas | none | 1 net (`u_obs_ram0` addr1[2], met4) (open) | run F, signoff antenna |
| DRC (kit's KLayout deck), LVS | clean | both clean; the SRAMs are black boxes to both, density was not checked | run F, signoff drc, lvs |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | slew over 0.75 ns on 252 pins at ss, worst 2.78 ns in the reciprocal (open); capacitance and fanout met | run F, signoff electrical |
| Scan shift, nine chains | every chain shifts | pass: 4,498 registers, 267 x4, 1,003/1,004/1,003, 114, 306 | `make scan-shift`, run F |
| Four-state reset | no unknown control output | pass | `make four-state`, run F |
| Idle standard-cell power | at most 15% of full load | not judged: the bench's idle window has the estimator busy (open) | `make idle-power` |
| Power, workload at tt | measured | 75.6 mW, of which 31.3 mW in the SRAMs (estimate) | run F, signoff power |
| Static IR drop | at most 3% per rail | VPWR 0.24%, VGND 0.24%, fed over the 256 met5 pin shapes of the grid | run F, signoff ir |
| Coverage | 90% of lines and branches | met | run F, signoff coverage |
| Mutants | 26 of 30 and 14 of 20 | 18 of 30 (open) | run F, signoff mutants |

The whole list of open items, with figures and causes, is `signoff/pending`.

Closed: the specification, interface and review table; the reference model; the full RTL; unit benches bit exact
against the model; all twelve runs of the top-level bench at RTL; constraints for both modes; the flow from
synthesis to GDS with a designed floorplan, power grid, nine scan chains, designed clock roots (pin buffers,
root gate at the centre of its sinks, mux beside it) and a trimmed control island; routing on met1 to met4 with
no overflow and a clean router check; the crossings, with a scheme and reason for each; the project's scan
shift, four-state reset, skew and insertion, and utilization scripts, each seen to fail on a bad input.

Open:
- Gate-level simulation fails from random starts on both netlists while the equivalence proof passes. The cause
  is in the testbench: it takes the coefficient sender's shadow, which has no reset by the specification, as zero
  and records its power-up contents as a coefficient set. The bench now reads the shadow once after power-on
  (commit 8fe3a0d): in a trial on run F's netlists all 60 starts passed on the RTL and on both netlists, and on
  main's RTL six runs pass from a random start and from all ones. Gate simulation has not been repeated by
  sign-off since.
- The cell count: 49,950 on main's RTL (carry-save lanes, single-add aligner sums, the adder map under `-noabc`),
  1.35 times the plan; the rest of the gap is the estimator. Run L took this RTL through global routing with no
  overflow and setup met at ss after repair, and through detailed routing to no violations; its antenna rounds,
  final stage and sign-off have not run, so every layout figure above is still run F's, on the RTL before this
  change.
- Insertion delay on clk_core, clk_tx and clk_orx, and skew on clk_core and clk_tx, at ss (three attempts in runs/r04_clock_trees.rst: stock tree, designed roots, island trim and larger leaf clusters).
- Shift-mode common latency and hold. The ECO round (`make eco`, `flow/eco.tcl`) pads each domain's clk_scan
  input and was tried on run F: the padding and repair ran, its detailed route stopped on DRT-1010. The final
  stage does not read it.
- Mutants (18 of 30), the `rtl` check (210 registers of the estimator's queue are matched under other names after
  synthesis), one antenna net, slew on 252 pins, the idle-power ratio, and the clock slew at tt.
- RTL freeze is not declared: the layout and sign-off have to be repeated on the RTL with the cell-count change.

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
| `doc/` | specification, interface, estimator chapter, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Magic and Netgen, the sky130A kit with its
`sky130_fd_sc_hd` cells and `sky130_sram_macros`, and Python 3 with NumPy and pytest.

## Building

`make` with no target builds every stage to the final layout and its GDS. The stages are `make synth`,
`floorplan`, `global_place`, `place`, `cts`, `route` and `final`, each restartable from the stage whose inputs
changed; `make eco` runs the ECO round on the routed database. `make signoff` rebuilds what is missing, runs the
whole sign-off and then the project's own checks (`scan-shift`, `four-state`, `clock-skew`, `utilization`,
`idle-power` and their failing cases).

The test command, which `.ci/run` calls, is:

    make ci

It runs the model checks, the unit benches, `signoff run signoff/txiq.toml --only lock,design,bench,coverage`,
the flow through global placement with its checks, `signoff run --early` on the placed database, and the
floorplan and scan check with its failing case.
