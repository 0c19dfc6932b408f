..
   ===========================================================================
   pair_engine_attempt_a.rst  evaluators fenced as a 6 x 6 array
   ===========================================================================

==========================================
Pair Engine Attempt A, Evaluator Array
==========================================

.. image:: pair_engine_attempt_a_units.png
   :width: 300

1. Cause and change
===================

The matrix packs to the placement density wherever the placer puts it,
and its long nets routed at about three times their bounding boxes. The
routed wire of route 10 was divided by what each net feeds: nets that end
only in the evaluation registers, the evaluators' own logic, carried
335,000 um of its 1,146,551 um (29%), more than any other unit; the
orderings carried 107,000 um (9%) and the clock 148,000 um (13%).

Attempt a places the evaluators as the 6 x 6 array that they are. The
floorplan stage (``place_regions`` in ``flow/pair_engine/floorplan.py``)
finds each evaluator's registers by name
(``u_matrix.g_eval_bank[i].candidate_row_e[j]`` and
``quality_row_e[8j..8j+7]``), traces their input cones back to registers
and ports, and gives every cell that feeds only one evaluator to that
evaluator's group. Each group is fenced into tile (i, j) of an array in
the south of the core: phi hit i along row i, z hit j down column j, with
10 um channels between the tiles for the orderings, the row and column
registers and the buffers.

.. code-block:: text

   matrix array: 6 x 6 evaluators, 9653 cells, 54106 um2; 386 cells shared by several evaluators stay free
   matrix array: tiles 53.3 x 68.0 um at a pitch of 63.3 x 78.0 um, 468 um of the core's 819 um height

2. Results
==========

The first run filled each tile to half its area. Its repair on the routed
wires then found no room for a resized cell in its tile (DPL-0017) on a
second start, so the record's pictures come from a run at 45%. Both ran
at 4 threads, the second with the engine's new scan budget in its
constraints, which no binding path uses. The table below gives both
against the control.

=============================== =============== =============== ===============
Figure                          Control         Tiles at 50%    Tiles at 45%
=============================== =============== =============== ===============
Global route wire length        1,495,706 um    1,675,568 um    not kept
Track usage, met1 to met4       82.7%           94.6%           99.3%
Overflowing edges               2,900           8,079           13,334
Setup, first global route, ss   -5.935 ns       -3.046 ns       -12.076 ns
Setup after repair, ss          -0.467 ns       +0.109 ns       -2.139 ns
Hold after repair               +0.031 ns       +0.041 ns       -0.027 ns
=============================== =============== =============== ===============

.. image:: pair_engine_attempt_a_congestion.png
   :width: 400

The evaluators hold 36% of the synthesis area, but their fenced array
takes 57% of the core's height, so the rest of the engine (loader,
buffers, resolver, sorter and the orderings) is packed into the north 43%
at about 72% by synthesis area alone. The overflow covers that part
whole, and the channels between the tiles, which carry the orderings and
the row and column fields, overflow as well. The wiring grew by 12% over the control,
since the orderings and the row and column registers are drawn between
tiles that the fences hold apart.

3. Verdict
==========

Attempt a misses. Fencing the evaluators moves the congestion from the
matrix to the rest of the engine. It was not routed in detail.
