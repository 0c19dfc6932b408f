..
   ===========================================================================
   pair_engine_signoff_5.rst  whole sign-off of engine route 10
   ===========================================================================

==========================================
Pair Engine Sign-off, Run 5
==========================================

1. Run
======

The whole sign-off was run twice on the final database of engine route
10, with its figures recorded each time:

.. code-block:: sh

   signoff run signoff/pair_engine.toml --out build/signoff_rec/pair_engine -j 4 --record

Each run took about 10 minutes.

2. Findings
===========

The first run failed only on the engine's four pending rows of sign-off
4 (port skew, hold, slew, capacitance), under which nothing failed any
more. With those rows removed the second run passed:

.. code-block:: text

   SIGNOFF PASS pair_engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The registers behind no clock gate are now within 0.191 ns of the mean
arrival at ss (0.3 ns allowed), and the worst clock pin sees 122 ps at tt.

3. Results
==========

=========================== =============== ===============
Figure                      Sign-off 4      Sign-off 5
                            (route 9)       (route 10)
=========================== =============== ===============
Setup WNS, ss               +0.737 ns       +0.987 ns
Hold WNS                    -0.003 ns       +0.041 ns
Clock slew, tt              119.9 ps        122.3 ps
Port skew, ss               0.554 ns        0.191 ns
Clock latency, ss (mean)    3.303 ns        3.403 ns
Slew pins over, ss          8               0
Capacitance pins over, ss   1               0
Cell area                   207,623 um2     205,730 um2
Power                       6.15 mW         6.27 mW
Checks passed               24              27
Verdict                     FAIL            PASS
=========================== =============== ===============

The power figure rests on the typical-corner workload of the top's bench
and the engine's own extraction.
