Andong-TXIQ specification
=========================

Andong-TXIQ corrects transmit IQ imbalance and LO leakage on the four chains of a 4T4R small-cell radio and
estimates the corrections itself from a shared loopback receiver. It is one flat level, ``txiq``, in sky130hd,
with six SRAM macros and about 49,000 standard cells after synthesis (see Size). The ports,
registers, resets and the stop and restart sequence are given in the interface chapter. The estimator and the
delay aligner are specified in their own chapter.

Function
--------

Each of the four correction lanes computes, once per ``clk_tx`` cycle,

.. code-block:: text

   y[n] = sat12( x[n] + sum over k < IMAGE_TAPS of w[k] * conj(x[n-k]) + c )

where x is the 12-bit complex input of the chain, w[k] are the image coefficients and c is the leakage offset.
A loopback sequencer switches the shared observation receiver to one chain at a time, in its two phase states,
and captures the lane output (the reference) and the observed signal into SRAM buffers. A delay aligner finds
the lag between the two captures and the complex gain of the loop. A recursive least-squares estimator then
solves jointly for the chain's image taps and leakage and for the observation path's own image term, and sends
the new lane coefficients to ``clk_tx``.

The reference is the lane output y, which is the sample sent to the converter. The residual image and leakage
seen in the loopback are therefore those of the analog path alone, and the new coefficients are the negated
estimates, independent of the coefficients in force.

The sizing parameter ``IMAGE_TAPS`` is 1 or 2. The trial synthesis gave 60,900 cells at two taps, with about
7,700 cells per lane, so each tap costs about 15,500 cells across the four lanes. One tap comes nearest the
planned 37,000 cells, and ``IMAGE_TAPS`` is therefore 1 in this implementation (run record "Trial synthesis:
image taps and adder mapping"). The RTL and the model support both values. The value is fixed by the build, and
no register or status word reports it, so software takes it from this specification.

Size
^^^^

The planned size is about 49,000 standard cells after synthesis, with six SRAM macros. The first plan gave
about 37,000, from the estimates in the last column below. At ``IMAGE_TAPS`` = 1 the lanes come in under their
estimate, but the estimator needs about 21,000 cells against 8,500, for the reasons below, so the plan is
corrected to the synthesized count of release 1.1's RTL, 49,157 cells (49,113 for the RTL of release 1.3, run
AA). The counts are from the synthesis of run M,
taken from Yosys's statistics of the design hierarchy in the flow's synthesis report (``synth_stat.txt``). Each
unit is counted with its submodules and the wrappers of its macros (the read register).

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Unit
     - Instances
     - Cells at synthesis
     - First estimate
   * - lanes
     - ``u_lane0`` .. ``u_lane3`` (4,010, 3,993, 3,988, 4,035)
     - 16,026
     - 22,000
   * - capture and alignment
     - ``u_aligner`` (5,244), ``u_ref_writer``, ``u_obs_writer``, ``u_capture_reader``, the four capture
       macro wrappers
     - 7,523
     - 3,000
   * - estimator
     - ``u_estimator`` (21,034), the state and weight macro wrappers
     - 21,316
     - 8,500
   * - sequencer, ring and control
     - ``u_sequencer``, ``u_ring``, ``u_coef_sender``, ``u_coef_receiver``, ``u_tx_config``, ``u_orx_config``,
       the four domain controls, top level
     - 4,292
     - 3,500
   * - total
     -
     - 49,157
     - 37,000

The lanes are 6,000 cells under their estimate because ``IMAGE_TAPS`` is 1. The estimator is 12,800 cells over
its estimate, more than the whole excess of 12,157:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Part of ``u_estimator``
     - Cells
     - Contents
   * - multiply-accumulate unit
     - 9,081
     - four 18 x 18 multipliers in carry-save form (1,393 each), 40-bit add, scaling, rounding and limiting
   * - reciprocal unit
     - 3,384
     - normalisation of q, floating-point sum, seed table, two multipliers for the Newton step (646 and 664)
   * - control and state
     - 8,569
     - 1,269 flip-flops, their hold multiplexers, the M step's source shift and saturation, the scale word, the
       coefficient rounding and the issue schedule

