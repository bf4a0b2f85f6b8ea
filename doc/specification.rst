OnshoreBreeze-ACQ specification
===============================

The acquisition engine takes the 120 Msps complex band from the front-end
decimator, splits it into 16 carriers of 7.5 Msps, keeps the last 128 samples
of every carrier in SRAM, and sweeps each enabled carrier with a set of
hypothesis lanes. Each lane runs a symbol-timing loop at one candidate symbol
rate over a 128-sample window. A lane whose loop has locked asks a shared
correlator to look for the 32-symbol unique word in its last 32 decisions, and
a hit leaves the block as a 64-bit report. The block is one flat level named
``acq``.

The block comes in two speed grades from the same RTL. Level ``acq`` runs
``clk_core`` at 120 MHz (8.333 ns) behind a 120 Msps decimator, and level
``acq140`` at 140 MHz (7.142 ns) behind a 140 Msps decimator, whose carriers
are 8.75 Msps wide. Everything below is stated in cycles and holds for both
grades, cycle for cycle at the ports. The port delays are the same
nanoseconds in both grades (*Interface of the acquisition engine*), and
``clk_cfg`` runs at up to 50 MHz in both. The sample rates and carrier
spacings given below are the 120 MHz grade's.

This document is the plan made exact. The reference model in
``model/acq_model.py`` implements the arithmetic below and is the judge of
every figure the block produces. Ports, registers, the register handshake and
the behaviour under resets and conflicting requests are specified in
*Interface of the acquisition engine*. The floorplan and clocking are in *Floorplan and clocking*.

Conventions
-----------

All data are two's complement. ``sat_w(x)`` clamps ``x`` to the ``w``-bit
signed range. ``rnd(x, s)`` rounds half up while dropping ``s`` bits, so
``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)``, which in hardware is an arithmetic
right shift after adding ``2^(s-1)``. Every stage output below is rounded and
saturated as written, and nothing else is rounded.

A *cycle* is one period of ``clk_core``. "``chn_`` shows channel ``c`` in cycle
``t``" means ``chn_valid`` is 1 and ``chn_index`` is ``c`` during cycle ``t``.

``LANES`` is the number of hypothesis lanes, 3 to 5, set once at the first
synthesis to the value whose cell count came nearest 32,000. That is 3 (run
trial-1). The rules below hold for any value.

The planned size of the block is about 32,000 cells, and ``LANES`` is set
against it. The limit of 64,000 cells on the synthesized count is a ceiling at
twice the planned size, because synthesis settings alone move a count by about
half; a count between the two is not a miss.

Channelizer
-----------

Input
^^^^^

