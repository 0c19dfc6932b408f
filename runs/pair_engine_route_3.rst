..
   ===========================================================================
   pair_engine_route_3.rst  global route without overflow, stalled detail
   ===========================================================================

==========================================
Pair Engine Route, Run 3
==========================================

1. Run
======

The timing-driven placement of run 1 came back, with the tree of run 2
(no non-default rules) and global-route adjustments of 0.20, 0.15, 0.15
and 0.10 on met1 to met4 (``make -f flow/Makefile DESIGN=pair_engine
route``, THREADS=4, ROUTE_THREADS=8).

2. Findings
===========

Global routing ended without overflow in 10 seconds:

.. code-block:: text

   met1             65358         43492           66.54%             0 /  0 /  0
   met2             70489         49694           70.50%             0 /  0 /  0
   met3             49634         18303           36.88%             0 /  0 /  0
   met4             36295         18807           51.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1288782 um

On the routed wires repair_design mended 42 slews, and 20 hold buffers
went in. Setup ended at +0.187 ns, on the enable of the matrix's column
gates (``u_resolver.row_alive_q[1]`` to
``u_matrix.g_column_bank[3].u_column_gate.u_icg``), whose clock pins see
the tree about 1.3 ns before the registers. 214 diodes cleared the
antenna rules.

Detailed routing did not converge. Each iteration took about 7 minutes on
8 threads, and the violations hardly fell:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29785.
   [INFO DRT-0199]   Number of violations = 23740.
   [INFO DRT-0199]   Number of violations = 23436.
   Short                0  16324      3   2380     66     49

Two thirds of them were shorts on met1. Global routing had put two thirds
of met1's capacity to wires, on the layer that the cells' pins and the
rails already crowd, while met3 was little more than a third used.

3. Fix
======

The run was stopped in its fourth iteration. That was early, because the
router's count usually falls most from the fourth iteration on, as run 4
shows. Run 4 holds back more of met1 so that horizontal wires go to met3,
and keeps the vertical layers nearly free. A first try with 0.60, 0.15,
0.10 and 0.10 left an overflow of 84 (56 of it on met4) after 30
congestion iterations. Run 4 takes 0.50, 0.10, 0.10 and 0.05 with up to
100 iterations.

4. Results
==========

=========================== =============== ===============
Figure                      Run 2           Run 3
=========================== =============== ===============
Global-route overflow       8,935           0
Global-route wire length    1,684,324 um    1,288,782 um
Setup WNS at global route   not reached     +0.187 ns
Hold WNS at global route    not reached     +0.041 ns
Design area                 190,549 um2     191,346 um2
Utilization                 61%             62%
Route violations            not reached     23,436 (3rd iteration)
=========================== =============== ===============
