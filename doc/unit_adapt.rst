Level tracker and coefficient engine
====================================

The level tracker (``u_levels``, module ``level_tracker``) and the coefficient
engine (``u_coef``, module ``coef_engine``) run on clk_q. Both take the pair of
final decisions and delayed samples that the delay line presents every clk_q
cycle. The tracker keeps the 64 expected branch levels as the running mean of
the last 32 samples of each branch. The engine adapts the equalizer taps by
sign-data LMS on one symbol in four. The arithmetic is defined in the
specification (sections Level tracker and Coefficient engine). This document
gives the pipelines, the exact cycles at which results appear and the rules
that the specification leaves to the implementation.

Edges are counted from the clk_q reset: edge 1 is the first clk_q edge at
which ``rst_n`` is high. A pair *arrives on edge a* when edge ``a`` is the edge
that samples it. The pair registers hold it in the cycle before that edge.

Ports
-----

.. list-table:: level_tracker
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1, 1
     - clk_q and its synchronized reset, active low
   * - cfg_h0, cfg_h1
     - in
     - 8, 8
     - nominal target for the fill, unsigned
   * - cfg_track_en
     - in
     - 1
     - pairs are tracked while high
   * - pair_u
     - in
     - 6
     - {newer symbol, older symbol}
   * - pair_y
     - in
     - 16
     - {newer y, older y}, signed
   * - pair_valid
     - in
     - 2
     - {newer, older}
   * - levels
     - out
     - 640
     - ``L[l]`` in bits ``[10l+9:10l]``, from registers

.. list-table:: coef_engine
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1, 1
     - clk_q and its synchronized reset, active low
   * - cfg_mu, cfg_leak
     - in
     - 4, 4
     - step size and leakage shifts
   * - cfg_lms_en, cfg_leak_en
     - in
     - 1, 1
     - adaptation and leakage enables
   * - cfg_coef_init
     - in
     - 10 x EQ_TAPS
     - initial and held value of each tap
   * - pair_u, pair_y, pair_valid
     - in
     - 6, 16, 2
     - as for the tracker
   * - pair_t
     - in
     - 32
     - {newer t1, newer t0, older t1, older t0}
   * - pair_r
     - in
     - 6
     - {newer r, older r}
   * - levels
     - in
     - 640
     - tracker output
   * - coef_out
     - out
     - 10 x EQ_TAPS
     - tap ``i`` in bits ``[10i+9:10i]``, from registers
   * - coef_load
     - out
     - 1
     - high for one cycle after every load of coef_out

Level tracker
-------------

Branches
~~~~~~~~

The older symbol of a pair takes the newer symbol of the previous pair as
``u[k-1]``, and the newer symbol takes the older symbol of its own pair. A
symbol is tracked when its branch is complete: the older symbol needs its own
valid bit and the newer valid bit of the previous pair, and the newer symbol
needs both valid bits of its pair. In addition the pair must arrive on edge
198 or later (specification, Level tracker) with ``cfg_track_en`` high before
that edge. Pairs that fail this are ignored. They leave the history, the slot
pointers and the sums as they are.

History and queues
~~~~~~~~~~~~~~~~~~

Slot ``i`` of level ``l`` is byte ``i[3:1]`` of word ``{l, i[4]}`` in history
RAM ``i[0]``, as the specification states. A 5-bit slot pointer per level
selects the slot of the next sample and steps by one per tracked sample. When
both symbols of a pair fall on one level, the older takes slot ``p`` and the
newer slot ``p+1``, so they always go to different RAMs.

Each RAM has a 32-entry queue of pending accesses and a serve register in
front of its pins. An entry holds the word, the byte and the new sample. On
every edge the serve register takes the queue head, or the first new entry
when the queue is empty. The RAM then reads the word and writes the new byte
into it on the same edge, and the old word comes back with the evicted byte.
Accesses leave each queue in arrival order, so a slot is always read after
the write of the sample 32 places before it.

