..
   ===========================================================================
   release_3.rst  both frozen levels rebuilt after two top reset fixes
   ===========================================================================

==========================================
Release 1.0, Run 3
==========================================

.. image:: release_3_units.png
   :width: 420

The picture shows the final top of this run with its cells coloured by
unit (``flow/scripts/unit_image.py`` on ``6_final.odb``). The floorplan
is that of Associator Route, Run 11.

1. Run
======

Two reset faults were found in the top's RTL after Run 2. The RTL is the
same in the frozen and the ECO release.

* A core reset inside a window let a stream file the rest of the window
  as a new one, under a tag made of its next hits' tag pairs and zeros.
  Pairing by tag then paired remnants of two crossings.
* The ring's reset synchronizer has no clear. At power-up it could read
  released for two ring edges, and the ring then completed an exchange
  from its uncleared cut registers, which the core used until the first
  exchange after the ring's release.

Both are mended at their cause (commits 849f18e and 066dcd4). Each
stream now discards its words up to and including the first window end
after a core reset, and the exchange load and ``ack`` are also gated and
cleared by the asynchronously asserted ring reset. The tests of commit
f10faf8 failed on the old RTL and pass on the new (section 5). The
engine's RTL is unchanged.

Every configuration has to be built and signed off again. The build
folder was empty at the start. The levels were built with these
commands, each stage at 8 threads:

.. code-block:: sh

   make -k signoff-engine THREADS=8 SIGNOFF_THREADS=4    # 22:25, commit 6e6555e
   make top-final THREADS=8                               # 23:19, commit 066dcd4
   make top-final THREADS=8                               # 00:49, commit 7468123, from 5_4_repair
   make top-final THREADS=8                               # 02:10, the top's GDS
   signoff run signoff/associator.toml --release --out build/signoff/associator -j 8

The engine's build started before the fix was committed. Its inputs (the
engine's RTL, configuration and scripts) are the same at every later
commit, and make's stamps hash their content. The engine's repair stage
started after commit 7468123 and used its ``repair.tcl``. The top was
built against the engine's clock-tree views, written beside the engine's
build as soon as its clock tree stage had ended, and it waited for the
engine's GDS at its last step. The top's own checks were run with the
commands of ``signoff/run_all.sh`` beside the engine's sign-off, and the
top's sign-off after it.

2. Engine
=========

The engine was built in 3 hours 45 minutes, from 22:25 to 02:10. Its
detailed route with its three antenna rounds took 3 hours 8 minutes, since
it shared the machine with the top's build. Its figures equal Run 2's: setup +0.614 ns at ss,
hold +0.046 ns, 969,934 um of wire, 322,710 um2 of die and 5.76 mW.

.. code-block:: text

   SIGNOFF PASS pair_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   engine: 2 passed, 1 failed: utilization_engine

The scan shift through every chain passed. The utilization check failed
at 65.3% against 61%, the miss that ``signoff/pending`` lists.

3. Top
======

The top's synthesis gave 28,539 cells, against 28,925 in Run 2. The
global route had no overflow (+0.371 ns of setup, -0.066 ns of hold on
the estimate), and the detailed route ended with no violation.

The first repair round stopped with GRT-0703. It had found five setup
endpoints on the extraction, the worst -0.334 ns at
``u_engine1/scan_in[4]`` on the buffered route from ``scan_in[9]``, and
the first move of its setup repair removes a buffer. The incremental
router then merged the two nets and found no segment at a pin. Setup
repair on a routed database now removes no buffer (commit 7468123). The
round then resized 7 cells to +0.050 ns on that path, placed 222 port
register stages and 239 hold buffers, and upsized 9 clock buffers. The
second round resized 2 cells and placed 24 stages and 65 hold buffers.
Both rounds ended with no route violation.

