..
   ===========================================================================
   release_4.rst  the top's last repair round after the reset fixes
   ===========================================================================

==========================================
Release 1.0, Run 4
==========================================

.. image:: release_4_units.png
   :width: 420

The picture shows the final top of this run with its cells coloured by
unit (``flow/scripts/unit_image.py`` on ``6_final.odb``).

1. Run
======

Run 3 rebuilt both frozen levels on the fixed RTL. Its engine was signed
off; its top failed sign-off on setup, slew and port skew, and the
project's flat timing and functional budgets checks (``release_3.rst``,
sections 3 and 4). This run keeps Run 3's build folder and its top up to
the second repair round, and adds a last repair round on that round's
extraction (commit 782acd9). The engine and its views are Run 3's: its
RTL, scripts and settings are unchanged, and make rebuilt none of its
stages.

The top's stamps of ``2_floorplan`` to ``4_2_scan`` had been rewritten by
a 4-thread make at the end of Run 3. ``make top-place THREADS=8`` built
those four stages again and ``4_place`` once more; ``4_2_scan.odb`` and
``4_place.odb`` came out with the same sha256 as before, so the later
stages' stamps held and nothing after ``4_place`` was rebuilt.

2. Causes
=========

Each failure of Run 3 was read on its paths before any change.

* Port delays count from the register that ``at_mean_arrival`` picks as
  nearest the mean clock arrival when the SDC is read. The repair rounds
  (``repair.tcl``) read the SDC in ``open_stage``, before any parasitics.
  A session on Run 3's final database that read the SDC before the SPEF
  timed ``scan_in[9]`` into ``u_engine1`` from a register at 8.07 ns
  (late, ss), where the mean of the top's registers is 6.09 ns, and gave
  -1.859 ns on that path. The rounds therefore repaired every port path
  against a wrong edge. Read after the extraction, the same database gave
  -0.187 ns, against sign-off's -0.176 ns.
* The failing route from ``scan_in[9]`` to ``u_engine1/scan_in[4]`` ran
  2.56 mm (Manhattan) through eight buffers of about 0.3 ns each.
* ``u_builder0.slot_tag[28]``, 0.633 ns before the mean, is the first
  register of scan chain 20. Sign-off counts it as a port register through
  its scan data pin, and the rounds' port balancing follows data pins
  only and skips ``scan_in*``.
* ``hold14005`` (dlygate4sd3_1, 1.09 ns at ss) stood at the output of
  ``u_core_reset.stage2``, ahead of the whole core reset tree. At ff every
  path through it had at least 0.30 ns of hold slack except the scan hop
  to ``u_sync.stream_status_hold[42]/SCD`` (0.30 ns, with the cell's
  0.35 ns); the removal checks of the reset tree kept 0.50 ns and more.
* The three flat-timing hold misses are input paths from ``hit_valid``
  into the builders. Flat timing's port reference is a register inside
  ``u_engine0`` at 1.926 ns (ff); sign-off's view of the same path counts
  from a top register at 2.093 ns, and gave it +0.160 ns.

3. The last round
=================

The round (``5_4_repair_3``, ``flow/scripts/repair_last.tcl``) was tried
five times on Run 3's second round before the build that was signed off;
each trial was judged on the extraction of its own final database.

============= ==================================== ============================================
Trial         Change                               Result on the routed wires
============= ==================================== ============================================
1             SDC after the extraction, routed     Budgets check passed. Setup on the
              engine views, chain heads, reset     ``scan_in`` route gained 0.07 ns where the
              delay cell, budgets as path delays,  round's estimate had shown 0.24 ns (8 cells
              resizing                             upsized); flat timing -0.005 ns
2             Buffers of failing long routes       Stopped by hand: 53 buffers out and one put
              taken out, nets buffered again       back, so routes of 2.5 mm were left with
                                                   one buffer on the placement estimate
3             Buffered again within the 600 um     Sign-off ``--only slack,clocks,electrical``:
              bound                                setup +0.025 ns, hold +0.013 ns, port skew
                                                   passed; slew 4 pins at up to 0.93 ns; flat
                                                   timing -0.006 ns; 7 shorts on ``net13947``
                                                   (route over ``u_bank7`` on met5)
4             Estimates of changed nets at 1.4     Stopped by hand to take the hold
              times the RC of met2 and met3        uncertainty below
5             Hold uncertainty 0.25 ns at core     The round's and the antenna stage's routes
              input registers                      kept the 7 shorts; ``route_clean.tcl``
                                                   routing the net anew started at 262
                                                   violations and was stopped by hand
Signed off    A buffer is kept where the net       0 violations after the round's route
              without it would cross a macro
============= ==================================== ============================================

In the signed-off build the round

* read the second round's extraction and then the SDC (setup -0.187 ns,
  hold +0.020 ns at its start);
* set 704 path delay limits on the engines' data inputs, at 10.06 ns
  after each engine's early clock arrival at ss less 0.1 ns;
