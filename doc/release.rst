.. ===========================================================================
.. release.rst    MLB release notes
.. ===========================================================================

=================
MLB release notes
=================

The shift constraints of every release hold the ``SE`` pin of each scan
flop at 1 and time ``scan_en`` as a ``core_clk`` input, so that every
register behind a clock gate is timed in scan shift, and the shift timing
models of every release are held against its netlist (MLB integration
notes, Sections 6 and 10.2). The netlist, layout and LEF of each release
are the ones recorded for it, and its resolved shift constraints and
shift models are written again from them by ``make signoff``.

1 Release 1.5
=============

Release 1.5 of the MLB block is the low-power revision of the 1.25 GHz
grade, the level ``mlb_lp``. It keeps the function, clocks, port budgets,
``PARAMS`` value (0x03200140), outline, pins, pin order and LEF of
release 1.4, and gates the clock of each register-file port in the cycles
when the port neither reads nor writes, and the clock of each token
bucket's level while the bucket sits full or off (MLB block
specification, Section 16). Nothing that software sees changes. For the
chip this means:

- Power: the block draws 5.2 mW when idle and 28.2 mW at one intake beat
  in four, against 73.2 and 79.4 mW for release 1.4, and 91.0 mW at line
  rate, against 91.8 mW (run R38). The chip's power budget for an MLB can follow
  its mirror load instead of its line rate. The figures below are at TT.
- Clocks and budgets: as release 1.4 (MLB integration notes, Section 13.1).
- Views: the LEF equals that of release 1.1 byte for byte. The timing
  models, netlist, SPEF and GDS are release 1.5's own, and the
  ``core_clk`` insertion delay differs from release 1.4's (MLB
  integration notes, Section 14).
- Test: each gate's test enable is ``scan_en``, so every register-file
  port and bucket level is clocked in scan shift, and the 16 chains are
  those of release 1.4.

The power of the two releases in the same windows, from the sign-off
command's power check, is listed below in mW. Line rate is the bench's
steady 4,000-cycle window, and idle and quarter load are the 5,040 cycles
after the configuration of their cases (specification, Section 16.5).

============ ============ ============ ============ ===================
Workload     Release 1.4  Release 1.5  1.5 of 1.4   Limit
============ ============ ============ ============ ===================
Line rate    91.841       91.022       99.1%        92.076
Idle         73.192       5.177        7.1%         18.298 (25%)
Quarter load 79.444       28.211       35.5%        39.722 (50%)
Whole run    89.437       79.371       88.7%        shown
============ ============ ============ ============ ===================

At idle 1.3 mW of what remains is the register files' leakage, 2.3 mW the
clock tree and 1.5 mW the flops that no gate serves. At quarter load the
register files take 18.3 mW, since each port's clock runs one cycle in
four. A chip that budgets its MLBs by workload can take about 5.2 mW for
an idle pipeline and scale linearly between the quarter-load and
line-rate figures, which the runs bound at the two ends.

The groups of flops that still have no gate at idle are listed below,
with their power at idle from the per-instance report of run R35, whose
idle figure is within 0.002 mW of run R38's.

================================= ====== ========= ===============================================
Group                             Flops  Idle, mW  Reason
================================= ====== ========= ===============================================
``u_bufmgr.free_map``             128    0.194     written in every cycle through a mask, with no
                                                   enable in the RTL; a gate on admit or free is
                                                   left to a later release
``u_sched.credit``                64     0.097     enable carries ``core_rst``, so synthesis keeps
                                                   the multiplexer (design review L-5)
``u_csr.core_response_data``      64     0.097     held under an enable that synthesis did not
                                                   gate; the cause was not analysed
``u_bufmgr.head``, ``tail``       112    0.170     per-class writes under ``core_rst``, as above
``u_bufmgr.copies``, ``cells``    112    0.170     counts rewritten in every cycle
``u_tod`` time and fraction       88     0.178     the time of day advances in every cycle
``u_sched`` uncharged, reserve    40     0.061     rewritten in every cycle
Other flops                       257    0.396     smaller groups
================================= ====== ========= ===============================================