``smp_valid``, ``smp_i`` and ``smp_q`` are registered at the pins. Valid
samples are numbered ``x[n]``, ``n = 0, 1, ...`` from the release of the core
reset, as 10-bit I and Q. The core leaves reset at the second rising edge of
``clk_core`` after ``rst_core_n`` rises (the third when the rise falls within
the synchronizer's recovery time), and ``x[0]`` is the first valid sample at
the pins at a later edge. Samples with ``smp_valid`` at 0 are ignored, and the
whole channelizer advances one step for each valid sample, so a gap in the
input only delays the output. Block ``m`` is the 16 samples
``x[16m .. 16m+15]``.

Polyphase filter
^^^^^^^^^^^^^^^^

The prototype low-pass filter has 64 coefficients ``c[l]``, 12-bit signed,
symmetric (``c[l] = c[63-l]``). They are a Hann-windowed sinc with its cut-off
at half the channel spacing, scaled so that the largest is 2047:

.. list-table::
   :header-rows: 1

   * - ``l``
     - ``c[l]``
   * - 0 to 7
     - 0, -1, -3, -7, -14, -25, -39, -55
   * - 8 to 15
     - -73, -90, -104, -113, -113, -101, -74, -30
   * - 16 to 23
     - 35, 120, 227, 354, 501, 664, 840, 1022
   * - 24 to 31
     - 1207, 1387, 1556, 1709, 1838, 1941, 2011, 2047
   * - 32 to 63
     - ``c[63-l]``

For block ``m`` and branch ``n = 0..15`` the filter output is

``u_m[n] = sat_12(rnd(sum_{t=0..3} c[16t + 15 - n] * x[16(m-t) + n], 11))``

for I and Q alike, with ``x`` taken as 0 before the first sample. Branch ``n``
is computed when ``x[16m+n]`` arrives, from that sample and the same branch of
the three previous blocks, so the delay line holds 48 complex samples. The
delay line is cleared by the core reset.

FFT
^^^

The 16-point FFT is a streaming radix-2^2 decimation-in-frequency pipeline that
takes ``u_m[0..15]`` in natural order and computes ``U_m[k] = sum_n u_m[n] W^(nk)``
with ``W = exp(-j 2 pi / 16)``. Channel ``k`` is centred at ``+k * 7.5 MHz``, and
a tone at that centre comes out with zero phase. The exact order of operations
fixes the rounding, so it is given stage by stage. The four butterfly stages
grow by one bit each and saturate to their width. Only the twiddle stage
rounds. Here ``-j(a + jb) = b - ja``.

.. list-table::
   :header-rows: 1

   * - stage
     - operation (indices within one block)
     - output width
   * - A, span 8
     - ``a[n] = u[n] + u[n+8]``, ``a[n+8] = u[n] - u[n+8]``, ``n = 0..7``
     - 13
   * - B, span 4
     - for ``h = 0`` and ``h = 8``, ``n = 0..3``: ``t = a[h+n+4]``, times ``-j`` when ``h = 8``;
       ``b[h+n] = a[h+n] + t``, ``b[h+n+4] = a[h+n] - t``
     - 14
   * - twiddle
     - ``i = 8 k1 + 4 k2 + n3`` (``k1, k2`` in 0..1, ``n3`` in 0..3), ``q = n3 (k1 + 2 k2)``:
       ``c_re = sat_14(rnd(b_re C[q] + b_im S[q], 10))``,
       ``c_im = sat_14(rnd(b_im C[q] - b_re S[q], 10))``
     - 14
   * - C, span 2
     - for each group ``g`` in 0, 4, 8, 12 and ``n = 0..1``:
       ``d[g+n] = c[g+n] + c[g+n+2]``, ``d[g+n+2] = c[g+n] - c[g+n+2]``
     - 15
   * - D, span 1
     - ``e[g] = d[g] + d[g+1]``, ``e[g+1] = d[g] - d[g+1]``,
       ``e[g+2] = d[g+2] - j d[g+3]``, ``e[g+3] = d[g+2] + j d[g+3]``
     - 16

``C[q] = rnd(1024 cos(2 pi q / 16))`` and ``S[q] = rnd(1024 sin(2 pi q / 16))``
for ``q`` in 0..9, which gives C = 1024, 946, 724, 392, 0, -392, -724, -946,
-1024, -946 and S = 0, 392, 724, 946, 1024, 946, 724, 392, 0, -392.
Element ``e[p]`` is bin ``U[k]`` with ``k`` the 4-bit reverse of ``p``.

The widths leave headroom everywhere in the channelizer. The largest sum of
coefficient magnitudes in one branch is 2357, so ``|u| <= 589``, and the stages
grow to at most 1,178, 2,356, 3,332 (twiddle), 6,664 and 13,328, all inside
their widths, and the output stays within 1,666. The saturations written above
therefore never act, and the hardware builds none of them. The model keeps
them, so a wrong bound would show as a mismatch.

Output
^^^^^^

The reorder buffer puts the bins of each block in natural order, and the
channel sample is ``y_m[k] = sat_12(rnd(U_m[k], 3))`` for I and Q. A tone of
amplitude ``A`` at a channel centre gives about ``2A`` at the output. Block
``m`` leaves on ``chn_`` as up to 16 consecutive valid outputs, channel 0 first,
one for each valid input step. Each channel sample leaves on ``chn_`` in the
second cycle after the valid input sample of its step is at the pins. The
latency from the input pins to ``chn_`` is fixed in valid input steps and is
not otherwise specified.

The *channel set* of block ``m`` is ``CHANNEL_ENABLE`` as the core holds it in
the cycle after the valid sample ``x[16m+16]`` is at the pins. That is the step
in which the FFT takes ``u_m[15]``, one valid input step after the block's last
sample. The FFT computes block ``m`` only for the channels of its set (FFT
work).

Channel ``k`` of block ``m`` is shown on ``chn_`` and written to its buffer
when ``k`` is in the block's set and its bit in ``CHANNEL_ENABLE`` is 1 in the
cycle after the valid sample ``x[16m + 20 + r(k)]`` is at the pins, where
``r(k)`` is the 4-bit reverse of ``k``. That is the step in which bin ``k``
enters the output stage. Otherwise its slot is invalid. A bin that has
entered the output stage is shown whatever the bit does afterwards, so a
channel that is disabled stops with its next bin that enters the output
stage, and a channel that is enabled is shown from the first block ``m``
whose set has its bit. For example, with a sample in every cycle, a bit that
the core first holds while ``x[16m+20]`` is at the pins shows the channel from
block ``m + 1``, where release 1.2 showed block ``m`` for every channel
already.

FFT work
^^^^^^^^

Element ``e`` of stage A's output feeds the bins ``k`` with ``k[0] = e[3]``,
of stage B's output and of the twiddle stage those with ``k[1:0] = (e[2],
e[3])``, of stage C's those with ``k[2:0] = (e[1], e[2], e[3])``, and of stage
D's only the bin ``k`` that is the 4-bit reverse of ``e``. From the step after
the FFT has taken ``u_m[15]``, every stored word, pipeline register and twiddle
product of block ``m`` is computed only if it feeds a channel of the block's
set. Otherwise the word or register is not clocked, and the adders and stage
outputs that would serve it are held at 0. The work on block ``m`` up to that
step is done for every channel: all of stage A, stage B's stores of elements 0
to 6 and its outputs 0 to 2 (which the twiddle stage takes), and the first two
elements that the register after the twiddle stage takes, and stage C's store
of element 0. A computed bin is exactly the ``U_m[k]`` above. With channels 2,
6, 10 and 14 enabled, 23 of the 64 stage outputs and 3 of the 9 twiddle
products that turn are computed for each block; with channels 0 to 3, 44 and
9. The twiddle stage's one-bit turn flag stays on the step clock with a hold,
since a gate of its own would draw as much as the flop.

