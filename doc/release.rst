.. ===========================================================================
.. release.rst    MLB release notes
.. ===========================================================================

=================
MLB release notes
=================

1 Release 1.0
=============

Release 1.0 of the MLB block is commit c224d74. Its figures come from two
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

2 Sign-off
==========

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

3 Estimates
===========

The register files have typical-only timing and power views, which serve
every corner with a 10% derate. The figures that rest on them are
estimates: setup and hold at the macro pins, the macro clock latencies,
the macro power of 6.2 mW each, the block's power and the IR drop of
1.26%, and the arcs of the timing models that pass through a macro. The
macro power stands above the required 3 mW and 1.5 mW, so no power was
added for the IR analysis.

4 Known weaknesses
==================

The items below pass their targets but differ from the plan or limit what
was checked.

- Most flops are RVT where the plan asked for LVT, and timing repair moved
  451 of the 563 clock gates to SLVT and left 34 at RVT, where the plan
  asked for LVT clock cells.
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
- The shift-mode timing models are read back but not compared with the
  netlist, because ``sta`` gives the gated registers no rising clock with
  the clock gates' test enable held high.
- The hold slack at FF is +3.4 ps in sign-off and +4.5 ps in the
  project's own timing of the same layout, because the two extract
  apart. The block leaves no further margin for flat timing at the top.