The 865 flops of ``core_clk`` without a gate take 1.362 mW at idle, and
the ``core_clk`` buffers ahead of every gate 1.80 mW.

Its figures come from runs R31 to R39 (``runs/r31_lp_layouts.rst``,
``runs/r33_power_baseline.rst``, ``runs/r38_power_report.rst``). R38 and
R39 are ``make signoff-lp`` on its final layout in the project's folder.
The release is commit 128543e, whose checks ran on a clean checkout of
that commit: ``make signoff`` of all six levels with the figures recorded
(run R41, SIGNOFF PASS for each level, releases 1.0 to 1.4 at their
recorded hashes and release 1.5 at the figures of R38), and ``make
signoff-lp-release`` on the same layout (run R42, SIGNOFF PASS with
nothing open; ``runs/r41_make_signoff.rst``). The static IR drop at line
rate, 1.06% on each rail, comes from run R43 on that layout (MLB
integration notes, Section 14.2), and ``make signoff-lp`` with its trace
passed at 3844f95 (run R44). The six-level ``make signoff`` was not run
again on the commits after 128543e. The release holds the items listed
below. The views are built from the
commit and are not committed.

=============================== ==============================================================
Item                            Source
=============================== ==============================================================
RTL                             ``rtl/`` with the patches of ``eco/``, ``eco/1.3``,
                                ``eco/1.4`` and ``eco/1.5`` (``make lp-sources``)
Constraints                     ``constraints/mlb_fast_func.sdc`` and
                                ``constraints/mlb_shift.sdc``
GDS                             ``make lp``: ``build/lp/final/mlb.gds``
LEF, timing models (func and    ``make handoff-1.5``: ``build/lp/handoff``
shift at SS and FF), netlist,
SPEF, SDC
Integration notes               MLB integration notes, Section 14
=============================== ==============================================================

2 Release 1.4
=============

Release 1.4 of the MLB block is commit 99c3b9e. It is a second
grade of the block, the level ``mlb_fast``, for a chip whose pipelines run
at 1.25 GHz. It carries the function of release 1.3 at a ``core_clk`` of
0.8 ns and a ``cfg_clk`` of 1.6 ns, in the outline of releases 1.0 and
1.1 with their pins in the same places and order, so a chip's floorplan
takes either grade in the same place (MLB block specification, Section
15). For the chip this means:

- Clocks: ``core_clk`` 0.8 ns with 24 ps of setup uncertainty,
  ``cfg_clk`` 1.6 ns divided from it with aligned edges, ``tod_clk``
  3.2 ns asynchronous and the ``shift`` mode as released.
- Port budgets: the released outside budgets (355, 400, 445, 980 and
  1,120 ps) stand, so the inside budgets on ``core_clk`` shrink to 331 to
  421 ps. Every port is registered at its pin.
- Rates: ``CLASS_RATE`` and ``RESERVED_RATE`` count ``core_clk`` cycles,
  so one setting gives 11.1% more bandwidth than on releases 1.0 to 1.3.
  Software tells the grade by ``PARAMS[31:16]``, the core period in ps
  (800, and 0 on releases 1.0 to 1.3). ``PARAMS[15:8]`` reads 1, as on
  release 1.3, whose length-error rule the grade keeps. A full read of
  ``PARAMS`` gives 0x03200140.
- Time of day: the time advances 0.8 ns a cycle (13,421,773 / 2^24 ns).
- Views: the LEF equals that of release 1.1 byte for byte. The timing
  models, netlist, SPEF and GDS are the grade's own, and the ``core_clk``
  insertion delay is 235.8 ps mean at SS (MLB integration notes,
  Section 13).
