..
   ===========================================================================
   pair_engine_signoff_2.rst  whole sign-off of engine route 7
   ===========================================================================

==========================================
Pair Engine Sign-off, Run 2
==========================================

1. Run
======

The whole sign-off was run on the final database of engine route 7, with
its figures recorded:

.. code-block:: sh

   signoff run signoff/pair_engine.toml --out build/signoff/pair_engine -j 4 --record

2. Findings
===========

Slack now passes at every corner and mode. Setup has +0.219 ns at ss and
hold +0.023 ns. The check was marked failed only because the pending rows
for setup and hold still stood with nothing under them, and those rows were
removed. DRC, LVS, antenna, routing, drop, power, equivalence, gate-level
simulation, crossings, bench, coverage and mutants pass.

.. code-block:: text

   SIGNOFF FAIL pair_engine (not signed off): 24 passed; failed: slack;
     open: clocks, electrical
   slack pending/setup/* nothing fails under the pending row
     pair_engine:slack:setup/*: remove the row
   clocks slew/func/tt_025C_1v80 272.07 ps (at most 150),
     u_matrix.g_row_bank[1].quality_row_q[26]$_DFF_P_/CLK; 235 of 2951 pins over
   electrical slew/func/ss_100C_1v60 6 pins over; worst _18100_/A2 1.574 ns (at most 1.5)
   electrical capacitance/func/ss_100C_1v60 1 pins over; worst place645/X 205.7 fF

Two items stay open. The clock pins of the matrix's row registers see up to
272 ps at tt, on leaves below the row clock gates. The engine's tree was
built before the top's tree took its far-sink buffers and smaller leaf
clusters, and those settings are the next engine run's. Six gate inputs
miss the slew limit at ss by up to 74 ps and one buffer its capacitance
limit by 7 fF, for an ECO on the routed database.

3. Results
==========

=========================== =============== ===============
Figure                      Sign-off 1      Sign-off 2
                            (route 5)       (route 7)
=========================== =============== ===============
Setup WNS, ss               -3.162 ns       +0.219 ns
Hold WNS                    -0.050 ns       +0.023 ns
Clock slew, tt              490 ps          272 ps
Clock pins over 150 ps      205             235
Slew pins over, ss          1,847           6
Capacitance pins over, ss   182             1
Power                       5.13 mW         5.38 mW
Checks passed               24              24
=========================== =============== ===============

The power figure rests on the typical-corner workload of the top's bench
and the engine's own extraction.
