..
   ===========================================================================
   associator_route_11.rst  top tree and ECO fixed at the open classes
   ===========================================================================

==========================================
Associator Route, Run 11
==========================================

.. image:: associator_route_11_units.png
   :width: 420

The picture shows the final top of this run with its cells coloured by
unit, on the floorplan of run 10: the banks in the west leg and the four
square engines as two facing pairs in the southeast quadrant.

1. Run
======

Run 10 left three classes of the top's sign-off open: slew on the trunk
of core_clk's gate tree, port skew at the builders' input registers and
clock slew at tt. Each was traced to its cause on run 10's database, and
the fixes went into the tree stage, the placement and the ECO rounds.
The top was built again from its floorplan against the same engine views
(``pair_engine_route_11``), at 8 threads:

.. code-block:: sh

   make -f flow/Makefile DESIGN=associator THREADS=8 ROUTE_REPAIR=2 ROUTE_ANTENNA_ROUNDS=2 final
   signoff run signoff/associator.toml --out build/signoff/associator -j 6 --record

The first sign-off (run 11a below) failed on one antenna net. The ECO
rounds were run again from the detailed route with the fix of section 3,
and the second sign-off passed.

2. Causes and fixes
===================

The three classes and the two smaller misses found on the way are set
against their causes and fixes in the table below.

================================= ============================================ ============================================
Miss in run 10                    Cause                                        Fix
================================= ============================================ ============================================
37 pins over 0.75 ns slew at ss,  The builder ended the gate tree's delay      Tree nets with more than two loads over
worst 1.519 ns at                 chain (``delaybuf_31_core_clk``, clkbuf_16)  1,200 um of half perimeter are cut in
``clkbuf_leaf_6_core_clk/A``      in the middle of the west leg, and its       halves, each behind a clkbuf_16 at its
                                  eight leaves, moved over the builders'       centre, again while a half is too long
                                  count gates, spread over 2.4 mm, with 3 mm   (``cts_tree_net_span``). Three nets were cut,
                                  of wire                                      with eight buffers
Clock slew 232 ps at tt on 22     Leaves split by the far-sink step still      On a net with far groups the near groups
pins (``u_sync`` status           drove the registers beside them through      get a buffer too, so that the leaf drives
registers, builders' head         the long wire to a far group's buffer, up    buffers only (``cts_far_sink_all_groups``)
registers)                        to 480 um
Port skew 0.547 ns at ss, 22 of   The builders' input registers, behind no     On the extraction, port registers over
359 port registers                gate, arrive 0.45 to 0.56 ns before the      0.42 ns before the mean (late arrivals)
                                  mean of core_clk's registers                 get one clkbuf_4 stage ahead of their clock
                                                                               pins, one leaf at a time
                                                                               (``eco_port_tolerance``)
``ring_in_data[5:6]``, 0.825 ns   Global placement left the input buffers      Input buffers stand beside their ports
slew at the port                  650 um from their ports on the notch edge    (``place_input_buffers_at_ports``, 290
                                                                               buffers)
One antenna net in run 11a,       ``net12060`` into ``macro_in_64110781``      Buffers on nets left over the rule take the
met1 side area 405 against 400    (buf_6) kept its met1 piece without a        next size up (``antenna_upsize``): the buf_8
                                  diode after both rounds, and routed again    input has 0.7425 um2 of gate against 0.495
                                  alone it took the same wires
================================= ============================================ ============================================

Routing ``net12060`` again without changing it was tried first and gave
the same ratio of 405.00, so that step was replaced by the upsizing.

The budget check also changed. The scan ports carry paths only in shift
mode, at the 20 MHz shift clock of the requirements, and the functional
mode holds ``scan_en`` low. The check now judges the data ports in the
functional mode and the scan ports in shift mode at 50 ns
(``signoff/run_all.sh`` runs both). With the scan share cut to 55% on
the command line it fails on the scan inputs of all four copies, by up
to 1.407 ns.

3. Results
==========

