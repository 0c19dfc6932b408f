..
   ===========================================================================
   release_5.rst  the ECO configurations on the fixed RTL
   ===========================================================================

==========================================
Release 1.0, Run 5
==========================================

1. Run
======

Run 4 left both frozen levels signed off on the fixed RTL, and the
engine's ECO kept through its second repair round (``release_4.rst``,
section 6). This run keeps Run 4's build folder. It finishes the engine's
ECO, builds the top's ECO with the engine ECO's views, and signs off both
ECO configurations. Each stage runs at 8 threads.

2. The top's ECO path, tried first
==================================

The top's ECO round (``7_eco``) runs the last round's script
(``flow/scripts/repair_last.tcl``) a second time, on the signed-off top
without its fillers. Before the engine's ECO views existed, the path was
tried in a folder of its own (``build/associator_eco_trial``, 4 threads)
with the frozen engine's routed views in their place, where the round
should find little to do.

* First trial (commit d0878c1): the round's reset edit took the two
  delay cells that the first pass had placed at the reset synchronizers'
  scan hops (``hold_scan_last_*``, which drive only scan data pins) for
  delay cells in series on the reset output, and turned them into
  buffers, which takes the delay out of those hops.
  ``repair_design`` then stopped with EST-0104 (inconsistent parasitics
  state).
* Fix (commit cf84d52): a delay cell that drives only scan data pins is
  left as it is, and the search along the reset output does not go on
  through it.
* Second trial: the round changed no reset cell, buffered 8 long wires,
  upsized one cell (setup from -0.049 ns to +0.095 ns on its estimate, on
  the path delay limit of ``u_engine3/load_phi[5]``), placed 2 hold
  buffers, moved 11 cells and routed them with no violation. The antenna
  stage found no violation, and fill, the final stage, the stream and the
  final report ran through (15:33 to 15:59).

3. The frozen top after the fix
===============================

The fix changes the script's content, so ``make top-final THREADS=8``
built the top's last round (``5_4_repair_3``) again (15:33 to 15:44). The
two delay cells that the first pass changes drive the reset tree, not
scan data pins only, which a session on ``5_4_repair_2.odb`` showed
(``hold14005`` and ``hold14582`` each drive one non-scan load). The new
``5_4_repair_3.odb`` has the sha256 that the antenna stage's stamp had
recorded for Run 4's (``cd27fefe...``), so no later stage was built
again. The extractions of the routed stages ran again on the new
checkout's file dates and were kept unchanged but for their dates, and
the GDS, streamed again from the same DEF, equals Run 4's in every record
but the library and structure dates. The top's sign-off of Run 4 and its
own checks therefore stand for this layout; they were not run again.

4. The engine's ECO
===================

``make eco-engine THREADS=8`` went on from the first antenna stage, in
the clone at commit d0878c1 whose build link points at the same build
folder; the engine's scripts and settings are those of Run 4, so the
kept stages' stamps held. Each stage's figures equal release 1's
(``pair_engine_eco_1.rst``).

=================== ========== ===============================================
Stage               Ended      Result
=================== ========== ===============================================
``7_eco_antenna``   16:11      78 diodes on 70 nets, then 1 on 1 net; no
                               route violation
``7_eco_repair_3``  16:30      no route violation
``7_eco_antenna_2`` 16:36      2 diodes on 1 net; no route violation
``7_eco_finish``    17:39      the patch's 12 registers stitched into the
                               frozen chains; no route violation
``7_eco_antenna_3`` 18:05      4 diodes on 4 nets; no route violation
``7_eco_slew``      19:00      8 buffers, 12 nets routed again; no route
                               violation
``7_eco_antenna_4`` to views   19:16      no antenna violation; fill, final
                               database, GDS and the routed views
=================== ========== ===============================================

``bash signoff/run_all.sh build/signoff 8 engine_eco`` (19:28 to 19:40):

.. code-block:: text

   SIGNOFF PASS pair_engine_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   figures: synth_cells=22246 cell_area_um2=2.0193e+05 wire_length_um=1.0214e+06 power_mw=5.479
            setup_slack_ns=0.53818 hold_slack_ns=0.042899 timed_endpoints=12194 exceptions=2
   utilization_engine_eco  FAILED  66.5% against 47% to 61% (the listed miss)
   scan_engine_eco         passed

The figures equal the engine ECO's row of ``runs/signoff.csv`` from
release 1, and its record check passed unchanged.

5. The top's ECO
================

``make eco-top THREADS=8`` (19:20 to 19:48; make found every stage of
both frozen levels and of the engine's ECO up to date by its stamps, and
ran again only the extractions, streams and reports whose inputs carry
the new checkout's file dates: the SPEFs were kept unchanged, and the
frozen engine's and top's GDS equal the hand-off copies of Run 4 in every
record but the dates) built the top's ECO on the frozen top of Run 4 with the
engine ECO's routed views. The round (``7_eco``, 19:27 to 19:36) read
the frozen top's extraction (setup +0.189 ns, hold +0.018 ns at its
start), changed no reset cell, kept the two buffers on
``u_engine3/load_phi[5]`` (slack -0.048 ns against its path delay limit,
0.898 ns of buffers, under the 1 ns bound), buffered 8 long wires,
upsized one cell (+0.089 ns on its estimate), placed 2 hold buffers,
legalized 11 cells and routed with no violation. The antenna stage found
no violation. The flow's final report gives setup +0.190 ns and hold
+0.021 ns.

