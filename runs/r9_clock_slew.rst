.. ===========================================================================
.. r9_clock_slew.rst    Clock transition limit and rebuilt trees
.. ===========================================================================

===========================================
R9 Clock transition limit and rebuilt trees
===========================================

R9 is the flow of commit ccb7e02 from synthesis to GDS, followed by
``make signoff`` on the routed GDS and by the project's reports of commits
d47b28b and 920c9c6 on the same layout. Both SDCs now limit clock-path
slew to 80 ps, and the locked limits hold the die area as a goal.

1 Cause and fix
===============

The first clock slew report, run on the R8 layout, found 17 clock-tree
pins over 80 ps at SS, 4 at TT and 1 at FF, all on the branches to the
register-file clock pins. The schedule
trim had sized the buffer beside each pin down to BUFx2 or BUFx4 to delay
the pin onto its plan, and those buffers drove the pins' 25 fF at up to
158 ps. Some tap wires also ran 190 um from the tree net to the pin.

.. code-block:: text

   core_clk   slow     func    12020   80.0  157.96  macro_clock_pin_143993/Y (cell_output)
   core_clk   typical  func    12020   80.0  103.21  macro_clock_pin_143993/Y (cell_output)
   core_clk   fast     func    12020   80.0   80.63  macro_clock_pin_153995/A (cell_input)
   CLOCK SLEW FAIL (32 findings)

The buffer beside each pin is now a BUFx16f and keeps its size, the tap
buffer is a BUFx12f, the trim sizes the tap buffer, and a tap net or size
is kept only if every slew behind it stays under the limit less a margin.
On the rebuilt layout every tree pin is within the limit at every corner
and mode.

.. code-block:: text

   clock      corner   mode     pins  limit   worst  pin
   core_clk   slow     func    11338   80.0   69.14  macro_clock_pin_164010/A (cell_input)
   cfg_clk    slow     func     3016   80.0   63.15  clkbuf_1_0_0_cfg_clk/A (cell_input)
   tod_clk    slow     func      105   80.0   42.96  clkbuf_0_tod_clk/A (cell_input)
   core_clk   typical  func    11338   80.0   54.09  macro_clock_pin_164010/A (cell_input)
   core_clk   fast     func    11338   80.0   47.34  macro_clock_pin_164010/A (cell_input)
   CLOCK SLEW PASS

Synthesis gave the same 30,869 cells and 5,335.6 um2 as before. The trees
came out with less insertion delay and skew than in R8. No other setting
of the flow changed, so the difference follows from the new SDC line,
which every layout stage reads.

2 Sign-off
==========

The sign-off command passed every check on the routed GDS.

.. code-block:: text

   PASS  slack       42 of 42     PASS  electrical  13 of 13
   PASS  clocks      22 of 22     PASS  sdc         22 of 22
   PASS  goals        5 of 5      PASS  record      19 of 19
   figures: setup_slack_ns=0.016196 hold_slack_ns=0.003366 power_mw=80.478
            cell_area_um2=7100.5 die_area_um2=18924 timed_endpoints=51546
   SIGNOFF PASS mlb: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults

The scan flush, the four-state reset run, the clock slew report and their
self-tests passed on the same layout. The target check failed in that run,
because its script was being changed to read the new schedule and hold
reports while the run went on. Run again on the same layout with the
finished script, it gave TARGETS MET, and its self-test failed both
damaged copies of the schedule report, as it must.

=================================== ============ ============
Figure                              R8           R9
=================================== ============ ============
Verdict                             PASS         PASS
Setup at SS, func (ps)              +20.9        +16.2
Hold at FF (ps)                     +6.4         +3.4
Worst clock-tree slew, SS (ps)      158.0        69.1
core_clk insertion, SS (ps)         290.6        256.8
Unscheduled skew, SS (ps)           41.5         33.4
cfg_clk against core_clk, SS (ps)   -2.7         +1.1
Worst register-file pin error (ps)  9.2          5.8
Hold buffers                        4,930, 5.6%  4,744, 5.4%
Standard cells after routing        40,218       39,870
IR drop                             1.13%        1.26%
Power (mW)                          81.4         80.5
=================================== ============ ============

3 Worst endpoints
=================

The ten worst setup endpoints at SS in func mode, from the path report,
are listed below by class.

====================== ===== ============= ==================================================================
Class                  Count Slack (ps)    Cause
====================== ===== ============= ==================================================================
Loop (token bucket)    9     +9.9 to +13.9 The 26-bit bucket update (add the rate, clamp to the burst, less
                                           the charge) in 22 to 30 levels, launched from the ``rate``
                                           registers of the ``cfg_clk`` half as a single-cycle path
Register               1     +13.3         The 32-bit carry of ``u_tod.time_low`` in 20 levels
====================== ===== ============= ==================================================================

The ten worst hold endpoints at FF are the same in func and shift mode,
because the scan inputs are timed for hold in both. They are listed below.

====================== ===== ============= ==================================================================
Class                  Count Slack (ps)    Cause
====================== ===== ============= ==================================================================
Macro read address     2     +4.5, +5.1    ``data_cell`` registers one cell and 6 um from the read address
                                           of data macro 6, whose 50 ps hold (55 ps with the derate) the
                                           clock offset of -40 ps only partly covers
Port                   4     +5.9 to +7.1  ``tod_load_time[55:58]`` with no outside delay at the minimum,
                                           through the input buffer and the load mux to ``held_time``
Scan                   4     +6.4 to +7.4  Scan output to the next flop's scan input, no logic and 1 to 4 um
                                           of wire
====================== ===== ============= ==================================================================

No endpoint misses, so none was changed. Hold repair padded these
endpoints to its 5 ps margin on the global routes, and the hold-buffer
report gives how far extraction moved them.

4 Not checked here
==================

Timing and power at the register files rest on their typical-only views,
so those figures are estimates. The worst paths above are the project's
own timing of the layout's extraction; the sign-off command extracts on
its own and read 1.1 ps less hold slack at FF.
