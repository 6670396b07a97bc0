.. ===========================================================================
.. interface.rst    MLB ports, registers and ordering rules
.. ===========================================================================

=====================================
MLB interface and register reference
=====================================

1 Ports
=======

The block has one level, ``mlb``, with the parameter ``SESSIONS`` (32 to 64).
Every output is driven from a register. Every input is sampled by a register
of its own clock, except the three asynchronous resets. The ports are listed
below.

======================= ===== ===== ========= ==========================================================
Port                    Dir   Width Clock     Meaning
======================= ===== ===== ========= ==========================================================
``core_clk``            in    1               1.125 GHz datapath clock
``cfg_clk``             in    1               562.5 MHz, ``core_clk`` divided by 2, rising edges aligned
``tod_clk``             in    1               312.5 MHz, asynchronous
``core_rst_n``          in    1     async     core domain reset, active low
``cfg_rst_n``           in    1     async     configuration domain reset, active low
``tod_rst_n``           in    1     async     time-of-day domain reset, active low
``mir_tvalid``          in    1     core_clk  intake beat valid
``mir_tready``          out   1     core_clk  intake beat accepted when high with ``mir_tvalid``
``mir_tdata``           in    512   core_clk  byte 0 in bits 7:0
``mir_tkeep``           in    64    core_clk  byte enables; all ones except on the last beat
``mir_tlast``           in    1     core_clk  last beat of a copy
``mir_tuser``           in    33    core_clk  first beat only: [5:0] session, [13:6] source port,
                                              [16:14] class, [32:17] original length in bytes
``lb_tvalid``           out   1     core_clk  one beat, in the 4 cycles after a grant
``lb_tdata``            out   512   core_clk  stamped and truncated copy, byte 0 in bits 7:0
``lb_tkeep``            out   64    core_clk  all ones except on the last beat, contiguous from byte 0
``lb_tlast``            out   1     core_clk  last beat of a copy
``lb_tuser``            out   9     core_clk  [5:0] session, [8:6] class, valid on every beat
``lb_slot_req``         out   1     core_clk  each cycle high requests one slot
``lb_slot_grant``       in    1     core_clk  grants one slot against an earlier request
``lb_fp_demand``        in    1     core_clk  front-panel traffic wants the shared slots
``axil_awvalid``        in    1     cfg_clk   AXI4-Lite write address
``axil_awready``        out   1     cfg_clk
``axil_awaddr``         in    16    cfg_clk   byte address, bits 1:0 ignored
``axil_wvalid``         in    1     cfg_clk   AXI4-Lite write data
``axil_wready``         out   1     cfg_clk
``axil_wdata``          in    32    cfg_clk
``axil_wstrb``          in    4     cfg_clk   byte strobes
``axil_bvalid``         out   1     cfg_clk   AXI4-Lite write response
``axil_bready``         in    1     cfg_clk
``axil_bresp``          out   2     cfg_clk
``axil_arvalid``        in    1     cfg_clk   AXI4-Lite read address
``axil_arready``        out   1     cfg_clk
``axil_araddr``         in    16    cfg_clk
``axil_rvalid``         out   1     cfg_clk   AXI4-Lite read data
``axil_rready``         in    1     cfg_clk
``axil_rdata``          out   32    cfg_clk
``axil_rresp``          out   2     cfg_clk
``tod_load_valid``      in    1     tod_clk   time load request
``tod_load_ready``      out   1     tod_clk   time load accepted when high with ``tod_load_valid``
``tod_load_time``       in    64    tod_clk   time in ns
``scan_en``             in    1     all       scan shift enable, 0 in functional mode
``scan_in``             in    16    per chain scan chain inputs
``scan_out``            out   16    per chain scan chain outputs, low until the chains are stitched
======================= ===== ===== ========= ==========================================================

2 Mirror intake
===============

2.1 Copies
----------

