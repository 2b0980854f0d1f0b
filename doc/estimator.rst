The delay aligner (``txiq_aligner``) measures the lag and the complex loop gain of each captured pair. The RLS
estimator (``txiq_estimator``) then runs one update per usable sample of the pair and, after pair B of a chain,
sends the chain's new lane coefficients. Both run on ``clk_core``. The aligner may work on one pair while the
estimator works on the other. The bit-exact reference for both units is ``model/aligner.py`` and
``model/estimator.py``.

A capture word is usable at address a when a is below ``capture_length``, its valid bit is 1 and its tag equals
the capture's tag (DR-9). Words that are not usable take no part in a correlation or an update.

Delay aligner
~~~~~~~~~~~~~

Correlation
"""""""""""

For each lag l = ``lag_base`` + j, j = 0 to 31, the aligner forms

.. code-block:: text

   C(l) = sum over i = 0 .. 127 of o[i+l] * conj(sgn(y[i]))

where y[i] is reference word i, o[i+l] is observation word i+l, and sgn takes each component to +1 when it is
zero or positive and to -1 when it is negative. A term is included only when both words are usable. The sums
are exact in 21-bit signed accumulators. Using the sign of the reference keeps the correlator free of
multipliers, and because the same template gives the energy term below, the gain estimate is unbiased.

The magnitude measure is |Re C(l)| + |Im C(l)|, unsigned 21 bits. The peak is the first j with the largest
measure. The pair is accepted when all of these hold:

* 0 < j < 31, so a peak at either end of the window rejects the pair (DR-9);
* the measure is not zero;
* the measure is at least 16 times ``threshold``.

``threshold`` is therefore in units of 16 measure LSBs, and ``align_peak`` reports the peak measure divided by
16 (truncated, saturated at 65535) in the same unit. With o = g y the peak measure is about
128 ``|g| E(|I| + |Q|)`` LSBs, times a factor between 1 and 1.41 that depends on the phase of g.

Inverse gain
""""""""""""

An accepted pair is read a second time at the peak lag. Over the same usable words the aligner forms C and

.. code-block:: text

   E = sum over i of y[i] * conj(sgn(y[i]))

If o = g y for a complex loop gain g, then C = g E exactly, so the inverse gain is E / C. C and E are shifted
right together (arithmetic, one bit per cycle) until every component has a magnitude below 2^15. With these
16-bit values

.. code-block:: text

   D  = Cr*Cr + Ci*Ci
   Nr = Er*Cr + Ei*Ci
   Ni = Ei*Cr - Er*Ci
   g_re = sign(Nr) * min(floor(|Nr| * 2^13 / D), 2^17 - 1)
   g_im = sign(Ni) * min(floor(|Ni| * 2^13 / D), 2^17 - 1)

The inverse gain (g_re, g_im) is signed 18-bit Q5.13 per component, so ``|1/g|`` must stay below 16. The products
are formed by a sequential multiplier that takes one bit of Cr and one of Ci per cycle (MSB first, 16 cycles for
a sum of two products), and each quotient by a restoring divider in 17 cycles after an overflow test. A zero D
gives the saturated value.

The aligner keeps a lag and an inverse gain for each pair. They change only when a pair of that phase state is
accepted, so the estimator can use pair A's values while pair B is aligned. Because the gain of pair B contains
the 90 degree phase state, the estimator normalises each pair by its own gain with no further rotation (DR-1).

Timing
""""""

The sweep reads one reference and one observation word per cycle, 4,096 reads, and the last comparison is made
once the read pipeline has drained. A rejected pair ends there. An accepted pair adds the second pass of 128
reads, the normalisation (one cycle per shift, at most 5), three sums of products of 16 cycles and two divisions
of 18 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outcome
     - Rising edges from the one that samples ``align_start`` to the one that raises ``align_done``
   * - rejected
     - 4,102
   * - accepted
     - 4,318 + the number of normalising shifts (at most 4,323)

Ports
"""""

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``align_start``
     - in
     - One-cycle pulse. ``align_pair``, ``align_tag``, ``align_length``, ``lag_base`` and ``threshold`` are
       taken with it.
   * - ``align_busy``, ``align_done``, ``align_accept``
     - out
     - Busy from the cycle after the start to the done pulse. ``align_accept`` is valid with ``align_done``.
   * - ``align_lag[5:0]``, ``align_peak[15:0]``
     - out
     - Lag and peak measure of the last aligned pair, accepted or not, valid from ``align_done``.
   * - ``align_read``, ``align_read_pair``, ``align_ref_addr[8:0]``, ``align_obs_addr[8:0]``
     - out
     - Read requests to the capture reader, one per cycle, from flops. ``align_read_pair`` is the pair taken
       at the start.
   * - ``align_ref_word[31:0]``, ``align_obs_word[31:0]``
     - in
     - Words of the read launched two cycles earlier.
   * - ``lag_a[5:0]``, ``inverse_gain_a[35:0]``, ``lag_b[5:0]``, ``inverse_gain_b[35:0]``
     - out
     - Lag and inverse gain of each pair, the real part in bits 35:18. Zero after reset.