Sample buffers and windows
--------------------------

Every sample shown on ``chn_`` is written into the sample buffer of its
channel. Channel ``c`` lives in buffer ``c[1:0]`` at address
``{c[3:2], pointer_c[6:0]}``, I in bits 23:12 and Q in bits 11:0. Bits 31:24
are masked and never read. The pointer of a channel is the address of its next
write, so it also points at the channel's oldest sample.

A sample shown on ``chn_`` in cycle ``t`` can be read by a pass that starts in
cycle ``t + 1`` or later. The window of a pass of channel ``c`` that starts in
cycle ``s`` is the 128 most recent samples of ``c`` shown on ``chn_`` before
cycle ``s``, oldest first: ``w[0]`` is the oldest and ``w[127]`` the newest.
No pass of ``c`` starts in a cycle in which ``chn_`` shows ``c``, so the first
read never meets a write to the same address.

The *timestamp* of a pass is ``(B - 127) mod 2^24``, where ``B`` is the block
number ``m`` of the newest sample of ``c`` shown before the pass starts. While
the channel has been enabled without a break for 128 blocks this is the block
number of ``w[0]``.

Visits and passes
-----------------

Eligibility
^^^^^^^^^^^

A channel ``c`` is eligible in cycle ``t`` when all of these hold in that cycle,
counting samples shown on ``chn_`` in cycles before ``t``:

- its bit in ``CHANNEL_ENABLE`` is 1,
- its 16 table words have been cleared since it was last enabled (see Table),
- at least 128 samples of ``c`` have been shown on ``chn_`` since the write
  that set its bit,
