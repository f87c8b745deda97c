Release 5.1, resets and configuration writes
============================================

Release 5.1 mends three RTL defects that release 5.0 carried and adds the
check that holds the SLVT share to its 35% target. ``ring_out_valid`` now
falls as soon as rst_n is asserted, every trimmed sample takes one TRIM value,
and the slicer takes every threshold and ``q`` of a symbol from one TARGET
value (``81072ef``). The SLVT share fails the final stage and ``make
vt-share`` past 35% (``b14d13b``). No port, data-path latency, memory size
or limit changed, and a TRIM or TARGET write now reaches the trim and the
slicer one clk_1x edge after the copy loads it. Both outlines were laid out anew with the flow's stages (run
``layout-51``) and signed off with the record (``signoff-51``).

rtl-51
------

``ring_node`` registered ``out_valid`` with a synchronous reset, while the
ring reset falls at once through the reset synchronizers' asynchronous clear.
With rst_n asserted 5 ns after the clk_ring edge that put byte 3 of a passing
write frame on ``ring_out``, ``ring_out_valid`` stayed high until the next
ring edge, so the next channel could take byte 3 of a lost frame and write.
The registered valid is now gated by the ring reset, as ``fmt_valid`` is by
the clk_q reset. ``trim`` multiplied the sample by the configuration's gain
directly but took ``offset * gain`` from a register, and ``dfe_slicer`` took
``h1``, ``2 h0`` and ``4 h0`` from the configuration but ``3 h1``, ``5 h1``,
``7 h1`` and ``6 h0`` from registers, with ``q`` formed one edge later from
the configuration as it was then. Each now registers the plain values beside
their products on one edge, and the slicer keeps the ``h0`` and ``h1`` of
each decision to form ``q``.

The unit benches gained a test for each (``make unit``). ``ctl_tb`` checks
``ring_out_valid`` at power-up before the first ring edge and after rst_n
falls in a hop-1 write frame. ``frontend_tb`` runs a trim and a slicer of
its own with TRIM and TARGET changed every 3 to 8 edges and requires every
result to come from one value:

.. list-table::
   :header-rows: 1

   * - bench
     - RTL of ``a92266b``
     - RTL of ``81072ef``
   * - ``ctl``
     - UNIT FAIL, 4 errors (power-up; 0.1, 10 and 15 ns after rst_n)
     - UNIT PASS
   * - ``frontend``
     - UNIT FAIL, 190 mixed samples and 121 mixed symbols in 246 TRIM and
       287 TARGET changes
     - UNIT PASS

``make function`` (bench 17 of 17, mutants 2 of 2), ``make random-init``
(seeds 1 to 8) and ``make equiv-rtl`` passed on the new RTL.

softq-51
--------

soft_q was run with seeds 1, 2 and 3 in the sign-off's mutant build with no
mutant on (``--only mutants``, then the build's bench binary with the
check's own soft_q command, ``+signoff_mutant=150`` and ``+seed=N``). It
passes with all three seeds on the RTL of ``81072ef`` and of ``a92266b`` and
``e0fc590``. At ``3b1d27b``, before the coefficient-engine fix ``5e8b81b``,
seeds 2 and 3 fail in both the mutant build and the plain Verilator build::

   BENCH FAIL soft_q: after the soft reset: 1 symbol errors, at most 0 allowed (t=26582.000 ns)

So the recorded failure is the one that ``5e8b81b`` removed, and nothing is
listed in ``signoff/pending`` for it.

layout-51
---------

Synthesis of the new RTL gives 44,781 cells by sign-off's count (45,354
before), with 8,831 registers. Its own estimate misses the 0.9 ns clock by 195 ps against 66 ps
before, the worst path now being the phase detector's product
``y_cur * q_prev``, and it then trades the spare time of the other paths for
area. The layout's repair closes it: both outlines were laid out from the
one netlist with the flow's stages unchanged, and no stage was rerun by hand.

.. list-table:: the routed layouts, stage reports at 0.9 ns and sign-off
   :header-rows: 1

   * - figure
     - block, 5.0
     - block, 5.1
     - derivative, 5.0
     - derivative, 5.1
   * - setup at SS, 0.9 ns, func (sign-off)
     - +19.9 ps
     - +19.9 ps
     - +25.7 ps
     - +31.1 ps
   * - hold at FF, func / shift (sign-off)
     - +9.5 / +9.5 ps
     - +9.1 / +9.1 ps
     - +9.4 / +9.4 ps
     - +2.5 / +9.7 ps
   * - placed cells
     - 50,529
     - 50,646
     - 50,326
     - 50,566
   * - SLVT share (final stage)
     - 13.0%
     - 15.6% (7,899 of 50,655)
     - 11.3%
     - 14.7% (7,453 of 50,575)
   * - wire length
     - 313,630 um
     - 310,155 um
     - 311,178 um
     - 308,775 um

The derivative's worst hold path at FF is the ADC input ``adc_data[1]`` to
``u_frontend.u_trim.adc_q[1]`` through one hold buffer, +2.6 ps with the
10 ps hold uncertainty (``make OUTLINE=ns hold-path HOLD_MODE=func
HOLD_CORNER=FF``, given ``HOLD_SPEF=build/flow_ns/views/zanzibar_prml_ns_FF.spef``
because the target's default names the block's views). The clock plan is
met at SS and FF on both outlines with the 18 register-file pins, which lie
-5.3 to +10.9 ps from their domain's mean on the block and -11.9 to
+12.9 ps on the derivative at SS.

vt-51
-----

