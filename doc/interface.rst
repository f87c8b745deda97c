Zanzibar-PRML interface
=======================

This document specifies what is seen at the ports and registers of
``zanzibar_prml``. The arithmetic behind the data is given in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - clk_1x
     - in
     - 1
     - west
     -
     - channel clock, 1.0 GHz, root of clk_h and clk_q
   * - adc_data
     - in
     - 8
     - west
     - clk_1x
     - ADC sample, two's complement, one a cycle
   * - div_sync
     - in
     - 1
     - west
     - clk_1x
     - sets the phase of clk_h and clk_q
   * - fmt_data
     - out
     - 16
     - east
     - clk_q
     - two symbols, older in [7:0], each {reliability[4:0], symbol[2:0]}
   * - fmt_valid
     - out
     - 1
     - east
     - clk_q
     - fmt_data holds a pair
   * - fmt_ready
     - in
     - 1
     - east
     - clk_q
     - the formatter takes the pair
   * - rst_n
     - in
     - 1
     - south
     - async
     - reset, asserted low
   * - clk_ring
     - in
     - 1
     - south
     -
     - register ring clock, 50 MHz, asynchronous to clk_1x
   * - ring_in_data, ring_in_valid
     - in
     - 8, 1
     - south
     - clk_ring
     - ring bytes from the previous channel
   * - ring_out_data, ring_out_valid
     - out
     - 8, 1
     - south
     - clk_ring
     - ring bytes to the next channel
   * - clk_scan
     - in
     - 1
     - south
     -
     - scan shift clock, 100 MHz
   * - scan_mode
     - in
     - 1
     - south
     - static
     - 1 in shift mode, 0 in functional mode
   * - scan_en
     - in
     - 1
     - south
     - clk_scan
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - south
     - clk_scan
     - eight scan chains

Clocks and div_sync
-------------------

clk_h and clk_q are gated copies of clk_1x. Each of their pulses is one whole
clk_1x high phase, and every clk_q rising edge is also a clk_h and a clk_1x
rising edge. Their phase is set by div_sync and by nothing else, because the
clock generator is reset by rst_n alone.

``div_sync`` is captured by its port register on every clk_1x edge. A rising
edge of the captured value starts a phase load. With ``k_s`` the clk_1x edge on
which the port register first captures 1, clk_q rises on edge ``k_s + 8`` and
on every fourth edge after it. Between ``k_s + 1`` and ``k_s + 7`` the old
phase gives exactly one clk_q rising edge, on an edge that depends on the
divide counter value right after ``k_s``:

.. list-table::
   :header-rows: 1

   * - counter after k_s
     - last clk_q rise of the old phase
     - clk_1x edges held
   * - 0
     - k_s + 4
     - 0
   * - 1
     - k_s + 4
     - 1
   * - 2
     - k_s + 2
     - 2
   * - 3
     - k_s + 1
     - 3

The counter only holds at even values, so a load stretches one clk_h and one
clk_q cycle and never shortens one. No clk_h period is shorter than 2 ns and
no clk_q period shorter than 4 ns, also across a div_sync. A div_sync that
finds the phase aligned changes nothing. A second rising edge of div_sync
during a load starts a new load from the counter value after its own capture
edge.

``phase_set`` is set on edge ``k_s + 9`` of the first div_sync after rst_n,
one edge after the first clk_q edge of the new phase, and only rst_n clears
it.

In shift mode (scan_mode high) clk_1x, clk_ring and, with scan_en high, clk_h
and clk_q all carry clk_scan, and every domain reset is released.

ADC port
--------

``adc_data`` is captured on every clk_1x edge. Samples taken while the clk_1x
domain is in reset are ignored.

Formatter port
--------------