- at least 128 samples of ``c`` have been shown on ``chn_`` since the first
  pass of its previous visit started (if it had one since it was enabled).

Selection
^^^^^^^^^

A visit is selected in a *selection cycle*. The engine has one in these cases:

- the cycle in which the last pass of the current visit leaves step 16 (see
  Steps), and
- every cycle in which the engine is idle. It becomes idle 8 cycles after the
  last pass of a visit leaves step 137 (in the cycle 8 cycles after the one
  of step 137) when no visit was selected during that pass, and after a core reset once the table sweep has finished.

In a selection cycle a visit is selected if ``CONTROL.run`` is 1,
``LANE_ENABLE`` is not 0 and at least one channel is eligible. The channel is
the first eligible one in the order ``p+1, p+2, ..., p+16`` (mod 16), where
``p`` is the channel of the previous visit (15 after a core reset). The
selection latches the channel and ``LANE_ENABLE``. Both stay fixed until the
visit's last write-back, whatever the registers do meanwhile.

With ``L`` lanes enabled, a visit has ``G = ceil(16 / L)`` passes. In pass
``g`` (0 to ``G-1``) the enabled lane of rank ``k`` (``k`` enabled lanes have a
lower index) tests candidate ``r = g L + k``. A lane with ``r > 15`` is idle for
that pass. ``G`` is at least 4 for ``L`` up to 5, so two consecutive passes
never use the same table word.

Pass start
^^^^^^^^^^

- The first pass of a visit selected during the previous pass starts in the
  first cycle after that pass leaves step 137 in which ``chn_`` does not show
  the new visit's channel.
- The first pass of a visit selected while idle in cycle ``t`` starts in the
  first cycle at or after ``t + max(8, L + 4)`` in which ``chn_`` does not show
  the channel, where ``L`` is the number of lanes the visit latched. The table
  needs ``L`` cycles to prefetch their words and three more to load them.
- Every later pass of a visit starts in the first cycle after the previous pass
  leaves step 137 in which ``chn_`` does not show the channel.

A pass starts whatever the registers say once it is due. ``CONTROL.run`` and
``LANE_ENABLE`` only stop new visits.

Steps
^^^^^

A pass runs through steps 0 to 137. Step 0 is the cycle in which it starts.
The pass advances one step at the end of every cycle in which the hold (see
Arbiter) is 0, and stays in its step while the hold is 1. So a pass without
contention takes exactly 138 cycles, and the cycles per pass under full load
(every channel eligible) are 138 plus the waits of at most one cycle for a
channel that is on ``chn_``, well inside the 140-cycle budget.

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 0
     - ``RATE[r]`` of every active lane, ``LOCK_THRESHOLD`` and ``UW_THRESHOLD``
       are sampled; ``PASS_COUNT`` increments; the staged final states of the
       previous pass start their write-back if they have not been written
   * - ``k`` (0 to 127)
     - the SRAM reads window sample ``w[k]`` at the end of the step
   * - ``k + 4``
     - the lane's timing loop processes tick ``k`` (see Lanes)
   * - ``k + 7``
     - a request made by tick ``k`` is presented to the arbiter
   * - 16
     - selection cycle if this is the visit's last pass; otherwise the words of
       the next pass are prefetched in the following steps
   * - 137
     - the live lane states and the staging registers swap at the end of the step

A tick ``k`` takes effect in the loop at step ``k + 4`` and the loop correction
that it makes is used from tick ``k + 4`` on. The last tick is 127. By step 136
every request has been granted and every loop update of tick 127 has been made,
so the states swapped at the end of step 137 are final.

Hypothesis table
^^^^^^^^^^^^^^^^

The table has 256 words of 64 bits. Channel ``c`` and candidate ``r`` use
address ``16c + r``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - NCO fraction ``frac`` (unsigned, 16 fraction bits)
   * - 16
     - ``ontime``: the next interpolant is an on-time one
   * - 32:17
     - loop integrator ``integ`` (16-bit signed)
   * - 48:33
     - lock metric ``metric`` (16-bit signed)
   * - 52:49
     - lock count ``count`` (4-bit unsigned)
   * - 63:53
     - 0

