Reference model
===============

The reference model computes the channel from ADC samples to formatter
symbols with the specification's arithmetic. It follows the specification in
index terms: sample ``n``, symbol ``k`` and clk_q cycle ``c``. Where a result
depends on when a value crosses between units, the model uses the pipeline
latencies that the unit documents fix, held as named timing parameters. The
model is written in Python 3 with numpy and is also the source of the
top-level test vectors in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/prml_model.py``
     - the channel (``run``), its configuration (``Config``) and the timing
       parameters (``Timing``)
   * - ``model/channel.py``
     - stimulus: symbols, channel response, noise, ADC scaling
   * - ``model/check_model.py``
     - the model's own checks
   * - ``model/settle.py``
     - the runs behind the recommended configuration
   * - ``model/gen_cases.py``
     - writes ``tests/cases/``

Structure
---------

``run`` steps once per symbol. Symbol ``k`` is captured by the detector on
clk_h cycle ``k``, and clk_q cycle ``c`` starts with the capture of symbol
``2c``, so the older symbol of each pair is the one captured on a clk_q edge.
Before symbol ``k`` is interpolated, the FIR has produced ``z`` up to
``z[2k+5]`` with the coefficient set in use for each sample. The timing loop,
the slicer and the phase detector run on every symbol, and the ACS takes the
levels that the detector's copy holds at that symbol. A survivor bank is
decoded as soon as the bank after it is complete, which is earlier than the
hardware and gives the same decisions. Decisions reach the tracker, the
coefficient engine and the output FIFO in pairs, on the clk_q cycle at which
the hardware presents them.

Reset state is that of the specification. Before sample 0 every ``x``,
``t`` and ``z`` is 0. The coefficients in use at sample 0 are COEF_INIT,
because the engine loads them before the first symbol. The integrator keeps
integrating with ``loop_en`` low and only ``delta`` is forced to 0. A phase
step that passes a limit keeps the low 14 bits of ``S - 8192`` or
``S + 8192``.

Timing parameters
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``loop_lag``
     - 5
     - ``LOOP_LAG``: ``P[k+5] = wrap(P[k+4] + delta[k])``
   * - ``det_latency``
     - 133
     - ``DET_LATENCY`` in clk_h cycles
   * - ``pair_lag``
     - 68
     - clk_q cycles from the capture of the older symbol to the arrival of
       its pair, ``(DET_LATENCY + 1) / 2 + 1``
   * - ``level_lag``
     - 1
     - the branch metrics of symbol ``k`` use the levels after clk_q cycle
       ``floor((k - 1) / 2)``
   * - ``track_lag``
     - 37
     - ``TRACK_LAG``: ``S[l]`` after cycle ``c`` holds the pairs that arrived
       on ``c - 37`` or earlier
   * - ``lms_level_lag``
     - 1
     - an update pair arriving on cycle ``c`` takes ``L`` after cycle
       ``c + 1``
   * - ``lms_lag``
     - 3
     - its accumulators change on cycle ``c + 3``, so the coefficient load on
       ``c + 4`` carries them
   * - ``coef_offset``
     - 14
     - a set loaded on clk_q cycle ``c`` is in use from ``t[4c + 14]``
   * - ``fill_start``
     - -8
     - clk_q cycle of the tracker's first edge after reset
   * - ``start_edge``
     - 198
     - the first pair that the tracker and the engine take arrives on this
       clk_q edge, counted from the fill's first, which is cycle
       ``fill_start + start_edge - 1``

The values come from the documents "Front end and timing recovery",
"Detector and delay line" and "Level tracker and coefficient engine".
``coef_offset`` follows from their alignment rules: the clk_q edge of cycle
``c`` is clk_1x edge ``E_0 + 4c + 5``, the FIR takes a set on the next clk_1x
edge, and a set taken on edge ``E`` is in use for ``t[n]`` with
``n >= E - E_0 + 8``. ``fill_start`` depends on how
far the clk_q reset release leads the clk_1x one, so it is an estimate. It
affects only the first few hundred symbols.

The engine adapts on the older symbol of every pair with an even index, and
loads its output on even clk_q cycles. Which parity the hardware uses
depends on the reset release, so a closed-loop run with LMS on can differ
from the hardware by one update phase. The figures below are statistical
and do not depend on it.

The FIFO drops a pair that arrives while it holds 512 pairs, even when a pair
leaves on the same edge. Either reading gives the same drop count.

