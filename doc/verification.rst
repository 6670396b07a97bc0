.. ===========================================================================
.. verification.rst    MLB testbench runs and checks
.. ===========================================================================

======================
MLB verification plan
======================

1 Design
========

The self-checking testbench ``mlb_tb`` is written from the MLB interface and
register reference and the MLB block specification. It instantiates the
block once as ``dut`` with its default parameters and reaches it only
through its ports. Every run replays one or more directed cases written by
the reference model (``model/make_cases.py``) into ``tests/cases/``, checks
every beat, register read and handshake against the expected results and
the port rules, and ends with a line ``BENCH PASS`` or ``BENCH FAIL``.

The testbench is made of the parts below.

=========================== ===================================================================
Part                        Function
=========================== ===================================================================
clock and reset generator   ``core_clk`` from ``+period_ns``, ``cfg_clk`` at half its rate,
                            ``tod_clk``, the three active-low resets
sequencer                   replays the stimulus records of each case in order
intake driver               sends copies on ``mir_``, holds each beat until it is taken
loopback monitor            matches each copy on ``lb_`` to the expected copies of its class
port scheduler model        answers each ``lb_slot_req`` with one grant and times the beats
                            (``tb/mlb_tb_port_scheduler.sv``)
AXI4-Lite master            one read and one write at a time, with a time-out
time load driver            transfers on ``tod_load_`` in the ``tod_clk`` domain
statistics sweep            reads the statistics of sessions 0 to 63 in the background
port checks                 known control outputs, and ports that refuse during a reset
=========================== ===================================================================

``core_clk`` takes the period given by ``+period_ns``, rounded to 1 ps.
``cfg_clk`` toggles on every rising edge of ``core_clk`` in the same
process, so their rising edges are aligned. ``tod_clk`` runs at 3.2 ns with
its first rising edge at 1.237 ns, so its edges drift against the other two.
A run without ``+period_ns`` fails.

Outputs of the block are sampled at the rising edge of their clock, and
the testbench changes the block's inputs 0.1 ns after that edge. This keeps
both simulators free of races, because Verilator lets clocked logic see a
nonblocking write that a task makes at the same edge.

A failed check prints a line starting with ``FAIL`` with the time, the case
and what was expected. The run then ends 50 ``core_clk`` cycles later, calls
``$error`` and prints ``BENCH FAIL`` as its last line. Every run has a
watchdog of twice the cycles that its case files need by a simple count,
and every wait for the block has its own time-out, listed below.

=============================== ==========================================
Wait                            Time-out
=============================== ==========================================
a beat on ``mir_``              20,000 ``core_clk`` cycles
an AXI4-Lite response           2,000 ``cfg_clk`` cycles
a time load                     1,000 ``tod_clk`` cycles
a drain                         20,000 ``core_clk`` cycles with no copy
                                leaving
=============================== ==========================================

2 Runs
======

There are twelve runs, each named by its plusargs. The signoff tool adds
``+period_ns`` to each. The runs and the cases that they replay are listed
below. Cases run one after the other, and every case file starts with a
pulse of all three resets.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Plusargs
     - Cases
     - What the run does
   * - ``+test=workload``
     - workload
     - 6,000 single-beat copies back to back in 12 sessions, alternating
       classes, grant latency 1. Prints both throughput figures.
   * - ``+test=workload_latency3``
     - workload_grant2, workload_grant3
     - The same traffic at grant latencies of 2 and 3, held to 576 Gb/s
       each way.
   * - ``+test=mixed``
     - mixed
     - 900 copies of 1 to 4,000 bytes in 16 sessions with snap lengths
       around the beat edges, random classes and gaps, grant latency 1, 2
       and 3, then the largest copy twice.
   * - ``+test=admission``
     - admission
     - Buckets parked and grants stopped, the buffer filled past the class
       thresholds, thresholds of 121 to 127, drops per class.
   * - ``+test=length_errors``
     - length_errors, length_sessions (release 1.1)
     - ``mir_tlast`` early and late against the original length, each
       followed by copies of the same class, with and without gaps. In
       release 1.1 also length errors on a disabled session, on dropped
       and admitted copies of enabled sessions, and back to back with the
       next copy's session (Section 11).
   * - ``+test=grants``
     - grants
     - Phases at each grant latency, front-panel demand with a reserved
       rate, grants owed across a core reset and requests made before they
       return.
   * - ``+test=statistics``
     - stats_gaps, stats_sweep, long_session
     - Updates of one session at gaps of 1 to 4 cycles, then 2,000 copies
       at line rate with the statistics sweep running, then 66,000
       single-beat copies of session 0 at line rate.
   * - ``+test=buckets``
     - buckets
     - Weights, token buckets, the reserved rate under front-panel demand,
       the round-robin order of classes 1 and 3 under that rate, and a
       class limited to one copy in 1,024 cycles.
   * - ``+test=registers``
     - axi, disabled
     - Reset values, every writable register, unmapped and read-only
       addresses, writes with address bits 10 to 15 set, wide registers,
       disabled sessions and snap length 0.
   * - ``+test=time_load``
     - time
     - Time loads, wrap of the low word, stamps after a load, and
       single-beat copies back to back before and after a load.
   * - ``+test=resets_alone``
     - reset_core, reset_cfg, reset_tod, reset_core_pending, crossings
     - Each reset alone at its minimum length in mid-traffic, a core
       reset with a time load and statistics reads pending, then each reset
       in every cycle of a crossing (Section 3.7).
   * - ``+test=resets_together``
     - reset_all
     - All three resets together in mid-traffic, then traffic and a time
       load.

``+case=NAME[,NAME]`` replays named cases instead, and ``+trace`` prints
each record, each copy taken on ``mir_`` and each copy that leaves.

Random idle gaps are added only in the cases mixed and length_errors,
whose expected results do not depend on intake timing. A copy then gets 1
to 3 idle cycles before it with a chance of 1 in 4, and each later beat 1
or 2 idle cycles before it with a chance of 1 in 8.

3 Checks
========

3.1 Loopback copies
-------------------

Every beat on ``lb_`` is checked. The class in ``lb_tuser`` selects the
queue of expected copies of that class, and the first beat of a copy must
match the head of that queue, so copies of one class leave in the listed
order while classes interleave only between copies. Each beat is checked as
follows.

=============== ================================================================
Item            Expected value
=============== ================================================================
bytes 0 to 7    a time inside the window of Section 3.2
bytes 8 to 15   original length, session, source port and sequence number
byte 16 + i     input byte i of the copy, or 0 past the bytes that were sent
bytes past L    0
``lb_tkeep``    ones for bytes below L
``lb_tlast``    on beat ceil(L / 64) only
``lb_tuser``    class and session of the expected copy, on every beat
=============== ================================================================

A copy that leaves with no copy of its class expected, or before its first
beat was taken on ``mir_``, fails. At the end of each case every expected
copy must have left.

3.2 Time
--------

The testbench keeps a list of time bases, each a value and the range of
cycles in which the block starts counting from it. A core reset adds the
value 0 up to 100 cycles after its release. A time load adds its value up
to 2,250 cycles (2,000 ns) after the transfer. The block's time then advances by
14,913,081 / 2^24 ns each ``core_clk`` cycle. A base stays a candidate
until a later one has certainly taken over. Where a core reset comes within
64 cycles of a time load, or ``tod_rst_n`` during one, both outcomes stay
candidates, because the interface reference lets the load either take
effect or be lost.

The stamp time of a copy must fit a candidate base for a sample between
the cycle in which its first beat was taken and the cycle in which it
leaves. It can be sampled late, because the first beat waits in the intake
skid while an earlier copy is padded. Within one class, and while only one
base is in force, stamp times never fall.

The stamp is sampled when the first beat leaves the intake's input
register. Single-beat copies of one cell (L of 64 bytes or less) that are
taken on ``mir_`` in consecutive cycles cause no padding, so they leave
that register in consecutive cycles and their stamps are the time in
consecutive cycles. The testbench matches such copies by the cycle in
which each was taken, whatever order their classes leave in, and checks
two rules. Two copies in a row must differ by 0 or 1 ns, except while more
than one base is a candidate. Three copies in a row must never carry the
same time, because the time rises by 0.888889 ns each cycle. A load
restarts the fraction at zero, so this holds across a load too.

A TIME check (op 10) reads the low and then the high word. The value must
be at least the load value plus the time elapsed since the transfer less
2,000 ns, and at most the load value plus the time elapsed by the answer.
For a read within 2,000 ns of the load this is the window [value,
value + 2,000 ns].

3.3 Slot requests and grants
----------------------------

The port scheduler model answers each cycle of ``lb_slot_req`` with one
``lb_slot_grant`` after the grant latency of the case (1 to 3 cycles, at
most one grant a cycle). While grants are stopped it owes them and sends
them one a cycle once they are on again. It has no reset, so grants owed
across a core reset still arrive.

The block can only match grants to its requests by count, so the model
does the same. A grant is expected to give a beat while the block has
requests outstanding since its last core reset, and is stray otherwise.
Every beat must follow an expected grant by 1 to 4 cycles, and every
expected grant must be followed by a beat within 4 cycles.

3.4 Register accesses
---------------------

A read record (op 4) compares the data under its mask and the response. A
write record (op 2) checks the write response against the register map of
the interface reference (OKAY for a writable register, SLVERR for a
read-only one, DECERR for an unmapped address), using ``SESSIONS`` from
``PARAMS``. A response before the address (and data) has been taken fails.

After every reset record, a write to ``ID`` (SLVERR expected) and a read of
``ID`` are presented in the first ``cfg_clk`` cycle after the reset ends.
Each is left out where the case's next record uses that channel itself, so
that its own access comes in that first cycle. At power-on the write to
``ID`` and a read of ``PARAMS`` come in that cycle, and the read of ``ID``
follows. Every case file begins with a pulse of all three resets and a read of
``OCCUPANCY`` in the first cycle after it.

3.5 Statistics sweep
--------------------

While a case has the sweep on, the low and high words of sessions 0 to 63
are read in turn, both words under one lock. Between core resets each
packet count and byte count must never fall, modulo its width. Each value
must also lie between the copies of the session that had left ``lb_`` when
the low word was requested and the admitted copies taken on ``mir_`` by its
answer. A read that a core reset cuts off may be answered SLVERR, and then
only with data 0.

3.6 Resets
----------

Each reset is asserted between clock edges and held for its length in
cycles of its own clock, never below the minimum of the interface
reference, Section 6.3 (16, 8 and 8 cycles). All three together are held
for the given number of ``core_clk`` cycles, each again never below its
own minimum. At power-on all three are low from time zero and released as
such a pulse of 29 cycles. Each reset has a process of its own that serves
the pulses. The checks around resets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Reset
     - Check
   * - any, from its release on
     - ``mir_tready``, ``lb_tvalid``, ``lb_slot_req``, ``scan_out``, the
       AXI4-Lite ready and valid outputs and ``tod_load_ready`` are never
       unknown
   * - ``core_rst_n``
     - ``mir_tready``, ``lb_tvalid`` and ``lb_slot_req`` are low from the
       second edge after assertion until 64 cycles after release. No
       core-side read is taken from the fourth cycle after assertion, and
       no time load from the twelfth, until 64 cycles after release. The
       release 1.3 bench allows a read up to the fifth cycle (Section 13).
   * - ``cfg_rst_n``
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low from
       the second edge after assertion
   * - ``tod_rst_n``
     - ``tod_load_ready`` is low from the second edge after assertion
   * - ``core_rst_n``, on ``lb_``
     - a copy cut off is dropped, expected copies listed before the reset
       marker that have not left are forgiven, and the next beat must be a
       first beat

A copy record directly before a core reset record is cut by the reset,
which is asserted once the copy's first beat has been taken. The intake
driver then abandons the rest of the copy. After a ``cfg_rst_n`` or
``tod_rst_n`` pulse, expected copies before the marker that have not left
may still leave, and are forgiven at the next drain.