The queue never holds more than 32 entries. Let ``D`` be the number of levels
whose slot pointer is odd. A sample goes to RAM 0 exactly when its level's
pointer is even, and that raises ``D`` by one, while a sample to RAM 1 lowers
it by one. Over any ``m`` consecutive edges the arrivals ``A0`` and ``A1`` at
the two RAMs therefore satisfy ``A0 - A1 <= 64`` and ``A0 + A1 <= 2m``, so
``A0 <= m + 32``. From the edge at which a queue was last empty, its serve
register takes one entry on every edge, so the queue holds at most
``A0 - m <= 32``. RAM 1 is bounded the same way. The bound is reached: after
the fill all pointers are even, and symbols in de Bruijn order (every branch
once in 64 symbols) send 64 samples in 32 pairs to RAM 0. The testbench runs
that case and sees 32. The assertion ``queue_bound`` in ``level_queue``
checks the bound on every edge.

Lag and stage table
~~~~~~~~~~~~~~~~~~~

The read word is registered before the evicted byte is selected. The delta
``y_new - y_evicted`` then waits in a per-RAM landing FIFO until its arrival
is ``TRACK_LAG`` edges old. A shift register records, for every arrival, which
of its symbols were tracked and which RAM each one went to. When an arrival
reaches the end of that record, its deltas are the heads of the landing FIFOs
(the head and the next entry when both symbols used one RAM), and both are
added to their sums on the same edge. Two deltas on one level are added
together first.

.. list-table:: tracker stages, for a pair that arrives on edge a
   :header-rows: 1

   * - edge
     - step
   * - a
     - pair registers
   * - a+1
     - branch, slot, slot pointer update, queue push or serve register,
       arrival record
   * - a+2+w
     - RAM access (``w`` accesses of the same RAM ahead of it, 0 to 32)
   * - a+3+w
     - read word registered
   * - a+4+w
     - delta pushed into the landing FIFO
   * - a+37
     - both deltas added to ``S[l]``

The latest landing is edge ``a+36``, so ``TRACK_LAG = 37``, one edge after it.
Because a delta lands between edges ``a+4`` and ``a+36`` and leaves on edge
``a+37``, a landing FIFO holds the landings of at most 33 consecutive edges,
and it has 33 entries. The assertions ``delta_present`` and ``delta_room`` in
``level_deltas`` check that every delta has landed when it is applied and that
no FIFO overflows. The rule that verification needs is:

**After edge c, S[l] is the sum of the last 32 tracked samples of branch l
among the pairs that arrived on edge c - 37 or earlier.**

Fill
~~~~

On edges 1 to 128 the tracker writes word ``e - 1`` of both RAMs (``e`` is the
edge) with eight copies of the nominal level of branch ``l = (e - 1) / 2`` and
sets ``S[l]`` to 32 times it. The nominal level uses ``cfg_h0`` and ``cfg_h1``
as they are before that edge. The sums are reset to 0, so a level reads 0 from
the reset until its own fill edge. The slot pointers are reset to 0.

One 8-bit count of the edges since reset, ``start_count``, drives both the
fill and the start of tracking. Its low seven bits are the fill address, and
the fill runs while bit 7 is clear. The count stops at 197. The tracking
enable of the pair of edge ``a`` is registered on edge ``a`` from the count
after edge ``a - 1``, so the pair of edge 198 is the first one tracked.

Coefficient engine
------------------

Update pairs and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine adapts on the older symbol ``k`` of every pair that arrives on an
even edge. It keeps only the signs of the trimmed samples, because the update
uses nothing else. A shift register of ``EQ_TAPS + 7`` sign bits takes the four
samples of every pair, and a second one takes the symbol valid bits. The update waits one pair, so that ``t[2k+4]`` (the older ``t0`` of the
next pair) is in the shift register. At that point ``t[2k]`` sits at position
7, counted from the newest sample, and ``x_i = t[2k + r - i]`` is position
``7 - r + i``. ``pair_r`` values 5 to 7 are not produced and select as 4.