A cleared word is all zeros. After a core reset the table sequencer clears all
256 words before the engine first becomes idle (``STATUS.sweep_busy`` is 1
meanwhile). When a channel is enabled it clears that channel's 16 words, after
the last write-back of any visit of that channel in progress. A visit is in
progress from its selection to its last write-back. The port serves write-back
first, then prefetch, then clearing, one word per cycle. A clear waits for a
scan that steps through the channels one per cycle while a clear is due, so
its first word goes to the port up to 16 cycles after the port is free for it,
and one cycle later when the table's root gate was closed.

Each lane has a 64-bit staging register. During a pass the words of the next
pass are prefetched into staging. At the end of step 137 live states and
staging swap, and the final states just swapped out are written back in the
following cycles, whether or not another pass follows.

Lanes
-----

A lane runs a linear interpolator, a Gardner timing-error detector, a PI loop
filter and a timing NCO over the window of its pass, at the candidate rate
``R = clamp(RATE[r], 0x11000, 0x18000)``: the nominal half-symbol period in
samples with 16 fraction bits, from 1.0625 to 1.5 samples, so the candidates
cover 3.53 down to 2.5 Msym/s. The loop's correction ``corr`` and its
integrator ``integ`` are held to ``C = 0x1000`` (1/16 sample) either way.

Both ends of the clamp follow from the loop. At the fast end the step
``R + corr`` must stay at 1.0 sample or more, or a lane would owe two
interpolants in one tick. With ``R`` at least ``1 + C`` and ``corr`` at least
``-C`` it never needs to saturate, so the loop corrects in both directions at
every rate. A clamp at 1.0 would leave a lane that starts late on a 1.0-rate
carrier unable to shorten its step at all. At the slow end the window must hold
the loop's first correction, the 32-symbol word and a range of places where the
word can start. At 1.5 a window gives 42 or 43 on-time decisions, which leaves
one decision to settle, 8 start positions and 1 decision spare.

Which words a lane finds is not specified. It follows from the carrier and
from the arithmetic below, which the block keeps bit for bit. The reference
model's lane-range check shows the range of the loop from one start state: a
pass that starts from a locked table word (``count`` 15, ``metric`` at the
amplitude, ``integ`` 0) whose sampling phase is within 1/8 symbol of the symbol
centres, on a QPSK carrier at the candidate's rate with raised-cosine pulses of
roll-off 0.5, Gaussian noise of 10 rms per rail and 200, 300 or 400 per rail at
the lane input, with ``LOCK_THRESHOLD`` at a third of the amplitude and
``UW_THRESHOLD`` at 28. It runs 40 trials for each first symbol of the word
from decision 2 to decision 9 of the pass, at each of the rates 0x11000,
0x14800 and 0x18000, and the pass finds the word in every one. At the rates
between them the check is not run, and from the same start word a word can be
missed, with the noise at 0 too. Pulses of smaller roll-off (0.35 or 0.2) also
lose some words, and above 400 per rail the loop gain, which grows with the
square of the amplitude, makes the loop ring, and fewer words are found.

A pass on a carrier starts from the word that the candidate's previous pass
left, since only the lanes and the clearing write the table, or from a
cleared word on a channel's first pass. On such a carrier a locked lane's
metric stays well below the amplitude, near half of it, and its integrator,
which takes steps of ``rnd(es, 5)``, often holds several hundred, so the
sampling drifts during the pass. From the words that passes leave, a lane
misses some words, at the check's three rates too, and more of them near 200
per rail and the larger the ``integ`` of the start word. From a cleared word
the lock metric starts at 0 and the count reaches 8 only after the word has
passed.

Pass start
^^^^^^^^^^

From the table word: ``pos = frac`` (18 bits, 2 integer and 16 fraction bits),
``ontime``, ``integ``, ``metric``, ``count``. Only the lanes and the clearing
write the table, so ``integ`` is always within ``-C`` to ``C`` here. Then ``corr = integ``, and the
decision history ``hist`` (64 bits), the decision count ``ndec``, the flags
``have_mid`` and ``have_early`` and the lane's "reported" flag are cleared.