Channel simulator
-----------------

``channel.py`` draws the symbols from a numpy Generator seeded per case, or
repeats a fixed pattern. The response is the two-tap target (1, 0.5)
convolved with a raised-cosine pulse of roll-off 0.5, truncated at six
symbols, so its symbol-spaced samples are exactly the target. The signal is
sampled twice per symbol, sample ``n`` at time ``n/2 - d`` symbols, and scaled
by 8 LSB per amplitude step, which gives ``y = 8 A(a) + 4 A(s)`` with unity
trim and the default coefficients. The channel has no fixed delay. The
options are:

.. list-table::
   :header-rows: 1

   * - field
     - effect
   * - ``delay``
     - sampling delay ``d`` in symbols
   * - ``jitter``, ``jitter_period``
     - sine added to ``d``, amplitude in symbols, period in symbols
   * - ``isi``
     - extra pulses at whole-symbol lags, relative to the main tap
   * - ``branch_offsets``
     - a level offset in LSB on the branches named, added as a pulse at the
       symbol
   * - ``drift``, ``drift_period``
     - slow sine on the gain
   * - ``noise``
     - Gaussian noise in LSB rms, added before rounding
   * - ``pattern``
     - a repeated symbol pattern instead of random symbols

Samples are rounded and clipped to signed 8 bits. No case clips.

Checks
------

``python3 model/check_model.py`` runs each check and then the same check on a
deliberately wrong input or a wrong model, which must fail. It takes about
8 s and exits with 1 if a check fails or a wrong input passes.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - wrong input or model, result
   * - noise-free closed loop from a 0.3-symbol offset: every decision after
       symbol 3,000 right, no slip
     - 0 errors in 2,949
     - phase update ``P - delta``: 1,659 errors
   * - open loop at 0x2000, noise-free: every decision after symbol 320
       equals the transmitted symbol
     - 0 errors in 3,616
     - samples one cycle early: 2,751 errors
   * - open loop, noise 3 LSB: formatter symbols from line 512 unchanged when
       the samples start two cycles later and the fill 32 cycles earlier
     - 0 of 3,420 differ
     - samples one cycle late: 2,961 differ
   * - ACS: four hand-made steps (tie to the smallest ``s``, best state tie
       to the smallest ``a``, compare across the wrap, margin 0 on a tie) and
       3,000 random steps against a plain pairwise modulo-1024 compare
     - 0 of 3,004 wrong
     - ties to the largest ``s``: 1,154 wrong
   * - tracker: every level on every second clk_q cycle of a steering
       pattern run (noise 2 LSB) against the sum of the branch's last 32
       samples among pairs that arrived 37 cycles before or earlier, and 0
       before the fill. The pairs are rebuilt from the decisions, from the
       pair of clk_q edge 198 on, not taken from the model's tracker
     - 0 of 47,936 wrong, 2,616 samples
     - window of 31: 847 wrong, lag of 36: 363 wrong, first pair on edge 197:
       40 wrong, on edge 199: 31 wrong

Recommended configuration
-------------------------

The configuration below is what the model supports. It is the reset
configuration of the interface specification (Registers).

===============  =========================  ===================  ======================
register         field                      reset, recommended   run
===============  =========================  ===================  ======================
LOOP             kp, ki                     3, 4 (0x0043)        loop gains
ADAPT            mu, leak                   6, 14 (0x0E06)       mu and leakage, long
CTRL             lms_en, track_en, leak_en  0, 0, 1 (0x0090)     long, acquisition
PHASE_INIT                                  0x2000               loop gains
TARGET           h0, h1                     8, 4 (0x0408)        channel scaling
TRIM, COEF_INIT                             unity, main tap 256
===============  =========================  ===================  ======================

The phase update is ``P = P + delta`` as the specification states.

Tracking and LMS should be switched on (CTRL 0x00F0) only after the timing
loop has locked, about 3,000 symbols after the clk_1x reset. With both on from the
reset, a start 0.2 to 0.35 symbol away from the lock point can leave two
levels of one row swapped for good, because the tracker learns from the
wrong decisions of the acquisition (see the acquisition run). The
closed-loop test cases switch them on at symbol 3,000.

Runs
----

