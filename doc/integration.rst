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
edge. Each of the four pipelines has one. The die is 336.96 um by
56.16 um (18,924 um2), with ten register-file macros along the north edge
and about 39,900 standard cells (run R9). The ports are listed in the MLB
interface and register reference, Section 1.

Figures in these notes come from run R9 unless another run is named. The
run table of the project lists the runs and their commits.

2 Pins
======

2.1 Edges and layers
--------------------

Every signal pin lies on one edge, as listed below. The supply pins are the
block's M7 straps.

======== ====== ===== =======================================================================
Edge     Layer  Pins  Ports
======== ====== ===== =======================================================================
South    M5     615   ``mir_`` (612), ``core_clk``, ``cfg_clk``, ``core_rst_n``
North    M5     590   ``lb_``, ``lb_slot_req``, ``lb_slot_grant``, ``lb_fp_demand``
West     M4     216   ``axil_`` (114), ``tod_load_`` (66), ``scan_`` (33), ``tod_clk``,
                      ``cfg_rst_n``, ``tod_rst_n``
Top      M7     2     ``VDD`` and ``VSS``, 31 vertical straps each across the die
======== ====== ===== =======================================================================

The data pins are ordered by 64-bit slice, in eight columns numbered 0 to 7
from west to east, with the control column between columns 3 and 4. On the
south edge, under column k, lie ``mir_tdata`` and ``mir_tkeep`` of input
slice (k - 2) mod 8, because the 16-byte stamp shifts every input byte by
two slices. On the north edge, above column k, lie ``lb_tdata`` and
``lb_tkeep`` of slice k. The handshake and user pins of both streams lie at
the control column. The traffic manager's and the ingress pipeline's buses
must be routed to this order, which is listed in the MLB block
specification, Section 7.3.

2.2 Port budgets
----------------

Every interface is timed on one clock, as listed below. The outside delay
is the chip's budget for each interface, counted from the mean clock
arrival at the block's registers, and the block meets its inside budget at
SS in sign-off.

================================================ ============ ============ ==========
Interface                                        Clock        Outside      Inside
================================================ ============ ============ ==========
Mirror intake (``mir_``), in and out             core_clk     355 ps       507.2 ps
Loopback stream outputs and ``lb_slot_req``      core_clk     400 ps       462.2 ps
``lb_slot_grant``, ``lb_fp_demand``              core_clk     445 ps       417.2 ps
Control, AXI4-Lite (``axil_``), in and out       cfg_clk      980 ps       744.5 ps
Time-of-day load (``tod_load_``), in and out     tod_clk      1,120 ps     1,984 ps
Scan (``scan_in``, ``scan_out``), shift mode     chain clock  2,500 ps     2,350 ps
================================================ ============ ============ ==========

In shift mode ``scan_en`` is timed as a ``core_clk`` input with 2,500 ps
outside, as the scan ports are. The resets are asynchronous and have no
budget. The block bounds them by a maximum delay of one shift period in
its constraints.

3 Clocks
========

3.1 Insertion delay
-------------------

The insertion delay of each clock, from the skew schedule report of the
final layout, is listed below. Mean is the mean latency of the flops,
midway between early and late arrival; latest is the late arrival of the
last flop. Integration balances the spine to these figures.

========= ======== ========= =========== =========
Clock     Corner   Mean      Latest      Skew
========= ======== ========= =========== =========
core_clk  SS       218.6 ps  256.8 ps    33.4 ps
core_clk  TT       161.3 ps  187.1 ps    24.5 ps
core_clk  FF       130.2 ps  149.6 ps    19.1 ps
cfg_clk   SS       219.7 ps  252.0 ps    26.5 ps
cfg_clk   TT       161.8 ps  183.1 ps    20.7 ps
cfg_clk   FF       130.3 ps  148.6 ps    19.1 ps
tod_clk   SS       108.8 ps  121.1 ps    3.3 ps
tod_clk   TT       79.1 ps   87.8 ps     2.6 ps
tod_clk   FF       63.2 ps   70.1 ps     2.2 ps
========= ======== ========= =========== =========

The ``core_clk`` insertion delay stays under the 350 ps that the
neighbours on the spine allow. Every clock-tree pin is under the 80 ps
clock-path slew limit of the constraints at every corner.

3.2 Clock alignment
-------------------

