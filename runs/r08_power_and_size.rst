Idle power from gate activity, and the size of run M
====================================================

Two power figures of run M at tt disagreed. Sign-off's power check gave 66.32 mW under the workload, 30.55 mW of
it in the SRAMs, so 35.77 mW in the standard cells. ``make idle-power`` gave 96.15 mW of standard-cell power at
full load, and the idle ratio of 1.4% was taken against that figure:

.. code-block:: text

   signoff power:  66.32 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80
                   sequential 14.40, combinational 11.04, clock 10.33, macro 30.55 mW
   idle-power:     workload  17.906 mW  67.404 mW  10.842 mW  96.151 mW  15.502 mW

Cause
-----

Sign-off's power check and its activity run were read, not rerun. Its activity comes from a zero-delay simulation
of run M's netlist through the whole workload run, 0 to 668.6 us with the bench of 2b46e16, and it sets the toggle
rate and duty of every pin (178,802 pins, 100%). The idle-power check set only the register outputs, the outputs
of the kit cells in the RTL and the input ports, from an RTL simulation over the steady window of the workload
run, and left OpenSTA to propagate the rest through the logic. Propagation takes the inputs of every gate as
independent, so in a carry-save tree each sum output toggles about as often as all its inputs together.

The difference was taken apart in sessions of the check's own setup (run M's final database, the flow's
``6_final.spef``, ``func.sdc``, tt), by loading sign-off's activity file into them:

.. list-table::
   :header-rows: 1
   :widths: 44 20 12 12 12

   * - Activity, window, parasitics
     - Standard cells (mW)
     - Sequential
     - Combinational
     - Clock
   * - sign-off: every pin, whole run, its own tt extraction
     - 35.77
     - 14.40
     - 11.04
     - 10.33
   * - the same activity with ``6_final.spef``
     - 35.35
     - 14.41
     - 10.60
     - 10.34
   * - the same activity on registers only, the rest propagated
     - 84.64
     - 16.70
     - 57.60
     - 10.34
   * - previous check: RTL registers, propagated, steady window
     - 96.15
     - 17.91
     - 67.40
     - 10.84

Propagation accounts for 49.3 mW, most of it in the estimator (10.0 to 44.5 mW) and the lanes (6.5 to 17.5 mW),
whose multipliers and carry-save trees are the case that it overstates most. The window adds 11.5 mW on top
of propagated activity. The extraction differs by 0.4 mW. Both figures are at tt, and both count the clock trees
from annotated activity, so neither corner nor clock-net activity is a cause. Sign-off's macro figure (30.55 mW)
is 16.0 mW above the macros' sum in its own instance table (14.55 mW), but the ratio leaves the macros out.

Fix
---

The specification now defines full load and idle (section "Idle power" of the specification): the standard-cell
power of the workload run and of the idle run on the routed netlist, at tt with extracted parasitics, each over a
window in which its conditions hold, with the activity of every cell pin from a zero-delay simulation. The check
writes the gate netlist of the database, simulates it inside the bench (Verilator, the kit's models, the bench's
SRAM and clock-gate models) and annotates every cell pin from the SAIF of each window. It also checks every
condition of the definition in each window.

The first gate simulation failed its bench: the estimator sent wrong sets (chain 0 ``w0=(-2963,2963)`` against
``(-656,-976)`` at RTL) and ``UPDATES 146 for a 160-word capture at lag 11``. Verilator updates the kit's
flip-flop primitives at once, so a register behind a longer clock branch took the new value of the register
before it. Models of the scan flip-flops with nonblocking assignments now replace them, and the gate
simulation passes with the same sets as RTL (chain 0 ``w0=(-656,-976)``, chain 1 ``w0=(816,-490)``). Verilator
also leaves scopes that begin with an underscore out of the SAIF (four top-level cells, nine pins) unless told to
trace them.

As a cross-check, the new activity over the whole workload run (0 to 658 us, bench of ec30e60) gives 35.11 mW,
against 35.35 mW from sign-off's activity in the same session, and the steady window gives 37.49 mW. The check
fails the whole run as full load, because the estimator is busy for only 83.4% of it.

Results
-------

``make FLOW_BUILD=build/flow OWN=build/power_check idle-power idle-power-bad`` (``make -n`` first: no flow stage)
ran in 16 minutes, 9 of them to build the gate simulation. Both windows are from the bench of ec30e60:

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Window
     - Bench run
     - Time (ns)
     - Conditions measured
   * - full load
     - ``+test=workload +seed=1``
     - 202,507 to 540,507 (338.0 us)
     - all four clocks at full rate, ``tx_in_valid`` high 100.0%, estimator busy 100.0%
   * - idle
     - ``+test=idle +seed=2``
     - 215,201 to 294,500 (79.3 us)
     - clk_tx 0 edges, clk_core, clk_orx and clk_ring at full rate, estimator busy 0.0%

Every one of the 179,074 cell pins was annotated in both windows. Run M, ``6_final.spef``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Standard-cell power
     - Before, tt
     - Now, tt
     - Now, ss (shown only)
     - Sign-off, tt, whole run
   * - full load (mW)
     - 96.151
     - 37.488
     - 29.690
     - 35.77
   * - idle (mW)
     - 1.308
     - 1.253
     - 1.297
     -
   * - ratio (limit 15%)
     - 1.4%
     - 3.3%
     - 4.4%
     -

.. code-block:: text

   run          sequential  combinational      clock     standard cells     macros
   workload      15.230 mW      11.418 mW  10.841 mW          37.488 mW  15.351 mW
   idle           0.372 mW       0.022 mW   0.859 mW           1.253 mW   0.090 mW
   PASS idle-power tt_025C_1v80: idle is 3.3% of the workload (limit 15%)

Idle power is mostly the clock network that still runs (0.859 mW): the pin buffers, root muxes and island branches
ahead of the closed root gates, and the whole clk_ring tree, with the registers that they clock (0.372 mW).

The failing case offers the workload window as the idle one (``make idle-power-bad``):

.. code-block:: text

   FAIL idle window: clk_core 53405 of 53405 edges, clk_tx 41534 of 41534 edges, clk_orx 41535 of 41534 edges,
   clk_ring 6760 of 6760 edges, tx_in_valid high 100.0%, estimator busy 100.0% of the window
   FAIL idle-power tt_025C_1v80: idle is 100.0% of the workload (limit 15%)

Not checked
-----------

The simulation has no cell delays, so glitch power is left out of both figures. Glitches add to full load and
hardly to idle, where almost no logic toggles, so the ratio can only be lower than the one reported. The SRAM
figures rest on typical-only Liberty and are estimates, and the ff corner was not run. The check read the
constraints of the working tree, whose clock definitions are those of run M.

Size
----

Synthesis of the frozen RTL gives 49,157 standard cells (run M, Yosys's statistics of the design hierarchy),
against the 37,000 of the target. The table of units, the reason for the estimator's 21,034 cells and the count
after routing are in section "Size" of the specification. In short: lanes 16,026, capture and alignment 7,523,
estimator with its macro wrappers 21,316, sequencer, ring and control 4,292. Run M's final database has 54,706
standard cells: synthesis less 2,542 buffers removed at floorplan and global placement, plus 5,309 repair
buffers, 2,016 antenna diodes, 559 clock-tree cells, 129 port buffers, 70 hold buffers and 8 more tie cells. Taps
and fill are not counted. The count stays open.