3.7 Resets in each cycle of a crossing
--------------------------------------

The step ``crossings`` at the end of ``resets_alone`` needs no case file.
It first pulses ``cfg_rst_n`` 0 to 15 ``cfg_clk`` cycles into a statistics
read and reads the same entry again in the first cycle after the reset,
which must return the counts of the copies that left. It then pulses
``tod_rst_n`` and, in a second sweep, ``core_rst_n`` 0 to 31 ``core_clk``
cycles after a time load is taken. Each pulse is followed by a new load in
the first cycle that the port allows and by a TIME check against it.

4 Figures
=========

The figures below are printed before the verdict. A run fails when one of
them misses its limit.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - Line
     - Meaning
     - Limit
   * - ``FIGURE intake_gbps N``
     - beats taken on ``mir_`` times 512 bits over a window of 4,000
       cycles, divided by 4,000 times the run's period (workload run only)
     - at least 576.0
   * - ``FIGURE loopback_gbps N``
     - beats sent on ``lb_`` over the same window (workload run only)
     - at least 576.0
   * - ``FIGURE first_beat_latency_cycles N``
     - worst cycles from a first beat taken on ``mir_`` into an empty buffer
       to that copy's first beat on ``lb_``, in every run that has such a
       copy
     - at most 10
   * - ``FIGURE grant_to_beat_cycles N``
     - worst cycles from a grant to its beat, in every run
     - at most 4

The window opens once a beat has been taken on ``mir_`` in each of 200
cycles in a row, and both counts cover the same 4,000 cycles. The figures
are rounded to one decimal before they are compared with 576, because the
period of 0.8889 ns is itself rounded from 1 / 1.125 GHz. The cases
workload_grant2 and workload_grant3 are held to the same limits without
printing the figures. In stats_sweep the window is 1,600 cycles, the intake
must stay at 576 Gb/s and the loopback may lose one beat in 65 (25 beats),
the loss that the interface reference, Section 5.2, states for a
continuous sweep. A run in which no grant was followed by a beat fails.

A first beat counts for the latency figure when every copy taken before it
has left ``lb_``, grants are on, ``lb_fp_demand`` is low, the class's token
bucket is off, and no port record or reset comes before it leaves.

5 Case files
============

5.1 Format
----------

Each case NAME has ``NAME.stim.hex`` and ``NAME.expect.hex`` in
``tests/cases/``, read with ``$readmemh`` from the project root into
128-bit words, one word of 32 hex digits a line. A first line
``// generated by model/make_cases.py`` is allowed. Each file ends with a
record of op 0. A missing file, or one without its end record, fails the
run. Bits 127:124 hold the op of every record. The stimulus records are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Op
     - Record
     - Fields
   * - 0
     - end of case
     -
   * - 1
     - copy
     - [123:108] idle cycles on ``mir_`` before the first beat, [107:102]
       session, [101:94] source port, [93:91] class, [90:75] original length
       in bytes, [74:67] beats sent, the last with ``mir_tlast`` (0 means
       E = max(1, ceil(original / 64))), [66:35] copy id
   * - 2
     - register write
     - [123:108] byte address, [107:76] data, all strobes on
   * - 3
     - idle
     - [123:92] ``core_clk`` cycles
   * - 4
     - register read
     - [123:108] address, [107:76] expected data, [75:44] mask of compared
       bits, [43:42] expected response
   * - 5
     - port scheduler
     - [123:122] grant latency 1 to 3, [121] grants on, [120]
       ``lb_fp_demand``
   * - 6
     - drain
     - wait until every expected copy so far has left, then 32 idle cycles
   * - 7
     - reset pulse
     - [123:122] 0 ``core_rst_n``, 1 ``cfg_rst_n``, 2 ``tod_rst_n``, 3 all
       three, [121:106] length in cycles (Section 3.6)
   * - 8
     - time load
     - [123:60] time in ns, sent on ``tod_load_``
   * - 9
     - statistics sweep
     - [123] on
   * - 10
     - TIME check
     - against the last time load (Section 3.2)
   * - 11
     - repeat
     - [123:92] count N. N copy records, each the copy record before it
       with the next copy id

Input byte i of a copy (i counted from 0 over the whole copy) is
(copy id x 31 + i) mod 256. ``mir_tkeep`` is all ones except on the last
beat sent when that beat is beat E, where it covers the bytes left of the
original length. Bytes sent with ``mir_tkeep`` low are 0xEE. ``mir_tuser``
carries the copy's fields on the first beat and their complement on later
beats, which the block must ignore. While ``mir_tvalid`` is low, data, keep,
last and user are unknown.

The expected records are listed below, in the order in which each class
must leave.

=== ============== ============================================================
Op  Record         Fields
=== ============== ============================================================
0   end
1   output copy    [123:121] class, [120:115] session, [114:102] copy length L,
                   [101:70] copy id, [69:38] sequence number, [37:22] original
                   length, [21:14] source port
2   reset marker   in the same position as the matching op 7
3   repeat         [123:92] count N. N output copies, each the copy before it
                   with the next copy id and sequence number
=== ============== ============================================================

The reference model writes every run of two or more output copies that
differ only by consecutive copy ids and sequence numbers as one repeat
record. The testbench expands both kinds of repeat record as it reads a
case, to at most 131,072 records of each file.

5.2 Replay
----------

Records are replayed in order and each completes before the next starts. A
copy completes when its last beat is taken, a register access when it is
answered, an idle record after its cycles, a time load when it is taken and
a reset when the last of its resets is released. Every record waits first
for the copy before it to be taken, except a port record, a reset record
and a sweep record, which act at once. A port record also takes one cycle.
The reference model replays cases with the same rules, with the block's
and the testbench's latencies taken from several timing profiles, and
refuses a case whose expected results differ between them.

6 Review findings
=================

The findings of the MLB design review that name a run of the testbench are
covered as listed below. DR-9 is covered by trial synthesis and DR-10 by the
routed power and IR check, for which the workload run gives the activity.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Finding
     - Run
     - How
   * - DR-1
     - statistics
     - Session 5 is counted at gaps of 1 to 4 cycles among other sessions,
       with the macro model that returns X for a read that meets a write,
       and every count is read back against the model.
   * - DR-2
     - workload, mixed
     - Single-beat copies of alternating classes at line rate and copies of
       one class at gaps of 0 to 3 and 7 cycles. A phantom copy fails as a
       copy that no class expects.
   * - DR-3
     - length_errors, admission
     - ``mir_tlast`` one beat early and late with copies of the same class
       after them, ``OCCUPANCY`` 0 after the drain, and thresholds of 121 to
       127 with grants stopped, holding at 120 cells.
   * - DR-4
     - grants, resets_alone
     - The port scheduler model is not reset. Grants owed across a core
       reset find no beat, and each beat needs a grant.
   * - DR-5
     - statistics
     - The sweep runs during 2,000 copies at line rate. Each read lies
       between the copies that left and those taken, the loss stays within
       one beat in 65, and the final counts match the model.
   * - DR-6
     - workload, workload_latency3
     - 576 Gb/s each way at grant latencies of 1, 2 and 3, and a first-beat
       latency of at most 10 cycles.
   * - DR-7
     - resets_alone
     - Configuration registers read back at their reset values after
       ``cfg_rst_n`` alone, from a four-state and a random start state.
   * - DR-8
     - resets_alone, resets_together
     - A core reset in mid-traffic with a sweep and a time load pending,
       ports refusing until the clear is done, and reads in the first cycle
       after each reset.
   * - R2-1
     - resets_alone, resets_together
     - A copy cut on ``mir_`` by a core reset, and the next copies framed
       from a first beat.
   * - R2-2
     - resets_alone
     - Statistics reads cut by a core reset are answered, SLVERR with data 0.
   * - R2-4
     - registers
     - High words read after their low word and alone.
   * - R3-3
     - resets_alone
     - ``cfg_rst_n`` in each cycle of a statistics read (Section 3.7).
   * - R3-5
     - resets_alone
     - ``tod_rst_n`` in each cycle of a time load (Section 3.7).
   * - R3-6
     - grants
     - Stray grants after a core reset, counted by the model.
   * - R3-8
     - every run
     - The first-beat latency counts only the copies of Section 4.

7 Mutation check
================

The signoff tool's mutation check found the four faults below undetected
by the runs. Each now fails the run listed, with the first failure shown.
Each was seen to fail by building the testbench in Verilator against a copy
of the RTL with that one fault.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Fault
     - Run
     - Check and first failure
   * - The core applies a time load again in every cycle while the
       synchronized load request stays high, so the time stands still for
       several cycles after a load.
     - time_load
     - Stamps of copies back to back after a load (Section 3.2).
       ``copies taken on mir_ in cycles 7163 to 7165 all carry the stamp
       time 2000000000000 ns, so the time stood still``
   * - Class 3 is missing from the classes after the last pick, so after a
       pick of class 0, 1 or 2 the round robin wraps to the lowest class
       with credit.
     - buckets
     - Class 1 at weight 16 and class 3 at weight 4, paced to one beat in
       257 cycles after a core reset. Class 3 must take every other pick
       until its credit is spent, and the packet count of session 35 is
       read while class 1 finishes the round. ``read of 0518 gave 00000001
       response 0, expected 00000004``
   * - Write address bit 12 is lost, so a write to an unmapped address with
       that bit set changes the register at the address with the bit clear.
     - registers
     - Writes of all ones to seven writable registers with each of address
       bits 10 to 15 set, then each register read back unchanged and each
       unmapped address read with DECERR. ``write of ffffffff to 1024
       answered 0, expected 3``
   * - Bit 16 is lost at one stage of the intake's select of the
       session's sequence number, which shows only after 65,536 copies of
       a session that enters the select before that stage.
     - statistics
     - 66,000 single-beat copies of session 0 at line rate, written with a
       repeat record. Seen to fail with the bit lost at the stage of
       session 37 and at the output of the select. ``copy 01310000 (class
       6 session 0 ...) expected next in class 6, got session 0 original
       48 port 90 sequence 0``

The rule on two copies in a row was also seen to fail, in the workload run
with 2 ns added to the stamps of the copies taken from cycle 3,000 on. The
statistics run now takes 2.6 s in Verilator, and all twelve runs take
6.4 s of simulation in the sign-off command's bench check.

8 Running
=========

The testbench runs in Verilator and in the four-state simulator, from the
project root. Its own sources are ``tb/mlb_tb.sv`` and
``tb/mlb_tb_port_scheduler.sv``. The project's runs add the RTL, the macro
models in ``tb/macros/`` and the clock-gate model in ``tb/cells/``, while
the signoff tool brings its own cell model. The Verilator build is:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module mlb_tb \
       --Mdir build/tb/verilator -o mlb_tb \
       tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_128x64.sv \
       tb/macros/fakeregfile_64x64.sv <RTL files of design.json> \
       tb/mlb_tb_port_scheduler.sv tb/mlb_tb.sv
   build/tb/verilator/mlb_tb +test=workload +period_ns=0.8889

The four-state simulator's command lines, including the runs from a random
start state of the block, are kept in ``tools/`` and run by ``make bench-four-state``; ``make bench`` runs the Verilator build.

The bench uses no ``fork`` with ``join``. The signoff tool's build splits
Verilator's C++ functions (``--output-split-cfuncs``), and Verilator 5.046
then emits code for a ``fork`` and ``join`` inside a large task that does
not compile. A comment line must not begin with the word Verilator, which
Verilator reads as a directive.

9 Results
=========

The twelve runs were made in Verilator (``make bench``) and in the
four-state simulator (``make bench-four-state``) on the RTL of commit
6446fda, with every run passing in both. The reset runs also passed from
three random start states of the block. The results are listed below.