``core_clk`` enters at the middle of the south edge. ``cfg_clk`` must be
``core_clk`` divided by 2, with its rising edges aligned with those of
``core_clk`` at the block's pins, so the delay of the divider must be
balanced out at the top. The block times every path between the two
clocks as a single-cycle ``core_clk`` path. Its ``cfg_clk`` tree is within
1.1 ps (SS), 0.5 ps (TT) and 0.1 ps (FF) of its ``core_clk`` tree, against
a budget of 30 ps, and any offset between the two clocks at the pins adds
to that.

``tod_clk`` is asynchronous to both and enters on the west edge. In shift
mode all three clocks run at 5.0 ns with ``scan_en`` high.

The register files' clock pins are scheduled inside the block: the eight
data macros read 40 ps ahead of the mean flop arrival at SS, and every
other macro clock pin is on time. Nothing outside the block depends on
the schedule.

4 Resets
========

The three resets are asynchronous, active low, and may be asserted alone or
together. Each must be held low with its clock running for at least the
length below, from the MLB interface and register reference, Section 6.3.

============= ============================ ======================================
Reset         Minimum length               Ports accept again, at most
============= ============================ ======================================
core_rst_n    16 ``core_clk`` cycles       70 ``core_clk`` cycles after release
cfg_rst_n     8 ``cfg_clk`` cycles         4 ``cfg_clk`` cycles after release
tod_rst_n     8 ``tod_clk`` cycles         6 ``tod_clk`` cycles after release
============= ============================ ======================================

No order is required between them. On a core reset the traffic manager and
the ingress pipeline must abandon any partial copy. Both streams restart
with a first beat, and a copy cut off on ``lb_`` never gets ``lb_tlast``,
so the ingress pipeline must drop it. The reset must therefore reach the
stream logic of both neighbours, or they must be told of it.

``cfg_rst_n`` must be asserted together with the reset of the AXI4-Lite
master, because an AXI4-Lite transaction in flight is lost when the slave
is reset. Software should see ``STATUS[0]`` high before it reads a
core-side register. A core-side read issued while the core is in reset is
not accepted until the core is running, and it holds up every later read
of the master.

The port scheduler's count of outstanding requests should be reset
together with the block's core reset. If it is not, the grants that it
still owes are ignored and never put a beat on ``lb_``. Those that arrive
after the block has left reset are counted in ``STRAY_GRANTS``.

5 Supplies and IR drop
======================

``VDD`` and ``VSS`` are the block's M7 straps, 31 of each. The top must
connect every strap. The static IR drop of the block was analysed with
ideal supplies on all 62 strap pins, at the typical corner with the
workload of the testbench at full line rate, and came to 1.26% in R9
against a limit of 2%. The drop at the top adds to it.

Each register file was charged with the power of its Liberty view, which
gives 6.2 mW for every macro at 1.125 GHz with both clock pins running.
The requirements ask for at least 3 mW for each 128x64 macro and 1.5 mW
for the 64x64 macro, so no power was added. These figures rest on the
register files' typical-only views and are estimates.

6 Scan
======

Shift mode has ``scan_en`` high and all three clocks at 5.0 ns. Every flop
but the twelve reset and crossing synchronizer flops is on one of 16
chains, each within one clock domain, stitched by placement. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. The chains are listed below. The
ASAP7 scan flop has only an inverted output, so a chain with an odd number
of inverting stages delivers its data inverted at ``scan_out``.

========== ========== ======= ==================
Chains     Clock      Flops   Inverting stages
========== ========== ======= ==================
0 to 4     core_clk   839     839 (odd)
5          core_clk   840     844 (even)
6, 8, 9    core_clk   840     842 (even)
7          core_clk   840     840 (even)
10, 11     core_clk   839     839 (odd)
12         cfg_clk    477     479 (odd)
13         cfg_clk    478     488 (even)
14         cfg_clk    478     478 (even)
15         tod_clk    66      66 (even)
========== ========== ======= ==================

In functional mode ``scan_en`` must be held low, and ``scan_out`` is not
used. The scan inputs are timed in shift mode with 2,500 ps outside the
block. The shift constraints hold the ``SE`` pin of every scan flop at 1,
not ``scan_en``. The test enable of every clock gate is ``scan_en``, and
a kit clock gate whose test enable is held constant passes no rising edge
in OpenSTA, so a chip's shift constraints that hold ``scan_en`` leave
every gated register untimed.

