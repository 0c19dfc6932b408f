..
   ===========================================================================
   pair_engine_place_4.rst  placement of the engine at eight hits a view
   ===========================================================================

==========================================
Pair Engine Placement, Run 4
==========================================

1. Run
======

The fourth pass used the engine RTL of 01:35 with HITS_PER_VIEW at 8 and
the flow scripts in their present form. Synthesis gave 37,035 cells and
253,109 um2 of cell area with 4,321 flops. The die came out at
389.16 x 1,389.92 um, at 55.1% utilization after scan replacement.

2. Findings
===========

No endpoint failed after repair_design. The worst path is again the ghost
resolver's round, from ``u_resolver.column_alive_q[7]`` to
``u_resolver.column_alive_q[2]``, with 2.354 ns of slack. The five chains
hold 864 or 865 flops each.

.. code-block:: text

   STAGE 4_place
   setup wns ss      2.354 ns
   setup tns ss      0.000 ns
   hold wns ff      -0.347 ns
   Design area 293527 um^2 56% utilization.

3. Fix
======

None was needed. The database of this run was replaced by run 5 before
views were written, so no views exist for it.

4. Results
==========

The figures after detailed placement are given below (setup at ss, hold
at ff with ideal clocks and no hold repair).

=========================== =============== ===============
Figure                      Run 3           Run 4
=========================== =============== ===============
Synthesis cells             48,437          37,035
Setup WNS                   +1.621 ns       +2.354 ns
Setup TNS                   0.000 ns        0.000 ns
Hold WNS                    -0.387 ns       -0.347 ns
Design area                 321,179 um2     293,527 um2
Utilization                 55%             56%
Cells (with taps)           56,067          43,577
=========================== =============== ===============