A pair moves on a rising clk_q edge at which ``fmt_valid`` and ``fmt_ready``
are both high. ``fmt_valid`` stays high until its pair has moved, and
``fmt_data`` does not change while ``fmt_valid`` is high and ``fmt_ready`` is
low. ``fmt_data`` comes straight from a register. ``fmt_valid`` is a register
gated by the clk_q reset, so it is low from the moment rst_n is asserted,
before clk_q has an edge. The formatter's quarter-rate clock has clk_q's phase
because div_sync sets it, so the port carries no clock.

The output FIFO holds 512 pairs. A pair from the detector is written on a
clk_q edge when both of its symbols are valid, the clk_q domain has seen
``phase_set`` and the level tracker has started. Every pair detected before
that is discarded and not counted as dropped, so the port stays idle after
rst_n until the first div_sync, and the FIFO starts empty. The tracker starts
with the pair of clk_q edge 198 after the release of the clk_q reset, the
first pair whose decisions were all made against filled levels. The first
pair after rst_n is therefore written on the second clk_q edge after
``k_s + 8`` or on clk_q edge 198 after the clk_q release, whichever is later.
When the FIFO is empty, a pair written on clk_q edge ``t`` raises
``fmt_valid`` with edge ``t + 3``.

.. list-table::
   :header-rows: 1

   * - case on one clk_q edge
     - outcome
   * - write and a pair moving
     - both happen, the occupancy is unchanged
   * - write, FIFO full, fmt_ready high with a pair offered
     - the pair moves and the new pair is written, nothing is dropped
   * - write, FIFO full, no pair moving
     - the new pair is dropped and FIFO_DROPS counts it
   * - fmt_ready high with fmt_valid low
     - nothing moves

The occupancy counts every pair written and not yet moved, including the
pairs in the read prefetch registers. The channel writes one pair a clk_q
cycle and the port moves at most one, so the FIFO fills only while
``fmt_ready`` is low. It absorbs 508 clk_q cycles of ``fmt_ready`` low in all,
counted from the first div_sync, because four of its 512 places are taken by
pairs on their way to the port (the occupancy counts the prefetch
registers). It drains only while the channel has no output.

Register ring
-------------

Frames
~~~~~~

A frame is five bytes on consecutive clk_ring cycles with ``ring_in_valid``
high, and frames are separated by at least one cycle with ``ring_in_valid``
low. Every byte passes from ``ring_in`` to ``ring_out`` through one register
stage, so a frame leaves one clk_ring cycle after it enters.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0, header
     - [7]
     - 1
   * -
     - [6:5]
     - command: 0 none, 1 write, 2 read, 3 reserved
   * -
     - [4:3]
     - 0, passed unchanged
   * -
     - [2:0]
     - hop count
   * - 1
     - [7:0]
     - register address
   * - 2
     - [7:0]
     - data [15:8]
   * - 3
     - [7:0]
     - data [7:0]
   * - 4, reply
     - [1:0]
     - sent as 0; 0 not taken, 1 done, 2 refused, 3 error
   * -
     - [7:2]
     - 0

A node that receives a header with a hop count of 0 takes the frame. It sets
the hop count to 7, carries out the command, for a read replaces the data
bytes with the register's value, and writes the reply into byte 4. Any other
node decrements the hop count and passes the frame on unchanged. Four
channels therefore need no strap: the frame for the third channel leaves the
SoC with a hop count of 2 and comes back with 7 minus the channels after it.
A byte 0 with bit 7 low is passed unchanged. A frame that ends before byte 3
writes nothing, and bytes after byte 4 pass unchanged. A frame whose first
byte arrives while the ring is still in reset is skipped to its end: none of
its bytes is taken as a header, nothing is written or read, and none of them
is passed on, so ``ring_out_valid`` stays low until ``ring_in_valid`` falls.
The next frame is handled normally.

The reply is ``done`` for a command of 0, ``error`` for a command of 3, for
an address that is not in the register map and for a write to a read-only
register. A refused or failed read returns data 0. A write takes effect on the
clk_ring edge that takes byte 3.

Registers
~~~~~~~~~