7 Streams
=========

7.1 Mirror intake
-----------------

``mir_tready`` is registered, so it can fall one cycle after the block
decides to stall, and the traffic manager must hold a beat until it is
accepted. A copy costs one extra cycle of ``mir_tready`` low for each
output beat beyond its input beats (MLB block specification, Section 5.4).

The traffic manager should send the beats of a copy without gaps. The block
starts sending a copy before it has all been written, and it switches class
only between copies, so a gap inside a copy that is already being sent
stalls the loopback output for as long as the gap lasts.

7.2 Loopback stream and slot grants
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

8 Statistics reads
==================

At line rate each statistics entry that is read costs one output cycle, at
most one cycle in 65, or 8.9 Gb/s of the 576. Reading the low word of an
entry captures the high word, so a sweep of all 64 sessions costs 64 output
cycles. Each lost cycle adds one cell of backlog while the intake stays at
line rate, so sustained sweeps at line rate lead to drops, lowest class
first. The packet and byte counts wrap after 0.477 s at the fastest, so
every entry should be read at least every 0.4 s.

9 Estimates
===========

The register files have typical-only timing and power views, which serve
every corner with a 10% derate. The figures that rest on them are
estimates: the timing of paths that start or end at a macro (the
next-head loop, the data read and the 512-bit write), the latency of the
macro clock pins, the macro power, the block's power and the IR drop, and
the arcs of the block's timing models that pass through a macro.

10 Hand-off views
=================

The views of the block are written from the signed-off layout by ``make
handoff`` and read back with the tools that integration uses. For release
1.1 they come from the ECO's layout into ``build/eco/handoff``, and ``make
handoff-1.0`` writes those of release 1.0 into ``build/handoff``. Each file is also a make target of its own, named by
its path. The views are listed below. The figures in this section come from
the R9 layout.

==================== ================================== ========== ===== ====================
File                 Make target                        Corner     Mode  Contents
==================== ================================== ========== ===== ====================
``mlb.lef``          ``build/handoff/mlb.lef``          all        all   abstract
``mlb_func_ss.lib``  ``build/handoff/mlb_func_ss.lib``  SS         func  timing model
``mlb_func_ff.lib``  ``build/handoff/mlb_func_ff.lib``  FF         func  timing model
``mlb_shift_ss.lib`` ``build/handoff/mlb_shift_ss.lib`` SS         shift timing model
``mlb_shift_ff.lib`` ``build/handoff/mlb_shift_ff.lib`` FF         shift timing model
``mlb.v``            ``build/handoff/mlb.v``            all        all   routed netlist
``mlb.spef``         ``build/handoff/mlb.spef``         SS, TT, FF all   extracted parasitics
``mlb.gds``          ``build/handoff/mlb.gds``          all        all   merged layout
``mlb_func.sdc``     ``build/handoff/mlb_func.sdc``     all        func  block constraints
``mlb_shift.sdc``    ``build/handoff/mlb_shift.sdc``    all        shift block constraints
==================== ================================== ========== ===== ====================

The read-back logs are kept in ``build/handoff/logs``. ``make
handoff-selftest`` shows that each read-back fails on a damaged copy.

10.1 Abstract
-------------

The LEF holds one macro of class BLOCK, 336.96 um by 56.16 um. Its 1,421
signal pins lie on the outline as listed in Section 2.1: 216 on M4 on the
west edge, 590 on M5 on the north edge and 615 on M5 on the south edge.
``VDD`` and ``VSS`` are pins on M7, 31 straps each. One obstruction covers
the whole outline on each layer that the block uses, M1 to M7 and the six
threshold-voltage implant layers, so no wire of the top runs over the
block, whose extraction saw no metal above it. The pins lie inside that
cover, at the outline.

The block must be placed with its origin on a 0.192 um grid, a multiple of
the M4 to M7 pitches, so that its pins fall on the tracks of the top. With
the origin off that grid the router finds no access to the M4 pins.

The router reads the LEF with the technology LEF and the cell LEFs and
reports the size, the pins by layer and edge, and the obstruction layers.
It then places the block in a top of its own and routes one pin on each
edge to a pin of the top, with no violation.

10.2 Timing models
------------------

