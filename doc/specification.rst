Zanzibar-PRML specification
===========================

Zanzibar-PRML is one read channel of an archival optical drive SoC. It takes
two 8-bit ADC samples per symbol on clk_1x (1.0 GHz), trims and equalizes them,
recovers symbol timing, detects 8-level symbols with an 8-state Viterbi
detector on clk_h (500 MHz), and hands two detected symbols with their
reliabilities to the formatter on every clk_q (250 MHz) cycle. The equalizer
coefficients and the detector's 64 expected levels adapt continuously. A
second speed grade runs the same design with clk_1x at 1.11 GHz (0.9 ns).

The block is one flat level, ``zanzibar_prml``, in ASAP7. The ports,
registers and the behaviour seen at them are given in ``interface.rst``. This
document defines the arithmetic exactly, so that the reference model in
``model/`` and the RTL agree bit for bit, and it gives the clocking, resets,
memories, floorplan and sizes.

Symbols and numbers
-------------------

A symbol ``a`` is an integer 0 to 7 with the amplitude ``A(a) = 2a - 7``
(-7 to +7). All arithmetic is two's complement. ``x >>> n`` is an arithmetic
shift right (it rounds toward minus infinity). ``satN(v)`` clamps ``v`` to the
signed N-bit range. Widths given for intermediate values are wide enough that
nothing else wraps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain contents
   * - clk_1x
     - port, through the test mux
     - 1.0 ns
     - divide counter, front end, timing recovery
   * - clk_h
     - ICG at the clock root, enabled every second clk_1x cycle
     - 2.0 ns
     - detector, delay line
   * - clk_q
     - ICG at the clock root, enabled every fourth clk_1x cycle
     - 4.0 ns
     - level tracker, coefficient engine, output
   * - clk_ring
     - port, through its own test mux
     - 20 ns
     - register ring, configuration and status registers
   * - clk_scan
     - port
     - 10 ns
     - every domain in shift mode

At the 0.9 ns speed grade clk_1x, clk_h and clk_q run at 0.9, 1.8 and 3.6 ns,
and the setup windows of the crossings below shrink in proportion.

Divide counter
~~~~~~~~~~~~~~

The divide counter ``cnt`` is a 2-bit clk_1x register. clk_h rises on every
clk_1x edge at which ``cnt`` changes from an odd to an even value, and clk_q on
every edge at which it changes from 3 to 0, so every clk_q edge is a clk_h
edge and a clk_1x edge. The ICG enables are ``cnt[0]`` (clk_h) and
``cnt == 3`` (clk_q), taken from the counter register, and each clk_h and clk_q
pulse is one whole clk_1x high phase.

``div_sync`` is captured by its port register on clk_1x edge ``k_s``. A rising
edge of the registered ``div_sync`` loads a hold count equal to the counter's
value at ``k_s``. While the hold count is not zero and the counter is even,
the counter holds and the hold count decrements; otherwise the counter counts.
Holds happen only at even values, where neither enable is set, so a hold
stretches a clk_h and a clk_q cycle and never shortens one. The counter
therefore goes from 3 to 0 on edge ``k_s + 8``: **clk_q rises on clk_1x edge
k_s + 8 and on every fourth edge after it**. Before that the old phase gives
exactly one more rising edge, on ``k_s + 4``, ``k_s + 4``, ``k_s + 2`` or
``k_s + 1`` for a counter value of 0, 1, 2 or 3 at ``k_s``; so ``k_s + 8`` is
the first rising edge of the new phase. A div_sync that finds the phase
already aligned changes nothing.

The clock generator also gives the clk_1x domain ``sym_en``, which is 1 before
exactly one clk_1x edge in each clk_h cycle: the edge at which the counter
counts from an even value. The symbol handoff to clk_h loads on that edge, so
the detector receives exactly one symbol a clk_h cycle. A hold of ``n`` edges
moves the symbol grid ``n`` samples later, which the timing loop then tracks.

``phase_set`` is a clk_1x register that is cleared by rst_n and set on edge
``k_s + 9`` of the first div_sync, one edge after the first aligned clk_q edge,
so that it never changes on an edge at which clk_q captures it. Until it is set, the output discards every
detected pair and ``fmt_valid`` stays low.