Registers are 16 bits wide. Unused bits read 0 and are ignored on writes.
"Domain" is the clock domain that the value serves.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - content
   * - 0x00
     - CTRL
     - rw
     - clk_ring
     - 0x0090
     - [0] soft reset clk_1x, [1] soft reset clk_h, [2] soft reset clk_q,
       [4] loop_en, [5] lms_en, [6] track_en, [7] leak_en
   * - 0x01
     - TRIM
     - rw
     - clk_1x
     - 0x4000
     - [7:0] offset (signed), [15:8] gain (64 is unity)
   * - 0x02
     - TARGET
     - rw
     - clk_1x, clk_q
     - 0x0408
     - [7:0] h0, [15:8] h1
   * - 0x03
     - LOOP
     - rw
     - clk_1x
     - 0x0043
     - [3:0] kp, [7:4] ki
   * - 0x04
     - PHASE_INIT
     - rw
     - clk_1x
     - 0x2000
     - [13:0] loop phase after the clk_1x reset
   * - 0x05
     - ADAPT
     - rw
     - clk_q
     - 0x0E06
     - [3:0] mu, [11:8] leak
   * - 0x10 + i
     - COEF_INIT[i]
     - rw
     - clk_q
     - 256 for i = EQ_TAPS/2, else 0
     - [9:0] initial and held value of tap i (signed), i < EQ_TAPS
   * - 0x3F
     - SNAP
     - rw
     - clk_ring
     - 0
     - write: [0] snapshot clk_1x status, [1] snapshot clk_q status;
       read: [1:0] snapshot done, [5:4] snapshot interrupted,
       [10:8] writes refused to clk_1x, clk_h, clk_q
   * - 0x40
     - SLIPS
     - r
     - clk_1x
     - 0
     - slip count, saturating
   * - 0x41
     - PHASE
     - r
     - clk_1x
     - 0
     - [13:0] loop phase P
   * - 0x42
     - INTEG
     - r
     - clk_1x
     - 0
     - loop integrator I[23:8]
   * - 0x48
     - FIFO_DROPS
     - r
     - clk_q
     - 0
     - pairs dropped at a full FIFO, saturating
   * - 0x49
     - FIFO_HIGH
     - r
     - clk_q
     - 0
     - [9:0] highest FIFO occupancy in pairs, counted with the occupancy
       after each clk_q edge, so never below FIFO_LEVEL of the same snapshot
   * - 0x4A
     - FIFO_LEVEL
     - r
     - clk_q
     - 0
     - [9:0] FIFO occupancy in pairs
   * - 0x50 + i
     - COEF[i]
     - r
     - clk_q
     - 0
     - [9:0] coefficient in use (signed), i < EQ_TAPS
   * - 0x80 + l
     - LEVEL[l]
     - r
     - clk_q
     - 0
     - [9:0] tracked level L[l] (signed), l = 8 s + a

The reset column of the status registers is the value read before the first
snapshot after rst_n.

Start-up
~~~~~~~~

After reset the timing loop and leakage are on (CTRL 0x0090), and level
tracking and LMS are off, so the levels keep their nominal fill. Software
sets ``track_en`` and ``lms_en`` (CTRL 0x00F0) once the loop has locked,
about 6,000 samples after the first div_sync. With both on from the reset, a
start 0.2 to 0.35 symbol away from the lock point left two levels of one row
swapped in the reference model (58 to 157 errors in 6,000 symbols); switched
on after lock, every start phase gave none.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Each of clk_1x and clk_q keeps its own copy of the configuration that it uses.
A write to a register of that domain, and every write to CTRL, flips the
domain's toggle. The domain sees the toggle through a two-flop synchronizer
and then loads its whole copy from the clk_ring registers, which hold still
for far longer than the transfer takes. The copy takes the new value within
four edges of the domain's clock after the write. Each field acts from the
pipeline stage that uses it, so two fields of one write can take effect on
different edges: ``ki`` with ``I[k]`` on ``E_(k+3) + 1``, and ``kp`` and
``loop_en`` with ``P[k+5]`` on ``E_(k+4)``, where ``E_k`` is the sym_en edge
that takes symbol ``k`` (front-end chapter). The coefficient engine's fields
are given in the adaptation chapter. The copies and the toggles are reset by
rst_n alone, never by a soft reset, so a domain comes out of a soft reset with
the configuration that the ring reads back.

