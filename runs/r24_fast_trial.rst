.. ===========================================================================
.. r24_fast_trial.rst    Trial of the 1.25 GHz grade
.. ===========================================================================

===============================
R24 Trial of the 1.25 GHz grade
===============================

R24 is ``make fast-place fast-loop-report fast-trial`` on the grade's
sources before any loop was restructured: the release 1.3 function with
the time step and ``PARAMS`` of the grade (its RTL patch alone). The
netlist was synthesized at 0.8 ns with the grade's functional
constraints, scan flops swapped in, clock gates, 5% OCV and 24 ps of setup
uncertainty, and placed on the 1.0 floorplan (336.96 um by 56.16 um) with
the pins of release 1.1 and three spare-cell clusters in each column. The
trial then ran the clock trees, hold repair at SS and FF and global route
with the repair on its wires. Timing is at SS, func, with ideal clocks and
estimated wires up to placement.

The four one-cycle loops on the placed database are listed below against
the release 1.0 path report on its final layout at 0.8889 ns (R9). The
usage is the loop's budget less its slack.

=================== ============ ============ ========== ========== ==============================================
Loop                R9 slack     R24 slack    Levels     Wire       Worst path in R24
                    (0.8889 ns)  (0.8 ns)     R9 / R24   R9 / R24
=================== ============ ============ ========== ========== ==============================================
Class pick          +93.8 ps     +116.7 ps    20 / 15    57 / 36 um ``u_sched.credit[19]`` to ``last_class[1]``
Token bucket        +13.8 ps     +15.3 ps     26 / 24    46 / 40 um ``g_bucket[1].level[0]`` to ``level[25]``
Next head           +219.2 ps    +169.2 ps    5 / 8      300 / 295  link ``rdata_out[7]`` to ``raddr_in[2]``
Statistics forward  +27.8 ps     +53.0 ps     18 / 11    64 / 60 um ``u_stats.s2_from_w2`` to ``s3_sum[63]``
=================== ============ ============ ========== ========== ==============================================

The plan took the loops' usage from R9 and expected the token bucket 68 ps
and the statistics forward 54 ps short at 0.8 ns. Synthesis at the new
clock mapped both loops with fewer levels and more SLVT cells (12.1% of
the synthesized cells against 7.8% at 0.8889 ns), so they used 615 ps and
577 ps of their 630 ps budgets, and no loop is negative at placement.
The worst path of each unit on the placed database is listed below.

======== ========== ====== =========================================================================
Unit     Slack      Levels Worst endpoint
======== ========== ====== =========================================================================
intake   -20.5 ps   16     ``u_csr.g_session[56]...enable`` (cfg_clk) to ``u_intake.intake_cells[1]``
admit    +50.9 ps   19     ``g_drops[4].count[0]`` to ``count[47]``
bufmgr   +91.5 ps   8      link ``rdata_out[7]`` to ``data_cell[8]``
sched    -26.5 ps   21     ``u_admit.admit_class[1]`` to ``g_bucket[7].uncharged[2]``
output   +75.5 ps   23     ``output_stray_grants[1]`` to ``[31]``
stats    +53.0 ps   11     ``s2_from_w2`` to ``s3_sum[63]``
tod      +66.7 ps   18     ``time_high[0]`` to ``time_high[31]``
csr      +171.6 ps  18     ``read_word[5]`` to ``local_data_held[19]``
======== ========== ====== =========================================================================

The placed worst slack is -26.5 ps, within the 40 ps (5% of the period)
that Section 15.4 of the specification allows, and 14 of the 16 negative
endpoints are the bucket charge from the admitted copy's class into the
buckets' ``uncharged`` registers. The other two are the session-enable
lookup into the intake's cell count, as in the compact trial (R15).

The floorplan and global-route figures are listed below against the
release 1.0 trial on the same outline (R15, at 0.8889 ns).

==================================== ================= =================
Figure                               Release 1.0 (R15) Grade (R24)
==================================== ================= =================
Starting utilization, spare cells in 52.00%            52.45%
Synthesized standard cells           30,869            31,237
Standard-cell area, synthesis        5,335.6 um2       5,375.8 um2
Placed setup WNS, SS func            -26.2 ps          -26.5 ps
Setup WNS at global route, SS func   +8.8 ps           +6.8 ps
Hold WNS at global route, FF         +5.1 ps           +6.6 ps
Hold buffers                         4,744             4,567
Hold-buffer share of cell area       5.43%             5.22%
Density after repair                 57.4%             58.0%
Overflow, first routes               3,897 tracks      2,332 tracks
Overflow after repair                2 tracks          6 tracks
Gcells over 80% of capacity          12.4%             12.2%
``core_clk`` latency and skew, SS    284.5, 42.9 ps    213 to 239, 25.4 ps
IR drop estimate, VDD and VSS        1.69%, 1.20%      1.90%, 1.32%
==================================== ================= =================

The starting utilization of 52.45% includes 36.6 um2 of spare cells and
is the figure that the grade's level settings and the floorplan check
hold. It is 0.45 point above the 52% of the requirements, so a layout at
52% still lies within the check's half point. The check's self-test
therefore fails a copy of the grade's settings at 52%, not release 1.0's
layout. The IR figure is the router's static estimate at TT with its
default activity, 0.2 point higher than release 1.0's because the same
switching is 11% faster, and sign-off measures it on the workload.

The gate of Section 15.4 is met without a change to the RTL. The same
sources then went through detailed routing on the same scripts: the
project's own timing on the extracted layout gave +12.1 ps of setup at
SS and +5.35 ps of hold at FF, with no router violation, and the loops
+125.6 ps (class pick), +36.7 ps (token bucket), +205.6 ps (next head)
and +82.2 ps (statistics forward).

.. image:: images/mlb_fast_trial_placed.png

.. image:: images/mlb_fast_trial_congestion.png