================== ====== ===================== ==================================
Run                Result First-beat latency    Other figures
================== ====== ===================== ==================================
workload           pass   8                     576.0 Gb/s in and out
workload_latency3  pass   10                    9,600 beats in and out
mixed              pass   10                    495 first beats timed
admission          pass   no copy timed         256 beats out
length_errors      pass   8
grants             pass   10                    7 stray grants
statistics         pass   8                     68,138 beats out
buckets            pass   8
registers          pass   8
time_load          pass   8                     337 stamp steps checked
resets_alone       pass   8                     1 copy cut on ``mir_``
resets_together    pass   8                     1 copy cut on ``mir_``
================== ====== ===================== ==================================

The grant-to-beat figure is 2 cycles in every run. The signoff tool's
bench check passed all 17 of its items with 6.4 s of simulation, and its
mutation check caught 30 of 30 mutants and 20 of 20 in control logic.

The first run of the bench, on commit ac22f09, failed the run buckets. The
block lost a cycle of reserved-rate gain at every take from a full bucket
and let a small class burst pass up to five copies before its charge, and
the case read a count 20 cycles from a copy. The block and the case were
mended in commit cfed162.

The bench was seen to fail on bad inputs: a missing case file, a case cut
before its end record, a changed sequence number, an expected copy left
out, and faults forced onto the block's ports (a data bit, ``lb_tlast``,
``lb_tkeep``, a class bit, the stamp time, a lost grant, an extra request,
outputs delayed by 3 cycles, ``mir_tready`` high in reset or unknown,
``tod_load_ready`` high in reset, a read data bit, and ``axil_arready``
hidden for three cycles).

10 Scan flush and four-state reset runs
=======================================

10.1 Scan flush
---------------

The scan flush runs the netlist given by ``SCAN_NETLIST`` (the placed
netlist by default) in the four-state simulator from X, with cell models
written from the typical Liberty of each Vt, the testbench's own clock gate
model and the register file models. ``scripts/scan_chains.py`` first traces
each chain back from ``scan_out[k]`` to ``scan_in[k]`` through the netlist,
counts its flops and inverting cells, and fails on a chain that passes
through any other cell, a scan flop on no chain or twice on one, and an
``SE`` pin of a flop or clock gate that is not driven from ``scan_en``. The
testbench ``mlb_scan_tb`` then holds ``scan_en`` high, runs all three clocks
at 5.0 ns, releases the resets and shifts four segments into every chain,
each 16 bits longer than the longest chain: alternating bits, a walking one,
a walking zero and a pseudo-random sequence, placed differently in each
chain. Every bit must appear on ``scan_out[k]`` after exactly the chain's
length, inverted when the chain holds an odd number of inverting cells, and
never unknown. ``make scan-flush`` runs both steps.

The chains traced in the placed netlist are listed below. Every SDFH flop
has only QN, so each flop inverts, and the two buffers at the ports do not.

===== ======= ======== ==============
Chain Clock   Flops    Output
===== ======= ======== ==============
0-4   core    839      inverted
5-9   core    840      true
10-11 core    839      inverted
12    cfg     477      inverted
13-14 cfg     478      true
15    tod     66       true
===== ======= ======== ==============

The first flush, of the placed netlist of commit 155b741, failed. The
trace reported 331 clock gates inferred by synthesis whose ``SE`` was tied
low, and the flops behind them did not shift, so 15 of the 16 chains
returned wrong or unknown bits. The stitching stage now moves the test
enable of every such gate onto the ``scan_en`` tree, and the placed netlist
with that change passed the trace and the flush of all 16 chains, 3,424
bits each, in 2 s.

``make scan-flush-selftest`` leaves flop 400 of chain 7 out of the chain
in a copy of the netlist and expects the trace to report a flop on no chain
and the flush, with the lengths of the netlist it was made from, to fail on
chain 7. Run on the copy with the gates mended, the trace found the flop
and the flush failed 2,125 of 3,424 bits of chain 7 and no other bit. A
flush cannot see two flops swapped within a chain, so chain order is left
to the stitching report and the floorplan check.

10.2 Four-state reset
---------------------

The testbench ``mlb_reset_tb`` runs the RTL in the four-state simulator from
X. It pulses all three resets together, then ``core_rst_n`` and
``tod_rst_n`` alone while copies are offered, ``cfg_rst_n`` and
``core_rst_n`` alone while idle, and all three together again, each at its
minimum length. From the first release of each reset on, every edge of its
clock checks that ``mir_tready``, ``lb_tvalid``, ``lb_tlast``,
``lb_slot_req``, ``scan_out``, the AXI4-Lite ready and valid outputs and
``tod_load_ready`` are 0 or 1. Slot requests are granted 2 cycles later.
After the idle ``cfg_rst_n`` pulse, ``SESSION_CFG`` and ``CLASS_WEIGHT`` must
read back their reset values, and after the idle ``core_rst_n`` pulse the
statistics of the session must read 0. ``make four-state-reset`` runs it in
about a second.

On the RTL no output was unknown in 2,752 ``core_clk``, 1,376 ``cfg_clk``
and 765 ``tod_clk`` edges, and every read-back gave its expected value.
The first version of this testbench judged the AXI4-Lite handshakes after
its drive delay, missed a data handshake and offered the same write data
twice. The block then paired the extra data beat with the next write
address, as AXI4-Lite allows, so a later read-back failed. The testbench now
judges each handshake at the clock edge. The placed netlist was not run.

``make four-state-reset-selftest`` copies the RTL, removes the reset of
``axil_bvalid`` and expects the run to find it unknown. On that copy the run
reported ``axil_bvalid`` unknown from the first ``cfg_clk`` edge after the
reset.

10.3 Layout reports and hand-off read-backs
-------------------------------------------

The scripts that judge the final layout each have a self-test on a damaged
copy, run by ``make signoff``. The damage and what each check reported on
it in run R9 are listed below.

============================= ========================================== ==========================================
Check                         Damaged copy                               Reported
============================= ========================================== ==========================================
Clock slew report             one flop clock pin at 80.5 ps in the SS    the pin over the 80 ps limit, and CLOCK
                              func report                                SLEW FAIL
Targets                       the TT ``core_clk`` insertion at 400 ps,   the insertion over 350 ps, and the
                              and a schedule report without FF           missing fast corner, each as MISSED
LEF read-back                 the M3 obstruction removed, the size       no obstruction on M3
                              1,000 um wider
GDS read-back                 the same LEF                               the outline differs from the LEF size
Model against netlist         10 ps more on the late clock-to-output     the arc of ``lb_tdata[0]``, and ARCS FAIL
                              of ``lb_tdata[0]``
Shift-mode count              shift constraints with ``scan_en`` held at 887 of 11,572 scan inputs and 0 of 563
                              1 on its port                              gate outputs timed, and SHIFT COVERAGE
                                                                         FAIL (run R52)
============================= ========================================== ==========================================

The first run of the clock slew report, on the R8 layout, failed on 17
pins of the register-file clock branches at SS, 4 at TT and 1 at FF,
before the trees were built to the limit (run R9). The first comparison of the models with the
netlist on the R9 layout failed on the setup of ``axil_rready`` at SS by
3.73 ps. The model is pessimistic there, because the two timers time one
AO32x1 gate apart, and that arc alone is waived within 0 to +4 ps in the
comparison, with its reason.

11 Release 1.1
==============

The testbench of release 1.1 is the released one with the patch of the
ECO, which adds the case length_sessions to the length_errors run and the
plusarg ``+cases=FOLDER/`` for the patched case folder. Every released run
stays. The case is written by the patched reference model, and its
expected counts follow from the change (MLB block specification,
Section 12).

========================= =====================================================
Read in length_sessions   Expected
========================= =====================================================
After 5 disabled errors   ``LENGTH_ERRORS`` 0, ``DISABLED_DROPS`` 5
After 3 dropped errors    ``LENGTH_ERRORS`` 3, class 5 drops 3
After 3 admitted errors   ``LENGTH_ERRORS`` 6
After 6 back-to-back      ``LENGTH_ERRORS`` 12, ``DISABLED_DROPS`` 17,
pairs                     class 5 drops 3, other drops 0, occupancy 0
========================= =====================================================

The checks of the change and what they showed on a bad input are listed
below. The first two run in continuous integration, and the patch
self-test in ``make signoff``, because it needs the routed layout.

============================ ============================================ =============================================
Check                        Bad input                                    Reported
============================ ============================================ =============================================
``make eco-bench-release``   the released RTL with the patched bench      the first read of ``LENGTH_ERRORS`` in
                             (the target passes only if this fails)       length_sessions gives 5 for 0, BENCH FAIL
``make eco-cases-check``     one hex digit changed in a copy of the       the patch differs from the cases of the
                             case patch                                   patched model, FAIL
``make eco-patch-selftest``  the patch with the changed D pin left on     one of 14,248 endpoints differs, check
                             its old net                                  FAILED
============================ ============================================ =============================================

The patch check compares 512-bit random signatures, so it is not a proof.
The equivalence of the ECO's routed netlist with the resynthesized
netlist, and of both with the patched RTL, is left to the sign-off run of
the ECO's configuration. Design, bench, mutants and coverage run on the
patched sources under that configuration in continuous integration.

12 Release 1.2
==============

The compact derivative runs the testbench, cases and model of release 1.1
unchanged, on the same patched sources, so its function is verified by
the runs of Section 11. What is new is the layout: the outline, the spare
cells, and the flow's handling of both. The checks of the derivative and
what they showed on a bad input are listed below. The first three run in
continuous integration on the derivative's placement, and the spare-cell
report runs again in ``make signoff`` on its final layout.

================================ ============================================ =============================================
Check                            Bad input                                    Reported
================================ ============================================ =============================================
``make compact-floorplan-``      the placed layout of release 1.0, six to     die aspect 6.000, not 4.0, and a start of
``selftest``                     one at 52%, under the derivative's targets   52.00%, not within 0.5 point of 62%
``make check-floorplan``         the derivative's placed layout               passes: four to one, 62.00% at the start,
                                                                              15,830.7 um2, 27 spare flops off the chains
``make spare-report-selftest``   a copy of the layout without the cluster     a distance over 20 um (about 32 um), FAIL
                                 whose loss leaves the largest distance
``make spare-report``            the first full layout, whose spare flops'    1,324 faults, a distance of 20.4 um, FAIL
                                 clocks were open and whose tie nets repair
                                 had split
================================ ============================================ =============================================

The scan flush of all 16 chains and the four-state reset run, both with
their self-tests, run on the derivative's final netlist and on the patched
RTL in ``make signoff``. The scan trace lists the 27 spare flops apart and
still fails on any other flop that is on no chain. The equivalence of the
derivative's placed netlist with the 1.1 RTL runs in continuous
integration, and the sign-off run proves its routed netlist with the
spare cells present.

13 Release 1.3
==============

The testbench of release 1.3 is that of release 1.1 with the patch of the
metal-only revision, written from the MLB block specification (Section 14)
and the interface reference, not from the RTL patch. The admission run
replays the new case length_admission after admission, and the 1.1 case
length_sessions and the released case axi take the 1.3 counts and the
``PARAMS`` value. The case is written by the patched reference model. It
uses sessions 56 (snap length 4,095), 57 (snap length 48, one cell) and 0
(disabled), and covers the parts listed below.

============================ ================================================== ===================================
Part                         Copies                                             Reads checked
============================ ================================================== ===================================
Dropped by threshold 0       eight kinds of length error on class 6:            ``LENGTH_ERRORS`` 0,
                             ``mir_tlast`` early on one beat with padding,      ``DISABLED_DROPS`` 0, class 6
                             early on several beats with padding, late with     drops 8
                             one beat expected, late on several beats, late
                             with an original length of 0, truncated and
                             early on one beat, truncated and early, and
                             truncated and late long after the output ended