Each model is written from the routed netlist and its SPEF, in a session of
its own with one corner and one mode loaded, because a session with both
corners gives the FF model the SS minimum periods. The constraints are
read without their ``set_driving_cell`` lines, so that every arc starts at
its pin and the top times its own drivers. The port delays of the
constraints do not enter the models.

The setup and hold checks of a model carry the derates of the block's
constraints. Its clock-to-output arcs carry none, so the top must apply a
``-cell_delay`` derate to the ``mlb`` instance, as the block does (0.95
early, 1.05 late), and no ``-cell_check`` derate. Exceptions with
``-through`` or ``-to`` are left out of the models. In these constraints
they name only the crossings between ``core_clk`` and ``tod_clk`` inside
the block, and no port arc depends on them. The minimum periods of the func
model at SS are 875.6 ps (``core_clk``), 1,384.3 ps (``cfg_clk``) and
525.5 ps (``tod_clk``).

The timer reads each func model in a top that wires every port to the pin
of the same name, with the func constraints, and times every port at the
model's corner. A second session times the same ports on the routed
netlist with its SPEF at the same corner. All 2,823 arcs of the 1,418
ports (every port but the clocks) agree within the 3 ps tolerance of the
comparison but one, as listed below.

====== ====== ================= =================
Arc    Count  Model - netlist,  Model - netlist,
              SS (ps)           FF (ps)
====== ====== ================= =================
setup  766    -0.10 to +3.73    -0.13 to +1.99
hold   763    -0.11 to +0.18    -0.06 to +0.14
late   647    +0.01 to +0.60    -0.05 to +0.53
early  647    -0.21 to +0.13    -0.16 to +0.08
====== ====== ================= =================

Thirteen arcs have no path in either view: ``scan_en``, which the func
constraints hold at 0, bits 0 and 1 of ``axil_araddr`` and
``axil_awaddr``, which the register decode does not use, and the hold of
the three resets, which the constraints cut.

The setup of ``axil_rready`` at SS reads 3.73 ps more in the model than on
the netlist, past the tolerance, and is waived in the comparison with that
reason. The model is pessimistic there: the router's timer, which writes
the model, times the AO32x1 gate on that port's worst path 3.65 ps slower
than ``sta`` does on the same netlist and parasitics. The port has 470 ps
of slack inside the block.

The shift models are read back and held against the netlist in the same
way, with the shift constraints. Their 2,825 arcs add the setup and hold
of ``scan_en`` to those of the func models, and on release 1.0 they agree
with the netlist within the tolerance at SS and FF but for the same
waived setup of ``axil_rready`` (+3.73 ps at SS, run R52).

10.3 Netlist and parasitics
---------------------------

The netlist is the routed netlist of the final layout, with its fill cells
and well taps, which have no timing views. ``mlb.spef`` serves SS, TT and
FF alike, because the kit's extraction rules hold one process model, so
the same file is read with each corner's Liberty. The timer reads both
with every driver annotated but 41 outputs that drive no load and have no
wire: 34 unused read-data bits of the link RAM and the inverted carry
outputs of 7 full adders.

10.4 Layout
-----------

The GDS has the one top cell ``mlb``, whose outline matches the LEF. The
cells of the register files, ``fakeregfile_128x64`` and
``fakeregfile_64x64``, are empty, because the kit has no GDS of them, so
their layout must be merged at the top. KLayout reads the file and checks
its outline against the LEF.

10.5 Constraints
----------------

``mlb_func.sdc`` and ``mlb_shift.sdc`` are the block's constraints, in ps
and fF, as the timer writes them after reading the project's copies on the
final layout. The project's copies count each port delay from the mean
clock arrival at the block's registers through a helper script of the
sign-off tool, and the written copies hold the result as a reference pin
on each port delay, so they read without that script. The written shift
constraints hold each scan flop's ``SE`` pin at 1 by name, one line a
flop (11,572 in release 1.0). The timer reads the
func constraints, less their driving cells, in both read-back sessions.

10.6 Release
------------

The views of release 1.1 are built by ``make handoff``, and those of
release 1.0 by ``make handoff-1.0``, from the commit named in the MLB
release notes. The ECO of release 1.1 keeps the pins, outline and clock
trees. Its LEF is byte for byte that of release 1.0, and the port arcs of
its func timing models differ from those of release 1.0 by at most 0.17 ps
at SS and 0.09 ps at FF (run R12). The shift models were not compared
between the releases.

