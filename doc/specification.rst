.. ===========================================================================
.. specification.rst    MLB block specification
.. ===========================================================================

=======================
MLB block specification
=======================

1 Design
========

The MLB (mirror truncation and loopback reinjection unit) takes mirror
copies from the traffic manager, cuts each copy to its session's snap
length, puts a 16-byte stamp in front of it and stores it in a linked-list
cell buffer. A scheduler with weighted round robin and a token bucket per
class sends the copies back into the ingress pipeline on a loopback stream,
paced by slot grants from the ingress pipeline's port scheduler. The switch
has four pipelines and one MLB in each, so this block is one of four
identical instances.

The block is implemented flat as one level, ``mlb``, in ASAP7 at
1.125 GHz, with ten SRAM macros. It carries a single-beat copy every cycle
in each direction, which is 576 Gb/s on its 512-bit streams.

This specification describes release 1.1. It differs from release 1.0 in
one rule: a length error counts in ``LENGTH_ERRORS`` only for a copy of an
enabled session (Section 5.4). Release 1.1 is made as a functional ECO on
the routed layout of release 1.0 (Section 12).

The plan estimated about 48,000 placed standard cells. The planned size is
corrected to the measured one at ``SESSIONS`` = 64: 30,869 synthesized
cells and about 40,200 standard cells in the routed layout (run R7). The
limits bound the synthesized size from above at 80,000 cells, twice the
block's own estimate, because synthesis settings alone move the count by
about half.

The parameter ``SESSIONS`` (32 to 64, planned at 64) sets how many
sessions have configuration flops and sequence counters. The statistics
macro stays 64 entries deep at every setting. The value is fixed after
trial synthesis (Section 11.3).

Ports, registers, ordering rules and resets are specified in the MLB
interface and register reference, and the units and their internal signals
in MLB units and interfaces. Their tables are not repeated here.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has three clocks, listed below. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps.

========= ===================== ============================== =========== ============================================
Clock     Period                Source                         Setup       Logic
                                                               uncertainty
========= ===================== ============================== =========== ============================================
core_clk  0.8889 ns (1.125 GHz) top spine, core PLL            26.7 ps     datapath, buffer, scheduler, statistics,
                                                                           time counter, core half of the control unit
cfg_clk   1.7778 ns (562.5 MHz) core PLL divided by 2 at the   53.3 ps     AXI4-Lite slave, configuration registers
                                top, rising edges aligned
                                with core_clk
tod_clk   3.2 ns (312.5 MHz)    chip timing unit, asynchronous 96 ps       time-load capture
========= ===================== ============================== =========== ============================================

``core_clk`` and ``cfg_clk`` are synchronous. Paths between them are timed
as single-cycle paths of ``core_clk``, and the ``cfg_clk`` tree is balanced
to the ``core_clk`` tree within 30 ps. A ``cfg_clk`` value is seen by two
``core_clk`` edges, and a ``core_clk`` value that lasts one cycle can fall
between two ``cfg_clk`` edges. Signals between the two domains are
therefore levels held for at least two ``core_clk`` cycles, never
one-cycle pulses (Section 5.9).

``tod_clk`` is asynchronous to both. Two things cross to and from it: the
time-load handshake and the core running state. Each crosses through
two-flop synchronizers (``mlb_sync``).

2.2 Modes
---------

Two modes are signed off. Their names, listed below, are used in the
constraints, the sign-off configuration and the limits.

====== ======================================================== ====================
Mode   Clocks                                                   Case analysis
====== ======================================================== ====================
func   as in Section 2.1                                        scan_en = 0
shift  all three at 5.0 ns (200 MHz), setup uncertainty 150 ps  SE of every scan
                                                                flop = 1
====== ======================================================== ====================

In shift mode ``scan_en`` is high. The case is held on the scan flops'
``SE`` pins and not on ``scan_en``, because a clock gate of the kit whose
test enable is a constant passes no rising edge in the timer, and the
registers behind it would go untimed. ``scan_en`` is then timed as a
``core_clk`` input.

3 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer (``mlb_reset_sync``) of its
own clock. Functional flops use the synchronized reset synchronously,
because the ASAP7 scan flops have no asynchronous reset. Every clock gate's
enable includes its domain's reset, so gated registers are reset as well.
What each reset does alone, the rules across a reset and each reset's
minimum length are given in the MLB interface and register reference,
Section 6.

The core reset state reaches the ``cfg_clk`` domain as the ``core_clk``
register ``stats_run`` and the ``tod_clk`` domain through a synchronizer.
The synchronizer output ``core_rst`` asserts asynchronously, so it never
feeds logic of another clock.

Registers that hold only data (the 512-bit data of the intake, admission,
skid and output stages) are not reset. Valid bits, which are reset, qualify
them, so every control output is known after reset.

After a reset is released, its ports accept again within the bounds below.
A bound counts edges of the reset's own clock after the release, and the
ports' ready signals are high from that edge on at the latest. In the
reset tests, the first cycle after a reset is the first cycle in which its
ports accept.

============ ================================ =====================================================
Reset        Ports accept again, at most      Made up of
============ ================================ =====================================================
core_rst_n   70 core_clk edges after release  3 synchronizer, 64 statistics clear, 3 registers
                                              between the clear and the ports
cfg_rst_n    4 cfg_clk edges after release    3 synchronizer, 1 ready register
tod_rst_n    6 tod_clk edges after release,   3 synchronizer, 2 for the synchronizer of the core
             with the core running            state to refill, 1 ready register
============ ================================ =====================================================

4 Interfaces and port budgets
=============================

The interfaces, their edges and the delays outside the block are listed
below. Outside delays are counted from the mean clock arrival at the
block's registers. The inside budget is the period less the setup
uncertainty and the outside delay. It holds the port register's
clock-to-output and the wire to the pin, or the wire from the pin to the
port register, derated by 5%, so every port register is placed next to
its pin.

========================================== ========== ====== ============ ========= ========
Interface                                  Prefix     Edge   Clock        Outside   Inside
========================================== ========== ====== ============ ========= ========
Mirror intake inputs, AXI4-Stream slave    mir\_      south  core_clk     355 ps    507.2 ps
``mir_tready``                             mir\_      south  core_clk     355 ps    507.2 ps
Loopback outputs and ``lb_slot_req``       lb\_       north  core_clk     400 ps    462.2 ps
``lb_slot_grant``, ``lb_fp_demand``        lb\_       north  core_clk     445 ps    417.2 ps
Control, AXI4-Lite slave                   axil\_     west   cfg_clk      980 ps    744.5 ps
Time-of-day load                           tod_load\_ west   tod_clk      1,120 ps  1,984 ps
Scan, shift mode                           scan\_     west   chain clock  2,500 ps  2,350 ps
========================================== ========== ====== ============ ========= ========

``core_clk``, ``cfg_clk`` and ``core_rst_n`` enter at the middle of the
south edge, and ``tod_clk``, ``cfg_rst_n`` and ``tod_rst_n`` on the west
edge. The pin order is given in Section 7.3.

5 Units and pipeline
====================

5.1 Units
---------

The units, in data-flow order, are the intake, admission, the buffer
manager with the copy buffer and the link memory, the scheduler, the
output, statistics, time of day and the control unit (MLB units and
interfaces, Section 1). The sections below state what the interface
reference leaves to the implementation.

5.2 Pipeline and first-beat latency
-----------------------------------

The stages that a copy's first beat passes through with the buffer empty
are listed below. Every port is registered. The grant latency L is counted
from the cycle in which ``lb_slot_req`` is high to the cycle in which
``lb_slot_grant`` is high.

======== =================================================================
Cycle    Stage
======== =================================================================
0        beat accepted on ``mir_``
1        input register, session lookup, sequence number
2        admission, stamp, realign, truncation
3        cell and link write, class counts updated
4        class pick from the counts, link read issued, request registered
5        ``lb_slot_req`` on the port, data read issued from the registered
         head
6        read data into the skid
5 + L    ``lb_slot_grant`` on the port
6 + L    grant registered, skid to output register
7 + L    beat on ``lb_``
======== =================================================================

The first beat leaves in cycle 7 + L, which is cycle 8 at L = 1 and
cycle 10, the limit, at L = 3. A beat leaves 2 cycles after its grant,
against the 4 allowed.

The 10-cycle bound applies to a copy whose first beat is accepted while the
occupancy is 0, whose class is eligible by its token bucket, while
``lb_fp_demand`` is low or the reserved-rate bucket holds credit, and with
a grant latency of at most 3 cycles. A copy held back by a bucket waits for
credit and is not counted against the bound. Nor is a copy whose first
beat the intake takes while it still pads the copy before it or adds that
copy's extra output beat (Section 5.4), whether that copy is admitted or
dropped. The beat waits behind those beats, and a dropped copy of 1,000
bytes in 9 beats delays it by 7 cycles.

5.3 Slot grants and output skid
-------------------------------

A beat takes a skid place when its request is registered (cycle 4) and
frees it when it moves to the output register (cycle 6 + L), so it holds
the place for 3 + L cycles. At one request per cycle the skid needs 3 + L
places, which is 6 at the longest grant latency of 3 cycles. With 4 places
a grant latency of 2 would send 4 beats in every 5 cycles, 460.8 Gb/s. The
skid holds 6 beats of 512 data bits, 64 keep bits, 9 user bits and
``tlast``.

The output counts its outstanding requests, which a conforming port
scheduler keeps at 3 or fewer. A grant that arrives with none outstanding
is ignored and counted in ``STRAY_GRANTS``. After a core reset grants are
taken from the third ``core_clk`` edge after ``core_rst_n`` rises, during
the statistics clear too, and earlier ones are ignored and not counted.
The minimum core reset (16 cycles) outlasts the grant latency bound, so the
grants owed by a conforming port scheduler at a reset of the block alone
arrive during the reset and are not counted.

``lb_slot_grant`` and ``lb_fp_demand`` are registered on entry. A request
on the port in cycle t follows the value of ``lb_fp_demand`` in cycle
t - 2.

The beats of a copy leave in order, with no beat of another copy between
them. ``lb_tvalid`` can be low between two beats of a copy while grants or
the reserved rate pace the output, or while the copy is still being
written.

5.4 Intake and admission
------------------------

The intake holds a two-entry input skid behind a registered
``mir_tready``. Its first register stage is not clock gated, so that no
gate enable depends on a port input. On the first beat of a copy it reads
the session's enable and snap length, takes the sequence number and the
time, and fixes the copy length L (MLB interface and register reference,
Section 2.2). The realign gives output slice k the input slice k - 2 of
the same beat, and output slices 0 and 1 the input slices 6 and 7 of the
beat before, from a 16-byte carry register.

For a copy of E input beats with its ``mir_tlast`` on beat E, the intake
lowers ``mir_tready`` for max(0, ceil(L / 64) - E) cycles, one for each
output beat beyond the input beats. For a copy that is not truncated this
is one cycle when L mod 64 is 1 to 16. The intake does not know whether
admission will keep a copy, so padding and the length-error count also
apply to a copy that is then dropped. A copy of a disabled session is taken
with a snap length of 0 (L = 16, one output beat), so it never costs
``mir_tready`` cycles.

The intake flags a length error one cycle after the copy's last beat.
Admission counts it only if ``intake_enabled``, the session's enable taken
on the copy's first beat, is set. That register still holds the copy's own
value in that cycle, because the next copy's first beat can update it at
the end of the same cycle at the earliest. A length error of a disabled
session's copy therefore counts in ``DISABLED_DROPS`` alone. Release 1.0
counted every length error, whatever the session.

Admission adds a copy's cells to the occupancy on its first beat and
subtracts one for every freed cell. A copy that needs more cells than
min(T[c], 120) is never admitted. With the reset thresholds a class 0 copy
of more than 64 cells (L above 4,096 bytes) is therefore always dropped.

5.5 Copy buffer
---------------

The copy buffer holds 128 cells of 64 bytes (8 KB) in eight 128x64 data
macros, one per 64-bit slice. Each class queue keeps one empty,
pre-allocated cell as its tail, so 8 cells are always held as tails and
120 carry data. A copy needs 1 to 65 cells.

Writing a cell allocates the next free cell from the 128-bit free bitmap,
writes it as the cell's link and advances the tail. Admission keeps the
written and reserved cells at or below 120, so before any write at most
119 data cells and 8 tails are in use and at least one cell is free.

The link entry of each cell holds the next link (7 bits), a last-cell bit,
the copy length (13 bits), the class (3 bits) and the session (6 bits),
30 of the macro's 64 bits, written once at enqueue. A cell returns to the
free bitmap only after its data read has been issued, so a cell is never
written in the cycle in which it is read.

5.6 Scheduler
-------------

The scheduler never decides from a head pointer. Each class has a register
count of copies whose first cell is written and a count of written cells
not yet read. The writer increments both and the reader decrements them.
The pick for the next copy is made one cycle ahead from these counts, the
credits, the buckets and the round-robin pointer, all registers. Inside a
copy the next cell is read only when the count shows it written, so the
reader follows a copy that is still being written and never reads an
unwritten cell. Classes are switched only at a copy boundary.

The copy count and the credit of the picked class are charged in the cycle
after the pick. The copy length is known only from the copy's first link
entry, so the token bucket is charged three cycles after the pick. Each
class counts its picks that are not yet charged, and each of them reserves
4,111 bytes, the longest copy. A class is eligible by its bucket only while
the level less its reservations is at or above zero, so a class with a
small burst takes its copies one charge apart, and one with a burst of at
least 12,333 bytes plus the copy length, 12,397 bytes for every single-beat
copy, can still be picked in every cycle. The level goes below zero by at
most one copy, and the 26-bit bucket holds that.

Credits are reloaded from the weights only at a pick, when some class holds
a whole first cell and is eligible by its bucket and none of these classes
has credit, so an idle buffer keeps them. A class held back by its bucket
thus never blocks the others.

Buckets count in 1/256 byte. Each cycle a bucket becomes
min(bucket + rate, 256 x burst) - charge, where the charge is 256 L in the
cycle in which a copy of that class is charged and 0 otherwise. A bucket whose
``BUCKET_ENABLE`` bit is clear is held at its burst. Every bucket starts at
zero after a core reset. A new rate or burst applies from the next cycle
and a new weight at the next reload.

The reserved-rate bucket counts in 1/256 beat and follows the same rule,
but never goes below zero (MLB interface and register reference, Section
3.2). Each request made while ``lb_fp_demand`` is high takes one beat from
it, and such a request needs at least one beat in the bucket.

5.7 Statistics
--------------

A copy is counted in its session's entry when its first cell is read. The
read-modify-write pipeline reads the entry in S0, registers the data in S1,
adds in S2 and writes in S3, one update per cycle. Three older updates are
in flight at every read, so S2 forwards, newest first, from the S3 update
and from two registers that hold the last two written entries with their
sessions. A read that meets a write of the same address on one edge
returns X in the macro model, and its value is always replaced by a
forwarded one.

A statistics read from the control unit enters the pipeline as an update of
zero. It waits for a cycle with no update and, after 64 cycles of waiting,
stalls the scheduler for one cycle. At line rate each statistics read
therefore costs one output cycle, at most one in 65, which is 8.9 Gb/s of
the 576. The intake goes on at line rate, so each such read adds one cell
of backlog that drains only when the intake falls below line rate. A full
sweep of 64 entries adds 64 cells, which reaches the reset threshold of
class 0, and from then on copies of that class are dropped and counted.

After a core reset the 64 entries are written with zero in 64 cycles, before
any port accepts.

The counter widths and their shortest wrap times are derived below. A copy
takes at least one output cycle, so at most one copy and, on average, at
most 64 bytes are counted per cycle. Every counter wraps.

========================================== ====== ================== ===================
Counter                                    Bits   Fastest increase   Shortest wrap
========================================== ====== ================== ===================
Packets per session (``STATS``)            29     1 per cycle        0.477 s
Bytes per session (``STATS``)              35     64 per cycle       0.477 s
Drops per class (``DROPS``)                48     1 per cycle        250,200 s (69.5 h)
``LENGTH_ERRORS``, ``DISABLED_DROPS``,     32     1 per cycle        3.82 s
``STRAY_GRANTS``
Sequence number per session                32     1 per cycle        3.82 s
Time in ns                                 64     0.889 per cycle    584 years
========================================== ====== ================== ===================

Software that reads every statistics entry at least every 0.4 s can
account for every wrap.

5.8 Time of day
---------------