Back to back                 for each kind, nine copies in a row: admitted      occupancy 0, ``LENGTH_ERRORS`` 24,
                             errors, errors dropped by threshold 0, clean       ``DISABLED_DROPS`` 16, class 2
                             admitted and dropped copies and disabled errors,   drops 0, class 6 drops 32
                             so every error has neighbours of another decision
Full buffer                  class 3 held by an empty bucket with grants off    occupancy 116 and 120,
                             and filled to 116 cells, then single-beat and      ``LENGTH_ERRORS`` 27,
                             multi-beat errors admitted up to 120 cells and     ``DISABLED_DROPS`` 17, class 3
                             dropped beyond, a clean drop, class 1 drops at     drops 8, class 1 drops 2
                             its threshold of 72 and one disabled error
End                          buffer released and drained                        every counter, all eight drop
                                                                                counts, statistics of sessions 0,
                                                                                56 and 57, ``PARAMS`` 0x140
============================ ================================================== ===================================

The checks of the change and what they showed on a bad input are listed
below. The first two run in continuous integration, with design, bench,
mutants and coverage of the patched sources. The others need the routed
layout of release 1.2 and run in ``make signoff``.

================================ ============================================ =============================================
Check                            Bad input                                    Reported
================================ ============================================ =============================================
``make metal-bench-1.1``         the 1.1 RTL with the 1.3 bench and cases     admission fails first at ``LENGTH_ERRORS``
                                 (the target passes only if each run fails    8 for 0, length_errors at 3 for 0, registers
                                 first at the read that 1.1 gets wrong)       at ``PARAMS`` 0x40 for 0x140
``make metal-cases-check``       one digit of a ``PARAMS`` read changed in a  the patch differs from the cases of the
                                 copy of the case patch                       patched model, FAIL
``make metal-patch-selftest``    the patch with each gate's inputs tied to    endpoints differ, check FAILED
                                 its first input
``make metal-base-selftest``     a copy of the 1.2 DEF with one byte added    the recorded hash does not match, FAILED
``make metal-spares``            the 1.3 layout without the list of used      22 structure faults, FAIL
                                 spares
``make metal-patch-nets``        the slack list without ``metal_net_2``, run  no slack for ``metal_net_2``, exit 1
                                 by hand on the report's script
================================ ============================================ =============================================

The 1.3 bench also adds three checks of logic that the change leaves
alone, written against mutants that survived a second draw with another
seed. The case write_strobes, in the registers run, writes every writable
register and every ``SESSION_CFG`` with each byte lane alone and with none,
with every byte inverted, and reads each back. The case scheduler, in the
buckets run, checks the round robin of all eight classes with the output
paced to one beat in 256 cycles, four 64-byte copies from a 200-byte
bucket with no refill for each class alone and for two classes together,
and the 256-cycle wait after a copy charged from a full bucket, with probe
copies 16 cycles either side. The crossing sweeps of resets_alone read the
high word of ``TIME`` against ``core_rst_n`` in each of 32 cycles. That
sweep found the released bound on a core-side read one cycle too tight: at
one ``cfg_clk`` phase the design takes a read on the fifth ``core_clk``
edge after assertion, because the core's running state reaches
``axil_arready`` through a ``cfg_clk`` flop and the ready register, and
answers it SLVERR with data 0 as the interface reference asks. The 1.3
bench allows the fifth edge (design review M-7).

The patch check compares 4,096-bit weighted random signatures and is not a
proof. The sign-off run of the level proves the routed netlist equal to
the resynthesized 1.3 netlist and to the patched RTL. Coverage on the
patched sources is 99.64% of lines (821 of 824) and 99.39% of branches
(328 of 330), and the mutants of the sign-off command's default draw score
30 of 30 and 20 of 20. A second draw with seed 2 scored 26 of 30 and 16
of 20 before the cases write_strobes and scheduler and the read sweep, and
29 of 30 and 18 of 20 after them. Its three survivors (design review M-9)
stand as a weakness of the bench. No case changes ``SESSION_CFG`` or a
threshold during a copy.

14 Release 1.4 speed grade
==========================

The testbench of the grade is that of release 1.3 with the patch of the
grade, written from the MLB block specification (Section 15), the
interface reference and the design review (Sections 3 and 4), not from
the RTL patches. It runs at ``+period_ns=0.8``. Its changes are listed
below, and nothing else in the bench changes.

================================= ================================== ========================================
Item                              Bench of release 1.3               Bench of the grade
================================= ================================== ========================================
Time step                         14,913,081 / 2^24 ns a cycle       13,421,773 / 2^24 ns (0.8 ns) a cycle
``tod_clk``                       3.2 ns, first edge at 1.237 ns     3.21 ns, first edge at 1.237 ns
Allowances from the clock periods fixed numbers of cycles            derived at the start of each run
                                                                     (Section 14.1)
``+released_tod_refusal``         none                               restores the released 12 cycles for
                                                                     ``tod_load_ready``
Run buckets                       buckets, scheduler                 adds reload, weights and high_rates
Run resets_alone                  five cases and the crossing sweeps adds abandoned_read before the sweeps
================================= ================================== ========================================

At 3.2 ns, four core periods of the grade, every ``tod_clk`` edge would
fall 37 ps after a ``core_clk`` edge, so each crossing into or out of the
``tod_clk`` domain would be tested at that one phase (design review
DR-16). At 3.21 ns the phase moves 10 ps an edge and passes through every
value in 80 edges. The reference model takes the grade's step, the core
period in ``PARAMS[31:16]`` and the credit reload of the interface
reference, Section 3.1 (Section 14.3). Its cases are written by
``scripts/eco_cases.py --release 1.4``.

14.1 Allowances from the clock periods
--------------------------------------

The bench works out each allowance below from ``+period_ns`` and its own
``tod_clk`` period when a run starts, and prints them on a line starting
with ``allowances``. After ``core_rst_n`` is asserted, the core's running
state falls on the next ``core_clk`` edge (MLB block specification,
Section 3). The time load is counted from the transfer, and each of the
other two is the last ``core_clk`` cycle, counted from the assertion, in
which the port may still accept.

=============================== ================================================ ============ ============
Allowance                       Derivation                                       0.8889 ns,   0.8 ns,
                                                                                 3.2 ns       3.21 ns
=============================== ================================================ ============ ============
A time load takes effect        2,000 ns in ``core_clk`` cycles, rounded up      2,250        2,500
A core-side read is taken       1 + 2 x 2: the running state's edge, then a      5            5
                                ``cfg_clk`` flop and the ready register, each
                                up to one ``cfg_clk`` period of 2 cycles
``tod_load_ready`` samples high 1 + ceil(3 T\ :sub:`tod` / T\ :sub:`core`): the  12           14
                                running state's edge, then the third
                                ``tod_clk`` edge, up to three ``tod_clk``
                                periods later
Throughput of a steady window   one 512-bit beat a cycle, 512 / T\ :sub:`core`   576.0 Gb/s   640.0 Gb/s
                                Gb/s to 0.1 Gb/s, each way
=============================== ================================================ ============ ============

With ``tod_clk`` at 3.2 ns the last allowance is 1 + 12 = 13 at 0.8 ns,
as design review DR-16 derives. The bench's 3.21 ns makes three
``tod_clk`` periods 9.63 ns, 30 ps more than twelve core periods, so at
the phases within 30 ps of a whole ``tod_clk`` period the third edge still
samples the ready high in the thirteenth cycle, and the allowance is 14.
At 0.8889 ns the bench's 3.21 ns still gives the released 12.

The released bench held the throughput windows to a fixed 576 Gb/s,
which at 0.8 ns would have let the intake run at 90% of line rate in the
cases workload_grant2, workload_grant3 and stats_sweep. The grade's bench
derives the line rate from ``+period_ns``, so every window is held to
640.0 Gb/s.

The other allowances of the bench count cycles of one clock and stay as
released: 64 core cycles for a load pending at a core reset (the core
applies a load within 5 cycles, MLB block specification, Section 5.8),
100 cycles for the time to restart after a core reset (70 by Section 3),
the 64 cycles of the statistics clear, two edges of each reset's own
clock, the grant and first-beat bounds and the time-outs of Section 1.
The crossing sweeps take 31,388 ``core_clk`` cycles at 0.8 ns against
their watchdog budget of 102,400.

14.2 New cases
--------------

The four cases below are written by the grade's model and added last,
so the copy ids of every other case stay as they are. The last answers a
survivor of the grade's own second mutant draw (Section 14.5).

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 44 24

   * - Case
     - Run
     - Finding
     - Copies
     - Reads checked
   * - reload
     - buckets
     - M-8
     - Class 1 at weight 2 takes a 216-byte copy from a 100-byte bucket
       that gains 4/256 byte a cycle, which holds it back for about 7,400
       cycles with one credit left and a 1,016-byte copy waiting. Class 2
       then has no credit and four copies of 64, 316, 116 and 64 bytes.
     - ``OCCUPANCY`` 16 and 7 packets of session 60 after 400 cycles,
       where the release 1.3 model gives 25 and 3
   * - weights
     - buckets
     - M-9
     - Each class c at weight 1 against class c + 4 at weight 3, with 12
       and 30 single-beat copies held by parked buckets, then released
       with the output paced at one beat in 64 cycles.
     - packets of class c's session 900 cycles after the release, 4 to
       7 with the copy that parked it (about 21 picks)
   * - abandoned_read
     - resets_alone
     - M-9
     - 105 single-beat copies held with grants off, then released with
       the statistics sweep on, so each statistics read waits 64 cycles
       behind the updates. ``cfg_rst_n`` comes 12, 24 and 36 cycles
       after the release, one pulse in each of three rounds.
     - ``LENGTH_ERRORS`` 0 in the first cycle after each pulse, while
       the abandoned read of session 0 (5 packets) is still in the
       pipeline
   * - high_rates
     - buckets
     - second draw
     - Each class in turn, from a bucket of 1,000 bytes that gains 128
       bytes a cycle (rate 0x8000), sends three copies of 4,111 bytes (65
       cells) back to back. Each charge is refilled in 25 cycles, within
       the 65 cycles that its copy takes to leave.
     - ``OCCUPANCY`` 0 100 cycles after the last copy

14.3 Reference model and M-8
----------------------------

The model of release 1.3 reloaded the credits only when no waiting class
had credit, and counted a class held back by its bucket as waiting
(design review M-8). The interface reference, Section 3.1, reloads when
no eligible class has credit, a class being eligible only when its bucket
allows it. The model is wrong and the design follows the text. In the
case reload the design read ``OCCUPANCY`` 16, and the bench with that
case written by the release 1.3 model failed with ``read of 024c gave
00000010 response 0, expected 00000019``. The grade's model patch reloads
when no eligible waiting class has credit. The fix changes no word of
the cases of releases 1.0 to 1.3, although the design review expected it
to change the case buckets, because no earlier case reaches the scene.

``scripts/case_diff.py`` compares the cases of release 1.3 with those of
the grade. It fails on a file or line that is not a case word, a file
without its end record, a case that the grade drops, and a new case that
answers neither a design review finding nor a mutant draw. A changed word is put down to a change
of the grade when the grade's model writes it and the model with that
change alone undone writes the word of release 1.3 in its place: the
step of release 1.3, ``PARAMS[31:16]`` at 0, or the credit reload of the
release 1.3 model. A new case for a model fix must depend on it. Any
other difference fails. The grade's cases differ as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Words
     - Change
     - Cause
   * - axi words 5 and 781, length_admission word 171
     - the read of ``PARAMS`` expects 0x03200140 for 0x00000140
     - ``PARAMS``
   * - none
     - every ``TIME`` read of the case time is masked to 512 ns or more,
       or reads a high word that is the same at 0.8 ns
     - the step
   * - none
     - no earlier case has the scene
     - M-8
   * - reload (46 words)
     - new, and refused by the model with the reload rule of release 1.3
     - M-8
   * - weights (919 words) and abandoned_read (795 words)
     - new
     - M-9
   * - high_rates (151 words)
     - new
     - the grade's second mutant draw

