Trial synthesis: image taps and adder mapping
=============================================

Four synthesis runs of the full RTL decided the image tap count and how adders are mapped. Each ran the flow's
``synth`` stage (ORFS, sky130hd, hierarchical, SRAMs as macros). Runs C and D were taken on through global
placement and detailed placement, and their setup slack at ss was read with ``scripts/placed_timing.tcl``
(placement parasitics, ideal clocks, 5% derates, 10% on the SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 11 10 12 23

   * - Run
     - Taps
     - Adders
     - Cells
     - Lane
     - Cell area (mm2)
     - Setup WNS at ss, clk_core / clk_tx (ns)
   * - A
     - 2
     - Kogge-Stone (``-noabc``, no adder map)
     - 85,481
     - 22,192
     - 0.481
     - not placed
   * - B
     - 2
     - full-adder cells (adder map), ABC
     - 60,871
     - 7,740
     - 0.527
     - not placed
   * - C
     - 1
     - full-adder cells (adder map), ABC
     - 45,130
     - 4,000
     - 0.382
     - -11.08 / -6.61 after detailed placement
   * - D
     - 1
     - Kogge-Stone (``-noabc``, no adder map)
     - 88,272
     - 11,442
     - 0.482
     - -2.03 / +2.86 after global placement, before repair

Cell counts are Yosys's, buffers and ties included. Cell area excludes the macros (1.52 mm2). Run A was taken on
the RTL of commit 2623fb4 plus the estimator of that hour; B, C and D on 5a93c2c (B with the top parameter set to
two taps).

Diagnosis
---------

With the platform's adder map, Yosys extracts full and half adders and maps them to ``fa`` and ``ha`` cells in
ripple chains. Run C's worst clk_core path is the estimator's multiply-accumulate sum: 4 ``fa`` and 12 ``ha``
stages in a row, 13.7 ns of logic against 11.8 ns. The lanes' single-stage 16 x 12 products miss by 6.6 ns the
same way. Without the adder map, every adder becomes a Kogge-Stone carry tree. Run D's worst clk_core path then
ends at the state macro's write data, 2.0 ns short before any repair, with 2.6 ns spent in one unbuffered
flip-flop output of fanout 4 and 0.19 pF, which repair removes.

Kogge-Stone trees nearly triple the lanes' cells. Each tap costs about 30,000 cells over the four lanes in that
mapping, and the estimator with its multiply-accumulate unit, reciprocal and six multipliers takes about 25,000.

Decision
--------

``IMAGE_TAPS`` is 1, which is nearest the planned 37,000 cells in either mapping. Synthesis uses the Kogge-Stone
mapping (run D), because the full-adder mapping misses the clocks by far more than the 5% that placement may
leave. The count, 88,272, is 2.4 times the plan. It is within the locked size bar, but it is listed as open in
the README: fewer cells need an adder mapping chosen per unit (ripple adders in the lanes' later stages, carry
trees in the estimator) or a lane with its products split over two stages.
