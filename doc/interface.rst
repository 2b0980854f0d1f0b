Interface
=========

Andong-TXIQ is one flat block, ``txiq``, with five clocks, one power-on reset and a serial configuration ring.
This chapter gives what is seen at its ports and through its ring registers. The arithmetic behind the ports
is in the specification.

Ports
-----

All ports are single bits unless a width is given. Chain c uses bits 24c+23 to 24c of a 96-bit bus, with I in
the upper 12 bits and Q in the lower 12 bits, both two's complement.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 79 MHz (12.658 ns), from the system PLL.
   * - ``clk_tx``
     - in
     - 
     - Transmit sample clock, 61.44 MHz (16.276 ns), from the converter interface. It stops with the carrier.
   * - ``clk_orx``
     - in
     - 
     - Observation sample clock, 61.44 MHz (16.276 ns), from the observation converter.
   * - ``clk_ring``
     - in
     - 
     - Configuration ring clock, 10 MHz (100 ns).
   * - ``clk_scan``
     - in
     - 
     - Scan shift clock, 25 MHz (40 ns). Used only when ``test_mode`` is 1.
   * - ``por_n``
     - in
     - async
     - Power-on reset, active low. Resets every domain.
   * - ``test_mode``
     - in
     - static
     - 1 selects ``clk_scan`` at every root mux and holds every asynchronous reset inactive.
   * - ``scan_en``
     - in
     - static
     - 1 shifts the scan chains. Drives the test enable of every clock gate.
   * - ``scan_in[8:0]``
     - in
     - clk_scan
     - Scan chain inputs. Chains 0 to 3 hold ``clk_tx`` registers, 4 to 6 ``clk_core``, 7 ``clk_orx`` and 8
       ``clk_ring``.
   * - ``scan_out[8:0]``
     - out
     - clk_scan
     - Scan chain outputs. In functional mode each follows the last register of its chain and must be ignored.
   * - ``tx_in_data[95:0]``
     - in
     - clk_tx
     - Transmit samples, one complex sample per chain per cycle.
   * - ``tx_in_valid``
     - in
     - clk_tx
     - Marks the samples of this cycle valid. There is no backpressure.
   * - ``tx_out_data[95:0]``
     - out
     - clk_tx
     - Corrected samples.
   * - ``tx_out_valid``
     - out
     - clk_tx
     - ``tx_in_valid`` of the sample now on ``tx_out_data``. It is 0 in every cycle in which no new sample was
       produced, such as while the ``clk_tx`` root gate is closed or the domain is in reset.
   * - ``orx_in_data[23:0]``
     - in
     - clk_orx
     - Observation sample from the shared loopback receiver.
   * - ``orx_in_valid``
     - in
     - clk_orx
     - Marks the observation sample valid.
   * - ``lb_select[1:0]``
     - out
     - clk_core
     - Chain switched to the loopback receiver.
   * - ``lb_phase``
     - out
     - clk_core
     - Loopback phase state, 0 for 0 degrees and 1 for 90 degrees.
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - clk_ring
     - Serial frames from the previous node of the ring.
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - clk_ring
     - Serial frames to the next node.
   * - ``stop_req_core``, ``stop_req_tx``, ``stop_req_orx``
     - in
     - async
     - Request to stop the domain's clock. Synchronized inside.
   * - ``stop_ack_core``, ``stop_ack_tx``, ``stop_ack_orx``
     - out
     - own domain
     - The domain has reached a safe point and its root gate is closed.

Timing at the ports
^^^^^^^^^^^^^^^^^^^

Input budgets count from the mean clock arrival at the registers of the domain: ``tx_in_*`` 6.5 ns,
``orx_in_*`` 7.3 ns and ``ring_in_*`` 40 ns of external delay. Output budgets are 8.1 ns for ``tx_out_*``,
5.1 ns for ``lb_*`` and 40 ns for ``ring_out_*``. Minimum external delays are 0 ns. Data inputs are assumed to
be driven by a sky130_fd_sc_hd__buf_4, clocks by a sky130_fd_sc_hd__clkbuf_8, and every output drives 20 fF.
``stop_req_*`` and ``por_n`` are asynchronous. ``stop_ack_*`` is launched by a register of its own domain.

