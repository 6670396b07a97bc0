.. ===========================================================================
.. r52_shift_and_reserve.rst    Shift timing of gated registers, reserve case
.. ===========================================================================

=====================================================
R52 to R55 shift-mode timing and the reserved burst
=====================================================

Two faults touched every level. The shift constraints held ``scan_en`` at
1 on its port, and the assertion ``reserve_never_short`` of the scheduler
failed on legal input. Both were repaired, and every level was signed off
again with ``make signoff`` (R55).

1 Shift constraints
===================

With ``scan_en`` held at 1, the test enable of every clock gate was a
constant. In OpenSTA the kit's ICGx1 and ICGx8DC then keep only their
conditional CLK to GCLK arc, which carries the falling edge, so every
register and register-file clock pin behind a gate had no rising clock in
shift mode, and its scan input no check. The sign-off command's shift
timing therefore saw only the ungated flops. The router's timer keeps
the rising arc, so the project's own shift reports did not show it.

The constraints now hold the ``SE`` pin of each scan flop at 1 and leave
the gates' test enable on ``scan_en``, which is timed as a ``core_clk``
input at half the shift period. ``make shift-coverage`` counts, in
OpenSTA at SS, TT and FF, the scan inputs with a setup and a hold check
and the gate outputs and register-file clock pins with a rising clock.
On the routed netlist of release 1.0 (R52), at SS:

============================= ========== ============ ===========
Item                          Total      Old          New
                                         constraints  constraints
============================= ========== ============ ===========
Scan inputs timed             11,572     887          11,572
Gate outputs with rising edge 563        0            563
Register-file clocks rising   20         20           20
============================= ========== ============ ===========

The same count in laypnr on the old constraints found all 11,572 scan
inputs and 563 gates timed, so it runs in OpenSTA
(``tools/logs/shift_coverage_router.txt``). On the derivative's layout
the old constraints left 887 of 11,767 scan inputs, 0 of 609 gate outputs
and 0 of its 38 gated register-file clock pins timed (R55).

R52 rebuilt the seven layouts in an empty build folder of the project at
f61203f in 16.1 minutes, each to the DEF and netlist hashes of R51. Its
hand-off views of release 1.0, written with the new constraints, agree
with the netlist on the 2,825 arcs of each shift model, which add
``scan_en``'s setup and hold to the 2,823 of the func models, with the
one waived ``axil_rready`` setup at SS (+3.73 ps). A probe in OpenSTA,
not kept among the project's scripts, timed the routed 1.0 netlist on its
SPEF: the worst shift-mode hold at FF was +3.71 ps with the new
constraints, at a register-file address pin, against +9.26 ps with the
old ones, which left the gated registers out.

R54 ran the sign-off command's timing group on five levels (``mlb``,
``mlb_eco``, ``mlb_fast``, ``mlb_lp``, ``mlb_deep``) at 33e9102 in the
project's folder. The parasitics, electrical, slack (42 of 42 items) and
corners checks passed on each, and the runs were stopped in their
remaining audits when R55 started.

2 Reserved-rate assertion
=========================

A request made under front-panel demand registers a take that is charged
one cycle later. When ``RESERVED_RATE``'s burst is written to 0 with a
take pending, the cap empties the level and the design drops the take,
while the assertion required the capped level to hold a beat. R53 ran
the new case reserve_burst_zero in the four-state simulator on every
release before and after the mend, in a worktree of f61203f. Before it,
each release stopped 24 times on the assertion, two in each of the
twelve trials, for example on release 1.5:

::

    ERROR: build/lp/src/rtl/mlb_sched.sv:427: [ProcAssertFail] concurrent assertion failed
           Time: 1442800  Scope: mlb_tb.dut.u_sched.reserve_never_short

After it every release passed with no failure, and the copy whose credit
test ignores the pending take failed the mended assertion 313 times. The
model also went to -256 after such a take and was made to drop it. No
other case changed. After the mend (1b6a467), synthesis of all seven
levels ran again in R52's folder in 1.2 minutes and wrote netlists byte
for byte equal to those before, so no layout stage ran again.

3 make signoff
==============

R55 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
1b6a467 with an empty HOME. It rebuilt every layout to the hashes of R51
and signed off each level in two lanes, with CI on a clean clone of the
same commit beside it for 17 min 40 s (66 steps passed).