Ticks
^^^^^

Tick 0 only loads ``w[0]``. For each tick ``k = 1..127`` with ``x0 = w[k-1]``
and ``x1 = w[k]``:

1. ``corr`` takes the value made by the error of the latest on-time interpolant
   produced at a tick no later than ``k - 4`` (if any since the pass start).
2. If ``pos < 0x10000`` an interpolant is produced:

   - ``mu = pos[15:8]``,
   - ``y = sat_12(x0 + rnd(mu * (x1 - x0), 8))`` for I and Q,
   - ``pos = pos + R + corr - 0x10000`` (the step ``R + corr`` lies between
     1.0 and 1.5625 samples),
   - if ``ontime`` is 0 the interpolant is a mid-symbol one: ``mid = y``,
     ``have_mid = 1``,
   - if ``ontime`` is 1 it is on-time, and is processed as below,
   - ``ontime`` toggles.

   Otherwise ``pos = pos - 0x10000`` and nothing else happens. Because the step
   is at least one sample, a lane never owes two interpolants in one tick.

On-time interpolant ``y`` at tick ``k`` with phase ``ph = pos[15:0]`` (the value
before the update above):

1. Timing error, if ``have_early`` and ``have_mid``:
   ``el = early - y`` (13 bits, I and Q), ``e = mid_I el_I + mid_Q el_Q``,
   ``es = sat_16(rnd(e, 6))``, ``integ = clamp(integ + rnd(es, 5), -C, C)``,
   ``corr' = clamp(es + integ, -C, C)``. ``corr'`` reaches ``corr`` at tick
   ``k + 4``.
2. Lock metric, if ``have_mid``: ``a = (|y_I| + |y_Q|) - (|mid_I| + |mid_Q|)``,
   ``metric = sat_16(metric + rnd(a - metric, 4))``; then ``count`` becomes
   ``min(count + 1, 15)`` if ``metric >= LOCK_THRESHOLD`` and 0 otherwise.
3. Decision: ``d = {y_I < 0, y_Q < 0}``, ``hist = (hist << 2 | d) mod 2^64``,
   ``ndec = min(ndec + 1, 32)``.
4. ``early = y``, ``have_early = 1``.
5. Request: if ``ndec = 32`` and ``count >= 8``, the lane requests the
   correlator with the record (``hist``, ``r``, ``ph``, position ``k``).

The error of an on-time interpolant reaches the NCO four ticks later because
the loop is pipelined: SRAM read, capture, broadcast, lane input, interpolator
product, interpolant, detector product, loop filter and NCO update take eight
cycles from the SRAM clock edge that reads ``w[k]`` to the update of ``pos`` at
tick ``k + 4``.

Pass end
^^^^^^^^

The final state is ``frac = pos[15:0]`` (the integer part is dropped),
``ontime``, ``integ``, ``metric`` and ``count`` after tick 127 and all its loop
updates. Windows of one hypothesis are contiguous only when the engine keeps
up, so the carried state is a warm start.

Arbiter and correlator
----------------------

Request flags
^^^^^^^^^^^^^

The arbiter holds one request flag per lane. In each cycle ``t`` with flags
``F_t``:

- the grant ``G_t`` is the first set flag in the order ``q+1, q+2, ...``
  (mod ``LANES``), where ``q`` is the last lane granted (``LANES - 1`` after a
  core reset),
- the hold ``H_t`` is 1 when ``F_t`` has two or more flags set,
- ``F_(t+1) = (F_t & ~G_t) | (P_t & ~H_t)``, where ``P_t`` has a bit for each
  lane whose request is presented in cycle ``t``.

A request is presented while the pass is in step ``k + 7``, so a held cycle
presents it again in the next cycle and it is taken exactly once. No flag is
set during a hold, so a hold lasts at most ``LANES - 1`` cycles. The grant and
the hold settle in the same cycle: in cycle ``t`` the grant selects the winner's
record into the correlator's input register, and the hold freezes every lane,
the broadcast register, the window sequencer and the table sequencer. The
capture registers at the SRAM pins never hold, and a two-word skid buffer
keeps the words already read, so the hold changes cycle counts but never a
result.