14.4 Checks and targets
-----------------------

The checks of the grade's bench and cases and what each showed on a bad
input are listed below. Each bench target builds the grade's bench in
Verilator.

==================================== ============================================ =============================================
Check                                Bad input                                    Reported
==================================== ============================================ =============================================
``make fast-bench-1.3``              the 1.3 RTL with the grade's bench and       workload fails first at the stamp of its first
                                     cases (the target passes only if each run    copy, 177 ns at cycle 277, and time_load at
                                     fails first at the stamp check, design       1,000,000,000,208 ns at cycle 6,927
                                     review DR-14)
``make fast-reset-12``               the grade's RTL with                         resets_alone fails first in the crossing
                                     ``+released_tod_refusal`` (the target        sweeps, ``tod_load_ready high while the core
                                     passes only if resets_alone fails first at   is in reset or clearing``, and passes with
                                     the ``tod_load_ready`` check and passes      14 cycles
                                     with the derived allowance, DR-16)
``make fast-cases-check``            one digit of a ``PARAMS`` read changed in a  the patch differs from the cases of the
                                     copy of the case patch                       patched model, FAIL
``make fast-case-diff-selftest``     a copy of the cases with the first ``ID``    word 4 of axi from no change of the grade, and
                                     read of axi expecting 0x4D4C4232, and one    record 2 not a word of 32 hex digits, each
                                     with a record of reload cut to 31 digits     FAIL
``make fast-loops-proof-selftest``   a patched copy whose bucket counts a         8 cells of the scheduler unproven, FAIL
                                     gained level of exactly 2^25 as wrapped
==================================== ============================================ =============================================

``make fast-loops-proof`` proves each module that the loop patch changes
(``mlb_stats``, ``mlb_sched``, ``mlb_intake``, ``mlb_admit``) equal to
its copy without the patch by sequential equivalence with matched
registers, 552, 1,244, 5,375 and 1,044 cells, and the admission's new
one-hot class register equal to the decode of its other outputs after
the first edge by k-induction. The released benches, cases and checks are
unchanged, and ``make eco-cases-check metal-cases-check`` still passes.

14.5 Results, mutants and coverage
----------------------------------

All twelve runs pass on the grade's sources in Verilator, in the
four-state simulator from X (``make fast-bench-four-state``, in CI) and in
the sign-off command's bench check, which took 9.95 s of simulation in the
default draw's run. The intake and loopback run at 640.0 Gb/s, the first
beat leaves within 10 cycles (8 in the workload run) and every beat
within 2 cycles of its grant.

The three survivors of the second draw on release 1.3 (design review
M-9) were each seen by building the grade's bench in Verilator against a
copy of the grade's RTL with that one fault, as listed below. Lines are
those of the release 1.3 sources.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Mutant
     - Fault
     - Test and first failure
   * - 16, ``mlb_sched.sv:162``, constant of ``pending_class == 3'(c)``
     - The compare of class 4 takes class 5, so a pick of class 4 spends
       no credit of its own and a pick of class 5 spends it instead.
     - weights. With class 5 idle, class 4 at weight 3 never runs out of
       credit, no reload comes and class 0 gets no pick: ``read of 0480
       gave 00000001 response 0, expected 00000004 under mask 1ffffffc``
   * - 107, ``mlb_csr.sv:684``, ``core_response <= 1'b1`` stuck at 1
     - A statistics read that ``cfg_rst_n`` abandoned still raises the
       response when its entry returns, so the next core-side read is
       answered with that entry (MLB block specification, Section 5.9).
     - abandoned_read: ``read of 0240 gave 00000005 response 0, expected
       00000000``, the packet count of session 0, at each of the three
       pulses
   * - 98, ``mlb_csr.sv:657``, ``core_rst`` stuck at 0 for
       ``core_response``
     - The core reset does not clear the response flag.
     - Not caught, and no documented behaviour tells it apart. The
       ``cfg_clk`` half drops its request within two ``cfg_clk`` cycles
       of the running state falling, which clears the flag anyway, so the
       only change is that a read whose value the core half had raised
       before the reset is answered OKAY with that value instead of
       SLVERR and 0. The interface reference, Section 6.2, allows both
       for a read taken before the reset.

The second draw on the grade's own sources, with the loop patch of the
grade, first scored 28 of 30 and 19 of 20. Its survivors were mutant 98
above and the two below, in the grade's restructured bucket logic.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Mutant
     - Fault
     - Test and first failure
   * - 1, ``mlb_sched.sv:115``, bit 15 of ``rate_fixed`` stuck at 0 in
       the carry of class 3's refill
     - At a rate with bit 15 set the refill loses 256 bytes in every
       cycle in which bit 15 of the level is 0. At 0x8000 the level swings
       between two values and never refills. No case had a rate of 128
       bytes a cycle with the level below its burst.
     - high_rates: ``read of 024c gave 00000041 response 0, expected
       00000000``, one 65-cell copy of class 3 still held
   * - 25, ``mlb_sched.sv:162``, bit 2 of ``uncharged + 3'd1`` stuck at
       0 for class 7
     - The count of picks not yet charged wraps from 3 to 0 on a fourth
       pick.
     - Not caught. A class is picked at most once a cycle and each pick
       is charged three cycles later (MLB block specification, Section
       5.6), so the count never passes 3. A trial case with a burst of
       20,000 bytes and 40 single-beat copies back to back left it alive
       too.

The sign-off runs of the grade's function on the final sources, with the
line rate derived from the period, gave the figures below: the recorded
sign-off run R27 for the default draw, and run R30 (``signoff run
signoff/mlb_fast.toml --only design,bench,mutants,coverage --seed 2``)
for the second. Mutant 98 survives in the second draw's control logic and
mutant 25 among all mutants.

======================================= ======= ========== ========== ==================== ====================
Run                                     Draw    Mutants    Control    Lines                Branches
======================================= ======= ========== ========== ==================== ====================
R27, ``make signoff-fast``              default 30 of 30   20 of 20   99.65% (856 of 859)  99.42% (342 of 344)
R30, ``--seed 2``                       seed 2  29 of 30   19 of 20   99.65% (856 of 859)  99.42% (342 of 344)
======================================= ======= ========== ========== ==================== ====================

The lines not covered are the bucket rule for four or more picks of one
class not yet charged (``mlb_sched.sv:184``), unreachable for the reason
given for mutant 25, and the reserved-rate take with less than a beat in
the bucket (``mlb_sched.sv:369`` to ``372``), which the request rule
does not allow.

14.6 Weaknesses
---------------

- The ``tod_load_ready`` allowance of 14 cycles is one cycle looser than
  the 13 that a 3.2 ns ``tod_clk`` needs. In resets_alone the latest
  sample of the ready high came 12 cycles after the assertion, and the
  phases that reach the thirteenth cycle, about 1 in 100, were not hit.
- The model does not hold a bucket whose ``BUCKET_ENABLE`` bit is clear
  at its burst, as the interface reference, Section 3.1, states. Its
  level stays where it was and gains at its rate. The cases fill each
  bucket at a rate of 0xFFFF before they turn it on, so no case depends
  on it.
- Mutants 98 and 25 stay survivors for the reasons in Section 14.5.
- The model keeps ``tod_clk`` at 3.2 ns for the length of a time-of-day
  reset in core cycles. The bench's 3.21 ns adds at most one cycle to an
  8-cycle pulse, within the spread of the model's timing profiles.

15 Release 1.5 register-file clock gating
=========================================

Release 1.5 gates the clock of each register-file port and of each token
bucket's level, and changes nothing that the bench sees at the ports (MLB
block specification, Section 16).
The testbench, the reference model and every case of release 1.4 are used
unchanged. The bench's file list gains the gate wrapper
``mlb_macro_gate.sv`` and the model of its cell, ``ICGx8DC_ASAP7_75t_L``,
whose latch opens while the clock is low. The model's case generator
gains three cases, added last so that the copy ids of every other case
stay as they are, and the workload's configuration, copy and closing reads
are split out to be shared with them. The cases are written by
``scripts/eco_cases.py --release 1.5``.

The sign-off command allows a bench of twelve runs at most, so the new
cases are replayed in the twelfth run, after the case of resets_together.
Its plusargs are ``+case=reset_all,idle,quarter_load,slice_ends``, and the
other eleven runs are those of release 1.4. The power runs replay
``+case=idle`` and ``+case=quarter_load`` alone, and every cycle number
below is that of a run of the case alone at ``+period_ns=0.8``, in which
cycle N begins at the rising edge at 0.4 + 0.8 N ns.

15.1 New cases
--------------

The three cases are listed below. Both power cases take the workload
case's configuration as it stands: a pulse of all three resets for 29
cycles, a read of ``OCCUPANCY``, sessions 0 to 11 enabled with a snap
length of 48 and a port record at grant latency 1.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Case
     - Records
     - Checked
   * - idle
     - The workload's configuration, then one idle record of 5,040
       cycles with no copy and no register access. After that window,
       120 of the workload's copies back to back.
     - ``OCCUPANCY`` 0 after the window, every copy on the loopback
       stream, the counters and the statistics of sessions 0 to 11
   * - quarter_load
     - The workload's configuration, then the workload's first 1,260
       copies with 0, 6, 1, 5, 2, 4 and 3 idle cycles before them in
       turn
     - every copy, the counters and the statistics of sessions 0 to 11
   * - slice_ends
     - 120 copies of 64 bytes held by parked buckets, then 24 copies
       whose last byte lies in each of the eight data slices, held in the
       same way until all are written (design review DR-19)
     - every byte of every beat, so the bytes past each copy's length
       must read zero, ``OCCUPANCY`` 120 and 44 while held and 0 after
       each drain, and the statistics of sessions 56 to 63

Each copy of quarter_load is a single 64-byte beat of one cell, since the
snap length of 48 cuts every original length of 48 to 64 bytes to a copy
of 64 bytes. Such a copy never lowers ``mir_tready``, so a copy record
takes its idle cycles and one cycle for its beat. Every seven copies take
21 idle cycles and 7 beats, so the 1,260 copies fill 5,040 cycles with
exactly one beat in four. The window is counted twice. ``case_diff.py
--release 1.5`` counts it from the stimulus records, and fails unless
idle has at least 4,000 cycles with no beat and quarter_load has exactly
one beat in four over at least 4,000 cycles. The bench's trace of the
run took the first beat in cycle 277 and the last in cycle 5,316.

A slice keeps its bytes until a beat writes it, so a short copy can show
stale bytes only in a cell that last held longer data. The buffer's
allocation order is not specified, so slice_ends fills every cell instead
of choosing one. It rests on the copy buffer of the MLB block
specification, Section 5.5: each class keeps one empty tail cell, a write
takes the class's tail and allocates a free cell as the new tail, a cell
is freed only when its data read is issued, and admission holds at most
120 written cells. The case runs as follows, with every class threshold
at 127 and sessions 56 to 63 at a snap length of 4,095.

1. Every bucket is parked. One 64-byte copy of each class leaves, and its
   charge leaves the bucket below zero with a rate of 0, so no later copy
   is picked and no cell is read or freed.
2. 120 copies of 64 bytes are written. With nothing freed they take the
   8 tails and 112 of the free cells, and allocate the other 8 as tails,
   so all 128 cells are in use and 120 of them hold a full copy.
3. The buckets are turned off and the buffer drains, so the 120 full
   cells are free. A second parking writes one 64-byte copy of each class
   into the 8 tails left from step 2, which then leave. Every cell has now
   last held a copy of 64 bytes.