Crossings between clk_1x, clk_h and clk_q
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing is a direct register-to-register path timed as one cycle of the
faster clock. No register changes on an edge at which the other side
captures it, so zero-delay simulation has no race between a clock and its
gated copy:

* a clk_1x register that feeds clk_h loads only on clk_1x edges that are not
  clk_h edges (``cnt`` even before the edge);
* a clk_1x register that takes clk_q data loads only on the clk_1x edge after a
  clk_q edge (``cnt == 0`` before the edge);
* a clk_h register that feeds clk_q, or takes clk_q data, loads only on clk_h
  edges that are not clk_q edges.

The clock generator gives the clk_h domain the register ``q_next`` (clk_1x,
loaded only on edges that are not clk_h edges), which is 1 when the next clk_h
edge is also a clk_q edge. Each clk_h unit samples it into its own register.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - data
     - setup window
   * - clk_1x
     - clk_h
     - symbol sample y, its two trimmed samples, its rounding offset, valid
     - 1 ns
   * - clk_h
     - clk_q
     - pairs of final decisions, reliabilities and delayed data
     - 2 ns
   * - clk_q
     - clk_h
     - the 64 tracked levels
     - 2 ns
   * - clk_q
     - clk_1x
     - EQ_TAPS coefficients and their load strobe
     - 1 ns
   * - clk_1x
     - clk_q
     - ``phase_set``, in reset flags
     - 1 ns
   * - clk_h
     - clk_1x
     - none
     -

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

