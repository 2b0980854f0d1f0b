Cell count and adder mapping
============================

At commit 26477b8 the design synthesized to 88,967 cells at one tap, of which 45,772 were in the four lanes and
29,321 in the estimator. Every adder, the adders inside the multipliers included, was a Kogge-Stone tree, and
ABC's area script maps the exclusive-ors of those trees and of the carry-save rows to nand2 gates (5,693 nand2 of
a lane's 11,443 cells). Runs G to J measured the ways out, each with the flow's ``synth`` at the settings of
``flow/config.mk`` and the placement of ``make global_place place`` with ``TXIQ_CI=1``, read with ``make
placed-timing`` (ss, placement parasitics, ideal clocks). The last column is after repair of slew and capacitance
and detailed placement, before any timing repair.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 8 9 8 9 13 12

   * - Run
     - RTL and adders
     - Cells
     - Lane
     - Estimator
     - Aligner
     - Cell area (mm2)
     - WNS clk_core / clk_tx, global placement (ns)
     - WNS clk_core / clk_tx, placed (ns)
   * - D, E
     - Kogge-Stone (``-noabc``, no adder map), cells at 26477b8
     - 88,967
     - 11,443
     - 29,321
     - 6,873
     - 0.486
     - -2.03 / +2.86 (run D)
     - +0.78 / +3.29 (run E)
   * - G
     - 26477b8, platform adder map with ``-noabc``
     - 52,026
     - 4,368
     - 21,571
     - 5,952
     - 0.395
     - -5.77 / -3.14
     - -1.44 / -1.10
   * - H
     - Booth carry-save lanes, adder map
     - 54,012
     - 4,878
     - 21,502
     - 5,861
     - 0.391
     - -3.68 / +0.27
     - -0.75 / +4.16
   * - I
     - array carry-save lanes, Kogge-Stone
     - 82,646
     - 9,848
     - 29,289
     - 6,950
     - 0.458
     - -3.93 / +4.02
     - -0.52 / +5.72
   * - J
     - array carry-save lanes, aligner sums, reciprocal alignment, adder map
     - 49,927
     - 4,011
     - 21,461
     - 5,289
     - 0.384
     - -6.88 / +0.08
     - -0.66 / +3.74
   * - K
     - committed: run J with the reciprocal of 26477b8
     - 49,950
     - 4,011
     - 21,483
     - 5,289
     - 0.384
     - not read
     - -0.56 / +3.72

Run K is the committed RTL. Cells are the totals of Yosys's design hierarchy, buffers and ties included, and a
unit's count includes its submodules. Cell area excludes the macros. The timing of runs D and E is from the
earlier records, on earlier commits and with timing-driven global placement. Without that and before repair, the
global placement figures of runs G to J are set by unbuffered nets of high fanout (slews of 1.4 to 2.4 ns on the
worst clk_core path of run J), so the placed figures are the ones to compare. Every unit bench (``make unit``)
and the model (``make model``) pass on the RTL of runs J and K, and run H's lane passed the lane bench at one and
two taps.

Adder map
---------

Run C of the trial synthesis had the adder map with ABC in the coarse synthesis, and its adders came out as ripple
chains of fa and ha cells. With ``-noabc`` the same map turns the XOR3 and majority pairs of the carry-save rows
into fa and ha cells while the carry-propagate adders stay Kogge-Stone trees. The worst path of run G's lane,
synthesized on its own, has 7 fa stages, an ha cell and a carry tree of 7 gates, 13.5 ns against 15.5 ns. The map
alone removes 37,000 cells.

Lanes
-----