Correlator
^^^^^^^^^^

The record of a grant in cycle ``t`` carries the lane, ``hist``, ``r``,
``ph``, ``k``, the channel and timestamp of its pass, that pass's
``UW_THRESHOLD`` and a pass tag. Symbol ``i`` of the word (``i = 0`` oldest) is
``hist[63-2i : 62-2i]``. The unique word is ``UW = 0x1ACFFC1D2D3EB94C`` with
symbol ``i`` at ``UW[63-2i : 62-2i]``. A quarter turn maps a symbol
``{bI, bQ}`` to ``{~bQ, bI}``. For each rotation ``rot`` in 0..3 the count of
agreements is the number of ``i`` for which the history symbol equals the word
symbol turned ``rot`` times. The metric is the largest count (0 to 32), and
``rotation`` is the smallest ``rot`` that reaches it.

A grant in cycle ``t`` is decided in cycle ``t + 3``. It makes a report when
the metric is at least the record's ``UW_THRESHOLD`` and its lane has not yet
reported in that pass. A report that the queue drops still counts as the lane's
report for that pass.

Report format
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:40
     - timestamp of the pass
   * - 39:33
     - metric
   * - 32:17
     - phase ``ph``
   * - 16:10
     - position ``k``
   * - 9:8
     - rotation
   * - 7:4
     - candidate ``r``
   * - 3:0
     - channel

Report queue
^^^^^^^^^^^^

The queue holds up to 4 reports, the oldest of which is on ``rpt_data`` with
``rpt_valid`` at 1. A report decided in cycle ``t`` is dropped, and
``REPORT_DROPS`` counts it, if the queue holds 4 reports during cycle ``t``,
even if one leaves at the end of that cycle. Otherwise it is held from cycle
``t + 1`` on. A report leaves at the end of every cycle in which ``rpt_valid``
and ``rpt_ready`` are both 1. The engine never waits for ``rpt_ready``.

Clocking, gating and power
--------------------------

``clk_core`` runs everything except the ``clk_cfg`` side of the register port.
Clock gates are ``sg13g2_slgcp_1`` cells inside the wrapper ``acq_clock_gate``,
with the test enable on ``scan_en``. Each unit has a root gate driven by a
registered enable: channelizer, each lane, correlator and arbiter, buffer
write side, buffer read side, pass control, table, register file and report
queue. Register banks below the roots have their own gates: each word of the
polyphase delay line, of the FFT feedback buffers and of the reorder buffer,
and each lane's pipeline stages. The SRAM clocks are gated with their port
enables. The four buffer SRAMs' read ports are the one exception to the
hierarchy: their gates take ``clk_core`` above the read side's root gate and
have the root's enable ANDed into the port enable, which gives the same
pulses as a gate below the root. The layout can then clock each macro's read
port ahead of its capture registers, which the 140 MHz grade needs (Main
sizes and margins). Flops that run free are the synchronizers, the enable
registers of the root gates and the input registers at the pins.

The targets are on standard-cell power at the slow corner (1.08 V, 125 C),
with extracted parasitics once the block is routed and with parasitics
estimated from placement before that. Typical-corner figures are only given
beside them. Idle (clock running, ``smp_valid`` 0, all channels disabled) must be
at most 15% of full load, and partial load (4 channels, one lane) at most 65%.
The channelizer, read side and pass control stay fully busy in partial load,
so their banks are addressed words with a gate each rather than shift
registers, and a disabled channel's slot skips the reorder, rounding, output
and buffer write. The kit's scan flop draws about as much power for a change
at its D pin as for a clock edge, even while its clock is gated. So the
delay line's write data reach only the pair of words being written and are
held at 0 elsewhere, each FFT feedback word holds its own value at D, the
twiddle stage leaves its multipliers still for the elements that turn by
``W^0``, and a lane that sits out a pass sees a broadcast held at 0. For the
same reason the reorder buffer's write data reach only the pair of words being
written, the bin register takes 0 for a disabled channel, the slot is 0
while it is invalid, and the skid buffer's low word sees the captured
word only in a held cycle and the one after. In the FFT the registers after
stages A and C and the twiddle stage's input registers are clocked only for an
element that is used, the feedback words only when written, and the adders and
stage outputs are held at 0 in the steps that do not use them (FFT work). Registers that hold their value
for long stretches are clocked only when they change: the reorder buffer's
valid flags when a channel's flag flips, and the table's clear state while a
clear runs or is due.

