# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![routed layout, run O: the six SRAMs in two rows, the logic in the middle band](doc/images/routed.png)

## Status

The design is not signed off, and release 1.0 is not marked: its condition, one `make signoff` from a clean
checkout, has not been run. The figures below come from run O (runs/r09_clock_redesign.rst): the frozen RTL
(commit 1fa0a41) and run M's placement, with the tree, global routing and detailed routing of the flow of commit
9ace0d9, judged by one whole `signoff run ... --record` in both modes at ss, tt and ff with the configuration of
that commit (38 minutes on 8 cores), and by the project's own scripts. The verdict was SIGNOFF OPEN: 28 checks
passed and `electrical` (slew at ss on 14 pins) is open. The own scripts miss the insertion delay at ss on clk_core
and clk_tx and the shift-mode insertion and skew. Figures through the SRAMs rest on their typical-only Liberty and
are estimates.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells | about 49,000 after synthesis (planned size corrected, specification "Size") | 49,157 | run M synthesis, 1fa0a41 |
| Estimator update | at most 64 clk_core cycles | 52 | run O, signoff goals |
| Die area | at most 4,210,000 um2 | 2,413 x 1,741 um, 4,200,800 um2, 48.9% utilization | run O, signoff goals, `make utilization` |
| Setup at ss, func | no negative slack | clk_core +0.097, clk_tx +2.694, clk_orx +6.137, clk_ring +51.68 ns | run O, signoff slack, `scripts/worst_paths.tcl` |
| Hold at ff, func | no negative slack | clk_core +0.090, clk_tx +0.012 (port tx_in_data[66]), clk_orx +0.147, clk_ring +0.192 ns | run O, signoff slack, `scripts/worst_paths.tcl` |
| Setup and hold, shift | no negative slack | setup +14.06 ns at ss; hold +0.188 ns at ss, +0.015 ns at ff | run O, signoff slack |
| Insertion delay, ss, func | at most 3.5 ns | clk_core 3.724, clk_tx 3.569, clk_orx 2.741, clk_ring 2.048 ns with sign-off's ss extraction; 3.580, 3.330, 2.685, 1.971 ns with the flow's extraction (open: clk_core and clk_tx) | run O, `scripts/clock_skew.tcl` |
| Skew in a domain, ss, func | at most 0.6 ns | clk_core 0.441, clk_tx 0.520, clk_orx 0.302, clk_ring 0.063 ns (sign-off's ss extraction) | run O, `scripts/clock_skew.tcl` |
| Insertion and skew, shift, ss | at most 3.5 and 0.6 ns | 4.832 and 0.675 ns (open) | run O, `scripts/clock_skew.tcl` |
| Skew and insertion at ff | as above | within both limits in both modes | run O, `make clock-skew` |
| Port registers near the mean arrival | signoff clocks | met; shift 0.288 ns against 1.2 | run O, signoff clocks |
| Clock-pin slew at tt | at most 150 ps | 147.6 ps, no pin over | run O, signoff clocks |
| Slew at ss | at most 0.75 ns (SDC) | 14 pins over, worst 0.906 ns, on nets that took antenna diodes after the slew repair (open) | run O, signoff electrical |
| Capacitance, fanout | Liberty and SDC limits | met | run O, signoff electrical |
| Antennas | none | none | run O, signoff antenna |
| Routing, met1 to met4 | no overflow, no DRC marker | no overflow, no marker, no open | run O, signoff routing |
| DRC (kit's KLayout deck), LVS | clean | clean; the SRAMs are black boxes to both | run O, signoff drc, lvs |
| Register names and next states against the RTL, equivalence | proved | pass | run O, signoff rtl, equiv |
| Static IR drop | at most 3% per rail | 0.21% | run O, signoff ir |
| Power, workload at tt | measured | 65.8 mW, SRAMs included (estimate) | run O, signoff power |
| Idle standard-cell power | at most 15% of full load | 2.9% at tt, from every pin's activity in a gate-level simulation | run O, `make idle-power` |
| Scan shift, nine chains | every chain shifts | pass, 4,797 registers | run O, `make scan-shift` |
| Four-state reset | no unknown control output | pass | run O, `make four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass | run O, signoff coverage, mutants |

Exit criteria for the hand-off:

| Criterion | Figure | Run, commit |
|---|---|---|
| Recovery, removal and clock-gating checks clean at ss and ff on the final database with its extraction | recovery +6.08 ns (ss), +10.02 ns (ff); removal +0.296 ns (ss), +0.095 ns (ff); clock-gating setup and hold met at both corners in both modes, worst +3.96 ns hold at ss and +1.36 ns at ff (GATE pins of the root gates) | run O, signoff slack; `scripts/worst_paths.tcl` |
| Stop and restart, 20 random stops of each of clk_core, clk_tx and clk_orx within 50,000 core cycles, no mismatch, at RTL and on the final netlist | pass at RTL and on run O's netlists: 43,679 core cycles, 5 transfers (4 within the stops), 1 stop met a transfer (a clk_orx stop) | run O, signoff bench and gatesim |
| Idle-power ratio from the workload and idle runs on the final netlist with its parasitics | 2.9% at tt | run O, `make idle-power` |
| Every crossing exception with its clocks, bound and reason | one table in the specification, "Crossing exceptions" (31 exceptions in 17 rows), with the constraints' comments matched to it | commit 556c95d |

Closed: the specification, interface and review tables; the reference model; the RTL, frozen at 1fa0a41; unit
benches; the top-level bench at RTL and on both netlists; coverage and mutants; constraints for both modes with
the crossing table; the flow from synthesis to GDS with the redesigned clock roots and chain trim, SRAM input
buffers at the pins, and shift-mode hold in the flow's own repair; hold in both modes, antennas and clock-pin slew
at sign-off; the hand-off views (`make views`) and the integration manual; the idle-power ratio on the definition
of the specification; the planned size, corrected to the synthesized count.

Open (`signoff/pending`):
- Slew at ss on 14 pins (worst 0.906 ns), on nets that take antenna diodes after the slew repair of global
  routing. Three fixes inside global routing failed (runs/r09_clock_redesign.rst), and the ECO round that upsizes
  their drivers ended its detailed route with 41 router markers, so the final stage reads the router's database.
- Insertion delay at ss on clk_core (3.724 ns) and clk_tx (3.569 ns), and in shift mode (4.832 ns, skew
  0.675 ns). What limits them is the tree builder's depth below the root gates (four to five levels of clkbuf_16
  at 0.37 to 0.52 ns each at ss), the root gate (0.49 ns) and, in shift mode, the clk_scan trunk. Attempts:
  stock tree, designed roots, island trim and larger clusters (runs/r04_clock_trees.rst), and the redesign of
  runs N and O.
- Release 1.0 waits for one `make signoff` from a clean checkout.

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
steps that passed. A clean clone with an empty HOME ran `.ci/run` in 30 minutes on commit 7675387: "ci: 6 of
6 steps passed".