RLS formulation
~~~~~~~~~~~~~~~

Samples are taken in full-scale units, y = (I + jQ) / 2048. For an update at reference address n the estimator
uses y[n], y[n-1] and the observation o = o[n + lag], and with the pair's inverse gain g and s = +1 in pair A
and -1 in pair B it forms

.. code-block:: text

   u = ( conj(y[n]), conj(y[n-1]), 1/2, s*conj(y[n]) )
   d = g*o - y[n]
   e = d - w^H u
   pi = P u
   alpha = 1 + u^H pi
   k = pi / alpha
   w = w + k conj(e)
   P = P - k pi^H

The unknowns are the two transmitter image taps, the leakage and the observation receiver's own image term, so
N = IMAGE_TAPS + 2 = 4. The leakage element of u is 1/2 rather than 1. This keeps the diagonal of P within a
small range for signals near -12 dBFS and leaves the solution unchanged apart from the factor 2 in the leakage
weight. After normalisation the observation image appears with opposite signs in the two phase states, so the
joint solution separates it from the transmitter image.

The conjugate convention is fixed (DR-2). With the update above, d = h^T u for the true terms
h = (b0, b1, 2 delta, theta), where b0 and b1 are the image taps of the analog path, delta is its leakage in
full-scale units and theta the normalised observation image of pair A. The weights therefore converge to
w = conj(h), and the lanes receive the negated conjugates:

.. code-block:: text

   lane tap k   = -conj(w[k])               = -b_k
   lane leakage = -conj(w[2]) * 2048 / 2    = -delta in LSBs

