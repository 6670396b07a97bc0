.. ===========================================================================
.. design_review.rst    MLB design review findings
.. ===========================================================================

=================
MLB design review
=================

1 Findings
==========

The plan of the MLB, now the MLB block specification, was reviewed before
design work began by working concrete cases through it. Rows DR-1 to DR-10
come from the first review of the plan and rows R2-1 to R2-4 from a second
one. Rows R3-1 to R3-13 come from a review of the specification and the
MLB interface and register reference, and row E1-1 from the change of
release 1.1. Each finding is a failing case that
could be shown. High severity means lost or wrong data or a hang, medium a
stated rule or target missed, and low a counter, a document or a
performance corner.

The test column names runs of the testbench, described in the MLB
verification plan, and stages of the implementation flow (trial synthesis,
placed timing, the skew schedule report, the routed power and IR check and the
four-state reset simulation). Section numbers without a title refer to the
MLB block specification. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Session 5 is counted in cycles 10 and 13 with other sessions between,
       the second read meets the first write on one edge and returns X, and
       by S2 the first update has left the two forwarding registers.
     - high
     - S2 forwards from the S3 update and from two registers holding the
       last two written entries with their sessions (Section 5.7).
     - statistics
   * - DR-2
     - A single-beat copy of class 2 enters an empty buffer, the stale head
       register differs from the tail in cycle 5, class 2 is picked again
       and the unwritten tail cell leaves as a phantom copy. Deciding from
       the link read data instead puts about 15 gate levels after the macro
       read.
     - high
     - Per-class counts of written copies and written unread cells, the pick
       made one cycle ahead from registers, a last-cell bit in each link
       entry and a 2:1 select in the next-head loop (Sections 5.6 and 6).
     - workload, mixed; placed timing of the next-head loop
   * - DR-3
     - ``mir_tuser`` gives 256 bytes, the snap length is 4095 and
       ``mir_tlast`` comes on beat 2, so five cells are reserved, three are
       written, and the reader takes the next copy's stamp cell as this
       copy's last.
     - high
     - min(original length, snap length) + 16 is authoritative, beats past
       it are discarded, an early ``mir_tlast`` is padded with
       ``mir_tready`` low, both are counted, and admission never promises
       more than 120 cells.
     - length_errors, admission
   * - DR-4
     - Grants stop with requests outstanding, ``core_rst_n`` is pulsed
       alone, and the grants that the port scheduler still owes find no beat
       or take a new beat whose own grant then finds nothing.
     - high
     - The block counts outstanding requests and ignores a grant with none
       outstanding. The integration notes recommend resetting the port
       scheduler's count with the block.
     - resets_alone, grants
   * - DR-5
     - With all traffic on one session, a statistics read meets that
       session's write every cycle and returns X or misses up to three
       updates. Each read taken from an update cycle costs an output slot,
       and a sweep of 128 word reads adds 128 cells of backlog to a 120-cell
       buffer.
     - medium
     - The read enters the read-modify-write pipeline as an update of zero,
       waits for a free cycle or stalls the scheduler after 64 cycles, and
       reads each 64-bit entry once with the upper word held. The loss is
       stated in Section 5.7.
     - statistics
   * - DR-6
     - A beat holds a skid place for 3 + L cycles, so 4 places keep line
       rate only at a grant latency of 1, giving 461 Gb/s at 2, and with
       registered ports the first beat leaves in cycle 8, not 7.
     - medium
     - The grant latency is bounded at 3 cycles, the skid holds 6 beats and
       the latency table is corrected (Sections 5.2 and 5.3).
     - workload, workload_latency3
   * - DR-7
     - A session is enabled, the bus is idle and ``cfg_rst_n`` is pulsed,
       and the gated configuration registers get no clock edge, so the
       session stays enabled.
     - medium
     - Every clock gate's enable includes its domain's synchronized reset,
       and the minimum reset lengths count the gate's latch.
     - resets_alone; four-state reset simulation
   * - DR-8
     - With ``core_rst_n`` alone, the AXI4-Lite slave accepts a statistics
       read whose read port is in reset, ``tod_load_ready`` accepts a load
       for a counter in reset, and the uncleared statistics macro makes the
       first update read X.
     - medium
     - The core reset state reaches the other domains, core-side reads and
       time loads are held off, and the 64 entries are cleared after release
       before any port accepts.
     - resets_alone, resets_together
   * - DR-9
     - About 11,000 scan flops at 0.36 um2 take 63% of the planned
       6,300 um2 and leave 0.063 um2 for each of the other 37,000 cells.
     - medium
     - The estimate is 7,340 um2 of standard cells and trial synthesis sets
       the outline (Section 7.1).
     - trial synthesis
   * - DR-10
     - With both clocks running every cycle, the macro Liberty charges
       about 6 mW per macro, above the required 3 mW and 1.5 mW, and sign-off
       adds any extra macro power on top of it.
     - medium
     - No extra macro power is set while the Liberty figure is higher, and
       the power report shows each macro's power beside its required figure
       (Section 9).
     - routed power and IR check
   * - R2-1
     - A core reset in the middle of a copy leaves the traffic manager and
       the ingress pipeline inside a copy that the block has dropped, which
       breaks the copy framing on both streams.
     - high
     - Both neighbours abandon a partial copy on a core reset, and both
       streams restart with a first beat (interface reference, Section 6.2).
     - resets_alone
   * - R2-2
     - A core reset after the AXI4-Lite slave has accepted a statistics read
       loses the read, and the bus hangs without a response.
     - high
     - Every accepted core-side read is answered, with SLVERR and data 0 when
       the core enters reset first.
     - resets_alone
   * - R2-3
     - A copy's class had two sources, ``mir_tuser`` and the session
       configuration, which can disagree.
     - medium
     - The class from ``mir_tuser`` is used throughout, and the session
       configuration holds no class.
     - mixed, registers
   * - R2-4
     - The 48-bit drop counters and the 64-bit time can be read torn over
       the 32-bit bus, with the upper word taken after a carry.
     - medium
     - Reading the low word of every register wider than 32 bits captures
       its upper word for the next read.
     - registers
   * - R3-1
     - Classes 1 and 2 have copies and weight 1, class 1's bucket gains
       1/256 byte per cycle, and after one round class 1 is held back by its
       bucket but holds credit while class 2 has none, so credits are never
       reloaded and the output idles for about 16,000 cycles.
     - high
     - Credits reload when no eligible class has credit, a class being
       eligible when it holds a whole first cell and its bucket allows it
       (Section 5.6, and the interface reference, Section 3.1). The
       scheduler was changed to this rule.
     - buckets
   * - R3-2
     - Class 5 alone has two single-beat copies of 64 bytes and a bucket of
       10 bytes with rate 0, the bucket is charged only once the copy's link
       entry has been read, and the second pick still sees 10 bytes and
       sends a copy that the interface reference does not allow.
     - medium
     - Each pick not yet charged reserves 4,111 bytes of its class's
       bucket, so the second pick waits for the first charge (Section 5.6,
       and the interface reference, Section 3.1). The buckets run failed
       on the first design, which charged late with no reservation, and
       passes on the fixed one.
     - buckets, mixed
   * - R3-3
     - A statistics read waits in the pipeline when ``cfg_rst_n`` is pulsed
       for its minimum length, and if the core half of the control unit is
       reset with it, the next read is issued while the first is pending and
       returns the first session's counts.
     - medium
     - The two halves pass reads by a four-phase handshake of levels, and
       the core half is reset only by the core reset and discards an
       abandoned read before the next (Section 5.9).
     - resets_alone, registers
   * - R3-4
     - The core takes a time load and acknowledges it, the time-of-day side
       lowers its request, and ``core_rst_n`` is asserted before the core
       sees the request fall, so the time restarts from zero and the load
       never takes effect after the reset.
     - medium
     - None in the design, because a core reset zeroes the time anyway.
       The interface reference, Section 6.2, states that such a load is
       lost with the time and that software loads the time again once
       ``STATUS[0]`` is high (Section 5.8).
     - time_load, resets_alone
   * - R3-5
     - ``tod_rst_n`` is asserted one ``tod_clk`` cycle after a load that the
       core has already seen, and a reset of the held value would let the
       core load zero or a value changing at its sampling edge.
     - medium
     - The held value is written only by an accepted transfer and is never
       reset (Section 5.8).
     - resets_alone, with ``tod_rst_n`` in each cycle of a load
   * - R3-6
     - Three requests are outstanding when ``core_rst_n`` is pulsed for
       16 cycles, the port scheduler answers them within 3 cycles while the
       block is in reset, and ``STRAY_GRANTS`` then reads 0, not the count
       that the interface reference, Section 6.2, promises.
     - low
     - Grants that arrive during a core reset are ignored and not counted,
       as the interface reference, Section 6.2, now states (Section 5.3).
     - resets_alone, grants
   * - R3-7
     - An untruncated copy with 49 payload bytes has L = 65, two output beats
       and one input beat, so ``mir_tready`` is low for one cycle, while the
       interface reference, Section 2.2, names P mod 64 from 1 to 16, which
       predicts none here and one for P = 1.
     - low
     - The condition is L mod 64 from 1 to 16 with a payload, and in
       general one cycle for each output beat beyond the input beats kept.
       The interface reference, Section 2.2, was corrected.
     - mixed, length_errors
   * - R3-8
     - A run with ``lb_fp_demand`` high and the reserved-rate bucket empty,
       or with a class bucket below zero, shows a first-beat latency above
       10 cycles from a correct design and fails the 10-cycle target.
     - medium
     - The bound applies only to copies accepted at occupancy 0 with their
       class eligible, reserved credit or no front-panel demand, and a grant
       latency of at most 3 (Section 5.2).
     - workload, workload_latency3, buckets
   * - R3-9
     - The workload at line rate with a continuous statistics sweep loses an
       output cycle per read while the intake stays at line rate, so the
       backlog grows by 64 cells per sweep and reaches the class 0 threshold,
       and the drops that follow fail a test that expects none.
     - low
     - The loss and the drops that follow are stated (Section 5.7 and the
       integration notes, Section 8).
     - statistics
   * - R3-10
     - The link macro's ``wclk`` or the statistics macro's ``rclk`` lands
       100 ps after the mean flop arrival, and neither the flop skew target
       nor any scheduled group covers it.
     - low
     - Both pins count with the unscheduled flops in the 80 ps skew
       (Section 8).
     - skew schedule report
   * - R3-11
     - The core is held in reset during bring-up, software reads a
       statistics entry, and every later read of the AXI4-Lite master waits
       until the core runs.
     - low
     - None, because no port may accept a transfer for logic in reset.
       Software reads ``STATUS[0]`` first (integration notes, Section 4).
     - resets_alone
   * - R3-12
     - The traffic manager sends the first beat of a 65-cell copy of class 7,
       which the scheduler starts at once, then holds ``mir_tvalid`` low for
       1,000 cycles, and the output idles while copies of other classes
       wait.
     - low
     - None, because the first-beat latency of 10 cycles needs cut-through
       and classes switch only between copies. The integration notes ask
       for copies without gaps.
     - mixed
   * - R3-13
     - The kit's cells are about 1.4 times slower at the slow corner than at
       the typical one, and a macro slowed alike (305 ps read, 70 ps setup)
       leaves the next-head loop 449 ps instead of 529 ps, which the 10%
       derate does not show.
     - low
     - None, because the kit has no slow-corner macro view. The figures
       that rest on it are marked as estimates (Section 11.2).
     - placed timing of the next-head loop
   * - E1-1
     - A disabled session receives copies of 256, 1,000, 40, 0 and
       300 bytes whose ``mir_tlast`` comes early or late. Release 1.0
       counts them in ``DISABLED_DROPS`` and also in ``LENGTH_ERRORS``,
       which then reads 5 where release 1.1 asks for 0.
     - low
     - Release 1.1 qualifies the length-error event with the session
       enable taken on the copy's first beat (Section 5.4), made as a
       functional ECO (Section 12). Under 1.0 the case length_sessions fails
       on its first read of ``LENGTH_ERRORS`` (5 for 0).
     - length_errors (case length_sessions), ECO sign-off

