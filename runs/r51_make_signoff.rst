.. ===========================================================================
.. r51_make_signoff.rst    make signoff of seven levels, with the derivative
.. ===========================================================================

==================================================
R51 make signoff with the deep-buffer derivative
==================================================

R51 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
1d4ecc1 with an empty HOME, in a folder of its own. The target built the
seven layouts one after another at their pinned thread counts (releases
1.0 to 1.5 and the derivative ``mlb_deep``), and then signed them off in
two lanes side by side: release 1.0, its ECO, the compact derivative and
its metal-only ECO in the first, and the derivative, the grade and
release 1.5 in the second, which waited for the ECO's views before the
grade. A CI run stood beside it for 18 minutes. It exited with an error after 159.7 minutes
(``real 159m43.201s``), for the derivative's hand-off arcs alone.

Every layout rebuilt to its recorded hashes, and the derivative's to the
layout of R49:

======== ======================== ========================
Level    DEF                      Netlist
======== ======================== ========================
1.0      f629a549d5e3e428...      c500619ddc15be0c...
1.1      c8b6ae67f8952a06...      3411711e9459e822...
1.2      439eb7f8079d3214...      8058aa75a793e405...
1.3      a25ccff9d9dcde34...      9f56301dcd355062...
1.4      984c46540d11a2b5...      d029117519839c5b...
1.5      347e5b650fa52720...      1c0f9048a64c3d2d...
1.6      b189d9debcad0130...      9ba78d735a311cd8...
======== ======================== ========================

The verdicts and the sign-off figures of each level are listed below.
Timing is the sign-off command's at SS, and hold is the worst over the
corners (FF). Power is the whole workload run at TT; the derivative's
includes the 55.5 mW that its ``power.macro_mw`` adds for the IR check.

=================== ======================== ========= ========= ====== ======== ============ ========
Level               Sign-off command         Setup     Shift     Hold   Cells    Cell area    Power
                                             (ps)      (ps)      (ps)            (um2)        (mW)
=================== ======================== ========= ========= ====== ======== ============ ========
``mlb``             SIGNOFF PASS, 27 checks  +16.2     +1,963.1  +3.4   39,870   7,100.5      80.478
``mlb_eco``         SIGNOFF PASS, 28 checks  +16.2     +1,964.7  +3.4   39,871   7,100.6      80.478
``mlb_compact``     SIGNOFF PASS, 27 checks  +19.1     +1,921.3  +5.0   39,882   7,092.5      80.886
``mlb_compact_eco`` SIGNOFF PASS, 28 checks  +19.0     +1,921.9  +5.0   39,882   7,092.5      80.886
``mlb_fast``        SIGNOFF PASS, 28 checks  +19.6     +1,971.2  +5.1   40,248   7,158.5      89.437
``mlb_lp``          SIGNOFF PASS, 28 checks  +15.8     +1,985.8  +5.1   40,453   7,184.5      79.371
``mlb_deep``        SIGNOFF PASS, 28 checks  +13.6     +1,973.0  +2.9   44,027   7,569.2      140.829
=================== ======================== ========= ========= ====== ======== ============ ========

In the clone the lock check has nothing to compare, and with
``--record`` the record check writes the figures and has nothing to
judge. The figures of releases 1.0 to 1.5 equal those of R41, and their
rows of ``runs/signoff.csv`` written by this run equal the committed ones
byte for byte. The derivative's first 17 rows were written by this run
and committed with its record.

Every project script on the layouts of releases 1.0 to 1.5 passed, and
every self-test failed on its damaged input as it must (73 such lines in
the two lanes' logs, the derivative's among them). For release 1.5 these
include the enable and bucket level proofs, the DR-19 case, the gates'
enable slack, the hand-off arcs with no waived arc, the LEF against
release 1.1, the IR trace at line rate, and the power runs of releases 1.4
and 1.5 with their report:

::

    PASS: line rate 91.022 mW, limit 92.076 mW
    PASS: idle 5.177 mW, limit 18.298 mW
    PASS: quarter load 28.211 mW, limit 39.722 mW

The derivative's target failed on its hand-off arcs alone, as in R50:

::

    FAULT axil_rready setup differs by +4.39 ps
    FAULT mir_tuser[15] hold differs by +14.24 ps
    ARCS FAIL: 2823 arcs compared, tolerance 3.0 ps, 0 waived

They come from the cause of design review G-7 and were left without a
waiver for the release's second part (``runs/r45_deep_trial.rst``). Every
other project script on its layout passed: the scan flush, the
four-state reset run, the target check with the level's
``power.macro_mw`` and its self-test without it, the clock slew, tree
and path reports, the spare cells, the floorplan check on the placed
layout, the enable proof and its four damaged copies, the DR-19 and DR-24
copies, the link covers, the eight hand-placed select mutants, the gates'
enable slack (+54.4 ps setup and +142.1 ps hold at SS) and the pictures,
with every self-test failing on its damaged input.

The seven layouts took 15 minutes, one after another. The lanes then
ran from 15:44 to 18:09, and the time of each level's target is listed
below.

================= =========== ==========
Target            Lane        Minutes
================= =========== ==========
signoff-layout    first       29
signoff-eco       first       31
signoff-compact   first       28
signoff-metal     first       26
signoff-deep      second      39
signoff-fast      second      33
signoff-lp        second      52
================= =========== ==========

The second lane waited 20 minutes for the views of release 1.1 between
the derivative and the grade, and the first lane ended 32 minutes before
the second. The whole target took 159.7 minutes, against 178.6 for six
levels one after another in R41, so it fits inside a session of eight
hours when it is started in the session's first half.
