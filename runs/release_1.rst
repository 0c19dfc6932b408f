..
   ===========================================================================
   release_1.rst  make signoff from an empty build folder
   ===========================================================================

==========================================
Release 1.0, Run 1
==========================================

1. Run
======

Release 1.0 is built and signed off by one make signoff from an empty
build folder: both levels from RTL to GDS, the late change's ECO on the
frozen engine and then on the top, ``signoff run --release`` with the four
configurations and the project's own checks (``signoff/run_all.sh``). It
was run in a fresh clone whose ``build`` is a link to an empty folder, at
8 threads for every stage:

.. code-block:: sh

   make -j2 signoff THREADS=8                         # commit 1c33903, 03:46
   make -j3 signoff THREADS=8 SIGNOFF_THREADS=4       # commit b77bed9, 06:36

The first make built the engine. It was stopped at the boundary, when
the engine was complete and the top's and the ECO's syntheses had just
started, and make was run again with the sign-off split into one part a
level, so that the engine is signed off while the top and the ECO build.
The commits between the two change only the root Makefile, the sign-off
script and the records, none of them an input of a stage: the engine's
stamps held, and the second make continued with the top and the ECO.

The engine's part failed on its listed utilization miss (below), so make
started no later part. The top's part was started by name once the top
was built (``make signoff-top THREADS=8 SIGNOFF_THREADS=4``). The root
Makefile's notes now give ``make -k -j3 signoff``.

An earlier make signoff of the same design, started in another clone,
built the engine and the top and had begun the ECO when its machine was
stopped; its build folder was lost with the machine, and it is not
counted here. Its top differed from the top's route 11 through a
pin-access note that route 11's folder held (Associator Route, Run 11,
section 5).

The sign-off runs outside the project's own folder tree, where no locked
limits lie beside it, so its ``lock`` check was not applicable in these
runs; the configurations include the same limits files.

2. Engine
=========

The engine was built from its RTL to its views in 2 hours 50 minutes. Its
stage times are given in the table below; the detailed route with its
three antenna rounds took most of it.

================== ========= ==========================================
Stage              Ended     Note
================== ========= ==========================================
1_synth            03:46:40  21,517 cells
4_place            03:49:13
5_1_cts            03:50:20
5_2_grt            03:57:39
5_3_route          06:23:42  201, 38 and 5 diodes in the antenna rounds
5_4_repair         06:33:59
6_final, GDS       06:35:33  setup +0.628 ns, hold +0.047 ns (flow's
                             report), 203,225 um2 of cells
views              06:36:38  one session a corner
================== ========= ==========================================

The engine equals route 11: the same final figures of the flow's report,
the same diodes in each antenna round, and the sign-off's figures below
equal those of Pair Engine Sign-off, Run 6 (wire length 969,934 um, cell
area 198,070 um2).

Its sign-off with the release bars passed:

.. code-block:: text

   SIGNOFF PASS pair_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

=========================== ===============
Figure                      Release 1
=========================== ===============
Setup WNS, ss               +0.614 ns
Hold WNS                    +0.046 ns
Die area                    322,710 um2
Utilization (sign-off)      65.3%
Routed wire length          969,934 um
Power (typical workload)    5.76 mW
Checks passed               28
=========================== ===============

Of the engine's own checks, ``scan_engine`` passed (every chain shifted
through the final netlist) and ``utilization_engine`` failed at 65.3%
against 61%, the miss that ``signoff/pending`` lists.

3. Top
======

The top was built against the engine's views in 1 hour 27 minutes, beside
the ECO, from 06:37 to 08:04. Its stage times are given in the table
below.

================== ========= ==========================================
Stage              Ended     Note
================== ========= ==========================================
1_synth            06:37:54  28,925 cells
4_place            06:49:29
5_1_cts            06:52:52
5_2_grt            07:05:45  no overflow
5_3_route          07:32:08
5_4_repair         07:48:20  249 nets repaired and routed again
5_4_repair_2       07:57:33  87 nets
6_final, GDS       08:04:21  setup +0.054 ns, hold +0.021 ns (flow's
                             report), 4,055,324 um2 of cells
================== ========= ==========================================

It repaired the same nets as the earlier rebuild from an empty folder
(249 and 87), six fewer than route 11, whose folder held a pin-access
note, and its cell area is 7 um2 below route 11's. Its sign-off with the
release bars passed:

