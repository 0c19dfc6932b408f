..
   ===========================================================================
   pair_engine_route_6.rst  taller engine core, routed with the overflow left
   ===========================================================================

==========================================
Pair Engine Route, Run 6
==========================================

1. Run
======

Run 5 had shown that the pair matrix routes at 50% only with detours. The
engine was placed again in a core of 36% at the start, and four settings of
placement and global route were taken to the global route side by side,
each with four threads (``make -f flow/Makefile DESIGN=pair_engine grt``,
the variants in folders of their own). The one with the least overflow was
then routed in detail with eight threads and its antenna rounds.

2. Findings
===========

The die grew from 389.16 x 829.60 um to 389.16 x 1164.16 um. The overflow
of every variant lay in one band over the matrix, between 200 and 600 um
from the south edge, across the whole width, and nine tenths of it was on
the vertical layers. A taller core did not help, since the matrix packs to
the target density whatever the core's size, and its wiring grows with the
area that the placer gives the rest.

=========== ======= ======= ============== ============= ========== ===========
Variant     Start   Density Adjustments    Global route  Overflow   Wire length
                            met1 to met4   setup, ss     edges      um
=========== ======= ======= ============== ============= ========== ===========
A           36%     0.48    .60 .45 .20 .15 (not reached) 3,745      1,620,637
B           32%     0.44    .60 .45 .20 .15 (not reached) 4,311      1,831,770
C           36%     0.40    .55 .35 .15 .10 +0.235 ns     814        1,630,442
D, routab.  36%     0.45    .55 .35 .15 .10 (not reached) 1,151      1,737,978
=========== ======= ======= ============== ============= ========== ===========

Variant C was kept, with the overflow left to the detailed router
(``route_allow_congestion``). Its first repair pass then ran for 30 minutes
without finishing one iteration. A stack trace showed why:

.. code-block:: text

   #3  grt::GlobalRouter::updateDirtyRoutes(bool) ()
   #6  est::EstimateParasitics::updateParasitics() ()
   #7  rsz::RepairDesign::repairNet(...)

Each repaired net is routed again at once, and ``global_route
-start_incremental`` resets the router to 50 congestion iterations, which
it spent on every update while any overflow was left. With two iterations
the repair took minutes (310 slew and 21 capacitance misses repaired,
setup from -1.372 to +0.235 ns, hold +0.021 ns). Antenna repair at the
global route had the same cost, over 15 minutes a round, and was left to
the detailed route's rounds.

The detailed route came down to 1,987 violations after three iterations
(7,220 in run 4) and to none soon after. It then found 104 nets over an
antenna rule, since the global route had repaired none. Three antenna
rounds placed 314, 40 and 3 diodes, and the router cleared the moved cells
after each, in 28 iterations in all. The whole stage took about 65 minutes
on 8 threads, against 3 h 33 min for run 5:

.. code-block:: text

   route violations 0
   antenna nets 0

The extraction of this route gave -2.430 ns of setup at ss, against the
+0.235 ns that the global route promised, on the same kind of path as
run 5, from a row register into another row's clock-gate enable. Every
long net on it had 1.4 to 1.6 times the estimated capacitance:

=================================== ============ ============
Net on the worst path               Global route Extracted
=================================== ============ ============
candidate_row_q[5] output           0.065 pF     0.105 pF
place588 output                     0.081 pF     0.124 pF
place505 output                     0.118 pF     0.190 pF
place417 output                     0.087 pF     0.130 pF
Data path, launch to enable         9.98 ns      12.30 ns
=================================== ============ ============

The wires are not longer than the global route's. The router laid
1,119,730 um in all. The layer values of the flow come from the extraction
rules without neighbours, and in the dense matrix the coupling to them adds
about half again.

The repair stage on the extraction brought setup to +0.300 ns with 539
resized cells, 40 upsized on the path and 34 buffers, but its hold repair
ran on wire-load estimates for the changed nets (EST-0027), found 301
misses where the extraction had shown -0.023 ns, placed 282 hold buffers
and touched 3,007 nets. It was stopped before routing them.

3. Fix
======

The global route's repair now scales the wire capacitance by 1.5 in the
engine (``grt_capacitance_scale``), so that it repairs the nets for the
capacitance that the extraction will find. The top is built against the
engine's views from its clock tree stage, so that it need not follow each
engine route (run 7).

4. Results
==========

=========================== =============== ===============
Figure                      Run 5           Run 6
=========================== =============== ===============
Die height                  829.60 um       1,164.16 um
Utilization, routed         61.3%           45%
Global-route overflow       0               814 (allowed)
Setup at global route, ss   +0.004 ns       +0.235 ns
Detailed route, 8 threads   3 h 33 min      65 min
Antenna nets after route    0               0
Setup extracted, ss         -3.162 ns       -2.430 ns
Hold extracted              -0.050 ns       -0.023 ns
=========================== =============== ===============

No GDS or sign-off run was made of this route.
