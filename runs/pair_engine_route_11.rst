..
   ===========================================================================
   pair_engine_route_11.rst  square engine at the 50% start, routed
   ===========================================================================

==========================================
Pair Engine Route, Run 11
==========================================

.. image:: pair_engine_route_11_units.png
   :width: 300

1. Run
======

Attempt c (``pair_engine_attempt_c.rst``) was taken over as the engine's
build: a core of 1,220 sites at a 50% start, a placement density of 0.56,
and the scan ports leaving the top 70% of the period. The engine was built
from RTL to its views on eight threads, from the files of commit 581a70f:

.. code-block:: sh

   make engine THREADS=8

The run was made twice from the floorplan to the global route, because a
comment change in its settings restamped the stages. The second pass gave
the same global route to the figure (+0.323 ns, 427 overflowing edges) and
was stopped there; the routed stages come from the first.

2. Results
==========

The outline is 570.40 x 565.76 um (322,710 um2), under the goal of
330,000 um2. The tree stage measured its register groups against the
mean as in route 10, and the registers behind no gate stood 0.086 ns
before it (route 10: 0.434 ns). The detailed route reached no violation
in its first pass and after each of three antenna rounds, which placed
201, 38 and 5 diodes on 76, 10 and 1 nets. The ECO stage on the routed
wires resized 6 cells and routed 19 nets again.

.. code-block:: text

   STAGE 6_final
   setup wns ss      0.628 ns
   hold wns          0.047 ns
   Design area 203225 um^2 65% utilization.

The worst path runs from the resolver's ``column_alive_q[3]`` into the
enable of row bank 1's clock gate, as in the attempts. The table below
sets the run against route 10.

=============================== =============== ===============
Figure                          Route 10        Route 11
=============================== =============== ===============
Start                           36%             50%
Die                             389 x 1,164 um  570 x 566 um
Die area                        453,045 um2     322,710 um2
Hold buffers after the tree     382             234
Global route track usage        67.4%           79.6%
Overflowing edges, global route 986             427
Setup at global route, ss       +0.366 ns       +0.323 ns
Routed wire length              1,145,928 um    970,075 um
Setup extracted, ss             +1.001 ns       +0.628 ns
Hold extracted                  +0.038 ns       +0.047 ns
Design area                     212,925 um2     203,225 um2
Routed utilization of the core  48.6%           65.3%
=============================== =============== ===============

The route stage's log was overwritten by the stopped second pass, so the
figures above come from the stage's reports and the first pass's output
as it ran. The routed utilization is over the project check's allowance
of 8 points for scan, repair and the tree, since the tree and its copies
take about 20,000 um2 at either start.

Its sign-off follows (``pair_engine_signoff_6``). These views are the
top's from run ``associator_route_10`` on.

Rebuild from an empty build folder
==================================

The engine was built again by ``make top THREADS=8`` in a fresh clone of
commit b351633 with an empty ``build/``. Its synthesized netlist, its
abstract and its ss view are identical to this run's, and its final
report gives the same figures (setup +0.628 ns, hold +0.047 ns, 203,225
um2). Its GDS has the same 3,205,439 records, and differs only in the date
stamps of the library and its 116 structures. The top's part of that
rebuild matched run ``associator_route_11`` up to its global route (the
same setup +0.787 ns, hold +0.083 ns, 482,823 tracks of demand and
4,042,427 um of wire). It was stopped in its detailed route at the end of
the session, and no sign-off was run on it.
