Front end and timing recovery
=============================

The front end (``u_frontend``) and the timing recovery (``u_timing``) are the
clk_1x part of the channel. The front end registers every ADC sample at the
port, trims it and filters it with the ``EQ_TAPS``-tap transposed FIR. The
timing recovery keeps a short window of the FIR output, interpolates one
symbol sample ``y`` per sym_en edge at the loop phase ``P``, decides it with
the decision-feedback slicer, and closes the loop through the Mueller and
Müller detector, the PI loop filter and the NCO. Every symbol is handed to
clk_h with its two trimmed samples and its rounding offset. The arithmetic is
the specification's, bit for bit.

Files
-----

===========================  =========================================
file                         content
===========================  =========================================
``rtl/front_end.sv``         front end, refill count for ``out_valid``
``rtl/trim.sv``              ADC port register, offset and gain trim
``rtl/fir_transposed.sv``    active coefficients, taps, sum chain
``rtl/timing_recovery.sv``   windows, phase a and b, handoff registers
``rtl/interpolator.sv``      Farrow interpolator, stages X1 to X4
``rtl/dfe_slicer.sv``        decisions and expected samples q
``rtl/phase_detector.sv``    Mueller and Müller products
``rtl/loop_filter.sv``       integrator and phase step
``rtl/nco.sv``               loop phase, wrap and slip count
===========================  =========================================

Both units have exactly the ports of the top level. ``rst_n`` is the
synchronized clk_1x reset. Data registers have no reset, because a reset
valid bit or refill count marks when they hold samples taken after the
reset. Every register that holds loop state resets synchronously.

Front end
---------

Edge ``c`` is the edge on which the ADC port register captures sample ``x``.
The trim is computed as ``x * gain - offset * gain``, which is exactly
``(x - offset) * gain``, so the sample path holds one 8 × 9 multiply. The
product ``offset * gain`` and the ``gain`` that the sample path uses are
registers loaded from the configuration on the same edge, so every sample is
trimmed with one TRIM value.

=========  ========================  =====================================
edge       registers                 logic before the edge
=========  ========================  =====================================
c          ``adc_q``                 none (port register)
c + 1      ``t_out`` of trim         8 × 9 multiply, subtract, saturate
c + 2      ``product[i]``            10 × 8 multiply, every tap
c + 2      ``partial[i]``            one add, every tap but 0
c + 3      ``z_out``, ``t_out``      tap 0 add, ``>>> 8``, saturate
=========  ========================  =====================================

The longest path is one product or one add at any tap count. ``t_out`` is
delayed two edges inside the front end, so ``t_out`` and ``z_out`` carry the
same sample index. The sum chain is ``18 + clog2(EQ_TAPS)`` bits wide, which
holds ``EQ_TAPS`` full-scale products without wrapping.

The active coefficients load all at once from ``coef_in`` (tap ``i`` in bits
``[10i+9:10i]``) on an edge where ``cnt`` is 0 before the edge and
``coef_load`` is 1. A set loaded on edge ``E`` is in use for every sample that
the ADC register captured on edge ``E - 1`` or later. After the clk_1x reset
the active coefficients are 0 until the first load.

``out_valid`` rises after edge ``E_r + EQ_TAPS + 2``, where ``E_r`` is the
first edge with ``rst_n`` high. The first valid ``z_out`` is the first whose
taps all hold samples captured on ``E_r`` or later.

Timing recovery
---------------

Stages load on two kinds of edge. Phase a is the sym_en edge itself and
phase b is the edge after it, so the stages alternate a, b, a, b. While sym_en
comes every second edge every stage follows the previous one by exactly one
edge. A divider hold lengthens the gap between sym_en edges and delays every
stage alike, so the symbol pipeline never loses or repeats a symbol and the
loop lag in symbols stays fixed.

The sample window is the FIR output register and six delay registers (seven
samples, ``z_in`` the newest), and beside it five delay registers of ``t``.
Stage X1 selects ``p_-1 .. p_2`` by ``ip``. The Horner steps of the
specification are regrouped without changing any result:
``s1 + a2``, ``s2 + a1`` and finally
``y = sat8(((p_0 <<< 7) + (s2 + a1) * mu) >>> 7)``, which equals
``sat8(p_0 + (s3 >>> 1))`` because both shifts round toward minus infinity.

For symbol ``k``, taken on sym_en edge ``E_k``:

=====  ==============  =====  =================================  ===================================
stage  edge            phase  registers                          logic before the edge
=====  ==============  =====  =================================  ===================================
X1     E_k             a      a3, a2, a1, p_0, mu, t0, t1, r     4:1 select by ip, Farrow sums
X2     E_k + 1         b      s1 + a2                            12 × 6 multiply, add
X3     E_(k+1)         a      s2 + a1, t0, t1, r                 13 × 6 multiply, add
X4     E_(k+1) + 1     b      y[k]                               13 × 6 multiply with p_0, saturate
D      E_(k+2)         a      d[k], d[k-1], handoff registers    8 subtracts, 56 compares, 8:1 select
Q      E_(k+2) + 1     b      q[k], q[k-1], y[k], y[k-1]         two 9 × 4 multiplies, add
M      E_(k+3)         a      y[k] q[k-1], y[k-1] q[k]           two 8 × 13 multiplies
L      E_(k+3) + 1     b      e[k], I[k]                         subtract, shift, add, saturate
N      E_(k+4)         a      P[k+5], slip count                 shift, two adds, wrap
=====  ==============  =====  =================================  ===================================

The slicer computes the eight candidate decisions from ``y`` and registered
copies of ``h0`` and ``h1`` with their multiples (``3 h1``, ``5 h1``, ``7 h1``,
``6 h0``), all loaded from the configuration on the same edge. The thresholds
rise with ``j``, so the seven compares of each candidate form a thermometer
code, and the previous decision then picks one candidate. The only recursion
is that 8:1 select from ``d`` back to ``d``. The ``h0`` and ``h1`` of each
decision are kept beside it, and ``q`` is formed from them, so the
thresholds and ``q`` of a symbol come from one TARGET value.

Timing loop
~~~~~~~~~~~

The loop is counted from the edge on which the ADC port register captures
the newest sample that symbol ``k`` uses (``z[b+2]``) to the edge on which
``P`` takes the step of symbol ``k``. With ``w = 3 - ip`` window registers
between the FIR output and stage X1:

==========  =================================
edge        register
==========  =================================
0           ADC port register
1           trim output ``t``
2           tap products
3           FIR output ``z``
4 to 3 + w  window registers, none at ``ip = 3``
4 + w       X1
5 + w       X2
6 + w       X3
7 + w       X4, ``y``
8 + w       D, ``d``
9 + w       Q, ``q``
10 + w      M
11 + w      L, ``e`` and ``I``
12 + w      N, ``P``
==========  =================================

The loop is 12 to 15 edges (``ip`` 3 to 0) while sym_en comes every second
edge, within the specification's 16. A divider hold between ``E_k`` and
``E_(k+4)`` adds its length once.

The phase used by symbol ``k`` is ``P`` before edge ``E_k``. The step of
symbol ``k`` loads on ``E_(k+4)`` and first moves symbol ``k + 5``:

**LOOP_LAG = 5**

so ``P[k+5] = wrap(P[k+4] + delta[k])`` and ``P[0]`` to ``P[4]`` equal
``phase_init``.

Index alignment
~~~~~~~~~~~~~~~

Symbol 0 is taken on ``E_0``, the first sym_en edge at or after
``E_r + EQ_TAPS + 9``, which is the first whose window holds only valid FIR
outputs. Symbol ``k`` is taken on ``E_k``, the ``k``-th sym_en edge after
``E_0``. Sample index ``n`` is fixed by the symbol grid: ``x[n]`` is the
sample that the ADC port register captures on edge ``E_0 + n - 9``, and
``t[n]`` and ``z[n]`` follow from it by the specification's trim and
equalizer formulas. Symbol ``k`` then uses

* ``z[b-1] .. z[b+2]`` with ``b = (E_k - E_0) + ip``,
* ``sym_t0 = t[E_k - E_0]`` and ``sym_t1 = t[E_k - E_0 + 1]``.

While sym_en comes every second edge, ``E_k - E_0 = 2k``, so ``K = 0`` and
``K' = 0``, and the specification's ``b = 2k + ip``, ``sym_t0 = t[2k]`` and
``sym_t1 = t[2k+1]`` hold as written. A divider hold of ``h`` edges adds ``h``
to ``E_k - E_0`` for every later symbol. The first sample captured after
the release is ``x[-EQ_TAPS]`` or ``x[-EQ_TAPS-1]``, depending on the phase
of sym_en at the release, so ``z[-1]``, the oldest sample in the window of
symbol 0, depends only on samples captured after the release.

In the same terms, a coefficient set loaded on edge ``E`` is in use for
``t[n]`` with ``n >= E - E_0 + 8``.

Handoff and status
~~~~~~~~~~~~~~~~~~

``sym_y``, ``sym_t0``, ``sym_t1`` and ``sym_r`` of symbol ``k`` load on
``E_(k+2)`` together with ``sym_valid = 1``. The handoff registers load on
sym_en edges only. ``sym_valid`` is 0 from the reset until ``E_2``.

