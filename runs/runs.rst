.. ===========================================================================
.. runs.rst    Table of the MLB implementation runs
.. ===========================================================================

==========
MLB runs
==========

1 Table
=======

Each row is one run of the flow or of the testbench that decided
something. Timing is at the SS corner with 5% derates, 10% on the register
files, scan flops, clock gates and setup uncertainty. Up to R5 it is taken
with ideal clocks and estimated wires. R6 gives the global-route estimate,
its last timed stage, and R7 the sign-off on extracted wires. Hold is at
SS up to R5 and at FF from R6 on. Overflow and DRC count are those of the
router and are empty until a run reaches global and detailed routing.

===== ======= ================ =========== =========== ===== ========= ======== ===== ================ ==========================
Run   Commit  Stage reached    WNS func    WNS shift   TNS   Hold      Overflow DRC   Std-cell area    Record
                               (ps)        (ps)        (ps)  (ps)                     (um2, synthesis)
===== ======= ================ =========== =========== ===== ========= ======== ===== ================ ==========================
R1    ac22f09 synthesis        n/a         n/a         n/a   n/a       n/a      n/a   5,278.6          `R1 <r1_trial_synthesis.rst>`_
R2    5f7f339 placement        +25.3       +1,939.9    0     +24.4     n/a      n/a   5,278.6          `R2 <r2_first_placement.rst>`_
R3    cfed162 testbench        n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R3 <r3_bucket_faults.rst>`_
R4    cfed162 placement        -8.9        +1,970.6    -12.3 +26.2     n/a      n/a   5,323.9          `R4 <r4_placement_after_fixes.rst>`_
R5    e41bba8 placement        +18.4       +1,965.3    0     +27.2     n/a      n/a   5,335.6          `R5 <r4_placement_after_fixes.rst>`_
R6    a290d51 detailed route   +15.4       +1,899.6    0     +5.5      0        1,260 5,335.6          `R6 <r6_first_route.rst>`_
R7    a290d51 sign-off         +20.9       +1,941.9    0     +6.4      0        0     5,335.6          `R7 <r7_routed.rst>`_
R8    a290d51 sign-off         +20.9       +1,941.9    0     +6.4      0        0     5,335.6          `R8 <r8_signoff_pass.rst>`_
R9    ccb7e02 sign-off         +16.2       +1,963.1    0     +3.4      0        0     5,335.6          `R9 <r9_clock_slew.rst>`_
R10   c224d74 sign-off         +16.2       +1,963.1    0     +3.4      0        0     5,335.6          `R10 <r10_release_signoff.rst>`_
R11   c224d74 release          +16.2       +1,963.1    0     +3.4      0        0     5,335.6          `R11 <r11_release.rst>`_
R12   23f6bf9 ECO sign-off     +16.2       +1,964.7    0     +3.4      0        0     5,321.9          `R12 <r12_eco.rst>`_
R13   b4a5642 sign-off, 1.0    +16.2       +1,963.1    0     +3.4      0        0     5,335.6          `R13 <r12_eco.rst>`_
R13   b4a5642 ECO sign-off     +16.2       +1,964.7    0     +3.4      0        0     5,321.9          `R13 <r12_eco.rst>`_
R14   b4a5642 ECO release      +16.2       +1,964.7    0     +3.4      0        0     5,321.9          `R14 <r12_eco.rst>`_
R15   fa9d7ca compact trial    +14.5       +1,924.7    0     +5.7      1        n/a   5,321.9          `R15 <r15_compact_trial.rst>`_
R16   4e78eb3 compact sign-off +21.4       +1,940.8    0     +4.9      0        0     5,321.9          `R16 <r16_compact_signoff.rst>`_
R17   486588c compact sign-off +19.1       +1,921.3    0     +5.0      0        0     5,321.9          `R17 <r16_compact_signoff.rst>`_
R18   d50d158 sign-off, 1.0    +16.2       +1,963.1    0     +3.4      0        0     5,335.6          `R18 <r16_compact_signoff.rst>`_
R18   d50d158 ECO sign-off     +16.2       +1,964.7    0     +3.4      0        0     5,321.9          `R18 <r16_compact_signoff.rst>`_
R18   d50d158 compact sign-off +19.1       +1,921.3    0     +5.0      0        0     5,321.9          `R18 <r16_compact_signoff.rst>`_
R19   d50d158 compact release  +19.1       +1,921.3    0     +5.0      0        0     5,321.9          `R19 <r16_compact_signoff.rst>`_
R20   1196ba9 metal ECO layout -28.6       +1,918.4    -28.6 +4.1      0        0     5,319.7          `R20 <r20_metal_eco.rst>`_
R21   71ade52 metal sign-off   +19.0       +1,921.9    0     +5.0      0        0     5,319.7          `R21 <r20_metal_eco.rst>`_
R22   b156257 sign-off, 1.0    +16.2       +1,963.1    0     +3.4      0        0     5,335.6          `R22 <r20_metal_eco.rst>`_
R22   b156257 ECO sign-off     +16.2       +1,964.7    0     +3.4      0        0     5,321.9          `R22 <r20_metal_eco.rst>`_
R22   b156257 compact sign-off +19.1       +1,921.3    0     +5.0      0        0     5,321.9          `R22 <r20_metal_eco.rst>`_
R22   b156257 metal sign-off   +19.0       +1,921.9    0     +5.0      0        0     5,319.7          `R22 <r20_metal_eco.rst>`_
R23   b156257 metal release    +19.0       +1,921.9    0     +5.0      0        0     5,319.7          `R23 <r20_metal_eco.rst>`_
R24   8870683 grade trial      -26.5       n/a         -162  +19.0     6        n/a   5,375.8          `R24 <r24_fast_trial.rst>`_
R25   6c45f9d grade route      +24.4       +2,009.7    0     +6.5      4        0     5,411.3          `R25 <r25_fast_loops.rst>`_
R26   81aeebf grade sign-off   +36.5       n/a         0     +5.2      4        0     5,411.3          `R26 <r26_fast_signoff.rst>`_
R27   99c3b9e grade sign-off   +19.6       +1,971.2    0     +5.1      4        0     5,411.3          `R27 <r26_fast_signoff.rst>`_
R28   99c3b9e make signoff     +19.6       +1,971.2    0     +5.1      4        0     5,411.3          `R28 <r26_fast_signoff.rst>`_
R29   99c3b9e grade release    +19.6       +1,971.2    0     +5.1      4        0     5,411.3          `R29 <r26_fast_signoff.rst>`_
R30   99c3b9e grade mutants    n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R30 <../doc/verification.rst>`_
R31   9ea350d 1.5 route, ICGx5 n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R31 <r31_lp_layouts.rst>`_
R32   52f81a7 1.5 route        +7.8        n/a         0     +1.7      n/a      0     5,432.9          `R32 <r31_lp_layouts.rst>`_
R33   490b262 power baselines  n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R33 <r33_power_baseline.rst>`_
R34   b68bbb4 1.5 route        +10.2       +1,991.3    0     +4.1      n/a      0     5,432.9          `R34 <r31_lp_layouts.rst>`_
R35   8dc5085 1.5 route        +12.5       +1,987.9    0     +5.4      4        0     5,490.5          `R35 <r31_lp_layouts.rst>`_
R36   2141d8e make signoff     n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R36 <r36_make_signoff.rst>`_
R37   ae3e768 1.0, 1.2, 1.4    n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R37 <r31_lp_layouts.rst>`_
R38   ae3e768 1.5 sign-off     +15.8       +1,985.8    0     +5.1      4        0     5,490.5          `R38 <r31_lp_layouts.rst>`_
R39   16b73a7 1.5 sign-off     +15.8       +1,985.8    0     +5.1      4        0     5,490.5          `R39 <r31_lp_layouts.rst>`_
R40   5db0c6d 1.5 release      +15.8       +1,985.8    0     +5.1      4        0     5,490.5          `R40 <r31_lp_layouts.rst>`_
R41   128543e make signoff     +15.8       +1,985.8    0     +5.1      4        0     5,490.5          `R41 <r41_make_signoff.rst>`_
R42   128543e 1.5 release      +15.8       +1,985.8    0     +5.1      4        0     5,490.5          `R42 <r41_make_signoff.rst>`_
R43   128543e 1.5 IR line rate n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R43 <r41_make_signoff.rst>`_
R44   3844f95 1.5 sign-off     +15.8       +1,985.8    0     +5.1      4        0     5,490.5          `R44 <r41_make_signoff.rst>`_
R45   260a99f 1.6 trial place  +36.0       +1,939.9    0     +23.6     n/a      n/a   5,679.5          `R45 <r45_deep_trial.rst>`_
R46   260a99f 1.6 trial groute +8.3        +1,944.5    0     +6.6      0        n/a   5,679.5          `R46 <r45_deep_trial.rst>`_
R47   260a99f 1.6 route        n/a         n/a         n/a   n/a       0        3     5,679.5          `R47 <r45_deep_trial.rst>`_
R48   260a99f 1.0 to 1.5       n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R48 <r45_deep_trial.rst>`_
R49   f892b3b 1.6 route        +6.2        +1,948.2    0     +7.1      0        0     5,679.5          `R49 <r45_deep_trial.rst>`_
R50   11460f4 1.6 sign-off     +13.6       +1,973.0    0     +2.9      0        0     5,679.5          `R50 <r45_deep_trial.rst>`_
R51   1d4ecc1 make signoff     +13.6       +1,973.0    0     +2.9      0        0     5,679.5          `R51 <r51_make_signoff.rst>`_
R52   f61203f 7 layouts        n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R52 <r52_shift_and_reserve.rst>`_
R53   f61203f testbench        n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R53 <r52_shift_and_reserve.rst>`_
R54   33e9102 timing, 5 levels n/a         n/a         n/a   n/a       n/a      n/a   n/a              `R54 <r52_shift_and_reserve.rst>`_
R55   1b6a467 make signoff     +13.6       +884.0      0     +2.9      0        0     5,679.5          `R55 <r52_shift_and_reserve.rst>`_
===== ======= ================ =========== =========== ===== ========= ======== ===== ================ ==========================