An update at one tap issues 28 complex products, each of four real 18 x 18 products, in 52 clk_core cycles. The
next update of the same chain reads the M words that this one writes back, so the products cannot be spread over
more cycles by pipelining, and the multiply-accumulate unit forms one whole complex product per cycle. With two
multipliers each product would take two cycles, and the 28 products with the waits for the state reads, the
reciprocal and the pipeline come to about 68 cycles, over the 64 allowed. At two taps the 43 products alone would
take 86. The multiplicands are 18 bits because of the formats in the estimator chapter, and every product is
exact. The flip-flops are mostly data: the nine-word M shift register (288), p and k (216), e, q and the operands
(144), the samples (72), the read and write registers of both macros and the coefficient set.

After placement and routing run M has 54,706 standard cells, not counting the 33,288 tap cells and the fill.
The difference from synthesis is made of the cells that the flow adds and removes:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cells
     - Count
   * - synthesis
     - 49,157
   * - synthesis buffers removed at floorplan and global placement
     - -2,542
   * - tie cells moved to their loads, 78 in place of 70
     - +8
   * - buffers (and one gate clone) of the repair of slew, capacitance, fanout and setup
     - +5,309
   * - port buffers
     - +129
   * - clock trees: buffers, dummy loads, balancing delay buffers, pin buffers, clk_scan delay cells
     - +559
   * - hold buffers
     - +70
   * - antenna diodes
     - +2,016
   * - placed, run M final
     - 54,706

Lane arithmetic
^^^^^^^^^^^^^^^

Samples are two's complement, I in bits 23:12 and Q in bits 11:0 of a chain's 24-bit field. Image
coefficients are signed 16-bit with 15 fraction bits (Q1.15) per component, and the leakage offset is signed
12-bit in sample LSBs per component. For a chain with input x[n] = (xi, xq), the input of the previous cycle
x[n-1], coefficients w[k] = (wr_k, wi_k) and c = (cr, ci):

.. code-block:: text

   acc_re = sum_k ( wr_k * xi[n-k] + wi_k * xq[n-k] )
   acc_im = sum_k ( wi_k * xi[n-k] - wr_k * xq[n-k] )
   img    = (acc + 2^14) >>> 15
   yi     = sat12( xi + img_re + cr )
   yq     = sat12( xq + img_im + ci )

The product w times conj(x) is exact, the sum is exact, ``>>>`` is an arithmetic shift, so the rounding is
half up, and sat12 clips to -2048 .. 2047. x[n-1] is the sample of the previous ``clk_tx`` cycle in which the
root gate let the edge through, whatever its valid bit, and 0 for the first sample after a reset of clk_tx. When a chain's correction enable is 0, its coefficients
are taken as zero and y equals x. The enable travels with the input sample: it applies to the samples sampled
from the cycle after the configuration transfer.

The lane is four register stages: the input register, the product register, the image-sum register and the
output register. A sample sampled at rising edge n leaves after edge n+3. The coefficient register is written by
the coefficient receiver, and the leakage part is applied two cycles after the image part, so that every output
sample uses exactly one set.

Coefficient set
^^^^^^^^^^^^^^^

A set is 32 x IMAGE_TAPS + 24 bits, 56 at one tap and 88 at two, and travels with its 2-bit chain index.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - 32k+15 : 32k
     - real part of tap k
   * - 32k+31 : 32k+16
     - imaginary part of tap k
   * - 32T+11 : 32T
     - real part of the leakage, T = IMAGE_TAPS
   * - 32T+23 : 32T+12
     - imaginary part of the leakage

Capture buffers
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 20 28

   * - Instance
     - Macro
     - Port 0
     - Port 1
     - Contents
   * - ``u_ref_ram0``
     - 512x32
     - clk_tx, write
     - clk_core, read
     - reference, pair A
   * - ``u_ref_ram1``
     - 512x32
     - clk_tx, write
     - clk_core, read
     - reference, pair B
   * - ``u_obs_ram0``
     - 512x32
     - clk_orx, write
     - clk_core, read
     - observation, 0 degrees (pair A)
   * - ``u_obs_ram1``
     - 512x32
     - clk_orx, write
     - clk_core, read
     - observation, 90 degrees (pair B)
   * - ``u_state_ram``
     - 256x32
     - clk_core, read and write
     - unused
     - inverse-correlation matrices P
   * - ``u_weight_ram``
     - 256x32
     - clk_core, read and write
     - unused
     - weights and lane coefficients