- Throughput: one single-beat copy a cycle each way, 640 Gb/s, with the
  first beat within 10 cycles and a beat within 4 cycles of a grant.

The grade's RTL, model, testbench, cases and design description are
patches in ``eco/1.4`` that the build applies after those of releases 1.1
and 1.3 (``make fast-sources``). The released sources and patches are
unchanged, and ``make signoff`` still rebuilds releases 1.0 to 1.3 to
their recorded layouts. The grade's RTL patch changes the time step and
``PARAMS``, and its loop patch restructures the token bucket, the bucket
charge, the statistics add and the intake's cell count within one cycle
each. The reference model of the grade reloads class credits as the
interface reference, Section 3.1, states (design review M-8). That was a
fault of the model alone: the design of every release follows the text,
so no design fault is listed for releases 1.0 to 1.3.

Its figures come from runs R24 to R30 (``runs/r24_fast_trial.rst``,
``runs/r25_fast_loops.rst``, ``runs/r26_fast_signoff.rst``). R27 is
``make signoff-fast`` with the figures recorded, R28 the ``make signoff``
of a clean checkout of 99c3b9e, R29 the release run of the sign-off
command on the grade's configuration and R30 the second mutant draw. The
commits after 99c3b9e change no source, constraint, layout script or
sign-off configuration: they add the proof of the loop patch (``make
fast-loops-proof``, passed on the same sources), run CI steps side by
side, and hold the documents and records. The release holds the items
listed below. The views are built from the commit and are not
committed.

=============================== ==============================================================
Item                            Source
=============================== ==============================================================
RTL                             ``rtl/`` with the patches of ``eco/``, ``eco/1.3`` and
                                ``eco/1.4`` (``make fast-sources``)
Constraints                     ``constraints/mlb_fast_func.sdc`` and
                                ``constraints/mlb_shift.sdc``
GDS                             ``make fast``: ``build/fast/final/mlb.gds``
LEF, timing models (func and    ``make handoff-1.4``: ``build/fast/handoff``
shift at SS and FF), netlist,
SPEF, SDC
Pins                            ``flow/pins/release_1.1.tcl``, from the routed layout of
                                release 1.1
Integration notes               MLB integration notes, Section 13
=============================== ==============================================================

The grade's figures against release 1.1 are listed below.

==================================== ======================== ========================
Figure                               Release 1.1 (R12, R13)   Release 1.4 (R27)
==================================== ======================== ========================
Setup slack, SS func                 +16.2 ps                 +19.6 ps
Hold slack, FF                       +3.4 ps                  +5.1 ps
core_clk insertion and skew, SS      218.6, 33.4 ps           235.8, 35.2 ps
Hold buffers, share of cell area     5.4%                     5.25%
Vt mix, RVT, LVT, SLVT               86.9, 7.9, 5.2%          89.8, 7.1, 3.1%
Standard-cell area                   7,100.6 um2              7,158.5 um2
Power, workload at TT                80.48 mW                 89.44 mW
Static IR drop                       1.26%                    1.26%
Throughput each way                  576 Gb/s                 640 Gb/s
==================================== ======================== ========================

Power rises by 11.1% with the clock, because the register files, 69.0 mW
of the grade's 89.4 mW, and the logic switch 11% more often for the same
work a cycle. The grade uses fewer SLVT and LVT cells than release 1.1;
the cause was not analysed.

3 Release 1.3
=============

Release 1.3 of the MLB block is commit b156257. It is the compact
derivative of release 1.2 with two rules changed in metal alone (MLB interface and register reference,
Sections 2.2 and 5.2). ``LENGTH_ERRORS`` counts a copy with a length error
only when admission admitted it, so a discarded copy counts in exactly one
counter: ``DROPS[c]`` when admission drops it, ``DISABLED_DROPS`` when its
session is disabled. ``PARAMS[15:8]`` reads the metal revision, 1, where
releases 1.0 to 1.2 read 0. Software tells 1.3 from 1.2 by that field,
since their ``ID`` is the same. It is signed off as the level
``mlb_compact_eco``.

