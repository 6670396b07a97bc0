.. ===========================================================================
.. r1_trial_synthesis.rst    Trial synthesis and the choice of SESSIONS
.. ===========================================================================

====================================
R1 Trial synthesis and SESSIONS
====================================

The full RTL was synthesized at 888.9 ps against the SS libraries (LVT,
RVT and SLVT) with clock gating, kept registers and no flop without a scan
twin, at both ends of the allowed range of ``SESSIONS``. The results are
listed below.

========== ======== ======= ============= ============== ===========
SESSIONS   Cells    Flops   Clock gates   Flop area      Other area
                                          (um2)          (um2)
========== ======== ======= ============= ============== ===========
64         30,248   11,560  563           3,372.4        1,906.2
32         27,533   n/a     n/a           n/a            n/a
========== ======== ======= ============= ============== ===========

The placed design at ``SESSIONS`` = 64 holds about 34,600 standard cells
besides 2,900 taps, because placement adds port buffers, the ``scan_en``
tree and repair buffers. The planned 48,000 cells are therefore not
reached at any legal setting, and 64 is the setting nearest to them, so
``SESSIONS`` stays at 64. The flop count matches the plan's estimate of
11,000 scan flops. The plan's 37,000 other cells were an overestimate: the
design has about 19,000 combinational cells. No logic is added to reach a
size.

The standard-cell area of 5,279 um2 is below the plan's estimate of
7,300 um2, so the outline at 52% utilization is 335.34 um by 55.89 um
instead of the estimated 340 um by 57 um.

Not run: SESSIONS = 32 was synthesized only for its cell count, and was not
placed.
