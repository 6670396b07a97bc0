.. ===========================================================================
.. r31_lp_layouts.rst    Layout and sign-off runs of release 1.5
.. ===========================================================================

===============================================
R31 to R39 Layouts and sign-off of release 1.5
===============================================

1 Gate cell, runs R31 and R32
=============================

R31 was the first layout of the level ``mlb_lp`` with the plan's gate,
an ICGx5, in place of each register-file pin buffer (commit 9ea350d).
The gates gave 69 to 76 ps of slew at the macro pins at SS, above the
clock-tree stage's guard of 72 ps for a tap, so the stage could keep no
tap on the late leaf nets for some pins. The write clock of data slice 5
landed 34.5 ps early at the tree and 19.9 ps early after the trim on
extracted wires, outside the 15 ps tolerance of its group (design review
L-1). The gate became an ICGx8DC in LVT (commit 52f81a7, specification
Section 16.3), and R32 put every register-file pin within 6.6 ps of its
target at the tree.

R32 routed clean with setup +7.76 ps at SS and hold +24.98 ps at SS and
+1.67 ps at FF in the project's timing. The line-rate power in the
bench's steady window was 92.513 mW against 91.841 mW for release 1.4, a
rise of 0.672 mW where the gates' own clock power allows 0.235 mW. The
build folders of R31 and R32 were lost with their machine, so only the
figures above, taken from the logs at the time, are kept.

2 cfg_clk balance and a pin short, run R34
==========================================

The rise at line rate was read unit by unit. The combinational part rose
by 0.61 mW, and hold buffers had grown from 5.25% to 6.31% of the cell
area at global route, 958 more than in release 1.4. The clock report of
R32's tree showed ``cfg_clk`` 28.0 ps ahead of ``core_clk`` at SS. The
clock-tree stage's log gave the cause::

    cfg_clk 45.9 ps after core_clk
    cfg_clk chain buffer clkbuf_1_0_0_cfg_clk (BUFx4_ASAP7_75t_L) removed
    cfg_clk 11.4 ps after core_clk
    cfg_clk chain buffer clkbuf_2_0_0_cfg_clk (BUFx8_ASAP7_75t_L) removed
    cfg_clk -29.1 ps after core_clk

The second removal overshot, and the stage had no step to delay the tree
again. The scan chains, which run through flops of both clocks in shift,
and the input ports took the extra hold buffers. The stage now adds root
buffers after the removals while ``cfg_clk`` is 10 ps early or more
(commit 4937943). Releases 1.0 to 1.4 rebuilt with the changed stage to
their recorded hashes, since no removal overshot in their trees.

The rebuilt layout then left one short at detailed routing: a write data
pin of data slice 4 on M4 beside a VSS strap, which the reroute of the
faulty net alone could not clear. The reroute stage now reroutes the nets
of every pin within 1, 2 and then 4 um of a fault that is left (commit
b68bbb4), and the first margin cleared it with 15 nets.

R34 met timing with hold buffers at 5.87%, but still missed the line-rate
target. The remaining rise was traced to the intake's head registers,
whose gated branch arrived 12.8 ps later at FF than in release 1.4, so
that the 512 paths from ``mir_tdata`` into them took 634 hold buffers
instead of 225 (0.41 mW against 0.11 mW). The branch has the same depth
and cells in both layouts; its placement differs.

3 Bucket level gates, run R35
=============================

R35 is the layout with the bucket level gates of specification Section
16.4 (commit 8dc5085). Its
placement came out with the intake's branches closer together, and hold
buffers fell to 4.61%. The figures of the four layouts are listed below.
Timing is the project's own on the extraction of each final layout, and
power is the sign-off command's power check at TT in each workload's
window (specification Section 16.5).

================================== ========== ========== ==========
Figure                             R32        R34        R35
================================== ========== ========== ==========
Setup, SS func                     +7.76 ps   +10.22 ps  +12.54 ps
Hold, SS and FF                    +24.98,    +18.32,    +24.75,
                                   +1.67 ps   +4.14 ps   +5.42 ps
``cfg_clk`` against ``core_clk``,  -28.0 ps   -5.0 ps    -17.2 ps
SS, global route
Hold buffers, global route         6.31%      5.87%,     4.61%,
                                              5,195      4,055
Power, line rate                   92.513 mW  92.234 mW  91.028 mW
Power, idle                        5.63 mW    5.641 mW   5.175 mW
Power, quarter load                28.932 mW  28.871 mW  28.211 mW
================================== ========== ========== ==========

The line-rate limit is 92.076 mW, so R32 and R34 missed it and R35 meets
it with 1.048 mW to spare. Of R35's fall against R34, 0.35 mW is the
sequential part, where the bucket levels are no longer clocked while their
buckets sit full, and 0.38 mW the combinational part, most of it hold
buffers. The margin at line rate therefore rests partly on a placement
whose hold buffers came out low, and a new placement can take back up to
about 0.4 mW of it, as R34 shows.

4 Data read clock of slice 7, run R38
=====================================

The skew schedule report of R35 gave the data read group 17.7 ps from
its plan at SS, on the read clock of slice 7, against 15 ps. At the tree
no tree net near that pin let its tap land earlier than 25.0 ps late, and
the trim on extracted wires reached the largest LVT tap at 17.4 ps::

    trim u_bufmgr.u_data_ram[7].u_macro/rclk      BUFx12f_ASAP7_75t_L    to BUFx12f_ASAP7_75t_L    error   17.4 slew  43.6