.. code-block:: text

   SIGNOFF PASS associator: 30 passed; not applicable: lock, frozen, rebuilt, faults

=========================== =============== ===============
Figure                      Route 11        Release 1
=========================== =============== ===============
Setup WNS, func, ss         +0.174 ns       +0.177 ns
Hold WNS                    +0.030 ns       +0.030 ns
Clock slew, tt              141 ps          140.8 ps
Port skew, core_clk, ss     0.410 ns        0.408 ns
Bounding box                11,778,624 um2  11,778,624 um2
Routed wire length                          3,436,244 um
Power, tt (estimate)        139.3 mW        139.3 mW
Checks passed               30              30
=========================== =============== ===============

Power and every figure through an SRAM rest on the SRAM's typical-only
Liberty and are estimates. The sign-off took 33 minutes at 4 cores.

The top's own checks all passed: the utilization over the L, the scan
shift through every chain with the engines inside, flat timing across
both levels (setup +0.185 ns at ss, hold +0.037 ns at ff, every clock
pin within its slew limit), the budgets at all four engine copies (data
groups in func mode, least margin 0.071 ns at ``load_phi[6]`` of
``u_engine3``; scan groups in shift mode, 6.311 to 8.630 ns to spare) and
the four-state simulation after reset.

.. code-block:: text

   top: 7 passed, 0 failed

The budget check was run once more on the same databases with the data
ports' budget tightened from 60% to 55% of the period
(``--data-pct 55``). It failed, as it must:

.. code-block:: text

   Verdict: FAIL
     u_engine3 load port input: load_phi[6] misses its budget by 0.554 ns

4. The late change
==================

The ECO was built beside the top from 06:37 (Pair Engine ECO, Run 1,
section 8). Its ECO stage routed clean at 08:22 with the figures of the
four-thread start 12, and its repair round routed its 250 changed nets
clean at about 09:03. The antenna stage then placed 156 diodes on 121
violations, and its detailed route went 2,906, 1,170, 959, 609, 574,
549, 499, 475 and 470 violations in its first nine passes, of 1 to 8
minutes each. The run was stopped there at 09:29, at the end of the
session, so the ECO's fill, final stage
and views, its sign-off, the top's ECO and its sign-off were not run.

In the next session the build folder stood, and make continued the ECO
(``make -k -j2 signoff-engine-eco signoff-top-eco THREADS=8
SIGNOFF_THREADS=4``, commit be4c824). The antenna stage routed clean in
two rounds, and the final stage then stopped on 15 combinational loops:
buffers made by the ECO stage that drove their own inputs (Pair Engine
ECO, Run 1, section 9). ``eco.py`` was fixed (commit ed71a93), and make
was run again with the same command at that commit; it rebuilt the ECO
from its ECO stage, the frozen levels' stamps holding. Two faults of the
top's ECO path, found meanwhile in a trial with the frozen engine views,
were fixed in the flow (commits 9628d83 and 017cc2c) and taken into the
clone while the engine's ECO ran, ahead of the top's ECO; neither
changes an input of a stage already built.

============================ ============ ================================
Stage of the ECO, again      Ended        Result
============================ ============ ================================
ECO stage                    13:52        4,009 cells created, 3,283
                                          swept; 22 passes to 0
                                          violations; 71 antenna nets
Repair round                 14:30        268 nets; 14 passes to 0
                                          violations; 72 antenna nets
Antenna stage                stopped      150 diodes on 122 violations;
                             15:35        623 violations after ten
                                          passes, stopped at the end of
                                          the session
============================ ============ ================================

The ECO's fill, final stage and views, its sign-off, the top's ECO and
its sign-off were again not reached.

In the session after, the build folder stood again and make continued
with the same command at commit d03a415. The repair round's database,
extracted and timed in a scratch folder while the antenna stage ran,
showed setup at -0.803 ns at ss, where the round had ended at +1.349 ns
on the placement estimate, so the ECO now takes a second repair round on
the first round's extraction, ahead of its antenna stage (Pair Engine
ECO, Run 1, section 10). The second round was built at 8 threads in a
copy of the build folder and moved into this one, where make found it up
to date (commit e956f11).

============================ ============ ================================
Stage of the ECO, continued  Ended        Result
============================ ============ ================================
Antenna stage, after the     stopped      first round: 150 diodes, 42
first round (old order)      20:31        passes to 0 violations; second
                                          round: 22 diodes on 14
                                          violations, 274 violations
                                          after 8 passes; stopped when
                                          the order changed