The RTL of R1 and R2 is that of commit ac22f09, with the flow scripts that
were committed in 5f7f339. R6 and R7 ran on the scripts that were then
committed in a290d51, and R8 is the recorded whole sign-off run of that
commit. R9 adds the clock transition limit and rebuilds from synthesis.
R10 is the recorded sign-off of release 1.0 on a clean clone of its
commit, and R11 the release run of the sign-off command on the same
layout. R12 is the first sign-off of the release 1.1 ECO on the released
layout, whose synthesis area column is that of the patched RTL. R13 is
the recorded ``make signoff`` of a clean clone, which rebuilds and signs
off release 1.0 and then builds and signs off the ECO, and R14 the release
run of the sign-off command on the ECO's layout. R15 is the trial of the
compact derivative's outline through global route, whose timing is the
global-route estimate. R16 and R17 are the recorded sign-off runs of the
derivative before and after the ``cfg_clk`` trunk fix, R18 the ``make
signoff`` of a clean clone that signs off release 1.0, the ECO and the
derivative, and R19 the release run on the derivative's layout. The
derivative's synthesis area is that of the 1.1 netlist. R20 is the first
layout of the release 1.3 metal-only ECO, whose timing is the project's
own timing of its layout with extracted wires, and R21 its recorded
sign-off. R22 is the ``make signoff`` of a clean clone that signs off all
four levels in turn, and R23 the release run on the 1.3 layout. The metal
ECO's synthesis area is that of the 1.3 netlist; its layout has the cells
of release 1.2.