Forgetting
""""""""""

Within one pair s is constant, so one direction of the unknowns is not excited there, and forgetting per sample
would let P grow along it without bound (DR-3). P is therefore divided by lambda = 1 - 2^-m once per pair,
before the pair's first update, and never per sample. m is ``forget_shift``. Every m from 1 to 15 is legal, and
m = 0 turns forgetting off (lambda = 1). A pair with no update applies no forgetting. The effective memory is
about 2^m pairs. Above m = 12 the per-update change of a converged P word falls to a few LSBs, so the
forgetting is then less exact than m suggests.

Usable samples
""""""""""""""

An update runs at address n, in increasing order of n, when all of these hold:

* n >= 1 and n + lag < ``capture_length``;
* reference words n and n-1 are usable;
* observation word n + lag is usable.

When ``max_updates`` is not zero, the pair ends after that many updates. ``est_updates`` gives the number of
updates of the last pair.

Representation of P
"""""""""""""""""""

P spans many decades. It starts at 32 and falls toward 1 / (samples x 2^m x E|u|^2), while one direction may
grow by 1/lambda per pair until the next pair excites it. Each chain therefore stores P = M / tau, where M is a
Hermitian matrix of 32-bit words and tau a positive floating-point scale. The words of M use 30 fraction bits,
and the largest diagonal word is kept in [2^29, 2^30), so every word of a positive definite M has at least one
spare bit. The update computes with M alone:

.. code-block:: text

   p      = M u
   q      = u^H p
   alpha' = tau + q              (= tau * alpha)
   k      = p / alpha'           (the true gain, independent of the scale)
   M      = M - k p^H

Forgetting multiplies tau by lambda. When the diagonal of M has shrunk, the next update shifts every word left by
the pending normalisation S and multiplies tau by 2^S, so the product M / tau is unchanged. S is found from the
diagonal words that an update writes and is stored with tau, so normalisation lags one update. The range of the
scale exponent, -16 to 31, covers P from about 2^-31 to 2^15. In ``model/convergence.py`` a run of 120 pairs at
m = 1 keeps the exponent between -6 and 4 and every word below 0x36000000, and the same script shows that the
bit-exact estimator recovers a known transmitter image, leakage and observation image in both phase states.

Formats
"""""""

All values are two's complement unless marked. A format Qa.b has a integer bits including the sign and b fraction
bits.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Value
     - Format
     - Notes
   * - y[n], y[n-1], o as multiplicands
     - Q2.16, 18 bits
     - the 12-bit sample shifted left by 5; exact
   * - leakage element 1/2
     - Q2.16
     - the constant 2^15
   * - inverse gain g
     - Q5.13, 18 bits
     - from the aligner
   * - M word
     - Q2.30, 32 bits
     - diagonal words are real and never negative
   * - M multiplicand
     - Q2.16, 18 bits
     - (word + 2^13) >> 14, saturated
   * - tau
     - 22-bit mantissa, 6-bit exponent
     - tau = t x 2^(x - 21), t in [2^21, 2^22), x in [-16, 31]
   * - p, k
     - Q4.14, 18 bits
     - k carries a separate exponent, see below
   * - e
     - Q3.15, 18 bits
     -
   * - q
     - Q6.30, 36 bits
     - real
   * - alpha'
     - 17-bit mantissa in [1, 2), exponent x_a
     - truncated floating-point sum
   * - 1/alpha'
     - 18-bit mantissa r in (1/2, 1], Q1.17, exponent -x_a
     - r saturated at 2^17 - 1
   * - weight word
     - Q2.30, 32 bits
     - per component
   * - weight multiplicand
     - Q2.16, 18 bits
     - (word + 2^13) >> 14, saturated

Arithmetic
""""""""""

Every multiplication is one issue of the complex multiply-accumulate unit. It forms the exact complex product of
two 18-bit complex multiplicands A and B, with either one conjugated and the product negated as the operation
requires. The product is scaled by 2^-shift and saturated to 40 bits, the source and the bit just below the kept
part (round half up) are added, and the sum is limited to the destination's range.
Destinations of 18 bits saturate, q saturates to 36 bits, and M and weight words saturate to 32 bits. A diagonal
word is limited to [0, 2^31 - 1].

.. list-table::
   :header-rows: 1
   :widths: 17 20 23 8 32

   * - Step
     - A
     - B
     - Shift
     - Source and destination
   * - p, diagonal i
     - M[i][i]
     - u[i]
     - 18
     - 0 to p[i]
   * - p, entry i < j
     - M[i][j], then conj(M[i][j])
     - u[j], then u[i]
     - 18
     - p[i] to p[i], then p[j] to p[j]
   * - q, i = 0 .. 3
     - p[i]
     - conj(u[i])
     - 0
     - 0 (i = 0) or q, real part to q
   * - e, first
     - o
     - g
     - 14
     - -y[n] in Q3.15 to e
   * - e, j = 0 .. 3
     - conj(w[j])
     - u[j], negated
     - 17
     - e to e
   * - k, i = 0 .. 3
     - p[i]
     - r
     - 17
     - 0 to k[i]
   * - M, entry i <= j
     - k[i]
     - conj(p[j]), negated
     - x_a - 2 - S
     - M word shifted left by S (saturated to 41 bits) to M word
   * - w, j = 0 .. 3
     - k[j]
     - conj(e)
     - x_a - 1
     - weight word to weight word