4. With every class parked again, class k writes three copies that end in
   slice k: on its first byte, on its last byte and on its fifth byte two
   cells further. The lengths are 65, 72 and 133 for slice 0, 73, 80 and
   141 for slice 1, and 8k + 1, 8k + 8 and 128 + 8k + 5 for slices 2 to
   7. Nothing is freed until all 24 are written, in 44 cells, so each of
   them lands in a cell that last held a full copy.
5. The buckets are turned off, the 24 copies leave and every byte of
   their beats is checked.

15.2 Power windows
------------------

The windows of the power cases are listed below, for a run of each case
alone. The configuration ends with the port record in cycle 276, after
the write of ``SESSION_CFG`` of session 11 has been answered. The window
holds no register access and, for idle, no beat on either stream.

============= ===================== ====================== =================== ==================
Case          Configuration ends    Window                 Window, ns          Last cycle of run
============= ===================== ====================== =================== ==================
idle          cycle 276             cycles 277 to 5,316    222.0 to 4,254.0    6,142
quarter_load  cycle 276             cycles 277 to 5,316    222.0 to 4,254.0    6,008
slice_ends    not a power case                                                 1,704
============= ===================== ====================== =================== ==================

The run ends in the cycle given, which begins at 4,914.0 ns for idle and
at 4,806.8 ns for quarter_load. Both cases go on after the window, so the
window ends 826 and 692 cycles before the end of the run. The traffic
after the idle window is needed because a run in which no grant is
followed by a beat fails, and it also shows that every gated port wakes
after 5,040 closed cycles. In the twelfth sign-off run the cases follow
reset_all, so their cycle numbers there are later.

15.3 Checks and targets
-----------------------

The checks of the new cases and what each showed on a bad input are
listed below. ``make lp-slice-ends`` and ``make lp-bench-four-state``
build or run the bench of release 1.5 with its own file list.

================================== ============================================ =============================================
Check                              Bad input                                    Reported
================================== ============================================ =============================================
``make lp-slice-ends``             a copy of the patched RTL whose data macros  slice_ends fails first at the byte check,
                                   are clocked and written only when the beat   ``copy 01e00088 (class 0 session 56 length
                                   holds bytes for their slice (the target      65 ...) beat 1: 51 wrong bytes, first byte
                                   passes only if slice_ends fails there at a   72 is 30, expected 00``, and passes on the
                                   byte past the copy's length and passes on    patched RTL. With ``LP_SLICE_CASE=idle``
                                   the real sources)                            the target fails, ``idle passed with the
                                                                                data writes gated per slice``
``make lp-cases-check``            one digit of a copy record of quarter_load   the patch differs from the cases of the
                                   changed in a copy of the case patch          patched model, FAIL
``make lp-case-diff-selftest``     a copy of the cases with the first ``ID``    word 4 of axi from no change of release 1.5,
                                   read of axi expecting 0x4D4C4232, one with   record 2 not a word of 32 hex digits, and
                                   a record of reload cut to 31 digits, and     quarter_load not the file that the model
                                   one with 7 idle cycles before the second     writes with 1,260 beats in 5,041 cycles,
                                   copy of quarter_load                         not one in 4, each FAIL
``make lp-bench-four-state``       the damaged copy of ``make lp-slice-ends``,  slice_ends fails at 11,823.6 ns with the
                                   run by hand with the twelfth run's plusargs  same stale byte
``make lp-bucket-proof-selftest``  a copy of the gated scheduler whose level    the levels of all eight buckets unproven,
                                   hold leaves out the charge term, so a full   144 of 2,844 cells, FAIL in 28 s
                                   bucket would keep its level through a charge
================================== ============================================ =============================================

``make lp-bucket-proof`` proves the scheduler with its level gates equal
to that of release 1.4 by sequential equivalence with matched registers,
each gate taken as an enable of the registers it clocks. Every register
of the gated copy pairs by name with one of the other, and a shut gate
differs from the update only in what one cycle writes, so one step of
induction closes the proof. All 2,844 equivalence cells were proven in 11 s.

``make lp-case-diff`` compares the cases of release 1.5 with those of
release 1.4 by the rules of Section 14.3. No word of the 54 case files of
release 1.4 changes, and the six files of the three new cases are listed
as added, each equal to what the model of release 1.5 writes. Its output
for release 1.4 against 1.3 is unchanged, and ``make eco-cases-check
metal-cases-check fast-cases-check`` still passes.

The damaged copy also fails seven of the eleven runs of release 1.4
(mixed, admission, length_errors, grants, statistics, buckets and
registers), because cells are reused there. Those runs do not choose the
cells that their short copies take, so only slice_ends is sure to reach
a stale slice.

15.4 Results, mutants and coverage
----------------------------------

All twelve runs pass on the patched sources with the bucket level gates in
Verilator, in the four-state simulator from X (``make
lp-bench-four-state``, 7 s for all twelve) and in the sign-off command's
bench check. Before the level gates the bench check took 14.8 s of
simulation in the default draw's run on a loaded machine, and the twelfth
run 0.66 s. The intake and loopback run at 640.0 Gb/s, the first beat
leaves within 8 cycles in the workload run and every beat within 2 cycles
of its grant.

The function runs below were made with ``signoff run signoff/mlb_lp.toml
--only design,bench,mutants,coverage -j 8``, the second with ``--seed 2``,
on the sources with the bucket level gates, in the run folders given.

============================================ ======= ========== ========== ==================== ====================
Run folder                                   Draw    Mutants    Control    Lines                Branches
============================================ ======= ========== ========== ==================== ====================
``build/signoff/lp-function``                default 28 of 30   20 of 20   99.65% (856 of 859)  99.42% (342 of 344)
``build/signoff/lp-function-seed2``          seed 2  29 of 30   18 of 20   99.65% (856 of 859)  99.42% (342 of 344)
============================================ ======= ========== ========== ==================== ====================

The default draw proved mutant 20 (``mlb_stats.sv:35``, ``clearing`` stuck
at 0) and mutant 105 (``mlb_csr.sv:224``) equivalent, and the second
proved mutant 104 (``mlb_csr.sv:581``) equivalent, and each was replaced.
Mutant 110 of the second draw, the hold's bucket term stuck at 1 for class
7, was caught in the admission run. Both draws took a mutant on the clock
pin of a data macro's gate (a write gate's clock stuck at 0, and a read
gate's clock inverted), and the run length_errors caught each. Mutant 23
of the second draw, the hit of session 61 stuck at 0 in the intake's
sequence load, was caught in the twelfth run, whose slice_ends uses that
session.

The survivors are listed below. Mutants 26 and 98 of the second draw are
those of the grade's own second draw (Section 14.5). Mutants 28 and 102
hold the level gate shut in more cycles than the enable does, and
``scripts/bucket_gate_proof.py`` proves the scheduler with that change
in all eight buckets equal to that of release 1.4. No case can answer
these four. Mutant 16 is a miss (Section 15.5).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason it survives
   * - 26, ``mlb_sched.sv:187``, bit 2 of ``uncharged + 3'd1`` stuck at
       0 for class 7
     - A class is picked at most once a cycle and each pick is charged
       three cycles later, so the count of picks not yet charged never
       passes 3 (mutant 25 of the grade).
   * - 98, ``mlb_csr.sv:662``, ``core_rst`` stuck at 0 for
       ``core_response``
     - The ``cfg_clk`` half drops its request within two ``cfg_clk``
       cycles of the running state falling, which clears the flag anyway.
       The interface reference, Section 6.2, allows both answers to a read
       taken before a core reset.
   * - 28 (default draw), ``mlb_sched.sv:144``, bit 20 of the constant
       inverted in ``rate_fixed != '0`` for class 1, and 102 (second
       draw), ``rate_nonzero`` stuck at 1 for class 3
     - Equivalent. ``rate_fixed`` never has bit 20 set, so both make the
       rate term always true. A full bucket with a rate of zero and no
       charge loads its own level, so shutting its gate changes nothing.
   * - 16 (default draw), ``mlb_sched.sv:78``, the group propagate of
       bits 6 and 7 stuck at 0 in the cap test's sum for class 7
     - Not equivalent, and answered by no case (Section 15.5).

The lines not covered are those of release 1.4 (Section 14.5). The gate
wrapper holds no procedure, and the gates' enables are nets of modules
that were covered before.

15.5 Weaknesses and misses
--------------------------

- The bench sees the gates only through the data. A gate enable that is
  high in more cycles than needed costs power and no check of the bench.
  A missing enable term shows only where the lost read or write changes a
  byte, a link or a count that a case reads. The enable proof of the MLB
  block specification, Section 16.2, carries that property.
- The gate cell model has no delay, so the bench does not see a glitch
  or an enable that settles late. Those are left to the sign-off timing
  of the gate enables.
- The power windows hold in a run of the case alone. The MLB block
  specification, Section 16.5, lets the idle and quarter-load windows run
  to the end of the case, but both cases go on with traffic and reads
  after cycle 5,316, so the power runs must end their windows there.
- The count of one beat in four rests on the intake never lowering
  ``mir_tready`` for a one-cell copy. The trace of one run confirmed it,
  and the bench does not check it in every run.
- slice_ends depends on the copy buffer rules of Section 5.5. A buffer
  that freed a cell before its data read, or that could allocate a cell
  outside the 120 data cells and 8 tails, could place a short copy in a
  cell that never held a full one.
  The three copies that end in slice 7 leave no slice past their end and
  show nothing under the damage of ``make lp-slice-ends``.
- The twelfth run no longer carries the name resets_together, since the
  bench's case list replaces the run name.
- Mutants 26 and 98 of the second draw and 28 and 102 of the level gate
  survive for the reasons in Section 15.4.
- Mutant 16 of the default draw survives. It makes the cap test miss the
  carry from bits 0 to 5 through bits 6 and 7, so the level of bucket 7
  can run up to 32/256 byte past its burst. With the level gates the level
  is held at its burst, so this shows only where a gain that does not land
  on the burst crosses it. A gain of 3/256 byte a cycle lets the next copy
  leave up to about 10 cycles early, and only when it is charged within
  some 10 cycles of the crossing. The cases must give the same copies
  under the model's four timing profiles, and the model charges a copy at
  its pick, three cycles ahead of the RTL, so no case resolves that shift.
  A trial case that cut the rate to zero just after the crossing caught
  the mutant, but its copies depend on the timing profile and the
  generator refuses it. Without the level gates the scheduler case catches
  the mutant, because the level of a full bucket that gains then swings up
  to 32/256 byte above the burst.

16 Release 1.6 deep-buffer derivative
=====================================

Release 1.6 doubles the copy buffer to 256 cells in sixteen data register
files, two per slice, and splits the link memory in two by cell bit 7
(MLB block specification, Section 17). The bench, the reference model,
the cases and the design description of release 1.5 are used with the
patches ``eco/1.6/tb.patch``, ``eco/1.6/model.patch``,
``eco/1.6/cases.patch`` and ``eco/1.6/design.patch``, which ``make
deep-sources`` applies after the RTL patch into ``build/deep/src``. The
bench's file list is that of release 1.5. The cases are written by
``scripts/eco_cases.py --release 1.6`` at the model's depth of 256 cells.

The sign-off bench takes twelve runs at most, so the nine new cases join
four runs as lists of cases, after the cases that those runs replayed in
release 1.5. The runs that change are listed below, and the other eight
are those of release 1.5.

====== =====================================================================================
Run    Cases
====== =====================================================================================
4      admission, length_admission, deep_fill, deep_thresholds, deep_params, deep_rate
6      grants, deep_stalls
8      buckets, scheduler, reload, weights, high_rates, deep_bucket_cap
12     reset_all, idle, quarter_load, slice_ends, deep_slice_ends, deep_crossings,
       deep_collisions
====== =====================================================================================

The bench changes in two places. A copy record may ask for idle cycles
before each beat after its first (bits 34:27, zero in every earlier
case), so that a reader caught up with its writer waits for each cell,
and the run's watchdog budget counts those cycles. The case deep_rate is
held to line rate in a throughput window of 2,000 cycles, as the workload
cases are. Nothing else in the bench changes.

