..
   ===========================================================================
   pair_engine_attempt_c.rst  square engine at the 50% start
   ===========================================================================

==========================================
Pair Engine Attempt C, Square Engine
==========================================

.. image:: pair_engine_attempt_c_congestion.png
   :width: 400

1. Cause and change
===================

In the control, nine tenths of the overflow lay on met2 and met4 in one
band across the matrix. The engine was 380 um wide so that four engines
fit side by side in the top's east leg, and its vertical layers had only
that width for all the traffic between the pins on the north edge and the
matrix in the south. Attempt c keeps the area and makes the engine square,
1,220 sites (561.2 um) of core, with the pins on the north edge as before.
At the top, four square engines stand as two pairs facing each other
across a band of top logic: the south pair in R0, the north pair mirrored
under the notch, with channels of 40 um inside each pair.

.. code-block:: sh

   make attempt-c THREADS=4

2. Results
==========

The outline was 570.40 x 565.76 um (322,710 um2). The global route used
80% of the tracks and left 410 overflowing edges, a seventh of the
control's, with no band across the matrix:

.. code-block:: text

   met1             35296         30175           85.49%             1 /  0 /  2
   met2             52840         44998           85.16%             0 /  1 /  2
   met3             49909         38598           77.34%             3 /  1 / 232
   met4             35920         24963           69.50%             2 /  2 / 174
   Total           173965        138734           79.75%             6 /  4 / 410

The table below compares it with the control, both at the 50% start.

=============================== =============== ===============
Figure                          Control         Attempt c
=============================== =============== ===============
Outline                         389 x 830 um    570 x 566 um
Global route wire length        1,495,706 um    1,416,970 um
Track usage, met1 to met4       82.7%           79.8%
Overflowing edges               2,900           410
Setup, first global route, ss   -5.935 ns       -3.874 ns
Setup after repair, ss          -0.467 ns       +0.341 ns
Hold after repair               +0.031 ns       +0.052 ns
Design area after repair        204,213 um2     203,154 um2
=============================== =============== ===============

The worst path after repair still runs from the resolver's
``column_alive_q[5]`` into the enable of row bank 1's clock gate. Route 10
at 36% had +0.366 ns and 986 overflowing edges at the same point, so the
square engine at 50% reaches the global route as well as the narrow one
at 36%.

.. image:: pair_engine_attempt_c_units.png
   :width: 400

3. Verdict
==========

Attempt c is the best of the three and is taken to the detailed route and
sign-off as the engine's build (Pair Engine Route, Run 11). The top is
built again around two facing pairs (Associator Route, Run 10).
