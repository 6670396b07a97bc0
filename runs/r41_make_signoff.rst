.. ===========================================================================
.. r41_make_signoff.rst    make signoff of six levels, and release 1.5 from a clone
.. ===========================================================================

============================================
R41 and R42 make signoff with release 1.5
============================================

R41 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of
128543e with an empty HOME, in a folder of its own, with a CI run beside
it for its first 14 minutes. The commits after 128543e change the README
and the runs record alone. The target rebuilds every level from its
sources and signs each off in turn: release 1.0 (``mlb``), the ECO of
release 1.1 (``mlb_eco``), the compact derivative (``mlb_compact``), its
metal-only ECO (``mlb_compact_eco``), the 1.25 GHz grade (``mlb_fast``)
and release 1.5 (``mlb_lp``). It exited 0 after 178.6 minutes
(``real 178m35.745s``).

The verdicts and the sign-off figures of each level are listed below.
Timing is the sign-off command's at SS; hold is the worst over the
corners (FF); power is the whole workload run at TT.

=================== ======================== ========= ========= ====== ======== ============ ========
Level               Sign-off command         Setup     Shift     Hold   Cells    Cell area    Power
                                             (ps)      (ps)      (ps)            (um2)        (mW)
=================== ======================== ========= ========= ====== ======== ============ ========
``mlb``             SIGNOFF PASS, 27 checks  +16.2     +1,963.1  +3.4   39,870   7,100.5      80.478
``mlb_eco``         SIGNOFF PASS, 28 checks  +16.2     +1,964.7  +3.4   39,871   7,100.6      80.478
``mlb_compact``     SIGNOFF PASS, 27 checks  +19.1     +1,921.3  +5.0   39,882   7,092.5      80.886
``mlb_compact_eco`` SIGNOFF PASS, 28 checks  +19.0     +1,921.9  +5.0   39,882   7,092.5      80.886
``mlb_fast``        SIGNOFF PASS, 28 checks  +19.6     +1,971.2  +5.1   40,248   7,158.5      89.437
``mlb_lp``          SIGNOFF PASS, 28 checks  +15.8     +1,985.8  +5.1   40,453   7,184.5      79.371
=================== ======================== ========= ========= ====== ======== ============ ========

In the clone the lock check is not applicable, since there is nothing
to compare against beside it, so each level has one check fewer than
its run in the project's folder. ``signoff lock`` passed in the
project's folder in the same session (86 locked files, none missing or
changed).

Every project script on each of the six layouts passed: the scan flush of
the routed netlist, the four-state reset run, the target check, the
clock slew, clock tree and path reports, the hand-off views with their
read-backs and the routed picture, and for the grade and release 1.5 the
spare cells, the pin file and the LEF against release 1.1. Every
self-test failed on its damaged input as it must (59 such lines in the
log). For release 1.5 the target also ran:

- the LEF of release 1.5, byte for byte that of release 1.1;
- the enable proof, 20 of 20 ports, and its three damaged copies (link
  read, statistics write, statistics read clock), each failing;
- the bucket level proof, 2,844 of 2,844 cells, and the copy without
  the charge term, 144 cells unproven;
- the DR-19 case ``slice_ends``, passing on the sources and failing on
  the copy whose data writes are gated per slice, at byte 72 of a copy
  of 65 bytes;
- the gates' enable slack, +122.8 ps setup and +164.3 ps hold at SS,
  +431.1 and +89.8 ps at FF, and its self-test;
- the hand-off arcs, 2,823 within 3 ps at SS and FF, none waived;
- the power runs of releases 1.4 and 1.5 and the power report, with its
  self-test:

::

    PASS: line rate 91.022 mW, limit 92.076 mW
    PASS: idle 5.177 mW, limit 18.298 mW
    PASS: quarter load 28.211 mW, limit 39.722 mW

Releases 1.0 to 1.4 rebuilt to their recorded hashes (DEF and netlist):
1.0 f629a549.../c500619d..., 1.1 c8b6ae67.../3411711e..., 1.2
439eb7f8.../8058aa75..., 1.3 a25ccff9.../9f56301d..., and 1.4
984c4654.../d0291175.... Release 1.5 rebuilt to the figures of R38 and
R39 in every item above. Its DEF and netlist are 347e5b65.../1c0f9048...;
the hashes of R38's layout were not kept, so the two are compared by
their figures only. The recorded rows of ``runs/signoff.csv`` written by
R41 equal those of the commit byte for byte.