The core keeps the time as 64 bits of ns and a 24-bit fraction. It adds
14,913,081 / 2^24 ns each cycle, which is 0.888889 ns with an error of
7.5 parts in 10^9.

A load is held in ``tod_clk`` flops and handed to the core by a four-phase
request and acknowledge handshake with two-flop synchronizers on both
sides. The held value is written only by an accepted transfer and is never
reset, so it is stable whenever the core can sample it, a time-of-day reset
included. With the core running, the bounds below apply, counted from the
``tod_clk`` edge that accepts the load.

================================== ==========================================
Event                              At most
================================== ==========================================
Time replaced by the loaded value  5 core_clk cycles
``tod_load_ready`` high again      11 tod_clk and 8 core_clk cycles (42.3 ns)
================================== ==========================================

A core reset zeroes the time. A load that the core has not applied when
the core reset comes waits in the ``tod_clk`` domain and is applied once
the core is running again, after the statistics clear. A load that the core
has already applied is lost with the time, and software loads the time
again once ``STATUS[0]`` is high.

5.9 Control unit
----------------

``mlb_csr`` has a ``cfg_clk`` half, which holds the AXI4-Lite slave and the
configuration registers at the west end, and a ``core_clk`` half, which
reads the core-side registers. Core logic reads the configuration registers
directly as single-cycle ``core_clk`` paths.

The two halves pass a core-side read by a four-phase handshake of levels,
without synchronizers. The ``cfg_clk`` half raises a request with the
address, the ``core_clk`` half raises a done level with the data, and each
level falls after the other side has seen it. A level is seen however the
two clocks are phased, where a one-cycle pulse would be seen twice or
missed.

The ``core_clk`` half is reset only by the core reset. A read that a
configuration reset abandons is completed by the core half and its data
discarded before the next read starts, so a statistics read still waiting
in the pipeline is never returned for a later address. If the core is not
running while a request is raised, the ``cfg_clk`` half answers with SLVERR
and data 0.

6 One-cycle loops
=================

The requirements fix four loops at one cycle. Their budgets for logic and
wire are derived below, at the slow corner with 5% OCV and 26.7 ps of setup
uncertainty. A loop between flops uses the clock-to-Q (85 ps) and setup
(25 ps) of the slow-corner LVT scan flop SDFHx1 at about 40 ps of clock
slew and 3 to 6 fF of load. The loop through the link macro uses the
macro's 218 ps read and 50 ps setup from its typical-only view, each
increased by 10%.

=================== ================================================ =========================================
Loop                Path                                             Budget for logic and wire
=================== ================================================ =========================================
Class pick          counts, eligibility, round-robin pointer and     (888.9 - 26.7 - 25) / 1.05 - 85 = 712 ps
                    credits to the next pick
Token bucket        bucket + rate clamped to the burst, less the     712 ps
                    charge
Next head           link macro ``rdata_out``, last-cell bit, 2:1     (888.9 - 26.7 - 218 x 1.1 x 1.05
                    select of the next link against the registered   - 50 x 1.1) / 1.05 = 529 ps,
                    head of the next pick, link macro ``raddr_in``   of which about 35 ps of wire
Statistics forward  sum register, forward select, 35-bit add, sum    712 ps
                    register
=================== ================================================ =========================================

The next-head loop starts and ends at the link macro, so scheduling its
clock cannot help it. It holds 3 to 4 gate levels, and the head logic is
placed at the link macro's pin edge. The eight data macros are read one
cycle later from registered copies of the head, placed beside the link
macro and fanned out to the slices by a buffered tree.

The loops on the final layout are listed below, from the path report of
run R9 at SS in func mode, on the layout's own extraction with the
constraints' derates. Levels count the cell arcs after the launching
register or macro, and the wire is the routed length of every net of the
worst path. The macro distance is the mean distance from the macro's read
data pins to the centre of the registers that the loop returns to.

=================== ========= ====== ===== ======== ================ ==================================================
Loop                Slack     Levels Cells Wire     Macro distance   Worst path
=================== ========= ====== ===== ======== ================ ==================================================
Class pick          +93.8 ps  20     22    57 um    n/a              ``pending_valid`` to ``sched_pick_class[0]``
Token bucket        +13.8 ps  26     28    46 um    n/a              ``g_bucket[2].level[0]`` to ``level[23]``
Next head           +219.2 ps 5      6     300 um   106 um           link ``rdata_out[3]`` to ``raddr_in[3]``
Statistics forward  +27.8 ps  18     20    64 um    7 um             ``s3_sum[29]`` to ``s3_sum[63]``
=================== ========= ====== ===== ======== ================ ==================================================

The token bucket is the tightest loop. Its worst endpoints are reached
from the ``rate`` registers of the ``cfg_clk`` half as well, which launch
at the same mean arrival and are timed as single-cycle ``core_clk`` paths
(+9.9 ps at ``g_bucket[7].level[19]``, the block's worst setup endpoint in
R9). The next-head loop has 5 cell levels against the 3 to 4 planned,
and the placer did not keep the head registers at the link macro's pin
edge. They sit 106 um from its read data pins, and the loop's wire is
300 um. With 219 ps of slack no placement constraint was added. The statistics sum registers sit 7 um from
the statistics macro's read data pins.

7 Floorplan
===========

7.1 Area and outline
--------------------

The outline is six times as wide as it is tall, at a starting utilization
of 52%, counted as standard-cell and macro area over core area. The area
estimate below will be replaced by the trial synthesis figures
(Section 11.3), and the outline is fixed at RTL freeze.

========================== ======== ================= ============
Item                       Count    Area each         Area
========================== ======== ================= ============
Scan flops (SDFHx1)        11,000   0.3645 um2        4,010 um2
Other standard cells       37,000   0.09 um2 (mean)   3,330 um2
128x64 macros              9        8.36 x 33.6 um    2,528 um2
64x64 macro                1        8.36 x 28.0 um    234 um2
Total                                                 10,102 um2
========================== ======== ================= ============

The core is 10,102 / 0.52 = 19,430 um2. With a margin of 1.08 um (four
rows) between core and die on every side, and the die six times as wide as
tall, (6 H - 2.16)(H - 2.16) = 19,430 gives a die height H of 58.2 um.
Rounded to whole rows and sites, the die is 348.3 um by 58.05 um and the
core 346.1 um by 55.89 um (207 rows), at 52.2% utilization.

The state listed in Section 5 comes to about 11,900 flops at
``SESSIONS`` = 64, chiefly the output skid (3,500), the sequence counters
(2,048), the input skid (1,220) and the session configuration (832). This
is close to the 11,000 assumed above.

7.2 Placement
-------------

The 512-bit datapath is cut into eight 64-bit slices, one per data macro.
Each slice is a column across the strip that contains its data macro, its
intake and admission registers near the south edge and its skid and output
registers near the north edge. The regions, from west to east, are listed
below.

============================ ==================================================================
Region                       Contents
============================ ==================================================================
West end                     AXI4-Lite slave, configuration registers, session lookup,
                             sequence counters, time of day
Columns 0 to 3               data macro k and slice k of the intake, admission, skid and output
Control column               link macro, statistics macro, buffer manager, scheduler, admission
                             control, statistics pipeline
Columns 4 to 7               as columns 0 to 3
============================ ==================================================================

The sequence counters sit beside the session configuration because both
are indexed by session, and the stamp enters columns 0 and 1, next to the
west end.

Every macro stands upright (R0, MY, MX or R180) against the north core
edge with its pin edge facing its own logic. The rows below a 128x64 macro
are 55.89 - 33.6 = 22.3 um high, above the 14 um below which rows get no
tap cells. Each data macro stands at the side of its column farther from the
control column with its pins facing into the column, and its address wires
cross it on M5 and above. The link macro and the statistics macro stand
at the two sides of the control column with their pin edges facing each
other, the link macro's pins facing the head logic and the statistics
macro's pins facing the statistics pipeline.

Every macro has a 2 um placement halo. Two macros side by side are either
separated by their halos alone, or at least 14 um apart. Soft placement
blockages are added in front of a pin edge where the placer crowds it.

7.3 Pins
--------

South and north pins are on M5 and west pins on M4. Under column k lies
the input slice that feeds output slice k through the realign, which is
input slice (k - 2) mod 8, so the realign stays inside the column. Above
column k lies output slice k. The order is listed below.

=================== ======================================= ======================================
Column              South edge                              North edge
=================== ======================================= ======================================
0                   ``mir_tdata[447:384]``, ``[55:48]``     ``lb_tdata[63:0]``, ``[7:0]``
1                   ``mir_tdata[511:448]``, ``[63:56]``     ``lb_tdata[127:64]``, ``[15:8]``
2                   ``mir_tdata[63:0]``, ``[7:0]``          ``lb_tdata[191:128]``, ``[23:16]``
3                   ``mir_tdata[127:64]``, ``[15:8]``       ``lb_tdata[255:192]``, ``[31:24]``
Control column      ``mir_tvalid``, ``mir_tready``,         ``lb_tvalid``, ``lb_tlast``,
                    ``mir_tlast``, ``mir_tuser``            ``lb_tuser``, ``lb_slot_req``,
                                                            ``lb_slot_grant``, ``lb_fp_demand``
4                   ``mir_tdata[191:128]``, ``[23:16]``     ``lb_tdata[319:256]``, ``[39:32]``
5                   ``mir_tdata[255:192]``, ``[31:24]``     ``lb_tdata[383:320]``, ``[47:40]``
6                   ``mir_tdata[319:256]``, ``[39:32]``     ``lb_tdata[447:384]``, ``[55:48]``
7                   ``mir_tdata[383:320]``, ``[47:40]``     ``lb_tdata[511:448]``, ``[63:56]``
=================== ======================================= ======================================

The second range in each column is the matching ``mir_tkeep`` or
``lb_tkeep`` slice. The clock and reset pins lie as stated in Section 4,
and the west edge carries ``axil_``, ``tod_load_`` and ``scan_``. The south
edge holds 615 pins and the north edge 590, about 0.57 um of edge per pin,
and the west edge 216 pins on 58 um.

8 Clock plan
============

Each clock has its own tree, built by the tree builder from the clock's
port (Section 4) with LVT buffers. The ``core_clk`` insertion delay must
be at most 350 ps, to match the neighbours on the spine, and the skew among
unscheduled ``core_clk`` sinks at most 80 ps. The ``cfg_clk`` tree starts
from the same point as the ``core_clk`` tree and is balanced to it within
30 ps. The register-file clock pins hang on the ``core_clk`` flop tree and
are scheduled against the mean flop arrival.

Clock gates are ICG cells behind ``mlb_clock_gate`` with their test enable
tied to ``scan_en``. They gate the configuration registers, the sequence
counters, the drop counters and the slice registers when no copy moves.

8.1 Built trees
---------------

The trees of run R9, which R10 signed off unchanged, are summarized below
at SS. Arrival is the mean late arrival at the outputs of each level,
counted in cells from the clock port, clock gates included.

========= ======= ========== ====== ================================= ===========================
Clock     Sinks   Tree cells Levels Arrival by level (ps)             Flop arrival (ps)
========= ======= ========== ====== ================================= ===========================
core_clk  10,097  620        4 to 7 53, 91, 129, 167, 201, 236, 252   219.7 to 256.8
cfg_clk   1,435   790        5 to 8 52, 101, 138, 171, 201, 227, 243  218.6 to 252.0
tod_clk   72      16         3      51, 87, 118                       115.5 to 121.1
========= ======= ========== ====== ================================= ===========================

Each tree starts with a BUFx16f at its port and uses LVT buffers from
BUFx4 to BUFx16f. The 563 clock gates stand at levels 2 to 7. Of these,
451 are SLVT, 78 LVT and 34 RVT, and most flops are RVT, where the plan
asked for LVT (Section 8.2). The ``core_clk`` tree has 25.7 mm of routed
wire, of which 10.4 mm is on M6, 3.3 mm on M5 and 3.1 mm on M7.

The insertion delay, skew and alignment of the trees at the three corners,
from the project's skew schedule report in R9, are listed below.

=============================================== ========= ========= =========
Figure                                          SS        TT        FF
=============================================== ========= ========= =========
``core_clk`` insertion delay (latest flop)      256.8 ps  187.1 ps  149.6 ps
Skew of unscheduled ``core_clk`` sinks          33.4 ps   24.5 ps   19.1 ps
``cfg_clk`` mean flop latency less ``core_clk`` +1.1 ps   +0.5 ps   +0.1 ps
=============================================== ========= ========= =========

The ten register files' clock pins are taken off the ``core_clk`` net
while the tree builder runs and are hung on the flop tree after it. The
macro wrappers connect both clock pins of a macro to one net, so the
clock-tree script drives each data macro's ``rclk`` and ``wclk`` from
separate buffers. The buffer beside each pin is a BUFx16f and stays at
that size, and the tap buffer at the tree net is a BUFx12f. The schedule
is trimmed by sizing the tap buffer between BUFx4 and BUFx16f, and a size
or tap net is kept only if every slew behind it stays under the clock
transition limit (Section 8.3) less 8 ps at placement and global routing,
and less 4 ps on extracted wires.

No offset from the mean ``core_clk`` flop arrival may exceed 120 ps, and
every group must land within 15 ps of its plan. The applied schedule is
listed below.

============ ========================== ======== ===================================================
Group        Pins                       Offset   Reason
============ ========================== ======== ===================================================
data_rclk    8 data macro ``rclk``      -40 ps   hold of the read address at the fast corner
link_rclk    link macro ``rclk``        0 ps     the next-head loop starts and ends at this pin
stats_wclk   statistics macro ``wclk``  0 ps     written from a register
data_wclk    8 data macro ``wclk``      0 ps     hold of the 512-bit write data at the fast corner
============ ========================== ======== ===================================================

The link macro's ``wclk`` and the statistics macro's ``rclk`` are in no
group and count with the unscheduled flops in the 80 ps skew. In R9 every
register-file clock pin landed within 5.8 ps of its plan at SS.

The project's skew schedule report gives planned against achieved latency
for every group and pin at SS, TT and FF, the insertion delay and skew of
each clock, and the ``cfg_clk`` mean against ``core_clk``. The offsets are
planned at SS. A schedule built from tree delay shrinks with the tree at
the faster corners, so at TT and FF each group is held within 15 ps of its
offset scaled by the ratio of the mean ``core_clk`` flop latencies, and
the error against the unscaled offset is shown beside it.

8.2 Differences from the plan
-----------------------------

The plan asked for a hand-built trunk on the upper layers along the strip.
Fed from the ``core_clk`` root at the middle of the south edge, it would
feed each column, so the longest branch would be half the strip, about
175 um, and the tree below it would be built with bounded skew. No trunk
was built. The tree builder's tree from the south-edge port was kept,
because its upper levels already run along the strip on M6 and it meets
the targets with room, at 256.8 ps of insertion delay against 350 ps and
33.4 ps of skew against 80 ps at SS in R9.

The plan also asked for LVT clock buffers, clock gates and flops. The
clock buffers are LVT as planned. Synthesis chose the Vt of each flop by
timing, and most came out RVT. The clock gates are set to LVT before the
tree is built (run R6), and timing repair then moved 451 of them to SLVT
and 34 to RVT in R9. The layout with these cells meets setup at SS by
16.2 ps and hold at FF by 3.4 ps (R9), and SLVT cells make up 5.2% of all
cells against the limit of 35% (R10). No run was made with LVT flops or with the
clock gates kept at LVT through timing repair, so no measured reason for
either difference is recorded, and the effect of the planned Vt on timing
and power is not known.

The plan's first schedule read the data macros 80 ps early. Placed timing
(run R5) then showed 569 ps of setup slack on every data-macro read path
at SS, so an early read clock buys no setup there, while 34 of their
read-address pins missed hold at FF by up to 5.3 ps. At -80 ps the
``rclk`` pins of the four outer data macros also stayed 14 to 46 ps late
in R6, because the tree's early nets run down the middle of the strip and
those macros lie about 100 um away. The applied schedule reads the data
macros 40 ps early, which covers that hold and keeps the four outer macros
within reach of a short branch.

8.3 Clock transition limit
--------------------------

The constraints of both modes limit the slew at every pin of the clock
trees to 80 ps (``set_max_transition -clock_path``). The limit is derived
from the slow-corner views of the sinks, listed below.

=================================== ================= ============================================
View                                Clock slew range  At 40 ps and 80 ps of clock slew
=================================== ================= ============================================
SDFHx1 RVT, SS                      5 to 320 ps       clock-to-QN 83.2 and 93.8 ps, hold 14.4 and
                                                      24.0 ps, setup 24.5 and 17.1 ps, minimum
                                                      pulse width 57.9 and 80.6 ps
