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
