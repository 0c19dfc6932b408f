..
   ===========================================================================
   release_6.rst  the top's ECO without the routed-net splits; all four
   configurations signed off on the same streams
   ===========================================================================

==========================================
Release 1.0, Run 6
==========================================

1. Run
======

Run 5 left the frozen engine and top (Runs 3 and 4) and the engine's ECO
signed off on the fixed RTL, and the top's ECO failing sign-off on the
slew of two pins that its round had placed (``release_5.rst``, section 6).
This run keeps Run 5's build folder. It changes the top's ECO round,
builds the top's ECO again, makes the stream repeatable, and signs off all
four configurations with the release bars. Each stage runs at 8 threads.

2. The top's ECO round
======================

Run 5's round (``7_eco``, the frozen top's last round run again on the
signed-off top) split 8 routed nets whose runs between the first pass's
buffers were longer than ``max_wire_length`` (600 um) on its placement
estimate, and two of the new buf_8 inputs reached 0.760 and 0.759 ns at
ss against 0.75 ns. Sign-off had passed those nets as they were.

Change (commit 0643005): the ECO stage sets ``LAST_KEEP_ROUTED=1``. The
round then bounds the wire length only of the nets whose buffers it takes
out, in a ``repair_design`` of their own with every other signal net held,
and the extraction judges every other net. Without that setting the
round runs as before.

``make eco-top THREADS=8`` (21:55 to 22:38):

* The script's new content changed the stamp of the frozen top's last
  round (``5_4_repair_3``), which was built again (21:59 to 22:07). Its
  database has the sha256 of Run 4's (``cd27fefe...``), so no later
  stage of the frozen top was built again.
* The round (22:16 to 22:26) read the frozen top's extraction with the
  engine ECO's views (setup +0.189 ns, hold +0.018 ns), changed no reset
  cell, kept the two buffers on ``u_engine3/load_phi[5]`` (-0.048 ns,
  0.898 ns of buffers under the 1 ns bound), took no buffer out, and
  printed ``wire length: no net without wires; the extraction judges
  every net``. ``repair_design`` found 1 slew violation (within its 10%
  margin) and inserted nothing; setup repair upsized 1 cell (+0.089 ns on
  its estimate) and hold repair placed 3 buffers. 4 cells were legalized
  (largest move 5.4 um), 8 nets routed again, 0 route violations, and
  the antenna stage found none. The flow's final report gives setup
  +0.189 ns and hold +0.021 ns.

A ``--record`` run on this layout (22:42 to 22:52) passed electrical
(19 of 19, no pin over the slew limit), with setup +0.196 ns and hold
+0.016 ns, but gave 118.1 mW where Run 5's row held 140.0 mW.

3. The stream made repeatable
=============================

The power note of that run read "the power of ... pair_engine is only
what Liberty and power.macro_mw state": each engine copy counts with its
own sign-off run's power only where that run judged the same GDS, and
4 x 5.479 mW were left out. The stream rule goes by file dates, so
``make eco-top`` on the new checkout had streamed every level again, and
KLayout wrote the session's dates into the library and structure records:
the engine ECO's GDS had sha256 ``25c1f12b...`` against ``d808f626...``
in its sign-off report. The top's ``levels`` check needs that run to be
on the same GDS ('signoff help levels'), so the top's ECO could not have
passed either.

Change (commit 834e0fc): ``flow/scripts/stream.py`` writes zero dates.
The engine ECO's DEF streamed twice in a scratch folder gave the same
sha256 (``07029384...``). ``make handoff THREADS=8`` (23:17 to 23:36)
streamed all four levels again and rebuilt nothing else; the views
stamps do not include the GDS. Since every GDS changed, all four
configurations were signed off again on these streams.

A second ``--record`` run of the top's ECO (23:57 to 00:11), after the
engine ECO's new sign-off run, renewed its row of ``runs/signoff.csv``:

.. code-block:: text

   PASS  size, placement, parasitics, electrical (19 of 19), slack (45 of 45), corners,
         power, constrained, clocks, exceptions, sdc, routing
         note: each pair_engine counts with the 5.479 mW of its own run
   figures: synth_cells=28527 cell_area_um2=4.1673e+05 wire_length_um=3.461e+06 power_mw=140
            setup_slack_ns=0.19583 hold_slack_ns=0.016224 timed_endpoints=26507 exceptions=12

4. Sign-off of the four configurations
======================================

``bash signoff/run_all.sh build/signoff THREADS PART`` for each part,
the engines side by side at 7 threads each (23:36 to 23:55), then the
frozen top at 8 and the top's ECO at 7 threads side by side.

=========================== ======================================= ==========
Configuration               Verdict and figures                     Time
=========================== ======================================= ==========
``pair_engine``             SIGNOFF PASS, 29 checks; setup          23:36 to
                            +0.614 ns, hold +0.046 ns, 5.757 mW     23:52
``pair_engine_eco``         SIGNOFF PASS, 30 checks; setup          23:36 to
                            +0.538 ns, hold +0.043 ns; frozen:      23:54
                            4,040 cells added, 3,283 removed
``associator``              SIGNOFF PASS, 31 checks; setup          23:57 to
                            +0.147 ns, hold +0.013 ns, port skew    00:58
                            0.420 ns at ss, clock slew 105 ps at
                            tt, 141.1 mW
``associator_eco``          SIGNOFF PASS, 32 checks; setup          00:14 to
                            +0.196 ns, hold +0.016 ns, port skew    01:12
                            0.420 ns, no pin over the slew limit
                            (worst 0.079 ns, an SRAM address pin),
                            140.0 mW; frozen: 3 cells added, 1
                            resized, 12 nets routed again
=========================== ======================================= ==========

Each figure equals the configuration's row of ``runs/signoff.csv``, and
each record check passed. DRC (236 KLayout rules) and LVS are clean at
both tops and both engines, and each top's ``levels`` check found its
engine's run of this section PASS on the same GDS. The engines' mutant
checks with the release bars, where the engine's own bench does not
count, caught 30 of 30 and 18 of 20 control mutants (survivors 95, a
stuck layer comparison in the loader's ``phi_mismatch``, and 101, the
output buffer's ``send`` stuck in the data register's select); the
tops caught 28 of 30 and 18 of 20, with the four survivors that the
README argues. ``signoff run signoff/pair_engine.toml --only mutants
--out build/signoff/pair_engine_mutants -j 6`` (01:30 to 01:33), where
the engine's own bench counts, caught 30 of 30 and 20 of 20; the tool
notes that the design's bench alone binds at a release.

The project's own checks, in the same run_all parts:

=================== ============ ========= ==================================
Check               Frozen       ECO       Figure (frozen; ECO)
=================== ============ ========= ==================================
utilization, engine fail (listed) fail     65.3%; 66.5% against 47% to 61%
                                 (listed)
scan, engine        pass         pass      every chain
utilization, top    pass         pass      46.8%; 46.8% over the L
scan, top           pass         pass      every chain through the engines
flat timing         pass         pass      setup +0.483; +0.553 ns at ss,
                                           hold +0.018; +0.021 ns at ff
budgets, func       pass         pass      least data margin 0.050 ns
                                           (``load_phi[5]``); 0.157 ns
                                           (``load_phi[1]``), both of
                                           ``u_engine3``
budgets, shift      pass         pass      every scan group
four-state sim.     pass         not run   the top's part only
=================== ============ ========= ==================================

5. Hand-off
===========

``make handoff THREADS=8`` gathered the four levels in ``build/handoff``
from the streams of section 3; the top ECO's views were written from its
new final database (``make handoff-eco``, 22:38 to 22:42, then again
with the new streams).

6. State of the run
===================

All four configurations are SIGNOFF PASS with the release bars on the
fixed RTL and on the streams of section 3, and every own check passes but
the engines' listed utilization. The top's ECO differs from the frozen
top by the round's 4 cells (3 hold buffers and one upsized cell), so the
picture of Run 4 (``release_4_units.png``) shows it too.

Not run here: a build of the top's ECO in which the round takes buffers
out, the only case in which its bounded ``repair_design`` with every
other net held runs.
