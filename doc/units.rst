.. ===========================================================================
.. units.rst    MLB units and their internal interfaces
.. ===========================================================================

=========================
MLB units and interfaces
=========================

1 Hierarchy
===========

The top ``mlb`` instantiates the units below, one module per file in
``rtl/``. Signals between units are named ``<producer>_<meaning>`` and are
driven from registers unless this page says otherwise.

=================== ================= =============================================
Instance            Module            Clocks
=================== ================= =============================================
``u_core_reset``    mlb_reset_sync    core_clk
``u_cfg_reset``     mlb_reset_sync    cfg_clk
``u_tod_reset``     mlb_reset_sync    tod_clk
``u_intake``        mlb_intake        core_clk
``u_admit``         mlb_admit         core_clk
``u_bufmgr``        mlb_bufmgr        core_clk
``u_sched``         mlb_sched         core_clk
``u_output``        mlb_output        core_clk
``u_stats``         mlb_stats         core_clk
``u_tod``           mlb_tod           core_clk, tod_clk
``u_csr``           mlb_csr           cfg_clk, core_clk
=================== ================= =============================================

Macros: ``u_bufmgr.u_data_ram[0..7]`` and ``u_bufmgr.u_link_ram`` are
``mlb_ram_128x64``; ``u_stats.u_stats_ram`` is ``mlb_ram_64x64``. Each
wrapper holds one ``fakeregfile_128x64`` or ``fakeregfile_64x64`` named
``u_macro``. Clock gates are ``mlb_clock_gate`` and synchronizers
``mlb_sync``.

2 Common signals
================

======================== ===== ===================================================
Signal                   Width Meaning
======================== ===== ===================================================
``core_rst``             1     core reset, active high, synchronous to core_clk
``cfg_rst``              1     configuration reset, active high, on cfg_clk
``tod_rst``              1     time-of-day reset, active high, on tod_clk
``stats_run``            1     from mlb_stats: high once the core is out of reset
                               and the 64-entry clear is done; ports accept only
                               while it is high
``scan_en``              1     test enable of every clock gate
======================== ===== ===================================================

Every core_clk unit resets its state on ``core_rst``. A unit whose port
accepts transfers qualifies the accept with ``stats_run``.

3 Configuration (mlb_csr to core units)
========================================

cfg_clk registers read directly by core_clk logic. The clocks are
synchronous, so these are single-cycle paths of core_clk. Vectors are
packed with index 0 in the low bits.

============================= ============== ===========================================
Signal                        Width          Meaning
============================= ============== ===========================================
``csr_session_enable``        SESSIONS       enable per session
``csr_session_snap``          12*SESSIONS    snap length per session
``csr_class_thresh``          7*8            threshold per class
``csr_class_weight``          8*8            WRR weight per class
``csr_class_rate``            16*8           bucket rate per class, 1/256 byte a cycle
``csr_class_burst``           16*8           bucket burst per class, bytes
``csr_bucket_enable``         8              bucket on per class
``csr_reserved_rate``         9              reserved rate, 1/256 beat a cycle
``csr_reserved_burst``        8              reserved burst, beats
============================= ============== ===========================================

4 Intake to admission (mlb_intake to mlb_admit)
===============================================

One output beat per cycle at most, no backpressure (admission consumes
every beat). The beat is already stamped, realigned, truncated and padded.

======================== ===== ======================================================
Signal                   Width Meaning
======================== ===== ======================================================
``intake_valid``         1     an output beat
``intake_data``          512   output beat data, zero past the copy end
``intake_first``         1     first beat of the copy
``intake_last``          1     last beat of the copy
``intake_class``         3     class from mir_tuser
``intake_session``       6     session
``intake_length``        13    copy length L in bytes, stamp included
``intake_cells``         7     ceil(L / 64)
``intake_enabled``       1     the session was enabled on the first beat
``intake_length_error``  1     pulse, once per copy whose tlast disagreed
======================== ===== ======================================================

The fields other than data are registered, loaded on the first beat and
held for the whole copy. ``intake_data`` is the realign wiring and the
tail mask, one gate level after the intake's registers.

5 Admission to buffer manager (mlb_admit to mlb_bufmgr)
=======================================================

One cell write per cycle at most, no backpressure. Admission never
promises more than 120 cells, so the buffer manager always has a cell.

======================== ===== ======================================================
Signal                   Width Meaning
======================== ===== ======================================================
``admit_valid``          1     write one cell
``admit_data``           512   cell data
``admit_first``          1     first cell of a copy
``admit_last``           1     last cell of a copy
``admit_class``          3
``admit_session``        6
``admit_length``         13    copy length L
``bufmgr_cell_freed``    1     from mlb_bufmgr: one cell returned to the free map
======================== ===== ======================================================

mlb_admit keeps the occupancy, adds a copy's cells when it is admitted and
subtracts one for each ``bufmgr_cell_freed``.

6 Buffer manager, scheduler and output
======================================

These three units share one design. The buffer manager owns the free
bitmap, the heads, tails, per-class counts, the link macro and the data
macros. The scheduler owns the WRR pointer, credits, token buckets and the
reserved-rate bucket, and picks one copy ahead. The output owns the skid,
the request and grant counters and the output register. Their mutual
signals are internal to that group.

The scheduler also takes ``admit_valid``, ``admit_first`` and
``admit_class`` directly, so a copy can be picked in the cycle in which its
first cell is written. A few signals inside this group (``sched_start_ok``,
``sched_beat_ok``, ``output_space_ok`` and the per-class copy flags) are one
or two gates from registers, and ``bufmgr_read_issue`` and
``bufmgr_copy_start`` come from the link macro's read data late in the
cycle, so their users only select or register them.

mlb_output to the ports: ``lb_*``. Counter: ``output_stray_grants`` (32).

7 Statistics (mlb_sched to mlb_stats)
=====================================

======================== ===== ======================================================
Signal                   Width Meaning
======================== ===== ======================================================
``sched_count_valid``    1     count one copy
``sched_count_session``  6
``sched_count_bytes``    13    copy length L
``stats_stall``          1     from mlb_stats: no copy may start in this cycle, so
                               no count arrives three cycles later
======================== ===== ======================================================

8 Core-side reads (mlb_csr to mlb_stats and counters)
=====================================================

The core_clk part of mlb_csr reads the core-side registers. A statistics
read is a one-cycle request; at most one is outstanding.

======================== ===== ======================================================
Signal                   Width Meaning
======================== ===== ======================================================
``csr_stats_read``       1     read one statistics entry
``csr_stats_session``    6
``stats_read_done``      1     pulse with the entry, every earlier count included
``stats_read_data``      64    [28:0] packets, [63:29] bytes
``admit_drops``          48*8  drop counters
``admit_length_errors``  32
``admit_disabled_drops`` 32
``admit_occupancy``      7
``output_stray_grants``  32
``tod_time``             64    time in ns
======================== ===== ======================================================

9 Time of day (mlb_tod to mlb_intake)
=====================================

``tod_time`` (64) is the time in ns, registered in core_clk. The intake
samples it for the stamp. ``tod_load_*`` ports belong to mlb_tod.
