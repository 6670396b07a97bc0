.. ===========================================================================
.. r2_first_placement.rst    First placement on the designed floorplan
.. ===========================================================================

=====================================
R2 First placement
=====================================

The first run of the whole flow through detailed placement used the
designed floorplan: a 6:1 outline at 52.0% utilization from the
synthesized area (die 335.34 um by 55.89 um), the eight data macros as
slice columns and the link and statistics macros in the control column,
all upright against the north core edge, pins by interface and slice
order, the grid with M7 supply pins, taps, the scan swap of every flop but
the 12 synchronizer flops, and 16 chains stitched by placement.

Placed timing met in both modes. The worst func path is the token-bucket
loop of the scheduler, 28 levels with 725 ps of cells and 2 ps of wire, so
logic depth and not wire sets it. The link macro's next-head loop had
+267.6 ps. The report lines are below.

.. code-block:: text

   func   wns max 0.00   worst slack max 25.33   worst slack min 26.16
   shift  wns max 0.00   worst slack max 1939.9  worst slack min 24.4

========================= ==========================
Figure                    Value
========================= ==========================
Placed standard cells     34,607 and 2,896 taps
Utilization after repair  54.15%
Scan flops                11,548
SLVT share                about 5%
========================= ==========================

Repair added about 1,000 buffers behind the tie cell that held the 640
write-mask pins of the register files at 1, which R5 removed.

Not run: the clock tree, routing, the FF corner and IR drop. The ~25 ps of
slack rests on ideal clocks and estimated wires.
