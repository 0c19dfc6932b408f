..
   ===========================================================================
   pair_engine_attempt_control.rst  present flow at the 50% start
   ===========================================================================

==========================================
Pair Engine Attempt, Control
==========================================

.. image:: pair_engine_attempt_control_congestion.png
   :width: 400

1. Run
======

The requirements start a partition at 50%. The engine's own flow, with
every setting of route 10 and only the start raised from 36% to 50% and
the placement density from 0.40 to 0.56, was taken to the global route in
the engine's first shape, 380 um wide, on four threads:

.. code-block:: sh

   make attempt-control THREADS=4

It is the reference for attempts a, b and c, which ran beside it from the
files of commit efda633 (``flow/pair_engine/attempts``). The outline was
389.16 x 829.60 um (322,847 um2) for 150,318 um2 of synthesis area.

2. Results
==========

The global route used 83% of the tracks and left 2,900 overflowing edges,
all but 146 of them on met2 to met4, in one band across the matrix:

.. code-block:: text

   met1             35006         30803           87.99%             2 /  1 / 146
   met2             53578         47992           89.57%             1 /  7 / 1134
   met3             49634         37800           76.16%             4 /  2 / 508
   met4             36295         27706           76.34%             1 /  5 / 1112
   Total           174513        144301           82.69%             8 / 15 / 2900

Setup at ss on the first global route was -5.935 ns, from row register
``u_matrix.g_row_bank[2].candidate_row_q[5]`` through the resolver to the
enable of row bank 3's clock gate. Repair on the routed wires brought it
to -0.467 ns on the same kind of path, with the wire capacitance counted
1.5 times (``grt_capacitance_scale``). Route 10 at 36% had +0.366 ns and
986 overflowing edges at the same point.

=============================== ===============
Figure                          Control
=============================== ===============
Cells after repair              27,069
Design area after repair        204,213 um2
Global route wire length        1,495,706 um
Track usage, met1 to met4       82.7%
Overflowing edges               2,900
Setup, first global route, ss   -5.935 ns
Setup after repair, ss          -0.467 ns
Hold after repair               +0.031 ns
=============================== ===============

The run was not routed in detail.