An update is made only when every symbol from ``k + 3 - (EQ_TAPS + 6) / 2`` to
``k + 2`` arrived valid (``k - 8`` to ``k + 2`` for 16 taps). This covers
``u[k-1]``, ``y[k]`` and every sample in the window, so unknown data from
invalid symbols never reaches an accumulator.

After reset the first update is made on the pair that arrives on edge 198,
the first pair that the tracker takes as well (specification, Level
tracker). The older symbol of a pair that arrives on edge ``a`` was captured
68 edges earlier and uses the levels of the clk_q edge before its capture,
so it was decided with the levels of edge ``a - 69``. Pairs from edge 197 on
were therefore decided after the fill had ended on edge 128. An error taken
against a level that still reads 0 moves the taps beside the main tap, and
the tracked levels then follow the lower gain.

The engine has its own 8-bit count of the edges since reset, which enables
``go``. It stops at 199, because ``go`` for the pair of edge ``a`` is
registered on edge ``a + 2`` from the count after edge ``a + 1``. Both counts
start from the same reset on the same clock, so they agree. One shared count
would need a port from the tracker to the engine.

.. list-table:: engine stages, for an update pair that arrives on edge a (a even)
   :header-rows: 1

   * - edge
     - step
   * - a
     - pair registers, sign and valid shift registers
   * - a+1
     - next pair shifted in, ``y[k]``, ``u[k]``, ``u[k-1]`` and ``r[k]`` held
   * - a+2
     - ``L`` taken from ``levels``, ``e4`` and ``g`` registered with
       ``cfg_mu``, tap signs selected by ``r[k]``, window checked
   * - a+3
     - accumulators updated
   * - a+4
     - coef_out loaded, coef_load high in the following cycle

The level used is the tracker output after edge ``a+1``, which holds the pairs
that arrived on edge ``a - 36`` or earlier. ``cfg_mu`` is taken on edge
``a+2``, and ``cfg_lms_en``, ``cfg_leak_en``, ``cfg_leak`` and
``cfg_coef_init`` on edge ``a+3``.

Accumulators and output
~~~~~~~~~~~~~~~~~~~~~~~

Each adapted tap has a 22-bit accumulator and its own update datapath, so all
taps update on one edge. ``c[i] = sat10(acc[i] >>> 12)`` is the top ten bits of
the accumulator, because a 22-bit value shifted by 12 always fits. The main tap
``M = EQ_TAPS / 2`` and tap ``M + 2`` have no accumulator and output
``cfg_coef_init`` directly. While ``rst_n`` or ``cfg_lms_en`` is low, every
accumulator is loaded with ``init <<< 12`` on each edge.

coef_out is loaded on every even edge with the coefficients as they were
before that edge, and coef_load is high in the cycle after every even edge.
coef_load is reset, while coef_out is not and first holds data after edge 2.
The FIR takes the taps on the clk_1x edge after the clk_q edge, which the
specification's crossing rules allow because coef_out changes only on clk_q
edges.

Verification
------------

``tests/unit/adapt_tb.sv`` instantiates both units as the top level connects
them, with the file list ``tests/unit/adapt.f`` (paths from the top of the
repository). It drives pairs on the falling clock edge and keeps its own model.
The tracker model has a 32-deep history per level, applies each sample
immediately and compares all 64 levels after every edge with its sums of 37
edges before. The engine model repeats the update arithmetic in integers and
compares coef_out and coef_load after every edge. Invalid symbols carry unknown
values on every field, so the four-state run also checks that they never reach
a level or a tap. The bench prints ``UNIT PASS`` or ``UNIT FAIL`` and ends with
an error on failure.

