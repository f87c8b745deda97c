Zanzibar-PRML interface
=======================

This document specifies what is seen at the ports and registers of
``zanzibar_prml``. The arithmetic behind the data is in ``specification.rst``.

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

Formatter port
--------------

A pair moves on a rising clk_q edge at which ``fmt_valid`` and ``fmt_ready``
are both high. ``fmt_valid`` stays high until its pair has moved, and
``fmt_data`` does not change while ``fmt_valid`` is high and ``fmt_ready`` is
low. The formatter's quarter-rate clock has clk_q's phase because div_sync sets
it, so the port carries no clock. After rst_n the port is idle (``fmt_valid``
low) until the first div_sync has aligned clk_q, and every pair detected before
that is discarded, so the FIFO starts empty.

The channel writes one pair a clk_q cycle and the port moves at most one, so
the FIFO (512 pairs) fills only while ``fmt_ready`` is low. It absorbs 512
clk_q cycles of ``fmt_ready`` low in all, counted from the first div_sync. A
pair that finds the FIFO full is dropped and counted in ``FIFO_DROPS``.

ADC port and div_sync
---------------------

``adc_data`` is captured on every clk_1x edge. ``div_sync`` is captured by its
port register on clk_1x edge ``k_s``; the first rising edge of clk_q after it
is clk_1x edge ``k_s + 8`` (``specification.rst``, divide counter). Samples
taken while the clk_1x domain is in reset are ignored.

Register ring
-------------

Frames
~~~~~~

A frame is four bytes on consecutive clk_ring cycles with ``ring_in_valid``
high, and frames are separated by at least one cycle with ``ring_in_valid``
low. Every byte passes from ``ring_in`` to ``ring_out`` through one register
stage.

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
     - command: 0 none, 1 write, 2 read
   * -
     - [4:3]
     - reply: 0 not taken, 1 done, 2 refused, 3 error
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

A node that receives a header with a hop count of 0 takes the frame: it
carries out the command, writes the reply, sets the hop count to 7 and, for a
read, replaces the data bytes with the register's value. Any other node
decrements the hop count and passes the frame on unchanged. Four channels
therefore need no strap: the frame for the third channel leaves the SoC with a
hop count of 2.

Registers
~~~~~~~~~

Registers are 16 bits wide; unused bits read 0. "Domain" is the clock domain
that the value serves.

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
     - 0x0070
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
     - 0x00C8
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
     - 0x0A06
     - [3:0] mu, [11:8] leak
   * - 0x10 + i
     - COEF_INIT[i]
     - rw
     - clk_q
     - 256 for i = M, else 0
     - [9:0] initial and held value of tap i (signed), i < EQ_TAPS
   * - 0x3F
     - SNAP
     - rw
     - clk_ring
     - 0
     - write: [0] snapshot clk_1x status, [1] snapshot clk_q status;
       read: [1:0] snapshot done, [5:4] snapshot interrupted by a reset,
       [10:8] domain in reset (clk_1x, clk_h, clk_q)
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
     - 
     - [13:0] loop phase P
   * - 0x42
     - INTEG
     - r
     - clk_1x
     - 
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
     - [9:0] highest FIFO occupancy in pairs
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
     -
     - [9:0] coefficient in use, i < EQ_TAPS
   * - 0x80 + l
     - LEVEL[l]
     - r
     - clk_q
     -
     - [9:0] tracked level L[l], l = 8 s + a

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write lands in the clk_ring register and flips that domain's toggle; the
domain sees the toggle through a two-flop synchronizer and loads its whole
copy of the configuration from the held clk_ring registers. The copies and
the toggles are reset by rst_n alone, never by a soft reset.

Status reads
~~~~~~~~~~~~

Status registers (0x40 and up) read a snapshot. Writing SNAP starts a
snapshot handshake with each named domain: a toggle goes to the domain, the
domain captures all its status into held registers and returns the toggle.
SNAP's done bit rises when the toggle has returned. If the domain enters
reset before the toggle has returned, the snapshot ends with its interrupted
bit set instead, and the held values are not marked valid.

Resets
------

(Filled in with each domain's solo reset and the effect on the others.)