A capture writes ``capture_length`` consecutive cycles of its own clock, 160 to 512, from address 0. Word k is
the k-th cycle of the capture:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:12
     - I of the sample
   * - 11:0
     - Q of the sample
   * - 24
     - valid bit of the sample (``tx_out_valid`` or ``orx_in_valid``)
   * - 27:25
     - capture tag, counted up by the sequencer for every capture request
   * - 31:28
     - zero

The reference writer stores the selected chain's lane output together with its output valid, exactly as they
leave on ``tx_out_*``. The observation writer stores the registered ``orx_in_data`` and ``orx_in_valid``, with Q
negated when ORX_CONFIG.conjugate is 1 (a Q of -2048 becomes 2047). A word is used by the aligner and estimator only when its address is
below ``capture_length``, its tag equals that of the capture and its valid bit is 1 (DR-9). The SRAMs are not
reset, and the tag keeps a word from an older capture out of use.

The macros give read data after the falling edge of their clock. Each read port therefore has a 32-bit register
at the macro's pins, clocked by the port's clock, with no logic between. A read address launched by edge t is
sampled by the macro at edge t+1 and its word is in the pin register after edge t+2.

Loopback sequencer
^^^^^^^^^^^^^^^^^^

The sequencer visits the enabled chains in turn, in the order 0, 1, 2, 3, starting after the last chain it
visited. A visit is a chain boundary: the sequencer takes the clk_core configuration words that have arrived
since the last boundary, and only then. For chain c it

1. drives ``lb_select`` = c and ``lb_phase`` = 0, waits SETTLE.cycles and captures pair A into ``u_ref_ram0``
   and ``u_obs_ram0``;
2. starts the aligner on pair A. A rejected pair is captured again from step 1. An accepted pair is handed to
   the estimator, which takes it when it has finished its previous pair;
3. drives ``lb_phase`` = 1, waits SETTLE.cycles and captures pair B into ``u_ref_ram1`` and ``u_obs_ram1``, once
   the estimator has finished with pair B of the previous chain;
4. starts the aligner on pair B. A rejected pair is captured again from step 3. An accepted pair is handed to
   the estimator with the instruction to send the chain's coefficients after it;
5. moves on to the next chain while the estimator works on pair B.

After max_rejects rejected pairs within one visit, the sequencer ends the visit without a coefficient update,
sets the chain's bit in status word SEQUENCER and moves to the next chain, which is a chain boundary like any
other. A silent chain or a wrong lag window or threshold therefore never blocks the other chains, and a
corrected setting takes effect at the next boundary.

The estimator works on pair A of a chain while pair B is captured and aligned, and on pair B while the next
chain's pair A is captured and aligned. The aligner and the estimator never hold the same pair.

A capture starts only while clk_core sees both writers alive: running, out of reset, not stopped and with no
lost clock. The sequencer raises the capture request with the pair, the chain, the length and a new tag, and
lowers it once both writers have reported done. If either writer reports the capture interrupted, either
stops being alive before both are done, or clk_core itself stops or is declared lost during the capture, the
request is lowered and the capture is repeated once both writers are alive and idle. clk_core's monitors do not
run while clk_core is stopped, so a writer's clock that stopped meanwhile would not be seen. An interrupted or abandoned capture is not a rejection.

When RUN.run is 0 or no chain is enabled, the sequencer finishes the visit in progress and then idles. After a
reset of clk_core the first visit is to the lowest enabled chain. With the
sequencer idle and the aligner and estimator done, the clk_core root gate closes until a ring transfer or a
status fetch arrives.

Aligner and estimator
^^^^^^^^^^^^^^^^^^^^^

.. include:: estimator.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 30 30

   * - Clock
     - Period (ns)
     - Uncertainty setup / hold (ns)
     - Sinks
     - Pin
   * - clk_core
     - 12.658
     - 0.38 / 0.05
     - core registers, port 1 of the capture macros, port 0 of the estimator macros
     - north, above the core root
   * - clk_tx
     - 16.276
     - 0.49 / 0.05
     - lanes, coefficient receiver, reference writer, port 0 of the reference macros
     - west, middle of the lane band
   * - clk_orx
     - 16.276
     - 0.49 / 0.05
     - observation writer, port 0 of the observation macros
     - south, by the observation writer
   * - clk_ring
     - 100
     - 3.0 / 0.05
     - ring registers
     - north-east
   * - clk_scan
     - 40
     - 1.2 / 0.05
     - every register, shift mode only
     - north, centre