A metal-only revision keeps every base layer of release 1.2: the same
cells in the same places, fill and taps included, the same outline, pins
and clock trees. The change is built from four of the 351 spare cells that
release 1.2 placed (a NAND2, an AOI21, a NOR2 and an AO22 in clusters 4
and 5) and rewires 14 nets on M2 to M7 (MLB block specification,
Section 14.4). For the chip this means:

- The LEF of release 1.3 is byte for byte that of release 1.2, because it
  holds the pins, which do not change, and obstructions that cover the
  whole outline on M1 to M7. The chip's floorplan, routing and supply
  connections stay as they are for 1.2.
- The timing models differ from 1.2's by at most 0.35 ps on any port arc.
  The ``cfg_clk`` minimum period of the FF model rises from 647.6 ps to
  653.8 ps, against a period of 1,777.8 ps. The chip's timing should be
  run again with the 1.3 models, SPEF and netlist.
- The masks from M2 up change, those below do not. A wafer held before
  M2 can be finished as 1.3.
- 347 spare cells stay free, within 18.0 um of every point of the core,
  for a later revision.

Its figures come from the runs R20 to R23 (``runs/r20_metal_eco.rst``).
R22 is ``make signoff`` on a clean checkout of b156257, which rebuilds and
signs off all four levels in turn, and R23 the release run on the 1.3
configuration, with nothing open. The
release holds the items listed below. The views are built from the commit
and are not committed.

=============================== ==============================================================
Item                            Source
=============================== ==============================================================
RTL                             ``rtl/`` with the patches of ``eco/`` and ``eco/1.3``
                                (``make metal-sources``)
Constraints, func and shift     ``constraints/``, and resolved copies in the hand-off views
GDS                             ``make metal``: ``build/metal/final/mlb.gds``
LEF, timing models (func and    ``make handoff-1.3``: ``build/metal/handoff``
shift at SS and FF), netlist,
SPEF, SDC
Patch report, patch nets,       ``make metal-patch``, ``make metal-patch-nets``,
spare cells                     ``make metal-spares``
Integration notes               MLB integration notes, Section 12
=============================== ==============================================================

The figures that the change can move, release 1.2 from run R17 and
release 1.3 from run R21, are listed below.

==================================== ======================== ========================
Figure                               Release 1.2 (R17)        Release 1.3 (R21)
==================================== ======================== ========================
Cells added, removed, resized, moved n/a                      0, 0, 0, 0
Nets rerouted                        n/a                      14
Spare cells used, free               0, 351                   4, 347
Setup slack, SS func                 +19.10 ps                +18.95 ps
Hold slack, FF                       +5.03 ps                 +5.03 ps
core_clk skew, SS                    26.9 ps                  27.0 ps
Signal wire length                   260,072.5 um             260,256.5 um
Power, workload at TT                80.8859 mW               80.8861 mW
Largest distance to a free spare     17.97 um                 18.00 um
==================================== ======================== ========================

4 Release 1.2
=============

Release 1.2 of the MLB block is commit d50d158. It is a second hard
macro of the block, the level ``mlb_compact``, for a chip that gives the
unit a shorter and deeper strip. It carries the function of release 1.1,
the same ports, clocks, modes and port budgets, and is built from the
synthesized netlist of the 1.1 sources (the released files with the
patches of ``eco/``). Its outline is four times as wide as it is tall at
a starting utilization of 62%, where releases 1.0 and 1.1 are six to one
at 52%: 251.64 um by 62.91 um (15,830.7 um2), 16.3% less area (MLB block
specification, Section 13). It carries 27 clusters of spare cells in its
base layers for a later change in metal alone.

