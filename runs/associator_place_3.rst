..
   ===========================================================================
   associator_place_3.rst  placement with the engine's placed outline
   ===========================================================================

==========================================
Associator Placement, Run 3
==========================================

1. Run
======

Run 3 repeated run 2 with the abstract written from the engine's placed
database, which has grown to 389.16 x 1,389.92 um. The netlist, the stub
timing of the engine and the stage scripts were those of run 2. The
quadrant follows from the synthesis area, so the outline grew with the
engine:

.. code-block:: text

   outline: synthesis area 4.6637 mm2, quadrant 1900 um, L core 10.667 mm2, utilization 0.446 against 0.44
   floorplan: engine positions west to east serve groups [3, 2, 0, 1], longest read run 3312 um

With the taller engines, the read registers of group 1 stand level with
the engines' pins while those of group 0 lie 570 um below them. Group 1
therefore takes the easternmost position, and ``u_engine0`` the one beside
it.

2. Results
==========

The figures of runs 2 and 3 are given below, with setup at ss and hold at
ff on ideal clocks, after global routing.

=============================== =============== ===============
Figure                          Run 2           Run 3
=============================== =============== ===============
Quadrant                        1,784 um        1,900 um
Setup WNS after placement       +1.704 ns       +1.869 ns
Setup WNS after global route    +0.242 ns       +0.782 ns
Setup TNS after global route    0.000 ns        0.000 ns
Worst bank read path            +4.974 ns       +4.973 ns
Worst core_clk path             +1.272 ns       +1.039 ns
Hold WNS after global route     +0.089 ns       +0.088 ns
Buffers from repair_design      58              32
Global route overflow           0               0
Wire length                     3.003 m         3.105 m
Design area                     4,238,690 um2   4,811,801 um2
Utilization over the L          45.1%           45.1%
=============================== =============== ===============

The worst path is again the reset bypass from ``test_mode``, which only
the flow's own mode times. ``flow/check_floorplan.py`` passed, and the
early sign-off run on the placed database ended SIGNOFF PARTIAL with lock,
constrained, exceptions, sdc and placement passed. The layout is shown in
``associator_place_3.png``.

3. Not checked
==============

The same limits as in run 2 apply: ideal clocks, stub engine timing and
no stitched scan chains in the run itself.