The p products are issued in the order of the state words below, so p accumulates in a fixed order. Diagonal
entries of M give one real word, and for them only the real part of the M step is kept. The shift of the M step
is applied with an offset of 18: a shift below -18 is taken as -18 and sets the overflow flag.

alpha' is formed from tau and q in floating point. q, limited to 0 from below, is normalised to a 24-bit mantissa
by its leading one (truncating). The mantissa of tau is extended to 24 bits, the smaller operand is shifted right
by the exponent difference (truncating, 0 from 25 on), the two are added, a carry shifts the sum right by one,
and the top 17 bits form the mantissa m in [1, 2) (F16) with exponent x_a.

The reciprocal takes a seed from a 64-entry table indexed by bits 15:10 of m, with entry i equal to
round(2048 / (2 + (2i + 1) / 64)), then one Newton step:

.. code-block:: text

   T = m * seed                   (F26)
   U = (2^27 - T) >> 10           (F16)
   r = min((seed * U + 2^8) >> 9, 2^17 - 1)   (F17)

Its worst relative error is 2^-13.6. Then k = p r x 2^-x_a, and the factor 2^-x_a is carried into the shifts of
the M and weight steps.

Scale word
""""""""""

The state macro holds one scale word per chain: bits 31:26 the exponent x of tau, bits 25:22 the pending
normalisation S, bits 21:0 the mantissa t. At the first update of a pair with m > 0, t becomes t - (t >> m); if
that is below 2^21 it is doubled and x falls by one, and an x below -16 is replaced by tau = 2^-16 and sets the
overflow flag. The update writes back x + S, limited to 31 (a limit sets the overflow flag), the new S and t.
The new S is 29 minus the bit index of the leading one of the OR of the four diagonal words written, limited to
0 .. 15, and 15 when all four are zero.

Initialisation
""""""""""""""

The state and weight macros are not reset. A chain is initialised on its first update after reset, and after a
pair started while ``est_clear`` was 1: that start marks every chain for initialisation and clears the overflow
flag. An initialising update uses M = 2^29 I (that is, 0.5 I), tau = 2^-6 (P = 32 I) with S = 0, and zero
weights in place of the macro words, and then writes its results as usual. Forgetting then applies to them as
to words read from the macro. A pair with no usable sample leaves
its chain as it was.

Overflow flag
"""""""""""""

``est_overflow`` is sticky. It is set when forgetting takes the exponent below -16, when the written exponent
would exceed 31, when the M step's shift falls below -18, or when a word of M saturates in the update (a diagonal
word above 2^31 - 1 or an off-diagonal word outside 32 bits). Reset and a start with ``est_clear`` clear it. The
model run of many captures at m = 1 never sets it.

Memory map
~~~~~~~~~~

Both macros are 256 x 32 and are used on port 0 alone. Words not listed are not used.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Macro
     - Address
     - Word
   * - ``u_state_ram``
     - 32c + 0 .. 3
     - M[0][0], M[1][1], M[2][2], M[3][3] of chain c
   * -
     - 32c + 4 .. 15
     - real, imaginary parts of M[0][1], M[0][2], M[1][2], M[0][3], M[1][3], M[2][3]
   * -
     - 32c + 16
     - scale word
   * - ``u_weight_ram``
     - 16c + 0 .. 7
     - real, imaginary parts of w[0], w[1], w[2], w[3] of chain c
   * -
     - 16c + 8 .. 10
     - the last coefficient set of chain c, bits 31:0, 63:32 and 87:64 (bits 31:24 zero)

Update schedule
~~~~~~~~~~~~~~~

The datapath is one complex multiply-accumulate unit of four pipeline stages and a reciprocal unit of seven
stages. The stages of the multiply-accumulate unit are:

#. four 18 x 18 multipliers in carry-save form;
#. carry-propagate add, scaling and saturation to 40 bits;
#. addition of the source with the rounding bit;
#. limiting to the destination's range.

The reciprocal unit normalises q, forms the floating-point sum, looks up the seed and runs the Newton step on its
own two multipliers, each in two stages. An address launched at cycle t is written or read at edge t+1, and its
read word is usable in cycle t+2. An issue at cycle c has its result in its destination from cycle c+4, and a write
of that result is launched at cycle c+4. The last stage forwards its result to the operand registers, so an issue
at c+4 can take it as a multiplicand. Only q may accumulate on consecutive issues, with its source then taken from
the last stage. Accumulations into p or e must be at least two cycles apart. The table gives every cycle of an
update at IMAGE_TAPS = 2. Cycle 62 accesses nothing, so ``est_safe`` is high in it, and the next update can start
at cycle 63. The update length is therefore 63 cycles, and it is counted by ``model/estimator.py``
(``update_cycles``).

.. list-table::
   :header-rows: 1
   :widths: 9 25 25 41

   * - Cycle
     - State port 0
     - Weight port 0
     - Multiply-accumulate issue
   * - 0 .. 2
     - read 0 .. 2
     -
     -
   * - 3 .. 6
     - read 3 .. 6
     -
     - p from M[0][0], M[1][1], M[2][2], M[3][3]
   * - 7
     - read 7
     -
     -
   * - 8 .. 16
     - read 8 .. 16 (16 is the scale word)
     -
     - p from M[0][1] (2), M[0][2] (2), M[1][2] (2), M[0][3] (2), M[1][3], first
   * - 17 .. 19
     -
     -
     - p from M[1][3], second; M[2][3] (2)
   * - 20 .. 23
     -
     - read 0, 1 at 22, 23
     - q from p[0] .. p[3]
   * - 24
     -
     - read 2
     - e from o and g
   * - 25 .. 33
     -
     - read 3 .. 7 at 25 .. 29
     - e from w[0] .. w[3] at 26, 28, 30, 32
   * - 34 .. 38
     -
     -
     - k[0] .. k[3] at 35 .. 38
   * - 39 .. 42
     -
     -
     - M[0][0], M[1][1], M[2][2], M[3][3]
   * - 43 .. 46
     - write 0 .. 3
     - read 0 .. 3
     - M[0][1] at 43, w[0] at 44, M[0][2] at 45, w[1] at 46
   * - 47 .. 51
     - write 4 .. 8
     - write 0 .. 3 at 48 .. 51
     - M[1][2] at 47, M[0][3] at 49, M[1][3] at 51
   * - 52 .. 56
     - write 9 .. 13
     - read 4 .. 7 at 53 .. 56
     - M[2][3] at 53, w[2] at 54, w[3] at 56
   * - 57 .. 61
     - write 14 .. 16 at 57 .. 59 (16 is the scale word)
     - write 4 .. 7 at 58 .. 61
     -
   * - 62
     -
     -
     - none (safe cycle)

Port offsets are relative to the chain's base address. Other work runs beside the table:

* the scale word is read into the unit at cycle 18 and forgetting is applied to it at cycle 19;
* q is complete in cycle 27, and the reciprocal unit gives r and x_a in cycle 34;
* the sixteen M words read at cycles 0 .. 15 enter a 16-word shift register as they arrive and leave it as
  sources of the M steps in cycles 41 .. 56, so M is read once per update. The register is clocked through its
  own ``txiq_clock_gate`` only in those cycles, and the shifted source is registered one cycle ahead;
* the sample registers are free after the last e issue at cycle 32, and the fetch of the next usable sample may
  launch its first read at cycle 30.

Sample fetch and pair sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``est_start`` takes the pair, chain, tag, length, ``est_last``, ``max_updates``, ``forget_shift`` and
``est_clear``, and the lag and inverse gain of the pair from the aligner. The fetch reads reference word n and
observation word n + lag in one request per cycle, from n = 0 upward, and keeps the previous reference word with
its usability. It stops at the first usable n, which fills the sample registers, and discards the two reads
still in flight. It resumes at n + 1 once the running update has released the sample registers, with its first
read at cycle 30. An update starts when the sample registers are full and the previous update has reached its
safe cycle. The next update therefore starts at cycle 63 of the current one when the fetch finds a usable n
among the next 30 addresses, and one cycle later for each further address it has to read.
``est_update_start`` is high in the first cycle of each update.

The pair ends when the fetch has passed n + lag = ``capture_length`` - 1 and no update runs, or when
``max_updates`` updates have run. After a pair with ``est_last``, the estimator waits until ``coef_valid`` is low,
reads the chain's weights, forms the coefficient set (tap k real part -w[k].re and imaginary part w[k].im, each
rounded half up from Q2.30 to Q1.15 and saturated to 16 bits; leakage real part -w[2].re and imaginary part
w[2].im, rounded half up from bit 20 and saturated to 12 bits), writes it to the weight macro and raises
``coef_valid`` with ``coef_chain`` and ``coef_data``. These stay unchanged until ``coef_ready`` is seen high with
``coef_valid``, which ends the transfer in that cycle. ``est_done`` is high for one cycle when the pair ends, or
for a pair with ``est_last`` in the first cycle in which ``coef_valid`` is high. ``est_busy`` is high from the cycle after
``est_start`` to ``est_done``. ``est_safe`` is low during every update and while a coefficient set is written,
and high otherwise.

Estimator ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - ``clk_core`` after the root gate, the domain reset (asynchronous, active low) and the gate test enable
       of the unit's shift-register clock gate.
   * - ``est_start``, ``est_pair``, ``est_chain[1:0]``, ``est_tag[2:0]``, ``est_length[9:0]``, ``est_last``,
       ``max_updates[9:0]``, ``forget_shift[3:0]``, ``est_clear``
     - in
     - Start of a pair and its settings, taken with the start pulse.
   * - ``est_busy``, ``est_done``, ``est_safe``, ``est_overflow``, ``est_updates[15:0]``, ``est_update_start``
     - out
     - Status as above.
   * - ``est_read``, ``est_read_pair``, ``est_ref_addr[8:0]``, ``est_obs_addr[8:0]``
     - out
     - Read requests to the capture reader, from flops. ``est_read_pair`` is the pair taken at the start.
   * - ``est_ref_word[31:0]``, ``est_obs_word[31:0]``
     - in
     - Words of the read launched two cycles earlier.
   * - ``lag_a``, ``inverse_gain_a``, ``lag_b``, ``inverse_gain_b``
     - in
     - From the aligner.
   * - ``coef_valid``, ``coef_chain[1:0]``, ``coef_data[87:0]``
     - out
     - Coefficient set to the sender (``coef_data[55:0]`` at IMAGE_TAPS = 1).
   * - ``coef_ready``
     - in
     - The sender's shadow is free.
   * - ``state_csb``, ``state_web``, ``state_wmask[3:0]``, ``state_addr[7:0]``, ``state_din[31:0]``
     - out
     - Port 0 of ``u_state_ram``, from flops. ``wmask`` is always 1111.
   * - ``state_dout[31:0]``
     - in
     - The wrapper's read register.
   * - ``weight_csb``, ``weight_web``, ``weight_wmask[3:0]``, ``weight_addr[7:0]``, ``weight_din[31:0]``,
       ``weight_dout[31:0]``
     - out, in
     - Port 0 of ``u_weight_ram``, as for the state macro.

One image tap
~~~~~~~~~~~~~

The estimator also works at IMAGE_TAPS = 1. Its issue table and port windows are built at elaboration by the
same rules as ``build_schedule`` in ``model/estimator.py``, so the RTL and the model agree at both values. At
IMAGE_TAPS = 1 the regressor drops y[n-1]:

.. code-block:: text

   u = ( conj(y[n]), 1/2, s*conj(y[n]) )

N is then 3, the leakage weight is w[1] and the observation image weight is w[2]. The steps of the arithmetic
table run over i and j from 0 to 2, and the new S is found from the three diagonal words written. The coefficient
set is 56 bits wide (tap 0 in bits 31:0, leakage in bits 55:32, formed from w[1]), and so is ``coef_data``. The
rule for usable samples is unchanged, so reference word n-1 must still be usable although it takes no part in the
update.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Macro
     - Address
     - Word at IMAGE_TAPS = 1
   * - ``u_state_ram``
     - 32c + 0 .. 2
     - M[0][0], M[1][1], M[2][2] of chain c
   * -
     - 32c + 3 .. 8
     - real, imaginary parts of M[0][1], M[0][2], M[1][2]
   * -
     - 32c + 9
     - scale word
   * - ``u_weight_ram``
     - 16c + 0 .. 5
     - real, imaginary parts of w[0], w[1], w[2] of chain c
   * -
     - 16c + 8, 9
     - the last coefficient set of chain c, bits 31:0 and 55:32 (bits 31:24 zero)

An update takes 52 cycles, and cycle 51 is the safe cycle.

.. list-table::
   :header-rows: 1
   :widths: 9 25 25 41

   * - Cycle
     - State port 0
     - Weight port 0
     - Multiply-accumulate issue
   * - 0 .. 2
     - read 0 .. 2
     -
     -
   * - 3 .. 5
     - read 3 .. 5
     -
     - p from M[0][0], M[1][1], M[2][2]
   * - 6
     - read 6
     -
     -
   * - 7 .. 9
     - read 7 .. 9 (9 is the scale word)
     -
     - p from M[0][1] (2), M[0][2], first
   * - 10 .. 12
     -
     -
     - p from M[0][2], second; M[1][2] (2)
   * - 13 .. 16
     -
     - read 0, 1 at 15, 16
     - q from p[0] at 13, from p[1], p[2] at 15, 16
   * - 17
     -
     - read 2
     - e from o and g
   * - 18 .. 26
     -
     - read 3 .. 5 at 18 .. 20
     - e from w[0] .. w[2] at 19, 21, 23
   * - 27 .. 31
     -
     -
     - k[0] .. k[2] at 28 .. 30
   * - 32 .. 34
     -
     -
     - M[0][0], M[1][1], M[2][2]
   * - 35 .. 39
     - write 0 .. 3 at 36 .. 39
     - read 0 .. 3 at 35 .. 38
     - M[0][1] at 35, w[0] at 36, M[0][2] at 37, w[1] at 38, M[1][2] at 39
   * - 40 .. 43
     - write 4 .. 7
     - write 0 .. 3
     -
   * - 44, 45
     - write 8, 9 (9 is the scale word)
     - read 4, 5
     - w[2] at 45
   * - 46 .. 50
     -
     - write 4, 5 at 49, 50
     -
   * - 51
     -
     -
     - none (safe cycle)

The scale word is read into the unit at cycle 11 and forgetting is applied to it at cycle 12. q is complete in
cycle 20, and r and x_a follow in cycle 27. The nine M words read at cycles 0 .. 8 pass through a shift register
of nine words and leave it as sources of the M steps in cycles 34 .. 42. The sample registers are free after the
last e issue at cycle 23, and the fetch may launch its first read at cycle 21, so the next update starts at cycle
52 when the fetch finds a usable n among the next 28 addresses.