All clocks are asynchronous to each other. Each of clk_core, clk_tx and clk_orx enters its domain's root mux
(``txiq_clock_mux``, which passes clk_scan when ``test_mode`` is 1) and then its root gate (``txiq_clock_gate``,
an sdlclkp whose test enable is ``scan_en``). The ring domain has a root mux and no gate, because it must
always accept a frame. Units inside a domain have their own clock gates, all instantiated as
``txiq_clock_gate``. Synthesis infers no clock gate (DR-4).

A control island on the ungated side of each root gate holds the stop controller, the reset synchronizer, the
clock monitors and the synchronizers that must run while the domain is gated. Island registers are sinks of the
same clock tree as the gated registers and are balanced with them within the skew limit (DR-11).

The root gate is open when the domain is out of its stop and lost-clock states and, for clk_orx, when a capture
request, a capture or a configuration transfer is in progress, and for clk_core when the sequencer, the
aligner, the estimator, a handshake or a ring transfer is busy. clk_tx is gated only by stop and lost clock.

Clock monitors
^^^^^^^^^^^^^^

The island of clk_tx and of clk_orx toggles a flip-flop on every edge, and that of clk_core toggles one every
16 edges. clk_core synchronizes the clk_tx and clk_orx toggles and declares the clock lost after 8 of its own
cycles without a change. clk_ring does the same for clk_core after 8 of its cycles. Four cycles before it
declares a clock lost, the monitor flips an arm toggle, which a flip-flop of the watched domain's island copies
at every edge. The domain counts the lost level only while its copy differs from the toggle, that is while its
clock has had no edge since the toggle flipped, so the lost level clears the gate enable asynchronously only
while the clock is stopped, and the sdlclkp latch takes it while the clock is low. A declaration that comes
after the clock has already restarted changes neither the gate enable nor the domain's state. The watching
domain still treats the clock as lost until it sees the toggle change, so a capture in progress is abandoned.

The first edge after the restart ends the qualified lost level and sets ``closed_q``. The lost synchronizer is
released by the next two edges, and the domain then counts 16 edges of its own clock before the gate may reopen
(DR-8). While the domain is stopped and its synchronized stop request is high, the settle count is also held at
16, so that ``stop_ack`` falls only after 16 clean edges that follow the request's fall. A requested stop that
outlasts the monitor's detection time is detected in the same way. The resulting delays are given with the stop
and restart sequence in the interface chapter.

Clock distribution
^^^^^^^^^^^^^^^^^^

Each functional clock enters at its pin, where a clkbuf_16 drives the wire to the domain's root. The root mux
(mux2_8) and the root gate stand side by side at the centre of the domain's sinks. The gate takes the mux output
directly, and the island takes its own branch from the mux output, so no cell stands in series between the mux
and the gate. Below the gate the tree builder makes a tree of clkbuf_16 with leaves of up to 30 sinks within
100 um. The units' own clock gates are sinks of that tree, and their registers are a tree of their own. The
macros' clock pins are balanced with the register leaves of their domain.

The tree builder balances the island, the macros and the units' subtrees against the registers with chains of
delay buffers. After the tree, each chain keeps only the buffers that bring its subtree to the latest natural
arrival of the domain, which is the mean arrival of a group of sinks less the delay buffers on its path. A leaf
whose clock-pin slew exceeds 0.22 ns under the slow corner's estimate is split in two, and a leaf buffer more
than 150 um from the centre of its sinks is moved there.

In shift mode clk_scan enters at its pin through a clkbuf_16, and the tree builder makes the trunk to the A1
inputs of the four root muxes. Delay cells on the A1 input of each faster domain bring the domains' mean shift
arrivals within 0.12 ns of the slowest one. The tree below each mux is the functional one.

The tree is balanced on placement estimates, and with extracted wires the macro branches and the delay chains
land up to 0.4 ns late. A clock round on the routed database corrects this before the ECO round. It extracts the
layout with the kit's slow-corner rules and times every clock sink at ss in both modes. A domain moves only if
its latest sink is later than 3.35 ns (func) or 3.45 ns (shift), or its skew exceeds 0.55 ns. While its latest
sink is later than 3.25 ns (func) or 3.40 ns (shift), one hop on that sink's path moves: a tree buffer that feeds
only this branch is bypassed, or one load of a tree buffer (another buffer, a unit's clock gate, a root mux's
clk_scan input or a macro clock pin) is taken onto the buffer's input net. The pin buffers, the root muxes, the
root gates and the register clock pins never move. A move is taken only if every sink below it stays no earlier
than 0.5 ns before the domain's latest sink after the move, and no earlier than 0.5 ns before the target unless
the domain's earliest sink is earlier still. In shift mode only the clk_scan trunk and the padding cells move,
so the functional latency is left as it is. The touched nets are routed again and the round repeats, at most
three times.

