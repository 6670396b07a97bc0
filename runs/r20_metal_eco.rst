.. ===========================================================================
.. r20_metal_eco.rst    Release 1.3 metal-only ECO runs
.. ===========================================================================

=====================================
R20 to R23 Release 1.3 metal-only ECO
=====================================

R20 is the first layout run of the metal-only patch, on the patches of
commit 1196ba9 with the patch script and layout stage before their first
commit. R21 is ``signoff run signoff/mlb_compact_eco.toml --record`` in
the project's folder on the layout of commit 71ade52, followed by every
own script of ``make signoff-metal`` on the same layout with the sources
of commit b156257. R22 is ``make signoff SIGNOFF_RECORD=--record`` on a
clean clone of b156257 with an empty home folder, which rebuilds and
signs off all four levels in turn. R23 is ``make signoff-metal-release``.

First layout, R20
=================

The first patch mapped the length-error term onto one AO22, fed by the
old D net and by the D net of ``admitting``, which is the admission
decision (MLB block specification, Section 14.2). Its check passed, and
the layout stage routed it without a router violation, but the path
through the spare missed setup at SS:

::

    3    6.2  102.2  103.9  973.2 ^ _49012_/Y (AO32x1_ASAP7_75t_R)
    1    3.5   61.9   86.4 1059.6 ^ spare_4_ao22_0/Y (AO22x1_ASAP7_75t_R)
                            -28.6   slack (VIOLATED)

The D net of ``admitting`` is driven by an AO32x1 38 um from the
length-error register. The spare's pins and the wire to cluster 4 loaded
it to a 102 ps slew, and the AO22 added 86 ps on a 3.5 fF wire. The
patch script then ranked the circuits by logic levels from a register
before gate count, and took the threshold compare's own output
(``_14242_``, 775 ps at SS) two levels earlier. The new patch is a NAND2
of the held decision and the first-beat flag and an AOI21 that joins it
with the compare and the 1.2 error term. The layout stage now stops on
any negative slack through a spare cell.

========================================= ============ ============
Figure                                    R20          R21
========================================= ============ ============
Spare cells used                          3            4
Nets rerouted                             9            14
Slack through the length-error spare, SS  -28.6 ps     +181.4 ps
Worst setup slack, SS func, stage timing  -28.6 ps     +11.6 ps
========================================= ============ ============

Sign-off, R21
=============

The sign-off run passed with every frozen item unchanged and the targets
of Section 14.5 met:

::

    PASS  frozen       7 of 7 items passed, 116 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS mlb_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    frozen: ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 14

The patch nets, from ``make metal-patch-nets`` on the 1.3 layout, are
listed below with the worst slack of any path through them. The 1.2 nets
keep their other loads, so their slack is that of their worst path.

================ ======== ========= ============================================ ========= =========
Net              Status   Length    Layers (um)                                  Setup SS  Hold FF
================ ======== ========= ============================================ ========= =========
``metal_net_1``  new      32.5 um   M2 8.5, M3 2.0, M4 21.9, M5 0.1              +483.8    +95.7
``metal_net_2``  new      22.4 um   M2 1.3, M3 10.1, M4 10.8, M5 0.1             +181.4    +78.1
``metal_net_3``  new      0.6 um    M2 0.3, M3 0.2                               +1,051.5  +110.6
``metal_net_4``  new      19.3 um   M3 3.0, M4 9.7, M5 6.6                       +748.3    +81.9
``_14242_``      changed  33.7 um   M2 5.6, M3 2.5, M4 4.7, M5 0.5, M6 13.2,     +45.5     +86.2
                                    M7 7.2
``_30519_``      changed  15.1 um   M2 2.0, M3 8.0, M4 5.1                       +507.7    +62.1
``_14241_``      changed  16.2 um   M2 0.9, M3 3.5, M4 5.6, M5 4.7, M6 1.6       +365.5    +70.1
``_30540_``      changed  24.5 um   M2 6.3, M3 1.8, M4 7.8, M5 8.6               +383.3    +78.1
``_30541_``      changed  0.0 um    no load left                                 n/a       n/a
``_12925_``      changed  12.0 um   M2 2.8, M3 2.0, M4 1.0, M5 6.2               +480.3    +104.0
``_16753_``      changed  94.6 um   M2 16.5, M3 9.1, M4 23.7, M5 17.9, M6 21.3,  +661.3    +154.1
                                    M7 6.2
