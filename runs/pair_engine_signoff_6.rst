..
   ===========================================================================
   pair_engine_signoff_6.rst  whole sign-off of engine route 11
   ===========================================================================

==========================================
Pair Engine Sign-off, Run 6
==========================================

1. Run
======

The whole sign-off was run twice on the final database of engine route
11, the square engine at the 50% start, with its figures recorded each
time:

.. code-block:: sh

   signoff run signoff/pair_engine.toml --out build/signoff/pair_engine -j 6 --record

Each run took about 8 minutes. Between the route and the sign-off the
fill and final stages were run again at one thread by a picture target;
the GDS and netlist they wrote are byte for byte those of the eight-thread
run that the views were taken from.

2. Findings
===========

The first run failed only on the pending row of the outline goal, under
which nothing failed any more. With that row and the 36% start's rows
removed the second run passed:

.. code-block:: text

   SIGNOFF PASS pair_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

3. Results
==========

The table below sets the run against sign-off 5 of route 10.

=========================== =============== ===============
Figure                      Sign-off 5      Sign-off 6
                            (route 10, 36%) (route 11, 50%)
=========================== =============== ===============
Die area                    453,045 um2     322,710 um2
Setup WNS, ss               +0.987 ns       +0.614 ns
Hold WNS                    +0.041 ns       +0.046 ns
Clock slew, tt              122.3 ps        114.9 ps
Port skew, ss               0.191 ns        0.234 ns
Slew pins over, ss          0               0
Routed wire length          1,145,928 um    969,934 um
Cell area                   205,730 um2     198,070 um2
Power                       6.27 mW         5.76 mW
Checks passed               27              28
Verdict                     PASS            PASS
=========================== =============== ===============

The outline goal is the check added since sign-off 5. The power figure
rests on the typical-corner workload of the top's bench and the engine's
own extraction.