The stage budget below holds at ss with extracted parasitics and the late derate. The total is the insertion
delay target of 3.5 ns in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Budget at ss
     - Plan
   * - pin to root, func
     - 0.55 ns/mm
     - clk_core 0.87 mm, clk_tx 0.89 mm, clk_orx 0.31 mm, clk_ring 1.6 mm from pin to root
   * - root mux
     - 0.3 ns
     - loaded by the gate and the island's first buffer only
   * - root gate
     - 0.4 ns
     - loaded by the first buffers of the register and macro trees
   * - tree below the gate
     - 2.0 ns
     - three to four levels of clkbuf_16 and the leaf, the units' gates included
   * - clk_scan pin to the muxes
     - 0.55 ns/mm
     - about 1.1 mm from the north pin to the farthest mux (clk_orx)
   * - skew within a domain
     - 0.6 ns
     - island, macros and units' subtrees within one delay buffer of the latest group mean

The shift-mode insertion is the trunk plus the slowest domain's delay from its mux, so the trunk's budget comes
out of the functional stages. At the delays of run M (mux 0.42 to 0.51 ns, gate 0.46 to 0.58 ns at ss) the
stages already exceed their budgets, which is recorded with each run.

Resets
^^^^^^

Each domain's reset and its minimum length are given in the interface chapter. A register that holds control
state has an asynchronous reset. Datapath registers without a reset travel beside a valid bit that has one.

Modes
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - ``func``
     - 0
     - 0
     - clk_core, clk_tx, clk_orx, clk_ring
   * - ``shift``
     - 1
     - 1
     - clk_scan only, through the four root muxes and the gates' test enables

Full scan uses sdfrtp flip-flops where a register has a reset and sdfxtp where it has none. The nine chains
never cross a domain, are stitched by location after global placement and never end on the first stage of a
synchronizer. In shift mode clk_scan reaches the four muxes through a balanced trunk, and the faster domains
are padded on their muxes' clk_scan inputs to one common mean latency, which leaves the functional latency as
it is (DR-12).

Crossings
---------

Every transfer between clocks is a four-phase level handshake, described in the interface chapter, whose data
is held stable while it crosses. Each crossing signal enters its receiving domain through a ``txiq_sync``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - From
     - To
     - What
     - Scheme
   * - clk_ring
     - each domain
     - configuration words, pending flag
     - held, four-phase per domain; the pending flag synchronized
   * - clk_ring
     - clk_core
     - status fetch
     - held, four-phase, word held back
   * - clk_core
     - clk_tx
     - coefficient set
     - held in the sender's shadow, four-phase
   * - clk_core
     - clk_tx, clk_orx
     - capture request
     - held, four-phase; the writer aborts when the request falls
   * - clk_tx, clk_orx
     - clk_core
     - capture done, interrupted, alive
     - levels, synchronized
   * - clk_tx, clk_orx
     - clk_core
     - capture data
     - through the macros, read only after done
   * - clk_tx, clk_orx, clk_core
     - clk_core, clk_ring
     - clock monitor toggles, arm toggle and its echo
     - synchronized; the arm toggle is copied by one flop; the lost level clears the gate enable asynchronously
   * - ring bits, ``por_n``
     - each domain
     - resets
     - ``txiq_reset_sync`` releases the configuration receiver, a register of the domain the rest
   * - ``stop_req_*``
     - own domain
     - stop request
     - ``txiq_sync``

Crossing exceptions
^^^^^^^^^^^^^^^^^^^

The timing exceptions of the design are all in the ``func`` constraints. The ``shift`` constraints have none,
because clk_scan is their only clock. Every path between two functional clocks is bounded by ``set_max_delay
-ignore_clock_latency`` to one period of the faster clock, and its hold check is cut by ``set_false_path
-hold``. The bound holds because the data of every transfer is held from one cycle before its request rises
until the acknowledge returns, and every request, acknowledge, monitor toggle and running level enters a
two-stage ``txiq_sync``. Held data that arrives within one period of the faster clock is therefore stable before
the synchronized request takes it. A soft reset or a lost-clock clear asserts asynchronously and is released
inside the receiving domain, by two edges of its clock or, for the rest of a domain behind its configuration
receiver, once the receiver has taken its words. Clock latency is left out of the bounds and the hold checks are cut, because
no edge of one clock has a fixed time relation to an edge of another. The asynchronous ports are bounded in the
same way against the clock that receives them.

