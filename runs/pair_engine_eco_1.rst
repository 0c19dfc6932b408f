..
   ===========================================================================
   pair_engine_eco_1.rst  late change into the routed engine
   ===========================================================================

==========================================
Pair Engine ECO, Run 1
==========================================

1. Run
======

The late change (the per-layer time offset, Strip Hit Associator
specification, section 4.9) was taken into the signed-off engine of route
10 by the ECO stage, at 8 threads for the routing:

.. code-block:: sh

   make eco-engine THREADS=8

The frozen RTL, scripts and database stay as they are. The patched sources
are synthesized as the frozen ones were (22,246 cells against 21,517; 12
flip-flops added). The run had not reached a routed database when this
record was written: nine starts of the ECO stage are recorded here (the
first two in section 2), each stopped at the step that showed its fault,
and the ECO's sign-off was not run.

The adder sits between the loader's registered z-time stage and the
input buffers' words. On the frozen engine's extraction at ss (func mode),
the paths out of ``z_time_stage_q`` into the buffer words keep 8.29 ns of
setup slack, and those into it 2.11 ns, so the adder has room there.

2. Finding the change
=====================

No tool computes a functional patch, so ``flow/scripts/eco.py`` compares
the two synthesized netlists. Its first version compared each register's
input cone by structure, back to registers and ports. ABC restructures
logic that did not change, so 1,856 register inputs differed, and the
patch created 17,410 cells and swept 16,776: the whole engine again.

The stage now compares logic by simulation. Every register output, port
and constant gets the same random word of 2,048 bits in both netlists, and
each net the word that its cell's Liberty function gives. A register
input whose word differs from the frozen one is changed, and each net of
its new cone that carries the word of a frozen net is taken from the
database. A word of all zeros or all ones is never matched. The figures
are given in the table below.

=============================== ==================== ====================
Figure                          By structure         By simulation
=============================== ==================== ====================
Changed register inputs         1,856                396
Registers added                 12                   12
Cells created                   17,410               4,011
Dead cells swept                16,776               3,314
Nets touched                    not kept             5,212
=============================== ==================== ====================

The 396 changed inputs are the matrix's evaluation registers and the
registers behind them, since every evaluator's time difference widens to
7 bits and the quality takes the adjusted difference. The 4,011 new cells
are about 100 an evaluator, which matches the change.

3. Placing and routing the change
=================================

The starts after the change was found are listed in the table below. The
engine's own global route (route 10) needed 166,845 of its 247,542 gcell
tracks, with 986 overflowing, and its first detailed pass ended at
15,284 violations in 3 minutes.

===== ======================================== ============================================
Start How the patch was placed and routed      What stopped it
===== ======================================== ============================================
3     New gates at the middle of the cells     The incremental global route with the
      they connect to; incremental global      router's default 50 congestion iterations
      route of the 8,935 changed nets          ran over 30 minutes on one thread; with the
                                               route stage's settings it ended in a minute,
                                               and without -allow_congestion it stopped
                                               with GRT-0232
4     As 3, unchanged wires kept               First detailed pass at 108,401 violations
                                               halfway, after 50 minutes at 4 threads
5     As 3, every wire destroyed, the          First detailed pass at 107,057 violations at
      incremental route's guides kept          30%
6     A full global route (100 iterations) of  Demand 301,182 tracks (122%), 84,117
      the patched engine                       overflowing, mostly met2
7     Frozen nets taken only within 60 um of   10,024 gates created, demand 306,249 (124%),
      the register that a cone feeds, gates    98,949 overflowing
      started at that register
8     As 7, the nearest buffered copy of a     10,060 gates created, demand 304,258 (123%),
      frozen net taken                         96,815 overflowing
9     As 8, the new gates placed by an         Demand 229,647 (93%), 18,244 overflowing;
      incremental global placement among the   detailed passes at 47,091, 34,312, 32,981
      frozen cells                             and 25,086 violations (route 10: 15,284,
                                               7,837, 7,180, 2,031), stopped in the fifth
===== ======================================== ============================================

The patched engine's legalisation raised the half-perimeter wire length
from 1,016,347 to 1,549,294 um (52%), since the new gates started on a few
hundred register sites in a matrix at 48.6% and were spread up to 89 um
by the detailed placer with every frozen cell locked. The global route's
wire length rose from 1,660,174 to 2,900,118 um. The change itself is
large for an ECO: the time difference widens in all 36 evaluators and
the quality takes the adjusted difference, so about 10,000 gates are new
where frozen nets are taken only nearby.

4. Next
=======

Start 9 places the new gates by their nets. Its global route has 38%
more demand than route 10's and 18 times its overflow, mostly on met2,
since the patch adds 2,589 cells net to a matrix at 48.6%. Its detailed
route's passes are compared with route 10's in the table below, at 8
threads; the run was stopped in its fifth pass, after 50 minutes.

=========== ============== ==============
Pass        Route 10       ECO, start 9
=========== ============== ==============
0th         15,284         47,091
1st         7,837          34,312
2nd         7,180          32,981
3rd         2,031          25,086
=========== ============== ==============