Release 1.2 has targets of its own at the same corner and from the same
bench runs: partial load at most 62% of full load, and full load at most
21.6 mW. Take ``P`` and ``F`` as partial and full load before a change, a
saving ``s`` in power that both loads draw alike and a saving ``f`` in power
that full load alone draws. Then ``F' = F - s - f`` and ``P' = P - s``. On the
fresh layout of release 1.1's function (run base-1), ``P`` is 14.94 mW and
``F`` 23.37 mW. Full load at 21.6 mW needs ``s + f >= 1.77`` mW, and partial
load at 62% of it needs ``P' <= 13.39`` mW, so ``s >= 1.55`` mW, a tenth of
partial load. A saving in full load alone raises the ratio. Of partial load,
96% is drawn alike at full load, 9.2 mW of it in the channelizer, which in
release 1.2 computed all 16 bins whatever ``CHANNEL_ENABLE`` held, and 2.5 mW
in the one lane.

Release 1.3 computes in the FFT only what the channel set needs (FFT work),
and its own targets at the same corner are: partial load at most 62% of full
load on the ``partial`` run, partial load with channels 0 to 3 enabled, the
set of four on which the FFT saves least, within the 65% limit, full load at
most 22.45 mW (release 1.2's 22.23 mW and 1%), and idle at most 3% of full
load.

Main sizes and margins
----------------------

- Pass budget: 128 reads, 7 steps from the last read to its last request, 2
  steps for the last loop update and 1 swap step make 138 cycles, 2 under the
  budget of 140.
- Loop budget: the SRAM edge that reads ``w[k]`` to the NCO update of tick
  ``k + 4`` is 8 cycles, the most the model's gains assume.
- Stage budget at the slow corner: 8.333 ns less 0.25 ns of uncertainty, 0.36 ns
  of scan-flop clock-to-output, 0.33 ns of setup and 5% derate leaves about 6.9
  ns of logic and wire, 6.8 ns between units. At 7.142 ns (``acq140``) it
  leaves about 5.7 ns, 5.6 ns between units.
- SRAM read path: 6.56 ns of access (2P) leaves about 0.7 ns to the capture
  register at the pins, so the SRAM clock must not lag the capture registers.
  At 140 MHz the access is up to 7.04 ns derated, about 7.6 ns with setup and
  uncertainty, so each buffer SRAM's read clock leads its capture registers.
  The lead is set for at least 0.1 ns of slack from ``B_DOUT`` to the capture
  registers at the slow corner, about 0.7 ns nominal, and costs as much on
  the macro's input setup paths.
- SRAM input hold: up to 1.0 ns at the slow corner, so about 0.8 ns of hold
  delay is budgeted beside every SRAM input.
- ``rpt_ready``: 8.333 - 4.5 - 0.25 = 3.58 ns inside the block for a buffer tree,
  a 2:1 multiplexer and setup (about 1.2 ns), so the queue sits at the east pins.
  At 140 MHz 7.142 - 4.5 - 0.25 = 2.39 ns remain.
- Write and read rates: a channel is written once every 16 cycles at most and
  read 16 times faster, and a hold adds at most ``LANES - 1`` cycles for every
  two reads, so the reader always stays ahead of the writer.
- Full-load visit: with the 3 lanes of the first synthesis a visit is 6
  passes (828 cycles), and 16 channels take 13,248 cycles, more than the
  2,048 cycles in which a window refills, so every channel is eligible when
  its turn comes.