16.1 Reference model at two depths
----------------------------------

The model takes the buffer depth as a parameter, 128 or 256 cells, and is
built at 256 unless told otherwise. ``model/make_cases.py --cells 128``
writes the cases of release 1.5 word for word. The figures that follow
the depth are listed below.

================================== ===================== =====================
Figure                             128 cells             256 cells
================================== ===================== =====================
Data cells that admission takes    120                   248
``CLASS_THRESH`` width             7 bits                8 bits
Thresholds above the data cells    121 to 127 act as     249 to 255 act as
                                   120                   248
Reset threshold of class c         64 + 8c               128 + 16c
``PARAMS[7]``                      0                     1
================================== ===================== =====================

The replay keeps the free map with the lowest-free allocation and the
tails of the classes, so each copy carries the cells it was written into,
and it can log every cell write, every cell read and every stall of the
reader, for a full skid or for a cell not yet written. A cell read
returns to the free map after the free delay of its timing profile, one
or two cycles, where the buffer manager frees it after two. A drain now
leaves the next operation after the last cycle it ran, where copies after
it could be replayed in cycles already past. No case of release 1.5
changes with it.

Each new case carries checks on the cells of the replay under every one
of the model's four timing profiles, and the generator refuses a case
whose check fails. The cases are therefore sure to reach their scenes in
the model, whatever the timing within the profiles.

``tests/test_deep_model.py`` (``make deep-model-tests``) checks the model
at both depths with thirteen tests: the figures above, ``PARAMS`` at
0x032001C0 and 0x03200140, a write of 0xFFFFFFD5 to ``CLASS_THRESH``
reading back 0xD5 and 0x55, admission around 248 cells, thresholds of
249 to 255 dropping at 248, a threshold of 121 that admits at 120 cells
in the deep buffer alone, the reset threshold of class 0, the lowest-free
allocation, a second copy of 65 cells that takes cells 72 to 136, a full
buffer of 128 cells whose copies stay below cell 127, the free delay of
each profile, the beat gap and its field in the copy record, and every
new case refused at 128 cells.

16.2 New cases
--------------

The nine cases below are written for the buffer of 256 cells alone and
added last, so that the copy ids of every other case stay as they are.
Every case but deep_params uses sessions 56 to 63 for classes 0 to 7 at
a snap length of 4,095, with every threshold at 255, and holds copies by
parking the buckets: one copy of each class leaves and charges its bucket
below zero at a rate of 0, so no later copy of that class is picked until
the buckets are turned off. Each of those cases ends with a read of the
statistics of its sessions, and in every case the bench checks every
byte of every beat on the loopback stream.

.. list-table::
   :header-rows: 1
   :widths: 14 6 44 36

   * - Case
     - Run
     - Records
     - Checked
   * - deep_fill
     - 4
     - 247 cells of held copies of every class, of sizes between 1 and
       65 cells. Then a copy of 2 cells of class 3 at 247, a copy of one
       cell of class 4 to 248, and a copy of one cell of each class at
       248. After the drain, one copy of each class writes the tail it
       was left with.
     - ``OCCUPANCY`` 247, 248 and 0, the drop count of each class (2 for
       class 3, 1 for the others). In the model, every one of the 256
       cells written.
   * - deep_thresholds
     - 4
     - Classes 0 to 5 at thresholds of 121, 128, 160, 200, 240 and 247,
       class 6 at 249 and class 7 at 255. Class 7 fills the buffer to one
       cell below each threshold, where one copy of that class fits and
       the next is dropped. From 247, class 6 at 249 admits one copy to
       248 and drops the next, then drops one at each of 250 to 255
       written in turn, and class 7 drops one at 255.
     - Each ``CLASS_THRESH`` read back at 8 bits, ``OCCUPANCY`` after
       each probe, the drop count of each class.
   * - deep_params
     - 4
     - One copy, then reads of ``PARAMS``, a write of 0 to it, and a core
       reset, a configuration reset and all three resets, each followed by
       a read.
     - ``PARAMS`` 0x032001C0 at every read, and bit 7 alone under a mask.
   * - deep_rate
     - 4
     - A held backlog of 200 one-cell copies of every class, then the
       buckets turned off and 2,800 single-beat copies at line rate over
       every class and port.
     - ``OCCUPANCY`` 200 while held, line rate in the throughput window
       of 2,000 cycles, ``OCCUPANCY``, length errors and drops 0 after the
       drain. In the model, at least one in five of the 2,800 copies in a
       high cell.
   * - deep_stalls
     - 6
     - Paced grants at one beat in eight cycles, with a held backlog of
       every class that passes the top of the low cells and leaves every
       tail high, and the next copy of each class starting in its high
       tail and going on in low cells. Then classes 0 to 6 hold the low
       cells, and class 7 is written at one beat in three cycles and read
       at full rate, from its low tail into the high cells and back into
       the low cell that the reader frees (design review DR-24).
     - ``OCCUPANCY`` after the backlog and 0 after each part. In the
       model, the reader stalled
       for a full skid at a crossing from low to high and at one from high
       to low, and stalled for an unwritten cell at both kinds of
       crossing.
   * - deep_slice_ends
     - 12
     - Every data cell and tail first holds a 64-byte copy. Then 128
       one-cell copies of every class in turn hold the low cells and
       leave every tail in a high cell, and class k writes three copies
       that end in slice k: on its first byte, on its last byte and on its
       fifth byte two cells further (65, 72 and 133 bytes for slice 0, 73,
       80 and 141 for slice 1, 8k + 1, 8k + 8 and 128 + 8k + 5 for slices
       2 to 7).
     - The bytes past each copy's length read zero (design review DR-19,
       in the high macros), ``OCCUPANCY`` while held and 0 after. In the
       model, each of those copies in high cells alone, each cell last
       written with 64 bytes.
   * - deep_crossings
     - 12
     - Classes 0 to 6 hold the low cells while class 7 is read right
       behind its writer, its copies of 12, 7, 20, 3, 33, 9, 2 and 17
       cells going into the high cells and back. Then a held backlog of
       every class passes the top of the low cells and is read at full
       rate, and each class's next copy starts in its high tail and goes
       on in low cells.
     - ``OCCUPANCY`` while held and 0 after each part. In the model,
       class 7's copies crossing at least 8 times each way, the backlog
       crossing up at least once and the copies from the high tails
       crossing down at least 8 times.
   * - deep_collisions
     - 12
     - Class 4 holds 65 high cells and is read at full rate while class 5
       writes the low cells that class 2 left, passing the low twin of the
       cell being read. Then, in three rounds over 4, 20 and 36 high cells
       held by class 3, class 1 is read from the low cells at one beat in
       four cycles while class 5 writes in every cycle, climbing through
       the high cells to the twin of the cell being read.
     - ``OCCUPANCY`` at each hold and release, 201 at the first and 120
       plus the cells of class 3 in each round, and 0 after each part. In
       the model, a read of a high cell in the cycle in which
       its low twin is written, and the reverse, at least once each.
   * - deep_bucket_cap
     - 8
     - Class 7 at a burst of 63 bytes and a rate of 3/256 byte a cycle.
       In each of 12 rounds a copy of 17 bytes, whose refill steps from
       2/256 below the burst to 1/256 above it, and a copy of 64 bytes
       charged one cycle later each round. A second copy of class 7 waits
       86 cycles for its bucket, and a copy of one cell of class 1, at a
       threshold of 1, arrives before that copy is read.
     - The copy of class 1 dropped under every timing profile, and the
       copies of class 7 in order (Section 16.6, survivor 17).

The model's cell checks hold for the model alone. The bench does not see
which macro a cell lies in, so a design that placed the copies in other
cells would pass these cases without reaching their scenes. The cover
properties of Section 16.4 show that the design reaches the collisions.

16.3 Case patch and case differences
------------------------------------

``scripts/eco_cases.py --release 1.6`` writes ``eco/1.6/cases.patch``
from the model patches of releases 1.1, 1.3, 1.4, 1.5 and 1.6, against
the cases of release 1.5, and ``make deep-cases-check`` regenerates the
patch and compares. The cases that depend on the depth follow it:
admission and length_admission fill the buffer to its reset thresholds and
its 248 cells, and axi, reset_cfg, reset_all, write_strobes and the reads
of ``PARAMS`` take the width, reset values and depth field of 256 cells.

``scripts/case_diff.py --release 1.6`` (``make deep-case-diff``) compares
the cases with those of release 1.5 by the rules of Section 14.3. A
changed word is put down to a change of the derivative when the model of
release 1.6 writes it and the model with that change alone undone writes
the word of release 1.5. The changes that it undoes are the depth field
(``PARAMS[7]`` at 0), the threshold width (7 bits), the reset thresholds
(64 + 8c) and the depth itself (the model at 128 cells, which undoes the
others too). Any other difference fails. Each new case must depend on its
own change: deep_params on the depth field, deep_thresholds on the
threshold width, and the others on the depth, at which the model of 128
cells refuses them.

``make deep-case-diff-selftest`` passes only if the real cases pass and
each of three damaged copies fails with its own message, listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Damaged copy
     - Message it must give
   * - the first ``ID`` read of axi expecting 0x4D4C4232
     - ``FAIL: axi.stim.hex word ... (read of 0x0000): ...``, ending
       ``from no change of release 1.6``
   * - a record of deep_stalls cut short by one digit
     - ``FAIL: ... deep_stalls.expect.hex: record 2 is not a word of 32
       hex digits``
   * - the first ``CLASS_THRESH`` read of write_strobes keeping its
       release 1.5 word, masked to 7 bits
     - ``FAIL: write_strobes.stim.hex is not the file that the model of
       release 1.6 writes``

16.4 Assertions and cover properties
------------------------------------

The RTL patch adds the assertions and cover properties below to the
buffer manager, and the admission's bound on ``OCCUPANCY`` rises from 120
to 248.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Name
     - Kind
     - Holds or counts
   * - ``link_select_with_lookup``
     - assertion
     - ``link_select`` changes only after an edge at which a lookup was
       issued (design review DR-24)
   * - ``data_select_with_read``, in ``g_data_select`` for each slice
     - assertion
     - the slice's ``data_select`` changes only after an edge at which
       the low or high data read enable of the slice was set
   * - ``link_not_read_while_written``
     - assertion
     - a lookup and a link write in one cycle never take the same cell
   * - ``link_high_read_low_write``
     - cover
     - a lookup of a high cell in the cycle in which the low link macro is
       written at the same address
   * - ``link_low_read_high_write``
     - cover
     - a lookup of a low cell in the cycle in which the high link macro is
       written at the same address

The sign-off coverage counts lines and branches alone, so ``make
deep-link-covers`` builds the bench in Verilator with the assertions and
the RTL's cover properties counted, runs every run of the design
description, and fails unless every run passes and each property is
reached in some run. ``link_high_read_low_write`` was reached once and
``link_low_read_high_write`` twice. ``make deep-link-covers-selftest``
runs the check again with deep_collisions left out of the case lists,
and fails unless the check then fails with both properties unreached.
Without deep_collisions the check failed, as it must.

16.5 Enable proof, damaged copies and hand-placed mutants
----------------------------------------------------------

``make deep-gate-proof`` proves, with ``scripts/gate_enable_proof.py`` on
the patched RTL, that the enable of each of the 38 register-file ports
implies the enable of the gate that drives its clock pin. All 38 were
proven, each as a combinational implication that holds in every state,
in 47.5 s.
``make -j4 deep-gate-proof-selftest`` runs the proof side by side on the
four damaged copies below, and passes only if each fails on its damaged
port alone. Each did.

============================================= =======================================================
Port that must fail                           Damaged copy
============================================= =======================================================
``u_bufmgr.u_link_ram_high.u_macro`` read     the high link macro's read gate without its
                                              ``continue_ok`` term