Its figures come from three runs. R17 is ``make signoff-compact`` with
the figures recorded, on commit 486588c, whose layout d50d158 rebuilds
unchanged. R18 is ``make signoff`` on a clean checkout of d50d158, which
rebuilds and signs off releases 1.0 and 1.1 and then builds and signs off
the derivative. R19 is ``make signoff-compact-release`` on d50d158.

The pins keep the edges, layers and order of release 1.0, scaled to the
narrower columns, and the supply pins are 23 M7 straps of each net. The
release holds the items listed below. The views are built from the commit
and are not committed.

=============================== ==============================================================
Item                            Source
=============================== ==============================================================
RTL                             ``rtl/`` with the patches of ``eco/`` (``make eco-sources``)
Constraints, func and shift     ``constraints/``, and resolved copies in the hand-off views
GDS                             ``make compact``: ``build/compact/final/mlb.gds``
LEF, timing models (func and    ``make handoff-1.2``: ``build/compact/handoff``
shift at SS and FF), netlist,
SPEF, SDC
Skew schedule, hold-buffer and  ``make signoff-compact``: ``build/compact/reports``
spare-cell reports
Integration notes               MLB integration notes, Section 11
=============================== ==============================================================

The figures of release 1.2 against those of release 1.0 are listed below.
Release 1.0's come from run R18, which rebuilt it byte for byte.

==================================== ======================== ========================
Figure                               Release 1.0 (R18)        Release 1.2 (R17)
==================================== ======================== ========================
Die                                  336.96 x 56.16 um        251.64 x 62.91 um
Die area                             18,923.7 um2             15,830.7 um2
Aspect, starting utilization         6 to 1, 52.0%            4 to 1, 62.0%
Utilization after routing            57.9%                    68.7%
Placed standard cells                39,870                   39,882 (351 spare)
Synthesized cells                    30,869                   30,673
Hold buffers, share of cell area     4,744, 5.43%             5,012, 5.79%
Setup slack, SS func                 +16.2 ps                 +19.1 ps
Hold slack, FF                       +3.4 ps                  +5.0 ps
core_clk insertion, SS               256.8 ps                 259.1 ps
core_clk skew, SS and FF             33.4, 19.1 ps            26.9, 20.4 ps
cfg_clk against core_clk, SS         +1.1 ps                  +13.4 ps
Static IR drop                       1.26%                    1.48%
Power, workload at TT                80.5 mW                  80.9 mW
Wire length                          293.7 mm                 260.1 mm
==================================== ======================== ========================

5 Release 1.1
=============

Release 1.1 of the MLB block is commit b4a5642. It differs from release
1.0 in one rule: a length error counts in ``LENGTH_ERRORS`` only for a
copy of an enabled session, judged on the copy's first beat, whether the
copy is admitted or dropped. A copy of a disabled session counts in
``DISABLED_DROPS`` alone (MLB interface and register reference,
Section 2.2). Release 1.0 counted every copy with a length error.

The change is a functional ECO on the routed database of release 1.0. Its
RTL, model, case and testbench changes are the patches in ``eco/``, which
the build applies to a copy of the released files; the released files do
not change. The ECO adds an OR3x1 and an INVx1 in front of the D pin of
``u_admit.length_error_event``, removes the NOR2x1 that drove it and
reroutes seven nets. No released cell moves or changes size, and the
pins, outline and clock trees are those of release 1.0 (MLB block
specification, Section 12).

Its figures come from two runs on a clean checkout of b4a5642: ``make
signoff`` with the figures recorded (run R13), which rebuilds release 1.0
byte for byte, signs it off, builds the ECO and signs it off, and ``make
signoff-eco-release`` on the ECO's layout (run R14). The views of release
1.1 are built by ``make handoff`` from the ECO's layout, and the items of
the table in Section 5 stand as for 1.0, with the patched sources in
place of the released ones and ``make handoff-1.0`` for the views of
release 1.0.

