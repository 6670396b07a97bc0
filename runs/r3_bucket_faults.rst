.. ===========================================================================
.. r3_bucket_faults.rst    Scheduler faults found by the buckets run
.. ===========================================================================

=====================================
R3 Bucket faults in the scheduler
=====================================

The first run of the twelve testbench runs on the full RTL passed eleven
of them in Verilator and in the four-state simulator. The ``buckets`` run
failed:

.. code-block:: text

   FAIL 2013.241 ns [buckets]: read of 0510 gave 0000000c response 0,
        expected 0000000d under mask 1fffffff, response 0
   BENCH FAIL

Two scheduler faults and one fault of the case were behind it.

The reserved-rate bucket, charged one cycle after a request, capped its
level before the charge in the cycle after a take, and so lost a cycle of
gain at every take from a full bucket. At a rate of 8/256 beat and a burst
of one beat the block requested one slot in 34 cycles, against 33 by the
specification's rule (gain capped at the burst, then the take). The cap
now applies to the level after the pending take.

Class buckets are charged three cycles after the pick, when the copy
length is read from the link entry. A class with a burst of 64 bytes then
passed five copies before the first charge landed, where the model and the
interface reference allowed two. Each pick that is not yet charged now
reserves 4,111 bytes, the longest copy, so the next pick of that class
waits for the charge unless the burst covers it.

The case read the statistics counts 20 cycles from a copy of the counted
class, so the outcome hung on the AXI4-Lite access time. Its reads now fall
in the quiet part of each round, with the output paced at one beat in 257
cycles.

=========================== ================ ================
Figure                      Before           After
=========================== ================ ================
Reserved-rate request gap   34 cycles        33 cycles
Copies passed by a 64-byte  5                2
burst before the charge
Runs passing                11 of 12         12 of 12
=========================== ================ ================

The fixes are in commit cfed162.