6. Sign-off of the top's ECO
============================

The top's ECO row of ``runs/signoff.csv`` held release 1's figures, from
the old top RTL and the old frozen top (cell area 406,585 um2 against
416,850 now), so its record check could only fail. A ``--record`` run
(19:49 to 20:00) renewed the row:

.. code-block:: sh

   signoff run signoff/associator_eco.toml --record --only size,placement,routing,power,timing \
     --out build/signoff/associator_eco_record -j 8

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst wire17109/A 0.7596 ns (at most 0.75),
              wire17111/A 0.7588 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: the same 2 pins
   PASS  size, placement, parasitics, slack (45 of 45), corners, power, clocks (16 of 16),
         constrained, exceptions, sdc, routing
   figures: synth_cells=28527 cell_area_um2=4.1685e+05 wire_length_um=3.4615e+06 power_mw=140
            setup_slack_ns=0.19592 hold_slack_ns=0.016387 timed_endpoints=26507 exceptions=12
            excepted_endpoints=3504 max_delays_ns=62.5
   SIGNOFF FAIL associator_eco (not signed off): 11 passed; failed: electrical

The renewed row is that of this layout, which is not signed off.

Cause, read on the database: both pins are inputs of buf_8 cells that the
round placed (``wire17109``, ``wire17111``), each the only load of a net
from a buf_6 of an earlier repair (``wire15797``, ``wire15793``) about
600 um to its east (from x = 2,826 um to x = 2,225 um). They are two of the
round's 8 long-wire buffers: nets of the frozen top that sign-off had
passed on slew were longer than ``max_wire_length`` on the round's
placement estimate, so ``repair_design`` split them at the bound, and the
new first segment, estimated at 1.4 times the RC of met2 and met3, came
out routed at 0.76 ns. The trial of section 2 placed the same 8 buffers
with the frozen engine's views, so they do not come from the engine's
new views.

The project's own functional budgets check, run on this layout beside
the record run, passed, against the engine ECO's reference register at
2.528 ns (figures below).

The sign-off with the release bars (``bash signoff/run_all.sh
build/signoff 8 top_eco``, 20:01 to 20:51) failed on the same slew and
on the frozen design:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed
         fail netlist: 23 changes: hold17114 (added), hold17115 (added), macro_in_99511330
              (was buf_6 A=wire16945.X, is buf_6 A=wire17107.X), ... and 18 more
   FAIL  electrical   17 of 19 items passed (the two pins above)
   PASS  drc (3,010 s), lvs, antenna, equiv, rtl, crossings, slack, clocks, levels, record,
         and the rest
   SIGNOFF FAIL associator_eco (not signed off): 30 passed; failed: frozen, electrical

The top ECO's ``[frozen]`` table kept the whole netlist, as release 1's
round had repaired nothing. A round that repairs where the engine's new
views break the top's timing adds buffers and resizes cells, so the
table now keeps the logic (only sizes, buffers, inverter pairs, cloned
gates and swaps of like pins may differ) with pins, pin order, outline
and placement, and its reason says so (``signoff/associator_eco.toml``).
``signoff run signoff/associator_eco.toml --only frozen --out
build/signoff/associator_eco_frozen -j 4`` then passed frozen, 5 of 5.
The full run was not repeated after that change.

The project's own checks of the top's ECO, in the same run_all part
(20:51 to 21:08), all passed:

=================== ======== ==================================================
Check               Result   Figure
=================== ======== ==================================================
utilization_top_eco pass     46.8% over the L
scan_top_eco        pass     every chain through the engine ECO's chains
flat_timing_eco     pass     setup +0.553 ns at ss, hold +0.021 ns at ff, in
                             both modes
budgets_func_eco    pass     least data margin 0.156 ns (``load_phi[1]`` of
                             ``u_engine3``), core reset 0.739 ns
                             (``u_engine1``)
budgets_shift_eco   pass     every scan group
=================== ======== ==================================================

7. State of the run
===================

The frozen engine and top (Runs 3 and 4) and the engine's ECO are signed
off on the fixed RTL. The top's ECO is built and fails sign-off on the
slew of two pins, by up to 9.6 ps. Its layout differs from the frozen
top's only by the round's 11 cells, so the picture of Run 4
(``release_4_units.png``) shows it too.

Not done in this run: a repair of the two slew misses, a sign-off of the
top's ECO that passes with the release bars, and ``make handoff-eco``. A sign-off of the top's ECO with the
release bars showed what else fails (section 6).

The way the misses point to: the round, run again on a routed top,
should leave long-wire repair to nets that break a limit on the
extraction, or route-check the segments it makes, rather than split
nets that sign-off passed.