The stage reports printed a line above 35% and went on. The final stage now
fails past 35%, and ``make vt-share`` (``scripts/vt_share.py``) reads the
final DEF that is handed off, fill and taps aside, and runs in ``make
signoff`` on both outlines. On a copy of the block's DEF with every other
RVT or LVT component swapped to its SLVT twin
(``tests/faults/raise_slvt.py``)::

   vt_share: FAIL 29272 SLVT of 50655 instances, 57.8% against 35%

The two new faults ``slvt_share`` and ``ns_slvt_share`` plant the same swap
in every sign-off run of the 1.0 ns configurations, and both were caught
(faults 12 of 12 and 15 of 15 in ``signoff-51``).

equiv-51 and rfclk-51
---------------------

``make equiv-layout`` and ``make OUTLINE=ns equiv-layout`` proved the placed
netlists against the synthesized one (exit 0). ``make equiv-gate-case``
gave the same result as before (undecided as synthesized, proved with the
test mux folded), so ``plan:equiv_test_mux`` stands. ``make rf-clocks``
passed on the RTL and the routed block and ``make OUTLINE=ns rf-clocks
RF_CLOCKS_RUNS=netlist`` on the routed derivative, all 18 pins found, with
the duties of release 5.0.

signoff-51
----------

``make signoff SIGNOFF_ARGS=--record`` at ``731c51b`` on the layouts of
``layout-51`` (block GDS ``ebf489d13400``, derivative ``e25b4bf966e9``) took
102 min 52 s and ended on ``signoff: every outline and check passed``
(``release-5.1/signoff-51.txt``). ``runs/signoff.csv`` was renewed from it
in ``f8a34c9``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - power_mw
     - setup SS, func
     - hold FF
     - IR drop
   * - ``zanzibar_prml``
     - SIGNOFF PASS, 29 checks, faults 12 of 12
     - 32.846 (at most 34.39)
     - +116.9 ps
     - +9.1 ps
     - 0.95%
   * - ``zanzibar_prml_fast``
     - SIGNOFF PASS, 28 checks
     - 36.355 (at most 38.07)
     - +19.9 ps
     - +9.1 ps
     - 1.05%
   * - ``zanzibar_prml_ns``
     - SIGNOFF PASS, 29 checks, faults 15 of 15
     - 32.711 (at most 34.39)
     - +128.1 ps
     - +2.5 ps
     - 1.01%
   * - ``zanzibar_prml_ns_fast``
     - SIGNOFF PASS, 28 checks
     - 36.205 (at most 38.07)
     - +31.1 ps
     - +2.5 ps
     - 1.12%

The standard cells draw 10.34 mW at 1.0 ns on the block (clock network
2.16, registers 4.05, combinational 4.13) against 10.24 mW in release 5.0,
and 10.20 mW on the derivative. The register files' Liberty power and the
stated figures are unchanged (``make power-split``, ``release-5.1/power/``).
In the steady window (samples 8,000 to 40,000, ``make power-window``) the
block draws 34.552 mW at 1.0 ns and 38.335 mW at 0.9 ns, and the derivative
34.408 and 38.176 mW. The whole workload in the same runs lies within 0.3%
of sign-off's figure on each (for example 32.959 against 32.846 mW). The formatter's ready input keeps +985.7 ps at the
block's port and +1,156.2 ps at the derivative's (SS, 1.0 ns). The same six
mutants survive.

drc-51
------

Six seeded draws of each outline (``signoff run <config> --only drc --seed
N``, N = 1 to 6, 6 to 8 min each at 4 threads) passed, every one clean. With
the default draw of ``signoff-51`` they checked 141 of the 200 windows of
each outline. ``make drc-rest`` ran the kit's deck on the other 59 of each,
learning the rules that sign-off does not judge from the seven passing draws
of that outline, and passed on both with 0 markers of judged rules (8 min 17 s
and 9 min 0 s at 4 threads):

.. list-table::
   :header-rows: 1

   * - outline
     - windows in draws
     - windows by ``drc-rest``
     - stock rules learned
     - judged markers
   * - block
     - 141
     - 59
     - 16 (GATE.ACTIVE.S.4 among them)
     - 0
   * - derivative
     - 141
     - 59
     - 17 (GATE.S.1 and GATE.ACTIVE.S.4 among them)
     - 0

So every window of both outlines is clean (``release-5.1/drc_rest_block.rst``,
``drc_rest_ns.rst``). No window of the new block shows a GATE.S.1 marker, in
the draws or in the deck run. The derivative's draws showed 11 GATE.S.1 and
18 GATE.ACTIVE.S.4 markers, which sign-off passes, and its deck run 2
GATE.ACTIVE.S.4 markers in the rest.

signoff-52
----------

Release 5.1 is commit ``f8a34c9``. ``make signoff SIGNOFF_ARGS=--release``
in a fresh clone of it with an empty build took 117 min 29 s, with CI
(``ci-52``) running beside it for its first 19 minutes, and ended on
``signoff: every outline and check passed`` (``release-5.1/signoff-52.txt``).
It synthesized and laid out both outlines again, and both GDS came out byte
for byte equal to ``layout-51``'s (``ebf489d13400``, ``e25b4bf966e9``).
Every configuration passed as a release run, with nothing open and the
record check comparing 17 figures with ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS zanzibar_prml: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS zanzibar_prml_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zanzibar_prml_ns: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS zanzibar_prml_ns_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal ``signoff-51``'s, and faults passed 12 of 12 and 15 of 15.

Not run
-------

- ``make hold-path`` on the block.
- ``make power-window`` and the power split were not repeated in the
  release run's build, whose figures equal ``signoff-51``'s.
- None of the standard-cell power candidates of release 5.0 was changed.