Transmit path
-------------

A sample pair sampled on ``tx_in_*`` at rising edge n of ``clk_tx`` leaves on ``tx_out_*`` after edge n+3, so
the downstream converter interface samples it at edge n+4. Invalid samples are corrected like valid ones and
keep their valid bit. ``tx_out_valid`` falls to 0 in any cycle in which the root gate of ``clk_tx`` did not let
the edge through, even while ``clk_tx`` itself runs. Input samples that arrive while the gate is closed are
dropped.

A coefficient set changes at a sample boundary: every output sample is computed with one complete set. After a
reset of ``clk_tx`` the lanes use zero coefficients, so samples pass unchanged, until the estimator sends a new
set for the chain.

Loopback outputs
----------------

``lb_select`` and ``lb_phase`` change only between captures. After each change the sequencer waits
``SETTLE.cycles`` clk_core cycles before it requests a capture. Both are 0 after a reset of ``clk_core``.
When the sequencer idles they keep the values of its last visit.

Configuration ring
------------------

The ring carries 32-bit frames, most significant bit first, one bit per ``clk_ring`` cycle. A frame is the run
of cycles in which ``ring_in_frame`` is 1, and it must be exactly 32 cycles long, followed by at least one cycle
with ``ring_in_frame`` at 0. A frame of another length is dropped without effect and is not passed on.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - write
     - 1 writes ``data`` to ``address``, 0 reads it
   * - 30:24
     - address
     - register address
   * - 23:0
     - data
     - write data, ignored for a read

The frame is taken in the first cycle in which ``ring_in_frame`` is sampled low. It is passed on to
``ring_out_*`` starting one cycle later (``ring_out_frame`` rises at the edge after the one that takes the frame), as 32 cycles of ``ring_out_frame`` at 1, with the same write bit and
address and with the data field replaced by the register's contents after the frame took effect. A read of an
address with no register returns 0, and a write to it, or to a read-only register, has no effect. Since a frame
needs 33 cycles to arrive, outgoing frames never overlap. The ring never refuses a frame: a write always
updates the ring's copy of the register at once, whatever state the other domains are in.

Registers
^^^^^^^^^

Every register lives in the ``clk_ring`` domain. Writes to a register of another domain are carried to that
domain by its own four-phase transfer, described below, and reach its logic when that domain runs and is out
of reset. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 9 16 10 10 55

   * - Address
     - Register
     - Domain
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - ring
     - 0
     - [0] soft reset of clk_core, [1] soft reset of clk_tx, [2] soft reset of clk_orx. A 1 holds the domain in
       reset until it is written back to 0.
   * - 0x01
     - TX_CONFIG
     - tx
     - 0x00000F
     - [3:0] correction enable per chain. A chain whose bit is 0 passes its input unchanged, with the same
       latency.
   * - 0x02
     - ORX_CONFIG
     - orx
     - 0
     - [0] conjugate: Q of the observation is negated before it is captured.
   * - 0x03
     - RUN
     - core
     - 0
     - [3:0] chain enable, [4] run, [5] clear: while 1, each chain's estimator state is initialised again at
       the start of its next pair.
   * - 0x04
     - CAPTURE
     - core
     - 160
     - [9:0] capture_length in words. Only bits 9:0 of the write are used: a value below 160 stores 160 and one
       above 512 stores 512, so a write of 0x000400 stores 160.
   * - 0x05
     - SETTLE
     - core
     - 64
     - [15:0] clk_core cycles between a change of ``lb_select`` or ``lb_phase`` and the next capture request.
   * - 0x06
     - ALIGN
     - core
     - 0x001000
     - [4:0] lag_base, the first lag of the 32-lag window; [23:8] threshold on the correlation peak. The reset
       threshold must be replaced before a run (see Alignment settings).
   * - 0x07
     - ESTIMATE
     - core
     - 0x010006
     - [3:0] forgetting exponent m; [13:4] max_updates per pair, 0 for no limit; [17:14] max_rejects, the
       rejected pairs after which a chain is ended without an update (0 acts as 1).
   * - 0x10
     - STATUS_SELECT
     - ring
     - 0
     - [5:0] status word to fetch from clk_core. Each write starts one fetch.
   * - 0x11
     - STATUS_DATA
     - ring
     - 0
     - Read only. [23:0] the last status word fetched.
   * - 0x12
     - RING_STATUS
     - ring
     - 0
     - Read only. [0] STATUS_DATA holds the word that STATUS_SELECT names; [1] a clk_core transfer is pending;
       [2] a clk_tx transfer is pending; [3] a clk_orx transfer is pending; [4] clk_core is lost; a soft reset
       of clk_core does not set it.

