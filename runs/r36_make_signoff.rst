.. ===========================================================================
.. r36_make_signoff.rst    make signoff of six levels on a clean clone
.. ===========================================================================

=====================================
R36 make signoff with release 1.5
=====================================

R36 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
2141d8e with an empty HOME, the first run of the target with the sixth
level, ``mlb_lp``. The clone held release 1.5 as of run R35, before the
SLVT tap on data slice 7's read clock and before the scan flush and the
four-state reset run named the ICGx8DC's model. It rebuilds every level
from its sources and signs each off in turn.

The verdicts and own scripts of each level that finished are listed
below, as they were read from its log while it ran.

=================== ============================================== ============================
Level               Sign-off command                               Own scripts and self-tests
=================== ============================================== ============================
``mlb``             SIGNOFF PASS, 27 checks                        passed
``mlb_eco``         SIGNOFF PASS, 28 checks                        passed
``mlb_compact``     SIGNOFF PASS, 27 checks                        passed
``mlb_compact_eco`` SIGNOFF PASS, 28 checks                        passed
``mlb_fast``        did not finish                                 not run
``mlb_lp``          not reached                                    not run
=================== ============================================== ============================

The machine was shut down while the run built the grade's layout, and
the clone, its build folder and its log went with it. R36 therefore
says nothing about the grade or release 1.5. Its ``mlb_lp`` level would
in any case have signed off the layout of R35, whose read clock of data
slice 7 was 17.7 ps late against its 15 ps group (design review L-6),
and its own scan flush and reset run lacked the gate's model; both were
fixed before R38. The four figures of its first levels are not kept
apart from the verdicts above.