======== ======================== ========================
Level    DEF                      Netlist
======== ======================== ========================
1.0      f629a549d5e3e428...      c500619ddc15be0c...
1.1      c8b6ae67f8952a06...      3411711e9459e822...
1.2      439eb7f8079d3214...      8058aa75a793e405...
1.3      a25ccff9d9dcde34...      9f56301dcd355062...
1.4      984c46540d11a2b5...      d029117519839c5b...
1.5      347e5b650fa52720...      1c0f9048a64c3d2d...
1.6      b189d9debcad0130...      9ba78d735a311cd8...
======== ======================== ========================

The verdicts and the sign-off figures of each level are listed below.
Setup is at SS, and hold is the worst of both modes at FF, which the
same input and register-file paths set in both modes, since the kit's
scan flops keep their ``D`` hold check whatever ``SE`` holds. The worst
shift setup is now the path from ``scan_en`` to a clock gate's test
enable, where R51 saw only ungated registers (+1,963.1 ps on ``mlb``).
Scan-input hold is the worst hold of the scan inputs alone in shift mode
at FF, timed in OpenSTA on each level's layout and SPEF by a probe that is
not kept among the project's scripts.

=================== ======================== ======= ========= ====== ========== ==========
Level               Sign-off command         Setup   Setup     Hold   Scan-input Scan inputs
                                             func    shift     (ps)   hold (ps)  timed, SS
                                             (ps)    (ps)
=================== ======================== ======= ========= ====== ========== ==========
``mlb``             SIGNOFF PASS, 27 checks  +16.2   +833.1    +3.4   +6.4       11,572
``mlb_eco``         SIGNOFF PASS, 28 checks  +16.2   +834.6    +3.4   +6.4       11,572
``mlb_compact``     SIGNOFF PASS, 27 checks  +19.1   +1,115.4  +5.0   +4.0       11,572
``mlb_compact_eco`` SIGNOFF PASS, 28 checks  +19.0   +1,116.0  +5.0   +4.0       11,572
``mlb_fast``        SIGNOFF PASS, 28 checks  +19.6   +1,127.9  +5.1   +6.5       11,580
``mlb_lp``          SIGNOFF PASS, 28 checks  +15.8   +987.9    +5.1   +5.3       11,580
``mlb_deep``        SIGNOFF PASS, 28 checks  +13.6   +884.0    +2.9   +7.1       11,767
=================== ======================== ======= ========= ====== ========== ==========

Every other figure of the record equals R51's. The sign-off command now
times 52,109 endpoints on ``mlb`` against 51,546, 563 more, as many as
it has clock gates, and 318 endpoints under exceptions against 296. The
rows of ``runs/signoff.csv`` that R55 wrote differ from R51's in those
two figures alone, on every level.

The shift models of every level were held against the netlist. On
releases 1.0 to 1.5 the 2,825 arcs of each agree within 3 ps, with the
waivers of the func models and no other. The derivative's target stopped
its views at the first failed comparison, the func model at SS, as in
R51. Its other three tables, compared by hand from the same run, fail on
the same arcs: the shift model at SS on the six arcs of the func model,
and both models at FF on the hold of ``mir_tuser[15]`` (+5.36 ps). The
target now runs every comparison before it fails.

::

    FAULT axil_rready setup differs by +4.39 ps
    FAULT mir_tuser[15] hold differs by +14.24 ps
    ARCS FAIL: 2825 arcs compared, tolerance 3.0 ps, 0 waived

Every other project script passed on every level, and every self-test
failed on its damaged input as it must, the shift-mode count's among
them, 80 such lines in the two lanes' logs. The power runs of releases
1.4 and 1.5 gave the figures of R41:

::

    PASS: line rate 91.022 mW, limit 92.076 mW
    PASS: idle 5.177 mW, limit 18.298 mW
    PASS: quarter load 28.211 mW, limit 39.722 mW

The target exited with an error after 189.0 minutes (``real
189m2.396s``), for the derivative's hand-off arcs alone, against 159.7
minutes in R51. Those arcs stand in
``signoff/pending`` for the release's second part. In the clone the lock
check has nothing to compare, and ``signoff lock`` passed on 90 files in
the project's folder.