ICGx1, SS                           5 to 320 ps       characterized on the same points
fakeregfile 128x64 and 64x64        9 to 227 ps       two-point tables, typical only
=================================== ================= ============================================

80 ps is a characterized point of the flop and clock-gate tables and lies
inside the register files' range, so no sink is timed by extrapolation. It
is below 10% of the ``core_clk`` period (88.9 ps). Between 40 and 80 ps the
flop's clock-to-output and hold grow by about 0.25 ps for each ps of clock
slew, so two sinks at 30 and 80 ps differ by about 14 ps, which the 80 ps
skew target leaves room for at the measured skew. The minimum pulse width
at 80 ps (80.6 ps) is far below the 444 ps high phase. The flop clock pins
measured 1.39 times slower at SS than at TT in R7, so 80 ps at SS is about
58 ps at TT, inside the 60 ps clock-pin limit that sign-off applies at the
typical corner.

The trees are built to meet the limit at SS. In R7 the register-file
clock pins missed it. The buffer beside each pin had been trimmed down to
BUFx2 or BUFx4 to delay the pin onto its schedule, and those buffers drove
the pins' 25 fF at up to 158 ps, with 95 ps at the input of some after a
190 um tap wire. The fixed BUFx16f beside each pin, the trim on the tap
buffer and its slew guard (Section 8.1) are used from R9 on for this
reason. The project's clock slew report reads the slew of every tree pin
of the final layout at SS, TT and FF in both modes and fails
``make signoff`` on any pin over the limit. In R9 the worst pins were
69.1 ps (``core_clk``, a tap wire to a register-file pin buffer), 63.2 ps
(``cfg_clk``) and 43.0 ps (``tod_clk``) at SS.

8.4 Hold repair margin
----------------------

Hold is repaired after the tree and again on the global routes with a
margin of 5 ps at SS and FF together. In R9 the extraction changed the FF
hold slack of the 5,489 endpoints that had less than 20 ps on the global
routes by +1.0 ps on the mean, and 95% of them lost no more than 2.2 ps.
The worst endpoint lost 0.6 ps, and 31 endpoints lost more than 5 ps, all
of them with slack to spare. The 5 ps margin therefore covers the usual
loss twice over, while a larger one would pad thousands of endpoints for
no gain at sign-off. The sign-off command's own extraction read the worst
FF hold 1.1 ps lower than the project's (+3.4 ps against +4.5 ps).

The project's hold-buffer report gives the hold buffers' share of
standard-cell area, which must be under 8%. In R9 the 4,744 hold buffers
took 5.4%.

9 Power plan
============

The grid has followpin rails on M1 along every row, vertical straps on M5,
horizontal straps on M6 and vertical straps on M7, which are the block's
supply pins. Signal routing uses M1 to M7. The supply pins of each macro
are horizontal M4 stripes across its 8.36 um width. The M5 pitch is at
most 4.18 um, so at least two straps of each net cross every macro.

Static IR drop must stay within 2% on each rail, with 3 mW for each 128x64
macro and 1.5 mW for the 64x64 macro. The kit's macro Liberty charges
1.345 pJ for each transition of each clock pin. Both clock pins of every
macro run each cycle, so each macro draws 1.345 pJ x 2 x 2 x 1.125 GHz =
6.05 mW, plus 0.13 mW of leakage. That is twice the required 3 mW and four
times the 1.5 mW. The sign-off power check adds any extra macro power to
the Liberty figure, so no extra macro power is set while the Liberty figure
stays above the requirement. The project's power report shows each
macro's power beside its required figure.

10 Scan
=======

Every flop except the reset synchronizers and the crossing synchronizers is
an SDFH scan flop after the floorplan. The 12 flops that stay without scan
are the two stages of ``u_core_reset``, ``u_cfg_reset`` and ``u_tod_reset``
(asynchronous set, which no ASAP7 scan flop has) and the two stages of
``u_tod.u_request_sync``, ``u_tod.u_acknowledge_sync`` and
``u_tod.u_run_sync`` (a scan mux in front of a first stage would put logic
in the crossing). The 16 chains each stay within one
clock domain, are stitched by placement and are balanced within their
domain. No chain ends on a synchronizer's first stage, and a scan-shift
simulation runs every chain. The chains are assigned as listed below.

========== ========== ================================================
Chains     Clock      Flops
========== ========== ================================================
0 to 11    core_clk   core flops, split into 12 groups by position
                      along the strip
12 to 14   cfg_clk    configuration flops
15         tod_clk    time-load flops
========== ========== ================================================

11 Sign-off and verification
============================

11.1 Targets
------------

The reference model is a transaction-level Python model of truncation,
stamping, admission, queue order, scheduling order and the counters. The
self-checking testbench is written from this specification and the
interface reference, and its runs are described in the MLB verification
plan. The targets of the specification are listed below.

=============================================== ============================================ =====================
Target                                          Limit                                        Checked by
=============================================== ============================================ =====================
Setup, func and shift, SS 0.63 V 100 C,         no negative slack                            sign-off timing
5% OCV, extracted parasitics
Hold, SS and FF, func and shift                 no negative slack                            sign-off timing
Port budgets                                    Section 4                                    sign-off timing
Intake throughput, single-beat copies each      at least 576 Gb/s                            testbench
cycle
Loopback throughput, same run                   at least 576 Gb/s                            testbench
First-beat latency, conditions of Section 5.2   at most 10 cycles                            testbench
Grant to beat                                   at most 4 cycles                             testbench
Outline                                         width six times height                       floorplan check
Starting utilization                            52%                                          floorplan check
SLVT cells                                      at most 35% of cells                         project script
core_clk insertion delay                        at most 350 ps                               schedule report
Skew of unscheduled core_clk sinks              at most 80 ps                                schedule report
Scheduled groups                                offset at most 120 ps, each within 15 ps     schedule report
                                                of plan (Section 8)
cfg_clk tree against core_clk tree              within 30 ps                                 schedule report
Clock-path slew                                 at most 80 ps at every tree pin, SS, TT      clock slew report
                                                and FF, func and shift
Hold buffers                                    under 8% of standard-cell area               hold-buffer report
Signal routing layers                           M1 to M7                                     sign-off
Static IR drop                                  within 2% per rail                           sign-off
Macro power in the IR analysis                  at least 3 mW (128x64) and 1.5 mW (64x64)    power report
DRC and LVS                                     no class of error beyond a stock ASAP7 block sign-off
Scan                                            every chain shifts                           scan-shift simulation
Reset                                           no control output unknown after reset        four-state simulation
=============================================== ============================================ =====================

11.2 Estimates
--------------

The fakeregfile views are typical only, with a 218 ps read and 50 ps setup
and hold at every corner, and their timing carries a 10% derate. Every
figure that rests on them is an estimate: setup and hold of paths that
start or end at a macro (the next-head loop, the data read and the 512-bit
write), the latency of the macro clock pins, the macro power and the IR
drop. The kit's standard cells are about 1.4 times slower at the slow
corner than at the typical one (SDFHx1 clock-to-Q 72.9 ps against
52.0 ps), so a real slow-corner macro could be slower than the derated
figure.

11.3 Measured figures
---------------------

Trial synthesis and placement replace the estimates above, and the figures
below come from the runs named in the run table of the project. The
outline is fixed at RTL freeze, which has not been declared.

=========================================== ================== ===============================
Figure                                      Run (commit)       Value
=========================================== ================== ===============================
Synthesized standard cells                  R5 (e41bba8)       30,869
Flops, clock gates, other cells             R5 (e41bba8)       11,584, 563, 18,722
Sequential area (flops and clock gates)     R5 (e41bba8)       3,527.0 um2
Combinational area                          R5 (e41bba8)       1,808.6 um2
Macro area (Liberty)                        R5 (e41bba8)       2,706.0 um2
Cells at ``SESSIONS`` = 32                  R1 (ac22f09)       27,533
``SESSIONS``                                R1                 64, the top of the range
Placed standard cells, taps                 R5 (e41bba8)       34,617, 2,905
Die                                         R2                 335.34 um by 55.89 um
Die                                         R5 onwards         336.96 um by 56.16 um
Utilization at the floorplan, after repair  R5 (e41bba8)       52.0%, 54.6%
Placed WNS func, shift (SS, ideal clocks)   R5 (e41bba8)       +18.4 ps, +1,965.3 ps
Placed worst hold                           R5 (e41bba8)       +27.2 ps
=========================================== ================== ===============================

``SESSIONS`` is 64, the top of its range, which places about 34,600
standard cells and routes about 40,200. These measured figures replace the
plan's estimate of 48,000 placed cells as the planned size (Section 1); the
design is neither padded nor cut to reach the estimate.
The standard-cell area is 5,336 um2, below the 7,300 um2 of Section 7.1,
so the die at 52% is 336.96 um by 56.16 um and not 348.3 um by 58.05 um.

11.4 RTL freeze
---------------

The RTL is frozen at commit a290d51; its last change was made in commit
e41bba8. From then on an RTL change needs a reason from a report, a review
or a failing test, and the coverage of the RTL by the testbench is held in
continuous integration. The areas that fix the outline are listed below.

=========================================== ================ =====================
Figure                                      Run              Value
=========================================== ================ =====================
Synthesized standard-cell area              R5               5,335.6 um2
Synthesized standard cells                  R5               30,869
Macro area (LEF), 10 register files         R5               2,762.1 um2
Standard-cell area after routing            R7               7,190.4 um2
Standard cells after routing                R7               40,218
Die at 52% and 6:1                          R5 onwards       336.96 um by 56.16 um
Core                                        R5 onwards       331.668 um by 51.84 um
Utilization after routing                   R7               58.4%
=========================================== ================ =====================

The routed design adds about 4,900 hold buffers, the clock trees and the
repair buffers to the synthesized cells. The outline stays at 336.96 um by
56.16 um.

12 Release 1.1 ECO
==================

Release 1.1 is release 1.0 with one functional change, made as an ECO on
the routed database of release 1.0 (commit c224d74). The released RTL,
testbench, cases and constraints do not change. The change to the RTL, the
reference model, the cases and the testbench is kept as patches, which the
build applies to a copy of the released files.

12.1 Change
-----------

The length-error event of admission is registered as the intake's length
error AND ``intake_enabled`` (Section 5.4). Nothing else changes at the
ports or registers. The new case length_sessions, replayed by the
length_errors run, has length errors on a disabled session, on an enabled
session whose copies a class threshold of 0 drops, on an enabled session
whose copies are admitted, and errors whose next copy starts at once with
another session. None of the released cases changes under the patched
model.

12.2 Method
-----------

The patched RTL is synthesized with the released script and constraints.
The functional patch is found by simulating both netlists on random values
of the register outputs, macro outputs and inputs, with ``scan_en`` held
at 0. Every register data pin, clock-gate enable, macro input and output
port of the routed netlist is compared with the new netlist. For each one
that differs, the new netlist's fan-in is copied into the routed netlist
down to the nets that already exist there, and the cells that then drive
nothing are removed. The patch is accepted only if every endpoint of the
patched netlist then equals the new netlist on fresh random values.

The edits are made on the routed database. The new cells are placed in
free sites beside their load and only the touched nets are routed again.
No released cell moves or changes size, and the clock trees, pins and
outline stay. The layout stage reports the setup and hold slack through
the new cells at SS and FF. It has no repair step, because this patch
needed none (Section 12.4); a patch that does would get its repair at
its own cells only.

12.3 ECO targets
----------------

The patch for the change copies an OR3x1 and an INVx1 in front of the D
pin of ``u_admit.length_error_event`` and removes the NOR2x1 that drove it.
The three inputs of the OR3 (the core reset, the intake's length error
and ``intake_enabled``) already exist as nets of the routed design. The
targets below were set from that patch before the layout run, and the
sign-off configuration of the ECO holds them as goals on the figures of
its frozen-layout check against the released DEF.

=============================== ======= ===========================================
Figure                          Target  Reason
=============================== ======= ===========================================
Cells added                     2       the OR3x1 and the INVx1 of the patch
Cells removed                   1       the NOR2x1 that drove the D pin
Cells resized                   0       no repair outside the new cells
Cells moved                     0       released cells stay in place
Nets rerouted                   7       the 2 new nets, the 4 nets whose pins
                                        change and the net of the removed cell
=============================== ======= ===========================================

The frozen check keeps the ports, pins, pin order, outline, clock trees and
placement of release 1.0, with the removed NOR2x1 as its one listed
exception. Fillers are not counted. Eight fillers beside the two new cells
differ from release 1.0.

12.4 Results
------------

Run R13 built the ECO on a clean checkout and signed it off. The figures
that the ECO can move are listed below against release 1.0 (R10).

================================= ============= =============
Figure                            1.0 (R10)     1.1 (R13)
================================= ============= =============
Cells added, removed, resized     n/a           2, 1, 0
Released cells moved              n/a           0
Nets rerouted                     n/a           7
Setup slack, SS, func             +16.2 ps      +16.2 ps
Hold slack, FF, both modes        +3.4 ps       +3.4 ps
Slack through the new cells       n/a           +376.3 ps setup (SS),
                                                +54.4 ps hold (FF)
``core_clk`` skew, SS             33.4 ps       33.3 ps
Placed standard cells             39,870        39,871
================================= ============= =============

No timing repair was needed at the new cells. The skew moves by 0.1 ps
because the rerouted wires couple to clock nets beside them.

13 Compact derivative
=====================

The compact derivative is a second hard macro of the block for a chip
whose floorplan gives the unit a shorter, deeper strip. It carries the
function of release 1.1 (the released sources with the patches of the
release 1.1 ECO), the same clocks, modes, ports and port budgets, and is
signed off as the level ``mlb_compact`` and released as 1.2. The netlist
keeps the module name ``mlb``.

13.1 Outline
------------

The outline is four times as wide as it is tall, at a starting utilization
of 62%. These two figures replace the six-to-one outline and the 52% start
of Section 7.1 for this level alone. Every other target of Section 11.1
stands. Utilization is counted as in Section 7.1, with the spare cells of
Section 13.7 added to the standard-cell area. The measured areas of the
1.1 netlist, with every flop at its scan area, are listed below.

============================== ======== ============
Item                           Count    Area
============================== ======== ============
Synthesized standard cells     30,673   6,165.5 um2
Spare cells, tie cells         351      36.6 um2
128x64 and 64x64 macros        10       2,762.1 um2
Total                                   8,964.2 um2
============================== ======== ============

The core is 8,964.2 / 0.62 = 14,458.4 um2. The margin is 2.16 um at the
north and south. The core width is rounded to whole sites and the die
width is four times the die height, so the west and east margins take
what is left, 2.43 um. The die is 251.64 um by 62.91 um (15,830.7 um2) and
the core 246.78 um by 58.59 um (217 rows, 14,458.8 um2), at 62.00%. The
die is 16.3% smaller than the 336.96 um by 56.16 um of release 1.0.

The three limits leave little room for growth. At four to one, 218 rows
give the largest die under the 16,000 um2 limit (252.72 um by 63.18 um,
15,966.8 um2), which holds 81.0 um2 more cells at 62%, about 1.3% of the
standard-cell area. The derivative is therefore built from the synthesized
netlist of the 1.1 sources as it is, and the floorplan check fails a die
over 16,000 um2 as well as an aspect or start off its target.

Under a 128x64 macro 24.96 um of rows remain (18.24 um in release 1.0).
Beside each macro the row segments are about 15.5 um long in the slice
columns. The tap step puts a tap at both ends of every segment, and the
sign-off tap check covers every row. The longest control-to-slice distance is half the
core width, 123 um, against 166 um in release 1.0.

13.2 Regions and columns
------------------------

The data flow is unchanged, so the regions of Section 7.2 stay. The core
is cut into eight slice columns and a control column 1.5 slice columns
wide, so a slice column is 246.78 / 9.5 = 25.98 um wide (34.91 um in
release 1.0) and the control column 38.96 um. Each column holds its 64-bit
slice of the intake, admission, skid and output registers, at the higher
density that the narrower column gives. Beside a macro the free part of a
slice column is 25.98 - 1.08 - 8.36 - 1.08 - 2.16 = 13.3 um wide, against
22.2 um in release 1.0.

Global placement runs at a target density of 0.70 (0.62 in release 1.0).
The placer counts standard cells over the area free of macros and halos,
about 10,870 um2 here, so the cells start at 57% of it (45% in release
1.0). The placement, global-route and congestion figures of the trial
(Section 13.8) show how the slice columns fare.

