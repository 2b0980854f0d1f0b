Runs P to R: slew after the diodes, the ECO stage and the clean checkout
=========================================================================

Run P is ``make signoff`` on a clean clone of commit b081bbf with an empty build folder: synthesis to GDS,
sign-off, the project's own scripts and the views, on 8 threads. Synthesis to the tree took 27 minutes, global
routing 10, detailed routing 35 and sign-off 30. Its verdict was SIGNOFF OPEN with 29 checks passing and
``electrical`` open, as in run O:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         slew/func/ss_100C_1v60: 16 pins over; worst ANTENNA_225/DIODE 0.7933 ns (at most 0.75)

The 16 pins sat on seven nets. Two buf_4 nets with eight diodes each (0.793 and 0.783 ns), a buf_6 that drives
``tx_out_data[38]`` over 660 um of wire to the die edge (0.792 ns), a buf_12 on a 1 mm wire to an edge buffer
(0.754 ns) and three nets within 0.005 ns of the limit. Setup at ss was +0.065 ns and hold at ff +0.019 ns.

Global routing (run Q)
----------------------

Run Q repeats global routing on run P's tree. The report of run P's global-route step showed where the slew came
from. The step's own slew repair runs before the antenna repair, so every net that later takes diodes is judged
without them, and one clk_core branch to three SRAM clock pins took 121 diodes (0.77 ns):

.. code-block:: text

   post-grt slew: round 1 net9616 0.803 ns, 10 loads, 8 diodes, driver place9617 sky130_fd_sc_hd__buf_4
   post-grt slew: round 1 delaynet_3_clk_core 0.766 ns, 124 loads, 121 diodes, driver delaybuf_3_clk_core clkbuf_16
   post-grt slew: round 2 delaynet_3_clk_core 0.848 ns, 149 loads, 146 diodes, driver delaybuf_3_clk_core clkbuf_16

Two changes went into the flow. Every SRAM clock pin whose driver stands over 100 um away takes a clkbuf_8 just
outside the halo, as the data pins already took a buf_8, so the long clock wire ends on a cell gate (eight more
pins, 188 in all). After the antenna repair, the global-route hook upsizes the driver of every net over 0.65 ns
within its family, inside an incremental route, and checks the moved nets for antennas again. Run Q upsized
seven drivers in one round and ended with no pin over 0.75 ns at the global route's estimate and no overflow.

ECO stage
---------

The ECO round now looks before it acts: a routed database with no setup or hold miss, no net at or over 0.6 ns
of slew (output ports included) and no register clock pin over 0.26 ns passes through unchanged, and the final
stage always reads the ECO database. A driver that can double is upsized, and one that cannot gets a buf_8
halfway to its loads.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Round, database
     - Changes
     - Detailed route
     - Sign-off (``--only``)
   * - threshold 0.7 ns, run P
     - 3 drivers upsized, 14 hold buffers
     - clean, no antenna net
     - one pin left, ``place3805/A`` 0.754 ns (the round read 0.658 ns)
   * - threshold 0.6 ns with repeaters, run P
     - 35 upsized, 3 repeaters, 14 hold buffers
     - clean after one antenna round (2 nets)
     - electrical, slack, antenna and clocks pass
   * - threshold 0.6 ns with repeaters, run R
     - 17 upsized, 4 repeaters, 34 hold buffers, no leaf split
     - clean after two antenna rounds (1 net each)
     - see below

The round's own extraction reads up to 0.1 ns less slew than sign-off's on long wires, which is why its
threshold stands 0.15 ns under the limit.

Run R
-----

Run R is ``make signoff`` on a clean clone of commit 448ec2a. Its build folder was seeded with run P's results
up to the tree, whose inputs are the same in both commits, so the content stamps kept them, and the flow ran
from global routing on.

RUN_R_RESULTS
