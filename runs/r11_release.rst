.. ===========================================================================
.. r11_release.rst    Release run of the sign-off command, release 1.0
.. ===========================================================================

============================
R11 Release run, release 1.0
============================

R11 is ``make signoff-release`` (``signoff run --release``) on the clean
clone of commit c224d74 that R10 built, with the same GDS, the figures
that R10 recorded, and an empty home folder. It took 24.5 minutes and
passed with nothing open.

.. code-block:: text

   PASS  slack       42 of 42     PASS  clocks      22 of 22
   PASS  electrical  13 of 13     PASS  sdc         22 of 22
   PASS  constrained 19 of 19     PASS  corners     11 of 11
   PASS  lvs          7 of 7      PASS  drc          3 of 3
   PASS  routing      5 of 5      PASS  ir           2 of 2
   PASS  bench       17 of 17     PASS  gatesim     24 of 24
   PASS  mutants      2 of 2      PASS  coverage     3 of 3
   PASS  goals        5 of 5      PASS  record      19 of 19
   SIGNOFF PASS mlb: 28 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults

The record check held the figures against those that R10 wrote, and all
19 agreed. The lock check had nothing to compare in the clone, which
stands alone; ``signoff lock`` in the project's folder on the same
commit gave LOCK PASS with no locked file changed.

Not judged by the command here: antenna rules (ASAP7 has none), and the
register files' inside, whose timing and power views are typical only.
The DRC deck ran on 41 of the die's 204 windows of 10 um, as the command
chooses for a die of this size; the rest were not checked.