13.3 Macros
-----------

Every macro stands upright against the north core edge, 1.08 um in from
the side of its column farther from the control column, with a 1.08 um
halo and a 2.16 um soft keep-out in front of its pin edge. The positions after
placement are listed below (lower-left corner, core origin 2.43 um by
2.16 um).

========================== ============ ============= =========== =============
Macro                      View         Orientation   x           y
========================== ============ ============= =========== =============
``u_data_ram[0]``          128x64       MY            3.402 um    27.120 um
``u_data_ram[1]``          128x64       MY            29.322 um   27.120 um
``u_data_ram[2]``          128x64       MY            55.620 um   27.120 um
``u_data_ram[3]``          128x64       MY            81.540 um   27.120 um
``u_link_ram``             128x64       MY            107.460 um  27.120 um
``u_stats_ram``            64x64        R0            135.810 um  32.736 um
``u_data_ram[4]``          128x64       R0            161.838 um  27.120 um
``u_data_ram[5]``          128x64       R0            187.758 um  27.120 um
``u_data_ram[6]``          128x64       R0            213.678 um  27.120 um
``u_data_ram[7]``          128x64       R0            239.922 um  27.120 um
========================== ============ ============= =========== =============

A macro's pins lie on its west edge at R0, so the four data macros west of
the control column and the link macro are mirrored (MY) to face east into
their columns, and the others face west. Each position is moved by whole
sites, at most eight, so that an M5 track runs just outside the pin edge,
as in release 1.0.

13.4 Pins
---------

The pin order of Section 7.3 stays, scaled to the narrower columns. Under
column k lies input slice (k - 2) mod 8, so the realign stays inside the
column, and above column k lies output slice k. The loopback pins are on
the north edge and the AXI4-Lite, time-of-day and scan pins on the west
edge. The edge length per pin is listed below.

=============== ======= ================= ================================
Edge            Pins    Edge length       Edge per pin
=============== ======= ================= ================================
South           615     251.64 um         72 pins in 24.98 um per slice
                                          column, 0.35 um a pin
North           590     251.64 um         72 pins in 24.98 um per slice
                                          column, 0.35 um a pin
West            216     62.91 um          0.29 um a pin
=============== ======= ================= ================================

South and north pins are on M5 and west pins on M4, whose track pitches
allow many times that density. ``u_data_ram[0]`` stands 0.97 um inside
the west core edge over the upper 33.6 um of the edge, so the west pins
beside it leave on M4 through the 3.4 um strip between die edge and
macro or turn onto M5 above it. Global route in the trial shows no
overflow there.

13.5 Power grid
---------------

The grid keeps the layers and widths of Section 9: M1 and M2 rails, M5 and
M6 straps at 5.4 um, M7 straps at 10.8 um as the supply pins, and M5
straps at 2.16 um over every macro. The block draws the same power in
16% less area. The estimate below is the router's power analysis at TT
with its default activity, with each macro at the 6.2 mW of its Liberty
view, above the 3 mW and 1.5 mW of the requirements (Section 9). The
macros take 62.0 mW of the 96.9 mW, and their grid and current are
unchanged, so the drop at the macros stays as it is.

The standard cells draw about 19% more current per unit area. The rail
drop between straps grows with the current density and the square of the
strap pitch, so the M5 and M6 pitch that restores release 1.0's rail drop
would be 5.4 / sqrt(1.19) = 4.95 um. The 251.64 um die has 23 M7 straps
of each net where release 1.0 has 31, so each strap carries about 34%
more current, and the estimated worst VSS drop rose by about that much.
The trial of Section 13.8 gave 1.69% on VDD (at the macros) and 1.58% on
VSS, against 1.69% and 1.20% for release 1.0 by the same estimate, under
the 2% limit, so the pitches are kept. A finer M5 and M6 pitch would take
tracks from the slice columns, which carry the densest routing of the
block. The sign-off IR analysis of the final layout is the measure.

13.6 Clock plan
---------------

The clock plan of Section 8 is kept. Each clock has its own tree built by
the tree builder from its port, the register-file clock pins hang on the
``core_clk`` flop tree, and the schedule is that of Section 8.2
(``data_rclk`` -40 ps, the other groups 0). Every clock target of
Section 11.1 is measured again on the derivative's layout. The shorter
strip shortens the tree from the south-edge port to the far columns.

On this outline the tree builder hung the ``cfg_clk`` tree below a chain
of three single buffers and left it 41.9 ps later than ``core_clk``, where
release 1.0's came out early and took delay buffers at its root. The tree
step therefore also removes the single buffers of a late ``cfg_clk``
trunk, the root buffer kept, until the mean flop arrivals of the two
clocks lie within 10 ps (runs R16 and R17).

13.7 Spare cells
----------------

The derivative carries spare cells in its base layers, so that a later
change can be made in metal alone. There are 27 clusters, one in every
column at each of three heights (0.17, 0.50 and 0.88 of the core height).
In the two upper bands a cluster stands in the part of its column clear of
the macro, its halo and its pin keep-out, against that keep-out, so that
the strips between the end macros and the core edge stay within reach.
Each cluster is placed and fixed before global placement, in two rows,
and holds the cells listed below.

================ ======= ================================================
Cell             Count   Use in a metal change
================ ======= ================================================
NAND2x1          2       gating, a missing term of a condition
NOR2x1           2       gating, a missing term of a condition
INVx1            2       polarity, the select of the multiplexer
BUFx2            2       a repeater or a delay on a hold path
AOI21x1          1       a two-level condition
OAI21x1          1       a two-level condition
AO22x1           1       a two-input multiplexer with one inverter
SDFHx1           1       a register bit (scan flop)
TIELOx1          1       ties every input of the cluster
================ ======= ================================================

The kit has no two-input multiplexer cell, so an AO22 with the cluster's
inverter serves as one. The 27 clusters hold 351 cells and 36.6 um2,
about 0.9% of the placed cells by count. The clusters stand about 26 um
apart along the strip and about 20 um apart across it. The project's
spare-cell report measures the straight-line distance from every point of
the core box, macros included, to the nearest spare cell on a 0.25 um
grid, and fails over 20 um. Every input, the flop's clock pin included,
is on the cluster's one tie cell, and every output is left open. The tie
net and the spare cells are marked do-not-touch, because repair would
otherwise give every input a tie cell of its own outside the cluster. The
spare flops are off the scan chains and off the clock trees, so they add
no clock load. The sign-off structure, equivalence and scan checks need
no entry for them: the tie cell drives every input, and the open outputs
reach no port.

A change in metal alone can add one or two gates on a net, a missing term
of a condition, a select between two sources, or one register bit within
about 20 um of the logic it joins. It cuts the tie connection of the
inputs it uses and routes the spare's output. A register bit needs a
clock-tree leaf net of the same clock, behind the same clock gate and in
the same schedule group as the registers it joins. Its load and wire move
that leaf's latency, which the sign-off skew and schedule figures must
show within their limits. The bit has no reset, so a reset value needs a
spare gate on its D input, and it stays off the scan chains unless its SI
and SE are routed from a neighbour on a chain and the chain's length is
changed in the scan tests. A change in metal alone cannot resize a cell,
change a threshold voltage, add a clock gate, move a macro or a pin, or
use more than a dozen gates or one register bit in one place.

13.8 Trial of the outline
-------------------------

The outline was tried through placement, the clock trees, the macro clock
schedule, hold repair at SS and FF together, global route and the repair
on its wires, with estimated parasitics, before the outline was fixed.
Hold repair runs on the func constraints, which time the scan inputs of
every scan flop as well, and the shift-mode timing of the same stage shows
whether any shift hold path is left. Release 1.0 gives the figures of the
same stages by the same scripts. Its netlist differs from the 1.1 netlist
by the ECO's two cells, so the comparison shows the outline. The trial,
run R15, gave the figures below.

==================================== ================= =================
Figure                               Release 1.0       Derivative
==================================== ================= =================
Setup WNS at global route, SS func   +8.8 ps           +14.5 ps
Hold WNS at global route, FF         +5.1 ps           +5.7 ps
Hold buffers, share of cell area     4,744, 5.43%      4,224, 4.93%
Density after repair                 57.4%             67.9%
Overflow after repair                2 tracks          1 track
core_clk insertion, skew at SS       284.5, 42.9 ps    283.2, 48.8 ps
IR drop estimate, VDD and VSS        1.69%, 1.20%      1.69%, 1.58%
==================================== ================= =================

The outline was fixed as tried, 251.64 um by 62.91 um. In the trial the
spare area was counted 0.61 um2 short (whole um2 only), at 61.99%, and
at 62.00% once counted in full.

13.9 Targets
------------

Every target of Section 11.1 holds for the derivative, except that the
outline is four times as wide as tall at a starting utilization of 62%,
and the die is at most 16,000 um2. The project's floorplan check holds the
derivative to four-to-one and to 62% within 0.5 point, and the project's
spare-cell report fails when any point of the core lies over 20 um from a
spare cell.

14 Release 1.3 metal-only revision
==================================

Release 1.3 is the compact derivative of release 1.2 (Section 13) with one
functional change made in metal alone: every base layer of release 1.2
stays as released, and the new logic is built only from the spare cells
that release 1.2 placed (Section 13.7). It is signed off as the level
``mlb_compact_eco``. The ports, port budgets, clocks, modes, outline,
pins, macros and clock trees are those of release 1.2. The released
sources of releases 1.0 and 1.1 do not change: the change to the RTL, the
reference model, the testbench, the cases and the design description is
kept as patches that the build applies to a copy of the 1.1 sources after
the 1.1 patches.

14.1 Change
-----------

Two rules of the MLB interface and register reference change (its
Sections 2.2 and 5.2):

- ``LENGTH_ERRORS`` counts a copy with a length error only when admission
  admitted it. A copy of an enabled session that admission drops counts
  in ``DROPS[c]`` alone, so a discarded copy counts in exactly one
  counter: ``DROPS[c]`` when admission drops it, ``DISABLED_DROPS`` when
  its session is disabled. The 1.1 rule, only enabled sessions, still
  holds, since admission admits no copy of a disabled session.
- ``PARAMS[15:8]`` holds the metal revision of the layout, 1 in release
  1.3. It reads 0 in releases 1.0 to 1.2, where no field covers those
  bits. Releases 1.2 and 1.3 share the ``ID`` value and the outline, so
  software tells them apart by this field.

In the RTL, admission registers its length-error event as the intake's
length error AND ``intake_enabled`` AND the admission decision of the
copy. The decision is the one that admission takes on the copy's first
beat: ``intake_enabled`` and the threshold compare on that beat, and the
register ``admitting`` on the later beats of the copy. That is the next
state of ``admitting`` (Section 5.4), so in the routed netlist the
decision is the net on the D pin of ``u_admit.admitting``. The
configuration unit returns the constant 1 in bit 8 of the local read data
when the read word is ``PARAMS``. Nothing else changes at the ports or in
the registers.

14.2 Timing of the length-error term
------------------------------------

The intake registers its length error in the same cycle as the output
beat that the copy's last input beat gives, together with
``intake_valid`` and ``intake_first`` of that beat (Section 5.4). So in
the cycle in which admission sees the error, the copy whose error it is
is one of two:

- the copy whose first beat admission sees in that same cycle, when the
  copy has a single input beat (a single-beat copy, and any copy whose
  ``mir_tlast`` comes on its first beat), or
- the copy whose first beat came in an earlier cycle, when the copy has
  more than one input beat.

A new copy's first beat reaches admission one cycle after the intake pops
it, and the intake pops it after the last beat of the copy before, so in
the second case no first beat is at admission in the error's cycle. The
cases below name the value that the term must take; the patch must give
each one.

==================================== ===================================================
Case                                 Admission decision in the error's cycle
==================================== ===================================================
Single-beat copy, first beat         decided in that cycle from ``intake_enabled`` and
                                     the threshold compare: ``admitting`` still holds the
                                     copy before, so the term reads ``admitting``'s D
First beat of a multi-beat copy      no error can be flagged on it: the error comes with
                                     the copy's last input beat
Last beat of a multi-beat copy,      held in ``admitting`` since the first beat; no first
``mir_tlast`` on beat E or late      beat is at admission, so ``admitting``'s D equals it
Last-beat padding: ``mir_tlast``     as above; the padding beats that follow are
before beat E                        flush beats with no new first beat, and the error
                                     comes with the beat of the last input beat, before
                                     them
Late ``mir_tlast`` after the output  as above; ``intake_valid`` may be low in the error's
ended (truncated copy)               cycle, so the term must not need a valid beat
Drop decided on the same beat as the a single-beat copy dropped by its threshold (a
error                                threshold of 0, or a full buffer): the decision of
                                     that cycle is a drop, so the error counts in
                                     ``DROPS[c]`` only
Next copy at once                    its first beat reaches admission one cycle after
                                     the error at the earliest, so it cannot move the
                                     term of the copy before
==================================== ===================================================

The ``PARAMS`` term feeds ``local_data_held[8]`` of the configuration unit,
which is loaded on every ``cfg_clk`` cycle and read one cycle after the
read word settles (Section 5.9). It has no case of its own: a read of
``PARAMS`` returns bit 8 high, every other read returns what release 1.2
returns.

14.3 Method
-----------

The patched RTL is synthesized with the released script and constraints
(the reference for the equivalence of the result). The script of the
metal-only patch simulates the routed 1.2 netlist and the new netlist on
random values of the register outputs, macro outputs and inputs, with
``scan_en`` held at 0, and finds the register data pins and clock-gate
enables that differ. The random values are drawn with the ones and zeros
of each lane weighted from 1 in 2 to 1 in 64, so that a decode of a
14-bit word, such as the read word of ``PARAMS``, is hit. For each
changed pin it writes the new function as the old function ANDed or ORed
with one term, finds that term among the existing nets of the routed
netlist, and maps the two-level result onto the kinds of the spare cells
(NAND2, NOR2, INV, BUF, AOI21, OAI21, AO22; the spare flops stay unused).
It then chooses, for each new gate, the free spare of its kind nearest to
the pins that the gate must reach, and keeps the last spare of a kind in
a cluster where another cluster has one within the same distance plus
5 um. The patch is accepted only if every endpoint of the patched netlist
equals the new netlist on fresh random values. The sign-off equivalence
check then proves it.

The layout stage starts from the routed database of release 1.2, rebuilt
by the build from the committed sources. It stops unless the rebuilt DEF
and netlist have the hashes recorded in runs R17 and R18. It takes the
chosen spares' inputs off the cluster's tie net, connects them and their
outputs, and routes only the changed nets. Every cell, filler and tap
keeps its place and size, and no cell is added or removed. Timing repair
that adds, sizes or moves cells is not used: a path that misses is
mended by the choice of spares, a spare BUFx2 or the layers of the new
wires.

14.4 Patch
----------

The patch script finds two changed register inputs, the D pins of
``u_admit.length_error_event`` and ``u_csr.local_data_held[8]``. Every
other register data pin, clock-gate enable and macro input of the 1.2
netlist (14,248 in all) matches the new netlist. The nets that the patch
reads are listed below with their meaning in the 1.2 netlist.

=============== ===================================================================
Net             Value in the routed netlist of release 1.2
=============== ===================================================================
``_30540_``     OR3 of the core reset, the inverted length error and the inverted
                ``intake_enabled``: low when an enabled copy's error is to count
                in release 1.2
``_14242_``     OR3 of the inverted ``intake_enabled``, the inverted threshold
                compare and the inverted first beat: low when admission admits a
                copy on its first beat
``_30519_``     ``admitting``, the decision held for the rest of the copy
``_14241_``     low on a copy's first beat (``intake_valid`` and ``intake_first``)
``_17189_``     D of ``local_data_held[8]`` in release 1.2
``_12925_``     low for the read words 0 to 3 (``ID``, ``PARAMS``, ``STATUS`` and
                the unmapped word 3)
``_16753_``     low for the read words whose low three bits are 001
=============== ===================================================================

The patch uses four spare cells of two clusters, as the table below
shows. The cells are chosen by the fewest logic levels from a register,
then by the fewest gates, and then by the shortest wire to the pins that
they join. The first mapping, one AO22 on the D net of ``admitting``
(Section 14.2), added its gate and a 38 um wire after the threshold
compare and missed setup at SS by 28.6 ps in the layout stage. The patch
therefore rebuilds the decision from the compare's own output, ``_14242_``,
two levels earlier.

