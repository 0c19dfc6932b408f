..
   ===========================================================================
   pair_engine_route_5.rst  engine routed to GDS and signed off once
   ===========================================================================

==========================================
Pair Engine Route, Run 5
==========================================

.. image:: pair_engine_route_5.png
   :width: 240

1. Run
======

The detailed route was started again from the global route of run 4, this
time without an iteration cap, then taken through fill, the final stage,
extraction at three corners, GDS and views, and the whole sign-off
(``signoff run signoff/pair_engine.toml --record``):

.. code-block:: sh

   make -f flow/Makefile DESIGN=pair_engine THREADS=4 ROUTE_THREADS=8 route final views

The route took 3 h 33 min on 8 threads. The router's first pass needed 29
iterations to reach no violation, with the same counts as run 4 up to its
twelfth. Antenna repair then placed 99 diodes and 3 jumpers on 19 nets,
after which the second pass needed 40 iterations, and a third round of 2
diodes 7 more:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 19 net violations.
   [INFO GRT-0015] Inserted 99 diodes.
   [INFO DRT-0199]   Number of violations = 7461.
   ...
   route violations 0
   antenna nets 0

2. Findings
===========

Sign-off passed 24 checks, DRC, LVS, antenna, routing, drop, power,
equivalence, gate-level simulation and crossings among them, and failed
slack, clocks and electrical:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -3.162 ns, u_matrix.g_row_bank[3].candidate_row_q[0]$_DFF_P_/Q
        to u_matrix.g_column_bank[3].u_column_gate.u_icg/GATE; 63 of 5960 endpoints miss
   fail hold/func/tt_025C_1v80: -0.050137 ns; 12 of 5960 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.034534 ns; 23 of 5960 endpoints miss
   fail slew/func/tt_025C_1v80: 489.88 ps (at most 150), u_matrix.g_row_bank[3].candidate_row_q[2]$_DFF_P_/CLK
   fail slew/func/ss_100C_1v60: 1847 pins over; worst 3.517 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 182 pins over; worst 242.9 fF (at most 102.5)

The global route had promised +0.004 ns. The worst net,
``u_matrix.candidate_e[23]``, has 6 pins over a bounding box of 322 um and
1,073 um of routed wire, and the leaf clock net of row bank 3 has 1,134 um
for 19 sinks. The router's detours over the matrix, where met2 and met4
are nearly full, made the matrix's long nets about three times their
bounding boxes. A register driving 0.24 pF then has an output slew of
3.5 ns at ss, which costs the gate enables 3 ns.

3. Fix
======

A repair stage (``5_4_repair``) now follows the detailed route. It reads
the extraction of the routed layout at all three corners, repairs long
clock wires, slew, capacitance, setup and hold, removes the wires of every
net on a changed cell and routes them again. On the engine it brought
setup to +0.018 ns and hold to +0.050 ns before routing, with 312 cells
resized, 15 buffers and 386 hold buffers, but those moved cells in the
full matrix and left 2,987 nets to route again:

.. code-block:: text

   repair touched 2987 nets
   [INFO DRT-0199]   Number of violations = 59232.

That is eight times the count from which the second pass of this run
needed 40 iterations, so the repair run was stopped after its first
iteration. The matrix is wire-bound on four metals at 61% utilization,
and the next engine run needs a taller core, so that the long nets route
near their bounding boxes, before any repair on routed wires. The two mutants that survived (``hit_loader.sv`` line 244 and
``point_buffer.sv`` line 90) are listed as weaknesses of the bench; the
check itself passed.

4. Results
==========

The main figures of the sign-off run are given below.

=========================== ==================
Figure                      Run 5
=========================== ==================
Detailed-route violations   0
Antenna nets                0
Cell area                   185,651 um2
Utilization of the core     61%
Wire length                 964,160 um
Setup WNS, ss               -3.162 ns
Hold WNS, tt / ff           -0.050 / -0.035 ns
Clock slew, tt              490 ps (limit 150)
Power                       5.13 mW
=========================== ==================