2 Compact derivative
====================

The plan of the compact derivative, Section 13 of the MLB block
specification, has three findings from the review of the plan (DR-11 to
DR-13). The section was then given, with the requirements and nothing
else, to a reviewer who had no part in it. That review came after the flow
scripts had taken their settings from a file per level and after the
first trial of the outline, so its findings were applied to a flow that
already ran. Its findings are C-1 to C-15, each with the fix or the reason
for none, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-11
     - A 251.6 um by 62.9 um die is four to one at 62%, so a floorplan
       check held to release 1.0's six to one and 52% fails the
       derivative's first run, and nothing says which figures hold.
     - medium
     - Section 13.1 replaces six to one and 52% by four to one and 62% for
       this level alone. The floorplan check takes the level's targets and
       checks the start within 0.5 point on the design as it enters
       placement.
     - CI compact-flow; compact-outline-selftest fails release 1.0's
       placed layout under the derivative's targets
   * - DR-12
     - A die goal of 15,850 um2 holds the 1.1 cells at 62% but leaves no
       room for about 45 um2 of spare cells.
     - medium
     - The goal is at most 16,000 um2 and the outline is sized from the
       measured areas with the spares (Section 13.1: 36.6 um2 of spares,
       die 15,830.7 um2).
     - floorplan log, spare-cell report, sign-off die_area_um2
   * - DR-13
     - The hold-buffer share judged at placement reads 0%, because hold
       buffers come only from repair after the clock tree.
     - medium
     - The trial runs through the trees, the schedule, hold repair at SS
       and FF, global route and its repair, and gives the share, density,
       overflow and IR estimate against release 1.0 (Section 13.8).
     - R15
   * - C-1
     - The standard cells start at 57% of the area free of macros and
       halos against a 0.70 target (45% against 0.62 in release 1.0), and
       beside a macro a slice column has 13.3 um of free width, so the
       slice columns are denser than the global figure says.
     - high
     - Section 13.2 gives the free-area density and the free width. The
       trial's congestion map and overflow judge the columns.
     - R15 congestion map and overflow, R16 routing
   * - C-2
     - Section 13.8 gave no figures, so 62% was not shown to close.
     - high
     - Section 13.8 gives the trial's figures against release 1.0's.
     - R15
   * - C-3
     - The IR estimate puts 62 mW in the macros, against 28.5 mW in the
       requirements, and states no corner or activity.
     - high
     - No change to the power: each macro carries the 6.2 mW of its
       Liberty view, above the required 3 mW and 1.5 mW, so the estimate
       is the harder case (Section 9). Section 13.5 states the corner (TT)
       and the activity (the router's default). The sign-off IR check uses
       the workload's activity.
     - R15 estimate, sign-off ir
   * - C-4
     - The VSS estimate rose 32%, more than the 19% rise of current
       density, because the narrower die has 23 M7 straps of each net
       against 31.
     - medium
     - Section 13.5 gives the strap count and current per strap. The
       pitches are kept because the estimate and the sign-off figure stay
       under 2%. No share of the 2% is assigned to the level above, which
       the requirements do not ask for.
     - sign-off ir on the final layout
   * - C-5
     - The die limit, four to one and 62% leave 81.0 um2 for growth, and
       the floorplan check did not test the die area.
     - medium
     - Section 13.1 states the room. The floorplan check also fails a die
       over the level's limit (16,000 um2, and 18,924 um2 for release 1.0).
     - floorplan check on every placed layout
   * - C-6
     - The spare flops might show as unclocked, off the chains or
       unmatched in the flow's checks, the scan trace and equivalence.
     - medium
     - The spare flops' clock pins are on the tie net. The first layout
       left them open, because the placement script joined only signal
       pins, and the sign-off structure check failed on 27 undriven clock
       pins; the script now joins clock pins too. The scan trace lists
       spare flops apart, and the sign-off equivalence passed with the
       spares present.
     - R16 structure, CI compact-flow and compact-equivalence, scan flush
   * - C-7
     - A spare flop joined in metal may land on a leaf of the wrong clock,
       gate or schedule group, has no reset and stays off scan, and the
       section did not say what metal alone cannot do.
     - medium
     - Section 13.7 states the leaf, reset and scan rules and what a metal
       change cannot do.
     - sign-off of the first metal change (not yet made)
   * - C-8
     - Hold repair runs on one set of constraints, so shift hold paths
       could be left.
     - medium
     - The func constraints time the hold of every scan input too, and the
       flow and sign-off time shift mode at SS, TT and FF (Section 13.8).
     - R15 shift timing, sign-off slack
   * - C-9
     - ``u_data_ram[0]`` stands 0.97 um inside the west core edge over half
       of it, which M4 pins beside it must pass.
     - medium
     - As in release 1.0. Section 13.4 states it; global route shows no
       overflow there.
     - R15 congestion map, sign-off routing
   * - C-10
     - The text put each macro at the side of its column nearer the
       control column, while the table and the layout put it at the side
       farther from it.
     - medium
     - Text corrected in Sections 7.2 and 13.3, and the link and
       statistics macros described as facing each other.
     - floorplan check (macro columns and pin faces)
   * - C-11
     - The spare distance was not defined (straight line or routed, over
       which points).
     - low
     - Section 13.7 defines it as the straight-line distance from every
       point of the core box, macros included, checked on a 0.25 um grid.
       The routed distance is not checked.
     - spare-cell report
   * - C-12
     - One tie cell drives 30 pins of a cluster.
     - low
     - No change: neither Liberty nor the constraints limit fanout, and the
       sign-off electrical check passes the tie nets.
     - sign-off electrical
   * - C-13
     - The tap rule was applied to the height under a macro, not to the
       length of a row segment.
     - low
     - Section 13.1 states the segment length beside a macro.
     - sign-off taps (early and full)
   * - C-14
     - Release 1.0's height under a macro (18.24 um, not 22.3 um) and
       column width (34.91 um, not 36.47 um) were wrong, and the west and
       east margin of 2.43 um had no reason.
     - low
     - Corrected in Sections 13.1 and 13.2.
     - none needed
   * - C-15
     - The derivative's views keep the cell name ``mlb``, which clashes in a
       library that holds both hard macros, and the integration team needs
       its pins, supply straps and insertion delay.
     - low
     - The name stays ``mlb``, because a chip takes one of the two. The
       integration notes give the derivative's outline, pins, straps,
       insertion delays and views, and say that a chip holding both must
       rename one.
     - hand-off read-back of the 1.2 views

3 Release 1.3 metal-only revision
=================================

The findings below came from the bench, the layout stage and the text of
the release 1.3 change (Section 14 of the MLB block specification). Each
has its fix, or the reason for none, and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M-1
     - The change says that ``PARAMS[15:8]`` reads 0 in releases 1.0 to
       1.2 because the register map says so of unused bits, but the
       register map said nothing of bits that a row does not list.
     - low
     - The interface reference, Section 5.2, now states that such bits
       read 0, which is what every release does.
     - axi (``PARAMS`` reads 0x40 under 1.1 and 0x140 under 1.3)
   * - M-2
     - In the new case, a copy whose first beat follows a dropped copy of
       1,000 bytes in 9 beats left 15 cycles after it entered the empty
       buffer, against the 10-cycle bound, because the intake was still
       padding the dropped copy. Section 5.2 did not exempt the case. The
       intake is the same in every release.
     - low
     - Section 5.2 now leaves a copy taken while the intake pads the copy
       before it out of the bound. The bench does not time such a first
       beat. No released case has that order, so no other run times fewer
       beats.
     - admission (case length_admission)
   * - M-3
     - The first mapping of the length-error term, one AO22 on the D net
       of ``admitting``, put a gate and a 38 um wire after the threshold
       compare and missed setup at SS by 28.6 ps in the layout stage.
     - high
     - The patch script ranks circuits by logic levels from a register
       before gate count, and now takes the compare's own output two
       levels earlier (Section 14.4). The layout stage stops on a negative
       slack through a spare cell.
     - layout stage, sign-off slack
   * - M-4
     - Cluster 4 gives up its only AO22 and AOI21.
     - low
     - No change: each cluster holds one of each by plan. The nearest
       free AO22 and AOI21 are 19.4 um away, and the spare-cell report
       still finds a free spare within 20 um of every point.
     - spare-cell report with the used spares
   * - M-5
     - The inverter that drove the old D pin of ``length_error_event`` is
       left with no load.
     - low
     - No change: a metal-only revision removes no cell. Its input net
       still has other loads, and the sign-off structure check passes it.
     - sign-off structure
   * - M-6
     - Uniform random values hit the decode of ``PARAMS`` (read word 1 of
       2^14) in too few lanes to show the change.
     - medium
     - The patch script weights the ones of each lane from 1 in 2 to 1
       in 64. The patch rests on the sign-off equivalence checks, which
       prove it, not on the random values.
     - sign-off equiv and rtl
   * - M-7
     - The new sweep of reads against ``core_rst_n`` found a core-side read
       taken on the fifth ``core_clk`` edge after assertion, where the
       verification plan allowed none from the fourth. The core's running
       state reaches ``axil_arready`` through a ``cfg_clk`` flop and the
       ready register, so at one ``cfg_clk`` phase the fifth edge still
       takes a read. Every release behaves the same. The read is answered
       SLVERR with data 0, and the interface reference sets no bound on
       when the slave stops taking core-side reads.
     - low
     - The bound was the plan's and one cycle too tight. The 1.3 bench
       allows the fifth edge, and the verification plan says so. The
       released benches keep their bound, which their sweeps never reach.
     - resets_alone (core-side read sweep)
   * - M-8
     - The reference model reloads the class credits only when no waiting
       class has credit, counting a class held back by its bucket as
       waiting. In one scratch scene of two classes with copies of mixed
       length, the design read ``OCCUPANCY`` 4, as Section 3.1 of the
       interface reference predicts, where the model expected 7.
     - medium
     - Not fixed in release 1.3: a model that follows the text changes the
       expected values of the released case buckets, and the change does
       not touch the scheduler. No committed case has that scene. It stands
       as a known weakness of the model.
     - none (scratch scene only)
   * - M-9
     - A second draw of mutants with another seed left three survivors in
       logic that the change leaves alone: a class compare in the
       scheduler that costs a few cycles of order no observable shows, and
       two faults of the core response flag in the configuration unit whose
       answers the interface reference allows either way.
     - low
     - The new cases write_strobes and scheduler and the read sweep killed
       five of the eight survivors of that draw. The three left are listed
       as a weakness of the bench. The default draw of the sign-off command
       scores 30 of 30 and 20 of 20.
     - sign-off mutants (second seed)

4 Release 1.4 speed grade
=========================

The findings below came from a review of the grade's plan (Section 15 of
the MLB block specification) against its limits, at resets, time loads
and mode changes, and against its loop, port, area and clock budgets.
Each has its fix and the test or run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-14
     - The sign-off testbench cannot override parameters, so a time step
       given as a parameter would leave the bench, coverage, mutants and
       the RTL check at the released 14,913,081 while the grade's netlist
       counts 13,421,773. The carry threshold is a second constant that
       must change with the step. Editing the released sources in place
       would move the netlists that releases 1.2 and 1.3 rebuild.
     - high
     - The grade's changes are patches applied after those of releases
       1.1 and 1.3, with a design description of their own. The grade's
       time unit holds the step of 0.8 ns and the carry threshold of
       3,355,443.
     - ``make fast-bench-1.3`` (the grade's bench fails on the release
       1.3 sources at the stamp check); ``make signoff`` rebuilds
       releases 1.0 to 1.3 to their recorded hashes
   * - DR-15
     - The release 1.3 cases read ``PARAMS`` with a full mask and expect
       0x00000140, so a grade with a new field fails them, and a rule
       that regenerates only step-dependent cases leaves them stale.
       Software that tells release 1.3 from 1.2 by ``PARAMS[15:8]`` would
       take a grade with revision 0 for release 1.2.
     - high
     - ``PARAMS[15:8]`` reads 1 on the grade and ``PARAMS[31:16]`` the
       core period in ps, 800. The model returns both, and every case
       that reads ``PARAMS`` is regenerated for the grade.
     - registers and admission runs (``PARAMS`` reads 0x03200140);
       ``make fast-case-diff``
   * - DR-16
     - After ``core_rst_n`` falls, ``tod_load_ready`` falls on the third
       ``tod_clk`` edge after the core's running state drops. The bench's
       allowance of 12 core cycles covers 11.8 cycles at 0.8889 ns but
       not the 13 cycles at 0.8 ns. With ``tod_clk`` at exactly four core
       periods, every ``tod_clk`` edge also falls at one phase of
       ``core_clk``, so the crossing would be tested at that phase alone.
     - medium
     - The bench derives every allowance that depends on the clock ratio
       from the run's periods, and runs ``tod_clk`` at 3.21 ns so that its
       phase drifts through every value.
     - resets_alone and resets_together on the grade; ``make
       fast-reset-12`` (the reset sweep fails with the released allowance)
   * - DR-17
     - The 1.0 core is 17,193.7 um2, and the 1.1 netlist with its macros
       already fills 51.9% of it. Spare cells and synthesis at 0.8 ns add
       more, so the floorplan check's 52% within half a point could fail
       on the first run.
     - medium
     - The chip fixes the outline, so the grade's starting utilization
       follows from its trial netlist with spare cells, at most 62%, and
       replaces 52% for this level alone. The floorplan check holds the
       grade to that figure.
     - trial run with density, overflow and hold-buffer share;
       ``make fast-floorplan-selftest``
   * - DR-18
     - A first draft held the neighbours to nine tenths of each released
       port budget (319.5 ps for ``mir_``, 360 ps for ``lb_`` outputs).
       The neighbours' clock-to-output, the wire between blocks and the
       spine skew do not shrink with the period.
     - medium
     - The grade keeps the released outside budgets (355, 400, 445, 980
       and 1,120 ps). Every port is registered at its pin, so the inside
       budgets of 331 to 421 ps on ``core_clk`` still hold a port register
       and a short wire.
     - port timing of the grade at SS in its sign-off run