At this pace the patched engine may not route clean. A smaller patch
(frozen logic taken wherever it serves, as in section 2's 4,011 gates,
with the gates placed by their nets) or a lower start density of the
frozen engine are the next steps. Once it ends clean, the ECO takes its
repair round, fill and final stages, its sign-off
(``signoff/pair_engine_eco.toml``), and then the top's ECO. The ECO's
sign-off, the top's ECO and the hand-off of the ECO release have not been
run.

5. Start 10, on route 11
========================

The engine was built again as a square at the 50% start (route 11), and
the ECO was started on it from the files of commit 1cfde4a, with frozen
logic taken from anywhere in the engine (``eco_reuse_reach`` of 1,000 um)
and the new gates placed by the incremental global placement of start 9:

.. code-block:: sh

   make -f flow/Makefile THREADS=8 DESIGN=pair_engine BUILD_DIR=build/pair_engine_eco \
     DESIGN_JSON=designs/pair_engine_eco.json ECO_BASE=build/pair_engine ECO_STAGE=netlist \
     ROUTE_REPAIR=1 final views

.. code-block:: text

   eco: 396 changed endpoints, 12 registers added, 0 removed
   eco: frozen nets taken within 1000 um of the register that a cone feeds
   eco: 4011 cells created, 3283 dead cells swept, 0 registers removed, 5178 nets touched

The legalized half-perimeter wire length stayed within 1% of the frozen
placement's, but the global route of the patched engine needed 102.8% of
its tracks with 17,099 overflowing edges, where route 11's own global
route needed 79.6% with 427. The first two detailed passes ended at
56,356 and 46,363 violations, and the run was stopped there.

=============================== =============== ===============
Figure                          Route 11        ECO, start 10
=============================== =============== ===============
Cells created                                   4,011
Dead cells swept                                3,283
Global route track usage        79.6%           102.8%
Overflowing edges               427             17,099
First detailed passes           (clean)         56,356, 46,363
=============================== =============== ===============

The square engine at 50% leaves the ECO less room than route 10's core
at 36%, and the change touches all 36 evaluators. The ECO has still not
produced a routed engine, and its sign-off, the top's ECO and the
hand-off of the ECO release were not run.


6. Starts 11 and 12, the placement of the new cells
===================================================

Start 10's "within 1%" was the detailed placer's own figure before and
after legalisation. Measured the same way on both databases (half
perimeter from cell centres over the signal nets, diodes left out), the
frozen engine has 764,120 um of wire and start 10's placement 966,625 um,
26.5% more. ``global_placement -incremental`` ignores ``-density``: its
log gave a target density of 0.2726 where 0.7 was asked, so the new
gates were spread over all the free area of the core. A control global
route of the frozen database with its wires removed needed 81.05% of the
tracks with 861 overflowing edges, and start 10 needed 27% more tracks.

The new cells are now placed by a full placement with every frozen cell
locked, at a density of 0.85 (``eco_place_density``) with one site of
padding. Placement trials on copies were judged at global route with the
figures in the table below.

=============================== ============ ========= ===========
Placement of the new cells      Wire length  GR usage  Overflow
=============================== ============ ========= ===========
Wire length only, legalised     827,673 um   91.87%    10,458
Density 0.56                    817,602 um   86.94%    3,279
Density 0.75                    790,789 um   83.26%    2,333
Density 0.85                    786,716 um   82.84%    1,674
Density 0.85, no padding        784,853 um   83.53%    2,781
Density 0.92                    785,429 um   82.99%    1,723
=============================== ============ ========= ===========

In the stage at 4 threads, the placement at 0.85 gave 2,357 overflowing
edges (1,213 on met3) and 83.0% of the tracks. The detailed route fell
steadily, at 1.3 to 1.4 times the frozen route's passes, and ended clean
after 21 passes and 85 minutes (start 11: 19,754, 11,222, 10,513, 4,506,
2,429, 1,311 and so on to 0). ``repair_antennas`` then crashed in its
diode placement (a segmentation fault in ``setDiodeLoc``) and the session
lost the routed database. Start 12 leaves the antennas to the repair
round and wrote ``7_eco.odb`` with no violation, 63 nets over the antenna
rule and 1,006,548 um of routed wire (route 11: 970,075 um). The frozen
extraction's warnings on the swept nets are held back while it is read.

Starts 11 and 12 ran at 4 threads (``THREADS=4 ROUTE_THREADS=4``). The
ECO's make targets run at the project's 8 threads, at which the route has
not been run.

The repair round (``7_eco_repair``) was started on start 12's database
at 4 threads. On the ECO's extraction setup stood at -1.031 ns at ss
(TNS -9.048 ns): the frozen register ``u_loader.g_word[2].eval_word_q[48]``
(dfxtp_1) now drives the new gates with 0.27 pF and 3.9 ns of slew. The
round's electrical repair resized 72 cells and buffered 50 nets for 79
slew and 9 capacitance violations, and its detailed route of the 250
changed nets started at 37,590 violations and fell to 25,579, 23,567 and
20,396 in its next passes. It was stopped there at the end of the
session, so the ECO's timing after repair, its sign-off, the top's ECO
and the ECO's hand-off were not run.


7. Start 12's repair round, routed
==================================