The threshold, the magnitude it is compared with, the forgetting exponent's range and the estimator's use of
``clear`` are given in the estimator chapter of the specification.

Alignment settings
^^^^^^^^^^^^^^^^^^

The reset threshold of 16 lies far below the correlation peaks of uncorrelated captures. With it, a pair whose
observation does not follow its reference, such as one from a silent chain or one whose lag lies outside the
window, is accepted at a wrong lag and is passed to the estimator. The largest measure of an uncorrelated
capture is about 3.5 times the rms magnitude of the observation samples in LSBs, in the threshold's unit, while
a correlated pair peaks at about ``8 |g| E(|I| + |Q|)`` times 1 to 1.41. With I and Q uniform over -1400 to 1400
and ``|g| = 0.65`` (observation rms about 750 LSBs) the peaks are about 10,000 and uncorrelated captures reach
about 2,600. Software must therefore write ALIGN.threshold before it sets RUN.run, to about half the expected
peak, which is 5,000 at those levels.

The aligner needs a wideband stimulus, such as modulated traffic or a multi-tone signal of many tones. A single
tone gives a correlation that repeats with its period, so at periods below 32 samples several lags of the
window come within 10% of the peak, and a slower tone gives one broad peak. The first largest measure then
often lies at a wrong lag.

Status words
^^^^^^^^^^^^

A write to STATUS_SELECT clears RING_STATUS[0] and asks clk_core for the named word. When the word arrives it is
stored in STATUS_DATA and RING_STATUS[0] is set, both at the fifth ``clk_ring`` edge after the one that takes the
write, whenever clk_core runs and is out of reset. A root gate closed for idleness does not delay it, because the
fetch opens the gate. A read of STATUS_DATA in the frame that follows the write therefore returns the new word.
While clk_core is stopped, lost or in reset the fetch waits and completes after the domain runs again. If
STATUS_SELECT is written again before a fetch completes, the fetch in flight still loads its word into
STATUS_DATA but leaves RING_STATUS[0] at 0, and one fetch of the latest select follows. A word of more than one
field is taken in one clk_core cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Select
     - Word
     - Fields
   * - 0
     - SEQUENCER
     - [1:0] chain being visited, [2] ``lb_phase``, [3] run active, [7:4] chains ended by max_rejects since
       reset (sticky, one bit per chain), [8] estimator overflow (sticky), [23:12] pairs estimated, modulo 4096.
   * - 1
     - TRANSFERS
     - [15:0] coefficient sets acknowledged by clk_tx since the last reset of clk_core, modulo 65536; [17:16]
       chain of the set in the sender's shadow.
   * - 2
     - LAST_W0_RE
     - [15:0] real part of image tap 0 of the set in the sender's shadow.
   * - 3
     - LAST_W0_IM
     - [15:0] imaginary part of image tap 0.
   * - 4
     - LAST_W1_RE
     - [15:0] real part of image tap 1 (0 when IMAGE_TAPS is 1).
   * - 5
     - LAST_W1_IM
     - [15:0] imaginary part of image tap 1.
   * - 6
     - LAST_LEAKAGE
     - [11:0] real and [23:12] imaginary part of the leakage offset.
   * - 7
     - ALIGNMENT
     - [5:0] lag of the last aligned pair, [6] that pair was accepted, [23:8] its peak magnitude.
   * - 8
     - REJECTS
     - [15:0] pairs rejected by the aligner since reset.
   * - 9
     - UPDATES
     - [15:0] updates in the last estimated pair.
   * - 10
     - UPDATE_INTERVAL
     - [7:0] largest number of clk_core cycles between the starts of two consecutive updates of one pair,
       saturating at 255, since reset.

