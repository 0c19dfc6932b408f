..
   ===========================================================================
   pair_engine_route_4.rst  routed engine with met1 held back
   ===========================================================================

==========================================
Pair Engine Route, Run 4
==========================================

1. Run
======

The placement and tree of run 3, with global-route adjustments of 0.50,
0.10, 0.10 and 0.05 on met1 to met4 and up to 100 congestion iterations
(``make -f flow/Makefile DESIGN=pair_engine ROUTE_ITERATIONS=25 final``,
THREADS=4, ROUTE_THREADS=8). The detailed router was capped at 25
iterations to keep the run within the time set aside for it.

2. Findings
===========

Global routing ended without overflow, with a quarter less demand on met1
than in run 3 and the difference taken by met3:

.. code-block:: text

   met1             41002         32080           78.24%             0 /  0 /  0
   met2             73597         52636           71.52%             0 /  0 /  0
   met3             55703         28992           52.05%             0 /  0 /  0
   met4             36295         18560           51.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1313829 um

Setup at global route was +0.004 ns after repair, again on the enables of
the matrix's column gates, launched from
``u_matrix.g_row_bank[3].candidate_row_q[0]``. Hold was +0.027 ns.

The detailed router started from fewer violations than in run 3 and fell
steadily from its fourth iteration:

=========== =============== ===============
Iteration   Run 3           Run 4
=========== =============== ===============
0           29,785          22,518
1           23,740          16,375
2           23,436          15,845
3           stopped         7,220
4                           3,775
5                           2,456
6                           1,562
7                           954
8                           754
9                           419
10                          215
11                          145
=========== =============== ===============

Each iteration took 3 to 9 minutes on 8 threads.

3. Fix
======

None was needed for routing. The remaining setup margin lies on the clock
gates' enables, whose clock pins the tree reaches about 1.3 ns before the
registers. Moving those pins later by a buffer on each gate's clock input
would return most of that margin, and is the next step if sign-off timing
misses there.

4. Results
==========

The figures at global route are given below.

=========================== =============== ===============
Figure                      Run 3           Run 4
=========================== =============== ===============
Global-route overflow       0               0
Global-route wire length    1,288,782 um    1,313,829 um
met1 demand                 43,492          32,080
Setup WNS at global route   +0.187 ns       +0.004 ns
Hold WNS at global route    +0.041 ns       +0.027 ns
Diodes                      214             262
=========================== =============== ===============

The detailed route was ended during its twelfth iteration, with 145
violations left, when the runs of the working session were stopped. No
final database, GDS, extracted timing or sign-off run exists for it. The
next run starts the detailed route again from this global route. At the
rate above it needs about 90 minutes on 8 threads to reach the point where
this one stopped, so the congestion over the pair matrix should be read
from this run's route guides first: a lower engine utilization or a
different split of the rows and columns across met2 and met4 may shorten
it.
