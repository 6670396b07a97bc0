.. ===========================================================================
.. r25_fast_loops.rst    Loop restructuring and first route of the grade
.. ===========================================================================

===================================================
R25 Loop restructuring and first route of the grade
===================================================

The trial (R24) met the gate of Section 15.4 of the specification without
a change to the RTL, but left the token-bucket loop 15.3 ps and the
statistics forward 53.0 ps after placement with ideal clocks, and its
first route failed the sign-off frozen check: the pin placer put 1,310
of the 1,421 signal pins elsewhere than release 1.1, because it orders
pins in their regions by the netlist. Two changes followed.

- The level now places every signal pin from ``flow/pins/release_1.1.tcl``,
  which ``make release-1.1-pins`` writes from the routed layout of release
  1.1 (``flow/release_pins.tcl``). ``make fast-pins-check`` writes it again
  from the rebuilt release and compares.
- The grade's loop patch restructures, within one cycle each, the bucket
  update (level + rate - charge and the cap test level + rate - burst - 1
  each as a carry-save row and one parallel-prefix carry), the bucket
  charge (admission registers the class of a first cell one-hot, and the
  pick forms its four round-robin choices at once), the statistics add
  (bytes and packets in one parallel prefix) and the intake's cell count
  (worked out for both length candidates). It adds 8 flops and 35.5 um2
  of cells (+0.66%).

Each changed module was proved equal to the unrestructured one by
sequential equivalence with matched registers (``make fast-loops-proof``,
``scripts/loop_proof.py``, with Yosys ``equiv_make``,
``equiv_simple``, ``equiv_induct``): 552 of 552 cells of
``mlb_stats``, 1,244 of ``mlb_sched``, 5,375 of ``mlb_intake`` and 1,044
of ``mlb_admit``. The new one-hot register was proved by k-induction to
equal the decode of ``admit_valid``, ``admit_first`` and ``admit_class``
after the first edge. Mutated copies of each module failed those proofs.
The proofs model clock gates as enables, cut the statistics macro at its
ports and leave scan mode out, and the one-hot proof leaves out the
admission's own checks of the buffer manager's frees. The release 1.3 bench passed all 12 runs on
the release 1.3 RTL with the loop patch applied, and the grade's bench
as it then stood, passed on the grade's sources. The sign-off rtl and equiv checks prove the
routed netlist against the restructured RTL.

The loops are listed below, placed (ideal clocks, estimated wires) and on
the routed layout (the project's timing at SS on the layout's own
extraction). The column before the patch is the grade with the pins of
release 1.1 and no loop patch.

=================== ============== ============== ============== ==============
Loop                Placed, before Placed, after  Routed, R24    Routed, after
                                                  sources
=================== ============== ============== ============== ==============
Class pick          +134.4 ps      +133.0 ps      +125.6 ps      +90.4 ps
Token bucket        +25.1 ps       +89.8 ps       +36.7 ps       +63.6 ps
Next head           +164.2 ps      +175.6 ps      +205.6 ps      +237.0 ps
Statistics forward  +43.0 ps       +73.7 ps       +82.2 ps       +74.8 ps
Worst endpoint      +18.2 ps       +13.2 ps       +12.1 ps       +24.4 ps
=================== ============== ============== ============== ==============

The placed worst endpoint after the patch is the burst register into the
bucket level (+13.2 ps), since the burst now enters the carry-save row.
It is a single-cycle ``core_clk`` path from a ``cfg_clk`` register, as
released. On the routed layout the worst endpoint is ``RESERVED_RATE``
into the reserve count (+24.4 ps), and the worst hold at FF is +6.49 ps on
the ``tod_load_time`` inputs. The router left no violation, and global
route ended with 4 tracks of overflow after repair.

With the loop patch the starting utilization is 52.66%, which the level's
settings and the floorplan check now hold in place of R24's 52.45%. The
1.0 start of 52.00% then lies 0.66 point away and fails the check.

Two restructurings were tried and left out: the burst moved to a compare
after the gain cost the token loop 67 ps, and a precomputed sum for each
forward source left the statistics loop at +40.5 ps. Precomputing
weight - 1 for the credit reload let synthesis gate 58 more bits and took
an admission write path to -36.3 ps. Small RTL edits moved unrelated
paths by 40 to 60 ps at placement, so each figure above belongs to the
exact patch committed with this record.