The stopped repair round of section 6 was read again. Its detailed route
had rerouted the whole engine: the first pass changed the routed wire
length from 1,006,548 um to 979,414 um and put 19,368 shorts on met1, for
250 changed nets. A detailed route of start 12's database alone, with its
stored guides, ended its first pass at 0 violations, so the routed wires
were sound. The guides were not: the repair round's incremental global
route gave 1,667 nets new guides, since while any edge overflows it
reroutes every net that crosses an overflowing edge, and start 12 kept
2,357 such edges from its global route. The detailed router then routed
those nets again from scratch. With the overflow allowed in the
incremental route, 107 nets got new guides (a trial on the same database
up to the end of the incremental route). The ECO's repair rounds now run
with ``REPAIR_ALLOW_CONGESTION=1`` (``flow/scripts/repair.tcl``); the
frozen repair rounds run without it and are unchanged.

With the setting, the round's detailed route went 3,527, 1,058, 906, 524,
380, 334, 256, 168, 56, 9, 7, 7 and 0 violations in 14 passes, about
3 minutes each at 4 threads. ``repair_antennas`` then crashed again in
``setDiodeLoc``, as in start 11. The cause: it names its diodes
``ANTENNA_<n>`` upwards from the first free number, and
``dbInst::create`` gives no instance when a later number is taken. The
frozen engine numbers its 244 diodes without a gap, and the ECO's sweep
removed 14 of them with their nets (``ANTENNA_1`` to ``9``, ``51``,
``174``, ``175``, ``180`` and ``214``), so the first free number was 1 and
the tenth diode collided with ``ANTENNA_10``. The repair stage now gives
the highest-numbered diodes the free numbers before its antenna rounds,
which renames 14 frozen diodes of the ECO and none in a design without a
gap. On start 12's database, ``repair_antennas`` then inserted its diodes
and left no violation at its own check. The round was run again from the
start.

Its detailed route repeated the passes above exactly, and its antenna
round renumbered 14 diodes and placed 156 diodes on 121 violations, with
three jumpers in a second iteration. The detailed route that followed
started at 8,701 violations and stopped with net705's two pins left
unconnected (DRT-0206, ``u_loader.g_word[4].stage_word_q[23]`` and
``g_word[5]``). With one iteration of ``repair_antennas``, which OpenROAD
advises on routed wires (GRT-0121), a third run gave the same: 156
diodes, no jumper, 8,867 violations and the same break. A trial of the
antenna repair alone on start 12's routed database, in a fresh session
(one iteration, overflow allowed, then a detailed route at 3 threads),
went 988, 613, 523 and 410 violations in its first four passes and was
stopped there. The difference was the session. A likely cause, which was
not traced in OpenROAD's source: after the repair round's incremental
route the global router's own routes no longer follow the detailed
wires, and the repair writes guides from them, where a fresh session
reads the guides that the database holds. The ECO's repair round now
ends after its detailed route (``ROUTE_ANTENNA_ROUNDS=0``), and the
antenna rounds run in a stage of their own (``7_eco_antenna``,
``flow/scripts/antenna.tcl``). The repair round was run a fourth time,
from the start.

The fourth run stopped with STA-0341 (an incomplete command at the end of
the file), since the repair script had been edited while the run was
reading it; OpenROAD reads a script as it goes. The fifth run, with every
fix above, repeated the passes above through its thirteenth (7
violations), and was then ended with every other run when its machine
was stopped. Its database was lost with the build folder, before the
antenna stage had run. The ECO was then built again from an empty build
folder by the release's make signoff (section 8).


8. The ECO in release 1
=======================

The release's make signoff (Release 1.0 record) built the ECO from an
empty build folder on the released engine, at 8 threads, beside the top.
The ECO stage found the same change (396 changed endpoints, 12 registers
added, 4,011 cells created, 3,283 swept, 5,178 nets touched), and its
global route and detailed route repeated start 12's four-thread figures:
2,357 overflowing edges at 83.0% of the tracks, a first pass of 19,754
violations, and a routed database with no violation and 63 nets over
the antenna rule, after 1 hour 45 minutes (06:37 to 08:22).

The repair round read the ECO's extraction, where setup stood at
-1.031 ns (TNS -9.048 ns) and hold at +0.040 ns, as in section 6. It
resized 72 cells and buffered 50 nets for 79 slew and 9 capacitance
violations, and found no hold violation. With the overflow left to the
routed wires, its detailed route of the 250 changed nets went 3,527,
1,058, 906, 524, 380, 334, 256, 171, 168, 168, 56, 9, 7, 7 and 0
violations in 15 passes. It renumbered the 14 diodes that the sweep had
freed and left 64 nets to the antenna stage. On the global route's
estimate after the round, setup stood at +1.349 ns and hold at
-0.044 ns; the extraction of the final database decides both, and was
not reached when this record was written.

The antenna stage then ran in a session of its own on the repair round's
database. It renumbered no diode (the repair round had closed the gaps),
found 121 violations and placed 156 diodes, and its detailed route went
2,906, 1,170, 959, 609, 574, 549, 499, 475 and 470 violations in nine
passes of 1 to 8 minutes at 8 threads, falling more slowly after the
fifth. The run was stopped there at the end of the session, before the
stage's result was written. The fill, final stage, extraction and views
of the ECO, its sign-off, and the top's ECO were not run. Whether the
antenna stage's route ends clean, and how many passes it takes, is open.