The trim now gives a tap that is still more than 10 ps late at the end
of the size ladder the SLVT twin of its buffer (commit ae3e768), which
releases 1.0 to 1.4 never reach: they end the ladder within 8.5 ps. R37
rebuilt the grade, release 1.0 and the compact derivative in a clean
clone of ae3e768, to their recorded hashes (DEF 984c4654..., f629a549...
and 439eb7f8..., netlists d0291175..., c500619d... and 8058aa75...). R38 is release 1.5 rebuilt with
it, from the global route on::

    trim u_bufmgr.u_data_ram[7].u_macro/rclk      BUFx12f_ASAP7_75t_SL   to BUFx12f_ASAP7_75t_SL   error   13.4 slew  43.5

The first ``make signoff-lp SIGNOFF_RECORD=--record`` on R38 gave SIGNOFF
PASS from the sign-off command with 29 checks (antenna, rebuilt, levels,
faults and record not applicable), every target of the target check met,
and the power targets met. Three own steps failed: the scan flush and the
four-state reset run had no model of the ICGx8DC, which the 1.5 bench
holds and the released file lists did not name, and the LEF comparison
found no LEF of release 1.1 in the project's folder. The level now names
the gate's model in both file lists (commit 96bf2b1),
the flush and the reset run passed with their self-tests, and the views
of release 1.1 were built. R39 is the whole ``make signoff-lp
SIGNOFF_RECORD=--record`` again on the same layout.

    SIGNOFF PASS mlb_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    group data_rclk, worst pin against plan, slow       13.6 ps    within 15 ps  met
    hold buffers, share of standard-cell area           4.61% (4055)    < 8%  met
    SLVT share of cells                                 3.9% (1589 of 40453)   <= 35%  met
    PASS: line rate 91.022 mW, limit 92.076 mW
    PASS: idle 5.177 mW, limit 18.298 mW
    PASS: quarter load 28.211 mW, limit 39.722 mW

The sign-off figures of R38 are listed below.

================================== ===================================
Figure                             R38
================================== ===================================
Setup, SS, func and shift          +15.8, +1,985.8 ps
Hold, SS, TT and FF                +25.5, +15.3, +5.1 ps
``core_clk`` insertion, mean and   221.2, 259.4 ps
latest at SS
``core_clk`` skew, SS              34.1 ps (schedule report)
``cfg_clk`` against ``core_clk``   -12.5 ps at SS
Hold buffers                       4,055, 4.61%
Placed cells, standard-cell area   40,453, 7,184.5 um2
Clock gates                        590: 20 ICGx8DC, 8 bucket level,
                                   562 from synthesis
Static IR drop                     0.93%
Power, line rate, idle, quarter    91.022, 5.177, 28.211 mW
load (TT)
Hand-off arcs                      2,823 within 3 ps at SS and FF,
                                   none waived
================================== ===================================

R39 ran ``make signoff-lp SIGNOFF_RECORD=--record`` again on the layout
of R38, in the project's folder, started at commit 16b73a7, whose layout
inputs equal those of ae3e768. Its power report step ran with the script
of 2133edc, committed during the run, which counts each instance behind
the gates once; the other commits during the run changed comments and
documents alone. It gave SIGNOFF PASS with the same 29 checks and
figures, and every own script and self-test passed, in 41 minutes: the
scan flush of the 16 chains on the routed netlist, the four-state reset
run, the target, clock slew, path and hand-off reports (2,823 arcs
within 3 ps at SS and FF, none waived), the spare cells, the pin file and
the LEF against release 1.1 (byte for byte the same), the enable proof (20
of 20 ports, 32.6 s) and the bucket level proof (2,844 of 2,844 cells)
with their damaged copies, the DR-19 case, the gates' enable slack
(+122.8 ps setup and +164.3 ps hold at SS, +431.1 and +89.8 ps at FF),
the power runs of both releases and the power report with its self-test.

R40 is ``make signoff-lp-release`` on the same layout::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlb_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

5 Gates before the trees
========================

``make lp-gate-placed`` times the enable of each register-file gate on
the placed database of R38, before the trees, with ideal clocks and wires
estimated from placement, and gives where each gate stands. Every gate
is an ICGx8DC in LVT. The placer put 19 of the 20 gates within 4.0 to
17.5 um of their pins, along the north strip, and the link read gate
118.5 um away near the logic of its enable. The clock-tree stage then
moves each gate beside its pin. The figures at SS are listed below.

================================ ============ ============= ============
Gates                            Distance     Setup slack   Hold slack
================================ ============ ============= ============
Data read, 8 slices              4.5 to 17.1  +503.5 ps or  +140.6 ps or
                                 um           more          more
Data write, 8 slices             4.0 to 17.5  +68.5 ps      +179.4 ps or
                                 um           (slice 1)     more
Link read, link write            118.5, 12.5  +308.6,       +135.8,
                                 um           +584.6 ps     +97.9 ps
Statistics read and write        4.4, 4.0 um  +173.0 ps or  +198.7 ps or
                                              more          more
================================ ============ ============= ============

With ideal clocks each enable is timed against the clock edge at the
gate, so the gate's place in the schedule (38 ps ahead of its pin, 78 ps
for the data reads) is still to come out of these figures. The data
write gate of slice 1 then keeps +30.5 ps, and every other gate more.
On the final layout the worst enable slack is +122.8 ps for setup and
+164.3 ps for hold at SS (R39).