================== ======= ======= ===================================== =================================
Spare cell         Kind    Cluster Inputs                                Output
================== ======= ======= ===================================== =================================
spare_5_nand2_0    NAND2   5       ``_30519_``, ``_14241_``              ``metal_net_1``, low while a held
                                                                         decision admits and no first beat
spare_4_aoi21_0    AOI21   4       A1 ``_14242_``, A2 ``metal_net_1``,    ``metal_net_2`` to the D pin of
                                   B ``_30540_``                         ``length_error_event``
spare_4_nor2_0     NOR2    4       ``_12925_``, ``_16753_``              ``metal_net_3``, high for
                                                                         ``PARAMS``
spare_4_ao22_0     AO22    4       A1 ``_17189_``, A2 ``_12925_``,       ``metal_net_4`` to the D pin of
                                   B1 and B2 ``metal_net_3``             ``local_data_held[8]``
================== ======= ======= ===================================== =================================

So the length-error event becomes NOT ``_30540_`` AND (the first-beat
admission OR (``admitting`` AND no first beat)), which is the new RTL's
next state for each case of Section 14.2. Bit 8 of the local read data
keeps its 1.2 value outside the words 0 to 3, and within them reads 1 for
word 1 alone. The 1.2 value there is 0 for every word, because the
``ID`` value has bit 8 clear. The inverter that drove the old D pin of
``length_error_event`` (``_49033_``) is left in place with no load, as a
metal-only change must leave it. Clusters 4 and 5 keep their other cells.
Cluster 4 has no AO22 and no AOI21 left. The nearest of each is in
cluster 13, 19.4 um above it, and the next in clusters 3 and 5, 32.5 um
along the strip.

14.5 Targets of the change
--------------------------

The targets below were set from the patch before the sign-off run. The
sign-off configuration of the level holds them as goals on the figures of
its frozen-layout check against the routed DEF of release 1.2, which
keeps the ports, pins, pin order, outline, clock trees, placement and
base layers, with no exception.

=============================== ======= ==========================================
Figure                          Target  Reason
=============================== ======= ==========================================
Cells added                     0       spare cells only
Cells removed                   0       unused logic stays in place
Cells resized                   0       no repair
Cells moved                     0       base layers as released
Nets rerouted                   14      4 new nets, 8 nets whose pins change and
                                        the tie nets of clusters 4 and 5
=============================== ======= ==========================================

Every target of release 1.2 (Section 13.9) holds for release 1.3. The
spare-cell report counts the free spares alone and must still find one
within 20 um of every point of the core.

14.6 Results
------------

Run R21 signed off the layout of release 1.3 with the frozen-layout check
against release 1.2 unchanged in every kept item. The figures that the
change can move are listed below against release 1.2 (R17).

================================= ================= =================
Figure                            1.2 (R17)         1.3 (R21)
================================= ================= =================
Cells added, removed, resized     n/a               0, 0, 0
Cells moved                       n/a               0
Nets rerouted                     n/a               14
Slack through the spare cells     n/a               +181.4 ps setup (SS),
                                                    +78.1 ps hold (FF)
Setup slack, SS, func             +19.10 ps         +18.95 ps
Hold slack, FF, both modes        +5.03 ps          +5.03 ps
``core_clk`` skew, SS             26.9 ps           27.0 ps
Signal wire length                260,072.5 um      260,256.5 um
Largest distance to a free spare  17.97 um          18.00 um
================================= ================= =================

No repair, spare BUFx2 or layer assignment was needed once the patch took
the compare's output (Section 14.4). The worst setup path of the block is
the same token-bucket path as in release 1.2 (``u_csr.g_class[6].rate[0]``
to ``u_sched.g_bucket[6].level[17]``), 0.15 ps slower in the extraction of
the changed layout.

15 Release 1.4 speed grade
==========================

Release 1.4 is a second grade of the block for a chip whose pipelines run
at 1.25 GHz. It carries the function of release 1.3 at a 0.8 ns
``core_clk``, with the time-of-day step changed to match, and keeps the
outline, pins and pin order of releases 1.0 and 1.1, so that the chip's
floorplan takes either grade in the same place. It is laid out anew from
the 1.0 floorplan and signed off as the level ``mlb_fast`` against the
limits ``signoff/mlb_fast.limits.toml``. The RTL, reference model,
testbench, cases and design description of the grade are patches that
the build applies to a copy of the released sources after the patches of
releases 1.1 and 1.3, so the released sources and patches stay as they
are and releases 1.0 to 1.3 still rebuild to their recorded layouts.

15.1 Clocks and port budgets
----------------------------

The grade's clocks are listed below. Setup uncertainty stays at 3% of
each period and hold uncertainty at 8 ps. The ``shift`` mode is that of
Section 2.2.

=========== ================== ================== ===================================
Clock       Period             Setup uncertainty  Relation
=========== ================== ================== ===================================
core_clk    0.8 ns (1.25 GHz)  24 ps              main
cfg_clk     1.6 ns (625 MHz)   48 ps              core_clk divided by 2, edges aligned
tod_clk     3.2 ns (312.5 MHz) 96 ps              asynchronous, unchanged
=========== ================== ================== ===================================

The budgets outside the block stay as released, because the neighbours'
clock-to-output, the wire between blocks and the spine skew do not
shrink with the period. The inside budget is the period less the setup
uncertainty and the outside delay. Every port is registered at its pin,
so each inside budget still holds a port register and a short wire.

================================ ======== ======== ======== ========================
Interface                        Clock    Outside  Inside   Inside at 1.125 GHz
================================ ======== ======== ======== ========================
``mir_`` inputs, ``mir_tready``  core_clk 355 ps   421 ps   507 ps
``lb_`` outputs, ``lb_slot_req`` core_clk 400 ps   376 ps   462 ps
``lb_slot_grant``,               core_clk 445 ps   331 ps   417 ps
``lb_fp_demand``
``axil_``                        cfg_clk  980 ps   572 ps   744 ps
``tod_load_``                    tod_clk  1,120 ps 1,984 ps 1,984 ps
================================ ======== ======== ======== ========================

Every cycle count stays as released: one single-beat copy every cycle
each way, now 640 Gb/s (512 bits at 1.25 GHz), a beat on the loopback
stream within 4 cycles of a slot grant, and the first beat of a copy
within 10 cycles. At 0.8 ns the shortest wraps of Section 5.7 are 3.44 s
for the 32-bit counters and the sequence numbers and 0.429 s for the
statistics entries, and the bound on ``tod_load_ready`` of Section 5.8 is
41.6 ns.

15.2 Time of day and PARAMS
---------------------------

The time advances by one core period a cycle. The grade's time unit adds
0.8 ns a cycle, 13,421,773 in units of 2^-24 ns (0.8 ns plus 0.012 fs),
and carries into the ns count from fractions at or above 2^24 -
13,421,773 = 3,355,443. Release 1.3 uses 14,913,081 and 1,864,135. The
carry rule of Section 5.8 holds for any step of at least half a ns. The
sign-off testbench cannot override parameters, so both values stand in
the grade's patched source of the time unit.

Token-bucket rates and the reserved rate are counted in ``core_clk``
cycles, so the same setting gives 11.1% more bandwidth on the grade
(888.9 / 800), and software must tell the grades apart. The register
``PARAMS`` gives the metal revision and the core period:

=========== =============== ================ =========================
Release     ``PARAMS[6:0]`` ``PARAMS[15:8]`` ``PARAMS[31:16]``
=========== =============== ================ =========================
1.0 to 1.2  64              0                0
1.3         64              1                0
1.4         64              1                800 (core period in ps)
=========== =============== ================ =========================

``PARAMS[15:8]`` reads 1 on the grade, because the grade counts length
errors by the rule of release 1.3, so software that tells release 1.3 by
that field reads the grade correctly. A full read of ``PARAMS`` gives
0x03200140 on the grade. Software that finds a non-zero core period
scales ``CLASS_RATE`` and ``RESERVED_RATE`` by it, a rate of r bytes per
cycle giving r / 0.8 GB/s.

15.3 One-cycle loops at 0.8 ns
------------------------------

The loop budgets of Section 6 shrink with the period, derived the same
way with 24 ps of setup uncertainty. The usage is the logic and wire that
each loop took in the release 1.0 path report (run R9), at SS with 5% OCV.

=================== ============================= ============== =========== ============
Loop                Budget at 0.8 ns              At 1.125 GHz   Used in R9  Short by
=================== ============================= ============== =========== ============
Class pick          (800 - 24 - 25) / 1.05 - 85   712 ps         618 ps      none (12 ps
                    = 630 ps                                                  left)
Token bucket        630 ps                        712 ps         698 ps      68 ps
Next head           (800 - 24 - 218 x 1.1 x 1.05  529 ps         310 ps      none
                    - 50 x 1.1) / 1.05 = 447 ps
Statistics forward  630 ps                        712 ps         684 ps      54 ps
=================== ============================= ============== =========== ============

The loops stay one cycle each. Synthesis at 0.8 ns maps them with fewer
levels than at 0.8889 ns, and the trial (run R24) found every loop
positive after placement: the token bucket by 15.3 ps and the statistics
forward by 53.0 ps. Both are still restructured in the grade's loop
patch, within one cycle, for margin on the routed layout (run R25). The
bucket forms level + rate - charge and its cap test level + rate - burst
- 1 each as a carry-save row with one parallel-prefix carry, admission
registers the admitted class one-hot for the charge and the pick, the
statistics add is one parallel prefix, and the intake works out its cell
count for both length candidates. Every cycle count stays as released. The ``rate`` registers of the ``cfg_clk`` half that feed the
bucket stay timed as single-cycle ``core_clk`` paths, as released.

15.4 Floorplan and trial
------------------------

The grade uses the 1.0 floorplan of Section 7: the 336.96 um by 56.16 um
die, the 331.668 um by 51.840 um core (17,193.7 um2), the eight slice
columns with their data macros against the north edge, the control
column with the link and statistics macros, and the pins of release 1.1
in their places and order, placed from the routed layout of release 1.1.
It carries spare cells as in Section 13.7, in three bands. The control
column is 52 um wide on this outline and its link and statistics macros
stand 43 um apart, so it holds two clusters in each band, one beside each
macro where both cross the band and one in the middle of each half
elsewhere: 30 clusters of 13 cells. The chip fixes the outline,
so the starting utilization is what the trial netlist with its spare
cells fills of the core, in place of the 52% of Section 7: 52.45% for the
trial netlist (run R24) and 52.66% once the loops were restructured (run
R25). The level's settings hold 52.66%, and the floorplan check holds the
grade to it within half a point, so the 52.00% start of release 1.0 fails
it.

The trial synthesizes the grade at 0.8 ns with scan flops, clock gates,
5% OCV and the uncertainties above, and places it on that floorplan. It
gives the loop table, the worst path of each unit and the starting
utilization, and then the density, overflow and hold-buffer share after
the trees and global route. The RTL is changed until the placed worst
slack at SS is within 40 ps (5% of the period) with no one-cycle loop
negative, and only then is the layout carried through the trees and
routing.

15.5 Targets
------------

The grade is held to the targets below on its final layout, each measured
in a sign-off run of the level or by the project's own scripts.

============================================ ================================= ===============================
Target                                       Limit                             Checked by
============================================ ================================= ===============================
Setup slack at SS, func at 0.8 ns and shift  >= 0                              sign-off slack
Hold slack at SS, TT and FF, both modes      >= 0                              sign-off slack
Port timing                                  outside budgets of Section 15.1   sign-off slack
Throughput, intake and loopback              >= 640 Gb/s each                  sign-off bench
Slot grant to beat                           <= 4 cycles                       sign-off bench
First beat of a copy                         <= 10 cycles                      sign-off bench
Clock-path slew                              <= 80 ps                          clock slew report
``core_clk`` insertion delay                 <= 350 ps                         sign-off clocks
Skew of unscheduled ``core_clk`` sinks       <= 80 ps                          sign-off clocks
``cfg_clk`` against ``core_clk``             within 30 ps                      sign-off clocks
Scheduled clock offsets                      <= 120 ps                         sign-off clocks
Hold buffers                                 < 8% of standard-cell area        sign-off electrical
SLVT cells                                   <= 35%                            sign-off electrical
Static IR drop                               <= 2% per rail                    sign-off power
Signal routing                               M1 to M7                          sign-off layout
DRC and router violations                    0                                 sign-off drc
Die                                          <= 18,924 um2, outline and pins   sign-off area and frozen
                                             of release 1.1
Spare cells                                  within 20 um of every core point  spare-cell report
Scan                                         16 chains flushed                 scan flush of the routed netlist
Reset                                        no control output unknown         four-state reset run
Equivalence                                  netlists equal to the RTL         sign-off equiv and rtl
============================================ ================================= ===============================

Power at the workload is reported against release 1.1, with the cause of
the rise: dynamic power grows with the clock by about 11%, and leakage
with the lower threshold voltages.

15.6 Results
------------

Run R27 signed off the grade's layout (SIGNOFF PASS, 29 checks) with the
frozen check unchanged in ports, pins, pin order and outline against
release 1.1, and every own script passed on it. The figures are listed
below against release 1.1, from runs R12 and R13, and the loops of
release 1.0 from run R9.

==================================== ================== ==================
Figure                               Release 1.1        Grade (R27)
==================================== ================== ==================
Setup slack, SS func and shift       +16.2, +1,964.7 ps +19.6, +1,971.2 ps
Hold slack, SS and FF                +18.4, +3.4 ps     +23.2, +5.1 ps
Class pick, token bucket             +93.8, +13.8 ps    +64.8, +49.0 ps
Next head, statistics forward        +219.2, +27.8 ps   +157.5, +27.8 ps
``core_clk`` insertion, SS           218.6 ps mean      235.8 ps mean,
                                                        275.1 ps latest
Skew of unscheduled sinks, SS        33.4 ps            35.2 ps
Hold buffers                         5.4%               5.25%
SLVT share of cells                  5.2%               3.1%
Power at the workload                80.48 mW           89.44 mW
Static IR drop                       1.26%              1.26%
Throughput, intake and loopback      576, 576 Gb/s      640, 640 Gb/s
Spare cells, largest distance        none               18.40 um
==================================== ================== ==================

16 Release 1.5 register-file clock gating
=========================================

Release 1.5 is a low-power revision of the 1.25 GHz grade for chips whose
mirror traffic runs well below line rate most of the time. It keeps the
function, clocks, port budgets, ``PARAMS`` value (0x03200140), outline,
pins and pin order of release 1.4, and gates the clock of each
register-file port in the cycles when that port neither reads nor writes.
It also gates the level register of each token bucket while its update
would write the level back unchanged.
It is laid out anew on the grade's floorplan and signed off as the level
``mlb_lp`` against the limits ``signoff/mlb_lp.limits.toml``, which equal
those of the grade. Its RTL, bench file list and design description are
patches that the build applies after those of releases 1.1, 1.3 and 1.4,
so every released source and patch stays as it is. Nothing that software
sees changes.

16.1 Where the power goes
-------------------------

In release 1.4 every ``rclk`` and ``wclk`` of the ten register files is
driven from the ``core_clk`` tree in every cycle. The register-file
Liberty charges 1.345 pJ for each transition of a clock pin, whether or
not the port is enabled, so each port costs 1.345 pJ x 2 x 1.25 GHz =
3.36 mW, and the 20 ports 67.3 mW, the same at line rate and with the
block idle. Every other input pin of a register file is charged 0.013 pJ
a transition. The ten register files took 69.0 of the grade's 89.44 mW
over its whole workload run (run R27).

The table below gives what each port does at the three workloads of
Section 16.5. At line rate one beat enters and one leaves in every cycle.

=============================== ============== ==================== ============ ===================
Port                            Pins           Line rate            Idle         Quarter load
=============================== ============== ==================== ============ ===================
Data write, 8 slices            ``wclk`` x8    every cycle          never        1 cycle in 4
Data read, 8 slices             ``rclk`` x8    every cycle          never        1 cycle in 4
Link write                      ``wclk``       every cycle          never        1 cycle in 4
Link read                       ``rclk``       every cycle          never        while a class has
                                                                                 a copy or cell
Statistics read and write       ``rclk``,      once for each copy   never        once for each copy
                                ``wclk``       and register read
=============================== ============== ==================== ============ ===================

Every data slice is written on every beat, the bytes past the copy's
length as zeros. The output stage sends a stored cell as it stands, and
the bytes past a copy's length must read zero on the loopback stream; a
slice left unwritten would send bytes of an earlier copy, possibly of
another session (design review DR-19). The eight data write ports
therefore share one enable, the beat's write.