A copy is a run of beats on ``mir_`` ending with ``mir_tlast``. The first
accepted beat after a reset, and the first accepted beat after a beat with
``mir_tlast``, is a first beat, and ``mir_tuser`` is sampled only there.
``mir_tready`` is registered, so it can fall one cycle after the block
decides to stall. The traffic manager must hold a beat until it is
accepted.

Bytes whose ``mir_tkeep`` bit is low are taken as zero. The class of a copy
is the one in ``mir_tuser[16:14]``; it sets the admission threshold, the drop
counter, the queue, the token bucket and ``lb_tuser``. The session
configuration holds no class.

2.2 Length, truncation and the stamp
------------------------------------

The copy length is fixed on the first beat as shown below, in bytes.

=================== =========================================================
Quantity            Value
=================== =========================================================
kept payload P      min(original length, snap length of the session)
copy length L       P + 16
cells needed        ceil(L / 64), 1 to 65
expected beats E    max(1, ceil(original length / 64))
=================== =========================================================

The output copy is the 16-byte stamp followed by the first P payload bytes,
so output byte 16 + i is input byte i. The stamp is laid out as follows,
little-endian in each field.

========== ======== ==================================================
Bytes      Bits     Field
========== ======== ==================================================
0 to 7     63:0     time of day in ns, sampled when the first beat
                    leaves the intake's input register
8 to 9     79:64    original length, from ``mir_tuser[32:17]``
10         87:80    session, zero-extended to 8 bits
11         95:88    source port, from ``mir_tuser[13:6]``
12 to 15   127:96   sequence number of the session
========== ======== ==================================================

Input beats after beat E are discarded. If ``mir_tlast`` comes on a beat
before beat E, the intake lowers ``mir_tready`` and pads the copy with zero
bytes to its length L. In both cases, and when ``mir_tlast`` is missing on
beat E, the copy has a length error. A late ``mir_tlast``
still ends the copy on the port, so the next beat is a first beat. Bytes of
the last output beat past L are zero, with ``lb_tkeep`` low.

A copy that needs more output beats than the input beats that it keeps
(L mod 64 from 1 to 16 with a payload, or padding) costs the intake one
cycle of ``mir_tready`` low per extra beat. This holds for dropped and
disabled copies too, because the intake decides it before admission.

A copy with a length error counts once in ``LENGTH_ERRORS`` when
admission admitted it. A discarded copy counts in exactly one counter:
``DROPS[c]`` when its session is enabled and admission drops it
(Section 2.3), ``DISABLED_DROPS`` when its session is disabled. The
session's state and sequence number are read in the cycle in which the
copy's first beat leaves the intake's input register, when the stamp's
time is sampled, and admission uses the threshold in force one cycle
later. That can be many cycles after the beat is accepted on ``mir_``,
while the intake pads the copy before or adds that copy's extra output
beat. A change of ``SESSION_CFG`` or of a threshold after these cycles
does not move the copy's count. Earlier releases counted differently:

=========== ===================================================================
Release     Copies with a length error counted in ``LENGTH_ERRORS``
=========== ===================================================================
1.0         every copy, whatever its session
1.1, 1.2    every copy of an enabled session, admitted or dropped
1.3 to 1.6  every admitted copy (its session is then enabled)
=========== ===================================================================

Software tells the releases apart by ``PARAMS`` (Section 5.2): 1.2 and 1.3
share the ``ID`` value and the compact outline, and differ in
``PARAMS[15:8]``. Releases 1.4 to 1.6 count as release 1.3 does and read
1 in ``PARAMS[15:8]`` too.

2.3 Sessions, sequence numbers and admission
--------------------------------------------

A session is enabled by its ``SESSION_CFG`` register. Session numbers at or
above ``SESSIONS`` are never enabled. A copy for a disabled session is
discarded, gets no sequence number and counts in ``DISABLED_DROPS``.

Every copy of an enabled session takes the session's next 32-bit sequence
number, which wraps. The first copy of a session after a core reset takes
number 0. The number is assigned before admission, so a dropped copy
leaves a gap.

