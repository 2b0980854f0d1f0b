Clock trees: stock tree against designed roots
==============================================

Run E's placed database (commit 0c38af4) went through the flow's stock tree, and run F (commit 47061ca, the same
RTL with the weight macro moved onto the routing grid) through the designed roots. Latencies are read at ss with
placement parasitics after the tree and its repair, from each clock port to the clock pins, and grouped into the
control island (registers on the ungated root), the gated registers and the SRAM clock pins. Skew is the spread
over all three groups of one domain.

The stock tree put the root mux and gate where placement had left them and buffered the mux output at the sinks'
centre, so the pin wire (0.23 pF) was driven by the port and the mux drove another long wire (0.87 ns through the
mux alone). It balanced each island against the gated branch with a chain of clkbuf_16 delay cells and
overshot by up to 0.8 ns:

.. code-block:: text

   clk_tx    island n    26  min 5.098  mean 5.113  max 5.126
   clk_tx    gated  n  1132  min 4.188  mean 4.615  max 4.760

Three changes followed, each from a path read in the tree:

* ``flow/clock_roots.tcl`` (before the tree) adds a clkbuf_16 at each clock pin, puts the root gate at the
  centre of its sinks with the mux beside it, and marks them FIRM. Without FIRM, ``clock_tree_synthesis`` moved
  the mux and gate back to its own branching points (seen on a trial: the clk_tx mux 1 mm from where it was put).
  clk_scan is defined for the build so that its trunk to the four muxes is balanced.
* Leaf clusters of up to 30 sinks within 100 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``).
* ``flow/clock_balance.tcl`` (after the tree, before repair) cuts each island's delay chain back until its mean is
  within one cell (about 0.2 ns) of the gated mean: 4 of 15 cells on clk_tx, 3 of 11 on clk_orx, none on clk_core.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 18

   * - Domain
     - Run E insertion (ns)
     - Run E skew (ns)
     - Run F insertion (ns)
     - Run F skew (ns)
   * - clk_core
     - 4.83
     - 0.81
     - 5.02
     - 0.90
   * - clk_tx
     - 5.13
     - 0.94
     - 4.39
     - 0.60
   * - clk_orx
     - 5.10
     - 0.75
     - 3.75
     - 0.25
   * - clk_ring
     - 2.33
     - 0.01
     - 2.19
     - 0.03

The limits are 3.5 ns and 0.6 ns. Run F's clk_tx path still spends 0.41 ns in the pin buffer driving the 1 mm wire
to the root, 0.50 ns in the mux, 0.47 ns in two buffers between the mux and the gate that the tree builder keeps
for the island branch, 0.66 ns in the gate and 2.1 ns in five levels of clkbuf_16 below it. clk_core has the
deepest tree (3,000 sinks over the east half and the macro rows) and its gated registers alone spread from 4.12 to
4.90 ns, so its insertion and skew did not improve. Both limits stay open for clk_core and clk_tx.

In shift mode the domains reached their registers between 3.5 ns (clk_ring) and 6.3 ns (clk_core) after clk_scan,
which would spread the scan ports' registers by nearly 3 ns. The ECO stage (``flow/eco.tcl``) pads the clk_scan
input of each faster domain's mux with delay cells on the routed trees; on run F's global route the four means
came to 6.63 to 6.74 ns.

Global routing of run E had overflowed at 73 pins on the weight macro's north face (its top edge 0.8 um above a
6.9 um line). A trial on the same database with the macro 0.8 um lower, its top on the line, routed with no
overflow, and run F, placed that way, routed globally with none on met1 to met4 (utilization 49%).
