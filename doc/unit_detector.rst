Detector and delay line
=======================

The detector (``u_detector``) and the delay line (``u_delay``) run on clk_h
and take one symbol every cycle. The detector captures the symbol sample,
forms the 64 branch metrics against its clk_h copy of the tracked levels,
runs the 8-state add-compare-select, stores every step in the survivor RAMs
and traces back to the final decision. The delay line stores each symbol's
samples and hands them to clk_q in pairs, beside the final decisions of the
same two symbols. The arithmetic is the specification's. This document fixes
the pipeline, the memory layouts, ``DET_LATENCY`` and the pairing rule.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``detector``
     - symbol capture, level copy, valid flags, the four survivor RAMs
       ``u_surv_ram0`` to ``u_surv_ram3``
   * - ``branch_metrics``
     - 64 branch metrics and their registers
   * - ``acs_unit``, ``acs_node``
     - path metrics, the compare trees, best state and margin
   * - ``traceback``
     - survivor write pointer, merge and decode pointers
   * - ``reversal_buffer``
     - 32-entry buffer in flops and the ``dec_*`` output registers
   * - ``delay_line``
     - record capture, the two RAMs ``u_dly_ram0`` and ``u_dly_ram1``, pair
       registers

Detector pipeline
-----------------

Edges are counted from the clk_h edge ``c`` that captures the symbol. ``j``
is the symbol's word in its survivor bank (0 to 31).

.. list-table::
   :header-rows: 1

   * - edge
     - registers
     - content
   * - c
     - ``cap_y``, ``cap_valid``, ``cap_live``
     - symbol sample and its flags
   * - c + 1
     - ``bm`` (64 x 8 bits), ``bm_valid``, ``bm_live``
     - branch metrics from ``cap_y`` and the level copy
   * - c + 2
     - ``pm``, ``second`` (8 x 10 bits each), ``dec`` (24 bits),
       ``acs_valid``
     - path metrics, second smallest candidate of each state, decisions
   * - c + 3
     - survivor RAM ``B mod 4``, word ``j``
     - decisions, best state, margin and valid flag of step ``c``
   * - c + 130 - 2j
     - survivor RAM read port
     - decode pointer reads word ``j``
   * - c + 131 - 2j
     - ``read_word``
     - read data register of each RAM
   * - c + 132 - 2j
     - reversal buffer entry
     - ``u[k]``, ``rel[k]`` and valid flag, written in reverse order
   * - c + 133
     - ``dec_sym``, ``dec_rel``, ``dec_valid``
     - final decision, in symbol order

**DET_LATENCY is 133.** The decision of the symbol captured on clk_h edge
``c`` is loaded into ``dec_*`` on edge ``c + 133`` and stays there for one
cycle. The figure is 3 pipeline stages before the survivor write, 128 cycles
of survivor memory (four banks of 32) and 2 cycles of traceback read and
reversal.

The level copy loads ``levels`` only on clk_h edges that are not clk_q edges.
``q_edge`` is ``q_next`` sampled on every clk_h edge, so it is 1 in the cycle
after a clk_q edge and enables the load on the edge that follows. The branch
metrics of the symbol captured on edge ``c`` use the levels set on the last
clk_q edge before ``c`` (``c - 1`` when ``c`` is not a clk_q edge, otherwise
``c - 2``).

Because ``|dq| >= 64`` already saturates the metric at 255, the squarer works
on the 6-bit magnitude only, and the subtraction, magnitude and square fit in
one stage. The ACS stage holds the 10-bit add and three levels of modulo
compare and select. Each tree node also keeps the second smallest candidate,
with its compares in parallel to the minimum's. The best state, the margin
and the survivor write data are formed in the next cycle from ``pm`` and
``second``, off the recursion.

Survivor memory and traceback
-----------------------------

The write pointer starts at bank 0, word 0 on the first edge after reset and
advances every cycle. Bank ``W`` is written into RAM ``W mod 4``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - ``dec[a]`` at ``[3a+2:3a]``, a = 0 to 7
   * - [26:24]
     - ``best``
   * - [34:27]
     - ``margin``
   * - [35]
     - valid flag of the symbol
   * - [45:36]
     - 0

The valid flag occupies the first of the specification's 11 spare bits, so
the flag travels with its step through the RAM.

While word ``i`` of bank ``W`` is written, both read pointers read word
``31 - i``, the merge pointer from RAM ``(W - 1) mod 4`` and the decode
pointer from RAM ``(W - 3) mod 4``, so each RAM has at most one read and one
write a cycle. Each RAM's read data is registered before the pointers use
it. The merge starts from ``best`` of word 31 and ends, after word 0, with
the state at the last symbol of bank ``W - 2``. That state is ``u`` of word
31 when the decode of bank ``W - 2`` starts in the next period. Both pointers
take one 8:1 select a cycle. The merge therefore covers at least 32 steps
before any decoded symbol.

The reversal buffer is written and read at one address each cycle, read
before write. The address counts up for one bank and down for the next, so
each bank comes out in symbol order one period after it was decoded.

Delay line and pairing
----------------------

Each symbol's record is 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - ``y``
   * - [15:8]
     - ``t0``
   * - [23:16]
     - ``t1``
   * - [26:24]
     - ``r``
   * - [30:27]
     - symbol count modulo 16
   * - [31]
     - ``sym_valid``

