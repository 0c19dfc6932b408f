..
   ===========================================================================
   pair_engine_route_1.rst  first clock tree and global route of the engine
   ===========================================================================

==========================================
Pair Engine Route, Run 1
==========================================

1. Run
======

The first pass of the new stages on the placed engine of run 5 of
placement (``make -f flow/Makefile DESIGN=pair_engine grt``, THREADS=4).
The tree was built with the builder's default non-default rule on its
root nets, and global routing took adjustments of 0.60, 0.45, 0.20 and
0.15 on met1 to met4.

2. Findings
===========

The clock tree stage closed at once. Setup had 1.944 ns of slack at ss,
and 197 hold buffers took hold from -0.700 ns to +0.053 ns at ff.

Global routing did not converge. After its first 50 congestion iterations
it dropped the non-default rule of the four row-bank clock roots and
started another 50, and so on, for eight minutes:

.. code-block:: text

   met1       Horizontal      84801         29753          64.91%
   met2       Vertical        86926         46321          46.71%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_matrix.g_row_bank\[3\].row_clk

The run was stopped. Trial routes of ten iterations on the same database
(``-allow_congestion``) gave the overflow listed below. Every overflowed
cell was vertical, on met2 and met4, between y = 180 and 400 um, where the
pair matrix sits.

=========================== =============== ===============
Adjustment met1 to met4     Overflow        Wire length
=========================== =============== ===============
0.30, 0.30, 0.15, 0.10      496             1,367,338 um
0.20 on all                 54              1,352,027 um
=========================== =============== ===============

3. Fix
======

Run 2 tried routability-driven global placement to spread the matrix,
with 0.40, 0.20, 0.15 and 0.10, and a tree without non-default rules
(``-apply_ndr none``), so that the router no longer restarts its
iterations net by net.

4. Results
==========

=========================== ===============
Figure                      Run 1
=========================== ===============
Setup WNS after the tree    +1.944 ns
Hold WNS after the tree     +0.055 ns
Utilization after the tree  61%
Global route                not converged
=========================== ===============

No detailed routing was run.
