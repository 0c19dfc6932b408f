..
   ===========================================================================
   pair_engine_route_7.rst  engine repaired for the routed capacitance
   ===========================================================================

==========================================
Pair Engine Route, Run 7
==========================================

.. image:: pair_engine_route_7.png
   :width: 160

1. Run
======

The placement and clock tree of run 6 were kept. The global route's repair
scaled the wire capacitance by 1.5 (``grt_capacitance_scale``), and the
route went on through detailed routing, fill, the final stage, extraction
at three corners, GDS and views, with four threads and eight for routing:

.. code-block:: sh

   make THREADS=4 engine-early-views engine-grt engine-final engine-views

2. Findings
===========

With the scaled capacitance the global route showed -5.162 ns of setup
before repair and +0.081 ns after it. Repair resized and buffered more of
the matrix's drivers, and the design area rose from 195,086 to
201,312 um2. The detailed route reached no violation in 12 iterations,
then three antenna rounds placed 310, 33 and 2 diodes, and the router
cleared the moved cells after each. The stage took 49 minutes on 8
threads.

The extraction of the routed layout now agrees with the repair's estimate,
with margin to spare:

.. code-block:: text

   STAGE 6_final
   setup wns ss      0.241 ns
   setup tns ss      0.000 ns
   hold wns          0.027 ns
   Design area 202175 um2 46% utilization.

3. Fix
======

None was needed for timing. The engine's views of this run were written
for the top and its sign-off run was started (``pair_engine_signoff_2``).

4. Results
==========

=========================== =============== ===============
Figure                      Run 6           Run 7
=========================== =============== ===============
Setup at global route, ss   +0.235 ns       +0.081 ns
                            (estimate)      (capacitance x 1.5)
Detailed route, 8 threads   65 min          49 min
Antenna diodes after route  357             345
Wire length, routed         1,119,730 um    1,124,886 um
Setup extracted, ss         -2.430 ns       +0.241 ns
Hold extracted             -0.023 ns       +0.027 ns
Utilization, routed         45%             46.1%
=========================== =============== ===============
