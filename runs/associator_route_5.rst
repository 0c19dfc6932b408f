..
   ===========================================================================
   associator_route_5.rst  top routed on the new outline
   ===========================================================================

==========================================
Associator Route, Run 5
==========================================

.. image:: associator_route_5.png
   :width: 300

The picture shows the routed top (banks, engines, cells and the met5
straps).

1. Run
======

The top was built from its floorplan against the views of the engine's
clock tree stage of engine route 8, with a strip of 40 um above each
engine's halo kept free of global placement (Associator Route, Run 4),
then routed, repaired on its routed wires and finished, with four threads
and eight for routing:

.. code-block:: sh

   make THREADS=4 top-grt top-route
   make THREADS=4 top-repair top-final top-route_image

2. Findings
===========

Global route
------------

The first global route with the strip placed its diodes in the first
20 um above the halos and packed them there, while the rest of the strip
stood empty. Above the eastmost engine, in 10 um bands from the halo up:

=========== =========== ==========
Band        Diodes      Cell fill
=========== =========== ==========
0 to 10 um  628         107%
10 to 20 um 496         85%
20 to 30 um 170         30%
30 to 40 um 26          8%
=========== =========== ==========

(Legalization counts a cell to the band of its origin, so a band can read
over 100%.) Each diode was then given a free site on its right during the
antenna repair (``antenna_diode_padding``), and the same bands read 409
(70%), 381 (66%), 166 (29%) and 93 (19%). The global route kept no
overflow, with setup +0.707 ns at ss, hold +0.101 ns over the three
corners, 8,087 diodes and 13 nets left over the rule with its 50% margin.

Detailed route
--------------

The detailed route reached no violation in nine iterations and 15 minutes
on eight threads, where run 3 had stopped at 399 after 17 iterations.
The router's antenna check then found 147 nets over the rule, among them
long clock nets on met4 and met5. A second route from the same global
route took two antenna rounds (ROUTE_ANTENNA_ROUNDS = 2), which left one
net over the rule and no violation, in 26 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   route violations 0
   antenna nets 1

Sign-off of the route without antenna rounds
--------------------------------------------

The first final database, from the route without antenna rounds, was run
through sign-off without DRC (``build/signoff_rec/associator_a``). Setup,
LVS and the engine's abstract passed, and their pending rows were removed.
It showed what was left for the ECO:

.. code-block:: text

   antenna   147 nets break an antenna rule
   slack     hold/func/ff_n40C_1v95: -0.046074 ns, 9 of 11690 endpoints miss
   electrical slew/func/ss_100C_1v60: 2617 pins over; worst u_bank4.u_sram/addr0[8]
             2.606 ns (at most 0.75)
   electrical capacitance/func/ss_100C_1v60: 4 pins over; worst place8819/X 401.7 fF
   clocks    port_skew/func/ss_100C_1v60/core_clk: 1.1354 ns (at most 0.5), 23 of 354
   clocks    slew/func/tt_025C_1v80: 348.04 ps (at most 150), 44 of 5409 pins over

The flow's own report of that database gave -1.784 ns of setup on the
test-mode reset bypass from ``core_rst_n``, which the flow times with
``test_mode`` free; sign-off holds ``test_mode`` low in func mode and
times the bypass at the shift period in shift mode, and passed setup and
recovery in both.