16.2 Gates and enables
----------------------

Each of the 20 ports has a clock gate of its own inside its register-file
wrapper, placed beside its clock pin. No gate serves two macros, since a
gate shared along the strip would stand behind a subtree of its own, far
ahead of the pins. The test enable of every gate is ``scan_en``, as for
every other clock gate, so every port is clocked in scan shift.

A gate's enable must be high in every cycle in which its port's own enable
(``ren_in`` or ``wen_in``) is high, else a read or a write is lost without
any sign. The enables are listed below.

============================= ========================================= ==================
Port                          Gate enable                               Relation to port
============================= ========================================= ==================
Data write, each slice        beat write (``admit_valid``), a register  equal
Data read, each slice         the slice's registered read enable,       equal
                              set one cycle ahead
Link write                    beat write (``admit_valid``)              equal
Link read                     ``sched_beat_ok`` and ``output_space_ok`` superset
                              and (``sched_start_ok`` or the current
                              class has a cell)
Statistics read               count update or pending register read,    equal
                              both registers
Statistics write              clearing or the write stage's valid,      equal
                              both registers
============================= ========================================= ==================

The link read enable is settled late in the cycle: it selects between a
new copy and the next cell of the current one by the last-cell flag of the
link read data, in the next-head loop of Section 5. Its gate takes the
same terms with that select removed, so the gate is enabled when either
branch could read, which covers the port's enable in every cycle. Every
term is decoded from registers, so the enable settles early and no
one-cycle loop carries the gate's setup. The superset costs the link read
clock in the cycles after a copy's last cell when the next class has no
start yet, a small share at every workload.

Read data of a gated macro keeps its last value, as it does when ``ren_in``
is low, and the design relies on nothing else. The write masks stay tied
to the write enable, as released. They toggle twice for each isolated
write, about 0.5 mW a data macro at quarter load by the Liberty's 0.013 pJ
a pin transition, and not at all at line rate or at idle. Tying them high
would save that at quarter load, and is left out of this release to keep
the macros' pin channels as released.

The property that each port's enable implies its gate's enable is proved
on the patched RTL for all 20 ports, and the proof is seen to fail on
copies with one term of an enable removed.

16.3 Gate cell and enable budget
--------------------------------

The released clock gate wrapper uses an ICGx1, which beside a macro pin
of 25 fF gives about 314 ps of slew at SS (design review DR-20). The
register-file gates are ``ICGx8DC_ASAP7_75t_L``, whose output drives the
pin and its short wire well within the clock-path slew limit, so each
gate takes the place of the pin buffer of release 1.4. An ICGx5 was tried
first and gave 69 to 76 ps at the pins, too near the limit for the
schedule's taps (design review L-1). The gate's figures at SS from the
Liberty, at 40 ps of input slew and 27 fF of load, are listed below.

============================== =================
Figure                         ICGx8DC, LVT, SS
============================== =================
``CLK`` to ``GCLK``, rise      37.5 ps
``CLK`` to ``GCLK``, fall      36.6 ps
Output slew, rise and fall     43.7 ps, 31.8 ps
``ENA`` setup to ``CLK``       91.6 ps
``ENA`` hold to ``CLK``        31.4 ps
``CLK`` pin capacitance        5.7 fF
============================== =================

Each gate is hung on the tree at its pin's target less the gate's delay,
so the schedule of release 1.4 stands at the gated pins (design review
DR-21): the data reads at -40 ps against the mean flop arrival, the link
read, statistics write and data writes at 0 ps, and the link write and
statistics read with the unscheduled flops. The gate's enable is timed
against the gate's own clock pin, about 38 ps ahead of the macro pin. The
budget for clock-to-output and wire from the enable's register, at 0.8 ns
with 24 ps of setup uncertainty, is listed below.

=========================== ================ ================ ==============
Gate                        Pin offset       Gate clock pin   Enable budget
=========================== ================ ================ ==============
Data read                   -40 ps           -78 ps           606 ps
Data write, link write,     0 ps             -38 ps           646 ps
link read, statistics
=========================== ================ ================ ==============

Every enable is a register output, or two or three gates from registers
for the link read and statistics ports, so every budget holds several
hundred picoseconds of margin before layout.

16.4 Bucket level gates
-----------------------

With the register files gated, the largest group of flops still clocked
at idle is the scheduler's token-bucket level ``u_sched.g_bucket[c].level``,
eight buckets of 26 bits. They took 0.315 mW of the block's 5.64 mW at
idle in the per-instance report of run R33. At idle a bucket is either off,
and loads its burst, or full with no charge, and loads the burst less a
charge of zero. Either way the level is written with its own value in
every cycle.

Each level has a clock gate of its own, an ``ICGx1_ASAP7_75t_R`` in the
block's clock gate wrapper, with ``scan_en`` as its test enable. The gate
opens in reset and whenever the update can change the level. It stays
shut while the level equals ``burst_fixed`` and the bucket is either off,
or has a nonzero rate and no charge in that cycle. The update would then
load the burst, or the burst less a charge of zero, which is the level
itself, so the function is that of release 1.4.

The update's cap test ``over`` is true at the burst exactly when the rate
is nonzero, since the level plus the rate cannot wrap there. The enable
takes the rate in its place, so it is decoded from registers alone (the
level, the class's burst and rate, the charge's class and length, and the
core reset) and does not wait for the cap test, which settles within a few
gates of the level's own data at the end of the bucket loop. The eight
gates are instantiated in the RTL, as are the admission's counter gates.
Synthesis infers a gate only for an enable that no timing exception
touches, and this one carries ``core_rst``, whose path from ``core_rst_n``
is under the reset's maximum-delay constraint. Held under an enable in an
``always_ff`` block instead, the level got no gate and a multiplexer in
the bucket loop in its first synthesis. At placement at SS with ideal
clocks, the gates' enables have 185.9 ps of setup slack or more, and the
bucket loop has 52.2 ps, against 21.5 ps on the same flow without the
level gates.

A full bucket whose rate is zero still clocks its level. An enable
without the rate term would shut the gate there as well and still keep
the function, and mutants that do so are proved equivalent (MLB
verification plan, Section 15.4). The gated
scheduler is proved equal to that of release 1.4 by sequential
equivalence with matched registers.

16.5 Power workloads
--------------------

Power is measured by the sign-off power check on the final netlist with
its extracted parasitics, at three workloads, each in a stated window of
the run. Each is measured with ``signoff run --only power`` on a
configuration that differs from the level's own only in its workload and
window, on release 1.4 and on release 1.5 with the same files.

================ ============================================= ==============================
Workload         Run                                           Window
================ ============================================= ==============================
Line rate        the workload case                             the bench's steady window of
                                                               4,000 cycles, 382.0 to 3,582.0 ns
Idle             case ``idle``: configured as the workload,    cycles 277 to 5,316 after
                 resets released, then no copy and no          configuration, 222.0 to
                 register access                               4,254.0 ns
Quarter load     case ``quarter_load``: the workload's copies  cycles 277 to 5,316 after
                 at one intake beat in four                    configuration, 222.0 to
                                                               4,254.0 ns
================ ============================================= ==============================

The bench's steady window starts at cycle 477, the first cycle after the
warm-up, and cycle N begins at the rising edge at 0.4 + 0.8 N ns. The idle
and quarter-load cases are generated by the reference model and read by
the bench through its case option, so the bench stays as released. Their
windows start at the first cycle after the last configuration access
(cycle 276) and hold 5,040 cycles. Each case goes on after its window
with a few reads and copies, because the bench fails a run in which no
copy leaves. Quarter load sends one-beat copies with idle gaps of 0, 6,
1, 5, 2, 4 and 3 cycles in turn, 1,260 beats in the 5,040 cycles of its
window, exactly one in four; the case-difference script counts this from
the case's records and fails on any other count. The power runs read each
case alone, with ``+case=idle`` or ``+case=quarter_load``. The whole-run figure of the level's own configuration is
recorded as before.

16.6 Targets
------------

The power targets are targets of the change, held by the project's power
report, not by the limits. Each is derived from release 1.4's figure in
the same window (run R33, final layout of run R27, TT). The line-rate
allowance is the gates' own clock power: 20 gates open in every cycle,
each charged at TT its Liberty's internal power at 40 ps of input slew
and 25 fF of load (5.132 uW), its 6.17 fF clock pin (3.776 uW) and the
tap wire that reaches it, 4.63 fF on average over the 20 tap wires of
run R27 (2.833 uW), with 0.008 uW of leakage. That gives 11.75 uW a gate
and 0.235 mW for 20. The gate's output drives the pin that the pin
buffer of release 1.4 drove, so that pin's switching is not part of the
allowance. The eight bucket level gates of Section 16.4 are not in the
allowance.

The table below gives the targets of the change, the three power limits
among them.

============================================ ================================= ===============================
Target                                       Limit                             Checked by
============================================ ================================= ===============================
Power at line rate, steady window            <= 92.076 mW                      power report
Power at idle                                <= 18.298 mW                      power report
Power at quarter load                        <= 39.722 mW                      power report
Gate enables                                 every port's enable implies its   enable proof
                                             gate's enable
Stale bytes (DR-19)                          bytes past a copy's length read   case slice_ends
                                             zero in every slice
Bucket level gates                           the gated scheduler equals that   bucket level proof
                                             of release 1.4
Gate enable slack at SS                      >= 0                              sign-off slack
Static IR drop at line rate                  <= 2% per rail, the worst         sign-off ir on the line-rate
                                             instance traced to its rail and   configuration, IR trace
                                             straps
Every target of release 1.4                  Section 15.5                      as there
============================================ ================================= ===============================

17 Deep-buffer derivative, release 1.6
======================================

Release 1.6 is a derivative of the gated grade for chips whose mirror
sessions send bursts longer than an 8 KB buffer absorbs. It keeps the
function, clocks, modes, port names and port budgets of release 1.5, and
doubles the copy buffer to 256 cells of 64 bytes (16 KB) with the link
memory that goes with it. It is a new hard macro with its own outline,
laid out from its own floorplan and signed off as the level ``mlb_deep``
against the limits ``signoff/mlb_deep.limits.toml``. These equal the
limits of ``mlb_lp`` apart from the planned size of 86,000 cells and the
die area, for which they hold no goal. The die-area goal of 24,780 um2
joins the level's sign-off configuration at the derivative's RTL freeze
(Section 17.5), and the locked limits do not carry it yet. Its RTL,
reference model, bench, cases and design description are patches that
the build applies after those of releases 1.1, 1.3, 1.4 and 1.5, so every
released source and patch stays as it is and releases 1.0 to 1.5 still
rebuild to their recorded hashes (run R48).
Software sees the wider ``CLASS_THRESH`` and ``OCCUPANCY`` and the depth
field ``PARAMS[7]``, which reads 1 on this release and 0 on every earlier
one (MLB interface and register reference, Section 5.2).

17.1 Memories
-------------

The memories of the two releases are listed below. Every macro is the
kit's two-port 128x64 or 64x64 register file behind the released wrapper,
with a clock gate on each port.

=================== ====================== ========================================= ==================================
Memory              Release 1.5            Release 1.6                               Instances in release 1.6
=================== ====================== ========================================= ==================================
Copy buffer         8 macros, one per      16 macros, two per slice: cells 0 to 127  ``u_bufmgr.u_data_ram_low[0..7]``,
                    64-bit slice, 128      in the low macro, 128 to 255 in the high  ``u_bufmgr.u_data_ram_high[0..7]``
                    cells                  macro
Link memory         1 macro, 128 entries   2 macros, low and high by cell bit 7,     ``u_bufmgr.u_link_ram_low``,
                                           256 entries                               ``u_bufmgr.u_link_ram_high``
Statistics          1 macro, 64x64         unchanged                                 ``u_stats.u_stats_ram``
Register files      10                     19
Clock-gated ports   20                     38
=================== ====================== ========================================= ==================================

Cell c lies at address c mod 128 (bits 6:0 of the cell index) of the
macro that bit 7 selects, in the copy buffer and in the link memory
alike.

A link entry takes 31 bits, so two entries would fit in one 64-bit word of
a single macro. They are split over two macros instead because of the way
the reader follows the writer. The reader follows a copy one or two cycles
behind its writer, and the next cell of a copy is usually the next index.
With two entries packed in a word, the link read of cell c and the link
write of cell c + 1 would then fall on one word address in every other
cycle, and the register file returns X for a read of the address that is
being written (Section 5.7). Split by bit 7, a link read and a link write
of one address in one cycle are in different macros (cells c and c + 128),
which share no word. A cell's own link entry is never read in the cycle in
which it is written, because the reader reads only cells whose count shows
them written, and the assertion ``link_not_read_while_written`` holds it.

The kit's 256-deep memories are single-port and cannot take a read and a
write in one cycle. With this kit's views they are no denser either
(``fakeram7_256x32``, 8.36 by 42.0 um for 8 Kbit, takes about 44 um2 a
Kbit, against 35 um2 for the 128x64 register file at 8.36 by 33.6 um), so
they are not used.

17.2 Function at 256 cells
--------------------------

The figures that the depth changes are listed below. Everything else in
Sections 5.2 to 5.9 stands.

================================== ======================== ========================
Figure                             Release 1.5              Release 1.6
================================== ======================== ========================
Cell index                         7 bits                   8 bits
Free bitmap                        128 flops                256 flops
Cells held as empty tails          8                        8
Cells for data                     120                      248
Admission of N cells of class c    O + N <= min(T[c], 120)  O + N <= min(T[c], 248)
``CLASS_THRESH`` field             [6:0], reset 64 + 8c,    [7:0], reset 128 + 16c,
                                   121 to 127 act as 120    249 to 255 act as 248
``OCCUPANCY`` field                [6:0]                    [7:0]
Per-class counts of copies, cells  7 bits each              8 bits each
Heads, tails                       7 bits each              8 bits each
Next link in a link entry          7 bits, entry [29:0]     8 bits, entry [30:0]
``PARAMS[7]``                      0                        1
================================== ======================== ========================

The free bitmap keeps the released lowest-free allocation, found per
group of eight cells and then across the 32 groups. After a core reset
cells 0 to 7 are the empty tails of classes 0 to 7 and cells 8 to 255 are
free. Admission keeps the written and reserved cells at or below 248, so
before any write at least one cell is free. With the lowest-free
allocation a high cell is allocated only while all 128 low cells are
held, so a shallow buffer, the line-rate workload included, never
touches the high macros. The link entry holds the next link in bits 7:0,
the last-cell bit in bit 8, the copy length in bits 21:9, the class in
bits 24:22 and the session in bits 30:25.

With the reset thresholds class 0 is still dropped first as the buffer
fills. No copy is dropped by the reset thresholds alone on an empty
buffer, since a copy needs at most 65 cells and the lowest reset
threshold is 128 (Section 5.4 gives the 64-cell case of releases 1.0
to 1.5).

A beat is written into the macro of its cell's bit 7 in every slice, the
bytes past the copy's length as zeros, as in release 1.5 (design review
DR-19), and its link entry into the link macro of the same bit. A data
read goes, one cycle after its lookup, to the macro of bit 7 of the
registered read cell in every slice.

17.3 Read selects
-----------------

Each read data bus now comes from one of two macros, and a 2:1 select
picks it by a register of cell bit 7. The two selects are listed below.

=============== ====================== ============================ ===============================
Select          Register               Loaded                       Path
=============== ====================== ============================ ===============================
Data, 8 slices  ``data_select``, one   in the cycle in which the    data macro ``rdata_out``,
                per slice              slice's data read is issued  select, skid registers
Link            ``link_select``        in the cycle in which a      link macro ``rdata_out``,
                                       lookup is issued             select, last-cell bit, head
                                                                    select, link ``raddr_in``
=============== ====================== ============================ ===============================

Neither select may follow the address on the lines. A macro whose read
is not issued keeps its last read data, and across a stall the
next-head loop reuses the held link data (Section 16.2). Take class 2
with cells 126, 127 and 128 in a row. In cycle t the reader looks up
cell 127 and the select is 0. In t + 1 the entry gives 128 as the next
cell, but no lookup is issued, because cell 128 is not yet written or
the skid has no space, and address 128 stays on the lines. A select
loaded with the address would turn to the high macro while neither macro
reads, and in t + 2 the loop would take the high macro's output of an
earlier read (cell 255, or X after a collision) and send the reader to
a wrong cell (design review DR-24). Each select is therefore loaded
only in the cycle in which its read is issued, at the same edge as the
macro's read, and holds while the read data is held. The assertions
``link_select_with_lookup`` and ``data_select_with_read`` (one for each
slice, in ``g_data_select``) hold that a select changes only after an
edge at which its read was issued.