11 Compact derivative, release 1.2
==================================

Release 1.2 is a second hard macro of the same block, the level
``mlb_compact``, for a chip that gives the unit a shorter and deeper
strip. Its function, ports, port budgets, clocks, resets, modes and scan
chains are those of release 1.1, and Sections 2.2, 3.2, 4, 6, 7 and 8
hold for it unchanged. The figures below come from run R17 on the
derivative's layout.

11.1 Outline and pins
---------------------

The die is 251.64 um by 62.91 um (15,830.7 um2), four times as wide as it
is tall, with the ten register files along the north edge and 39,882
standard cells. The pins keep their edges, layers and order, scaled to the
narrower columns, as listed below.

======== ====== ===== ======================== ================================
Edge     Layer  Pins  Edge length              Ports
======== ====== ===== ======================== ================================
South    M5     615   251.64 um                as Section 2.1, 72 data pins in
                                               each 25.98 um slice column
North    M5     590   251.64 um                as Section 2.1
West     M4     216   62.91 um                 as Section 2.1
Top      M7     2     23 straps of each net    ``VDD`` and ``VSS``
======== ====== ===== ======================== ================================

The slice columns are 25.98 um wide, where those of releases 1.0 and 1.1
are 34.91 um, so the traffic manager's and the ingress pipeline's buses
must be routed to the new pin positions, which the LEF gives. The top
must connect all 46 supply straps. The placement grid of the origin is
that of Section 10.1.

11.2 Clocks and supplies
------------------------

The insertion delay of each clock, from the skew schedule report of the
derivative's final layout, is listed below.

========= ======== ========= =========== =========
Clock     Corner   Mean      Latest      Skew
========= ======== ========= =========== =========
core_clk  SS       225.9 ps  259.1 ps    26.9 ps
core_clk  TT       165.8 ps  191.0 ps    21.6 ps
core_clk  FF       133.0 ps  153.5 ps    20.4 ps
cfg_clk   SS       239.3 ps  269.6 ps    28.4 ps
cfg_clk   TT       175.9 ps  197.3 ps    21.3 ps
cfg_clk   FF       140.9 ps  157.4 ps    16.8 ps
tod_clk   SS       83.5 ps   94.1 ps     3.7 ps
tod_clk   TT       61.1 ps   68.5 ps     2.6 ps
tod_clk   FF       48.8 ps   54.4 ps     2.1 ps
========= ======== ========= =========== =========

The ``cfg_clk`` tree lies 13.4 ps (SS), 10.2 ps (TT) and
7.8 ps (FF) after the ``core_clk`` tree, within the 30 ps budget of
Section 3.2. The static IR drop of the block, analysed as in Section 5
with ideal supplies on the 46 strap pins, came to 1.48% against the 2%
limit.

11.3 Spare cells
----------------

The derivative carries 27 clusters of spare cells, placed and fixed in
its base layers, for a later change in metal alone. Each cluster holds
two NAND2x1, two NOR2x1, two INVx1, two BUFx2, an AOI21x1, an OAI21x1, an
AO22x1 and an SDFHx1, with one TIELOx1 that holds every input. Their
names begin with ``spare_`` followed by the cluster number. Their outputs
are open and the spare flops are off the scan chains and the clock trees,
so the views show them as cells with no path. The MLB block
specification, Section 13.7, lists the changes they can make.

11.4 Views
----------

``make handoff-1.2`` writes the views of Section 10 from the derivative's
layout into ``build/compact/handoff``, and reads them back as for release
1.0. In run R18 the 2,823 port arcs of the func models agreed with the
routed netlist's timing within 3 ps at SS and FF, but for the setup arc of
``axil_rready`` at SS (+3.08 ps, the model pessimistic), waived for the
same reason as in release 1.0 (Section 10.2). The 2,825 arcs of the
shift models agree in the same way (run R55). The files and the cell keep the name ``mlb``, because a chip takes
one of the two hard macros. A chip library that holds both must rename
one of them in every view.

12 Metal-only revision, release 1.3
===================================

Release 1.3 is release 1.2 with two register rules changed in metal alone
(MLB interface and register reference, Sections 2.2 and 5.2). Its outline,
pins, supply straps, clock trees, insertion delays, port budgets and
scan chains are those of release 1.2, and Section 11 holds for it
unchanged. The figures below come from runs R21 and R23 on its layout.