Each of the nine register files has a read clock pin ``rclk`` and a write
clock pin ``wclk``. Its wrapper (``ram_32x46.sv``, ``ram_64x64.sv`` or
``ram_128x64.sv``) drives each pin through a clock gate of its own, an
instance of ``clock_gate`` (the kit's ICGx2) named ``u_gate_r`` or
``u_gate_w``. The gate takes the domain clock of the register file and is
enabled by the port's ``ren`` or ``wen`` of the same cycle, so a port is
clocked only on the cycles on which it reads or writes. Its test enable is
``scan_en``, as at the divider gates ``u_clkgen.u_gate_h`` and ``u_gate_q``,
so the gate passes clk_scan in shift mode. The 18 gates each drive one pin, and
none is shared between two ports or two register files. The detector, delay
line, level tracker and output port take ``scan_en`` to their wrappers for
them.

A register file holds ``rdata`` when ``ren`` is low as it does when its clock
stops, so the read data on every cycle are those of an ungated register
file.

Data path
---------

Sample index ``n`` counts ADC samples (clk_1x cycles) and symbol index ``k``
counts symbols. The definitions below are in indices, not cycles. Each unit's
pipeline is given stage by stage in its own chapter (``unit_frontend.rst``,
``unit_detector.rst``, ``unit_adapt.rst``), and the latencies that the
definitions name are:

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LOOP_LAG``
     - 5 symbols
     - ``delta[k]`` first moves ``P[k+5]``; the timing loop is 12 to 15 clk_1x
       cycles from the ADC port register to the phase it updates
   * - ``DET_LATENCY``
     - 133 clk_h cycles
     - symbol capture to final decision
   * - ``TRACK_LAG``
     - 37 clk_q cycles
     - pair arrival to its update of the level sums

Trim
~~~~

``x[n]`` is the signed 8-bit ADC sample. With the signed 8-bit ``offset`` and
the unsigned 8-bit ``gain`` (64 is unity)::

    t[n] = sat8(((x[n] - offset) * gain) >>> 6)

Equalizer
~~~~~~~~~

The FIR has ``EQ_TAPS`` (``T``) taps of signed 10-bit coefficients ``c[i]``
(256 is unity), spaced one sample apart, in transposed form::

    z[n] = sat8((sum over i = 0 .. T-1 of c[i](n-i) * t[n-i]) >>> 8)

``c[i](m)`` is the coefficient in use when ``t[m]`` enters the FIR. The main
tap is ``M = T/2`` and the tap one symbol after it is ``M + 2``.

Interpolator
~~~~~~~~~~~~

The loop phase ``P`` is an unsigned 14-bit value in units of 1/4096 sample,
so it spans two symbols (four samples). ``ip = P[13:12]`` and the fraction
``mu = P[11:6]`` (0 to 63). Symbol ``k`` is taken between ``z[b]`` and
``z[b+1]`` with ``b = 2k + ip``. With ``p_m = z[b+m]`` (sign-extended), the
cubic convolution (Catmull-Rom) Farrow structure gives::

    a3 = -p_-1 + 3 p_0 - 3 p_1 + p_2
    a2 = 2 p_-1 - 5 p_0 + 4 p_1 - p_2
    a1 = p_1 - p_-1
    s1 = (a3 * mu) >>> 6
    s2 = ((s1 + a2) * mu) >>> 6
    s3 = ((s2 + a1) * mu) >>> 6
    y[k] = sat8(p_0 + (s3 >>> 1))

The rounding offset of symbol ``k`` is ``r[k] = ip + mu[5]`` (0 to 4), the
nearest sample to the interpolated point, counted from ``2k``.

Decision-feedback slicer and phase detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``h0`` and ``h1`` are the nominal two-tap target in y units per amplitude
step (unsigned 8-bit configuration values). For the previous decision ``d``
the slicer's thresholds are ``h1 * A(d) + h0 * (2j - 8)`` for ``j = 1 .. 7``,
and::

    d[k] = number of j in 1..7 with y[k] >= h1 * A(d[k-1]) + h0 * (2j - 8)
    q[k] = h0 * A(d[k]) + h1 * A(d[k-1])
    e[k] = y[k] * q[k-1] - y[k-1] * q[k]

All eight candidate decisions are computed ahead and the previous decision
selects one, so the recursion is one 8:1 select.

Loop filter and NCO
~~~~~~~~~~~~~~~~~~~

With the configuration shifts ``kp`` and ``ki`` (0 to 15) and the rounding
shift ``rnd(v, n) = (v + (2^n >> 1)) >>> n``::

    I[k]     = sat24(I[k-1] + rnd(e[k], ki))
    delta[k] = rnd(e[k], kp) + rnd(I[k], 8)

The loop's shifts round to nearest because a floor shift adds half an LSB of
bias every symbol, which the integrator accumulates until the loop drifts off
lock.

``delta[k]`` moves the phase ``LOOP_LAG`` symbols later: ``S = P[k+LOOP_LAG-1] + delta[k]``, taken as a signed
value. If ``S`` is 16384 or more, ``P[k+LOOP_LAG] = S - 8192`` and symbol
``k+LOOP_LAG`` repeats the previous one's position (a slip); if ``S`` is
negative, ``P = S + 8192`` and one symbol is skipped (a slip); otherwise
``P = S``. A slip lands a full symbol away from either limit, so a steady
phase near a limit slips at most once. The loop is meant for a read clock
locked in frequency to the data. A slip repeats or skips one symbol, and the
decisions around it are not specified (wrong decisions can follow a slip for
several hundred symbols). ``delta[k]`` is 0 when ``loop_en`` is low on the
edge that loads ``P[k+5]``.
After the clk_1x reset, ``P = phase_init``, ``I = 0``, ``d = 0``, ``q = 0`` and
``y[k-1] = 0``.

Detector
~~~~~~~~

The state is the previous symbol ``s``; a branch goes from state ``s`` to
state ``a``. ``L[s][a]`` is the tracked level, signed 10-bit in quarter y
units. The branch metric is::

    dq = 4 * y[k] - L[s][a]
    BM[s][a] = min(255, (dq * dq) >>> 4)

Path metrics are 10-bit unsigned and compared modulo 1024 (``u < v`` when
``(u - v) mod 1024 >= 512``). Every state can be reached from every state in
one step, so the path metrics stay within 255 of each other and the
candidates within 510, and the comparison is exact without normalization. For each next state ``a``::

    cand[s]   = (PM[s] + BM[s][a]) mod 1024
    PM'[a]    = min over s of cand[s]
    dec[k][a] = the smallest s that reaches the minimum

The best state ``best[k]`` is the smallest ``a`` with the smallest ``PM'[a]``,
and ``margin[k] = min(255, second smallest cand into best[k] - smallest)``.
After the clk_h reset all path metrics are 0.

Survivor memory and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbols are grouped in banks of 32 (``k = 32B + j``); bank ``B`` is written
into survivor RAM ``B mod 4``, word ``j``, as ``{10'b0, valid, margin, best, dec[7],
.., dec[0]}``. While bank ``W`` is written, bank ``W-1`` is traced back from
``best`` of its last symbol to the state at the end of bank ``W-2``, and bank
``W-3`` is decoded from the state that the previous period's trace found. In
decoding, the state at symbol ``k`` is the decided symbol ``u[k]``, and
``u[k-1] = dec[k][u[k]]``. The decoded bank comes out last symbol first and a
32-entry reversal buffer restores its order. ``DET_LATENCY`` is the exact number of
clk_h cycles from the symbol capture to the final decision.

The reliability of ``u[k]`` is ``rel[k] = min(31, margin[k] >>> 2)``, the
margin of the best state at that step.

Delay line
~~~~~~~~~~

For each symbol the delay line stores ``{y[k], t[2k], t[2k+1], r[k]}`` (8, 8,
8 and 3 bits) with the symbol's valid flag and a 4-bit symbol count, and gives
it back exactly ``DET_LATENCY`` clk_h cycles later, beside ``u[k]``. An
assertion compares the count with the detector's, so each delayed record and
its final decision are known to have the same symbol index.

Level tracker
~~~~~~~~~~~~~

Final decisions arrive in pairs on clk_q, the older symbol first. The branch
of symbol ``k`` is ``l = 8 u[k-1] + u[k]``. Each level ``l`` keeps a circular
history of its last 32 samples ``y`` and a 13-bit running sum ``S[l]``, and
``L[l] = S[l] >>> 3``. A new sample replaces the oldest of its branch and adds
``y_new - y_oldest`` to ``S[l]``.

The history is split across the two level RAMs by slot: slot ``i`` (0 to 31)
of level ``l`` is RAM ``i[0]``, word ``{l, i[4]}``, byte ``i[3:1]``. Each
level's slot pointer steps by one per sample, so each level alternates
between the RAMs and its window is exactly its last 32 samples. When both
symbols of a pair need the same RAM, the newer one waits in that RAM's
queue; each RAM serves one queued access a cycle (one read of the evicted
byte and one write of the new byte, on the same word and edge). Because
every level alternates, a queue never holds more than 32 accesses. Every
update reaches ``S[l]`` exactly ``TRACK_LAG`` clk_q cycles after its pair
arrived, in arrival order, so:

``S[l]`` at clk_q cycle ``c`` is the sum of the last 32 samples of branch
``l`` among the tracked pairs that arrived at cycle ``c - TRACK_LAG`` or
before.

After every release of the clk_q reset the tracker writes the nominal level
``h0 * A(a) + h1 * A(s)`` (saturated to 8 bits) into every history entry and
sets ``S[l]`` to 32 times it. The fill takes clk_q edges 1 to 128, counted
from the release, and reads TARGET as it goes, so the ring refuses clk_q
writes until the fill has ended. With ``track_en`` low the history and sums
hold.

**The first pair that the tracker and the coefficient engine take after a
release of the clk_q reset is the one that arrives on clk_q edge 198.**
Earlier pairs change neither the levels nor the taps. The older symbol of a
pair that arrives on edge ``a`` is decided with the levels after edge
``a - 69`` and the newer symbol with those after edge ``a - 68``. The older
symbol's ``u[k-1]`` comes from the pair of edge ``a - 1`` and was also
decided with the levels after edge ``a - 69``. The fill ends on edge 128, so
from edge 197 on every decision behind a pair was made after the fill.
Before that some of them were made against levels that still read 0. A
sample filed under a wrong branch, or an error taken against a wrong level,
pulls the levels and the taps away from the target together. The boundary
is not sharp, because a decision also depends on the path metrics of the
symbols before it, so a start one pair later costs little. The engine
updates only on pairs that arrive on even edges, which puts its first update
on edge 198. The tracker starts with the same pair, so that one rule,
counted in clk_q edges from the release, holds for both units. It gives up
the two samples of edge 197 out of the 2,048 in its windows.

Coefficient engine
~~~~~~~~~~~~~~~~~~

The engine adapts on the older symbol of every second pair (one symbol in
four). With the level ``L`` of that symbol's branch at that cycle::

    e4 = 4 * y[k] - L[u[k-1]][u[k]]
    x_i = t[2k + r[k] - i]       for i = 0 .. T-1
    g   = (e4 <<< 8) >>> mu
    acc[i] = sat22(acc[i] - sign(x_i) * g - leak_i)
    leak_i = (acc[i] - (init[i] <<< 12)) >>> leak     when leak_en, else 0
    c[i] = sat10(acc[i] >>> 12)

``sign(x)`` is +1 for ``x >= 0`` and -1 otherwise. The main tap ``M`` and the
tap ``M + 2`` are held at ``init[i] <<< 12``: the first fixes the overall gain,
which the levels and the taps would otherwise share with no restoring force,
and the second fixes the target's second tap, which the slicer assumes.
Leakage pulls the other taps toward their configured values, not toward zero.
After the clk_q reset, and with ``lms_en`` low, ``acc[i] = init[i] <<< 12``.
The first update after a release of the clk_q reset is made on the pair of
clk_q edge 198, the first pair that the tracker takes (Level tracker).

Every second clk_q cycle the engine loads its output register with all ``c[i]``
and raises the load strobe for one cycle; the FIR takes all coefficients on
one clk_1x edge (the edge after that clk_q edge).

Output
~~~~~~

Pairs are written into the output FIFO (512 pairs) while ``phase_set`` is 1,
the tracker has started (from the pair of clk_q edge 198 after the release)
and both symbols of the pair are valid. A pair that finds the FIFO full is
dropped and counted. ``fmt_valid`` is high while the FIFO holds a pair, and a
pair leaves on a clk_q cycle with ``fmt_valid`` and ``fmt_ready`` high. Each
symbol goes out as ``{rel[4:0], u[2:0]}``, the older in ``fmt_data[7:0]``.

Outline and RTL freeze
----------------------

The RTL is frozen at ``EQ_TAPS`` = 12. The outline is fixed from the
synthesized area at that size with scan flops, at 54% starting utilization
and 2:1 east-west: the core is 185.76 x 92.88 um (17,253 um²) and the die
190.08 x 97.20 um (18,476 um²), with a starting utilization of 53.5% at the
synthesis of run ``place-12taps`` (``floorplan.rst``). A later change of the
RTL needs a reason from a report, a review or a failing test, and is recorded
with it.

Release 1.1 changes no RTL. The size that release 1.0 placed over the plan is
recovered in synthesis, where clock gates take the place of the hold
multiplexers of enabled registers, and in placement, where timing-driven
placement keeps none of its buffers (``runs/area_recovery.rst``).

Release 2.0 changes the RTL for findings F1 to F4 of the review of release
1.1 (``design_review.rst``). The tracker's level fill keeps the clk_q domain
busy to the ring (``level_tracker.sv``, ``reset_ctrl.sv``), the output port
writes pairs only once the tracker has started (``output_port.sv``), a ring
node skips a frame that is already running at the ring release
(``ring_node.sv``), and the FIFO high-water mark takes the occupancy after
each clk_q edge (``output_port.sv``). The sections above describe that RTL.
Release 1.2 made the same four changes in metal alone, on release 1.1's base
layers.

Release 5.0 changes the RTL to lower the block's power, after the review of
the power recovery plan (``design_review.rst``, I1 to I3). The register-file
wrappers gate their clock pins by port (Register-file clocks), and the
detector, delay line, level tracker and output port take ``scan_en``. The
FIFO's write side is unchanged (I2). No port, register, cycle or latency
changes, and the arithmetic above is that of release 2.0.

The block is one flat level, so timing across a hierarchy does not apply: the
sign-off timing of the block is its flat timing.