The findings below came from the grade's trial, layout, bench and
mutant draws, after the rows above. Each has its fix, or the reason for
none, and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G-1
     - The pin placer orders the pins inside each region by the netlist,
       so the grade's first route put 1,310 of its 1,421 signal pins
       elsewhere than release 1.1 and the sign-off frozen check failed
       on pins and pin order.
     - high
     - The level places every signal pin from a file written from the
       routed layout of release 1.1 (``make release-1.1-pins``), and
       ``make signoff`` writes it again from the rebuilt release and
       compares.
     - sign-off frozen (R26); ``make fast-pins-selftest``
   * - G-2
     - The ``tod_load_ready`` allowance that the bench derives is 14
       cycles, not the 13 that DR-16 gives, because the bench's
       ``tod_clk`` of 3.21 ns makes three periods 30 ps longer than
       twelve core periods.
     - low
     - None needed: 13 holds for the chip's 3.2 ns, and the bench derives
       14 from its own periods. The verification plan, Section 14.1,
       gives both.
     - ``make fast-reset-12``
   * - G-3
     - The bench held every throughput window to a fixed 576 Gb/s, so at
       0.8 ns three cases would have passed with the intake at 90% of
       line rate.
     - medium
     - The grade's bench derives the line rate from the run's period,
       640.0 Gb/s at 0.8 ns.
     - sign-off bench (R26)
   * - G-4
     - M-8 answered: the reference model was wrong and the design follows
       the interface reference, Section 3.1. In the new case reload the
       design read ``OCCUPANCY`` 16 where the release 1.3 model expected
       25. The fix changes no word of the cases of releases 1.0 to 1.3,
       although M-8 expected it to change the case buckets.
     - medium
     - The grade's model reloads when no eligible class has credit. No
       design fault was found, so releases 1.0 to 1.3 have none to list.
       Their models and cases stay as released.
     - buckets (case reload); ``make fast-case-diff``
   * - G-5
     - M-9 answered: mutant 16 does show. With class 5 idle, class 4
       keeps its credit and class 0 gets no pick. Mutant 107 shows too:
       after ``cfg_rst_n`` abandons a statistics read, the next core-side
       read returns that entry. Mutant 98 changes only the answer to a
       read taken just before a core reset, which the interface
       reference, Section 6.2, allows either way.
     - low
     - New cases weights and abandoned_read in the grade's bench kill 16
       and 107. Mutant 98 stays a survivor, since no documented behaviour
       tells it apart.
     - buckets, resets_alone; sign-off mutants, second draw
   * - G-6
     - The second mutant draw on the grade's sources first left mutant 1
       alive, bit 15 of the rate lost in the restructured refill carry,
       because no case had a rate of 128 bytes a cycle below the burst.
       Mutant 25, the count of picks not yet charged wrapping past 3,
       cannot show, since a pick is charged three cycles later.
     - low
     - New case high_rates kills mutant 1. Mutant 25 stays a survivor.
     - sign-off mutants, second draw
   * - G-7
     - The grade's timing models ask up to 14.4 ps more hold at SS, and
       up to 5.5 ps more at FF, than the routed netlist needs on
       ``mir_tuser[30]`` to ``[32]``, past the hand-off check's 3 ps (on
       the released layout of run R27, 12.3 and 13.1 ps at SS and 4.5
       and 5.0 ps at FF on ``[31]`` and ``[32]``). The cause, found on
       the views of both releases in release 1.5's work: the router's
       timer, which writes the models, times the falling A2 to Y arc of
       the AO32x1 on the path from ``mir_tuser[31]`` to
       ``u_intake.head_user[31]`` at 22.2 ps at SS, where the netlist's
       timer gives 36.1 ps and the cell's Liberty 38.8 to 46.1 ps over
       its conditional arcs before the early derate. Release 1.5 has the
       same arc on that path, which both timers give 34.9 ps. Why the
       router's timer takes the grade's instance apart was not found.
     - low
     - Waived for this level alone, with its cause in the comparison
       script. The differences are pessimistic: the chip is asked for
       more hold than the block needs. Listed in the release notes.
       Release 1.5's models read back within 0.3 ps on these ports with
       no waiver (run R38). The first pass of release 1.6 (run R50) shows
       the same cause on ``mir_tuser[0]`` to ``[3]`` and ``[15]`` (10.5
       to 14.2 ps of hold at SS, the AO32x1 arc at 20.5 ps in the router's
       timer against 34.2 ps) and on ``axil_rready`` setup (4.39 ps), with
       no waiver for that level yet.
     - ``make handoff-1.4`` (arcs read back)
   * - G-8
     - On the 1.0 outline the control column is 52 um wide and its link
       and statistics macros stand 43 um apart at the north edge. With one
       spare cluster in each column and band, as in release 1.2, the
       corner above the link macro lay 23.9 um from the nearest spare, and
       a cluster beside that macro left the corner above the statistics
       macro 29.4 um away.
     - medium
     - The grade's settings give the control column two clusters in each
       band: one beside each macro where both cross the band, else one in
       the middle of each half. The grade has 30 clusters, and the
       largest distance is 18.40 um at placement. The rule of release 1.2
       is unchanged, and its placed layout rebuilds byte for byte.
     - spare-cell report and its self-test (CI and ``make signoff``)