.. list-table::
   :header-rows: 1
   :widths: 13 13 10 10 54

   * - From
     - To
     - Max delay (ns)
     - Hold
     - Paths and reason
   * - clk_ring
     - clk_core
     - 12.658
     - cut
     - Configuration words and STATUS_SELECT, held while their requests cross through ``txiq_sync``, and the
       transfer's pending flag, which also enters a ``txiq_sync``. The CONTROL soft reset and the lost-clock clear of clk_core, which assert asynchronously. The monitor's arm
       toggle, which one flop of clk_core's island copies and which changes only while the lost level is low.
   * - clk_ring
     - clk_tx
     - 16.276
     - cut
     - TX_CONFIG, held while its request crosses through ``txiq_sync``, the transfer's pending flag and the
       soft reset of clk_tx.
   * - clk_ring
     - clk_orx
     - 16.276
     - cut
     - ORX_CONFIG, held while its request crosses through ``txiq_sync``, the transfer's pending flag and the
       soft reset of clk_orx.
   * - clk_core
     - clk_ring
     - 12.658
     - cut
     - The status word, held while its acknowledge crosses through ``txiq_sync``. The configuration
       acknowledge, the clk_core monitor toggle and the echo of the arm toggle, each into a ``txiq_sync``.
   * - clk_tx
     - clk_ring
     - 16.276
     - cut
     - The configuration acknowledge, into a ``txiq_sync``.
   * - clk_orx
     - clk_ring
     - 16.276
     - cut
     - The configuration acknowledge, into a ``txiq_sync``.
   * - clk_core
     - clk_tx
     - 12.658
     - cut
     - The coefficient set in the sender's shadow and the capture parameters, held while their requests
       cross through ``txiq_sync``. The lost-clock clear of clk_tx, which asserts asynchronously, and the arm
       toggle, copied by one flop while the lost level is low.
   * - clk_core
     - clk_orx
     - 12.658
     - cut
     - The capture parameters, held while the capture request crosses through ``txiq_sync``. The lost-clock
       clear of clk_orx, which asserts asynchronously, and the arm toggle, copied by one flop while the lost
       level is low.
   * - clk_tx
     - clk_core
     - 12.658
     - cut
     - Capture done and interrupted, the writer's running level, the coefficient acknowledge, the clk_tx
       monitor toggle and the echo of the arm toggle, each into a ``txiq_sync``.
   * - clk_orx
     - clk_core
     - 12.658
     - cut
     - Capture done and interrupted, the writer's running level, the clk_orx monitor toggle and the echo of the
       arm toggle, each into a ``txiq_sync``.
   * - ``stop_req_core``
     - clk_core
     - 12.658
     - cut
     - An asynchronous request into the first stage of a ``txiq_sync``, with its wire to that stage bounded to
       one period. Its input delay names clk_core only so that the bound is a constrained path.
   * - ``stop_req_tx``
     - clk_tx
     - 16.276
     - cut
     - As ``stop_req_core``, in clk_tx.
   * - ``stop_req_orx``
     - clk_orx
     - 16.276
     - cut
     - As ``stop_req_core``, in clk_orx.
   * - ``por_n``
     - every domain
     - 12.658
     - cut
     - Asserts asynchronously and is released in each domain by ``txiq_reset_sync`` and then by the register
       that waits for the configuration transfer. The bound is the shortest period.
   * - clk_core
     - ``stop_ack_core``
     - 6.329
     - no check
     - Read asynchronously by the stop sequencer outside. Half the period from the launching register,
       without the insertion delay, which that reader does not see.
   * - clk_tx
     - ``stop_ack_tx``
     - 8.138
     - no check
     - As ``stop_ack_core``, half the clk_tx period.
   * - clk_orx
     - ``stop_ack_orx``
     - 8.138
     - no check
     - As ``stop_ack_core``, half the clk_orx period.

