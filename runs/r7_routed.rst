.. ===========================================================================
.. r7_routed.rst    Routed layout, GDS and sign-off
.. ===========================================================================

=====================================
R7 Routed layout, GDS and sign-off
=====================================

R7 reran the flow from the macro placement with the pin edge rule of R6.
Seven of the ten macros moved by one to three sites. The stitching stage
of the same working tree also joined the test enables of the clock gates
that synthesis inferred to the scan enable tree. The placement came out
slightly different (func WNS +11.9 ps with ideal clocks, against +18.4 ps
in R5), and the tree and the register file schedule met their targets at
every stage after it.

Global routing ended with no overflow, and the router's own estimate put
3.4% of the die above what detailed routing can fill, worst at the pin
edge of data macro 4. The congestion picture below is drawn from
openroad's own global route of the same DEF: 12.3% of its gcells are over
80% and none over 100%. The macros read full because only M5 to M7 cross
them, and the busiest standard-cell band runs under the macros' lower edge
between columns 1 and 4.

.. image:: images/mlb_congestion.png

Timing on the global routes missed hold by 11.5 ps before repair, and
repair added 825 hold buffers, most of them padding ends under the 5 ps
margin. Detailed routing then left three violations on one net at a pin of
data macro 4, where a wire ran into the macro's VSS stripe on M4. An ECO
stage removed that net's wires and routed it again, with no violation left.

On extracted wires the register file clock pins came out up to 11 ps
earlier against the flop mean than on the global routes, and the
statistics macro's ``wclk`` missed its plan by 16.1 ps. A second ECO stage
resizes, on the extraction, the buffer beside each pin that misses by more
than 5 ps, and routes its nets again. It resized four buffers and rerouted
eight nets without a violation, and every pin then lay within 9.2 ps of its
plan.

.. code-block:: text

   u_stats.u_stats_ram.u_macro/wclk   stats_wclk   0.0  -16.1  -16.1   (before the trim)
   u_stats.u_stats_ram.u_macro/wclk   stats_wclk   0.0    7.3    7.3   (after)
   u_bufmgr.u_data_ram[7].u_macro/wclk data_wclk   0.0   -9.2   -9.2   (worst after)

The figures of each stage are listed below. Timing is the worst slack at
SS and FF in a fresh session, on the placement estimate after the tree, on
the global routes and on extracted wires at the end. Hold is the same in
both modes, since its worst path is not a scan path.

=============================== ============ ============ ============
Figure                          Tree         Global route Routed
=============================== ============ ============ ============
Func setup, SS (ps)             +19.4        +14.0        +14.5
Func hold, SS / FF (ps)         +18.6 / +0.7 +19.5 / +6.7 +19.6 / +5.7
Shift setup, SS (ps)            +1,939.2     +1,927.7     +1,930.7
core_clk insertion, SS (ps)     295.2        310.4        290.6
core_clk flop skew, SS (ps)     20.7         36.8         41.5
cfg_clk mean less core_clk (ps) -1.0         -6.0         -2.7
Worst schedule error (ps)       5.5          7.8          9.2
Hold buffers                    4,105        4,930        4,930
Hold buffer share of area       4.7%         5.6%         5.6%
Overflow, router violations     n/a          0            3, then 0
=============================== ============ ============ ============

A whole sign-off first ran on the layout before the trim. Every layout
check passed, and it failed on the structure and crossings checks, whose
entries in the sign-off configuration were changed in the same working
tree before the second run, and on the record of the run. The second run,
on the trimmed layout, passed every check but the record, which is written
when the run is committed:

.. code-block:: text

   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for mlb: run once with --record, and commit it
   setup_slack_func_SS_ns=0.020949 hold_slack_func_FF_ns=0.00639 setup_slack_shift_SS_ns=1.941921
   clock_latency_ns=0.251051 clock_skew_ns=0.036468 ir_drop_pct=1.127 router_violations=0
   SIGNOFF FAIL mlb (not signed off): 28 passed; failed: record

Not checked: the project's own targets beyond the clock report (the SLVT
share and the macro power report). Macro timing and power rest on the
typical-only fakeregfile views and are estimates. The flops are mostly RVT
where the clock plan asks for LVT, since synthesis chose them; only the
clock gates were swapped. The ``core_clk`` trunk is the tree builder's, not
one placed by the script.