R24 is the trial of the 1.25 GHz grade at 0.8 ns: placed timing with
ideal clocks, hold at SS and overflow after global-route repair. R25 is
the grade's first routed layout after the loop patch and the pins of
release 1.1, with the project's own timing on its extraction. R26 is the
first sign-off run of the grade, on the R25 layout, whose own scripts were
stopped when the spare-cell fix rebuilt the layout under them. R27 is the
recorded sign-off of the grade after the spare-cell fix. R28 is the
``make signoff`` of a clean clone that signs off all five levels in turn,
whose grade row is its ``mlb_fast`` run. R29 is the
release run of the sign-off command on the grade's configuration, in the
project's folder on the layout of R27, and R30 the second mutant draw
(seed 2) with design, bench and coverage on the grade's sources. Their
synthesis area is that of the grade's netlist.

R31 to R35 are the layouts of release 1.5, the level ``mlb_lp``. R31 and
R32 compare the plan's ICGx5 with the ICGx8DC as the register-file gate;
their build folders were lost with their machine, and only the figures
in their record were kept. R33 is the power baselines of release 1.4 on
the layout of R27, with the power scripts of commit 490b262, which gave
the same figures in two sessions. R34 adds the ``cfg_clk`` balance fix
and the wider reroute, and R35 the bucket level gates. Their synthesis
area is that of the 1.5 netlist, and their timing the project's own on
the extraction of each final layout. R36 is the ``make signoff`` of a
clean clone of 2141d8e, which signed off the first four levels and was
cut short by its machine's shutdown in the grade's level; its figures
were not kept. R37 is the
rebuild of the grade, release 1.0 and the compact derivative with the
final flow scripts, which gave their recorded hashes. R38 is the first
``make signoff-lp`` with the SLVT tap on data slice 7's read clock, whose
own scan flush, reset run and LEF comparison failed for want of the
gate's model and of the views of release 1.1, R39 the whole ``make
signoff-lp SIGNOFF_RECORD=--record`` again on the same layout, and R40 the
release run on it, each in the project's folder. Their timing is that of
the sign-off command. R41 is the ``make signoff`` of a clean clone of
128543e that signs off all six levels in turn, whose row is its
``mlb_lp`` run, and R42 the release run on the layout of R41 in the same
clone. R43 is the IR check at line rate on that layout, with the worst
instance of each rail traced, and R44 the ``make signoff-lp`` of commit
3844f95 on the build of R41, which adds that trace to the target.