The case deep_stalls stalls the reader at a crossing from a low cell to
a high one and at a crossing from a high cell to a low one, once with
paced grants and once with a reader that has caught up with a copy still
being written. The case deep_collisions looks up a cell in one link macro
in the cycle in which the other is written at the same address, in both
directions. The cover properties ``link_high_read_low_write`` and
``link_low_read_high_write`` count such lookups, and the bench runs must
reach both. The sign-off coverage counts lines and branches alone, so
``make deep-link-covers`` counts the two properties over every bench run
(MLB verification plan, Section 16.4).

The data select sits in the first beat's path. At a grant latency of 3 the
first beat leaves in cycle 10 (Section 5.2), the limit, so the select must
fit within the read cycle (cycle 6) and add no stage. The data macros of
slices 1 to 6 are read at the schedule's -40 ps and those of slices 0 and
7 at -20 ps (Section 17.5), so the path from a data macro's read data
through the select to a skid register has
(800 + 40 - 24 - 218 x 1.1 x 1.05 - 25) / 1.05 = 513 ps at SS for logic
and wire, and 494 ps in the end slices, with 5% OCV and the macro's read
derated as in Section 6. The kit has no two-input multiplexer cell, so
each bit takes an AND-OR cell, estimated at 50 to 65 ps at SS in LVT
into the 8 fF of the skid's inputs and wire for an AO22. Synthesis of
the trial built the 512 data selects as AO32x1 in RVT (run R45). The
select register is loaded at the flop edge and
settles within its clock-to-output, well before the macro's read data,
so the select adds only its own level to the path. On the trial placement
with ideal clocks every read data path, select included, had at least
366 ps of slack at SS (run R45).

The link select adds one 2:1 level and a second macro's address load to
the next-head loop, whose budget at 0.8 ns is 447 ps (Section 15.3).
Release 1.4 left +157.5 ps on that loop at SS (run R27). The select,
estimated as an AO22x1 in LVT at about 44 ps at SS into 3 fF (synthesis
of the trial built the 31 link selects as AO32x1 and AO32x2), and the second
macro's seven ``raddr_in`` pins add 5 fF each and about 15 um of wire to
the address drivers, 10 to 20 ps more. With 5% OCV that is about 60 ps,
so about 95 ps should remain. Bit 7 of the next cell goes only to
registers (``link_select``, the data read enables and the read cells),
whose setup is 25 ps against the macro's 55 ps. On the trial placement
the loop kept +136.4 ps at SS, 26.5 ps less than release 1.5's placement
by the same scripts, so the select and the second macro cost less than
this estimate (run R45, Section 17.5).

17.4 Gates and enables
----------------------

Each of the 38 register-file ports has its own gate, an
``ICGx8DC_ASAP7_75t_L`` inside its wrapper beside its clock pin, with
``scan_en`` as its test enable, as in release 1.5. The enables are listed
below.

========================== ===== =================================================== ==================
Port                       Ports Gate enable                                         Relation to port
========================== ===== =================================================== ==================
Data write, low and high   16    beat write (``admit_valid``) and bit 7 of the       equal
                                 written cell (the class's tail register), the low
                                 macro at 0 and the high macro at 1
Data read, low and high    16    the registered read enable of that macro, set one   equal
                                 cycle ahead from the issued lookup and bit 7 of the
                                 cell looked up
Link write, low and high   2     beat write and bit 7 of the written cell, as for    equal
                                 the data writes
Link read, low and high    2     ``sched_beat_ok`` and ``output_space_ok`` and       superset
                                 (``sched_start_ok`` or the current class has a
                                 cell), the same for both macros
Statistics read and write  2     as in release 1.5 (Section 16.2)                    equal
========================== ===== =================================================== ==================

Bit 7 of the next lookup address settles late in the next-head loop, so
the link read gates of both macros take the released registered
superset, which does not look at bit 7, and both macros are read on
every lookup. A write goes to one macro exactly, by bit 7 of the written
cell. The data read enables are registers, as released. The write
enables are decoded from registers, the beat's write and the class's
tail, through an 8:1 select of the tail bit by the beat's class, so
they settle well within the enable budget of 646 ps (Section 16.3) and
no one-cycle loop carries a gate's setup. On the trial placement, before
the gates took their places in the schedule, the worst enable setup
slack of the 38 gates was +137.2 ps, at the data write gate of slice 0's
low macro (run R45).

The property that each port's enable implies its gate's enable is proved
on the patched RTL for all 38 ports, each as a combinational implication
that holds in every state, in 47.5 s (``make deep-gate-proof``). The
proof fails on the damaged port alone in each of four damaged copies: the
high link macro's read gate without its ``continue_ok`` term, the write
gate of slice 7's low data macro opened for high cells, the read gate of
that macro following the high macro's read enable, and the statistics
read clock taken past its gate. Read data of a gated macro keeps its last
value, which the selects of Section 17.3 rely on.

17.5 Floorplan
--------------

The outline is six times as wide as it is tall, at a starting utilization
of 52%, counted as for release 1.0 (standard-cell area after the scan
swap, spare cells included, plus macro area, over core area). The
floorplan script sizes it from the netlist as it sized the outlines of
releases 1.0 and 1.2. It solves for the die height with a margin of
2.16 um on every side, rounds the core to the nearest whole number of
rows (0.27 um), and gives the core the whole number of sites (0.054 um)
nearest to the width that holds the area at 52% in those rows. The west
and east margins then take what is left of six times the die height, in
whole sites, as in Section 13.1, so the aspect and the utilization land
close to their targets rather than on them. The floorplan check holds the level to six to one within 0.01 and to 52%
within half a point. Under a 128x64 macro the core must keep at least
14 um of rows, below which rows get no tap cells.

The outline fixed at the RTL freeze comes from the trial netlist (run
R45) and is listed below with the release 1.0 outline, on which release
1.5 stands.

=============================== ========================================= ====================================
Figure                          Release 1.6 (R45)                         Release 1.5
=============================== ========================================= ====================================
Die                             385.614 by 64.260 um, 24,779.6 um2        336.96 by 56.16 um
Core                            381.834 by 59.940 um, 22,887.1 um2        331.668 by 51.840 um, 17,193.7 um2
Core margins                    1.89 um west and east, 2.16 um north      2.646 um west and east, 2.16 um
                                and south                                 north and south
Aspect of the die               6.001                                     6.000
Starting utilization            52.01%                                    52.66%
Standard cells at the start     6,613.2 um2, spare cells (75.9 um2)
                                included
Register files                  5,290.2 um2: 18 of 8.36 by 33.6 um and
                                1 of 8.36 by 28.0 um
Utilization after placement     53.65%
Rows under a 128x64 macro       26.3 um                                   18.24 um
Data macro pin edges            20.96 to 21.34 um apart in each slice     one macro per slice
Link macro pin edges            13.08 um apart                            one link macro
Synthesized cells               33,518: 33,499 standard cells and 19      32,001
                                register files
Registers                       11,779                                    11,592
Clock gates                     609, of which 38 ``ICGx8DC``              590
Standard-cell area, synthesis   5,679.5 um2                               5,490.5 um2
Placed cells                    38,087 and 3,489 tap cells                35,850
Spare cells                     728 in 56 clusters, 1.91% of placed       30 clusters of 13 cells
                                cells
=============================== ========================================= ====================================

The RTL of the derivative is frozen at commit 4b54eef, whose patch is
``eco/1.6/rtl.patch``, and the outline above is frozen with it. From then
on a change to either needs a reason from a report, a review or a failing
test. The die-area goal of 24,780 um2 joins the level's sign-off
configuration at the freeze. The locked limits do not carry it yet.

The data flow is that of release 1.5, so the regions of Section 7.2 stay:
eight slice columns, a control column in the middle between columns 3 and
4, and the configuration, time-of-day and scan logic at the west end. Each
slice column holds its two data macros upright against the north core
edge at the two sides of the column, the low macro at the west side
facing east and the high macro at the east side facing west, so that the
slice's write data reaches both from the middle of the column and its
read select lies between them. The two link macros stand in the control
column facing each other across the head logic, so that the loop's two
reads meet at one select, and the statistics macro stands at the east
side of the control column facing west, towards its pipeline. Every macro
keeps the placement halo, the soft keep-out in front of its pin edge and
the M5 track rule of the released floorplans (Sections 7.2 and 13.3). The
placement, pin, macro, spare, schedule and report scripts take the
level's values, with the released ones as their defaults, and releases
1.0 to 1.5 rebuilt from a clean clone at commit 260a99f to their recorded
hashes (run R48).

Each register file also has an M5 keep-out 0.1 um wide inside its pin
edge (level setting ``m5_pin_keepout``, commit f892b3b). The first
detailed route of the derivative (run R47) left 6 violations on nets at
``rdata_out[32]`` of the high data macros of slices 0 and 1, and 3 after
the reroute stage at ``u_bufmgr.u_data_ram_high[1]``. There a net on M4
(x 72.84 to 72.89 um, y 33.12 um) came from a via on the M5 track 36 nm
inside the pin edge, and the via's M4 landing shorted to the macro's VSS
stripe on M4, which starts 48 nm inside the edge. Rerouting the nets
within 1, 2 and 4 um, and in a trial within 8 and 16 um (2,361 nets), left
the short, and the trim stage stopped on it. With the keep-out no M5 via
lands within 0.1 um inside a pin edge. The route with it (run R49) left no
violation after detailed route, the reroute stage or the trim, and the
flow's timing on that routed layout gave +6.2 ps of setup at SS in func
and +1,948.2 ps in shift, and +25.9 ps of hold at SS and +7.1 ps at FF.
Only a level that sets the keep-out gets it, so the released layouts are
not changed by it.

The pins keep the edges, layers and order of Section 7.3, scaled to the
new outline: under column k lies input slice (k - 2) mod 8, so the
realign stays inside the column, above column k lies output slice k, and
the west edge carries ``axil_``, ``tod_load_`` and ``scan_``. The chip
connects the same port list, so the frozen check starts from the routed
DEF of release 1.1 and keeps its ports alone.

The spare cells keep the cluster of Section 13.7 and its three bands, but
not the rule of release 1.4 that places them (Section 15.4). On this
outline that rule, one cluster in every column in each band, left a point
over the west link macro 27.1 um from a spare cell and the column edges
about 21 um away, against the 20 um reach of the spare-cell report (run
R45). The derivative gives every free part of a column, between two macros
or between a macro and the column edge, clusters of its own in each band:
two in a part 10 um wide or more, one beside each macro that bounds it or
in the middle of each half, and one in the middle of a narrower part. A
part under 5 um wide gets none. That gives 56 clusters and 728 cells,
1.91% of the placed cells, and every point of the core lies within
17.1 um of a spare cell (run R45).

The power grid keeps the layers and widths of Sections 9 and 13.5, with
M5 straps over every macro and the M7 straps as the supply pins. The
straps run every 5.4 um on M5, every 4.32 um on M6 and every 10.8 um on
M7, where release 1.5 has 5.4 um on M6 too. The sign-off IR check charges
every register file its required power on top of its own (Section 17.7),
about two thirds more power per area than release 1.5 draws. In the
router's IR estimate on the trial placement, at TT with its default
activity and every macro charged 3 mW or 1.5 mW, the worst node, at the
statistics macro, dropped 1.68% with M6 straps every 5.4 um and 0.98%
every 4.32 um, where release 1.5's placement dropped 1.01% without the
charge (run R45). Closer M5 straps changed nothing there, so only the M6
pitch is tightened.

Each clock has its own tree, built to the targets of Section 8:
``core_clk`` insertion delay at most 350 ps, skew of unscheduled
``core_clk`` sinks at most 80 ps, clock-path slew at most 80 ps, and
``cfg_clk`` within 30 ps of ``core_clk``. Each register-file gate is hung
on the tree at its pin's target less the gate's delay (Section 16.3). The
macro clock schedule is that of release 1.5 with the derivative's pins in
its groups, except that the data reads of slices 0 and 7 have a group of
their own. The groups are listed below with each group's arrivals against
its plan on the trial's tree at SS (run R46).

============== ================================ ======== ================================ ====================
Group          Pins                             Offset   Reason                           Against plan, R46
============== ================================ ======== ================================ ====================
data_rclk      12 data macro ``rclk``, slices   -40 ps   hold of the read address at FF   -6.1 to +3.1 ps
               1 to 6
data_rclk_end  4 data macro ``rclk``, slices    -20 ps   hold of the read address at FF,  -4.2 to +3.8 ps
               0 and 7                                   20 ps less asked of the tree
link_rclk      2 link macro ``rclk``            0 ps     the next-head loop starts and    +1.7 and +4.4 ps
                                                         ends at these pins
stats_wclk     statistics macro ``wclk``        0 ps     written from a register          +3.0 ps
data_wclk      16 data macro ``wclk``           0 ps     hold of the 512-bit write data   -6.8 to +10.2 ps
                                                         at FF
============== ================================ ======== ================================ ====================

The two link macros' ``wclk`` and the statistics macro's ``rclk`` count
with the unscheduled flops. On the trial placement with ideal clocks every
read data path, select included, had at least 366 ps of slack at SS, so
an early read clock serves only the hold of the read address at FF.
Before any offset that hold was -1.1 ps at worst for slices 1 to 6 and
+13.5 to +19.3 ps for slices 0 and 7, whose macros stand farthest from
the tree's early nets (run R45). At -20 ps the end macros keep at least
33.5 ps of hold, against 38.9 ps for the others at -40 ps, and the tree
needs to bring the ends of the strip 20 ps less early. Release 1.5's
slice 7 read clock could land no earlier than 25.0 ps late at the tree
(design review L-6), and the outer macros of the derivative stand about
25 um farther out, where the review expected a group at -40 ps to miss
its 15 ps tolerance (design review DR-27). On the trial's tree every
group came within 15 ps of its plan, the highest error being +10.2 ps at
the write clock of ``u_data_ram_high[0]``, and no early branch to the end
columns is needed.

The derivative was tried before its outline was fixed: synthesis and
placement at 0.8 ns with scan flops, clock gates, 5% OCV and the
uncertainties of Section 15.1 (run R45, RTL at commit 4b54eef and layout
scripts at commit 260a99f), with the outline iterated from the trial
netlist. The first iteration, with the spare layout of release 1.4, gave
-54.8 ps on a ``cfg_clk`` to ``core_clk`` path from a session enable in
``u_csr`` to the intake's cell count, with 151 um of wire. On the outline
above with the derivative's spare rule, the placement at SS, with ideal
clocks and estimated wires, gave +35.98 ps in func with no failing
endpoint, +1,939.92 ps in shift and +23.57 ps of hold, which meets the
trial's gate of a worst slack within 40 ps with no loop negative. Two
other placement seeds gave +16.6 ps and +12.4 ps, also with every loop
positive. Standard-cell density at
placement was 46 to 54% in slices 1 to 5 and the control column, 32% in
slice 0, 35% in slice 6 and 21% in slice 7.

The worst slack of each unit is listed below against release 1.5. The
placed reports of release 1.5's run R38 are not kept, so its column comes
from its placement rebuilt by the current scripts, which gave -22.91 ps in
func (TNS -36.96 ps), +1,832.36 ps in shift and +27.32 ps of hold at SS.

========== ============ ============ =========================================================
Unit       Release 1.5  Release 1.6  Worst path of release 1.6
========== ============ ============ =========================================================
intake     -22.9 ps     +41.7 ps     ``session_hit`` to a sequence counter, 213 um of wire
admit      +52.7 ps     +42.6 ps
bufmgr     +98.4 ps     +57.7 ps     link macro ``rdata_out`` to ``data_read_low``
sched      +41.7 ps     +36.0 ps     a bucket level to ``uncharged``
output     +104.1 ps    +58.5 ps
stats      +81.1 ps     +96.9 ps
tod        +18.9 ps     +64.9 ps
csr        +161.4 ps    +185.0 ps
========== ============ ============ =========================================================

The four one-cycle loops of Section 6 are listed below, each with its
slack, logic levels and wire at SS.

=================== ========================== ==========================
Loop                Release 1.5                Release 1.6
=================== ========================== ==========================
Class pick          +108.0 ps, 15, 42 um       +131.7 ps, 14, 106 um
Token bucket        +52.2 ps, 18, 46 um        +91.5 ps, 18, 35 um
Next head           +162.9 ps, 7, 277 um       +136.4 ps, 8, 283 um
Statistics forward  +81.1 ps, 12, 76 um        +96.9 ps, 13, 86 um
=================== ========================== ==========================

The next-head loop is the loop to which the depth adds logic. Its link
select and second link macro cost it 26.5 ps, one logic level more, and
its head registers stand 110 um from the link macros against 99 um in
release 1.5. That is less than the estimate of Section 17.3. The data
read select lies in no loop. Every read data path through it kept at
least 366 ps at SS, and the buffer manager's worst path runs from the link
macro's read data to a data read enable, not through a data select.

The trial then ran through the clock trees, hold repair at FF in both
modes and global route (run R46, ``make deep-groute``), with the figures
below.

================================== ==================================================================
Figure                             Trial through global route (R46)
================================== ==================================================================
Setup slack at SS, func and shift  +8.33 ps, +1,944.46 ps
Hold slack at SS and FF            +28.58 ps, +6.58 ps, no failing endpoint
Density                            56.24%
Global route overflow              0 at the end: 1,821 tracks on the first routes, then 11 and 4, and 0
                                   after extra iterations
Tightest area                      (152.8, 16.0) um at 118% of what detailed routing can fill, 1.5% of
                                   the die above 100%
Wire                               425,126 um on 44,511 nets, layer usage M2 11.6%, M3 14.5%, M4 26.1%,
                                   M5 6.3%, M6 23.4%, M7 4.4%
Hold buffers                       5,274, 429.6 um2, 5.67% of the standard-cell area (release 1.5,
                                   R38: 4.61%)
IR drop estimate                   1.35% on VDD and 1.69% on VSS, every macro charged its required
                                   power
``core_clk`` tree at SS            10,264 flops, mean arrival 258.0 ps, insertion 303.9 ps, skew
                                   43.1 ps
``cfg_clk``, ``tod_clk``           ``cfg_clk`` -6.3 ps against ``core_clk``, ``tod_clk`` skew
                                   12.6 ps
================================== ==================================================================

Setup slack at SS and hold slack at SS and FF are positive with no failing
endpoint, global route ends without overflow, the hold buffers stay well
under the 8% limit and the IR estimate under 2% with every macro at its
required power. Demand above what detailed routing can fill covers 1.5% of
the die, and the detailed route of run R49 left no violation. The outline
was therefore fixed as tried, and the RTL frozen with it.

17.6 Power at line rate
-----------------------

The power targets of release 1.5 stand in the same windows (Section 16.5),
at most 18.298 mW at idle and 39.722 mW at quarter load. At line rate the
derivative may draw release 1.5's limit, 92.076 mW, plus every term that
the depth adds. Starting from the limit rather than from release 1.5's
figure (91.022 mW, run R38) keeps the 1.054 mW by which release 1.5 met it
as the margin for a new layout (design review DR-26). Each term is derived
below from the kit's TT views, at which the sign-off power check runs
(0.7 V, 25 C), with counts from the RTL and the trial netlist, loads and
wires from the trial's global route (run R46), and toggle rates from the
line-rate window.

In that window one lookup, one write and one read are issued in every
cycle (every port's enable duty was 1.0000 in run R38), and with the
lowest-free allocation no cell above 127 is used, so the high data macros
and the high link macro's write port stay shut. Data and address bits are
taken at 0.5 transitions a cycle. The bench's payload bytes step by 31
from one copy to the next, which toggles 0.454 of their bits, and the
stamp and addresses toggle less. A net's switching power is 0.5 C V^2
times its transitions a second, which is 0.306 uW a fF at one transition a
cycle. Wire capacitance is the router's estimate on the global route by
the layer values of the kit's flow platform, 0.16 to 0.20 fF a um on the
nets below. Internal energy is read from the VDD and VSS tables together,
which is how the power check charges it. The released free bitmap drew
0.194 mW at idle with its data steady (run R35), where both tables of its
flops give 0.193 mW and the VDD tables alone 0.097 mW. Section 16.6 took
the gate's VDD table alone.

Each cell of a term is charged by the timer's power engine at the slews
and loads of the trial's global route, with the activity of each of its
pins set to that of the window. On release 1.5's final layout the same
engine and activities give its 20 register-file gates 0.415 mW and their
taps 0.272 mW, against 0.415 mW and 0.274 mW in its line-rate run (run
R38).

The terms are listed below. The ten rows add up to 6.128 mW.

===== =============================== =============================================== ======================== ========
Term  Part                            Source in the Liberty (TT)                      Count and rate           mW
===== =============================== =============================================== ======================== ========
1     Second link macro, read clock   ``fakeregfile_128x64``, ``rclk`` internal       1 pin, 2 transitions a   3.362
                                      power, 1.345 pJ a transition                    cycle, 1.25 GHz
2     Second link macro, address and  ``raddr_in`` 5 fF and 18.7 um of added wire     7 address and 31 data    0.011
      read data                       on the seven nets (3.7 fF); read data to the    bits, 0.5 a cycle
                                      select inputs, 31 nets of 3.3 um, 31.0 fF
                                      with the inputs
3     Leakage of nine more register   ``fakeregfile_128x64``                          9                        1.160
      files                           ``cell_leakage_power`` 128.9 uW
4     18 more register-file gates,    open: ``CLK`` with ``ENA`` high, 5.30 uW, and   1 open (high link        0.293
      ``ICGx8DC_ASAP7_75t_L``, and    ``GCLK`` into the 25 fF macro pin and 0.5 fF    read), 17 shut, 18 taps
      their taps                      of wire, 15.63 uW; shut: ``CLK`` with ``ENA``
                                      low, 0.86 uW; each: its own tap (13
                                      ``BUFx12f`` and 5 ``BUFx8``, LVT), 6.66 uW,
                                      and the tap net, 6.34 fF of wire and the
                                      6.17 fF ``CLK`` pin at 2 transitions a cycle,
                                      7.66 uW
5     Free bitmap, 128 more flops     ``SDFHx1_ASAP7_75t_R``, ``CLK`` internal power  128, clocked every       0.230
                                      with ``D`` and ``QN`` steady and ``SE`` low,    cycle, data steady
                                      1.206 fJ a cycle (1.507 uW), ``CLK`` pin        (every high cell free)
                                      0.477 fF (0.292 uW); 1.799 uW a flop
6     Other new and wider flops       as term 5, at each flop's cell (47              51 clocked every cycle,  0.092
                                      ``SDFHx1``, 2 ``SDFHx2``, 2 ``SDFHx3``),        data steady
                                      1.80 uW a flop
7     Read selects                    ``AO32x1_ASAP7_75t_R``, low input to ``Y`` at   512 data and 31 link     0.183
                                      12 ps into 5.3 fF, 0.409 fJ a transition,       cells, 0.5 a cycle on
                                      ``A1`` pin 0.50 fF, 0.332 uW a cell; link       the low input
                                      selects ``AO32x1`` and ``AO32x2``, 0.417 uW a
                                      cell
8     Second write-data load          ``wdata_in`` 5 fF, added wire 2,925 um on the   512 data and 31 link     0.497
                                      512 data nets (511.6 fF) and 106 um on the 31   bits, 0.5 a cycle
                                      link nets (17.3 fF)
9     Second address loads            ``waddr_in``, ``raddr_in`` 5 fF, added wire     63 write and 56 read     0.110
                                      211 um (42.4 fF) and 438 um (78.5 fF)           address pins, 0.5 a
                                                                                      cycle
10    Longer clock trees              release 1.5's tree less its taps, 4.208 mW      676 buffers (713 in      0.190
                                      at line rate (run R38), times the growth of     release 1.5), nets at
                                      the tree's C V^2 f from release 1.5's global    their clock's or gate's
                                      route to the trial's (2.978 to 3.112 mW),       rate
                                      less 1