``_17189_``      changed  17.3 um   M2 3.6, M3 7.2, M4 6.5                       +748.3    +81.9
``spare_4_tie``  changed  4.0 um    M2 3.4, M3 0.5, M4 0.1                       tie       tie
``spare_5_tie``  changed  5.0 um    M2 3.9, M3 1.1                               tie       tie
================ ======== ========= ============================================ ========= =========

No layer assignment and no spare BUFx2 was needed: the router chose the
layers, and the slowest patch path has 181 ps of setup slack at SS. The
figures that the change can move are listed below, release 1.2 from R17
and release 1.3 from R21.

==================================== ================= =================
Figure                               Release 1.2 (R17) Release 1.3 (R21)
==================================== ================= =================
Setup slack, SS, func and shift      +19.10, +1,921.3  +18.95, +1,921.9
                                     ps                ps
Hold slack, SS, TT and FF            +20.70, +9.46,    +20.72, +9.46,
                                     +5.03 ps          +5.03 ps
core_clk skew, SS, TT and FF         26.9, 21.6, 20.4  27.0, 21.6, 20.4
                                     ps                ps
core_clk insertion, SS               259.1 ps          259.1 ps
cfg_clk against core_clk, SS         +13.4 ps          +13.4 ps
Worst clock-tree pin slew            62.2 ps           62.2 ps
Hold buffers, SLVT share             5,012, 5.8%       5,012, 5.8%
Signal wire length                   260,072.5 um      260,256.5 um
Power, workload at TT                80.8859 mW        80.8861 mW
Spare cells free, largest distance   351, 17.97 um     347, 18.00 um
==================================== ================= =================

Every own script of ``make signoff-metal`` passed on the layout, each
with its self-test: the scan flush of all 16 chains, the four-state reset
run on the 1.3 RTL, the targets, the clock slew, the tree and path
reports, the hand-off views and their read-backs (2,823 arcs within 3 ps
at SS and FF, the ``axil_rready`` setup arc waived as for 1.2), the
spare-cell report with the used spares, the patch self-test and the base
hash self-test.

Clean rebuild, R22
==================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of b156257 with
an empty home folder took 119.7 minutes, beside run R23 for part of that
time, and exited 0. It rebuilt releases 1.0, 1.1 and 1.2 to the hashes of
runs R13 and R18, the check of the rebuilt release 1.2 passed, and the
patch and the 1.3 layout came out equal to R21's:

::

    f629a549d5e3e428  build/final/mlb.def           c500619ddc15be0c  build/final/mlb.v
    c8b6ae67f8952a06  build/eco/final/mlb.def       3411711e9459e822  build/eco/final/mlb.v
    439eb7f8079d3214  build/compact/final/mlb.def   8058aa75a793e405  build/compact/final/mlb.v
    a25ccff9d9dcde34  build/metal/final/mlb.def     9f56301dcd355062  build/metal/final/mlb.v

    SIGNOFF PASS mlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlb_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlb_compact_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own script passed on each of the four layouts, and all 33 self-tests
failed on their damaged copies as they must: on 1.3 the scan flush of all
16 chains, the four-state reset run, the targets, the clock slew, the
hand-off read-backs (2,823 arcs at SS and FF), the spare-cell report
(18.00 um over the 347 free spares), the patch self-test and the check of
the rebuilt release 1.2. The lock check has nothing to compare in a clone.
The recorded figures equal those of R21, so ``runs/signoff.csv`` is
unchanged.

Release run, R23
================

``make signoff-metal-release`` in the project's folder, on the layout of
R21 with the sources of b156257, took 20.3 minutes beside run R22 and
passed with nothing open:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 124 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlb_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
