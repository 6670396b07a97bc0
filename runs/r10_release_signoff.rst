.. ===========================================================================
.. r10_release_signoff.rst    Recorded sign-off of release 1.0
.. ===========================================================================

=====================================
R10 Recorded sign-off of release 1.0
=====================================

R10 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
c224d74, run with an empty home folder. It built the block from the RTL to
the GDS, ran every check of the sign-off command on the routed GDS in both
modes at SS, TT and FF, wrote the figures to ``runs/signoff.csv``, and
then ran every script of the project that reads the final layout, with
their self-tests, and built the hand-off views. The whole target took
32.6 minutes, of which the layout stages took about 3 minutes and the
sign-off command about 24.

The netlist and the final DEF are byte for byte those of R9, so the
figures of R9 hold for this layout too.

1 Sign-off
==========

The verdict of the sign-off command is below. The lock check has nothing
to judge in a clone that stands alone, and the record check is not
applicable in the run that writes the record.

.. code-block:: text

   PASS  slack       42 of 42     PASS  clocks      22 of 22
   PASS  electrical  13 of 13     PASS  sdc         22 of 22
   PASS  lvs          7 of 7      PASS  drc          3 of 3
   PASS  routing      5 of 5      PASS  ir           2 of 2
   PASS  gatesim     24 of 24     PASS  mutants      2 of 2
   PASS  goals        5 of 5      PASS  coverage     3 of 3
   figures: synth_cells=30869 die_area_um2=18924 cell_area_um2=7100.5
            power_mw=80.478 setup_slack_ns=0.016196 hold_slack_ns=0.003366
   SIGNOFF PASS mlb: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record

2 Own scripts
=============

Every script passed on the same layout, and every self-test failed its
damaged copy, as it must.

.. code-block:: text

   SCAN FLUSH PASS                     (16 chains, 11,572 scan flops)
   FOUR-STATE RESET PASS
   TARGETS MET                         (hold buffers 5.43%, SLVT 5.2%)
   CLOCK SLEW PASS                     (worst 69.14 ps, core_clk, SS)
   LEF READBACK PASS
   GDS READBACK PASS
   ARCS PASS: 2823 arcs compared, tolerance 3.0 ps, 1 waived   (SS)
   ARCS PASS: 2823 arcs compared, tolerance 3.0 ps, 0 waived   (FF)

The router read the LEF abstract as below, placed it in a top of its own
and routed a pin on each edge with no violation.

.. code-block:: text

   macro mlb  class BLOCK  size 336.960 x 56.160 um
   signal pins 1421
     M4   west     216
     M5   north    590
     M5   south    615
   supply pins
     VDD  M7      31 shapes

KLayout read the GDS with one top cell, ``mlb``, whose outline is
336.96 um by 56.16 um as in the LEF, and with the two register-file cells
empty. The timer read the routed netlist with its SPEF, with every driver
annotated but 41 outputs that drive nothing, and timed every port. A few
of the port arcs of the func models, against the block's own timing at
the same corner, are listed below in ps.

.. code-block:: text

   port               arc    clock         model   netlist    diff   (SS)
   mir_tdata[0]       setup  core_clk     -21.63    -21.65   +0.02
   mir_tdata[0]       hold   core_clk     118.15    118.18   -0.03
   lb_tdata[0]        late   core_clk     386.96    386.42   +0.54
   lb_tdata[0]        early  core_clk     328.35    328.30   +0.05
   axil_wdata[0]      setup  cfg_clk       16.36     16.40   -0.04
   mir_tready         late   core_clk     460.33    459.97   +0.36
   tod_load_ready     late   tod_clk      279.63    279.33   +0.30
   axil_rready        setup  cfg_clk       63.90     60.17   +3.73  WAIVED

Over all 2,823 arcs the model lies within -0.21 to +0.60 ps of the
netlist at SS, and within -0.16 to +1.99 ps at FF, but for the waived
setup of ``axil_rready``. That arc is pessimistic in the model, because
the router's timer, which writes the model, times one AO32x1 gate on its
path 3.65 ps slower than ``sta``.

3 Worst endpoints
=================

The ten worst setup endpoints at SS in func mode are listed below by
class.

====================== ===== ============= ==================================================================
Class                  Count Slack (ps)    Cause
====================== ===== ============= ==================================================================
Loop (token bucket)    9     +9.9 to +13.9 The 26-bit bucket update (add the rate, clamp to the burst, less
                                           the charge) in 22 to 30 levels, launched from the ``rate``
                                           registers of the ``cfg_clk`` half as a single-cycle path
Register               1     +13.3         The 32-bit carry of ``u_tod.time_low`` in 20 levels
====================== ===== ============= ==================================================================

The ten worst hold endpoints at FF are the same in func and shift mode,
because the scan inputs are timed for hold in both.

====================== ===== ============= ==================================================================
Class                  Count Slack (ps)    Cause
====================== ===== ============= ==================================================================
Macro read address     2     +4.5, +5.1    ``data_cell`` registers one cell and 6 um from the read address
                                           of data macro 6, whose 50 ps hold (55 ps with the derate) the
                                           early read clock only partly covers
Port                   4     +5.9 to +7.1  ``tod_load_time[55:58]`` with no outside delay at the minimum,
                                           through the input buffer and the load mux to ``held_time``
Scan                   4     +6.4 to +7.4  Scan output to the next flop's scan input, no logic and 1 to 4 um
                                           of wire
====================== ===== ============= ==================================================================

No crossing and no macro write pin is among them. The sign-off command's
own extraction reads the worst FF hold at +3.4 ps, 1.1 ps below the
project's.

4 Before and after
==================

The figures of the recorded runs are listed below.

=================================== ================ ================
Figure                              R8 (a290d51)     R10 (c224d74)
=================================== ================ ================
Verdict                             PASS             PASS
Setup at SS, func (ps)              +20.9            +16.2
Hold at FF (ps)                     +6.4             +3.4
Worst clock-tree slew, SS (ps)      158.0            69.1
core_clk insertion, SS (ps)         290.6            256.8
Unscheduled skew, SS (ps)           41.5             33.4
Hold buffers                        4,930, 5.6%      4,744, 5.4%
Standard cells after routing        40,218           39,870
Standard-cell area (um2)            7,190.1          7,100.5
IR drop                             1.13%            1.26%
Power (mW)                          81.4             80.5
Hand-off views                      none             read back
=================================== ================ ================

5 Not checked here
==================

Timing and power at the register files rest on their typical-only views,
so those figures are estimates. The shift models were read back but not
compared with the netlist (MLB integration notes, Section 10.2).
