.. ===========================================================================
.. r6_first_route.rst    Clock tree and first detailed route
.. ===========================================================================

======================================
R6 Clock tree and first detailed route
======================================

R6 took the placed design of R5 through the clock tree, global route and
detailed route. The tree was built at SS and FF with LVT buffers, the clock
wires priced on M5, the ten register files taken off the net for the build
and the 563 clock gates swapped to LVT. Three buffers at the ``cfg_clk``
root delayed that tree by 45 ps to the ``core_clk`` tree.

The register file clock pins were hung on the flop tree after it. The first
tries put one buffer beside each pin's tree net, and the ``rclk`` pins of
the four outer data macros landed 51 to 84 ps late of the -80 ps plan,
because the tree's early nets run down the middle of the strip and those
macros lie about 100 um away. A single buffer then drives 100 um of wire and
the 25 fF clock pin. Two buffers for each pin, one beside the pin and one
beside the tree net, brought the inner four within 6 ps, but the outer four
stayed 14 to 46 ps late:

.. code-block:: text

   u_bufmgr.u_data_ram[0].u_macro/rclk   data_rclk   -80.0   -34.0   46.0
   u_bufmgr.u_data_ram[3].u_macro/rclk   data_rclk   -80.0   -81.2   -1.2
   u_bufmgr.u_data_ram[7].u_macro/rclk   data_rclk   -80.0   -43.4   36.6

Placed timing does not ask for -80 ps. With ideal clocks every read data
path of the data macros passed by 569 ps at SS, and the only miss at FF was
hold on 34 read address pins, by up to 5.3 ps. The schedule was therefore
revised to -40 ps for ``data_rclk``, which every macro reaches, and every
group then landed within 9 ps of its plan after the tree. After global
routing one pin was 22 ps off, so the buffer beside each pin that misses by
more than 8 ps is resized there.

Global routing ended with no overflow. Detailed routing left 1,260
violations, 1,079 of them at three macros, data macros 2, 6 and 7:

.. code-block:: text

   Violations left: 613 Metal Spacing on M4, 157 Short on M4, 154 Lef58EolKeepOut on M4,
   114 Lef58SpacingEndOfLine on M4, 64 Lef58EolKeepOut on M5, 58 Corner Spacing on M4,
   32 Cut Spacing on V5, 16 Lef58SpacingEndOfLine on M5.

The router drops each pin's via on the M5 track nearest the pin. The table
below gives where the V4 vias of the most pins stood against the pin edge
(positive is inside the macro). At the three faulty macros they stood inside
it, and their M4 pads came within the spacing of the macro's own M4 supply
stripes, which start 48 nm in. Those macros' x positions put an M5 track
over the pin, where the others had one just outside.

========== ============== =====================
Macro      Via position   Violations near pins
           (nm)
========== ============== =====================
data 4     -12            17
data 5     -6             0
data 2     +8             about 470
data 6     +6             about 310
data 7     +12            about 330
========== ============== =====================

The fix went into the macro placement: each macro now moves by whole
sites, at most eight, to where an M5 track runs 6 to 18 nm outside its pin
edge. R7 routed with it.

=========================== ============ ============
Figure                      R5 (placed)  R6
=========================== ============ ============
Func WNS at SS (ps)         +18.4        +2.7 (tree)
Hold at FF (ps)             n/a          +6.1 (tree)
Insertion delay, SS (ps)    n/a          273.7
Skew, core_clk flops (ps)   n/a          17.7
Hold buffers                n/a          3,471, 4.0% of area
Global route overflow       n/a          0
Router violations           n/a          1,260
=========================== ============ ============

Not run: extraction and sign-off, since the route did not close.