R13 gave SIGNOFF PASS for the ECO's configuration with 28 checks: the
frozen-layout check (ports, pins, pin order, outline, clock trees and
placement against the released DEF, with the removed NOR2x1 as its one
exception), the goals on the ECO's figures (2 cells added, 1 removed,
0 resized, 0 moved, 7 nets rerouted), equivalence of the routed netlist
with the resynthesized one and with the patched RTL, and every check of
release 1.0. The project's scripts passed on the ECO's layout, each with
its self-test. R14 passed the release bars with nothing open and 29
checks, the record of the figures included.

6 Release 1.0
=============

Release 1.0 of the MLB block is commit c224d74, and stays buildable by
``make`` at every later commit. Its figures come from two
runs on a clean checkout of that commit: ``make signoff`` with the figures
recorded (run R10), and ``make signoff-release`` on the same layout (run
R11). Both are recorded in the project's run table.

The release holds the items listed below. The views are built from the
commit by ``make handoff`` and are not committed.

=============================== ==============================================================
Item                            Source
=============================== ==============================================================
RTL                             ``rtl/``, frozen at commit a290d51
Constraints, func and shift     ``constraints/``, and resolved copies in the hand-off views
GDS                             ``make gds``, merged by KLayout
LEF abstract                    ``make handoff``
Timing models                   ``make handoff``: func and shift at SS and FF
Routed netlist and SPEF         ``make handoff``
Skew schedule report            ``make skew-schedule-report``: SS, TT and FF
Hold-buffer report              ``make hold-buffer-report``: FF
Integration notes               MLB integration notes
=============================== ==============================================================

7 Sign-off of release 1.0
=========================

R10 gave SIGNOFF PASS with 27 checks of the sign-off command on the routed
GDS, and the project's scripts passed on the same layout: the scan flush
of all 16 chains, the four-state reset run, the clock, hold, Vt and macro
power targets, the clock slew report, and the hand-off read-backs, each
with its self-test. R11 passed the release bars with nothing open and 28
checks, the record of R10's figures included. Neither run had the locked
limits beside the clone, so the lock check was not applicable there;
``signoff lock`` in the project's folder passed. The DRC deck ran on 41
of the die's 204 windows. The figures against the targets are listed in
the project's README.

8 Estimates
===========

The register files have typical-only timing and power views, which serve
every corner with a 10% derate. The figures that rest on them are
estimates: setup and hold at the macro pins, the macro clock latencies,
the macro power of 6.2 mW each, the block's power and the IR drop of
1.26%, and the arcs of the timing models that pass through a macro. The
macro power stands above the required 3 mW and 1.5 mW, so no power was
added for the IR analysis.

9 Known weaknesses
==================

The items below pass their targets but differ from the plan or limit what
was checked. They hold for releases 1.0 and 1.1, and in kind for release 1.2.

- Most flops are RVT where the plan asked for LVT, and timing repair moved
  451 of the 563 clock gates to SLVT and 34 to RVT, where the plan asked
  for LVT clock cells.
- The ``core_clk`` tree is the tree builder's from the south-edge port,
  not a hand-built trunk along the strip (MLB block specification,
  Section 8.2).
- The head registers of the next-head loop sit 106 um from the link
  macro's read data pins, where the plan placed them at its pin edge. The
  loop has 219 ps of slack.
- The group target of the macro schedule is met at TT and FF only against
  the slow-corner offset scaled by the tree. Against the unscaled -40 ps
  the data read clocks land up to 16.1 ps (TT) and 21.5 ps (FF) off.
- The setup arc of ``axil_rready`` in the SS func model is 3.73 ps more
  pessimistic than ``sta``'s timing of the netlist, past the 3 ps
  tolerance of the comparison, and is waived with its reason.
- The hold slack at FF is +3.4 ps in sign-off and +4.5 ps in the
  project's own timing of the same layout, because the two extract
  apart. The block leaves no further margin for flat timing at the top.