R45 to R49 are the trial and first route of release 1.6, the level
``mlb_deep``. R45 is the trial's placement, with its hold at SS, and R46
the trial through the trees, hold repair and global route, with its hold
at FF. Their timing is the project's own with estimated wires. R47 is
the first detailed route, which the trim stopped on three violations
left at one pin, and R49 the route with the M5 keep-out along the pin
edges, timed by the project on its extraction. R48 is the rebuild of
releases 1.0 to 1.5 with the layout scripts that take the derivative's
values, which gave their recorded hashes. R50 is the first ``make
signoff-deep``, in the project's folder, whose timing is the sign-off
command's. R51 is the ``make signoff`` of a clean clone of 1d4ecc1 that
signs off seven levels in two lanes, whose row is its ``mlb_deep`` run.

R52 to R55 follow the repair of the shift constraints and of the
reserved-rate assertion. R52 is the rebuild of the seven layouts in an
empty build folder of the project, which gave the hashes of R51, with
the hand-off views of release 1.0 and the shift-mode count on the new
constraints. R53 is the case reserve_burst_zero on every release before
and after the assertion's mend. R54 is the sign-off command's timing
group on five levels with the new constraints, stopped after its slack
checks passed. R55 is the ``make signoff`` of a clean clone of 1b6a467,
whose row is its ``mlb_deep`` run, with the shift figures of the new
constraints.