Other selects return 0.

TRANSFERS[15:0] counts the coefficient sets that clk_tx has acknowledged since the last reset of clk_core
(``por_n`` or CONTROL[0]), and restarts at 0 with that reset. A set whose request a clk_core reset drops is not
counted, whether or not clk_tx copied it. TRANSFERS[17:16] and the LAST words show the set in the coefficient
sender's shadow, which is loaded when the estimator hands the set over, before clk_tx acknowledges it. While
clk_tx runs the count follows the load within 0.1 us, and while clk_tx is stopped or in reset the set waits
there uncounted, so the set shown is either the last one counted or the next one. The shadow has no reset, so a
reset of clk_core leaves these words unchanged, and after ``por_n`` they are undefined until the first set is
loaded. A set is read whole by fetching TRANSFERS before and after its words and fetching again if
TRANSFERS changed. One fetch takes at least one frame (3.3 us), so this holds while clk_tx runs. A set read while
clk_tx does not run (``stop_ack_tx`` at 1, clock lost or in reset) must be read again once it runs.

No status word gives IMAGE_TAPS. It is fixed at 1 by the build, as the specification states, so LAST_W1_RE and
LAST_W1_IM read 0.

Transfers between domains
-------------------------

Every transfer between clocks is a four-phase handshake whose request and acknowledge idle at 0, their reset
value. The sender holds its data stable from one cycle before the request rises until it has seen the
acknowledge. A receiver follows the request's level: when it sees the request high and its acknowledge low, it
takes the held data and raises the acknowledge, and when it sees the request low it lowers the acknowledge. A
receiver that leaves reset with the request high therefore takes the held data and acknowledges it. A sender
that leaves reset waits until it sees the acknowledge low before it starts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - From
     - To
     - Transfer
   * - clk_ring
     - clk_core, clk_tx, clk_orx
     - The domain's configuration words, one transfer per domain.
   * - clk_ring
     - clk_core
     - Status fetch: STATUS_SELECT out, the status word back.
   * - clk_core
     - clk_tx
     - Coefficient set: chain index and 32 x IMAGE_TAPS + 24 bits (56 at one tap).
   * - clk_core
     - clk_tx, clk_orx
     - Capture request with pair, chain, length and tag; capture done and capture interrupted back.

Configuration words
^^^^^^^^^^^^^^^^^^^

The ring keeps, for each domain, a pending flag and a held copy of that domain's registers. A write to one of the
domain's registers sets the flag. While the domain's transfer is idle and the flag is set, the ring copies the
registers into the held copy, raises the request and clears the flag. A write during a transfer therefore changes
the ring's register at once and reaches the domain in the next transfer. The flag is also set while the domain's
soft-reset bit is 1 and after ``por_n``, so the transfer that follows a reset carries every word, including words
written during the reset. Only the domain's configuration receiver leaves reset with the synchronizer, and the rest
of the domain stays in reset until the receiver has taken that transfer, so a domain never runs with the reset
values of its words. A stopped or gated domain keeps the words it has, and takes any newer ones when its clock
returns. One domain's transfer never waits for another's.

