..
   ===========================================================================
   associator_route_3.rst  top on the taller engines, clock tree rebuilt
   ===========================================================================

==========================================
Associator Route, Run 3
==========================================

.. image:: associator_route_3.png
   :width: 300

The picture shows the global route (banks blue, engines orange, cells
green, buffers magenta).

1. Run
======

The top was built again from synthesis against the views of the engine's
clock tree stage (engine run 6), whose outline is 389.16 x 1,164.16 um,
with four threads and eight for routing:

.. code-block:: sh

   make THREADS=4 top-grt top-route

The clock tree settings were chosen first on the placement of run 2, in
sessions that built the tree alone and read the registers' arrivals at ss
on placement parasitics.

2. Findings
===========

The quadrant grew from 1,716 to 1,828 um, and the L's utilization at the
start is 44.6%. The engines' scan ports now stand on the notch right above
each engine, inputs before outputs as on the engine's edge.

The tree trials gave the spreads of the core_clk registers' arrivals at ss
below. Closer trunk buffers and a bound on clock wires made the tree
worse, and the macro tree put the four engines on one buffer across
1.3 mm (0.65 ns slew at ss), or, with its clusters bounded, spread their
arrivals over 0.9 ns.

=============================================== =============== ==========
Tree settings                                   Arrivals, ss    Spread
=============================================== =============== ==========
Builder's defaults                              4.12 to 5.25 ns 1.13 ns
Trunk buffers every 100 um, macro clusters      6.43 to 7.95 ns 1.50 ns
  within 100 um
The same and clock wires within 250 um          6.40 to 11.8 ns 9.47 ns
Leaf clusters of 12 within 40 um, levels        4.06 to 4.87 ns 0.81 ns
  balanced, buffers kept off macros
The same with the clock on met4 and met5        4.08 to 4.88 ns 0.80 ns
=============================================== =============== ==========

The last row was kept, and each engine's clock pin was given a buffer of
its own beside the engine (arrivals within 0.22 ns, slew 0.17 ns at ss).
At the global route of the first attempt 66 clock pins still broke the
150 ps limit at tt, up to 527 ps, on registers hung straight on trunk nets
a millimetre long and on leaves to which an SRAM clock pin 535 um away was
joined. Sinks that far from their driver now get a buffer of their own
(188 groups), after which 10 clock pins were over, worst 248 ps, and no
SRAM clock pin.

The global route ended without overflow on every layer (met1 21%, met2
14%). Wires over 600 um were buffered (1,568 long wires at the tree stage
and 813 at the global route), hold was repaired at all three corners with
0.15 ns of margin (1,293 hold buffers after the tree, 90 after the global
route), and the antenna repair with a 50% ratio margin started from 2,775
violations and placed about 8,000 diodes and 2,800 jumpers over five
rounds, leaving 67:

.. code-block:: text

   STAGE 5_2_grt
   setup wns ss     -0.038 ns
   hold wns          0.086 ns
   [INFO GRT-0012] Found 2775 antenna violations.
   [INFO GRT-0012] Found 67 antenna violations.

The detailed route fell from 26,809 violations to about 2,000 in eight
iterations of about four minutes each, and then more slowly. Nine tenths of what remained were met1 and met2
shorts in one
spot of 150 x 100 um just above the west half of the westmost engine,
where the load buses of all four engines pass its pin field and the
diodes and buffers of those nets crowd its edge.

3. Next run
===========

The placement of the global route confirms the cause. The spot of
150 x 100 um holds 1,093 antenna diodes (2,735 um2), beside 186 buffers
and 352 logic cells, so that cells fill 69% of it and every diode pin
wants a met1 connection. The engine's abstract gives each input pin the
gate area that it drives inside, and no diffusion, so every long load net
of the top is repaired with diodes at the engine's edge. The fix is to
protect each engine input inside the engine with a diode and to give the
pin its diffusion area (``ANTENNADIFFAREA``) in the abstract, so that the
top's nets into the engines need no diodes of their own.

The detailed route came down to 399 violations after 17 iterations. Its
last iteration took 13 minutes on one of its eight threads, since every
violation left lay in that spot, so the run was stopped with no routed
database.

4. Results
==========

=========================== =============== ===============
Figure                      Run 2           Run 3
=========================== =============== ===============
Quadrant                    1,716 um        1,828 um
Global-route overflow       0               0
Setup at global route, ss   -0.173 ns       -0.038 ns
Hold at global route        -0.032 ns (ff)  +0.086 ns
Clock pins over 150 ps, tt  88 (routed)     10 (global route)
Antenna faults after global 60              67
route
Detailed-route violations   0 (14 iter.)    399 (17 iter.,
                                            stopped)
=========================== =============== ===============
