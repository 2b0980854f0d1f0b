Integration
===========

``txiq`` is delivered as one flat hard block in sky130hd, 2,414.08 x 1,740.80 um, with a single supply pair
(VPWR, VGND), five clock inputs and 258 signal pins. The signal pins sit on met2 along the north and south edges
and on met3 along the west and east edges. Inside, signals route on met1 to met4 and the power grid uses met4 and
met5, so the block is an obstruction on every layer up to met5. Release 1.4 is not signed off: the clock
insertion delay limit is missed in shift mode at ss (Open items). The figures below are those of run U
(runs/r11_clock_round.rst) unless they are marked as another run's. Release 1.4 (run AB, runs/r15_release_1_4.rst)
was synthesized and laid out again from the mended RTL with the same floorplan, so names, sides and layers of the
pins stand and their positions move only with the die size (0.46 um wider than run AA's), while every other view
must replace release 1.3's.

Release 1.4 changes what the chip sees at the ports in one way. A domain leaves reset only after it has taken its
configuration words from the ring, about 0.25 us after the ring takes the frame that clears its soft-reset bit and
about 0.4 us after ``por_n`` rises with every clock running (Resets), so ``tx_out_valid`` stays 0 and ``tx_in_*`` and ``orx_in_*`` are
ignored that much longer. Release 1.3 brought three: ``stop_ack`` falls at the 19th edge after ``stop_req`` falls,
whatever the length of the stop. A clock lost without a request passes the gate again at its 21st edge. A capture
that a clk_core stop interrupts is repeated, so an estimation pass can take a pair longer. Words written to the
ring during a soft reset are the ones the domain runs with when the reset ends.

Outline and pins
----------------

The origin is the lower-left corner of the die. Positions are the pin centres along the edge, in um, and come
from the floorplan script, which places every pin by name and side. They follow the die size and the macro
positions of a build, while names, sides and layers are fixed. West and east pins are 1.2 x 0.3 um on met3 at a
6.8 um pitch, and north and south pins are 0.28 x 1.2 um on met2 at a 4.6 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - Side
     - Layer
     - Pins
     - Position (run M)
   * - West
     - met3
     - ``tx_in_data[95:0]``, ``tx_in_valid``, ``clk_tx``
     - y = 542.3 to 1,201.9. Chain 3 lowest (542.3 to 698.7), chain 0 highest (1,045.5 to 1,201.9), bit 0 of
       each chain at the bottom of its group. ``clk_tx`` at 868.7 and ``tx_in_valid`` at 875.5, between chains 2
       and 1.
   * - East
     - met3
     - ``tx_out_data[95:0]``, ``tx_out_valid``
     - y = 542.3 to 1,195.1, in the order of the west edge. ``tx_out_valid`` at 868.7.
   * - South
     - met2
     - ``orx_in_data[23:0]``, ``clk_orx``, ``orx_in_valid``
     - x = 882.0 (bit 23) to 997.0 (bit 0). ``clk_orx`` at 937.2 and ``orx_in_valid`` at 941.9, between bits 12
       and 11.
   * - South
     - met2
     - ``lb_select[1:0]``, ``lb_phase``
     - x = 2,295.2 to 2,304.4.
   * - North
     - met2
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - x = 98.2 to 130.4, in pairs ``scan_in[c]``, ``scan_out[c]``.
   * - North
     - met2
     - ``test_mode``, ``clk_scan``, ``scan_en``
     - x = 1,202.2, 1,206.8 and 1,211.4, at the middle of the edge.
   * - North
     - met2
     - ``scan_in[7:4]``, ``scan_out[7:4]``, ``clk_core``
     - x = 1,662.2 to 1,699.0, with ``clk_core`` at 1,680.6 between chains 5 and 6.
   * - North
     - met2
     - ``por_n``, ``stop_req_*``, ``stop_ack_*``, ``ring_in_*``, ``clk_ring``, ``ring_out_*``, ``scan_in[8]``,
       ``scan_out[8]``
     - x = 2,258.4 to 2,318.2 in this order: ``por_n``, then request and acknowledge of core, tx and orx, then
       ``ring_in_data``, ``ring_in_frame``, ``clk_ring`` (2,299.8), ``ring_out_data``, ``ring_out_frame``,
       ``scan_in[8]``, ``scan_out[8]``.
   * - West, east
     - met5
     - VPWR, VGND
     - the ends of the met5 straps, see Power.

The function of every pin is given in the interface chapter (Ports). The check in ``make views`` compares the
abstract's pins (name, direction, layer, side and shape) with the block terminals of the database, and the
Liberty models and both netlists by name and direction.

Clocks
------

All five clocks are asynchronous to each other. Each enters at its pin, drives a pin buffer, passes the root
mux of its domain (``txiq_clock_mux``, a sky130 mux2 that selects ``clk_scan`` when ``test_mode`` is 1) and,
except for clk_ring, the root gate of its domain (``txiq_clock_gate``, an sdlclkp whose test enable is
``scan_en``). clk_scan reaches the four root muxes through a balanced trunk.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 16 20 20

   * - Clock
     - Period (ns)
     - Source
     - Pin
     - Uncertainty setup / hold (ns)
     - Mean arrival ss / tt / ff (ns)
   * - clk_core
     - 12.658
     - system PLL
     - north, x = 1,680.6
     - 0.38 / 0.05
     - 2.930 / 1.620 / 1.080
   * - clk_tx
     - 16.276
     - converter interface, stops with the carrier
     - west, y = 868.7
     - 0.49 / 0.05
     - 2.921 / 1.622 / 1.079
   * - clk_orx
     - 16.276
     - observation converter
     - south, x = 937.2
     - 0.49 / 0.05
     - 2.435 / 1.349 / 0.905
   * - clk_ring
     - 100
     - configuration ring
     - north, x = 2,299.8
     - 3.0 / 0.05
     - 1.888 / 1.080 / 0.727
   * - clk_scan
     - 40
     - test pin, shift only
     - north, x = 1,206.8
     - 1.2 / 0.05
     - not measured

With the trees propagated, the uncertainty is the margin left for the jitter of the clock at the pin. Every
clock is defined with a 50% duty cycle and no distortion is budgeted. The constraints assume that a
sky130_fd_sc_hd__clkbuf_8 drives each clock pin. The mean arrival is the mean clock latency at the domain's
registers, measured from an ideal edge at the pin by ``make views`` on run AB with sign-off's extraction. It is
the reference of every port budget below.

Root gates and stopped clocks
-----------------------------

Each of clk_core, clk_tx and clk_orx can be stopped and restarted while the others run. A control island on the
ungated side of each root gate holds the stop controller, the reset synchronizer, the clock monitors and the
synchronizers that must run while the domain is gated. clk_ring has no gate, because the ring must always accept
a frame.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Domain
     - Root gate open while
     - While the domain is stopped or gated
   * - clk_core
     - out of stop and lost clock, and the sequencer, aligner, estimator, a handshake or a ring transfer is busy
     - ``lb_select`` and ``lb_phase`` hold. Status fetches wait and complete after the restart. A capture in
       progress is abandoned and repeated. Configuration words wait in the ring.
   * - clk_tx
     - out of stop and lost clock
     - ``tx_out_valid`` is 0 in every cycle whose edge the gate did not pass, even while clk_tx runs, and input
       samples are dropped. A coefficient set in flight waits in the sender's shadow and is neither lost nor
       merged.
   * - clk_orx
     - out of stop and lost clock, and a capture request, a capture or a configuration transfer is in progress
     - Observation samples are dropped, and a capture in progress is abandoned and repeated.
   * - clk_ring
     - no gate
     - Never stopped by the block. A write always updates the ring's copy of the register at once.

With the sequencer idle and the aligner and estimator done, the clk_core gate also closes for idleness until a
ring transfer or a status fetch arrives. The behaviour of each case is given in the interface chapter
(Transfers between domains, Where requests meet).

Stop and restart
----------------

The sequence for each of clk_core, clk_tx and clk_orx is given in the interface chapter (Stop and restart):

1. Raise ``stop_req_<domain>`` and hold it.
2. Wait for ``stop_ack_<domain>`` to be 1.
3. Stop the clock.
4. Restart the clock. The first pulse may be short.
5. Lower ``stop_req_<domain>``.
6. Wait for ``stop_ack_<domain>`` to be 0. The domain runs again.

``stop_req_*`` is asynchronous and is synchronized inside. ``stop_ack_*`` is launched by a register of its own
domain and must be synchronized by the chip's stop sequencer. The clock may be stopped only after
``stop_ack`` is 1, because until then the root gate may be open.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Timing
   * - Safe point at which ``stop_ack`` rises
     - clk_orx at once, clk_tx after any coefficient copy in progress, clk_core at the end of the current
       estimator update or coefficient-set write
   * - ``stop_ack`` rises
     - at the third edge of the domain's clock after ``stop_req`` rises, if the domain is then at a safe
       point, otherwise at the edge that ends its next safe cycle. The root gate is closed from that edge on.
   * - ``stop_ack`` falls
     - at the 19th edge after ``stop_req`` falls, whatever the length of the stop, and a waiting coefficient set
       is copied at the 20th. With ``stop_req`` lowered within three edges of the restart that is the 20th to
       22nd edge of the restarted clock, counting its first edge or a short first pulse as the first (0.31 to
       0.34 us for clk_tx and clk_orx, 0.24 to 0.27 us for clk_core). The gate passes the next edge.
   * - ``stop_req`` raised while the domain is in reset
     - no acknowledge until the reset ends and the domain reaches its safe point

A short first pulse at the restart never reaches the gated tree, because the gate stays closed until
``stop_ack`` has fallen.

A clock that stops without a request is detected by a monitor. clk_core watches clk_tx and clk_orx and declares
either lost 10 to 11 clk_core cycles (about 130 ns) after its last edge. clk_ring watches clk_core and declares
it lost 0.8 to 1.1 us after its last edge, which RING_STATUS[4] shows. The lost domain's gate closes
asynchronously, and any capture in that domain is abandoned. A shorter stop is not detected, and a declaration
that comes after the clock has restarted leaves the gate open. A returning lost clock passes the gate at its
21st edge, or its 23rd when it was idle when ``por_n`` rose.

The testbench run ``stop_restart`` stops each of the three domains 20 times at random points while the others
run: 60 stops in random order, each held for 30 ns to 2 us (one in eight clk_tx stops for 5 to 15 us), half of
them restarted with a 0.4 ns first pulse, within 50,000 clk_core cycles and with at least four coefficient
transfers. Twelve more stops are aimed at the four phases of a coefficient transfer (request rising, request
held, acknowledge, release) in each domain. It passed at RTL and on both netlists of run U, with 43,679 clk_core
cycles for the 60 random stops, 5 transfers, 13 stops that met a transfer (clk_core 4, clk_tx 4, clk_orx 5) and no
mismatch against the model. The bench runs it with seed 23, in which a clk_tx stop of about 64 ns restarts with a
0.4 ns pulse, and continues it with 30 clk_core stops of 400 to 900 ns aimed at clk_ring's detection time.
Every clock in the testbench stops in its low phase. A clock stopped high was not
simulated, so the chip should stop each clock low. The run ``lost_clock`` stops each clock without a request.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Release
   * - ``por_n``, active low, asynchronous
     - 400 ns (four clk_ring periods). Clocks may run or not.
     - Each domain leaves reset once it has taken its configuration words from the ring, at the fourth edge of
       its own clock after the ring's fourth edge after ``por_n`` rises. The ring
       takes a frame whose first bit is sampled at the third clk_ring edge after the rise or later.
   * - Soft reset of clk_core, clk_tx or clk_orx (CONTROL[0], [1], [2], written over the ring)
     - from the frame that sets the bit to the frame that clears it, so at least 33 clk_ring cycles (3.3 us)
     - The domain leaves reset once it has taken its configuration words from the ring, at the fourth edge of its
       own clock after the ring's second edge after the bit is cleared.

Where the domain's clock is stopped or declared lost when the ring's transfer comes, the domain takes its words once
the clock returns and leaves reset at the 22nd to 24th edge of the restarted clock. A write made meanwhile is taken
too before the domain leaves reset, at the 61st to 80th edge of the restarted clock.

Both kinds assert the reset asynchronously, so neither needs a clock edge while it is applied. No port accepts a
transfer while the logic behind it is in reset: ``tx_in_*`` and ``orx_in_*`` are ignored, ``stop_ack_*`` stays
0, and ring frames are ignored while ``por_n`` is low. What a reset of one domain alone does is given in the
interface chapter (Resets). In ``test_mode`` every asynchronous reset is held inactive.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk_core, clk_tx, clk_orx, clk_ring
   * - shift
     - 1
     - 1
     - clk_scan only, through the four root muxes, with every clock gate open through its test enable

In both modes the constraints drive data inputs with a sky130_fd_sc_hd__buf_4 and clocks with a clkbuf_8, load
every output with 20 fF, limit transitions to 0.75 ns and apply 5% on-chip variation to cells and wires (10% on
the SRAMs). In func, every path between two clocks is bounded by ``set_max_delay -ignore_clock_latency`` to one
period of the faster clock and freed from hold, with its reason written beside it.

Port budgets
^^^^^^^^^^^^

Input and output budgets are external delays counted from the domain's mean clock arrival at its registers
(Clocks). A register of the chip that launches into or captures from one of these ports must therefore be
clocked within the chip's skew of that mean arrival, and the delay between it and the pin must fit the budget.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports (func)
     - Clock
     - Input delay max / min (ns)
     - Output delay max / min (ns)
   * - ``tx_in_data``, ``tx_in_valid``
     - clk_tx
     - 6.5 / 0
     -
   * - ``tx_out_data``, ``tx_out_valid``
     - clk_tx
     -
     - 8.1 / 0
   * - ``orx_in_data``, ``orx_in_valid``
     - clk_orx
     - 7.3 / 0
     -
   * - ``lb_select``, ``lb_phase``
     - clk_core
     -
     - 5.1 / 0
   * - ``ring_in_*``, ``ring_out_*``
     - clk_ring
     - 40 / 0
     - 40 / 0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - clk_tx
     - 4.9 / 0
     - 4.9 / 0
   * - ``scan_in[6:4]``, ``scan_out[6:4]``
     - clk_core
     - 3.8 / 0
     - 3.8 / 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - clk_orx
     - 4.9 / 0
     - 4.9 / 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - clk_ring
     - 30 / 0
     - 30 / 0
   * - every port (shift)
     - clk_scan
     - 10 / 0
     - 10 / 0

The scan budgets in func are 30% of the domain's period and only time the first and last register of each
chain. ``scan_out[*]`` follows the last register of its chain in func and must be ignored there.

The asynchronous ports have bounds instead of budgets. ``stop_req_*`` is bounded to one period of its own
domain from the pin to its synchronizer, and ``por_n`` to one clk_core period. ``stop_ack_*`` is bounded to half
of its own domain's period from the launching register to the pin, without the clock's insertion delay, so that
the outside sequencer can sample it after half a period. None of these has a hold relation to any clock.

Run M's Liberty models give the same interfaces as arcs at the pins. Setup is counted from the clock edge at the
pin, negative where the data path is shorter than the clock's insertion delay. Clock to output is at the 20 fF
load.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Pins
     - Clock
     - Setup at ss (ns)
     - Hold at ss / ff (ns)
     - Clock to output, ss max / ff min (ns)
   * - ``tx_in_data``
     - clk_tx
     - -1.505
     - 2.993 / 1.106
     -
   * - ``tx_in_valid``
     - clk_tx
     - -1.956
     - 2.260 / 0.867
     -
   * - ``orx_in_data``
     - clk_orx
     - -1.246
     - 1.888 / 0.714
     -
   * - ``orx_in_valid``
     - clk_orx
     - -1.120
     - 1.689 / 0.635
     -
   * - ``ring_in_data``
     - clk_ring
     - -0.037
     - 0.271 / 0.168
     -
   * - ``ring_in_frame``
     - clk_ring
     - 2.677
     - 0.380 / 0.169
     -
   * - ``tx_out_data``
     - clk_tx
     -
     -
     - 7.217 / 1.826
   * - ``tx_out_valid``
     - clk_tx
     -
     -
     - 6.126 / 2.127
   * - ``lb_select``, ``lb_phase``
     - clk_core
     -
     -
     - 7.328 / 2.007
   * - ``ring_out_data``, ``ring_out_frame``
     - clk_ring
     -
     -
     - 5.592 / 1.172
   * - ``stop_ack_core``, ``stop_ack_tx``, ``stop_ack_orx``
     - own domain
     -
     -
     - 7.162 / 2.117

In the sign-off of run U every path from or to a port met its budget in both modes at ss, tt and ff.

Scan
----

Full scan uses sdfrtp flip-flops where a register has a reset and sdfxtp where it has none. The nine chains never
cross a domain and are stitched by location after global placement, so their order and lengths change with
every build. The chain list of the build, with every register of each chain in shift order from ``scan_in``, is
one of the views.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 20

   * - Chain
     - Ports
     - Domain
     - Registers
   * - 0 to 3
     - ``scan_in[c]``, ``scan_out[c]``
     - clk_tx
     - 345 each
   * - 4 to 6
     - ``scan_in[c]``, ``scan_out[c]``
     - clk_core
     - 999 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_orx
     - 114
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - clk_ring
     - 306

The block has 4,797 scan registers, and a full load takes 999 clk_scan cycles (40 us at 25 MHz). ``make
scan-shift`` shifted every chain of run U's netlist.

``test_mode`` and ``scan_en`` are static pins. In shift mode ``test_mode`` and ``scan_en`` are 1, clk_scan runs
at up to 25 MHz, every root mux passes clk_scan, every clock gate is open through its test enable and every
asynchronous reset is held inactive. For capture, ``scan_en`` goes to 0 with ``test_mode`` still 1. The root mux
is a plain multiplexer, so ``test_mode`` may change only while ``clk_scan`` and the functional clock of every
root are low, or with the functional clocks stopped, to avoid a short pulse on a root. The testbench enters
capture mode in this way at the end of its ``saturation`` run: clk_tx is stopped through its stop sequence, and
``test_mode`` changes while clk_ring, clk_core and clk_scan are low. It then runs the lanes on clk_scan and
checks their outputs against the model.

Power
-----

VPWR and VGND are the only supplies. The SRAMs' vccd1 and vssd1 rings are tied to them inside the block. The
grid has met1 rails under the cell rows, met4 straps 1.6 um wide at a 27.14 um pitch, met5 straps 1.6 um wide at
a 27.2 um pitch across the whole width, and a macro grid that drops the met5 straps onto the SRAM rings. The
pins are the 10 um ends of the 63 met5 straps of each rail on the west and east edges, 252 pin shapes per rail
(two shapes on each strap end). The chip must feed both edges on met5, and every strap end should be connected.

Static IR drop on run U, at tt with the workload's activity and the supplies ideal at every pin shape, was
0.21% (3.72 mV), against 3% per rail. That limit is the block's own share, because the chip's drop up to the
block's pins adds to it. The power of the workload was 65.8 mW at tt, the SRAMs included.

Estimates
---------

The SRAMs have a typical Liberty view only, which the flow, sign-off and every corner of ``make views`` read. The
following figures rest on it and are estimates:

- every setup and hold figure of a path that starts or ends at an SRAM pin. These are the read-port pin
  registers, which take the data after the macro's falling-edge read, and the write and read address, data and
  mask pins. They carry a 10% derate. In run S the worst setup at ff (from an observation SRAM's read port) and the worst
  hold of clk_core at ss and ff (into an SRAM data pin) are such paths.
- the power of the workload and the IR drop above, which take the SRAMs' power from their view and from 3 mW
  per 512x32 macro and 2 mW per 256x32 macro while clocked.

No timing path runs from an input port to an SRAM data pin or from an SRAM to an output port, so the port arcs
of the Liberty models do not pass through an SRAM. The macros enter the models only as loads of the clock trees,
at their typical pin capacitance.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views`` (``VIEWS_OUT``), and then
checks their pins against the database. The database is ``ODB`` (default the final database of the build),
and the parasitics are read from ``SPEF_DIR`` (default the parasitics that ``make signoff`` extracts for the
final database). ``make views-bad`` shows that the check fails on an abstract with one pin moved to the wrong
side and one to the wrong layer, on models in the wrong order of corners and on a chain list one register
short. ``make signoff`` builds both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``txiq.gds``
     - layout, a copy of the flow's final GDS
   * - ``txiq.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: pins as in the database, every layer from
       li1 to met5 obstructed over the whole block
   * - ``txiq_ss_100C_1v60.lib``, ``txiq_tt_025C_1v80.lib``, ``txiq_ff_n40C_1v95.lib``
     - timing models of func mode from ``write_timing_model``, each written in a session of its own with that
       corner's cell library, the SRAMs' typical view, that corner's extraction and the func constraints with the
       built trees. The constraints' drivers are left out, so that the arcs count from an ideal edge at the
       pin. The models keep the constraints' derates (5%, 10% on the SRAMs), which the chip should not apply
       a second time. VPWR and VGND are pg pins.
   * - ``txiq.v``, ``txiq_power.v``
     - gate netlist without and with supply pins. Cells without a signal pin (taps and fillers) are left out of
       both.
   * - ``txiq_ss_100C_1v60.spef``, ``txiq_tt_025C_1v80.spef``, ``txiq_ff_n40C_1v95.spef``
     - parasitics per corner, copied from sign-off's extraction with the kit's rules for that corner
   * - ``txiq_func.sdc``, ``txiq_shift.sdc``
     - constraints of each mode in one file, naming only ports and clocks. Port delays are given with
       ``-clock`` alone, so they count from the clock at the pin, and the chip adds the mean arrival of
       Clocks where it checks against the block's budgets.
   * - ``txiq_scan_chains.txt``
     - scan chains of the build: per chain its number, domain and length, then its registers in shift order

The models cover func mode only. Shift-mode timing at the chip level uses the netlist, the extraction and
``txiq_shift.sdc``.

``make views`` on run AB with sign-off's extraction ended in VIEWS PASS. The mean arrivals of its models are
those of the Clocks table, from 0.05 ns later (clk_orx) to 0.30 ns earlier (clk_core) at ss than release 1.3's
(run AA), so the chip's registers facing the block's ports must be balanced to the new values.

Open items
----------

At the time of writing, the pending list (``signoff/pending``) holds one item, with its figures and causes. The
block is not signed off: the sign-off of release 1.4's database (run AC) passes, and ``make clock-skew`` fails in
shift mode.

- ``skew-insertion``: in release 1.4's build (run AB), insertion delay in shift mode at ss 4.450 ns against 3.5 ns
  with a skew of 0.540 ns, with the kit-rule ss extraction; func mode and every limit at ff are met. This concerns
  the scan clock only: the scan ports are timed against clk_scan's mean arrival, and shift runs at 25 MHz.

Weaknesses that the chip should know of: a writer's clock that stops inside an unrequested clk_core stop shorter
than about 0.6 us is not seen, and a capture across it is used; a restart whose first edge comes within the gate
latch's setup time after a lost-clock declaration is an arbitration that no stop detector avoids. Hold at ff is met
with small margins (+0.0304 ns worst at sign-off in run AC, +0.060 ns in clk_tx in run AB).