- The ECO's patch is found by comparing random signatures of the two
  netlists, which is no proof, and it copies the resynthesized netlist's
  cells, so it can be larger than the smallest patch (here an AND2 on the
  old D net would have served). The sign-off run's equivalence checks prove
  the result.
- The ECO's layout stage reports the slack through the new cells but has
  no timing repair step, since this patch had 376 ps of setup and 54 ps of
  hold slack there. A later patch that misses timing at its cells needs
  that step first.
- The ECO's routing moves the ``core_clk`` skew by 0.1 ps, because the
  rerouted wires couple to clock nets beside them; the trees themselves
  are unchanged.

The items below pass their targets but limit what was checked for
release 1.2.

- The spare-cell report measures the straight-line distance from every
  point of the core to the nearest spare cell (17.97 um at most), not the
  routed distance, which can be up to about 40% longer.
- A spare flop joined in a later metal change has no reset and stays off
  the scan chains unless its scan pins are routed into a chain, which
  changes that chain's length in the scan tests.
- The rule that removes the single buffers of a late ``cfg_clk`` trunk
  was written for the tree that the tree builder gave this outline. It
  runs only where ``cfg_clk`` is more than 10 ps late, so releases 1.0
  and 1.1 are unchanged.
- The outline trial (R15) ran with the first spare-cell placement, before
  the clusters and the ``cfg_clk`` trunk were changed, and its IR figure
  is the router's estimate with default activity, not the sign-off
  analysis.
- The plan of the derivative was given to its independent review after
  the flow scripts had taken the level settings and after the trial,
  not before, and its findings were applied to a flow that already ran.
- The commit 089547f alone does not build, because its Makefile includes
  the picture rules of the commit after it.

The items below pass their targets but limit what was checked for
release 1.3.

- The patch script finds the change by comparing 4,096-bit weighted random
  signatures of the two netlists, which is no proof. The sign-off run's
  equivalence checks prove the routed netlist equal to the resynthesized
  netlist and to the patched RTL.
- The patch script ranks circuits by logic levels from a register, an
  estimate of timing, and the layout stage measures the slack after
  routing. Its first mapping missed setup by 28.6 ps (R20), which the
  level ranking then avoided.
- The inverter that drove the old D pin of ``length_error_event`` stays in
  place with no load, as a metal-only change must leave it.
- Cluster 4 has no AO22 and no AOI21 left. The nearest of each is 19.4 um
  away.
- The reference model reloads class credits in one case that Section 3.1
  of the interface reference and the design treat otherwise (design
  review M-8). No committed case reaches it.
- A second draw of mutants with another seed leaves three survivors in
  logic that the change does not touch (design review M-9).
- The released benches allow no core-side read from the fourth
  ``core_clk`` edge after a core reset, a bound that the design misses by
  one edge at one ``cfg_clk`` phase. Their sweeps never reach that phase.
  The 1.3 bench allows the fifth edge (design review M-7).


The items below pass their targets but limit what was checked for
release 1.4.

- The flow was not changed to prefer LVT: RVT stays the base threshold
  voltage, as in releases 1.0 to 1.3, and synthesis and repair choose
  LVT (7.1%) and SLVT (3.1%) by timing. The plan asked the mix to move
  toward LVT; it moved toward RVT.
- The hold of ``mir_tuser[31]`` and ``[32]`` in the grade's timing models
  is 12.3 and 13.1 ps more at SS, and 4.5 and 5.0 ps more at FF, than the
  routed netlist needs (run R27), past the read-back's 3 ps tolerance. It
  is waived for this level alone. The work on release 1.5 traced it to one
  arc: the router's timer, which writes the models, times the falling A2
  to Y arc of an AO32x1 on the path to ``head_user[31]`` at 22.2 ps at SS,
  against 36.1 ps in the netlist's timer. Why it takes that instance
  apart was not found. The models are pessimistic there (design review
  G-7).