Admission is decided once for each copy, at the time given in Section
2.2. With occupancy O (cells reserved by copies in the buffer or being
written) and the class threshold T, a copy of class c needing N cells is
admitted when O + N <= min(T[c], D), where D is the number of cells that
carry data. A dropped copy is consumed at full
rate, discarded and counted in ``DROPS[c]``. With the reset thresholds the
lowest class, class 0, is dropped first. Eight cells are always held as
the empty tails of the class queues, so the buffer's depth sets D as
listed below. Software reads the depth in ``PARAMS[7]`` (Section 5.2).

============ ============= ====== ========================== ==========================
Release      ``PARAMS[7]`` Cells  Cells that carry data, D   Reset threshold of class c
============ ============= ====== ========================== ==========================
1.0 to 1.5   0             128    120                        64 + 8c
1.6          1             256    248                        128 + 16c
============ ============= ====== ========================== ==========================

3 Loopback output
=================

3.1 Queue order and scheduling
------------------------------

Copies of one class leave in the order in which they were admitted. A copy
leaves as consecutive beats on ``lb_``, and classes are switched only
between copies.

The scheduler picks among classes that hold a whole first cell, are
eligible by their token bucket and have round-robin credit. Each class has
a credit of ``CLASS_WEIGHT`` copies per round; a weight of 0 counts as 1.
A class is eligible when it holds a whole first cell and its bucket allows
it. Credits are reloaded from the weights only when some class is eligible
and none of the eligible classes has credit, so an idle buffer keeps them.
A new weight takes effect at the reload. Among eligible classes with
credit the pick goes round robin from the class after the last one
picked. The next copy is picked while the current one is read, and a
class that becomes eligible later does not replace that pick.

A class's token bucket is on when its bit in ``BUCKET_ENABLE`` is set. The
bucket is a signed count of bytes. Each cycle it gains ``rate / 256``
bytes, capped at the burst, and a copy of the class is eligible only while
the bucket is at or above zero. The copy length L is taken from the bucket
three cycles after the copy is picked, when its link entry has been read.
Until then each pick of the class that is not yet charged reserves 4,111
bytes, the longest copy, so a further copy of the class is eligible only
while the bucket less those reservations is at or above zero. The bucket
can go negative by at most one copy. A class whose bucket is off is always
eligible, and its bucket is held at the burst. Buckets are zero after a
core reset.

3.2 Slot requests and grants
----------------------------

The block raises ``lb_slot_req`` for one cycle for each beat that is
already committed to its read pipeline or output skid, so that every grant
finds a beat. The port scheduler answers each request with one
``lb_slot_grant`` 1 to 3 cycles later, counted from the cycle in which
``lb_slot_req`` is high to the cycle in which ``lb_slot_grant`` is high.
Each grant puts the oldest waiting beat on ``lb_`` within 4 cycles of the
grant, and no beat leaves without a grant. The skid holds 6 beats, which
keeps one beat per cycle at a grant latency of 3.

The block counts its outstanding requests. A grant that arrives with none
outstanding is ignored and counted in ``STRAY_GRANTS``.

While ``lb_fp_demand`` is high the block requests a slot only while its
reserved-rate bucket holds at least one beat of credit, and each such
request takes one beat from it. The bucket gains ``RESERVED_RATE.rate /
256`` beats each cycle, capped at ``RESERVED_RATE.burst`` beats. If the
burst is written to 0 before a request's beat is taken, that take is
dropped and the bucket stays at zero. While ``lb_fp_demand`` is low
requests need no credit and take none.

3.3 Statistics
--------------

A copy is counted in its session's statistics when its first cell is read
from the buffer: the packet count gains 1 and the byte count gains L. The
29-bit packet count and the 35-bit byte count wrap.

4 Time of day
=============