The flow's final report times its own mode, in which ``scan_en`` is free
and the scan ports are timed at the 12.5 ns core period. It gave setup
-0.474 ns on ``scan_in[9]`` into ``u_engine1`` (TNS -0.772 ns, views of the
engine's clock tree stage) and hold +0.019 ns.

The top's sign-off with the release bars ran from 02:29 to 03:24, after
the engine's had ended.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 844 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst ANTENNA_4820/DIODE 0.7759 ns (at most 0.75)
   FAIL  slack        44 of 45 items passed, 849 s
           fail setup/func/ss_100C_1v60: -0.17626 ns (at least 0), scan_in[9] to u_engine1/scan_in[4]; 2 of 11992 endpoints miss
   FAIL  clocks       15 of 16 items passed, 1134 s
           fail port_skew/func/ss_100C_1v60/core_clk: 0.63279 ns (at most 0.5), u_builder0.slot_tag[28]$_DFFE_PP_/CLK at 5.461, mean 6.094
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL associator (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The other checks passed, among them crossings with the new reason of the
status holding register, bench, coverage, gatesim and mutants on the
fixed RTL, DRC, LVS, antenna, IR drop and levels (on the engine's run
above). The record check failed on the setup slack and on the excepted
endpoints (3,504 against 3,476 in ``runs/signoff.csv``), since the fix
moved both. The row is not renewed until the top passes. The table below
sets the figures against Run 2.

=============================== =============== ===============
Figure                          Run 2           Run 3
=============================== =============== ===============
Verdict                         PASS            FAIL
Checks passed                   31              27
Synthesis cells                 28,925          28,527
Setup, func, ss                 +0.177 ns       -0.176 ns
Hold                            +0.030 ns       +0.015 ns
Slew pins over, ss              0               8
Clock slew, tt                  141 ps          105 ps
Port skew, core_clk, ss         0.408 ns        0.633 ns
Wire                            3,436,244 um    3,459,900 um
Power, tt (estimate)            139.3 mW        141.1 mW
=============================== =============== ===============

The failing setup path is a scan input into the engine, timed in the
functional mode against the engine's Liberty view. Its route from
``scan_in[9]`` to ``u_engine1`` takes 2.5 ns through eight buffers, and in
the flow's report its input delay is referred to a register of the cut
copy whose clock arrives 6.4 ns after the clock port. The flow's own mode saw
the same path at -0.474 ns on the views of the engine's clock tree
stage, after both repair rounds had reached a positive slack on it on
their estimates.

4. Project checks of the top
============================

The checks of the top part of ``signoff/run_all.sh`` gave the results
below, on this top and this engine.

=================== ======== ==================================================
Check               Result   Figure
=================== ======== ==================================================
utilization_top     pass     over the L
scan_top            pass     every chain through the engines
flat_timing         fail     setup +0.166 ns at ss (``scan_in[9]`` into
                             ``u_engine1``), hold -0.005 ns at ff on 3
                             endpoints, ``hit_valid[6]`` and ``hit_data``
                             into ``u_builder6.head_data[16]``, ``[25]`` and
                             ``u_builder4.head_data[18]``
budgets_func        fail     ``core_rst_n`` into ``u_engine1`` misses its
                             budget by 0.148 ns, ``load_phi[5]`` into
                             ``u_engine3`` by 0.126 ns
budgets_shift       pass     every scan group
xprop               pass
=================== ======== ==================================================

The reset path into ``u_engine1`` starts behind a hold buffer
(``hold14005``, dlygate4sd3_1, 1.09 ns at ss) that the first repair round
put next to ``u_core_reset.stage2``, ahead of every branch of the reset
net. The hold misses at ff are on the input registers of the builders,
whose clocks the port register stages delayed. Neither was analysed
further in this run.

5. Tests of the fix
===================

On the RTL before the fix, ``test=core_reset`` failed (10 points under
tag 0x04 for hits of crossing 0x4E, and 10 points that paired phi hits
of crossing 0x63 with z hits of crossing 0x64, under tag 0x06), and so
did ``test=both_resets,seed=6`` (25 points left while ``ring_rst_n`` was
asserted, at phase 0). ``tests/power_up.sh`` failed from the set start
state (the core copied the cut holding register at 125 ns, before the
first exchange after the ring's release) and from random start 15 of 16.
On the fixed RTL the bench passes 16 of 16 items, the ECO's bench 16 of
16, and the power-up bench 17 of 17. Coverage and mutants ran on a
scratch copy with the first fix: 99.8% of lines and 99.7% of branches,
28 of 30 and 18 of 20 mutants caught, with the four survivors of the
README (4, 13, 92 and 99). The top's sign-off reran them on this commit
(section 3).

6. State of the run
===================

The engine is signed off. The top is built and fails its sign-off on
the three checks above, and its project checks on flat timing and the
functional budgets. Both have to be mended by another repair round, or a
new run of the top, before the ECO configurations are built on the
fixed RTL. The engine's ECO was started at 02:10 beside the top's
sign-off, at low priority, and was stopped by hand at 04:00, 1 hour 48
minutes into its ECO stage, so no ECO stage of this run is kept.

The top's build folder is not in the state that make left. Its flow was
run once more at 4 threads to draw the picture, and the stamps record the
thread count, so it rebuilt 2_floorplan to 4_2_scan before it was
stopped. Its final database and everything signed off are from the
8-thread build. A make at 8 threads rebuilds the top from its floorplan.

Not run in this run: the ECO configurations' builds and sign-offs, the
hand-off views (``make handoff``) and the record runs.