5 Release 1.5 register-file clock gating
========================================

The findings below came from a review of the plan of the register-file
clock gating (Section 16 of the MLB block specification) in ordinary
operation, at resets and mode changes, and against its timing and power
budgets. Each has its fix and the test or run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-19
     - A first draft clocked a data slice only when the beat held bytes
       for it. The output stage sends a stored cell as it stands, and the
       bytes past a copy's length must read zero. With a snap length of
       40 the copy is 56 bytes, so slice 7 of its cell is not written,
       and if that cell last held a 64-byte copy, bytes 56 to 63 on the
       loopback stream carry payload of that earlier copy, possibly of
       another session.
     - high
     - Every data slice is written on every beat, zeros included, and
       its gate takes the beat's write enable.
     - case ``slice_ends``, which must fail on a copy of the sources with
       data writes gated per slice (``make lp-slice-ends``)
   * - DR-20
     - The released gate cell, an ICGx1, beside a macro pin drives about
       27 fF, which gives about 314 ps of slew and 151 ps of delay at SS
       in LVT, against the 80 ps clock-path slew limit.
     - high
     - The register-file gates are ICGx8DC in LVT (after L-1), with
       their model among the bench's cell models.
     - clock slew report and schedule report of the gated layout
   * - DR-21
     - If the tree builder balanced the gates with the flops, each macro
       pin would land one gate delay (about 50 ps) late, outside the
       15 ps tolerance of the 0 ps groups and about 90 ps from the data
       reads' -40 ps. The first draft also budgeted the enables against
       -80 ps, an early schedule, where the release uses -40 ps.
     - medium
     - Each gate is hung as the release flow hangs each pin, at the pin's
       target less the gate's delay, and the flow's pin check looks
       through the gate. Section 16.3 gives the released offsets.
     - schedule report, every group within 15 ps of its plan
   * - DR-22
     - Release 1.4's 89.44 mW is the average over the whole workload
       run, which also holds resets, statistics clears, configuration, a
       drain and register reads. The gated design draws far less in those
       cycles, so a goal of 89.4 mW would be met by the run's head and
       tail alone, while inside the line-rate window the gates' own power
       would make the design slightly worse.
     - medium
     - Every power figure is taken in a stated window on both netlists,
       the line-rate figure in the bench's steady window, and held to
       release 1.4's in that window plus the gates' own power. These are
       targets of the change, held by the project's power report.
     - ``signoff run --only power`` at line rate, idle and quarter load
       on releases 1.4 and 1.5, each with its window
   * - DR-23
     - A first draft treated the data read enable as late and gave its
       gate a superset (a class or the skid has a beat). Each data
       macro's read enable is a register set one cycle ahead. At quarter
       load the superset is high about three cycles in four, so the eight
       data read clocks would draw about 20 mW instead of about 6.7 mW.
     - medium
     - Each data read gate takes its macro's registered read enable
       exactly. Only the link read, in the next-head loop, takes a
       superset.
     - enable proof (equal enables); quarter-load power, macro part,
       against the estimate