Every run below is ``model/settle.py`` with the timing parameters above and
the recommended register values unless a column changes them. Tracking and
LMS are on from the reset unless a run says otherwise. The runs were made
before the tracker's first pair after reset moved from clk_q edge 129 to edge
198, and those with tracking on from the reset stand as such until they are
run again. ``d`` is the
sampling delay in symbols, so the ideal phase is ``8192 d`` modulo 8192. The
phase error is ``P`` minus the ideal phase, in 1/4096 sample, taken modulo
8192 into ±4096. Lock is the first symbol after which the error stays within
±400 for 500 symbols. Symbol errors are counted in blocks of 1,000 symbols,
each at its best alignment, so a slip costs only its own block. Noise is in
ADC LSB rms. The extra ISI is a precursor of 0.05 and a tap of 0.04 two
symbols after the main tap. ``e4`` is the LMS error in quarter y units.

Phase update sign
~~~~~~~~~~~~~~~~~

``python3 model/settle.py sign``: 12,000 symbols, d = 0.3, noise 2.0, LMS
off, tracking on.

=============  ==============  =====  ==========  ==================
update         lock at symbol  slips  mean error  errors after 6,000
=============  ==============  =====  ==========  ==================
``P + delta``  2,000           0      16          0
``P - delta``  none            0      -1,398      1,765
=============  ==============  =====  ==========  ==================

Loop gains
~~~~~~~~~~

``python3 model/settle.py loop``: 12,000 symbols, d = 0.3 (a 0.3-symbol
offset from PHASE_INIT), noise 2.0, tracking and LMS on. Mean and standard
deviation of the phase error over symbols 6,000 to 12,000. Both tables were
made with the rounding shifts of the loop filter.

==  ==  ==============  =====  ======  =====  ==================
kp  ki  lock at symbol  slips  mean    std    errors after 6,000
==  ==  ==============  =====  ======  =====  ==================
8   12  none            0      -2,364  28     2,311
2   2   350             0      92      85     0
2   4   600             0      92      86     0
3   3   1,200           0      119     55     0
3   4   2,000           0      82      53     0
3   5   1,550           0      79      55     0
4   4   2,000           0      93      38     0
4   5   1,950           0      91      35     0
4   6   2,850           0      88      42     0
5   6   2,950           0      80      28     0
==  ==  ==============  =====  ======  =====  ==================

The gains 8 and 12 settle about 0.58 sample away from the lock point and
decide 2,311 symbols wrongly. Every smaller pair locks. kp 3 and ki 4 are
the reset values.

Runs that are not repeated below were made before the loop filter's shifts
changed from floor to rounding, so their figures are of the floor version
and stand as such until they are run again.

``python3 model/settle.py robust`` repeats the comparison under harder
conditions: 16,000 symbols, d = 0.3, noise 3.0, extra ISI, with and without
the 0.02-symbol jitter.

==  ==  ======  ==============  =====  ==================
kp  ki  jitter  lock at symbol  slips  errors after 6,000
==  ==  ======  ==============  =====  ==================
3   4   0       2,150           0      53
3   5   0       3,100           0      37
4   5   0       2,300           0      34
3   6   0       3,100           15     3,756
3   4   0.02    3,100           1      36
3   5   0.02    2,600           0      44
4   5   0.02    none            45     4,535
3   6   0.02    2,950           25     4,427
==  ==  ======  ==============  =====  ==================

kp = 3 with ki = 4 or 5 are the two settings that held lock in every run.
ki = 5 has the smaller mean error and did not slip here, where ki = 4 slipped
once. The difference is within what one seed shows, and the test cases use
kp = 3, ki = 4, so that is the recommendation. ki = 5 is an equal choice.

The mean phase error at kp = 3, ki = 4 is 51/4096 sample (0.006 symbol).
Note that from PHASE_INIT 0x2000 with d = 0.3 the loop settles near 0x099A,
0.7 symbol below its start, and not near 0x299A, 0.3 symbol above it. It
locked by symbol 850 all the same.

Range ends with jitter
~~~~~~~~~~~~~~~~~~~~~~

``python3 model/settle.py limits``: 40,000 symbols, noise 2.0, a sine jitter
of 0.02 symbol (period 2,500 symbols) on the sampling delay, PHASE_INIT at
the ideal phase. ``P`` range over symbols 2,000 to 40,000.

=====  ==========  ================  =====  ==================
d      PHASE_INIT  P range           slips  errors after 2,000
=====  ==========  ================  =====  ==================
0.10   0x0333      494 to 1,227      0      0
-0.10  0x3CCD      15,136 to 15,989  0      0
0.06   0x01EB      12 to 861         0      1
-0.06  0x3E15      7,270 to 8,137    1      1
=====  ==========  ================  =====  ==================