``u_bufmgr.u_data_ram_low[7].u_macro`` write  the write gate of slice 7's low data macro taking
                                              ``write_high``, so it opens for high cells
``u_bufmgr.u_data_ram_low[7].u_macro`` read   the read gate of slice 7's low data macro taking the
                                              high macro's read enable
``u_stats.u_stats_ram.u_macro`` read          the statistics read clock taken past its gate
============================================= =======================================================

``make deep-slice-ends`` repeats the damaged copy of design review DR-19
in the high macros. In its copy of the RTL each high data macro is
clocked and written only when the beat holds bytes for its slice. The
target passes only if deep_slice_ends fails there first at a byte past a
copy's length, and passes on the real sources. It failed at byte 72 of a
65-byte copy, and passed on the sources.

``make deep-select-stalls`` gives the damaged copy of design review DR-24.
In its copy of the RTL ``link_select`` loads bit 7 of the address on the
lines in every cycle. Built without assertions, deep_stalls failed on its
own checks, and built with them, ``link_select_with_lookup`` fired. The
case passed on the real sources.

The sign-off mutant check draws 30 mutants from the whole RTL and 20 from
its control logic, and may miss the few lines that choose between the low
and the high register files. ``make -j4 deep-select-mutants`` therefore
places the eight mutants below by hand, each in its own copy of
``mlb_bufmgr.sv``, and checks that each changes exactly one line. Each
copy's bench is built without assertions, so that the bench's own checks
must catch the mutant, and runs every run of the design description, at
most 120 s each. A mutant is caught when some run fails. All eight were
caught, in about 2 minutes side by side.

========================= =================================================================
Mutant                    Fault
========================= =================================================================
link_select_inverted      the link read data takes the low macro when the select is 1
link_select_stuck         ``link_select`` loads 0
link_select_address       ``link_select`` loads bit 7 of the address in every cycle (DR-24)
data_select_inverted      each ``data_select`` loads the low read enable
data_select_stuck         each ``data_select`` loads 0
data_read_high_bit        the high read enables take bit 7 of the read cell inverted
write_high_bit            ``write_high`` takes bit 7 of the written cell inverted, so the
                          write halves are swapped
write_low_always          ``write_low`` is high on every write
========================= =================================================================

16.6 Results, mutants and coverage
----------------------------------

All twelve runs pass on the derivative's sources (commit 4b54eef for the
RTL, 1d4ecc1 for the bench, model and cases) in the sign-off command's
bench check, with its design check at 14 of 14, and in the four-state
simulator from X (``make deep-bench-four-state``). The intake and loopback
run at 640.0 Gb/s, every beat leaves within 2 cycles of its grant, and the
first beat of a copy leaves within 8 cycles in the workload run and within
10 cycles, the limit, in the worst run that times it. The placed netlist of
the trial is equivalent to the RTL, with the 19 register files compared at
their pins, in 19 s (``make deep-equivalence``).

``make deep-function`` runs the sign-off command's design, bench, mutant
and coverage checks on the derivative's sources. The two mutant draws
below were made, the second with ``--seed 2``, first on the cases of
fa3c4c1 and again with deep_bucket_cap (1d4ecc1). Lines are 99.66%
covered (875 of 878) and branches 99.44% (353 of 355), against 99.65%
and 99.42% in release 1.5, the same with either set of cases.

========= ============= ========== ========== ===================
Draw      Cases         Mutants    Control    Survivors
========= ============= ========== ========== ===================
default   fa3c4c1       27 of 30   20 of 20   8, 17, 29
default   1d4ecc1       28 of 30   20 of 20   8, 29
seed 2    fa3c4c1       28 of 30   18 of 20   4, 27, 98, 102
seed 2    1d4ecc1       28 of 30   18 of 20   4, 27, 98, 102
========= ============= ========== ========== ===================

Each survivor and its verdict is listed below. Mutants 98 and 102 of the
second draw carry the numbers and faults of survivors of release 1.5's
second draw (Section 15.4).

- 17 (default draw), the cap test of class 7's bucket stuck so that a
  refill that steps just past the burst is not cut back, is killed by
  deep_bucket_cap. Class 7 has a burst of 63 bytes and a rate of 3/256
  byte a cycle. In each of 12 rounds a copy of 17 bytes empties the
  bucket by 17 bytes, its refill steps from 2/256 below the burst to
  1/256 above it, and a copy of 64 bytes is charged one cycle later each
  round, so the rounds cover the whole span of the step. On the mutant
  the level stays up to 34/256 byte above the burst, the next copy of
  class 7 is read up to 12 cycles early, and a copy of one cell of class
  1, whose threshold is 1, arrives while the buffer is still full and is
  admitted where it must be dropped. The check compares against the
  copy's arrival at the intake, which the bench sets to the cycle, so it
  does not rest on the model's charge timing (the reason mutant 16 of
  release 1.5 stays a miss, Section 15.5). The new default draw catches
  it in the buckets run, and the bucket level proof fails on a copy with
  this mutant, so it is not equivalent.
- 8 (default draw) and 4 (second draw), the test enable inverted at
  ``SE`` of the read gate of ``u_data_ram_low[6]`` and ``[0]``, only hold
  that gate open. The register file reads on an edge at which its
  ``ren_in`` is high, and the enable proof shows that ``ren_in`` implies
  the gate's enable at both macros, so the gate passes every such edge
  anyway. The read data is the same in every cycle and only the power
  changes, so no test at the ports can show them.
- 29 (default draw) and 102 (second draw) make ``rate_nonzero`` of a
  bucket always 1, since ``rate_fixed`` never has bit 20 set. The bucket
  level proof against release 1.4's scheduler proves all 2,844 cells
  equal with either mutant, and with ``rate_nonzero`` forced to 1 in all
  eight buckets, so both are equivalent.
- 27 (second draw), bit 2 of the count of picks not yet charged stuck
  at 0, cannot show. The buffer manager charges a copy exactly two
  registers after it starts, both cleared by the core reset, and a
  k-induction proof of the scheduler with that pipeline assumed shows
  that the count never passes 3 and that no pick adds to a count of 3
  without a charge. A copy that charges one cycle later fails that proof
  from reset at step 4. The line of ``mlb_sched`` that coverage leaves
  unreached is this state.
- 98 (second draw), ``core_rst`` stuck at 0 in ``core_response``, shows
  only on a register read taken two cycles before a core reset, where
  the design answers SLVERR with 0 and the mutant OKAY with the loaded
  word. The MLB interface and register reference, Section 6.2, allows
  either answer for a read taken before the reset, so the bench accepts
  both and no test written from it can kill the mutant.

16.7 Targets and CI
-------------------

The checks of the derivative's function and the CI steps that run them
are listed below. Every target builds or runs on the copy in
``build/deep/src``. After the sign-off of the final layout, ``make
signoff-deep`` also runs the enable proof and its self-test, the DR-19
and DR-24 copies, the cover self-test and the hand-placed mutants, with
the gates' enable slack on that layout.

====================================== ============================================= ===================
Target                                 Check                                         CI step
====================================== ============================================= ===================
``make deep-sources``                  the patches of releases 1.1, 1.3, 1.4, 1.5    deep-sources
                                       and 1.6 apply
``make deep-model-tests``              the model at both depths                      deep-model-tests
``make deep-cases-check``              the case patch equals what the model writes   deep-cases
``make deep-case-diff-selftest``       case differences and their damaged copies     deep-case-diff
``make deep-function``                 design, bench, mutants and coverage           deep-function
``make deep-gate-proof``               the enable proof of 38 ports                  deep-gate-proof
``make -j4 deep-gate-proof-selftest``  its four damaged copies                       deep-proof-selftest
``make deep-slice-ends``               DR-19 in the high macros                      deep-slice-ends
``make deep-select-stalls``            DR-24 with and without assertions             deep-select-stalls
``make deep-link-covers-selftest``     both cover properties, and the check without  deep-link-covers
                                       deep_collisions
``make -j4 deep-select-mutants``       the eight hand-placed mutants                 deep-select-mutants
``make deep-bench-four-state``         every run from X in the four-state simulator  deep-four-state
``make deep-equivalence``              placed netlist against the RTL                deep-equivalence
====================================== ============================================= ===================

16.8 Weaknesses
---------------

- The cover properties were reached once and twice, both in
  deep_collisions. A change of the design's timing could move the writes
  off the twins of the cells being read, and the cover check would then
  fail until the case is written again.
- The new cases place their copies by the lowest-free allocation of the
  MLB block specification, Section 17.2. The model's cell checks confirm
  the cells in the model's replays, and the bench sees the cells only
  through the data.
- The line-rate workload keeps to the low macros, so the high macros and
  the selects' high halves are exercised only by the cases that hold more
  than 128 cells.
- Runs 4 and 6, like the twelfth, are named by their case lists, since
  the bench's case list replaces the run name.
- Six survivors of Section 16.6 stand: two change power alone, two are
  proved equivalent, one is proved unreachable, and one differs only
  where the interface reference allows either answer.

17 Reserved-rate take at a burst of 0
=====================================

``RESERVED_RATE`` can be written at any time, and a burst of 0 is legal
(MLB interface and register reference, Section 3.2). A request made under
front-panel demand registers a take that is charged one cycle later, so a
take can be pending when a burst of 0 comes into force. The cap then
empties the level, and the take is dropped. The assertion
``reserve_never_short`` of the scheduler, in every release, states that a
charged take finds a beat in the level before the cap unless the burst in
the cycle of its request was 0, and that the level was and stays empty
when the take is dropped. Synthesis does not read it, and every level
rebuilt to its recorded netlist with it (runs R52 and R55).

The case reserve_burst_zero is written by ``scripts/reserve_case.py`` from
the model of each release, with sessions 0 to 3 at a snap length of 4,095,
every threshold at its top and ``lb_fp_demand`` high throughout. It runs
in two parts.

- Low rates (16 to 64) from a full bucket at grant latencies 1 to 3, with
  60 single-beat copies each, so that takes come in consecutive cycles
  while the bucket holds two beats.
- Twelve trials at rates of 128 to 511 and bursts of 2 to 20. The copies
  wait for held grants, whose reads then run on reserved credit, and the
  burst is written to 0 (rate 0 to 64) while a take is pending, then back
  to 8 before the drain. The bench sends no copy during a register write,
  so the grants are held to keep the reads going when the write lands.

The generator replays the model cycle by cycle and stops unless each of
the twelve trials drops a take. The model kept the level at -256 after
such a take until it was made to drop it, as the design does. No
expected copy or register read of any other case changed.

``make reserve-burst-zero`` runs the case in the four-state simulator on
releases 1.0, 1.1, 1.3, 1.4, 1.5 and 1.6, each on its own patched sources
and model, and passes on BENCH PASS with the simulator's exit status 0 and
no failure of the assertion. Before the assertion was mended every release
failed it, with 24 failures of ``reserve_never_short``, two in each trial
at the cycle in which the burst of 0 lands and the next (run R53). ``make
reserve-burst-zero-selftest`` runs the case on a copy of release 1.0 whose
credit test ignores the pending take, and passes only if the assertion
fails there (313 failures, the first at 365.824 ns). Both run in CI.

The weaknesses below stand.

- The bench targets that run every case from X (``make
  bench-four-state`` and those of the later releases) judge a run by its
  last line and not by the simulator's exit status, and ``make bench``
  builds Verilator without ``--assert``. Neither would have seen this
  assertion fail, since the bench's own checks passed.
- Whether each trial's burst of 0 meets a pending take is checked in the
  model's replay, not in the RTL. A change of the design's timing could
  move the write off the takes, and the case would then still pass. A
  copy of the RTL that keeps the level's gain under a burst of 0 failed
  the mended assertion once in each trial when tried by hand, but it is
  not a self-test.