The block keeps a 64-bit time in ns with a 24-bit fraction. It advances by
one ``core_clk`` period each cycle and wraps: 14,913,081 / 2^24 ns
(0.888889 ns) in releases 1.0 to 1.3, and 13,421,773 / 2^24 ns (0.8 ns) in
releases 1.4 to 1.6, which run at 1.25 GHz.

A load is one transfer on ``tod_load_``. The value is held in the
``tod_clk`` domain and handed to ``core_clk`` by a four-phase request and
acknowledge handshake with two-flop synchronizers on both sides.
``tod_load_ready`` stays low from the accepted transfer until the handshake
has returned to idle, about 4 ``tod_clk`` and 4 ``core_clk`` cycles. The
loaded value replaces the time, with a zero fraction, some cycles after the
transfer. The value is not corrected for that delay.

5 Control registers
===================

5.1 Access rules
----------------

Every register is 32 bits wide, at a word address. ``axil_wstrb`` is
honoured on the writable fields. Each read and write is answered once,
with the responses below and within the longest times listed, which hold
on every release. A time is counted in ``cfg_clk`` cycles from the cycle
of the address handshake, for a write the later of its address and data
handshakes, to the first cycle of ``axil_rvalid`` or ``axil_bvalid``.

================== ========== ============================ =====================
Access             Response   Effect                       Longest time, cycles
================== ========== ============================ =====================
cfg-side register  OKAY (0)   as the register says         read 4, write 2
core-side register OKAY (0)   as the register says         read 4
statistics entry   OKAY (0)   as the register says         read 40
write to read-only SLVERR (2) nothing written              2
unmapped address   DECERR (3) read data 0, nothing written read 4, write 2
core side, lost    SLVERR (2) read data 0: see Section 6.2 that of the read
================== ========== ============================ =====================

A cfg-side read takes 3 cycles, or 4 when a write takes effect in the
cycle after its handshake, and a high word answered from the hold
register is timed as one. A statistics read takes 7 cycles with no update
in its way. After the wait of 64 ``core_clk`` cycles and the stall
(Section 5.2) it enters the pipeline three cycles after the stall and is
answered 40 cycles after its handshake. The first core-side read after a
configuration reset can take up to 23 cycles more, while the core half
finishes a statistics read that the reset abandoned.

The slave takes one read and one write at a time. A read and a write
arriving in the same cycle are both accepted, and the write takes effect
first, so the read returns the written value.

Registers wider than 32 bits are read as a low and a high word. Reading
the low word captures the upper bits of that register in a hold register,
and reading the high word of the same register next returns the captured
bits, so the pair is one atomic value. A high word read with no low word
read of the same register just before it returns the live upper bits.

5.2 Register map
----------------

The configuration registers (cfg side) are held in ``cfg_clk`` flops and
reset by ``cfg_rst_n``. The counters and the time (core side) are held in
the ``core_clk`` domain. Offsets are byte addresses. Bits that a row does
not list read 0, and a write to them is ignored. Fields of ``PARAMS``
were added over the releases, and each reads 0 on the releases before
it, so ``PARAMS`` reads as listed below on each release (with
``SESSIONS`` at 64).

============ ========== ================ ================= ================= ==============
Release      ``[6:0]``  ``[7]`` depth    ``[15:8]`` metal  ``[31:16]`` core  Full read
             sessions                    revision          period in ps
============ ========== ================ ================= ================= ==============
1.0 to 1.2   64         0 (128 cells)    0                 0                 0x00000040
1.3          64         0 (128 cells)    1                 0                 0x00000140
1.4, 1.5     64         0 (128 cells)    1                 800               0x03200140
1.6          64         1 (256 cells)    1                 800               0x032001C0
============ ========== ================ ================= ================= ==============

The rates of ``CLASS_RATE`` and ``RESERVED_RATE`` are counted in
``core_clk`` cycles, so one setting gives 11.1% more bandwidth on releases
1.4 to 1.6 (0.8 ns) than on releases 1.0 to 1.3 (0.8889 ns). Software
that reads a non-zero core period in ``PARAMS[31:16]`` scales the rates by
it.