clk_core applies new words only at a chain boundary, that is, when the sequencer starts a chain, including a
chain ended by max_rejects. clk_tx and clk_orx apply them in the cycle after the transfer.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two ring writes to one register
     - The later one wins. A domain may see the earlier value for a while, and always ends with the later.
   * - Ring write during a transfer to that domain
     - Taken at once in the ring, carried by the next transfer.
   * - Ring write while the domain is stopped or in reset
     - Taken at once in the ring, carried when the domain runs and is out of reset.
   * - Write to a soft-reset bit while any transfer waits
     - Always taken at once. The reset acts at once.
   * - Coefficient set ready while the previous set is unacknowledged
     - The estimator waits. The previous set stays in the sender's shadow until clk_tx acknowledges it, so no
       set is lost or merged.
   * - Capture request while a writer is stopped, lost or in reset
     - No pair starts while either writer is not alive. A pair in progress is abandoned and repeated.
   * - clk_core stopped or declared lost while a pair is captured
     - The pair is abandoned and repeated once clk_core runs again and both writers are alive, because a writer's
       clock that stops meanwhile is not seen. A writer's clock that stops inside an unrequested clk_core stop
       shorter than clk_ring's arming time (about 0.6 us) is not seen, and the capture across it is used.
   * - Write port and read port of one capture macro
     - The sequencer never reads a buffer that a capture is writing. A word is read only after both writers
       reported done for its pair.
   * - Aligner and estimator reads of one capture macro
     - Never both: the sequencer gives each pair to one of them at a time. Should both ask, the aligner's read is
       served.
   * - Estimator port 0 of the state and weight macros
     - Reads and writes never fall in the same cycle by schedule.
   * - Status fetch while clk_core is gated
     - The fetch request wakes clk_core.
   * - ``stop_req`` while the domain is in reset
     - No acknowledge until the reset ends and the domain reaches its safe point.
   * - A reset of the domain during a stop
     - The stop ends: ``stop_ack`` falls with the reset and the stop no longer holds the gate, which after a clock
       declared lost still waits for 16 clean edges.

Resets
------

Each of clk_core, clk_tx and clk_orx has its own reset: ``por_n`` or the domain's soft-reset bit in CONTROL. Both
assert the reset asynchronously. ``txiq_reset_sync`` releases the domain's configuration receiver after two rising
edges of the domain's own clock, and the receiver then takes the transfer that the ring raises after the reset. The
ring raises that request at its fourth edge after ``por_n`` rises, or at its second edge after the soft-reset bit
is cleared, and the rest of the domain leaves reset at the fourth edge of its own clock after the request rises,
when the receiver has taken the words. If the domain's clock is stopped or declared lost then, the receiver takes
the words once the clock returns and the root gate opens, and the rest of the domain leaves reset at the 22nd to
24th edge of the restarted clock. If a newer write waits in the ring behind the copy that the receiver takes, the
receiver takes the next transfer as well before the domain leaves reset, which after a restart is at the 61st to
80th edge. A write that reaches the ring within about two edges of the domain's clock before the receiver takes a
transfer may arrive only with the next transfer, as a write during a transfer does. The ring's reset is ``por_n``
alone. In ``test_mode`` every asynchronous reset is held inactive.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What a reset of this domain alone does
   * - clk_core
     - The sequencer returns to idle with ``lb_select`` and ``lb_phase`` at 0. A capture request falls, so both
       writers abandon their capture. The aligner and estimator stop, and each chain's estimator state is
       initialised again at its next pair. A coefficient set not yet copied by clk_tx is lost; the lanes keep the
       sets they have. The core takes all its configuration words again and resumes if RUN.run is set.
   * - clk_tx
     - The lanes take zero coefficients, so samples pass unchanged, and ``tx_out_valid`` is 0 until valid samples
       have passed the pipeline. The reference writer abandons its capture and reports it interrupted. A
       coefficient set held by clk_core is copied again and acknowledged. TX_CONFIG is taken again.
   * - clk_orx
     - The observation writer abandons its capture and reports it interrupted. ORX_CONFIG is taken again.
   * - ``por_n``
     - All of the above and the ring: every register returns to its reset value.