9. The release's ECO, continued
===============================

In the next session the release's build folder was still in place, and
make continued the ECO from the repair round's database (make -k -j2
signoff-engine-eco signoff-top-eco at commit be4c824, 8 threads).

The antenna stage repeated the nine passes of section 8 exactly (2,906
to 470) and went on: 455, 234, 86, 21 and 0 violations, 14 passes in its
first round. Its second round found 10 antenna violations on 4 nets,
placed 12 diodes, and routed them clean in 7 passes (1,199, 358, 266, 53,
35, 35, 0). The stage ended with no route violation and no antenna
violation, 28,114 cells at 66% of the core, and on the placement
estimate setup +1.234 ns and hold +0.021 ns, in 61 minutes.

The final stage then stopped on its constraint check: 15 combinational
loops, each a single buffer made by the ECO stage (eco_cell_341,
eco_cell_499, ... eco_cell_7163: clkbuf_1 to clkbuf_8, buf_2 to buf_6)
whose input was its own output net, and that net driving 10 to 20 loads
of the patched cones. The same 15 loops stood in the ECO stage's
database, so the ECO stage made them. Cause: ``eco.py`` finds the nets of
the patched netlist by the function that drives them (its simulation
word), and it recorded a new cell's output net under that function
before it connected the cell's inputs. A buffer's input computes the same
function as its output, so the buffer's input was given the buffer's own
output net. The 15 were the synthesis's fan-out buffers inside the
patched cones; the logic ahead of them was never built.

Fix (commit ed71a93): a cell whose output computes the function of one
of its inputs is not built; that input's net stands for it, and the
repair round buffers the loads. A new cell's output net is recorded only
after its inputs are connected. Two checks now stop such a patch at the
ECO stage, before placement: ``eco.py`` exits on a new cell that drives
one of its own inputs, and ``eco_route.tcl`` runs the final stage's
constraint check (``check_setup``). On the release's databases, with
the stage's routing left out, the old patch stopped at each check (15
cells named by ``eco.py``; 15 combinational loops by ``check_setup``),
and the fixed patch passed both, with 4,009 cells created (the 15 buffers
fewer, and the cones ahead of them built) and the same 3,283 cells swept
and 5,178 nets touched.

The ECO stage, repair round and antenna stage were therefore run again
from the ECO stage, with the fixed patch (commit ed71a93, 8 threads).

While that ran, the top's ECO was tried in a copy of the checkout on the
release's frozen databases, with the frozen engine views in place of the
ECO's (no engine change, 6 threads). Its stage stopped twice, each at a
cause fixed in the flow: the top's ECO build folder had no run-time copy
of the SRAM views, on which no stage depended (commit 9628d83), and
repair_design stopped with EST-0104, since the round removed the frozen
final database's fillers after it had read their extraction (commit
017cc2c: the fillers now come out in a stage of their own, 562,536
fillers, 108,926 cells kept). The round then repaired nothing (0 nets
touched; setup +0.312 ns and hold +0.037 ns on the frozen extraction),
routed with no violation, and was filled and finished; sign-off's frozen
check alone (``--only frozen``, a trial configuration with the frozen
views, not committed) passed its 5 items on it. This trial shows the
top's ECO path runs; it does not judge the ECO's engine views.

The ECO stage again (commit ed71a93, 8 threads, 11:22 to 13:52): the
same 396 changed endpoints and 12 added registers, 4,009 cells created,
3,283 swept and 5,178 nets touched. Before routing, on the frozen
extraction with estimates for the new nets, setup stood at +0.613 ns and
hold at +0.037 ns. The global route kept 2,544 overflowing edges at
83.2% of the tracks (2,357 in section 8), and the detailed route went
20,067, 10,986, 10,018, 4,916, 2,782, 1,990, 1,556, 1,237, 1,081, 786,
346, 220, 149, 120, 100, 85, 85, 85, 39, 29, 29 and 0 violations in 22
passes, the later ones up to 15 minutes each, with 71 nets over the
antenna rule. On the global route's estimate setup stood at +1.056 ns
and hold at +0.031 ns, with 27,942 cells at 66% of the core.

The repair round (to 14:30) read the ECO's extraction, where setup stood
at -2.275 ns (TNS -150.714 ns; -1.031 ns in section 8) and hold at
+0.045 ns. The worst paths, from the loader's evaluation words to the
matrix's quality rows, ended in nor2_1 cells of the patched cones that
drove about 0.05 pF with 1.4 to 1.6 ns of slew at ss. The round found 90
slew and 8 capacitance violations, resized 80 cells, inserted 2 buffers,
touched 268 nets and found no hold violation; it renumbered the 14 freed
diodes. Its detailed route went 4,536, 1,414, 1,215, 758, 594, 438, 402,
356, 290, 162, 33, 22, 22 and 0 violations in 14 passes, with 72 nets
left over the antenna rule. On the global route's estimate after the
round setup stood at +1.349 ns and hold at -0.044 ns, the same figures
as in section 8; the extraction of the final database decides both.

