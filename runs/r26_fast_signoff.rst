.. ===========================================================================
.. r26_fast_signoff.rst    Sign-off of the 1.25 GHz grade
.. ===========================================================================

================================
R26 to R29 Sign-off of the grade
================================

R26 was the first whole sign-off run of the level ``mlb_fast``, on the
layout of R25 (``make signoff-fast SIGNOFF_RECORD=--record``). It gave
SIGNOFF PASS with 29 checks: setup +36.5 ps at SS, hold +5.2 ps at FF,
the frozen check unchanged in ports, pins, pin order and outline against
release 1.1. The same sources in continuous integration then failed the
spare-cell report on the placed layout: the corner above the link macro
lay 23.9 um from the nearest spare, over the 20 um limit (design review
G-8). The grade's settings now give the 52 um control column two
clusters in each band, and its layout was rebuilt from the spare-cell
stage. The own scripts of R26 were stopped, since that rebuild had
started under them, and R26's figures were not kept.

R27 is ``make signoff-fast SIGNOFF_RECORD=--record`` on the rebuilt
layout, commit 99c3b9e. The layout ran the flow's scripted stages on the
routed database, which reroute the nets that detailed routing left with
violations and trim the register files' clock buffers on extracted wires;
detailed routing left no violation, and no further ECO was needed. The sign-off command gave SIGNOFF PASS with 29
checks (antenna, rebuilt, levels, faults and record not applicable), and
every own script and self-test passed: the scan flush of the 16 chains
on the routed netlist, the four-state reset run, the clock, hold, Vt and
power targets, the clock slew report, the path report, the hand-off views
with their read-backs, the spare-cell report on the final layout, the
pin file against the rebuilt release 1.1 and the LEF against that of
release 1.1 (byte for byte the same).

    SIGNOFF PASS mlb_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    hold buffers, share of standard-cell area        5.25% (4641)                < 8%  met
    SLVT share of cells                       3.1% (1237 of 40248)              <= 35%  met
    distance       largest 18.403 um at (34.138, 54.000) um, nearest cluster 20, limit 20.0 um

The figures of R27 are listed below against release 1.1 (R12 and R13).

==================================== ================== ==================
Figure                               Release 1.1        Grade (R27)
==================================== ================== ==================
``core_clk`` period                  0.8889 ns          0.8 ns
Setup slack, SS func and shift       +16.2, +1,964.7 ps +19.6, +1,971.2 ps
Hold slack, SS, TT and FF            +18.4, n/a, +3.4   +23.2, +14.8, +5.1
Loops: class pick, token bucket,     +93.8, +13.8,      +64.8, +49.0,
next head, statistics forward (R9)   +219.2, +27.8 ps   +157.5, +27.8 ps
``core_clk`` insertion, mean and     218.6, 256.8 ps    235.8, 275.1 ps
latest at SS
``core_clk`` skew, SS                33.4 ps            35.2 ps
``cfg_clk`` against ``core_clk``, SS +1.1 ps            -4.1 ps
Clock-path slew, worst               69.1 ps            63.3 ps
Hold buffers, share of cell area     4,744, 5.4%        4,641, 5.25%
Vt mix, RVT, LVT, SLVT               86.9, 7.9, 5.2%    89.8, 7.1, 3.1%
Placed standard cells                39,871             40,248
Standard-cell area                   7,100.6 um2        7,158.5 um2
Signal wire                          293,694 um         296,691 um
Power at the workload, TT            80.48 mW           89.44 mW
Static IR drop                       1.26% (R10, 1.0)   1.26%
Intake and loopback                  576, 576 Gb/s      640, 640 Gb/s
First beat, grant to beat            10, 2 cycles       10, 2 cycles
DRC and router violations            0, 0               0, 0
Die                                  18,923.7 um2       18,923.7 um2
==================================== ================== ==================

Power rises by 11.1%, the ratio of the clocks, because the workload moves
the same beats a cycle and the register files, 69.0 mW of the 89.4 mW,
are clocked 11% more often. Leakage is 1.32 mW. The static IR drop reads
1.26%, the figure of release 1.0, although power rises by 11%; the
drop's share of each instance was not analysed. The grade uses fewer
low-threshold cells than release 1.1; the cause was not analysed. The worst setup path at SS is now the carry of the
time count (``u_tod.low_full`` to ``time_high[31]``, +13.9 ps in the
project's timing), and the worst hold at FF the write data of the link
macro from ``u_admit.admit_class`` (+3.8 ps in the project's timing,
+5.1 ps in sign-off). The hold margin at FF is thin, as in release 1.0.

The hand-off models read back within 3 ps of the routed netlist on 2,820
of the 2,823 port arcs at SS and 2,821 at FF. The setup of
``axil_rready`` at SS (+3.34 ps) is waived as in release 1.0, and the hold
of ``mir_tuser[31]`` and ``[32]`` is waived for this level alone: the
models ask 12.3 and 13.1 ps more at SS, and 4.5 and 5.0 ps more at FF,
than the netlist needs (design review G-7). The cause was not found.

R29 is ``make signoff-fast-release`` in the project's folder on the
layout of R27 (sources of commit 99c3b9e, folder at commit 694375f, whose
later commits change no file that the run reads but the records). It
gave SIGNOFF PASS with 30 checks, the record within 2% of the figures of
R27 on 19 of 19 items, and nothing open.

    SIGNOFF PASS mlb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

R28 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
99c3b9e with an empty HOME, beside R29 and a CI run for part of its time.
It exited 0 after 193.0 minutes, with SIGNOFF PASS for ``mlb`` (27
checks), ``mlb_eco`` (28), ``mlb_compact`` (27), ``mlb_compact_eco`` (28)
and ``mlb_fast`` (28; lock not applicable in a clone). Every own script
passed on all five layouts, and all 42 self-tests failed on their damaged
inputs as they must. Releases 1.0 to 1.2 rebuilt to their recorded hashes
(1.0 f629a549.../c500619d..., 1.1 c8b6ae67.../3411711e..., 1.2
439eb7f8.../8058aa75...), and the grade to the layout of R27 (DEF
984c4654..., netlist d0291175...). Its recorded rows equal those of R27
in ``runs/signoff.csv``, and the other levels' rows did not change.

.. image:: images/mlb_fast_routed.png
