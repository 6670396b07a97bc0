.. ===========================================================================
.. r12_eco.rst    Release 1.1 ECO and its sign-off
.. ===========================================================================

=====================================
R12 and R13 Release 1.1 ECO sign-off
=====================================

R12 is the first ``make signoff-eco SIGNOFF_RECORD=--record`` of the
release 1.1 ECO, in the project's folder on the released layout of
commit c224d74, with the ECO scripts of commit 23f6bf9. R13 is ``make
signoff SIGNOFF_RECORD=--record`` on a clean clone of commit b4a5642 with
an empty home folder, which rebuilds release 1.0 from synthesis, signs
it off, builds the ECO on it and signs the ECO off. The ECO's layout
stage of b4a5642 calls the router's edit session through a hook file,
and its DEF and netlist are byte for byte those of R12. R14 is ``make
signoff-eco-release`` on the same clone and layout.

The patch
=========

Synthesis of the patched RTL gave 30,673 cells against the release's
30,869, because synthesis restructures logic away from the change too.
The functional patch therefore comes from signatures and not from the
netlists' structure. Of 14,248 endpoints (register data pins, clock-gate
enables, macro inputs and ports, the 16 ``scan_out`` ports left out), one
differed, and the patch for it reads as below.

.. code-block:: text

   u_admit.length_error_event$_SDFF_PP0_/D   old net _30750_   -> eco_net_1
   eco_cell_1  INVx1_ASAP7_75t_R  A=eco_net_2  Y=eco_net_1
   eco_cell_2  OR3x1_ASAP7_75t_R  A=net1750  B=_10453_  C=net239  Y=eco_net_2
   reused  net1750  rebuffer1750/Y (core reset)                23.17 um
   reused  _10453_  u_intake.intake_length_error$_SDFF_PP0_/QN 16.96 um
   reused  net239   rebuffer239/Y (intake_enabled)             24.08 um
   removed _49438_  NOR2x1_ASAP7_75t_R
   check   passed: 14248 endpoints, 0 differ, seed eco-check

The router placed the two cells in row 16 beside the register, at
x = 162.54 and 162.86 um, took the fillers out and routed the seven
touched nets, and the rows were filled again. Eight fillers beside the new
cells differ from release 1.0, and no released cell moved or changed
size. Through the new cells the slack is 376.3 ps for setup at SS and
54.4 ps for hold at FF, so no timing repair was needed.

Frozen check and goals
======================

The frozen check of the ECO's configuration against the released DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 1 changes
   figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=7
   PASS  goals        10 of 10 items passed

The first frozen run, with no exception listed, failed placement on the
removed NOR2x1 (``_49438_ (removed)``), which the configuration now lists
with its reason. Ports, pins, pin order, outline and clock trees showed no
change.

Sign-off
========

R12 gave SIGNOFF PASS for the ECO's configuration with 29 checks in
22.7 minutes (antenna, rebuilt, levels and faults not applicable, the
record written). Equivalence passed both ways: ``equiv`` proved the ECO's
routed netlist equal to the resynthesized netlist (6 of 6 items, with
``scan_en`` at 0 and the scan outputs not compared), and ``rtl`` proved it
against the patched RTL (6 of 6). The project's scripts passed on the
ECO's layout, each with its self-test: the scan flush of all 16 chains
(839 or 840, 477 or 478 and 66 flops), the four-state reset run on the
patched RTL, the targets (TARGETS MET), the clock slew report (CLOCK SLEW
PASS, worst pin 69.14 ps at SS), the skew schedule and hold-buffer
reports, the path report, and the hand-off views with their read-backs
(2,823 arcs, the ``axil_rready`` setup arc waived as in release 1.0). The
self-test of the patch check failed, as it must, on a patch that leaves
the D pin on its old net.

Timing before and after the ECO, from the sign-off runs of release 1.0
(R10) and of the ECO (R12), in ps:

================================= ============= =============
Figure                            1.0 (R10)     1.1 (R12)
================================= ============= =============
Setup, SS, func                   +16.2         +16.2
Setup, FF, func                   +299.4        +298.4
Setup, SS, shift                  +1,963.1      +1,964.7
Hold, SS, both modes              +18.4         +18.4
Hold, FF, both modes              +3.4          +3.4
core_clk skew, SS                 33.4          33.3
Wire length (um)                  293,658       293,694
Placed cells                      39,870        39,871
================================= ============= =============

The clock trees are those of release 1.0. Their skew moves by 0.1 ps,
because the wires of the rerouted nets couple to the clock nets nearby.

R13 passed as a whole in 54.5 minutes (``exit 0`` of ``make signoff``):

.. code-block:: text

   SIGNOFF PASS mlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone that stands alone, and
``signoff lock`` in the project's folder gave LOCK PASS. The recorded
figures equal those of R12, so ``runs/signoff.csv`` did not change. Every
script of the project passed on both layouts, and each self-test failed
on its damaged copy as it must (15 in all).

Rebuild of release 1.0
======================

R13 rebuilt release 1.0 from synthesis on the clean clone. The DEF and
netlist are byte for byte those of release 1.0, and the ECO's DEF and
netlist those of R12:

.. code-block:: text

   f629a549d5e3e4282828300c9f48694c50d882903579a44b95bcd61be7c761ce  build/final/mlb.def
   c500619ddc15be0c2cb656731a8b904183558ef907c6f075929ae70a39758c50  build/final/mlb.v
   c8b6ae67f8952a0609a01a45b3e87f3b1971603fbfeefe1fb65b17ef29d8015b  build/eco/final/mlb.def
   3411711e9459e822ac04016674ad88e9da090ed37d32090d7c4aa475228ecedc  build/eco/final/mlb.v

Release run
===========

R14, ``make signoff-eco-release`` (``signoff run --release`` on the ECO's
configuration) on the clone and layout of R13, passed with nothing open in
18.7 minutes. Its record check held the figures against those of
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7        PASS  goals       10 of 10
   PASS  equiv        6 of 6        PASS  rtl          6 of 6
   PASS  slack       42 of 42       PASS  drc          3 of 3
   PASS  record      19 of 19
   SIGNOFF PASS mlb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not checked
===========

The patch's own check compares 512-bit random signatures and is no proof;
the proof is the sign-off run's equivalence. Antenna rules do not apply to
the kit. The DRC deck ran on 41 of the die's 204 windows, as the command
chooses. The register files' timing and power views are typical only, so
their figures stay estimates.
