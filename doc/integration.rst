.. ===========================================================================
.. integration.rst    MLB notes for chip integration
.. ===========================================================================

=====================
MLB integration notes
=====================

1 Block
=======

The MLB is a hard block with one level, ``mlb``, placed as a strip between
the traffic manager on its south edge and the ingress pipeline on its north
edge. Each of the four pipelines has one. Its outline is six times as wide
as it is tall, estimated at 348.3 um by 58.05 um until RTL freeze (MLB
block specification, Section 7.1). The ports are listed in the MLB
interface and register reference, Section 1.

2 Edges and pin order
=====================

Every interface has one edge and one clock, as listed below. The delays
outside the block are the chip's budget for each interface, counted from
the mean clock arrival at the block's registers.

================================================ =============== ============ ==========================
Interface                                        Edge            Clock        Outside delay
================================================ =============== ============ ==========================
Mirror intake (``mir_``)                         south           core_clk     355 ps in, 355 ps out
Loopback stream outputs and ``lb_slot_req``      north           core_clk     400 ps
``lb_slot_grant``, ``lb_fp_demand``              north           core_clk     445 ps
Control, AXI4-Lite (``axil_``)                   west            cfg_clk      980 ps in and out
Time-of-day load (``tod_load_``)                 west            tod_clk      1,120 ps in and out
Scan (``scan_``)                                 west            chain clock  50% of the shift period
``core_clk``, ``cfg_clk``, ``core_rst_n``        south, middle
``tod_clk``, ``cfg_rst_n``, ``tod_rst_n``        west
================================================ =============== ============ ==========================

The data pins are ordered by 64-bit slice, in eight columns numbered 0 to 7
from west to east, with the control column between columns 3 and 4. On the
south edge, under column k, lie ``mir_tdata`` and ``mir_tkeep`` of input
slice (k - 2) mod 8, because the 16-byte stamp shifts every input byte by
two slices. On the north edge, above column k, lie ``lb_tdata`` and
``lb_tkeep`` of slice k. The handshake and user pins of both streams lie at
the control column. The traffic manager's and the ingress pipeline's buses
must be routed to this order, which is listed pin by pin in the MLB block
specification, Section 7.3.

3 Clocks
========

``core_clk`` enters at the middle of the south edge. Its insertion delay
inside the block is at most 350 ps, to match the neighbours on the spine.

``cfg_clk`` must be ``core_clk`` divided by 2, with its rising edges
aligned with those of ``core_clk`` at the block's pins, so the delay of
the divider must be balanced out at the top. The block times every path
between the two clocks as a single-cycle ``core_clk`` path, and it balances
its own ``cfg_clk`` tree to its ``core_clk`` tree within 30 ps. Any offset
between the two clocks at the pins adds to that 30 ps.

``tod_clk`` is asynchronous to both and enters on the west edge. In shift
mode all three clocks run at 5.0 ns with ``scan_en`` high.

4 Streams
=========

4.1 Mirror intake
-----------------

``mir_tready`` is registered, so it can fall one cycle after the block
decides to stall, and the traffic manager must hold a beat until it is
accepted. A copy costs one extra cycle of ``mir_tready`` low for each
output beat beyond its input beats (MLB block specification, Section 5.4).

The traffic manager should send the beats of a copy without gaps. The block
starts sending a copy before it has all been written, and it switches class
only between copies, so a gap inside a copy that is already being sent
stalls the loopback output for as long as the gap lasts.

4.2 Loopback stream and slot grants
-----------------------------------

The block raises ``lb_slot_req`` for one cycle for each beat that it has
already committed, and the port scheduler must answer each request with
one ``lb_slot_grant`` 1 to 3 cycles later, counted from the cycle of the
request to the cycle of the grant at the pins. Every grant puts a beat on
``lb_`` within 4 cycles (2 cycles in this design). The output skid holds
6 beats, which keeps one beat per cycle at a grant latency of 3. A longer
latency lowers the loopback rate to 6 / (3 + L) of line rate and can break
the first-beat latency of 10 cycles.

``lb_fp_demand`` is sampled by a register, so a request in cycle t follows
the demand of cycle t - 2. While the demand is high the block requests only
within its reserved rate. The beats of one copy leave in order with no beat
of another copy between them, but ``lb_tvalid`` can be low between them.

The port scheduler's count of outstanding requests should be reset together
with the block's core reset. If it is not, the grants that it still owes
are ignored and never put a beat on ``lb_``. Those that arrive after the
block has left reset are counted in ``STRAY_GRANTS``.

5 Resets
========

The three resets are asynchronous, active low, and may be asserted alone or
together. Each must be held for at least the minimum length given in the
MLB interface and register reference, Section 6.3, with its clock running.
The ports accept again within the bounds given in the MLB block
specification, Section 3.

On a core reset (``core_rst_n``) the traffic manager and the ingress
pipeline must abandon any partial copy. Both streams restart with a first
beat, and a copy cut off on ``lb_`` never gets ``lb_tlast``, so the
ingress pipeline must drop it. The reset must therefore reach the stream
logic of both neighbours, or they must be told of it.

``cfg_rst_n`` must be asserted together with the reset of the AXI4-Lite
master, because an AXI4-Lite transaction in flight is lost when the slave
is reset.

Software should see ``STATUS[0]`` high before it reads a core-side register.
A core-side read issued while the core is in reset is not accepted until
the core is running, and it holds up every later read of the master.

6 Statistics reads
==================

At line rate each statistics entry that is read costs one output cycle, at
most one cycle in 65, or 8.9 Gb/s of the 576. Reading the low word of an
entry captures the high word, so a sweep of all 64 sessions costs 64 output
cycles. Each lost cycle adds one cell of backlog while the intake stays at
line rate, so sustained sweeps at line rate lead to drops, lowest class
first. The packet and byte counts wrap after 0.477 s at the fastest, so
every entry should be read at least every 0.4 s.

7 Hand-off views
================

The views delivered to integration are listed below. Timing that rests on
the typical-only SRAM views is an estimate (MLB block specification,
Section 11.2).

============================ ===================================================
View                         Contents
============================ ===================================================
GDS                          merged layout of the block
LEF                          abstract with signal pins on M4 and M5, supply pins
                             on M7 and routing obstructions
Liberty                      timing views at the slow and fast corners
Netlist                      routed Verilog netlist
SPEF                         extracted parasitics at each corner
SDC                          constraints for the func and shift modes
Skew schedule                scheduled groups with planned and achieved latency,
                             and the hold-buffer share of standard-cell area
============================ ===================================================
