..
   ===========================================================================
   associator_route_8.rst  banks off the edges, clock port buffers
   ===========================================================================

==========================================
Associator Route, Run 8
==========================================

.. image:: associator_route_8_congestion.png
   :width: 480

The picture shows the global route's use of each gcell, horizontal layers
left and vertical layers right. No gcell is over its capacity.

1. Run
======

The top was rebuilt from synthesis against the engine's route 10 (its
views of the tree stage) at 8 threads, and signed off:

.. code-block:: sh

   make top THREADS=8
   signoff run signoff/associator.toml --out build/signoff_r8/associator -j 8

2. Changes
==========

- Both bank columns stand 40 um off the edges of the west leg, so that
  the port 0 pins on each bank's left face (``addr0``, ``csb0``, ``web0``,
  ``clk0``) have 30 um of rows for their input buffers beside them. In
  run 7 the west column stood flush with the core's edge and the z banks
  of the upper groups flush with the notch, and the address nets broke
  the slew limit at ss on 99 pins.
- Each clock port drives its net through a ``clkbuf_16`` just inside the
  core beside it (``cts_port_buffer``). In run 7 the port net of
  ``ring_clk`` drove the root beside the port and a delay buffer far off,
  with 1.37 ns of slew at ss in flat timing.
- The tree stage maps each gated group's gap on the placement estimate to
  the extraction by a line fitted to run 7 (1.4 times the gap plus
  0.25 ns). Run 7's extraction had put the merger's queue groups 1.16 ns
  before the mean where the estimate gave 0.55 ns. The registers behind
  no gate keep their estimate (0.17 ns early estimated, 0.02 ns late
  extracted).
- The flow's mode holds ``test_mode`` at 0 as sign-off's func mode does,
  so that the reset bypass no longer reads -1.61 ns. The ECO repairs setup
  up to 0.2 ns.
- The point pins are placed from ``flow/associator/point_pins.txt``, which
  is derived from the serializer's interface description. The placed
  order is the same as run 7's.

3. Findings
===========

The stages are compared with run 7 in the table below.

=============================== ==================== ====================
Figure                          Run 7                Run 8
=============================== ==================== ====================
Gated groups delayed (stages)   8 (17)               20 (62)
Global route overflow           0                    0
Setup / hold, global route      not kept             +0.776 / +0.039 ns
Antenna diodes, global route    7,349 (run 2)        223
Route violations, antenna nets  0, 147 then 0        0, 2 then 0
Setup / hold, extracted route   not kept             +0.251 / -0.083 ns
ECO slew pins found, round 1    109                  71
ECO hold buffers, rounds 1, 2   96, 4                9, 4
Clock buffers upsized           15, 1                4, 0
Wire length                     3,508,655 um         3,435,809 um
=============================== ==================== ====================

The sign-off of the run is compared with run 7 in the table below.

=============================== ==================== ====================
Check                           Run 7                Run 8
=============================== ==================== ====================
Setup, func ss                  +0.004 ns            +0.026 ns
Hold                            +0.024 ns            +0.009 ns
Slew pins over 0.75 ns, ss      99                   15
Capacitance pins over           1                    0
Port skew, ss                   0.640 ns, 1 of 353   0.666 ns, 56 of 355
Clock slew, tt                  196 ps, 4 pins       170 ps, 8 pins
DRC, antenna                    clean                clean
Power (estimate)                140.8 mW             116.7 mW
=============================== ==================== ====================

Of the 15 slew pins at ss, 5 lie on ``test_mode``'s net, which reaches
the two reset-bypass muxes from the south edge unbuffered with 2.76 ns of
slew. The flow's mode now holds the port by case analysis, and the
resizer leaves a net alone whose value case analysis fixes. Another 9
are the inputs of four leaf buffers on one trunk net
(``clkbuf_6_62__f_core_clk_regs``, a ``clkbuf_16`` driving 0.431 pF), up
to 1.17 ns, and one is a data pin 6 ps over.

All 56 port registers over the port skew limit are late: the merger's
queue groups, which got four delay stages each on the mapped gaps, arrive
up to 0.67 ns after the mean of the port registers (``u_merger.fill[2]``
at 6.998 ns against 6.332 ns). The mapping of run 7 does not hold for a
tree built on another floorplan.

The setup path of the flow's final report is the recovery check of the
core reset, through a hold buffer (``dlygate4sd3_1``, 1.32 ns) that the
hold repair put behind the synchronizer's second stage, with +0.031 ns.

LVS and levels failed because the engine's own sign-off under
``build/signoff`` was older than its GDS copy. The engine's sign-off was
run again there (SIGNOFF OPEN, 28 checks pass, only its outline goal
open), which the next run of the top reads. The record check failed on
power, wire length and excepted endpoints, which moved from run 7.

4. Next
=======

Run 9 redoes the two ECO rounds on this detailed route with
``test_mode``'s case analysis lifted for repair_design and with the gated
groups balanced on the extraction in the ECO.