12.1 What changes for the chip
------------------------------

The layers below M2 are those of release 1.2, so a wafer held before M2
can be finished as release 1.3. The views that change, and how, are
listed below.

=================== ==================================================================
View                Against release 1.2
=================== ==================================================================
LEF                 byte for byte the same: the pins do not move, and the
                    obstructions cover the outline on M1 to M7
Timing models       port arcs within 0.35 ps; ``cfg_clk`` minimum period at FF
                    653.8 ps for 647.6 ps
Netlist, SPEF       four spare cells connected, 14 nets changed
GDS                 M2 to M7 and their vias changed around the four spare cells
SDC                 the same
=================== ==================================================================

Software must read ``PARAMS[15:8]`` to tell release 1.3 (1) from release
1.2 (0), since the ``ID`` value and the outline are the same, and must
expect a copy that admission drops to count in ``DROPS[c]`` and not in
``LENGTH_ERRORS``.

12.2 Views
----------

``make handoff-1.3`` writes the views of Section 10 from the layout of
release 1.3 into ``build/metal/handoff`` and reads them back as for
release 1.2. The 2,823 port arcs of the func models agree with the routed
netlist's timing within 3 ps at SS and FF, but for the setup arc of
``axil_rready`` at SS (+3.08 ps, the model pessimistic), waived as in
release 1.0 (Section 10.2), and the 2,825 arcs of the shift models agree
in the same way (run R55). The cell keeps the name ``mlb``. A chip takes
either release 1.2 or release 1.3, never both, since they share the
outline and pins.

12.3 Spare cells left
---------------------

347 spare cells stay free. The largest straight-line distance from any
point of the core to a free spare cell is 18.00 um. Cluster 4 has no AO22
and no AOI21 left, and cluster 5 one NAND2 fewer. A later revision can use
the same method (MLB block specification, Section 14.3).

13 Speed grade, release 1.4
===========================

Release 1.4 is a 1.25 GHz grade of the block with the function of
release 1.3. Its outline, pins, pin order, supply straps and LEF are those
of release 1.1, so the chip's floorplan takes either grade in the same
place, and Sections 2.1, 4, 6, 7 and 8 hold for it with the rates of
Section 13.4. The figures below come from run R27 on the grade's layout.

13.1 Clocks and budgets
-----------------------

The grade's clocks are listed below. ``cfg_clk`` must again be
``core_clk`` divided by 2 with its rising edges aligned at the block's
pins. The ``shift`` mode is as released.

========= ================== ================== ===================================
Clock     Period             Setup uncertainty  Relation
========= ================== ================== ===================================
core_clk  0.8 ns (1.25 GHz)  24 ps              main
cfg_clk   1.6 ns (625 MHz)   48 ps              core_clk divided by 2, edges aligned
tod_clk   3.2 ns (312.5 MHz) 96 ps              asynchronous
========= ================== ================== ===================================

The outside budgets stay as released, counted as in Section 2.2, so the
inside budgets shrink with the period, as listed below.

================================================ ============ ============ ==========
Interface                                        Clock        Outside      Inside
================================================ ============ ============ ==========
Mirror intake (``mir_``), in and out             core_clk     355 ps       421 ps
Loopback stream outputs and ``lb_slot_req``      core_clk     400 ps       376 ps
``lb_slot_grant``, ``lb_fp_demand``              core_clk     445 ps       331 ps
Control, AXI4-Lite (``axil_``), in and out       cfg_clk      980 ps       572 ps
Time-of-day load (``tod_load_``), in and out     tod_clk      1,120 ps     1,984 ps
Scan (``scan_in``, ``scan_out``), shift mode     chain clock  2,500 ps     2,350 ps
================================================ ============ ============ ==========

13.2 Insertion delay
--------------------

The insertion delay of each clock, from the skew schedule report of the
grade's final layout, is listed below, as in Section 3.1. The ``cfg_clk``
tree is 4.1 ps (SS), 4.0 ps (TT) and 4.8 ps (FF) ahead of the
``core_clk`` tree at the mean, within the 30 ps budget.

