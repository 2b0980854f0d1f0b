Placement at the requirements' clocks
=====================================

Run E took commit 0c38af4's RTL (the estimator's multiply-accumulate unit with four stages) through synthesis,
floorplan, timing-driven global placement, repair of slew and capacitance and detailed placement, with
``make place`` on 8 threads, in 36.5 minutes. Timing was read with ``make placed-timing`` at ss, with placement
parasitics, 5% derates (10% on the SRAMs) and ideal clocks.

Run D, on the RTL before the change, missed clk_core by 2.03 ns at global placement. Its worst endpoints were the
state macro's write-data register and the gain registers k, reached through the source mux, the accumulate add,
rounding, saturation, the destination limit and the write-data mux in one cycle (13.8 ns of logic against
11.8 ns). The fix registered the accumulate sum and moved the limit and muxes to the next cycle. Results now
reach their destination at c+4, the schedule follows, and forwarding keeps the update at 52 cycles at one tap.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Clock
     - Run D, global placement
     - Run E, detailed placement
   * - clk_core
     - -2.031
     - +0.784
   * - clk_tx
     - +2.855
     - +3.288
   * - clk_orx
     - +5.033
     - +7.524
   * - clk_ring
     - +51.88
     - +51.84

The worst clk_core paths of run E end at the new sum register ``u_estimator/u_mac/total_im`` (10.96 ns against
11.81 ns required). Utilization after detailed placement is 48%. The core is 2,471 x 1,765 um (1.40:1), sized by
``flow/size_core.py`` from 486,209 um2 of cells and 1,519,579 um2 of macros at 46%.

Not checked in this run: hold (the clocks are ideal), clock trees, routing and anything later. Every figure
through the SRAMs rests on their typical-only Liberty and is an estimate.