The constraints have no multicycle path and no clock groups. There is no exception between clk_tx and
clk_orx, because no path joins them (sign-off crossing check, run M). The only exceptions inside one clock are the hold cuts on ``stop_req_core``,
``stop_req_tx`` and ``stop_req_orx``. Each of these ports is asynchronous and drives only the first stage of a
``txiq_sync`` in its own domain, which the sign-off crossing check confirmed on run M. A hold miss there can
only move the request by one edge of that clock, which the stop sequence absorbs because the integrator waits for
``stop_ack``. The clock-tree step of the flow defines clk_scan beside the functional clocks and declares the two
groups physically exclusive, to keep scan from being timed against them through the root muxes. That declaration
is not part of either mode's constraints.

Floorplan
---------

The core is a rectangle of 1.4:1 with its long edges north and south, sized so that the synthesized cells and
the macros fill 46% of it. The macros take 1.52 mm2 (four 683.1 x 416.5 um and two 479.8 x 397.5 um). Signals
route on met1 to met4. The power grid uses met1 rails and met4 and met5 straps, with a macro grid over the
SRAMs.

The macros stand in two rows, 70 um in from the core's north and south edges, so that a channel along each of
those edges takes the write-side logic and the pins. From west to east the north row holds ``u_ref_ram0``,
``u_ref_ram1`` and ``u_state_ram``, and the south row ``u_obs_ram0``, ``u_obs_ram1`` and ``u_weight_ram``, with
60 um between macros and a halo of at most 10 um. The macros are turned so that the read ports of the capture
macros and port 0 of the estimator macros face the middle band (DR-13). The middle band holds the four lanes in
its west half, stacked in the order of the west pins, and the capture reader, aligner, estimator and sequencer
in its east half, with the estimator between its two macros. The observation writer lies in the south channel
by its pins, the reference writer in the north channel, and the ring with the north control pins in the
north-east corner.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Budget
     - Plan
   * - lane stage at ss
     - 16.276 - 0.49 - 5% = 15.0 ns
     - about 12 ns of logic per stage
   * - estimator stage at ss
     - 12.658 - 0.38 - 5% = 11.7 ns
     - 18 x 18 product in two stages
   * - SRAM read
     - data after the falling edge plus a 10% derate
     - register at the macro pins
   * - insertion delay
     - 3.5 ns
     - pin to root at 0.55 ns/mm, mux 0.3, gate 0.4, tree 2.0: 3.3 ns with derate (DR-10)
   * - skew within a domain
     - 0.6 ns
     - island and macro clock pins balanced with the register tree, in both modes
   * - port registers
     - within 500 ps of the domain's mean arrival
     - on the main tree
   * - static IR drop
     - 3% per rail
     - fed at the met5 strap ends on the west and east edges
   * - idle standard-cell power
     - 15% of full load
     - root gates closed, about 10%
   * - update rate
     - 64 clk_core cycles
     - see the estimator chapter

The SRAMs have typical Liberty only, so every timing figure through them is an estimate and carries a 10%
derate.

Idle power
^^^^^^^^^^

The idle-power target compares the standard-cell power of two testbench runs on the routed netlist, each over a
window in which its conditions hold throughout.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Condition
     - Full load
     - Idle
   * - run
     - sustained workload (``+test=workload``)
     - idle (``+test=idle``)
   * - carrier
     - on: ``tx_in_valid`` high for at least 99% of the window
     - off: clk_tx stopped, at most 2 edges in the window
   * - estimator
     - ``est_busy`` high for at least 99% of the window
     - ``est_busy`` high for at most 1% of the window
   * - clocks at the pins
     - clk_core, clk_tx, clk_orx and clk_ring, each with at least 99% of the edges of its period
     - clk_core, clk_orx and clk_ring, each with at least 99% of the edges of its period
   * - window
     - opens 12,000 clk_core cycles after estimation starts on all four chains and closes when chains 0 and 1
       have each received a new coefficient set
     - opens 200 clk_core cycles after clk_tx has stopped with the estimator done, and closes after eight ring
       writes and reads

Standard-cell power is the total less the SRAM macros, at tt (25 C, 1.80 V) with the extracted parasitics of the
routed design. The activity of every cell pin comes from a zero-delay simulation of the routed netlist with the
testbench over the window, so clock trees and gates count at the rate at which they toggle, and glitches are left
out. Activity propagated from the registers alone is not used, because it takes the inputs of every gate as
independent and overstates the adder and multiplier trees several times. Idle power must be at most 15% of full
load.

RTL freeze
^^^^^^^^^^

The RTL is frozen at commit bb02736. A later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, and names it in its commit message.