Second repair round          19:06        24 slew and 4 capacitance
                                          violations, 15 cells resized,
                                          50 nets; 8 passes to 0
                                          violations; setup -0.803 ns
                                          before it on the extraction
Antenna stage, after both    stopped      148 diodes on 119 violations;
rounds                       21:31        1 violation after 32 passes of
                                          its first round; stopped at
                                          the end of the session
============================ ============ ================================

In the session after that, the build folder stood again and make
restarted the antenna stage from the second repair round's database
(commit b23b3e7). It repeated the earlier figures and held one met1
short from pass 28 to pass 45, each later pass up to 22 minutes on one
thread, and was stopped at 01:41: ``repair_antennas`` in a fresh session
gives every net new guides, so the stage was a whole detailed route of
the block. The stage now puts a diode beside each reported pin and routes
only those nets (commit e454597), and a third repair round with a second
antenna stage follows it (commit 90ae8b5), since the first sign-off found
pins over the slew limit on the nets that the antenna stage had routed
again (Pair Engine ECO, Run 1, sections 11 and 12).

============================ ============ ================================
Stage of the ECO, last       Ended        Result
============================ ============ ================================
Antenna stage (e454597)      02:24        78 diodes on 70 nets, 13 passes
                                          to 0 violations; 1 diode on 1
                                          net, 6 passes to 0; no net over
                                          the antenna rule
Engine ECO sign-off 1        02:40        SIGNOFF FAIL: electrical (64
                                          slew pins at ss, worst
                                          3.037 ns), record; setup
                                          +0.213 ns, hold +0.043 ns
Third repair round           02:50        21 slew and 6 capacitance
(90ae8b5)                                 violations, 13 cells resized,
                                          47 nets; 6 passes to 0
Second antenna stage         02:52        2 diodes on 1 net; 4 passes to 0
Engine ECO sign-off 2        03:05        SIGNOFF FAIL: electrical (24
                                          slew pins at ss, worst
                                          1.948 ns; 2 capacitance pins),
                                          record; setup +0.538 ns, hold
                                          +0.043 ns
============================ ============ ================================

The second sign-off's frozen check counted 4,011 cells added, 3,283
removed, 53 resized, 32 moved and 20,340 nets rerouted; pins, pin order
and outline were unchanged. Two own checks failed on that database: the
scan check, since the patch's 12 new registers stand outside the chains,
and the engine's utilization (66.4%). The pins over the slew limit lie on
five nets whose drivers are already the largest of their kind (nor3_4,
dfxtp_4); the repair round resized and did not buffer.

The top's ECO was built on the first ECO views at 02:33: its repair
round touched no net. Its sign-off (``signoff/associator_eco.toml
--release``) ran from 02:36; the engine views were replaced under it at
02:54 by the second build, so its figures are not a sign-off of either.
It was SIGNOFF FAIL with 29 checks passing, on levels (the engine's ECO
sign-off fails) and record (no row). Frozen pins, pin order, outline,
placement and netlist held, every count 0; setup +0.235 ns, hold
+0.030 ns, both timed before the views were replaced; DRC passed at
2,181 s. The project's checks of the top's ECO then ran on the final
engine build (commit 90ae8b5): flat timing passed (setup +0.261 ns at
ss, hold +0.037 ns at ff, in both modes), the budgets passed in the func
and shift modes, the top's utilization passed, and the scan check failed
on the engine's 12 unscanned registers.

In the session after, the build folder stood again. A last edit stage
now buffers the nets over the slew target on the second antenna stage's
extraction and stitches the patch's 12 registers into the scan chains,
and a third antenna stage follows (commits 92c6013 and 2ccd2f8); a slew
stage with a fourth antenna stage followed the third sign-off (commit
7964816). Make ran with the same command at each commit (Pair Engine
ECO, Run 1, section 13).

============================ ============ ================================
Stage of the ECO, session 14 Ended        Result
============================ ============ ================================
Last edit stage (92c6013)    05:05,       21 buffers on 9 nets, 12
                             rejected     registers into chain 0, 80 nets,
                                          17 passes to 0; rejected by the
                                          log check on EST-0104 from its
                                          hold repair
Last edit stage (2ccd2f8)    06:06        the same edits without the
                                          timing repair; 17 passes to 0;
                                          4 antenna nets
