# Andong-TXIQ

Andong-TXIQ is a four-chain transmit IQ-imbalance and LO-leakage corrector for the digital front end of a 4T4R
small-cell radio. Each chain's lane adds an image FIR on the input's conjugate and a leakage offset to the
12-bit I/Q stream at 61.44 MHz. A loopback sequencer, a delay aligner and a recursive least-squares estimator
at 79 MHz measure the residual impairments of each chain through one shared observation receiver and send
new coefficients to the lanes. The block is one flat level, `txiq`, in sky130hd, with six SRAM macros.

![routed layout, run S: the six SRAMs in two rows, the logic in the middle band](doc/images/routed.png)

## Status

Release 1.0 is commit 2ceacf2. It passes the `signoff` command and is not signed off: the specification
defines sign-off as one `make signoff` with SIGNOFF PASS and the project's own scripts passing, and `make
clock-skew` fails at ss, because the clock insertion delay and skew limits are missed (figures in the table
below and in `signoff/pending`), so `make signoff` exits non-zero. `make signoff` on a clean clone of 2ceacf2 gave
SIGNOFF PASS with 30 checks passing, in both modes at ss, tt and ff, and `signoff run signoff/txiq.toml
--release` on the same database gave SIGNOFF PASS with 30 checks. The figures below come from that database,
run S (runs/r10_clean_checkout.rst), which `make signoff` built on a clean clone of 4c47c0b; 2ceacf2 keeps that
commit's RTL, constraints and flow and adds the sign-off record (`runs/signoff.csv`, from `signoff run --record`
on run S) and the documents. On 4c47c0b itself every check passed but the record, whose figures were then run
R's (873 excepted endpoints against 871). The other own scripts pass. The build folder of run S was
seeded with run P's stages up to the clock tree, whose inputs are identical (the content stamps kept them), and
the flow ran from global routing on. Figures through the SRAMs rest on their typical-only Liberty and are
estimates.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells | about 49,000 after synthesis (planned size corrected, specification "Size") | 49,157 after synthesis, 54,203 placed | run S, 4c47c0b |
| Estimator update | at most 64 clk_core cycles | 52 | run S, signoff goals |
| Die area | at most 4,210,000 um2 | 2,413 x 1,741 um, 4,200,800 um2, 49.0% utilization | run S, signoff goals, `make utilization` |
| Setup at ss, func | no negative slack | clk_core +0.124, clk_tx +2.731, clk_orx +6.135, clk_ring +51.69 ns | run S, signoff slack, `scripts/worst_paths.tcl` |
| Hold at ff, func | no negative slack | clk_core +0.063 (SRAM data pin, estimate), clk_tx +0.102, clk_orx +0.120, clk_ring +0.192 ns | run S, signoff slack, `scripts/worst_paths.tcl` |
| Setup and hold, shift | no negative slack | setup +13.97 ns at ss; hold +0.210 ns at ss, +0.060 ns at ff | run S, signoff slack |
| Insertion delay, ss, func | at most 3.5 ns | clk_core 3.898 (SRAM clock pin; registers 3.510), clk_tx 3.645 (SRAM clock pin; registers 3.335), clk_orx 2.760, clk_ring 2.024 ns with sign-off's ss extraction (open: clk_core, clk_tx) | run S, `scripts/clock_skew.tcl` |
| Skew in a domain, ss, func | at most 0.6 ns | clk_core 0.597, clk_tx 0.605 (open), clk_orx 0.312, clk_ring 0.091 ns (sign-off's ss extraction) | run S, `scripts/clock_skew.tcl` |
| Insertion and skew, shift, ss | at most 3.5 and 0.6 ns | 4.981 and 0.849 ns (open) | run S, `scripts/clock_skew.tcl` |
| Skew and insertion at ff | as above | within both limits in both modes | run S, `scripts/clock_skew.tcl` |
| Port registers near the mean arrival | signoff clocks | met | run S, signoff clocks |
| Clock-pin slew at tt | at most 150 ps | 143.2 ps, no pin over | run S, signoff clocks |
| Slew at ss | at most 0.75 ns (SDC) | met, no pin over | run S, signoff electrical |
| Capacitance, fanout | Liberty and SDC limits | met | run S, signoff electrical |
| Antennas | none | none | run S, signoff antenna |
| Routing, met1 to met4 | no overflow, no DRC marker | no overflow, no marker, no open | run S, signoff routing |
| DRC (kit's KLayout deck), LVS | clean | clean; the SRAMs are black boxes to both | run S, signoff drc, lvs |
| Register names and next states against the RTL, equivalence | proved | pass | run S, signoff rtl, equiv |
| Static IR drop | at most 3% per rail | 0.21% (3.72 mV) | run S, signoff ir |
| Power, workload at tt | measured | 66.0 mW, SRAMs included (estimate) | run S, signoff power |
| Idle standard-cell power | at most 15% of full load | 2.9% at tt, from every pin's activity in a gate-level simulation | run S, `make idle-power` |
| Scan shift, nine chains | every chain shifts | pass, 4,797 registers | run S, `make scan-shift` |
| Four-state reset | no unknown control output | pass | run S, `make four-state` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass | run S, signoff coverage, mutants |

Exit criteria for the hand-off:

| Criterion | Figure | Run, commit |
|---|---|---|
| Recovery, removal and clock-gating checks clean at ss and ff on the final database with its extraction | recovery +6.087 ns (ss), +10.02 ns (ff); removal +0.294 ns (ss), +0.095 ns (ff); clock-gating setup and hold met at both corners in both modes, worst hold +3.95 ns at ss and +1.36 ns at ff (GATE pins of the root gates) | run S, signoff slack; `scripts/worst_paths.tcl` |
| Stop and restart, 20 random stops of each of clk_core, clk_tx and clk_orx within 50,000 core cycles, no mismatch, at RTL and on the final netlist | pass at RTL and on run S's netlists: 43,679 core cycles, 5 transfers (4 within the stops), 1 stop met a transfer (a clk_orx stop) | run S, signoff bench and gatesim |
| Idle-power ratio from the workload and idle runs on the final netlist with its parasitics | 2.9% at tt | run S, `make idle-power` |
| Every crossing exception with its clocks, bound and reason | one table in the specification, "Crossing exceptions" (31 exceptions in 17 rows), with the constraints' comments matched to it | commit 556c95d |

Closed: the specification, interface and review tables; the reference model; the RTL, frozen at 1fa0a41; unit
benches; the top-level bench at RTL and on both netlists; coverage and mutants; constraints for both modes with
the crossing table; the flow from synthesis to GDS with the redesigned clock roots and chain trim, SRAM input
buffers at the pins, shift-mode hold in the flow's own repair, the slew repair after the antenna diodes and an
ECO stage that the final stage reads; every sign-off check, slew at ss and clock-pin slew at tt among them; the
hand-off views (`make views`) and the integration manual; the idle-power ratio on the definition of the
specification; the planned size, corrected to the synthesized count.

Open (`signoff/pending`):
- Insertion delay at ss on clk_core (3.898 ns) and clk_tx (3.645 ns), skew at ss on clk_tx (0.605 ns), and in
  shift mode insertion 4.981 ns and skew 0.849 ns, all with sign-off's ss extraction. The latest sinks are SRAM
  clock pins at the end of long branches; the latest registers stand at 3.510 and 3.335 ns. Below the root gates
  the tree builder's four to five levels of clkbuf_16 take 1.8 to 1.9 ns, and in shift mode the clk_scan trunk
  adds 1.5 ns ahead of the muxes. Attempts: stock tree, designed roots, island trim and larger clusters
  (runs/r04_clock_trees.rst), the redesign of runs N and O (runs/r09_clock_redesign.rst), and clock buffers at
  the SRAM clock pins in run R, which made the pins later (runs/r10_clean_checkout.rst).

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
`floorplan`, `global_place`, `place`, `cts`, `route`, `eco` and `final`, each restartable from the stage whose inputs
changed. `make eco` runs the ECO round (`flow/eco.tcl`) on the router's database, and the final stage reads
its result. The round splits clock leaves over the clock-pin limit, upsizes or buffers the drivers of nets near
the slew limit, mends setup and hold, and routes and repairs antennas again; a database with nothing to mend
passes through unchanged. `make views` writes the hand-off views of the final database into `build/views`: GDS, a LEF abstract,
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
steps that passed. A clean clone with an empty HOME ran `.ci/run` in 16 minutes on commit 4c47c0b: "ci: 6 of
6 steps passed".