The findings below came from the layout runs of release 1.5. Each has its
fix and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L-1
     - The plan's ICGx5 gave 69 to 76 ps of slew at the macro pins at SS,
       above the clock-tree stage's guard of 72 ps for a tap, so the stage
       could keep no tap on the late leaf nets for some pins. The write
       clock of data slice 5 landed 34.5 ps early at the tree and 19.9 ps
       early after the trim on extracted wires, outside the 15 ps
       tolerance of its group.
     - medium
     - The gate is an ICGx8DC in LVT: 43.7 ps of slew and 37.5 ps of delay
       into 27 fF at SS, for a setup of 91.6 ps instead of 54 ps, which the
       enable budgets of Section 16.3 hold.
     - run R31 (ICGx5) against run R32 (ICGx8DC): every pin within 6.6 ps
       of its target at the tree
   * - L-2
     - The clock-tree stage removed a second ``cfg_clk`` chain buffer when
       the tree was 11.4 ps late, and left it 29.1 ps early with no step
       to delay it again. The scan chains, which mix flops of both clocks
       in shift, and the input ports took 958 more hold buffers than
       release 1.4 (6.31% of the cell area), and the line-rate power rose
       0.67 mW.
     - medium
     - After the removals the stage adds root buffers while ``cfg_clk`` is
       10 ps early or more. Releases 1.0 to 1.4 rebuild to their recorded
       hashes, since no removal overshot in their trees.
     - run R34: ``cfg_clk`` 5.0 ps early, hold buffers 5.87%
   * - L-3
     - A write data pin of data slice 4 on M4 beside a VSS strap kept a
       short after the reroute stage had rerouted its net alone.
     - medium
     - Where a fault is left, the stage reroutes the nets of every pin
       within 1, 2 and then 4 um of it with the faulty net.
     - run R34: cleared at 1 um with 15 nets
   * - L-4
     - With both fixes, R34 still missed the line-rate target by 0.158 mW.
       The intake's head-register branch arrived 12.8 ps later at FF than
       in release 1.4, with the same cells and depth, and the 512 paths
       from ``mir_tdata`` into those registers took 634 hold buffers
       instead of 225.
     - medium
     - No fix of the flow was found that keeps releases 1.0 to 1.4 as
       built. The layout of R35, with the bucket level gates, came out
       with 4.61% hold buffers and meets the target by 1.048 mW, and that
       of R38 by 1.054 mW. The margin rests partly on that placement.
     - power report of runs R34, R35 and R38
   * - L-5
     - Synthesis gave the bucket levels no gate when they were held under
       an enable, because the enable carries ``core_rst``, whose path from
       ``core_rst_n`` lies under the reset's ``set_max_delay``, and it
       keeps a multiplexer for an enable on such a path. The hold then sat
       in the bucket loop.
     - medium
     - Each bucket's level gate is instantiated, as the admission's counter
       gates are, with the rate in place of the cap test so that the
       enable settles early (Section 16.4).
     - bucket level proof; placed enable slack +185.9 ps or more
   * - L-6
     - On the layout of R35 the read clock of data slice 7 stayed 17.4 ps
       late after the trim with the largest LVT tap, and its group missed
       the 15 ps tolerance at SS. At the tree no tree net near that pin
       let it land earlier than 25.0 ps late.
     - medium
     - The trim gives a tap still more than 10 ps late at the end of its
       size ladder the SLVT twin of its buffer. Releases 1.0 to 1.4 end
       the ladder within 8.5 ps and keep their taps.
     - run R38: 13.6 ps at SS; run R37: releases 1.0, 1.2 and 1.4 at
       their recorded hashes

