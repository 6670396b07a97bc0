.. ===========================================================================
.. r4_placement_after_fixes.rst    Placement after the scheduler fixes
.. ===========================================================================

=======================================
R4 and R5 Placement after the fixes
=======================================

R4 placed the RTL with the scheduler fixes of R3. Func timing fell to
-8.9 ps on the session lookup path from a session's enable register in the
``cfg_clk`` domain to the copy length register of the intake:

.. code-block:: text

   slack levels cells  wires start                                   end
    -8.9     20 654.8   10.0 u_csr.g_session[25].g_present.enable/QN u_intake.intake_length[11]/D
    30.0     26 721.6    1.8 u_csr.g_class[6].rate[5]/QN             u_sched.g_bucket[6].level[25]/D

The path did not change between R2 and R4, and synthesis mapped it
differently, so it is a path of about 20 levels that sits at the edge of
the period. It is within the -45 ps target.

R5 changed only the register-file wrappers: the write mask now follows the
write enable instead of a tie cell. Repair then added 370 buffers behind
tie cells, not 1,009, and func timing returned to +18.4 ps with the
token-bucket loop worst again:

.. code-block:: text

   func   wns max 0.00   worst slack max 18.37    worst slack min 27.17
   shift  wns max 0.00   worst slack max 1965.28  worst slack min 27.17

   slack levels cells  wires start                              end
    18.4     26 752.3   2.1 u_sched.g_bucket[4].level[0]/QN    u_sched.g_bucket[4].level[19]/D

=========================== ========== ==========
Figure                      R4         R5
=========================== ========== ==========
Func WNS (ps)               -8.9       +18.4
Shift WNS (ps)              +1,970.6   +1,965.3
Hold, worst (ps)            +26.2      +27.2
Placed standard cells       n/a        34,617
Buffers behind tie cells    1,009      370
Utilization                 54.7%      54.6%
SLVT share of cells         n/a        6.2%
=========================== ========== ==========

The picture below is the placed layout of R5.

.. image:: images/mlb_placed.png

The paths to watch once the clock tree and wires are real are the
token-bucket loop (26 levels) and the session lookup into the intake
length (20 levels). Not run: the clock tree, routing, the FF corner and
IR drop.