``CLASS_THRESH`` and ``OCCUPANCY`` are one bit wider on release 1.6,
whose buffer holds 256 cells (Section 2.3). On releases 1.0 to 1.5 bit 7
of ``CLASS_THRESH`` is not stored, so a write of 200 keeps 72, which
reads back and acts as the threshold. Software that serves every
release reads ``PARAMS[7]`` before it writes a threshold above 127.

=============== ============== ==== ===== ==========================================================
Offset          Name           Side Acc   Fields (reset value)
=============== ============== ==== ===== ==========================================================
0x0000          ID             cfg  RO    0x4D4C4231 ('MLB1')
0x0004          PARAMS         cfg  RO    [6:0] SESSIONS, [7] depth, [15:8] metal revision,
                                          [31:16] core period in ps, by release as listed above
0x0008          STATUS         cfg  RO    [0] core running (not in reset or clearing)
0x0010 + 4c     CLASS_THRESH c cfg  RW    releases 1.0 to 1.5: [6:0] threshold in cells, 121 to
                                          127 act as 120 (64 + 8c); release 1.6: [7:0] threshold
                                          in cells, 249 to 255 act as 248 (128 + 16c)
0x0030 + 4c     CLASS_WEIGHT c cfg  RW    [7:0] copies per round (1)
0x0050 + 4c     CLASS_RATE c   cfg  RW    [15:0] rate in 1/256 byte per cycle (0),
                                          [31:16] burst in bytes (0)
0x0070          BUCKET_ENABLE  cfg  RW    [7:0] token bucket on, a bit per class (0)
0x0074          RESERVED_RATE  cfg  RW    [8:0] rate in 1/256 beat per cycle (64),
                                          [23:16] burst in beats (8)
0x0100 + 4s     SESSION_CFG s  cfg  RW    [0] enable (0), [27:16] snap length in bytes (0);
                                          s below SESSIONS, else unmapped
0x0200 + 8c     DROPS c        core RO    48-bit drop count of class c: low word, then [15:0] at +4
0x0240          LENGTH_ERRORS  core RO    32-bit count of length errors of admitted copies
                                          (Section 2.2)
0x0244          DISABLED_DROPS core RO    32-bit count
0x0248          STRAY_GRANTS   core RO    32-bit count
0x024C          OCCUPANCY      core RO    [6:0] cells reserved in releases 1.0 to 1.5, [7:0] in
                                          release 1.6
0x0250          TIME           core RO    64-bit time in ns: low word, then high word at 0x0254
0x0400 + 8s     STATS s        core RO    low word: [28:0] packets, [31:29] bytes[2:0];
                                          high word at +4: bytes[34:3]; s from 0 to 63
=============== ============== ==== ===== ==========================================================

A statistics read enters the read-modify-write pipeline as an update of
zero and returns the value with every earlier update included. It waits
for a cycle with no update, and after 64 cycles of waiting it stalls the
scheduler for one cycle. A continuous sweep of statistics reads at line
rate therefore costs at most one output cycle in 65.

6 Resets
========

6.1 Each reset
--------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. Every clock gate's enable includes the
reset, so gated registers are reset too. The effect of each reset alone is
listed below.

============= =========================================== ============================================ ==============================
Reset         In its domain                               What the other domains see                   Ports that refuse
============= =========================================== ============================================ ==============================
core_rst_n    buffered copies and partial copies dropped, STATUS[0] low; core-side addresses not       ``mir_tready``, ``lb_slot_req``,
              counters and time zero, the next sequence   accepted; time loads held off                ``lb_tvalid`` low;
              number of every session 0, then the 64                                                   ``axil_arready`` for core side;
              statistics entries cleared in 64 cycles                                                  ``tod_load_ready`` low