The antenna stage found 122 violations (72 nets, 79 pins) and placed 150
diodes; its detailed route started at 4,149 violations (2,906 in
section 8).
It went 4,149, 2,125, 1,888, 1,365, 1,062, 959, 822, 798, 759 and 623
violations in ten passes (470 after nine in section 8), the tenth taking
23 minutes, and was stopped at 15:35 at the end of the session, before
the stage's result was written. The fill, final stage, extraction and
views of the ECO, its sign-off, and the top's ECO with the ECO's views
were not run.


10. A second repair round
=========================

In the next session the release's build folder stood again, and make
continued the ECO from the repair round's database (same command, commit
d03a415, 8 threads, from 15:57). The antenna stage repeated its ten
passes of section 9 exactly (4,149 to 623 violations).

While it routed, the repair round's database was extracted at its three
corners in a scratch folder and timed as the repair round times
(``report_stage`` of ``flow/scripts/repair.tcl``, same SDC and clock
settings). Setup stood at -0.803 ns at ss (TNS -5.510 ns) and hold at
+0.045 ns at ff, where the round had ended at +1.349 ns on the placement
estimate. The worst path ran from ``u_loader.g_word[4].eval_word_q[22]``
to ``u_matrix.g_eval_bank[4].quality_row_e[11]``: two frozen gates of the
cone (``_27178_``, nand2_1, and ``_27188_``, nand3_2) drove 0.194 and
0.180 pF with 2.7 and 2.3 ns of slew at ss, on wires that the detailed
route had detoured. The round had sized them on the estimate, which does
not show the detours. The engine's sign-off would have failed setup on
this database.

The frozen design takes a second repair round on the extraction of the
first (``5_4_repair_2``); the ECO had only one. A trial of a second round
on the extraction of the first round's database (6 threads, scratch
folder) found 24 slew and 4 capacitance violations, resized 15 cells
(19 nets), found no hold violation, and routed clean in 9 passes (1,197
to 0). The extraction of its result, timed the same way, gave setup
+0.500 ns at ss and hold +0.045 ns at ff. The ECO therefore takes a
second round (commit 6799705).

Two orders were run side by side:

* After the antenna stage (the committed order at first): the running
  antenna stage is kept, the second round reads the extraction of its
  database, and a second antenna stage takes the second round's nets.
* Before the antenna stage: the second round reads the first round's
  extraction and the one antenna stage follows both rounds. This was run
  in a copy of the build folder (``/var/cache``, outside the checkout)
  with the first order's flow edited in the copy, at 8 threads.

A copied build folder found a flaw in the rebuild rule: make extracted
the ECO stage's database again, since ``extract.tcl`` was newer in the
fresh checkout, and OpenRCX writes the run's time into the SPEF header,
so the repair round's stamp changed and the round started again. That
run was stopped. ``flow/tools/keep_spef.py`` now keeps the old SPEF
wherever a new extraction differs from it only in that line (commit
91109dd); two extractions of the same database an hour apart were kept,
and one with a changed line replaced. The copy's SPEFs were given new
dates by hand, and its run then rebuilt only the stages after the first
repair round.

The first order's antenna stage went on in the release's folder. Its
first round ended clean after 42 passes (4,149 to 623 in ten passes as
above, then 259, 255, 241, 237, 228, 160, 135, 135, 97, 74, 49, 47 five
times, 28, 11, 11, 2, 1 eleven times and 0), at about 20:10, the later
passes 5 to 15 minutes each. Its second round found 14 violations on 8
nets and placed 22 diodes, and its route went 1,741, 625, 521, 413, 330,
318, 310 and 274 violations in eight passes by 20:31.