- The hold slack at FF is +5.1 ps in sign-off, thin as in release 1.0.
- The loop patch is proved equal to the grade's RTL without it module by
  module (``make fast-loops-proof``: Yosys equivalence with matched
  registers, and k-induction for the new one-hot register). The proof
  models clock gates as enables, cuts the statistics macro at its ports,
  leaves scan mode out, and leaves out the admission's own checks of the
  buffer manager's frees in the one-hot proof. A whole-design check of
  the grade's placed netlist against the RTL without the loop patch ended
  after 19 minutes with no answer. The sign-off rtl and equiv checks
  prove the routed netlist equal to the restructured RTL.
- The testbench allows ``tod_load_ready`` high until the fourteenth
  ``core_clk`` cycle after a core reset at the bench's 3.21 ns
  ``tod_clk``, one more than a 3.2 ns ``tod_clk`` needs (design review
  G-2).
- Mutants 98 and 25 of the second draw survive: 98 changes an answer that
  the interface reference allows either way, and 25 a count that cannot
  pass 3 (design review G-5 and G-6).
- The static IR drop of the grade equals release 1.0's 1.26% although its
  power is 11% higher; the drop was not broken down by instance.
- The spare-cell distance is measured in a straight line, not routed,
  and the control column's two clusters a band are a rule of this level
  alone.
- A spare flop used in a later metal change has no reset and stays off
  the scan chains unless its scan pins are routed into a chain.
- The rule that removes the single buffers of a late ``cfg_clk`` trunk
  fits the tree builder's result; on the grade ``cfg_clk`` is 4.1 ps
  ahead of ``core_clk`` at SS, so the rule did not run.
- The trial (R24) ran with the first spare-cell placement, before the
  control column got its second clusters, and its IR figure is the
  router's estimate with default activity.
- The design review of the grade's plan entered the project after the
  flow had been parameterized by level for releases 1.2 and 1.3.
- The weaknesses of releases 1.0 and 1.1 above hold for the grade too:
  typical-only register-file views, RVT flops and SLVT clock gates
  against the plan's LVT, the tree builder's tree, the macro schedule at
  TT and FF met against the scaled offset, and the thin hold margin at
  FF.

The items below pass their targets but limit what was checked for
release 1.5.

- The line-rate power meets its limit by 1.054 mW on the layout of R38,
  whose hold buffers came out at 4.61% of the cell area. R34, with the
  flow before the bucket level gates and the SLVT tap, took 1,140 more
  hold buffers, because the intake's head-register branch arrived 12.8 ps
  later at FF, and missed the limit by 0.158 mW (design review L-4). A
  new placement can move the figure by that much.
- The power check counts the register files' clock and single-bit pins,
  and not the 0.013 pJ a transition of their address, data and mask
  buses. That leaves out 3.78 mW at line rate and 5.50 mW at quarter
  load on both releases alike (run R33). Power was measured at TT only,
  on the register files' typical-only views, so every power figure is an
  estimate.
- The line-rate allowance counts the 20 register-file gates and not the
  eight bucket level gates.
- The enable proof models the register files as black boxes and proves
  that each port's enable implies its gate's enable. The bucket level
  proof matches registers by name and models the gates as enables. Scan
  mode is out of both.
- Mutant 16 of the first draw survives on the gated sources: it lets a
  bucket's level run past its burst by up to 32/256 byte, and the gate
  hides it until a gain that does not land on the burst crosses it. No
  case could be generated that resolves the shift of a copy's departure
  of up to about 10 cycles, because the case generator holds every case
  to all four timing profiles of the model. Mutants 28 and 102 are
  equivalent: they keep a gate shut in cycles where the level reloads its
  own value.
- The write masks stay tied to the write enables, as released, which
  costs about 0.5 mW a data macro at quarter load by the Liberty's pin
  energy (specification, Section 16.2).
- The free map, head and tail pointers, class credits and counts of the
  buffer manager and scheduler have no gate, 0.63 mW at idle together
  (Section 1).