cfg_rst_n     every session disabled, thresholds,         copies of disabled sessions are discarded;   every ``axil_`` ready low
              weights and buckets at their reset values   copies already admitted are delivered
tod_rst_n     load in flight abandoned                    a load already seen by the core completes    ``tod_load_ready`` low
============= =========================================== ============================================ ==============================

``axil_arready`` can still take a core-side read up to the fifth
``core_clk`` edge after ``core_rst_n`` falls, and such a read is answered
with SLVERR and data 0.

6.2 Rules across a reset
------------------------

- On a core reset the traffic manager and the ingress pipeline must
  abandon any partial copy. The first beat that the block accepts after the
  reset is a first beat, and the first beat that it sends is a first beat.
  A copy cut off on ``lb_`` by the reset never gets ``lb_tlast``.
- Grants owed by the port scheduler when the block alone is reset never
  put a beat on ``lb_``. Those that arrive before the third ``core_clk``
  edge after ``core_rst_n`` rises are ignored, and later ones, during the
  statistics clear too, are counted in ``STRAY_GRANTS``. With the minimum
  reset length and a grant latency of at most 3, every owed grant arrives
  during the reset.
- A core-side read that the slave has accepted is always answered. If the
  core domain enters reset before the value is returned, the read is
  answered with SLVERR and data 0. A high word that the hold register
  holds is answered either with OKAY and the captured bits or with SLVERR
  and data 0, and either keeps the pair one value.
- A core reset zeroes the time, so software loads the time again once
  ``STATUS[0]`` is high. A time load that the core has not applied when
  the core reset comes takes effect once the core domain has left reset
  and finished the statistics clear. One that the core has applied is
  lost with the time.
- A time load whose request the core has already seen completes with the
  held value if ``tod_rst_n`` is then asserted; otherwise it is abandoned.
  After a time-of-day reset ``tod_load_ready`` stays low until the core's
  acknowledge has returned to idle.

6.3 Minimum lengths
-------------------

Each reset must be held low, with its clock running, for at least the time
below. The lengths cover the two-flop synchronizer, the clock-gate latch,
one edge for every pipeline register and the crossing of the core reset
state to the other domains. The statistics clear of 64 cycles follows the
release and needs no extra length.

============= ============================
Reset         Minimum length
============= ============================
core_rst_n    16 ``core_clk`` cycles
cfg_rst_n     8 ``cfg_clk`` cycles
tod_rst_n     8 ``tod_clk`` cycles
============= ============================

7 Ordering
==========

Where requests meet on one address or resource the outcome is stated
below.

- A statistics update and an AXI4-Lite read of the same session in one
  cycle: the read returns the value including the update.
- A read and a write of one register in one cycle: the write first.
- An AXI4-Lite write to a session's configuration while its copies are in
  flight: a copy uses the snap length and enable read when its first beat
  leaves the intake's input register (Section 2.2), and later copies use
  the new value.
- A threshold change in mid-traffic: each admission decision uses the
  threshold in force one cycle after the copy's first beat leaves the
  intake's input register, and copies already admitted stay.
- A read of ``OCCUPANCY`` in a cycle in which a copy is admitted or a
  cell is freed: the order is free, and the read returns the count
  before or after that change.
- A read and a write of one cell of the copy buffer in one cycle never
  happen: the reader never reads a cell that is not yet written, and a
  cell returns to the free bitmap only after its data read has been
  issued.
- A lookup of a cell's link entry and the write of that entry in one
  cycle never happen: an entry is written with its cell, and the reader
  looks it up only in a later cycle.
- A cell freed in one cycle is allocated again at the earliest in the
  next cycle.
- On release 1.6, a read of one cell and a write of another at the same
  7-bit address in one cycle (cells c and c + 128), in the copy buffer
  or in the link memory, go to different macros and are independent:
  the read returns the data or the link entry of its own cell.
- A grant and a request in the same cycle are independent: the grant is
  matched against requests made in earlier cycles.