Writes to a domain's registers are refused from the frame that sets the
domain's soft reset bit until the domain's release has come back through a
synchronizer, which SNAP[10:8] shows. The clk_q domain also counts as in
reset while the level tracker fills its levels after a release (clk_q edges
1 to 128), because the fill reads TARGET as it goes. After rst_n and after a
clk_q soft reset, clk_q writes and clk_q snapshots are therefore refused
until the end of the fill has come back through the synchronizer, within
600 ns of the clk_q release. TARGET is refused while either clk_1x or
clk_q is refused. CTRL is never refused, so a soft reset can always be
cleared. A refused write changes nothing and flips no toggle.

Status reads
~~~~~~~~~~~~

Status registers (0x40 and up) read held values that a snapshot took. Writing
SNAP with bit 0 or bit 1 set starts a snapshot of clk_1x or clk_q status. A
toggle goes to the domain, the domain captures all its status registers on
one edge into held registers and returns the toggle. The done bit rises when
the toggle has come back. If the domain was in reset when it captured, or if
its soft reset bit or its reset was seen at any time while the toggle was out,
the interrupted bit rises instead of the done bit, and the held values are not
valid. A new snapshot clears both bits of its domain.

.. list-table::
   :header-rows: 1

   * - request
     - outcome
   * - SNAP write naming a domain whose writes are refused
     - refused, nothing starts
   * - SNAP write naming a domain whose snapshot is still out
     - refused
   * - read of a status register while its domain's snapshot is out
     - refused, data 0
   * - read of a status register of the other domain
     - done, the held value

A snapshot comes back within four clk_ring cycles plus three edges of the
domain's clock, which is shorter than one frame.

Resets
------

rst_n
~~~~~

rst_n asserts the reset of every domain at once, asynchronously, and the
resets are released in a fixed order, each through a two-flop synchronizer
on its own clock:

.. list-table::
   :header-rows: 1

   * - reset
     - released
     - after rst_n rises, in the control unit testbench
   * - clock generator
     - second clk_1x edge after rst_n rises
     - 1.3 ns
   * - clk_q domain
     - second clk_q edge after that, clk_q starts four clk_1x edges after the clock generator
     - 9.3 ns
   * - clk_1x domain
     - second clk_1x edge after the clk_q release
     - 11.3 ns
   * - clk_h domain
     - second clk_h edge after the clk_1x release
     - 15.3 ns
   * - clk_ring domain
     - second clk_ring edge after the clk_h release
     - 50.1 ns

The times are those of the control unit testbench (``tests/unit/ctl_tb.sv``)
on the RTL of ``signoff-8``, with clk_1x at 1 ns and clk_ring at 20 ns.

The clk_1x domain is released after the clk_q domain, so the equalizer never
loads coefficients from an unreset clk_q register. rst_n must stay low for at
least two clk_ring periods (40 ns), so that the ring's registers, the soft
reset bits among them, are reset before any domain leaves reset. While rst_n
is low clk_h and clk_q are stopped, and ``fmt_valid`` is low. rst_n also
clears ``phase_set``, the configuration copies, the crossing toggles and the
held status, and the port stays idle until the next div_sync.

Soft resets
~~~~~~~~~~~