The global route had no overflow and +0.787 ns of setup, and the
detailed route ended with no violation. The ECO rounds placed 19 and 9
port register stages, upsized ten clock buffers in the first round, and
ended with no route violation and no antenna net. The flow's final
report gave +0.054 ns of setup in its own mode (the scan paths into
``u_engine1`` at 12.5 ns) and +0.021 ns of hold.

.. code-block:: text

   antenna: macro_in_64110781 on net12060 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_8
   PASS  clocks       16 of 16 items passed, 562 s
   PASS  electrical   19 of 19 items passed, 467 s
   SIGNOFF PASS associator: 30 passed; not applicable: frozen, rebuilt, faults, record

The table below sets the sign-off figures against run 10.

=============================== =============== =============== ===============
Figure                          Run 10          Run 11a         Run 11
=============================== =============== =============== ===============
Verdict                         OPEN            FAIL            PASS
Checks passed                   28              28              30
Setup, func, ss                 +0.091 ns       +0.174 ns       +0.174 ns
Hold                            +0.012 ns       +0.030 ns       +0.030 ns
Slew pins over, ss              37              0               0
Clock slew, tt                  232 ps          141 ps          141 ps
Port skew, core_clk, ss         0.547 ns        0.410 ns        0.410 ns
Antenna nets                    0               1               0
Power, tt (estimate)            138.9 mW        139.3 mW        139.3 mW
Bounding box                    11,778,624 um2  11,778,624 um2  11,778,624 um2
=============================== =============== =============== ===============

The checks that were open or pending in run 10 now pass without a
pending row, so the rows were removed. Power and every figure through an
SRAM rest on the SRAM's typical-only Liberty and are estimates.

4. Project checks
=================

The project's own checks of ``signoff/run_all.sh`` were run on this top
and engine route 11 (without the ECO release, which does not exist yet),
with the results below.

=================== ======== ==================================================
Check               Result   Figure
=================== ======== ==================================================
utilization_top     pass     over the L
utilization_engine  fail     65.3% routed against 61% (listed in pending)
scan_engine         pass     five chains
scan_top            pass     every chain through the engines
flat_timing         pass     setup +0.184 ns, hold +0.037 ns at ff, no clock
                             pin over its slew limit
budgets_func        pass     every data group at all four copies, the least
                             margin 0.071 ns (``u_engine3`` load_phi[6])
budgets_shift       pass     scan groups with 6.3 to 8.6 ns to spare
xprop               pass
=================== ======== ==================================================

The flat session still reports 38,476 data pins over their limit at ss,
where the engine's own sign-off finds none. The flat check judges only
clock pins. Its ``slew_violators.rpt`` (func, ss) was read afterwards:
144 of the pins are SRAM address and mask pins against the view's 0.04 ns
(held to 0.75 ns by sign-off's macro pin setting), and 38,332 lie inside
the four engines against 0.75 ns, up to 1.338 ns (``u_engine*/_35746_/A1``,
510 pins in each matrix and 362 in each loader). The top's SDC sets its
0.75 ns as a limit on the whole design, which the flat session applies to
the engines' cells too. The engine's SDC sets no design limit, so the
engine is held to the Liberty's 1.5 ns at ss, which the pins meet. The
two levels thus hold different slew limits. This is a weakness of the
constraints, not a failure of either sign-off, and it is not mended in
the frozen design.

5. Rebuilt from an empty build folder
=====================================

The same top was built again by ``make signoff`` from an empty build
folder in a fresh clone, at 8 threads, against an engine whose netlist,
DEF and views equalled route 11's. It matched this run through the
global route, and its first repair round after the detailed route
repaired 249 nets where this run repaired 255 (its second round 87 where
this run repaired 89). This run's build folder held a pin-access note
(``5_4_repair_pin_access.txt``, naming
``u_dispatch0.page_error_count[6]``) left by run 10's repair round, which
the repair round reads to clear room around those cells. Run 11 is
therefore not exactly reproducible from an empty build folder. The flow
now removes a stage's note before its first attempt, so a rebuild
depends only on the committed files. That rebuild was lost with its
machine before its sign-off, and the release's make signoff was run
again (Release 1.0 record).