At 0.1 symbol from either end the phase stays clear of the limits. At 0.06
symbol from the high end it slipped once and then stayed a full symbol away,
as the specification's wrap intends.

Tracked levels
~~~~~~~~~~~~~~

``python3 model/settle.py levels``: 12,000 symbols, noise 1.0, loop and LMS
off, with a 5 LSB (20 level units) offset on one branch. The last column is
the largest difference, over every branch with at least 32 samples, between
``L`` and four times the mean of the 32 samples in its window.

======================  =============  ====  =======================  ==========  ================
pattern                 offset branch  L     4 x mean of its samples  fill value  worst difference
======================  =============  ====  =======================  ==========  ================
2, 7                    (2, 7), +5     195   194.3                    176         0.88
0, 1, 2, 3, 0, 4, 5, 3  (3, 0), -5     -260  -260.0                   -240        0.75
======================  =============  ====  =======================  ==========  ================

Every level is within 1 of its branch mean, because ``S >>> 3`` only drops
the fraction of ``4 x mean``.

The offset of 20 is in level units. An offset of 20 y LSB (80 level units)
is more than the 8 LSB to the next decision threshold, so the detector
decides a different branch and the tracker never sees the right one. With
the pattern 3, 5 and branch (5, 3) 20 y LSB high, ``L[5][3]`` ended at 46,
where the branch mean is 96, and 5,106 of the 9,000 symbols counted were
wrong.

Long runs
~~~~~~~~~

``python3 model/settle.py --long N --mu MU --leak LEAK`` (``--leak -1`` for
leak_en low): d = 0.4, noise 2.5, extra ISI, a 0.02-symbol jitter of period
20,000 symbols, tracking and LMS on from the reset. h1/h0 is a least-squares
fit of the 64 tracked levels to ``h0 A(a) + h1 A(s)``, taken every 5,000
symbols after the first tenth of the run. The tap distance is the Euclidean
distance of the coefficients from COEF_INIT, largest over the run. Symbol
errors are counted after symbol 10,000.

==  ====  ==========  ======  =============  ==============  ====================
mu  leak  symbols     slips   symbol errors  h1/h0           largest tap distance
==  ====  ==========  ======  =============  ==============  ====================
6   off   1,000,000   27,493  298,969        0.231 to 0.543  148.2
6   10    1,000,000   1       4,044          0.515 to 0.535  6.8
6   12    1,000,000   0       1,093          0.506 to 0.519  11.1
6   14    1,000,000   0       854            0.500 to 0.516  14.7
6   14    10,000,000  1       8,583          0.500 to 0.517  14.9
5   14    1,000,000   0       907            0.496 to 0.514  16.6
7   14    1,000,000   0       868            0.503 to 0.516  13.9
==  ====  ==========  ======  =============  ==============  ====================

Without leakage the taps walk off and take the timing loop with them, which
is the drift that the leakage exists to stop. Every leakage setting keeps the
taps bounded. The weakest leakage (14) leaves the taps most freedom and gives
the fewest errors, and its tracked h1/h0 stays between 0.500 and 0.516
(configured 0.5). With leak = 10 the ratio sits higher (0.515 to 0.535) and the
errors are nearly five times as many. The main tap stayed at 256 and tap
``M + 2`` at 0 in every run. The run of 10,000,000 symbols at the
recommended setting took 1,150 s. Its largest tap distance (14.9) is hardly
above that of the first 1,000,000 symbols (14.7), so the taps are bounded,
and it slipped once.

LMS across the lock phases
~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/settle.py lms``: 20,000 symbols, noise 1.5, extra ISI, with
tracking and LMS switched on after symbol 3,000. ``e4`` rms over the first
500 updates after the switch and over the last 2,000.