========= ======== ========= =========== =========
Clock     Corner   Mean      Latest      Skew
========= ======== ========= =========== =========
core_clk  SS       235.8 ps  275.1 ps    35.2 ps
core_clk  TT       174.2 ps  202.6 ps    26.4 ps
core_clk  FF       140.3 ps  162.2 ps    21.6 ps
cfg_clk   SS       231.7 ps  263.8 ps    34.6 ps
cfg_clk   TT       170.2 ps  191.8 ps    23.1 ps
cfg_clk   FF       135.5 ps  152.1 ps    17.3 ps
tod_clk   SS       109.9 ps  122.3 ps    5.6 ps
tod_clk   TT       80.4 ps   89.4 ps     4.1 ps
tod_clk   FF       64.9 ps   72.1 ps     3.5 ps
========= ======== ========= =========== =========

The ``core_clk`` insertion delay is 17.2 ps longer at SS than in release
1.1 (218.6 ps), and the spine must be balanced to the grade's figures.

13.3 Port figures
-----------------

The worst port figures of the grade's routed netlist, as its timing models
give them, are listed below, in ps from the clock's edge at the block's
clock pin: the setup and hold that an input needs, and the clock-to-output
of an output, latest at SS and earliest at FF.

=================================== ================ ================
Ports                               SS               FF
=================================== ================ ================
``mir_`` inputs                     setup 125.3      hold 103.5
``mir_tready``                      late 451.4       early 208.2
``lb_`` outputs, ``lb_slot_req``    late 491.7       early 189.5
``lb_slot_grant``, ``lb_fp_demand`` setup -19.7      hold 86.1
``axil_`` inputs                    setup 20.8       hold 110.2
``axil_`` outputs                   late 459.0       early 181.6
``tod_load_`` inputs                setup 228.8      hold 39.2
``tod_load_ready``                  late 280.9       early 126.0
=================================== ================ ================

The models' minimum periods are 786.1 ps for ``core_clk`` and 1,296.9 ps
for ``cfg_clk`` at SS, and 508.7 ps and 678.4 ps at FF.

13.4 Software
-------------

``PARAMS[31:16]`` reads the core period in ps, 800, and 0 on releases 1.0
to 1.3. ``PARAMS[15:8]`` reads 1, as on release 1.3, and length errors
count as on release 1.3. ``CLASS_RATE`` and ``RESERVED_RATE`` are counted
in ``core_clk`` cycles, so one setting gives 11.1% more bandwidth on the
grade, and software that serves both grades must scale the rates by the
core period. The time of day advances by 0.8 ns a cycle. At line rate
each statistics entry read costs one output cycle, at most 9.8 Gb/s of
the 640 at one read in 65 cycles, and the packet and byte counts wrap
after 0.429 s at the fastest, 11% sooner than on releases 1.0 to 1.3.

13.5 Views
----------

``make handoff-1.4`` writes the views of Section 10 from the grade's
layout into ``build/fast/handoff`` and reads them back. The LEF equals
that of release 1.1 byte for byte. The 2,823 port arcs of the func models
agree with the routed netlist's timing within 3 ps at SS and FF but for
three waived arcs: the setup of ``axil_rready`` at SS (+3.34 ps), as in
release 1.0, and the hold of ``mir_tuser[31]`` and ``[32]``, where the
models ask 12.3 and 13.1 ps (SS) and 4.5 and 5.0 ps (FF) more than the
netlist needs. The router's timer, which writes the models, times an
AO32x1 arc on the path into ``u_intake.head_user[31]`` 14 ps faster than
the netlist's timer does, so the models are pessimistic there (design
review G-7). The 2,825 arcs of the shift models agree with the same
three arcs waived (run R55). The cell keeps the name ``mlb``, and a chip takes one of the
grades, never both.

14 Low-power revision, release 1.5
==================================

Release 1.5 is release 1.4 with the clock of each register-file port and
of each token bucket's level gated while idle. Its outline, pins, pin
order, supply straps, clocks, port budgets and LEF are those of release
1.4, so Sections 13.1 and 13.4 hold for it unchanged. The figures below
come from run R38 on its layout.

14.1 Power
----------

The block's power at TT in the three workloads of the MLB block
specification, Section 16.5, is listed below in mW, with release 1.4 on
the layout of run R27 beside it. The register files' views are typical
only, so the figures are estimates.

