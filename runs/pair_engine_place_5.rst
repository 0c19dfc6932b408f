..
   ===========================================================================
   pair_engine_place_5.rst  placement of the engine at six hits a view
   ===========================================================================

==========================================
Pair Engine Placement, Run 5
==========================================

1. Run
======

HITS_PER_VIEW was set to 6 in the package after run 4, and
the flow was run again by ``make -f flow/Makefile DESIGN=pair_engine
views image ci``. Synthesis gave 21,517 cells and 150,318 um2 of cell area
with 2,951 flops. The die came out at 389.16 x 829.60 um, at 55.9%
utilization after scan replacement. The picture of this placement is
``pair_engine_place.png`` (flops blue, buffers orange, logic green, met4
straps red).

2. Findings
===========

No endpoint failed after repair_design. The worst register-to-register
path runs from ``u_resolver.column_alive_q[5]`` to
``u_sorter.g_list[1].order_q[2]`` with 3.453 ns of slack. Output ports
(``point_data[9]`` first) have 3.297 ns and input ports 3.61 ns.

.. code-block:: text

   STAGE 4_place
   setup wns ss      3.297 ns
   setup tns ss      0.000 ns
   hold wns ff      -0.307 ns
   Design area 177760 um^2 57% utilization.
   cells 25564

The five chains hold 590 or 591 flops each. The views, the CI checks and
the early sign-off (SIGNOFF PARTIAL, lock, placement, exceptions,
constrained and sdc passed) were run on this database.

3. Fix
======

None was needed.

4. Results
==========

The figures after detailed placement are given below (setup at ss, hold
at ff with ideal clocks and no hold repair).

=========================== =============== ===============
Figure                      Run 4 (N = 8)   Run 5 (N = 6)
=========================== =============== ===============
Synthesis cells             37,035          21,517
Scan flops                  4,321           2,951
Die height                  1,389.92 um     829.60 um
Setup WNS                   +2.354 ns       +3.297 ns
Setup TNS                   0.000 ns        0.000 ns
Hold WNS                    -0.347 ns       -0.307 ns
Design area                 293,527 um2     177,760 um2
Utilization                 56%             57%
Cells (with taps)           43,577          25,564
=========================== =============== ===============

Routing, the clock tree and hold repair were not run, so no overflow or
DRC figure exists.