The last two fields serve only the alignment assertion. A symbol captured on
a clk_q edge is the older symbol of its pair, and the symbol captured on the
next clk_h edge is the newer. Pair ``p`` (a 7-bit count) is stored in RAM
``p[0]``, word ``p[6:1]``, older record in bits [31:0] and newer in [63:32].
One half is written each cycle through the write mask, one edge after
capture. Both RAMs are read together once every four cycles, 66 pairs
behind the write, into their own read registers.

**Pairing rule.** On every clk_h edge ``E`` that is not a clk_q edge the pair
registers load the symbols captured on edges ``E - 135`` (older, a clk_q
edge) and ``E - 134`` (newer). Their decisions were on ``dec_*`` in the
cycles after edges ``E - 2`` and ``E - 1``. The pair registers hold across
the clk_q edge ``E + 1``, where clk_q takes them.

.. list-table::
   :header-rows: 1

   * - port
     - [newer]
     - [older]
   * - ``pair_u``
     - [5:3]
     - [2:0]
   * - ``pair_rel``
     - [9:5]
     - [4:0]
   * - ``pair_y``
     - [15:8]
     - [7:0]
   * - ``pair_t``
     - [31:24] ``t1``, [23:16] ``t0``
     - [15:8] ``t1``, [7:0] ``t0``
   * - ``pair_r``
     - [5:3]
     - [2:0]
   * - ``pair_valid``
     - [1]
     - [0]

``pair_valid`` carries ``dec_valid`` of each symbol, so a pair can be half
valid (the first pair after a reset, or a gap in ``sym_valid``). The
assertion in ``delay_line`` checks, at every pair load, that each record
with a valid decision was captured with ``sym_valid`` high and carries the
count of the symbol captured ``DET_LATENCY`` (newer) or ``DET_LATENCY + 1``
(older) edges earlier.

Reset
-----

Let ``R`` be the first clk_h edge that samples ``rst_n`` high. A clk_h reset
clears the valid flags of every pipeline stage, the path metrics, the
survivor and delay-line pointers, the reversal buffer's valid bits,
``dec_valid`` and ``pair_valid``. Every symbol in flight is lost, which is
the 133 symbols captured before the reset plus those captured while it was
held. The level copy and the RAM contents are not reset.

The symbol captured on ``R`` is also invalid, because no level copy has been
loaded since the reset. The first symbol that can be valid is captured on
``R + 1`` when ``R`` is a clk_q edge and on ``R + 2`` otherwise. The path
metrics start from zero with that symbol, and its decision leaves on edge
``R + 134`` or ``R + 135``. A survivor bank is decoded only when it was
written after the reset, so no stale RAM word is marked valid.

Because all path metrics start equal, the first few decisions after a reset
have small margins, and with noise the first one or two symbols can be
decided wrongly (their previous symbol is unknown to the trellis). From the
ninth symbol on, clean data gives ``rel = 31``.

Verification
------------

The unit testbench ``tests/unit/detector_tb.sv`` (file list
``tests/unit/detector.f``, top ``detector_tb``) drives both units with clk_h
and clk_q made in the bench, nominal levels ``4 (8 A(a) + 4 A(s))`` and
2-tap samples of random symbols, with ``sym_valid`` low for about one
symbol in 16. It runs 4,200 clk_h cycles with a reset released on a clk_q
edge at the start and a second reset of six cycles, released on an edge
that is not a clk_q edge, in mid-traffic. A reference trellis with unbounded
path metrics follows the specification's arithmetic. The bench checks:

* every survivor word against the reference (decisions, tie rule, best state,
  margin, valid flag);
* ``dec_valid`` on every cycle against the valid flag and the reset rule above;
* every valid decision against the transmitted symbol at exactly
  ``DET_LATENCY``, and ``dec_rel`` against the reference;
* ``rel = 31`` on clean data after the first eight symbols;
* every pair against the decisions and records of edges ``E - 135`` and
  ``E - 134``.

Plusargs ``+noisy`` (noise of -5 to +5 in y units), ``+drift`` (each level
changed by -3 to +3 quarter units on every clk_q edge), ``+seed=N``,
``+latency=N`` (the expected latency) and ``+skew`` (the delay line gets
``dec_*`` one cycle late) select the case. The bench prints ``UNIT PASS`` or
``UNIT FAIL``.

.. list-table::
   :header-rows: 1

   * - case
     - survivor words
     - decisions
     - pairs
     - result
   * - ``+seed=1``
     - 4,178
     - 3,683
     - 1,727
     - pass
   * - ``+seed=2 +noisy``
     - 4,178
     - 3,671
     - 1,719
     - pass
   * - ``+seed=3 +drift``
     - 4,178
     - 3,641
     - 1,690
     - pass
   * - ``+seed=4 +noisy +drift``
     - 4,178
     - 3,690
     - 1,741
     - pass
   * - ``+seed=1 +latency=132``
     -
     -
     -
     - fail, 8,589 mismatches
   * - ``+seed=1 +skew``
     -
     -
     -
     - fail, alignment assertion

A tie between equal best path metrics in different halves of the state set
is rare in these runs, so the best-state tie rule is exercised only lightly.