Each of clk_1x, clk_h and clk_q has a soft reset bit in CTRL. The bit reaches
its domain through a two-flop synchronizer and holds that domain's reset
alone for as long as it is set. Counted from the clk_ring edge that takes
byte 3 of the CTRL write, the domain's registers take the reset, or the
release when the write clears the bit, on the third edge of the domain's
clock after that ring edge, or on the fourth when that ring edge falls in
the synchronizer's setup window. For clk_q, ``fmt_valid`` falls right after
the second edge. No soft reset stops clk_h or clk_q or moves their phase, and
none touches the configuration copies, the crossing toggles or the
held status.

.. list-table::
   :header-rows: 1

   * - soft reset
     - in the domain
     - effect on the other domains
     - accepts again
   * - clk_1x
     - front end and timing recovery restart with the loop phase at
       PHASE_INIT, the integrator and the slip count at 0, and ADC samples
       are ignored
     - no valid symbol reaches the detector during the reset, so the symbols
       of that time are lost and the FIFO drains without new pairs. The
       levels and coefficients go on.
     - ADC samples from the first clk_1x edge after the release
   * - clk_h
     - detector and delay line restart with all path metrics at 0
     - no valid pair reaches clk_q until the detector's pipeline has filled
       again, so the symbols in it are lost. The FIFO is not flushed and
       drains. The levels hold because no pair arrives.
     - symbols from clk_1x from the first clk_h edge after the release
   * - clk_q
     - level tracker, coefficient engine and output cleared, FIFO flushed,
       FIFO_DROPS, FIFO_HIGH and FIFO_LEVEL cleared, fmt_valid low
     - the pairs in the FIFO and those arriving during the reset are lost.
       After the release the tracker fills every level with its nominal value
       from the current configuration (128 clk_q cycles), the coefficients
       restart from COEF_INIT and reach the equalizer on the next load.
     - pairs from clk_q edge 198 after the release, when the tracker takes its
       first pair, offered on the port three edges later; clk_q writes and
       snapshots once the fill has ended (clk_q edge 128) and that has come
       back to the ring

Every soft reset also refuses ring writes to its domain, as given under
Configuration transfer. The ring itself and its frames are never reset by a
soft reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a register of a domain in reset or with its soft reset set
     - refused, the register keeps its value
   * - ring write to CTRL during any reset of clk_1x, clk_h or clk_q
     - done
   * - snapshot out while its domain enters reset
     - ends with the interrupted bit, done stays low
   * - frame in flight when rst_n is asserted
     - lost, ring_out_valid is low until the clk_ring release
   * - frame whose byte 0 arrives before the clk_ring release and whose
       other bytes arrive after it
     - skipped to its end, nothing written or passed on
   * - ring write to TARGET or another clk_q register, or a clk_q snapshot,
       during the level fill after rst_n or a clk_q reset
     - refused
   * - div_sync while a load is in progress
     - a new load from the counter value after its own capture edge
   * - FIFO write and a pair moving on one clk_q edge, FIFO full with
       fmt_ready high
     - see the table under Formatter port

Earlier releases
----------------

This document describes the RTL of release 5.0. Release 5.0 clocks the read
and write port of every register file through a clock gate of its own,
enabled on the cycles on which that port reads or writes, to lower the
block's power (``specification.rst``, Register-file clocks). No port,
register, cycle or latency changed, and the data at every port are those of
releases 2.0 to 4.0, whose RTL has no such gates. Release 1.2 made the
changes of release 2.0 in metal on release 1.1's base layers and behaves the
same at the ports. Release 1.1 differs in four places
(``design_review.rst``):

* It accepts clk_q writes and snapshots as soon as the clk_q reset is
  released, so a TARGET write during the fill leaves levels from two targets
  (F1).
* It offers pairs from the second clk_q edge after a clk_q release, before
  the tracker has started (F2).
* It parses a frame whose byte 0 arrived during the ring reset from its
  second byte (F3).
* Its FIFO_HIGH lags the occupancy by one edge, so it can read one below
  FIFO_LEVEL (F4).

Release 1.1's FIFO also absorbs 508 clk_q cycles of ``fmt_ready`` low, and
only its interface document gave 512 (F5).