6 Release 1.6 deep-buffer derivative
====================================

The findings below came from a review of the plan of the deep-buffer
derivative (Section 17 of the MLB block specification) in ordinary
operation, at limits, stalls and mode changes, and against its timing,
power and IR budgets. The area, outline, gate count, link entry width,
first-beat budget, next-head loop margin, admission at 248 cells and the
idle and quarter-load limits were recomputed and found sound. Each
finding has its fix and the test or run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-24
     - Class 2 holds cells 126, 127 and 128 in a row. In cycle t the
       reader looks up cell 127 with the link select at 0. In t + 1 the
       entry gives 128, but no lookup is issued, because cell 128 is not
       yet written or the skid has no space, and address 128 stays on the
       lines. A select that followed the address would turn to the high
       macro while neither macro reads, and in t + 2 the loop would take
       the high macro's output of an earlier read (cell 255, or X after a
       collision). The reader jumps there, cell 128 is never read, the
       queue loses its framing and the occupancy drifts.
     - high
     - ``link_select`` and each slice's ``data_select`` are registers of
       cell bit 7 that load only in a cycle in which their read is
       issued. The assertions ``link_select_with_lookup`` and
       ``data_select_with_read`` (one per slice, in ``g_data_select``)
       hold that they change only then (Section 17.3).
     - Case deep_stalls stalls the reader at crossings low to high and
       high to low, with paced grants and with a reader caught up with a
       copy still being written. In ``make deep-select-stalls`` a copy
       whose link select follows the address fails deep_stalls and fires
       ``link_select_with_lookup``. In ``make deep-link-covers`` case
       deep_collisions reached ``link_high_read_low_write`` once and
       ``link_low_read_high_write`` twice. ``make deep-select-mutants``
       caught all eight hand-placed mutants in the selects.
   * - DR-25
     - With a shallow buffer the eight high data macros never open their
       gates and draw 0.129 mW each, so the level's IR check would pass
       on figures far below the required 3 mW. A ``power.macro_mw`` in
       the level's configuration would pass on to the power-target
       configurations, which differ from it only in workload and window,
       and put idle far above its 18.298 mW limit.
     - medium
     - The level's sign-off configuration sets ``power.macro_mw`` to
       3.0 mW for the 128x64 register file and 1.5 mW for the 64x64 one,
       added to every instance, and the three power-target configurations
       leave the key out. Both figures are recorded (Section 17.7).
     - The level's sign-off IR check with ``power.macro_mw``, each
       instance's charged power in the power report, and the power runs
       at line rate, idle and quarter load without the key, on the final
       layout. None of these runs has been made yet. The router's
       estimate on the trial (run R46), with every macro charged its
       required power, gave 1.35% on VDD and 1.69% on VSS.
   * - DR-26
     - The allowance took release 1.5's measured 91.022 mW and added the
       second link read, nine macros' leakage and 18 gates. It left out
       the 128 more free-bitmap flops clocked every cycle, the read
       selects, the second write-data load and the longer clock trees,
       together 1 to 2 mW, and kept no margin for a new placement, which
       moved release 1.5's figure by 1.2 mW between runs R34 and R38.
     - medium
     - The allowance starts from release 1.5's limit of 92.076 mW, which
       keeps its 1.054 mW margin, and adds every term of the depth, each
       derived from the Liberty and the RTL and listed with its source,
       6.563 mW before the trial and 6.128 mW with the terms that rest on
       cell kinds, loads and wires derived again from the trial netlist and
       its global route (runs R45 and R46, Section 17.6).
     - The line-rate power run of the derivative against the listed
       allowance, with each port's enable duty in the window, on the
       final layout. This run has not been made yet. The allowance from
       the trial is 98.204 mW.
   * - DR-27
     - The data read gates hang at -40 ps less the gate's delay. In
       release 1.5 the read clock of slice 7 could land no earlier than
       25.0 ps late at the tree and reached 13.6 ps from its plan only
       with the SLVT tap, the last size of the trim (L-6). The outer data
       macros of slices 0 and 7 stand about 25 um farther from the middle
       of the strip, where the early nets run, so no size is left and the
       group misses its 15 ps tolerance at SS.
     - medium
     - The schedule was derived again from the trial. The data reads of
       slices 0 and 7 form the group ``data_rclk_end`` at -20 ps, which
       keeps at least 33.5 ps of read address hold at FF, and slices 1 to
       6 stay in ``data_rclk`` at -40 ps with 38.9 ps. With ideal clocks
       every read data path, select included, had at least 366 ps of
       setup slack at SS (run R45, Section 17.5).
     - Run R46, the trial's clock trees and its schedule report. Every
       group came within 15 ps of its plan, ``data_rclk_end`` within
       -4.2 to +3.8 ps and ``data_rclk`` within -6.1 to +3.1 ps.