In the copy, the second round repeated the trial's figures at 8 threads
(24 slew and 4 capacitance violations, 15 cells resized, 50 nets
touched, 1,197, 425, 341, 138, 85, 19, 19 and 0 violations in 8 passes,
18:45 to 19:06). Its database, extracted and timed the same way, gave
setup +0.500 ns at ss and hold +0.045 ns at ff (the figures of the
run table's line ``release_1_eco_repair_2``; the lines of the earlier
ECO stages hold the global route's estimate). The antenna stage
followed: 119 violations (70 nets, 78 pins), 148 diodes, and 3,538,
1,834, 1,488, 1,122, 971, 890, 673, 650, 531, 507, 240 and 191 violations
in its first twelve passes by 20:35, then 160, 93, 86, 75, 57, 57, 28,
24, 24, 3 six times and 1 five times, 32 passes by 21:31, when it was
stopped at the end of the session before its first round ended. Its
database was not written.

The first order still needed its second antenna round, the second repair
round and a second antenna stage; the second order needs only its one
antenna stage. The second order became the flow (commit e956f11), the
first order's run was stopped at 20:31, and the copy's second repair
round and its SPEFs were moved into the release's folder, where make
found ``7_eco_repair_2.odb`` up to date and rebuilt nothing. The
first build's stale antenna and fill databases (section 9) were removed.


11. The antenna stage on the changed nets alone
===============================================

In the next session make started the antenna stage again from the second
repair round's database (commit b23b3e7, 8 threads, from 21:57). It
repeated the figures of section 10 exactly: 3,538 violations after the
first pass, 1 after 28 passes, and then the single met1 short through
pass 45, 3 hours 41 minutes in. From pass 43 on the router worked on
"stubborn tiles" around that short, on one thread, with a pass taking up
to 22 minutes; the stage's passes end at 64, after which two more rounds
could follow.

The stage's log shows why the round took as long as a whole route. After
``repair_antennas`` in a fresh session the router's track assignment took
107,170 vertical and 70,858 horizontal wires, that is every net's guides,
and its first pass worked the whole block. The diodes themselves moved no
cell: a comparison of the database before and after the 148 diodes, in a
scratch folder, found 148 new instances, all ``diode_2``, spread over the
whole core, and no moved one.

The antenna stage (``flow/scripts/antenna.tcl``, commit e454597) now does
what the repair rounds do: it reads the pins that ``check_antennas``
reports, which is the rule that sign-off applies, puts one diode beside
each with every other cell locked, destroys the wires of those nets
alone, and routes them on an incremental global route that leaves the old
overflow alone. A pin that one diode does not protect is reported again
in the next round. The old stage's run was stopped at 01:41. A scratch
run of the same steps, started ten minutes ahead, and the stage under
make gave the same figures pass for pass:

========================== ============================================
Figure                     Antenna stage of commit e454597, 8 threads
========================== ============================================
Round 1                    70 nets, 78 pins; 78 diodes; 70 nets routed
                           again; 2,310, 599, 532, 240, 203, 200, 191,
                           133, 95, 92, 79, 79 and 0 violations in 13
                           passes
Round 2                    1 net, 1 pin; 1 diode; 129, 33, 50, 40, 40
                           and 0 violations in 6 passes
After the rounds           0 route violations, 0 nets over the antenna
                           rule
Time                       01:42 to 02:24 (42 minutes)
Stage report (estimate)    setup +1.234 ns at ss, TNS 0, hold +0.021 ns
========================== ============================================

The stage's report times the placement estimate, as the stage always
has; the sign-off figures follow below. The fill, final stage and views
ran at 02:24, and the engine's ECO sign-off then started beside the
top's ECO build.

The report parser of the new stage was run alone on a report with a
``VIOLATED`` line before any net and pin, and stopped with an error, as
it must.

12. First sign-off of the ECO, and a third repair round
=======================================================

``make -k -j2 signoff-engine-eco signoff-top-eco THREADS=8
SIGNOFF_THREADS=6`` (commit e454597) went on from the antenna stage to
the fill, final stage and views at 02:24, and then ran the engine's
ECO sign-off (``signoff/pair_engine_eco.toml --release``) beside the
top's ECO. It was SIGNOFF FAIL with 27 checks passing, on two:

* electrical: 64 pins over the slew limit at ss and 3 at tt, 12 pins over
  the capacitance limit at ss and 1 at tt, in both modes. The worst was
  the output of ``_22463_`` on net ``_16396_``, 3.037 ns and 180 fF at
  ss, with ``eco_cell_1443/A`` and the new diode ``ANTENNA_246`` on the
  same net; next ``place619/X`` on ``net618`` at 254 fF. Net
  ``_16396_`` is one of the 70 nets to which the antenna stage gave a
  diode and a new route, and ``net618`` carries the stage's diode
  ``ANTENNA_309``: routed again with the global route's old overflow
  left alone, such nets took detours.
* record: runs/signoff.csv has no row for the ECO's configuration yet.

Timing passed: setup +0.213 ns at ss (func), hold +0.043 ns at ff, and
frozen pins, pin order and outline held. The frozen check counted 4,011
cells added, 3,283 removed, 45 resized, 25 moved and 20,330 nets
rerouted against the frozen engine; these figures are of this failing
database.

The flow now extracts the antenna stage's database and takes a third
repair round on it, then a second antenna stage on that round's changed
nets (commit 90ae8b5). Started at 02:40 from the antenna stage's
database, the round found 21 slew and 6 capacitance violations (the
resizer's count, by driver) and touched 47 nets.

The round routed its 47 nets clean in 6 passes (537, 164, 99, 51, 51 and
0 violations) and left one net over the antenna rule; the second antenna
stage gave that net two diodes and routed it clean in 4 passes (73, 3, 3
and 0). Fill, final stage and views followed at 02:54, and make ran the
engine's ECO sign-off again (``make -k signoff-engine-eco THREADS=8
SIGNOFF_THREADS=6``, commit 90ae8b5):

=========================== =================== ===================
Figure                      First sign-off      Second sign-off
                            (commit e454597)    (commit 90ae8b5)
=========================== =================== ===================
Verdict                     SIGNOFF FAIL, 27    SIGNOFF FAIL, 27
                            checks passed       checks passed
Failed checks               electrical, record  electrical, record
Slew, pins over at ss       64                  24
Worst slew at ss            3.037 ns,           1.948 ns,
                            ``_22463_/Y``       ``eco_cell_3601/A``
Capacitance, pins over, ss  12                  2
Setup at ss, hold at ff     +0.213, +0.043 ns   +0.538, +0.043 ns
cells_added                 4,011               4,011
cells_removed               3,283               3,283
cells_resized               45                  53
cells_moved                 25                  32
nets_rerouted               20,330              20,340
=========================== =================== ===================

The two pins over the capacitance limit in the second sign-off are
``u_loader.g_word[4].eval_word_q[48]`` (391 fF against 345 fF; one of
the patch's 12 new registers, not a frozen one, as section 13 notes) and ``eco_cell_1017/Y`` (123 fF against 92 fF). The 24 pins over the slew limit lie on
five nets, and the worst two are driven by cells that are already the
largest of their kind: ``eco_cell_1017`` (nor3_4, 8 loads, 1.95 ns at
its loads) and ``u_loader.g_word[4].eval_word_q[48]`` (dfxtp_4, 13
loads, 1.71 to 1.73 ns). The third round's ``repair_design`` found 21
slew and 6 capacitance violations on the extraction and resized 13 cells;
its log reports no buffer inserted, so a driver at its largest size kept
its violation. Why repair_design did not buffer these nets on the
extraction was not traced in this session. The next step is to split
such loads with buffers in the ECO's repair round (``insert_buffer
-load_pins``, as the hold repair of sign-off's ECO notes does) and to
run the sign-off again.

nets_rerouted counts nearly every signal net because the ECO stage
(section 8) routed the whole block again from its guides; the other four
counts compare cells.

The record check failed because runs/signoff.csv holds no row for the
ECO's configurations yet. A run with ``--record`` was started beside the
second sign-off and stopped unfinished, so that no figures of a failing
database were recorded.

The project's own checks on the second sign-off's database ran after it
(``signoff/run_all.sh``, part ``engine_eco``) and two failed:

* ``scan_engine_eco``: all five chains shift (590 or 591 flops each), but
  the structure check found 12 flops without a scan input, first
  ``u_loader.g_word[0].eval_word_q[48]``. These are the 12 registers that
  the patch adds (section 1): the ECO stage copies them in as plain
  flops, outside the chains. The ECO stage does not yet swap new
  registers to scan flops and stitch them; until it does, this check
  fails on every ECO database.
* ``utilization_engine_eco``: 66.4% over the core against the accepted 47
  to 61%, the frozen engine's listed miss (65.3%) plus the patch's cells.

The picture ``pair_engine_eco_1_units.png`` (made by
``flow/scripts/unit_image.py`` from the ``6_final.odb`` of the signed-off
build of section 13, commit 7964816; the second sign-off's database gave
the same picture but for the last stages' cells) colours the cells
by unit. The patch's new gates, which
carry no module name and are shown as other logic (4,028 cells), stand in
one band between the hit loader and the matrix, west of the matrix rows;
the nets from that band into the matrix are the long ones of this
section.

.. image:: pair_engine_eco_1_units.png
   :width: 480


13. The last edit: buffers on slow nets, the new registers into the chains
==========================================================================

A last edit stage (``flow/scripts/eco_finish.py``, commit 92c6013) now
follows the second antenna stage, on that stage's extraction, and a third
antenna stage follows it. It does two things that the repair rounds did
not:

* Buffers. Every net with a pin over 1.35 ns at ss (a tenth inside the
  1.5 ns limit) or over its capacitance limit gets its loads grouped by
  place (closest first, a group's bounding box within 100 um of half
  perimeter). Each group of two or more loads further than 30 um from the
  driver gets a buf_4 at its centre, and a driver that is neither a
  register nor a buffer, or whose net got no group buffer, gets one more
  buf_4 halfway to the centre of the loads left to it.
* Scan. Each of the patch's plain registers becomes its scan equivalent
  (dfxtp_N to sdfxtp_N), takes the scan enable net of the nearest chained
  flop on its clock and enters the chain just after that flop (just
  before it, where that flop ends its chain). ``reports/scan_chains.rpt``
  of the ECO build is written again, and the project's scan check now
  reads each level's own chain report (``signoff/run_all.sh``).

Section 12 named ``u_loader.g_word[4].eval_word_q[48]`` a frozen
register. It is not: the 12 registers that the patch adds are the
``eval_word_q[48]`` and ``stage_word_q[48]`` bits of the loader's six
words, and the net of that register, ``eco_net_885``, is the patch's.

Both parsers of the stage were seen to stop on a bad input: the violator
report with a stray line after a pin line ("unparsed line", line 6), and
a chain report whose positions skip a number ("unparsed line", line 3).

A trial of the stage on the second sign-off's final database (same nets,
its extraction) picked 55 pins on 9 nets and put all 12 registers into
chain 0, which grew from 590 to 602 flops (the limit is 1,000). Under
make (``make -k -j2 signoff-engine-eco signoff-top-eco THREADS=8
SIGNOFF_THREADS=6``, commit 92c6013) the stage's first run went past an
error: ``repair_timing -hold`` stopped on EST-0104 (inconsistent
parasitics state, since the stage's own database edits had left the
estimator with invalid nets), OpenROAD's Python ``evalTclString``
printed it and went on, the stage routed clean, and make's log check
then rejected the stage, as it must, after 57 minutes. Every Tcl command
of the stage now runs under ``catch`` and stops it on an error, and the
timing repair is left out (commit 2ccd2f8); the stage reports setup and
hold on the placement estimate after its route, and sign-off times the
result. The second run repeated the first pass for pass:

=============================== ==========================================
Figure                          Last edit stage (commit 2ccd2f8)
=============================== ==========================================
Pins over 1.35 ns or the        55 pins on 9 nets: eco_net_1018, 885, 482,
capacitance limit, ss           903 and 76 of the patch, and the frozen
                                nets _03632_, _03773_, _12221_, net646
Buffers                         21 buf_4: 15 at groups, 6 halfway
                                from drivers to their loads
Registers into the chains       12, all in chain 0 (602 flops)
Legalization                    33 cells, max displacement 69 um
Nets routed again               80
Detailed route                  17 passes to 0 violations (1,534, 693,
                                587, 357, 288, 253, 220, 192, 146, 144,
                                104, 104, 31, 26, 26, 26, 0), 57 minutes
Antenna nets after it           4
Third antenna stage             4 diodes on 4 nets, 6 passes to 0, no net
                                over the rule
=============================== ==========================================

Fill, final stage and views followed, and make ran the engine's ECO
sign-off (``signoff/pair_engine_eco.toml --release``, commit 2ccd2f8). It
was SIGNOFF FAIL with 26 checks passing, on three:

* electrical: 15 pins over the slew limit at ss (10 at tt) and one over
  the capacitance limit, in both modes. Ten lie on ``eco_net_734``,
  the net of the new register ``u_loader.g_word[3].eval_word_q[48]``
  (sdfxtp_2, 434 fF against 194 fF, 3.41 ns at its loads). Before the
  stage this net had 7 loads about 300 um away on 562 um of wire and was
  under the target; the register, wider as a scan flop, was legalized
  about 40 um away, the net took the scan input of the next flop in its chain,
  and its new route took 1,896 um. The other five pins are the inputs of
  the group buffers that the stage gave ``eco_net_482``
  (``eco_finish_buf_9`` to ``12``, 1.52 to 1.55 ns) and a diode on the
  same net, behind 1,500 um of wire from a sdfxtp_4.
* slack: setup -0.879 ns at ss (func), from that register to
  ``u_matrix.g_eval_bank[2].candidate_row_e[3]``, 27 endpoints missing.
  Hold +0.043 ns.
* record: runs/signoff.csv has no row for the configuration.

The frozen check passed (pins, pin order, outline unchanged) and counted
4,032 cells added, 3,283 removed, 53 resized, 32 moved and 20,375 nets
rerouted. The project's scan check passed on this database for the first
time: five chains shift, 0 structure findings, 1,396 shift cycles. The
engine's utilization check failed as listed (the frozen engine's miss
plus the patch's cells).

The detours are the cause, not the buffering rule: every stage of this
ECO routes its changed nets on an incremental global route with the old
overflow left alone, through the crowded band between the loader and the
matrix. A buffer at a group does not help while a weak driver still
drives the detoured trunk to it. A slew stage (``flow/scripts/
eco_slew.py``, commit 7964816) now follows the third antenna stage, on
its extraction: each net over the target gets its groups buffered as
before and then a buf_8 beside its driver that takes the trunk, whatever
the driver is, and a fourth antenna stage follows. A trial on the
failing database picked 22 pins on 4 nets: ``eco_net_734`` and
``eco_net_482`` (2 group buffers each) and two single-load nets of weak
drivers (``eco_net_157``, o21ai_0, and ``eco_net_2976``, nor2_1).

Make ran again at commit 7964816 and started from the extraction of the
third antenna stage, every earlier stamp holding:

=============================== ==========================================
Figure                          Slew stage (commit 7964816)
=============================== ==========================================
Pins over 1.35 ns or the        22 pins on 4 nets: eco_net_734, 482, 157
capacitance limit, ss           and 2976
Buffers                         8: 4 buf_4 at groups, 4 buf_8 beside
                                drivers
Legalization                    8 cells, max displacement 15.1 um
Nets routed again               12
Detailed route                  14 passes to 0 violations (358, 171, 158,
                                133, 125, 116, 114, 114, 114, 114, 42,
                                17, 17, 0), 44 minutes
Antenna nets after it           0; the fourth antenna stage had nothing
                                to do
=============================== ==========================================

Fill, final stage and views followed at 07:32. Two sign-offs of the
engine's ECO then ran side by side: make's (``--release``) and one with
``--record``, which writes the configuration's row of runs/signoff.csv
(``signoff run`` refuses ``--record`` together with ``--release``):

=========================== =================== ===================
Figure                      Sign-off 3          Sign-off 4
                            (commit 2ccd2f8)    (commit 7964816)
=========================== =================== ===================
Verdict, --release          SIGNOFF FAIL, 26    SIGNOFF FAIL, 28
                            checks passed       checks passed
Failed checks               electrical, slack,  record (no row yet)
                            record
Verdict, --record           not run             SIGNOFF PASS, 28
                                                checks passed
Slew, pins over at ss       15                  0
Capacitance, pins over, ss  1                   0
Setup at ss, hold at ff     -0.879, +0.043 ns   +0.538, +0.043 ns
cells_added                 4,032               4,040
cells_removed               3,283               3,283
cells_resized               53                  53
cells_moved                 32                  32
nets_rerouted               20,375              20,387
=========================== =================== ===================

The project's own checks on the same database (``signoff/run_all.sh``,
part ``engine_eco``): the scan check passed (five chains, 0 structure
findings), and the engine's utilization check failed as listed (66.5%
against 47 to 61%; the frozen engine's 65.3% plus the patch's cells).
