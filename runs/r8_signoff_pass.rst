.. ===========================================================================
.. r8_signoff_pass.rst    Recorded whole sign-off run of the routed GDS
.. ===========================================================================

=======================================
R8 Recorded sign-off run
=======================================

R8 is ``make signoff SIGNOFF_RECORD=--record`` on commit a290d51, with the
routed database and GDS of R7 unchanged. It ran every check of the
sign-off command in both modes at SS, TT and FF, wrote the main figures to
``runs/signoff.csv``, and then ran the project's own scripts on the final
layout. The run took about 19 minutes, most of it in the timing group.

The verdict of the sign-off command is below.

.. code-block:: text

   PASS  structure    7 of 7      PASS  crossings    5 of 5
   PASS  equiv        6 of 6      PASS  rtl          6 of 6
   PASS  lvs          7 of 7      PASS  drc          3 of 3
   PASS  slack       42 of 42     PASS  clocks      22 of 22
   PASS  routing      5 of 5      PASS  ir           2 of 2
   PASS  gatesim     24 of 24     PASS  mutants      2 of 2
   PASS  coverage     3 of 3      PASS  sdc         22 of 22
   figures: setup_slack_ns=0.020949 hold_slack_ns=0.00639 power_mw=81.426
            cell_area_um2=7190.1 synth_cells=30869 timed_endpoints=51546
   SIGNOFF PASS mlb: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

The own scripts passed on the same layout: the scan flush of all 16 chains
of the routed netlist, the four-state reset run of the RTL, and the clock,
hold, Vt and macro power targets. Each of their self-tests failed its
damaged copy, as it must (a flop left out of chain 7, the reset of
``axil_bvalid`` removed, 400 ps of insertion delay in a copy of the clock
report).

=================================== ============ ===============
Figure                              R7           R8
=================================== ============ ===============
Verdict                             FAIL         PASS
Checks passed                       28           28
Failed                              record       none
Setup at SS, func (ps)              +20.9        +20.9
Hold at FF (ps)                     +6.4         +6.4
IR drop                             1.13%        1.13%
=================================== ============ ===============

A clean clone of commit 26ca0db, built from nothing by ``make signoff``,
reached the GDS in about four minutes of layout stages, with a netlist and
a final DEF byte for byte equal to those of R7 and R8. Its sign-off run
then gave ``SIGNOFF PASS mlb: 29 passed``, the record check included, and
the own scripts and their self-tests passed; the whole target took 17.6
minutes.

R7 failed only because no figures were recorded yet. The record check was
not applicable in R8, since R8 wrote the record. Not judged by the command
here: antenna rules (ASAP7 has none), and the register files' inside, whose
timing and power views are typical only, so the figures at them are
estimates.