==============  ======================================  ==================
output          content                                 changes on
==============  ======================================  ==================
``st_phase``    ``P``, equal to ``P[k+1]`` after E_k    sym_en edges
``st_integ``    ``I[23:8]``, equal to ``I[k-3]``        edge after sym_en
``st_slips``    slips counted, saturating at 65535      sym_en edges
==============  ======================================  ==================

Reset
-----

A clk_1x reset, from ``rst_n`` or the clk_1x soft reset, loses:

* the active coefficients, which are 0 until the next load (the coefficient
  engine loads every second clk_q cycle, so within 8 edges);
* the samples in the trim, the FIR and the window, which are ignored until
  ``out_valid`` rises ``EQ_TAPS + 2`` edges after the release;
* the symbols in the pipeline that were not yet handed off (at most two);
* the loop state: ``P`` returns to ``phase_init``, ``I``, the previous
  decision, ``q`` and ``y[k-1]`` return to 0, and the slip count to 0.

``sym_valid`` stays 0 from the first reset edge until ``E_2``, which is
``EQ_TAPS + 13`` or ``EQ_TAPS + 14`` edges after the release (29 or 30 at 16
taps). The detector therefore sees a gap of about ``(reset length + 30) / 2``
symbols. The configuration inputs are held by their own registers outside
both units, so a soft reset changes none of them.

Refinements of the specification
---------------------------------

* ``delta`` is a 22-bit signed value and ``S = P + delta`` is taken in 23
  bits. On a slip ``P`` takes the low 14 bits of ``S - 8192`` or
  ``S + 8192``, which is ``S[13:0]`` with bit 13 inverted. A step larger than
  8192 can therefore land anywhere in the range.
* With ``loop_en`` low only ``delta`` is forced to 0. ``I`` keeps integrating.

Loop filter rounding
--------------------

Both loop-filter shifts and the integrator's ``>>> 8`` round to nearest
(``rnd(v, n) = (v + (2^n >> 1)) >>> n``, as the specification now states).
With floor shifts, ``e >>> ki`` and ``e >>> kp`` averaged about -0.5 for ``e``
centred on zero. In the unit testbench, with the loop off at the phase of
the signal (``ki = 11``), the integrator then fell to -339 over 735 symbols,
and with the loop on (``kp = 6``, ``ki = 10``) the phase drifted from 6656
to 4893, away from the lock point.

Verification
------------

``tests/unit/frontend_tb.sv`` (file list ``tests/unit/frontend.f``) drives
both units with a two-tap signal (taps 7 and 4 per amplitude step, raised
cosine pulse) sampled at a fixed phase of 0.3 symbol with ±0.5 LSB of noise.
A reference model in the bench computes ``t``, ``z``, ``y``, ``d``, ``q``,
``e``, ``I``, ``P`` and the slips from the specification's formulas, with the
index alignment above. After every edge the bench compares ``t_out``,
``z_out``, ``out_valid``, the handoff registers, ``d``, ``e`` and the three
status outputs against the model, and fails on any unknown output. The run
holds four clk_1x resets with different settings (loop gains, a fixed phase
with the loop off, ``kp = 0``), coefficient sets that change while samples
flow (edges 1000, 1760 and 2600), and two divider holds of two edges.

=========================  ======  =======  =======  ======  ========
run                        taps    checks   symbols  errors  result
=========================  ======  =======  =======  ======  ========
both simulators            16      77,544   2,731    0       pass
both simulators            12      77,656   2,739    0       pass
both simulators            24      77,320   2,715    0       pass
wrong ``y`` on 4 symbols   16      77,544   2,731    8       fail
``LOOP_LAG`` of 4          16      77,544   2,731    12,057  fail
loop limit of 14 edges     16      77,544   2,731    1       fail
unknown ``offset``         16      77,544   2,731    55,457  fail
=========================  ======  =======  =======  ======  ========

The bench also reports the loop over all symbols (12 to 16 edges, 16 with a
divider hold) and the decisions against the sent symbols. With the loop off
at the phase of the signal (``P = 7808``), 194 of the last 200 decisions are
right. The wrong-expectation runs are chosen with plusargs (``+wrong_y``,
``+wrong_lag``, ``+loop_limit=14``, ``+x_offset``); the last one needs the
four-state simulator.

Size
----

Generic gate counts from a quick synthesis of each module alone (no cell
library, so ASAP7 counts will be lower):

=====================  ======  =========
module                 cells   registers
=====================  ======  =========
trim                   833     32
fir_transposed, 16     10,363  779
front_end, 12 taps     8,633
front_end, 16 taps     11,248  833
front_end, 24 taps     16,704
interpolator           2,180   121
dfe_slicer             2,595   89
phase_detector         1,418   43
loop_filter            534     46
nco                    179     30
timing_recovery        7,096   489
=====================  ======  =========