Third antenna stage          06:26        4 diodes on 4 nets, 6 passes
                                          to 0
Engine ECO sign-off 3        06:41        SIGNOFF FAIL: electrical (15
                                          slew pins at ss, worst
                                          3.411 ns; 1 capacitance pin),
                                          slack (setup -0.879 ns), record;
                                          hold +0.043 ns; scan check
                                          passes
Slew stage (7964816)         07:30        8 buffers on 4 nets (a buf_8
                                          beside each driver), 12 nets;
                                          14 passes to 0; fourth antenna
                                          stage with nothing to do
Engine ECO sign-off 4        07:47        make's --release run: SIGNOFF
                                          FAIL on record alone (28
                                          passed); a --record run beside
                                          it: SIGNOFF PASS, row written
Engine ECO sign-off 5        08:07        --release after the record:
                                          SIGNOFF PASS, 29 checks; setup
                                          +0.538 ns, hold +0.043 ns
Top's ECO round              07:39        on the final engine views:
                                          nothing to repair, 0 nets
Top ECO sign-off, --record   08:35        SIGNOFF PASS, 30 checks; row
                                          written
Top ECO sign-off, --release  09:21        SIGNOFF PASS, 31 checks; setup
                                          +0.233 ns, hold +0.030 ns
============================ ============ ================================

The engine's ECO is signed off at sign-off 5 (``signoff run
signoff/pair_engine_eco.toml --release``, commit 7964816, in the release
clone with runs/signoff.csv holding the row that sign-off 4's record run
wrote). Its frozen check counted 4,040 cells added, 3,283 removed, 53
resized, 32 moved and 20,387 nets rerouted; pins, pin order and outline
held. The scan check passed; the engine's utilization check failed as
listed.

make's sign-off of the top's ECO started at 07:49 and was stopped by hand
after 69 s, since without a row in runs/signoff.csv its record check
could only fail; a ``--record`` run of ``signoff/associator_eco.toml``
had started at 07:50. It was SIGNOFF PASS at 08:35 with 30 checks,
levels among them, and wrote the configuration's row: setup +0.233 ns at
ss, hold +0.030 ns at ff, clock slew 140.8 ps at tt, port skew 0.408 ns,
DRC clean, and the frozen pins, pin order, outline, placement and
netlist held with all five counts at 0 (the top's ECO round repaired
nothing). A ``--release`` run followed from 08:35, with the row in
runs/signoff.csv, and was SIGNOFF PASS at 09:21 with 31 checks, record
and levels among them. The project's
checks of the top's ECO ran in make's part on the final build: the
scan shift through all 27 chains passed, with the engine's new chain
report; flat timing passed (setup +0.262 ns at ss, hold +0.037 ns at
ff); the budgets passed in the func and shift modes; and the top's
utilization passed.

5. Hand-off
===========

``make handoff-frozen THREADS=8`` ran beside the ECO after the top's
sign-off and gathered both released levels in ``build/handoff``: GDS,
abstract LEF, netlist, Liberty and SPEF at ss, tt and ff, and the SDC of
the func and shift modes. Only the top's views were new; the engine's
stood from the build.

``make handoff-eco THREADS=8`` ran at 08:07, after the engine's ECO
sign-off 5 and beside the top's ECO record run, on the final ECO builds
of commit 7964816: it built the top's ECO views (Liberty at ss, tt and ff,
each in a session of its own corner, LEF and the two modes' SDC) and
gathered both ECO levels in ``build/handoff/pair_engine_eco`` and
``build/handoff/associator_eco`` at 08:10, with GDS, netlist and SPEF at
the three corners.

6. Release 1.0
==============

The frozen levels meet the release's bars: both are SIGNOFF PASS with
``--release`` from one make signoff of an empty build folder, and every
project check passes but the engine's listed utilization miss (65.3%
against 61%). The late change is signed off at both levels on the same
build folder, which make continued stage by stage as the ECO's flow grew
(commit 7964816): the engine's ECO is SIGNOFF PASS with ``--release`` (29
checks), and so is the top's ECO (31 checks). The project's checks on both ECO levels pass but the engine's
utilization (66.5%). Open for release 1.0 as the requirements define it:
the listed utilization miss, and one make signoff of all four
configurations from an empty build folder, which has not been run since
the ECO's last edit and slew stages were added (the ECO's stages alone
take several hours of routing at 8 threads on this machine).