============ ============ ============ ======= ========== ========== ======= =======
Workload     Release 1.4  Release 1.5  Clock   Sequential Combin.    Macro   Leakage
============ ============ ============ ======= ========== ========== ======= =======
Line rate    91.841       91.022       5.233   9.877      6.888      69.024  1.329
Idle         73.192       5.177        2.330   1.463      0.094      1.289   1.331
Quarter load 79.444       28.211       3.173   3.976      2.721      18.341  1.329
============ ============ ============ ======= ========== ========== ======= =======

The clock, sequential, combinational and macro columns add up to release
1.5's figure, and the leakage column is the part of it that is leakage.

A chip can budget an MLB by its mirror load: about 5.2 mW with no
traffic, 28.2 mW at one intake beat in four and 91.0 mW at line rate.
The register files' address, data and mask buses are charged no internal
power by the power check, about 3.8 mW at line rate and 5.5 mW at
quarter load on either release, so a budget should add that.

14.2 Static IR drop
-------------------

The static IR drop, analysed as in Section 5 with ideal supplies on the
62 strap pins, is listed below. The sign-off run charges the grid with
the whole workload run (79.371 mW); the line-rate figure is the IR check
of the sign-off command on the line-rate configuration, the bench's
steady window (91.022 mW). Both are on the layout of run R41, whose
figures equal those of R38, and were traced by ``make lp-ir-trace``.

========== ============ ============ ========= =======================================
Workload   VDD drop     VSS rise     Of 0.7 V  Worst instance
========== ============ ============ ========= =======================================
Whole run  6.48 mV      6.48 mV      0.93%     VDD: the read-clock gate of data slice
                                               6; VSS: the statistics register file
Line rate  7.39 mV      7.39 mV      1.06%     the same two
========== ============ ============ ========= =======================================

The worst ``VDD`` node is the supply pin of the read-clock gate of data
slice 6, at (287.550, 52.110) um in the top row beside the macro. Its M1
rail is the top row's followpin at y 52.110 um, a segment from x 264.492
to 288.954 um between the blockages of the slice columns. The nearest M5
stripe, at x 289.338 um, ends at y 51.801 um, below that row, 1.8 um away;
the M6 strap at y 51.657 um lies 0.45 um away and the M7 strap at x
285.534 um 2.0 um away. The gate sits in the top row of the core. The worst ``VSS`` node is the ground pin of the statistics
register file at (189.346, 39.888) um, 0.68 um from the M5 stripe at x
190.026 um, 0.59 um from the M6 strap at y 40.473 um and 2.1 um from the M7
strap at x 187.246 um. The drop at the top adds to these figures, and the
macro power rests on typical-only views (Section 9).

14.3 Insertion delay
--------------------

The insertion delay of each clock, from the skew schedule report of the
final layout, is listed below. The ``cfg_clk`` tree is 12.5 ps (SS),
10.1 ps (TT) and 8.2 ps (FF) ahead of the ``core_clk`` tree at the mean,
within the 30 ps budget.

========= ======== ========= =========== =========
Clock     Corner   Mean      Latest      Skew
========= ======== ========= =========== =========
core_clk  SS       221.2 ps  259.4 ps    34.1 ps
core_clk  TT       163.4 ps  189.6 ps    25.1 ps
core_clk  FF       131.4 ps  151.7 ps    21.9 ps
cfg_clk   SS       208.7 ps  240.0 ps    32.2 ps
cfg_clk   TT       153.3 ps  174.1 ps    21.1 ps
cfg_clk   FF       123.2 ps  139.3 ps    16.6 ps
tod_clk   SS       97.8 ps   108.9 ps    4.6 ps
tod_clk   TT       71.3 ps   79.1 ps     3.5 ps
tod_clk   FF       57.1 ps   63.2 ps     3.0 ps
========= ======== ========= =========== =========

The ``core_clk`` insertion delay is 14.6 ps shorter at SS than in release
1.4 (235.8 ps), so a chip that takes release 1.5 in place of 1.4 must
balance the spine to these figures.

14.4 Views
----------

``make handoff-1.5`` writes the views of Section 10 from the layout into
``build/lp/handoff`` and reads them back. The LEF equals that of release
1.1 byte for byte. The 2,823 port arcs of the func models agree with the
routed netlist's timing within 3 ps at SS and FF, with no arc waived,
and so do the 2,825 arcs of the shift models (run R55). The
gates change no port: every gate
and its enable lie inside the block.
