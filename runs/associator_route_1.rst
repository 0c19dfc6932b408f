..
   ===========================================================================
   associator_route_1.rst  top clock tree and global route
   ===========================================================================

=============================================
Associator Clock Tree and Global Route, Run 1
=============================================

1. Run
======

The top was taken from RTL through the clock tree and global route four
times, each time from the stage that a fix changed, at THREADS=4:

.. code-block:: sh

   make -f flow/Makefile DESIGN=associator THREADS=4 grt

The engine views are those of the engine's global route
(``build/pair_engine/views_grt``), whose Liberty gives the engine an
insertion delay of 1.64 to 1.91 ns at ss. The tree builder reads it and put
the four engines and the 50 clock gates on the macro tree, with the
registers on a second tree hung to match:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 54 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1882 sinks.
   clock pin u_bank0.u_sram/clk0 joined to clknet_leaf_0_core_clk_regs at 110.7 um
   clock pin u_bank7.u_sram/clk0 joined to clknet_leaf_142_core_clk_regs at 868.9 um

The SRAM clock pins were taken off the net before the tree and joined to
the nearest register leaf after it. The write port's ``clk0`` faces the
window builders on the south face and lies up to 870 um from a leaf, so
``repair_clock_nets`` buffers those wires.

2. Causes and fixes
===================

In the first pass every violation at the tree and at global route started
at ``scan_en`` or ``test_mode``, which the flow leaves free (-0.808 ns
after the tree and -2.478 ns at global route, into the ring's status
registers through the reset bypass). Both sign-off modes hold these ports
constant, and the same database timed in func mode was +0.895 ns setup and
+0.047 ns hold after the tree. The flow's own mode now drops setup checks
from the two ports.

In the second pass repair on the routed wires stopped:

.. code-block:: text

   violation type: Vertical congestion
     comment: capacity:10 usage:11 overflow:1
     bbox = (2925.6000, 910.8000) - (2932.5000, 917.7000) on Layer -
   [ERROR GRT-0232] Routing congestion too high.

The gcell lies 70 um above engine 1, where the merger had packed into a
strip 95 um tall along the engines' pins, 70% full within 20 um. The
placement density went from 0.60 to 0.50, which brought that spot to 43%,
but the third pass stopped the same way above engine 3, among the ring's
cut registers. Both spots lie where the met4 straps of the cell area begin
and a met5 strap crosses them, with a via stack at every rail. The top's
layers were under 20% full, so the route adjustments were lowered from the
platform's 0.6, 0.45, 0.2 and 0.15 to 0.5, 0.3, 0.1, 0.1 and 0.1 on met1
to met5.

3. Results
==========

The figures of the four passes are given in the table below, at ss for
setup and ff for hold in the flow's own mode.

=========================== ========== ========== ========== ==========
Figure                      Pass 1     Pass 2     Pass 3     Pass 4
=========================== ========== ========== ========== ==========
Placement density           0.60       0.60       0.50       0.50
Setup after the tree        -0.808     +0.747     +0.924     +0.924
Hold after the tree         +0.047     +0.050     +0.049     +0.049
Setup at first global route -2.478     -0.508     -0.677     -0.688
Global route after repair   stopped    GRT-0232   GRT-0232   clean
Setup after repair                                           -0.173
Hold after repair                                            -0.032
Layer usage                 17.6%      17.6%      17.9%      14.7%
=========================== ========== ========== ========== ==========

The setup miss of pass 4 is ``scan_in[1]`` into engine 0's scan input, a
flow-mode path at 12.5 ns that shifts at 50 ns. The first-route miss of
-0.688 ns was the core reset's test-mode bypass into window builder 6,
which repair mended. The hold miss lies on engine outputs into the
merger's entries, against the early view's clock-to-output at ff. The
hold figures with the routed engine's views are taken at sign-off and in
the flat timing. Repair placed 389 antenna diodes and 65 jumpers.