No port accepts a transfer while the logic behind it is in reset: ``tx_in_*`` and ``orx_in_*`` are ignored,
``stop_ack_*`` stays 0, and ring frames are ignored while ``por_n`` is low. The ring leaves reset at the second
rising edge of ``clk_ring`` that samples ``por_n`` high, and it takes a frame whose first bit is sampled at the
third such edge or later. A frame with a bit sampled earlier, or one that ``por_n`` cuts, is dropped without
effect and is not passed on. A frame leaving on ``ring_out_*`` when ``por_n`` falls is cut short.

Minimum lengths
^^^^^^^^^^^^^^^

``por_n`` must be low for at least 400 ns, which is four ``clk_ring`` periods. Every register that holds control
state, in every domain and at both ends of every handshake, is cleared asynchronously as soon as ``por_n`` falls,
without a clock edge, and the pipelines without a reset carry a valid bit that is cleared with them. A frame in
flight is discarded by a reset of any length, as above. The length therefore has to cover only the minimum reset
pulse of the flip-flops at the ends of the reset trees, a few nanoseconds, and 400 ns is the specified margin over
it. Clocks may run or not during ``por_n``, but each domain needs its own clock and ``clk_ring`` after ``por_n``
rises before it leaves reset.

A soft reset lasts from the frame that sets its bit to the frame that clears it, so it is at least 33 ``clk_ring``
cycles (3.3 us) long. It also asserts the domain's reset asynchronously, so it needs no clock edge of the domain
while it is applied, and the domain leaves reset once its receiver has taken the ring's transfer after the bit is
cleared. The handshakes of the domain need no minimum length, because each side recovers by the rules above.

Stop and restart
----------------

Each of clk_core, clk_tx and clk_orx may be stopped and restarted while the others run. The sequence for the
integrator is:

1. Raise ``stop_req_<domain>``.
2. Wait for ``stop_ack_<domain>`` to be 1.
3. Stop the clock.
4. Restart the clock. The first pulse may be short.
5. Lower ``stop_req_<domain>``.
6. Wait for ``stop_ack_<domain>`` to be 0. The domain runs again.

The domain acknowledges at its next safe point: for clk_tx after any coefficient copy in progress, for clk_core
at the end of the current estimator update or coefficient-set write, and for clk_orx at once. ``stop_ack``
rises at the third edge of the domain's clock after ``stop_req`` rises if the domain is then at a safe point,
and otherwise at the edge that ends its next safe cycle. The root gate is closed from that edge on. A capture
that a stop of a writer's clock or of clk_core interrupts is abandoned and repeated once both writers run again. A coefficient set in flight stays
in the sender's shadow until clk_tx acknowledges it.

A clock that stops without a request is detected by a monitor: clk_core watches clk_tx and clk_orx, and
clk_ring watches clk_core. The monitor declares the clock lost and closes the domain's root gate
asynchronously 10 to 11 clk_core cycles (about 130 ns) after the last edge of clk_tx or clk_orx, and 0.8 to
1.1 us after the last edge of clk_core, whose monitor toggle changes only every 16 edges. A shorter stop is not
detected, and a declaration that comes after the clock has restarted leaves the gate open. When a lost clock
returns, the gate passes its 21st edge, counting the first edge after the stop as the first, or its 23rd when the
clock was idle when ``por_n`` rose, so a short first pulse never reaches the gated tree. Any capture in that
domain is abandoned. RING_STATUS[4] shows a lost clk_core.

``stop_ack`` falls at the 19th edge of the domain's clock after ``stop_req`` falls, whatever the length of the
stop, and a coefficient set waiting in the sender's shadow is copied at the 20th. With ``stop_req`` lowered
within three edges of the restart, that is the 20th to 22nd edge of the restarted clock, counting its first
edge or a short first pulse as the first (0.31 to 0.34 us for clk_tx and clk_orx, 0.24 to 0.27 us for
clk_core). The root gate passes the edge after the one at which ``stop_ack`` falls.