The lanes' products were written with ``*``. A lane now forms every partial product of the image sum as a signed
(Baugh-Wooley) array, reduces them with the rounding constant in one carry-save tree of 7 fa levels, and registers
the sum and carry words. The image-sum stage makes the one carry-propagate add, so the latency stays at four
edges. After placement, run G's lanes missed clk_tx by 1.10 ns at their product registers, and run J's lanes meet
it with 3.74 ns to spare. A Booth version built on ``txiq_multiplier`` (run H) took more cells: each of its 16 x
12 multipliers came out at 808 cells, with 64 fa and 38 ha cells and mostly nand2 for the rest. One lane
synthesized on its own (ss, no wires):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Lane, adder map
     - Taps
     - Cells
     - Slack (ns)
   * - products with ``*``
     - 1
     - 4,277
     - +1.96
   * - Booth rows, carry-save register
     - 1
     - 4,819
     - +5.98
   * - array rows, carry-save register
     - 1
     - 4,002
     - +5.19
   * - products with ``*``
     - 2
     - 8,190
     - +1.79
   * - array rows, carry-save register
     - 2
     - 6,769
     - +2.76

With the aligner and reciprocal of 26477b8 (runs G and H), the worst clk_core paths after placement were the
aligner's correlation sums (-1.44 and -0.75 ns: two negations, an add and the accumulate in one cycle) and the
reciprocal's alignment of tau and q (-0.67 ns). The aligner now adds the inverted terms and their ones into the
accumulator as one multi-operand add, which takes it off the list. Run J also shifted both alignments of the
reciprocal while the exponents were compared. That gained 0.01 ns, so the reciprocal was left as it was (run K).

Other settings
--------------

``synth -booth`` in ``SYNTH_ARGS`` gives the same netlist, because hierarchical synthesis runs its first
pass without ``SYNTH_ARGS`` and that pass has already turned the products into ``$macc`` cells. ABC's speed
script (``ABC_AREA = 0``) gave 2,920 cells for the array lane but left the aligner at -2.23 ns and the
estimator at -0.65 ns at synthesis. Booth selects written as and-or terms, with no exclusive-or after the
select, raised the estimator's 18 x 18 multiplier from 1,393 to 1,999 cells. An adder map with full adders
only (half adders left to gates) gave 20,267 cells in the estimator and 7,011 in the aligner, with the
estimator's synthesis slack 0.7 ns worse. ``SYNTH_WRAPPED_MULTIPLIERS`` was not tried.

Open
----

Run K's worst clk_core slack after placement, -0.56 ns, is 4.4% of the period, inside the 5% that placement may
leave (run J, with the other reciprocal, had -0.66 ns). The worst paths are the reciprocal's alignment (exponent
difference, shift, add and normalisation in one cycle) and the first stage of the multiply-accumulate unit (Booth
select and 7 fa levels, -0.65 ns in run J). Upsizing the fa cells of that stage to fa_2 gained 0.5 ns at
synthesis, which timing repair can do. One fa level less needs the two products of each component in one tree
with the Booth sign bits and constants folded into the rows (19 rows, 6 levels).

The estimator, about 21,500 cells against 8,500 planned, is now most of the gap to the plan. Its four 18 x 18
Booth multipliers take 1,393 cells each (121 fa and 71 ha found, 754 nand2), the reciprocal's two multipliers 905
each, and the estimator's own logic 8,425, with 1,269 flip-flops (the state-word queue alone is 288) and a mux in
front of each flip-flop with an enable, since the enable flip-flops have no scan form. Hold, clock trees and
routing were not run for these variants.

Run L took run K's RTL and synthesis settings through the flow of the first pass to GDS (designed clock roots,
island trim, leaf clusters of 30) on 6 threads, with timing-driven placement. Its first global route overflowed
at 35 places along the north face of ``u_ref_ram0`` and ``u_ref_ram1`` (port 0 of each, mirrored to the north,
with the top edge 0.8 um above a 6.9 um line, as in run F where the same faces had routed). With both top edges
on the grid line, as the weight macro's already was, global routing had no overflow, and after its repair setup
at ss met with +0.002 ns and hold with +0.057 ns (flow's two corners, global-route parasitics). Synthesis gave
49,950 cells, the core is 2,407 x 1,722 um, and utilization after global routing is 49%. Detailed routing went
from 22,527 violations in its first iteration to none in its seventh, and its first two antenna rounds left 5 and
then 3 nets; the later rounds, the final stage and sign-off have not run on it.