===== =============================== =============================================== ======================== ========

Synthesis of the trial (run R45) adds 187 registers to release 1.5's
11,592. They are the 128 bitmap flops of term 5, the 51 flops of term 6
and the eight threshold bits that ``CLASS_THRESH`` gains, which are
``cfg_clk`` flops behind the write gates and draw nothing in the window.
The 51 are the one more bit of the eight copy counts, the eight cell
counts, the eight tails and the eight heads, the eight registered read
enables of the high data macros, the eight data selects, the link select,
and the one more bit of the freed cell and of the occupancy. All but the
freed cell's bit take ``core_clk`` without a gate, and that bit is counted
as clocked in every cycle as well. Of the 19 clock gates that synthesis
adds, 18 are the register-file gates of term 4. The other is a gate that
it inferred over six clear-entry flops of the statistics unit, which is
left to the margin.

Synthesis built the read selects as ``AO32`` cells, most of which take
the inverted output of the select register on two of their inputs. On the
global route the 512 data selects are ``AO32x1`` in RVT, and repair has
sized the 31 link selects for the next-head loop. A data select drives
the six skid inputs that the macro drove in release 1.5. On the two global routes the
low macros' read data and the select outputs hold 3.99 pF, against
4.22 pF for the read data of release 1.5, so term 7 adds no wire.

The wire that a second macro pin adds is the growth of its net's
half-perimeter when the pin is taken in, at the net's own capacitance per
um. Where hold repair has given the second pin a net of its own, the whole
net counts. The data macros of a slice face each other 21 um apart and the
link macros 13 um apart. Three in four write-data drivers stand between
the two data macros, and the link address drivers stand beyond the high
link macro on the way to the low one, so the second pins add less wire
than the 10 um and 15 um estimated before placement.

Each register-file gate is fed by a tap buffer of its own, which the tree
builder hangs at the gate's target in the schedule, so the 18 new gates
bring 18 taps. The taps take 0.258 mW of term 4. The estimate before the
trial (0.159 mW) left out the taps' own power and took the mean tap wire
of release 1.4's layout, 4.63 fF (Section 16.6).

Term 10 compares the clock nets of the trial's global route with those of
release 1.5's layout at the same stage, rebuilt to its recorded hashes
(DEF 347e5b65..., runs R41 and R48). Each net driven by a clock port or a
tree buffer is charged C V^2 f, at its clock's rate in the top trees and,
behind a gate, at that gate's clock rate in release 1.5's line-rate
window. The taps of the register-file gates and the clock pins of the new
flops are left out, since terms 4 to 6 carry them. That gives 3.112 mW
for the trial's tree (676 buffers, 11.91 pF) and 2.978 mW for release
1.5's (713 buffers, 11.62 pF), 4.5% more. The estimate holds no internal
power of the buffers, and by it release 1.5's tree with its taps comes to
3.153 mW, against 4.482 mW measured. The term therefore scales the
measured tree less its taps (4.208 mW) by the ratio of the two estimates,
rather than taking their difference of 0.134 mW.

On the final layout (run R49, with the flow's extraction) the same method
gives the ten terms 6.09 mW, the gates and taps 0.282 mW, and the tree a
ratio of 1.041. The sign-off run R50 ran the level's whole workload, not
the window. Its instance figures leave ``power.macro_mw`` out, and against
release 1.5's whole run (run R38) they show the tree at 4.569 mW against
4.201 mW, of which the taps take 0.518 mW against 0.274 mW.

The toggle rates remain estimates: 0.5 a cycle on data and address bits
and on the selects' low inputs, and release 1.5's gate rates on the
trial's gated clock nets. In the whole run of R50 the data and address
pins of the macros toggled 0.26 to 0.31 times a cycle, the link data
0.08, and the high link macro's read data not at all, since that macro is
never written. Terms 2, 7, 8 and 9 are therefore high rather than low.
Terms 1, 3 and 5 rest on the Liberty and the RTL alone, and the trial has
the 128 bitmap flops of term 5 as ``SDFHx1``. No power run of the
derivative's line-rate window has been made yet.

The line-rate limit is therefore 92.076 + 6.128 = 98.204 mW, the sum that
the trial gives (98.639 mW before the trial). The allowance holds only
while the line-rate window keeps to the low macros. The power report shows
the enable duty of every port in the window, and a high data port that
opens there puts the run outside the allowance's basis.

No term carries hold repair, which is left to the margin, and the trial
needs more of it than release 1.5 did, 5,274 hold buffers (run R46)
against 4,055 (run R38). Of these, 601 sit on the write data of the eight
slices, over half of them ahead of the split to the two macros, where
release 1.5's layout has 5. With them the write data's nets, from their
source to the macro pins, switch 8.65 pF against 3.77 pF on the two
global routes. At 0.5 a cycle and with the buffers' own power that is
0.99 mW more, of which term 8 carries 0.47 mW. In the whole run of R50
the hold buffers drew 2.125 mW, against 1.287 mW in release 1.5's. Hold
repair can therefore take most of the 1.054 mW margin, and a miss at line
rate must be read unit by unit, starting with the hold buffers.

The power check charges no internal energy to the register files'
address, data and mask pins (run R33, Section 8), so their 0.013 pJ a
transition is in neither the measurement nor the allowance. The finder
of the 256-bit bitmap and the wider compares see steady inputs in the
upper half at line rate and are left to the margin. By the same terms at
their duty in each window, the derivative should draw about 7.1 mW at
idle and about 31 mW at quarter load.

17.7 Static IR drop
-------------------

The level's own sign-off IR check must take at least 3 mW for each
128x64 register file and 1.5 mW for the 64x64 one (Section 9). The
level's workload does not reach every macro. The high data macros stay
shut, and the power check charges each of them its leakage alone,
0.129 mW. The level's sign-off configuration therefore sets
``power.macro_mw`` to 3.0 for ``fakeregfile_128x64`` and to 1.5 for
``fakeregfile_64x64``. The check adds the key to every instance of the
macro on top of its Liberty figure, so every instance carries at least
its required figure, whatever the workload does, and the low macros
carry their workload's power on top. The key adds 18 x 3.0 + 1.5 =
55.5 mW in all.

The three power-target configurations (line rate, idle and quarter
load) differ from the level's only in their workload and window, and
leave the key out. With it, idle would read about 7.1 + 55.5 = 62.6 mW
against its limit of 18.298 mW (design review DR-25). Both figures are
recorded: the level's IR check with the key, with each instance's
charged power beside its required figure in the project's power report,
and the three workloads without it. The level's own power figure
carries the key and is recorded with the 55.5 mW stated beside it.

The static IR drop must stay within 2% on each rail in the level's
sign-off run, and its worst instance is traced to its rail and nearest
straps, as for release 1.5. The grid pitches of Section 17.5 and the
trial's IR estimate use the same charge.

17.8 Targets
------------

The derivative is held to the targets below on its final layout, each
measured in a sign-off run of the level or by the project's own scripts.

============================================ ================================= ===============================
Target                                       Limit                             Checked by
============================================ ================================= ===============================
Function at 256 cells                        bench and cases of the            sign-off bench on the
                                             derivative pass                   derivative's sources
Selects (DR-24)                              each select changes only after    assertions, deep_stalls,
                                             an issued read, and both cover    ``make deep-link-covers``
                                             properties reached
Gate enables                                 every port's enable implies its   enable proof, 38 ports
                                             gate's enable
``PARAMS``                                   0x032001C0                        registers run
Throughput, intake and loopback              >= 640 Gb/s each                  sign-off bench
First beat of a copy, slot grant to beat     <= 10 cycles, <= 4 cycles         sign-off bench
Setup slack at SS, func and shift            >= 0                              sign-off slack
Hold slack at SS, TT and FF, both modes      >= 0                              sign-off slack
Next-head loop, data read select             >= 0 at SS                        path report
Clock trees and schedule                     Section 17.5, every group within  schedule report, clock slew
                                             15 ps of its plan                 report
Power at line rate, steady window            <= 92.076 mW and the terms of     power report
                                             Section 17.6, 98.204 mW from the
                                             trial
Power at idle                                <= 18.298 mW                      power report
Power at quarter load                        <= 39.722 mW                      power report
Macro power in the IR check                  >= 3 mW (128x64), >= 1.5 mW       power report, each instance
                                             (64x64)
Static IR drop                               <= 2% per rail, with              sign-off ir of the level, IR
                                             ``power.macro_mw``                trace
Outline, starting utilization                6 to 1, 52% within 0.5 point      floorplan check
Die area                                     <= 24,780 um2 from the RTL        sign-off goals, in the level's
                                             freeze                            configuration
Synthesized cells                            <= 1.5 times the planned 86,000   sign-off size
Ports                                        those of release 1.1              sign-off frozen
Every other target of release 1.5            Sections 15.5 and 16.6, but for   as there
                                             the die, outline and pins of
                                             release 1.1
============================================ ================================= ===============================