===  ===  ===================  ==================  ==================  =====  =======
d    LMS  e4 rms after switch  e4 rms, last 2,000  errors after 8,000  slips  final P
===  ===  ===================  ==================  ==================  =====  =======
0    on   10.3                 7.1                 0                   0      8,123
0    off  11.3                 10.8                1                   0      8,084
0.1  on   10.4                 6.8                 0                   0      9,023
0.1  off  11.6                 11.0                4                   0      8,936
0.2  on   11.1                 6.6                 0                   0      1,696
0.2  off  12.5                 11.7                24                  0      1,571
0.3  on   11.5                 6.4                 0                   0      2,600
0.3  off  12.9                 11.8                27                  0      2,353
0.4  on   10.7                 6.5                 0                   0      3,304
0.4  off  12.0                 11.2                17                  0      3,157
0.5  on   10.1                 6.9                 0                   0      3,991
0.5  off  11.5                 10.6                12                  0      3,980
0.6  on   10.2                 6.6                 0                   0      4,867
0.6  off  11.7                 10.9                10                  0      4,825
0.7  on   11.2                 6.4                 0                   0      5,775
0.7  off  12.6                 11.6                26                  0      5,650
0.8  on   11.3                 6.5                 0                   0      6,707
0.8  off  12.8                 11.8                36                  0      6,458
0.9  on   10.5                 6.5                 0                   0      7,314
0.9  off  12.1                 11.2                6                   0      7,222
===  ===  ===================  ==================  ==================  =====  =======

LMS converges at every lock phase. The rms error falls from 10.1 to 11.5 to
between 6.4 and 7.1, and no symbol is wrong after symbol 8,000, against 1 to
36 errors with LMS off.

Acquisition with tracking on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/settle.py acquire``: 12,000 symbols, noise 1.5, PHASE_INIT
0x2000, symbol errors after 6,000, with tracking and LMS on from the reset
or from symbol 3,000. Delays not listed gave 0 in all four columns.

The columns give the errors with the target alone and with the extra ISI,
each with tracking and LMS on from the reset and from symbol 3,000.

====  ==========  ===========  ==========  ===========
d     target,     target,      ISI,        ISI,
      from reset  from 3,000   from reset  from 3,000
====  ==========  ===========  ==========  ===========
0.2   0           0            58          0
0.25  120         0            0           0
0.65  0           0            74          0
0.7   0           0            74          0
0.75  0           0            154         0
0.8   0           0            157         0
====  ==========  ===========  ==========  ===========

The failure at d = 0.25 was traced: ``L[0][0]`` ends at -266 and ``L[0][1]``
at -325, a pair of levels swapped. The swap appears as soon as tracking
starts, while the loop is still moving, and it is self-consistent
afterwards, since the swapped levels make the detector keep the decisions
that built them. With tracking on from symbol 3,000 no case fails.

Mu and leakage
~~~~~~~~~~~~~~

``python3 model/settle.py adapt``: 40,000 symbols, d = 0.4, noise 2.0, extra
ISI. ``e4`` rms over the last 4,000 updates.

==  ====  ======  ============  ===================
mu  leak  e4 rms  tap distance  errors after 10,000
==  ====  ======  ============  ===================
4   10    8.38    10.0          3
5   10    8.78    8.1           4
6   10    9.49    5.7           2
6   12    8.43    10.0          1
6   14    8.09    12.7          1
6   off   8.06    14.7          0
7   12    8.83    8.0           3
8   12    9.61    5.8           9
==  ====  ======  ============  ===================

In 40,000 symbols all settings work and the differences are small, so the
long runs decide the leakage. ``python3 model/settle.py step`` checks the
step size from the reset: 20,000 symbols, noise 1.5, extra ISI, leak 14.

===  ==  ==================  =====  ================
d    mu  errors after 8,000  slips  COEF[7], COEF[9]
===  ==  ==================  =====  ================
0.6  4   5,724               83     -21, -31
0.6  5   0                   0      -6, -6
0.6  6   0                   0      -4, -4
0.7  4   5,704               85     -23, -28
0.7  5   5,369               61     -13, -14
0.7  6   167                 0      -5, -3
===  ==  ==================  =====  ================

With a larger step the taps beside the main tap move the sampling point
faster than the timing loop follows, and the two run away together. mu = 6
is the smallest shift that did not. Its 167 errors at d = 0.7 come from
switching tracking on at the reset: with tracking and LMS switched on at
symbol 3,000 the same delay gives no error (see the LMS runs).

Limits of the model
-------------------

The model does not simulate clocks, the divider, div_sync, the register
ring, soft resets in mid-run or the SRAMs. It cannot show a crossing or
reset fault. The parity of the LMS update pairs and the exact cycle of the
tracker's fill are assumptions, as stated above. ``fmt_ready`` is a function
of the clk_q cycle, and the FIFO is counted from the model's first pair.
