.. ===========================================================================
.. r33_power_baseline.rst    Run R33, power baselines of release 1.4
.. ===========================================================================

=======================================
Run R33: power baselines of release 1.4
=======================================

1 Configuration
===============

The baselines are power runs of the sign-off command on the final layout
of release 1.4 (R27's layout, DEF 984c4654...) at TT, with ``signoff run
CONFIG --only power``. Each configuration is written by
``scripts/power_config.py`` from ``signoff/mlb_fast.toml`` and differs
from it only in ``power.workload``, ``power.from_ns`` and ``power.to_ns``,
which the script checks on the parsed files. The runs are ``make
power-1.4``, two at a time with four threads each, into
``build/signoff/power-1.4-WORKLOAD``, and the report is ``make
power-baseline-report``. The whole run uses the level's own configuration
unchanged and gives R27's figure again.

    PASS  power        5 of 5 items passed, 360 s
            note: activity is counted from 382 to 3582 ns of the run's 5574.9
    figures: power_mw=91.841

2 Windows
=========

Cycle N begins at the ``core_clk`` rising edge at 0.4 + 0.8 N ns, since
the bench's clock rises first after half a period and its cycle count
steps on every rising edge. The windows are listed below.

============ ======================= ================== ==============
Workload     Plusargs                Window             Cycles
============ ======================= ================== ==============
Line rate    ``+test=workload``      382.0 to 3582.0 ns 477 to 4476
Idle         ``+case=idle``          222.0 to 4254.0 ns 277 to 5316
Quarter load ``+case=quarter_load``  222.0 to 4254.0 ns 277 to 5316
Whole run    ``+test=workload``      0 to 5574.9 ns     all
============ ======================= ================== ==============

The line-rate window is the bench's steady window. The bench opens it in
the first cycle after 200 cycles of unbroken intake and closes it 4,000
cycles later, and the run prints ``case workload: 4000 beats in and 4000
beats out in 4000 cycles from cycle 477``. The power report checks the
window against that line in each run.

The idle and quarter-load cases are read from release 1.5's case files
with ``+trace``, which prints the cycle at which each stimulus record
starts. Both cases end their configuration with the register write of
cycle 266 and the port record of cycle 276. Idle then holds one record
of 5,040 idle cycles from cycle 277, and quarter load holds its 1,260
single-beat copies from cycle 277, the last taken in cycle 5316. The
records after the stretch start in cycle 5317 in both. The bench was
first run on the RTL of both releases with the same result, and the
power report checks the traced records of every power run. In each
window the activity shows no register access (``axil_awvalid``,
``axil_wvalid`` and ``axil_arvalid`` never move), idle shows no
``mir_tvalid`` or ``lb_tvalid``, and quarter load counts 1,260 intake
beats in 5,040 cycles.

3 Figures
=========

The table below gives the command's figures in mW.

============ ====== ===== ====== ===== ====== ======== ========= =======
Workload     Total  Clock Seq.   Comb. Macro  Internal Switching Leakage
============ ====== ===== ====== ===== ====== ======== ========= =======
Line rate    91.841 5.314 10.228 7.274 69.026 82.565   7.953     1.324
Idle         73.192 2.790 1.778  0.085 68.539 70.242   1.624     1.326
Quarter load 79.444 3.537 4.304  2.804 68.800 74.098   4.022     1.324
Whole run    89.437 5.021 9.177  6.282 68.957 81.002   7.112     1.323
============ ====== ===== ====== ===== ====== ======== ========= =======

At idle the block still draws 80% of its line-rate power, and at quarter
load 87%, because the register files take 68.5 to 69.0 mW in every
workload.

4 Largest consumers by unit
===========================

Cells are grouped by the top-level instance in their names. Cells that
synthesis named by number (18,725 of them, mostly logic) and the cells
added by the layout have no unit in their names and are grouped by kind.
The largest groups are listed below in mW.

============================= ========= ====== ============
Unit                          Line rate Idle   Quarter load
============================= ========= ====== ============
``u_bufmgr``                  63.048    62.326 62.642
``u_stats``                   7.357     6.956  7.302
Clock tree buffers            4.972     2.598  3.288
``u_intake``                  3.568     0.116  1.066
``u_output``                  3.242     0.064  0.928
Logic named by synthesis      3.099     0.060  1.068
Hold buffers                  1.953     0.017  0.502
Port buffers                  1.590     0.012  0.401
``u_admit``                   1.251     0.044  0.364
``u_sched``                   0.554     0.496  0.516
============================= ========= ====== ============

``u_bufmgr`` and ``u_stats`` hold the nine and the one register file.
Without them the block takes 21.4 mW at line rate, 3.9 mW at idle and
9.5 mW at quarter load.

5 Largest consumers by clock gate
=================================

The clock network is traced on the run's netlist from each clock port
through buffers and inverters to its sinks, and from each of the 563
clock gates to the sinks behind it. The figures are listed below in mW.

=================================== ========= ====== ============
Part                                Line rate Idle   Quarter load
=================================== ========= ====== ============
Gates' own power                    0.336     0.186  0.243
Clocked behind the gates            10.827    0.090  3.242
``core_clk`` sinks without a gate   70.791    70.218 70.542
``core_clk`` buffers without a gate 2.270     2.270  2.270
=================================== ========= ====== ============

The 1,077 sinks of ``core_clk`` without a gate include the ten register
files, whose 20 clock pins alone take 67.25 mW of the 70.2 to 70.8 mW.
The largest gates at line rate are those of ``u_intake``'s head and beat
registers (1.96 and 1.90 mW with their buffers) and ``u_admit``'s write
stage (1.60 mW). At idle no gate clocks more than 0.012 mW.

6 Register-file ports
=====================

Each clock pin of a register file is charged 1.345 pJ for each
transition, whether its port is enabled or not, so each of the 20 ports
costs 3.3625 mW at 1.25 GHz in every workload. The power runs give exactly
that. The ports' enables are high in every cycle of the line-rate window,
never at idle, and in 24.9% to 25.0% of the cycles at quarter load. The
register-file part is listed below in mW.

============ ========== =========== ========== ========= ======= ======
Workload     Read clock Write clock Other pins Read data Leakage Total
============ ========== =========== ========== ========= ======= ======
Line rate    33.625     33.625      0.000      0.487     1.289   69.026
Idle         33.625     33.625      0.000      0.000     1.289   68.539
Quarter load 33.625     33.625      0.139      0.122     1.289   68.800
============ ========== =========== ========== ========= ======= ======

7 Targets of the change
=======================

The limits for release 1.5 follow from these runs and are listed below.
The line-rate allowance is the own clock power of the 20 gates, each an
``ICGx8DC_ASAP7_75t_L`` open in every cycle at TT: 5.132 uW of internal
power at 40 ps and 25 fF, 3.776 uW for its 6.17 fF clock pin and 2.833 uW
for a tap wire of 4.63 fF, the mean of the 20 tap wires of R27, with
0.008 uW of leakage. That gives 11.75 uW a gate and 0.235 mW for 20.

============ ============================ ==========
Workload     Rule                         Limit
============ ============================ ==========
Line rate    1.4's 91.841 mW + 0.235 mW   92.076 mW
Idle         25% of 1.4's 73.192 mW       18.298 mW
Quarter load 50% of 1.4's 79.444 mW       39.722 mW
============ ============================ ==========

Gating all 20 ports removes up to 67.25 mW. At idle about 5.9 mW should
remain with the closed gates' 0.15 mW, near 8% of release 1.4. At quarter
load the enables stay high a quarter of the time, so about 29 mW should
remain, near 37%. At line rate every enable is high, so the gates save
nothing, and each takes the place of a pin buffer of 24.9 uW (0.50 mW for
20, mostly the switching of the 25 fF pin that the gate then drives). The
allowance is 0.26% of the line-rate figure, the same size as the
difference that a new placement and hold repair can make, so a miss at
line rate must be read unit by unit before it is charged to the gates.

8 Weaknesses
============

The power check counts the internal energy of the register files' clock
and single-bit pins but not the 0.013 pJ a transition that their Liberty
gives the address, data and mask buses. By each bus pin's activity that
leaves out 3.78 mW at line rate, 5.50 mW at quarter load and nothing at
idle. The gates do not change these pins, so the comparison of the
releases is not affected, but the totals are low by that much.

The bench lowers ``mir_tvalid`` for part of every cycle, so at line rate
that input toggles twice a cycle (density 2.5e9, duty 0.875), and its
buffers and first loads show switching that a steady stream would not
have. The same holds for both releases.

The 18,725 cells named by synthesis (3.1 mW at line rate) are not split
by unit. Quarter load's loopback runs eight cycles behind its intake, so
the window holds a few cycles without output at its start and carries a
few output beats past its end. Power was measured at TT only.