.. list-table:: stimulus
   :header-rows: 1

   * - phase
     - content
   * - fill
     - RAM words and levels checked after edge 129, after each of three resets
   * - first pair
     - after the last reset, pairs [x,6], [6,6] and [5,5] on edges 196 to 198,
       with ``L[6][6]`` 24 LSB high on edge 197 and ``L[5][5]`` 24 LSB high on
       edge 198. After edge 235 ``L[6][6]`` must hold its fill value and
       ``L[5][5]`` must be 3 above it
   * - de Bruijn order
     - pairs in de Bruijn order from the fill on, which fills one queue to 32
   * - random
     - random symbols, noise of 6 LSB, 3% of pairs partly invalid, LMS on
   * - period 2
     - pairs [3,5] then [5,3], 20 LSB offset on branch L[5][3], both branches
       checked against ``4 * (nominal + offset)``
   * - steering
     - pairs [0,1] [2,3] [0,4] [5,3] repeated, every branch used checked
   * - one level
     - pairs [3,3] and [6,6], both symbols on one level in every pair
   * - tracking off
     - ``cfg_track_en`` low for 100 pairs with leakage on
   * - resets
     - clk_q reset in mid-traffic with a new target, a pair on the first edge
       after it, and a second reset
   * - LMS settings
     - ``cfg_lms_en`` off and on, ``cfg_mu`` of 0, 2, 6 and 9, ``cfg_leak`` of
       3 and 10
   * - limits
     - levels held, ``y`` at 127, sample signs fixed, ``cfg_mu`` of 0, until
       the accumulators saturate at both ends

.. list-table:: results, default random stream
   :header-rows: 1

   * - simulator
     - EQ_TAPS
     - edges checked
     - coefficient loads
     - LMS updates
     - tap updates at a limit
     - queue peak
     - result
   * - four-state
     - 12
     - 7,467
     - 3,733
     - 2,610
     - 1,862
     - 32
     - pass
   * - four-state
     - 16
     - 7,467
     - 3,733
     - 2,562
     - 2,591
     - 32
     - pass
   * - four-state
     - 24
     - 7,467
     - 3,733
     - 2,428
     - 3,923
     - 32
     - pass
   * - Verilator
     - 12, 16, 24
     - 7,467
     - 3,733
     - as above
     - as above
     - 32
     - pass

The plusarg ``+seed=N`` selects another random stream. Seed 2 passes at all
three tap counts in the four-state simulator as well.

Each check was seen to fail. The bench was run against copies of the RTL with
one change each, and against a bench with the lag set one edge off either way.

.. list-table:: altered copies, all detected
   :header-rows: 1

   * - change
     - detected by
   * - bench lag 36 or 38
     - level compare
   * - tracker lag 36
     - ``delta_present``
   * - tracker lag 38
     - ``delta_room``
   * - no bypass into the serve register
     - ``queue_bound``
   * - landing FIFO of 32 entries
     - ``delta_room``
   * - second delta on one level dropped
     - level compare
   * - same-level pair given one slot
     - ``queue_bound``
   * - both deltas of one RAM taken from its head
     - level compare
   * - older symbol tracked without the previous valid bit
     - level compare
   * - fill with ``h0`` for ``h1``, fill one word short
     - level compare and fill check
   * - ``cfg_track_en`` ignored
     - level compare
   * - tracker start on edge 197
     - first-pair check (``L[6][6]`` reads 346, expected 340) and level
       compare
   * - tracker start on edge 199
     - first-pair check (``L[5][5]`` reads 204, expected 207) and level
       compare
   * - tracker start after the fill (edge 129)
     - first-pair check and level compare
   * - engine start on edge 196 or 199
     - coefficient compare
   * - wrong byte lane in the write mask
     - level compare
   * - sign, leakage shift, saturation removed, update window, ``r``
       offset, load phase, held tap, level one cycle late
     - coefficient compare

Size
----

A trial synthesis of each unit alone (slow corner, RVT cells, 4 ns clock)
gives the figures below. Both meet 4 ns with about 1 ns to spare. The tracker's size comes
mostly from storage in registers: the two queues (2 x 32 x 18 bits), the two
landing FIFOs (2 x 33 x 15 bits), the sums (64 x 13) and the slot pointers
(64 x 5).

.. list-table:: trial synthesis, EQ_TAPS = 16
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - level_tracker
     - 16,448
     - 3,769
     - 2,909
   * - coef_engine
     - 5,434
     - 576
     - 702