* took 16 buffers out of four failing routes (``scan_in[8]`` and
  ``[9]`` into ``u_engine1``, ``load_phi[30]`` and ``load_z[27]`` into
  ``u_engine3``) and kept 32 whose removal would have left a net across
  a macro;
* repaired slew, capacitance and wire length (4 cells resized, 52
  buffers in 48 nets, 47 of them long wires);
* gave the first registers of two scan chains 3 clock stages (0.475 and
  0.660 ns before the mean);
* turned ``hold14005`` and ``hold14582`` (the ring reset's) into buf_2,
  with a dlygate4sd3_1 of their own at the two scan hops;
* gave 339 input registers of ``core_clk`` a hold uncertainty of
  0.25 ns;
* repaired setup to +0.054 ns on its estimate (5 cells upsized) and hold
  (148 endpoints, 15 buffers), and routed 402 nets again with no
  violation.

The antenna stage put one diode at each of 5 nets and routed clean, and
``5_4_clean`` found nothing to route again. The flow's final report,
with three corners loaded and the engine's tree-stage views, gives
-0.059 ns on ``scan_in[8]`` into ``u_engine1``; it picks its reference
register with all three corners, where sign-off takes one corner a
session, and it is not the sign-off figure.

The commands, each stage at 8 threads:

.. code-block:: sh

   make top-place THREADS=8      # 04:40, 2_floorplan to 4_place again, same results
   make top-final THREADS=8      # 07:25, commit 782acd9 (files as committed)
   signoff run signoff/associator.toml --record --only size,placement,routing,power,timing \
     --out build/signoff/associator_record -j 8
   bash signoff/run_all.sh build/signoff 8 top

4. Sign-off of the top
======================

The ``--record`` run renewed the top's row of ``runs/signoff.csv``:

.. code-block:: text

   figures: synth_cells=28527 cell_area_um2=4.167e+05 wire_length_um=3.461e+06 power_mw=141.11
            setup_slack_ns=0.14748 hold_slack_ns=0.013155 timed_endpoints=26507 exceptions=12
            excepted_endpoints=3504 max_delays_ns=62.5

The sign-off with the release bars then ran from 08:06 to 09:04, through
``signoff/run_all.sh`` (part ``top``), on the engine's sign-off of Run 3
(its levels check):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc           3 of 3 items passed, 3457 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS associator: 31 passed; not applicable: frozen, rebuilt, faults

=============================== =============== ===============
Figure                          Run 3           Run 4
=============================== =============== ===============
Verdict                         FAIL            PASS
Checks passed                   27              31
Setup, func, ss                 -0.176 ns       +0.147 ns
Hold (ff)                       +0.015 ns       +0.013 ns
Slew pins over, ss              8               0
Port skew, core_clk, ss         0.633 ns        0.420 ns
Clock slew, tt                  105 ps          105 ps
Cell area                       414,521 um2     416,697 um2
Wire                            3,459,900 um    3,461,010 um
Power, tt (estimate)            141.0 mW        141.1 mW
=============================== =============== ===============

The worst setup path is ``scan_in[8]`` into ``u_engine1/scan_in[3]``,
timed in the functional mode against the engine's view. Bench, coverage
(99.8% of lines, 99.7% of branches), gatesim and mutants (28 of 30 and
18 of 20, the four survivors of the README) ran again on this commit and
passed.

5. Project checks of the top
============================

=================== ======== ==================================================
Check               Result   Figure
=================== ======== ==================================================
utilization_top     pass     46.8% over the L
scan_top            pass     every chain through the engines
flat_timing         pass     setup +0.483 ns at ss, hold +0.018 ns at ff,
                             in both modes
budgets_func        pass     least data margin 0.050 ns (``load_phi[5]`` of
                             ``u_engine3``), core reset 0.771 ns
                             (``u_engine1``)
budgets_shift       pass     every scan group
xprop               pass
=================== ======== ==================================================

In Run 3 the functional budgets had failed on ``core_rst_n`` into
``u_engine1`` (-0.148 ns) and ``load_phi[5]`` into ``u_engine3``
(-0.126 ns), and flat timing on hold at three builder input registers
(-0.005 ns).

6. State of the run
===================

Both frozen levels are signed off on the fixed RTL: the engine in Run 3,
the top here. ``make handoff-frozen`` then built their hand-off views.

The engine's ECO ran beside this run, from 04:45, at commit 1906205 in a
clone of its own whose build link points at the same build folder. Its
ECO stage ended at 08:12, its first repair round at 09:23 and its second
at 09:52, each with no route violation and with release 1's figures. It
was stopped by hand at 10:14, 22 minutes into its first antenna stage,
which is not kept. Make continues from that stage.

Not run in this run: the rest of the engine's ECO stages, the top's ECO
(now with the last round's script), the ECO configurations' sign-offs and
their hand-off views.