R42 is ``make signoff-lp-release``, the release run of the sign-off
command on the layout of R41, in the same clone:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlb_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

It exited 0 after 25.6 minutes with nothing open: the record within 2%
of the rows R41 wrote on 19 of 19 items. As in R41, the lock check had
nothing to compare in the clone.

R43 IR drop at line rate
========================

The sign-off run charges the supply grid with the whole workload run.
R43 is the IR check of the sign-off command on the line-rate
configuration of the power runs (the bench's steady 4,000-cycle window),
``signoff run build/power/1.5-workload/mlb_lp.toml --only power,ir -j 4``
in its own folder, on the layout of R41 in the same clone, and then
``make lp-ir-trace lp-ir-trace-selftest`` with the trace script of this
commit, which R41 did not yet run. ``make signoff-lp`` now runs both.

::

    PASS  power        5 of 5 items passed, 310 s
    PASS  ir           2 of 2 items passed, 465 s
    figures: power_mw=91.022

The trace of each run, from ``build/power/ir_trace``:

::

    line rate
    VDD worst instance u_bufmgr.u_data_ram\[6\].u_read_gate.u_icg/VDD on M1 at (287.550, 52.110) um,
        0.692612 V, drop 7.39 mV, 1.06% of the supply
      rail  M1   y 52.110 um, x 264.492 to 288.954 um, 0.000 um away
      strap M5   x 289.338 um, y 2.407 to 51.801 um, 1.815 um away
      strap M6   y 51.657 um, x 4.452 to 332.298 um, 0.453 um away
      strap M7   x 285.534 um, y 2.151 to 54.009 um, 2.016 um away
    VSS worst instance u_stats.u_stats_ram.u_macro/VSS on M1 at (189.346, 39.888) um,
        0.007395 V, rise 7.39 mV, 1.06% of the supply
      strap M5   x 190.026 um, y 26.016 to 53.760 um, 0.680 um away
      strap M6   y 40.473 um, x 2.886 to 332.106 um, 0.585 um away
      strap M7   x 187.246 um, y 2.151 to 54.009 um, 2.100 um away
    whole run: the same two instances, 6.48 mV, 0.93%

The self-test failed on each damaged input, as it must:

::

    IR TRACE FAIL: build/power/ir_trace/selftest/cut/VDD.voltage.csv line 3: 5 fields
    IR TRACE FAIL: build/power/ir_trace/selftest/supply/VDD.log gives no supply voltage or no worst drop
    IR TRACE FAIL: VSS: the worst node gives 6.476 mV, the log 1.000 mV
    IR TRACE FAIL: build/power/ir_trace/selftest/no_vss.def: net VSS has no stripe in SPECIALNETS

The line-rate drop, 1.06% of 0.7 V on each rail, meets the 2% target.
The worst node of ``VDD`` lies in the top row of the core, on the rail
segment beside data slice 6's macro, 1.8 um from the nearest M5 stripe,
which ends below that row. Release 1.4's grade was signed off with the
whole workload run alone, and its IR drop at line rate was not run.

R44 make signoff-lp on the final scripts
========================================

R44 is ``make signoff-lp SIGNOFF_RECORD=--record`` at commit 3844f95,
which adds the IR trace at line rate and its self-test to the target, in
the clone of R41 with its build: the layout's stages, whose stamps are
content hashes, were not redone. It exited 0 after 38.3 minutes with
CI running beside it, with SIGNOFF PASS for ``mlb_lp`` (28 checks; lock
not applicable in the clone) and every own script passing, and each
self-test failing on its damaged input as it must, the IR trace's among
them. The hand-off views and the line-rate IR check were up to date from
R41 and R43 and were not run again. The rows it recorded equal those of
the commit.

::

    SIGNOFF PASS mlb_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS: line rate 91.022 mW, limit 92.076 mW
    PASS: idle 5.177 mW, limit 18.298 mW
    PASS: quarter load 28.211 mW, limit 39.722 mW

The six-level ``make signoff`` was not run again at 3844f95: it takes
about three hours, and R41 at 128543e differs from it in the IR trace
steps and in documents alone.
