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

ECO on the routed wires
-----------------------

The ECO stage (``flow/scripts/repair.tcl``) read the extraction of the
route with its antenna rounds at three corners, repaired slew and
capacitance with 10% margins, setup where the flow's own view missed, and
hold with 0.02 ns, legalized only the new and resized cells and routed the
nets it touched again:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 238 slew violations.
   [INFO RSZ-0039] Resized 129 instances.
   [INFO RSZ-0038] Inserted 74 buffers in 205 nets.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   repair touched 482 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 32 net violations.

The first attempt had no antenna round and left those 32 nets; the stage
now takes the route's antenna rounds, which placed 105 diodes and left 2
nets, with no routing violation. The whole stage took 16 minutes.

The warning names a fault of the stage. The nets that repair makes anew
have no extracted parasitics, and the session has no estimate to fall
back on, so the resizer sized their drivers on the library's wire-load
model. One such buffer, ``wire15088``, a ``clkbuf_1`` the ECO placed
192 um from the bank's pin, drives ``u_bank4.u_sram/addr0[7]`` at 6.78 ns
of slew at ss in the flow's final report. The stage needs a global-route
estimate for the nets that it changes; that is the next run's fix.

Sign-off
--------

The whole sign-off was run on the final database with its figures
recorded, at the same time as ``make signoff`` ran both levels' sign-off
and the project's checks in its own folder:

.. code-block:: sh

   signoff run signoff/associator.toml --out build/signoff_rec/associator -j 4 --record

.. code-block:: text

   SIGNOFF FAIL associator (not signed off): 25 passed; failed: slack;
     open: antenna, clocks, electrical, levels
   slack      pending/hold/*: nothing fails under the pending row
   antenna    2 nets: net9241 on met5 at u_engine0/load_z[4] (ratio 9523.81, at most 7133.84),
              net9341 on met3 at u_engine0/load_phi[2] (ratio 3921.52, at most 3130.28)
   electrical slew/func/ss_100C_1v60: 856 pins over; worst u_bank4.u_sram/addr0[7] 6.777 ns
   electrical capacitance/func/ss_100C_1v60: 4 pins over; worst wire15088/X 271.6 fF
   clocks     port_skew/func/ss_100C_1v60/core_clk: 1.1976 ns (at most 0.5), 39 of 354
   clocks     slew/func/tt_025C_1v80: 347.95 ps (at most 150), 54 of 5409 pins over

Setup (+0.294 ns at ss) and hold (+0.018 ns) pass in both modes, and the
slack check failed only on the hold row left in ``signoff/pending``, which
was removed. DRC, LVS, the engine's abstract and layout, routing, drop,
equivalence, gate-level simulation, bench, coverage and mutants pass. The
``levels`` item stays open while the engine's own sign-off does.

make signoff
------------

``make THREADS=4 signoff`` ran on the same databases (both levels were up
to date, so it ran ``signoff/run_all.sh`` alone) and ended with six steps
passed and two failed in 57 minutes:

.. code-block:: text

   --- signoff_engine passed (609 s)        SIGNOFF OPEN pair_engine: open: clocks
   --- signoff_top FAILED after 2152 s      SIGNOFF FAIL associator: 26 passed;
                                             failed: slack (the hold row, since removed)
   --- utilization_engine passed (3 s)      46.2% of the core
   --- utilization_top passed (17 s)        46.5% of the L core
   --- scan_engine passed (34 s)
   --- scan_top passed (379 s)
   --- xprop passed (32 s)
   --- flat_timing FAILED after 167 s

The step ``signoff_top`` read ``signoff/pending`` before its hold row was
removed. The floorplan check ran after its tracer was fixed to follow a
chain to the next scan input before any port: the first check of the
final top had ended the ring chain at ``ring_out_data[0]``, which the
chain's flop also drives through fewer buffers than the next scan input
behind its hold buffers, and reported two misses; fixed, it finds 462
flops from ``scan_in[26]`` to ``scan_out[26]``.

Flat timing over both netlists, each engine copy with its own SPEF, gave
setup +0.405 ns at ss (inside ``u_engine2``) and hold +0.020 ns at ff
(inside ``u_engine1``), and failed on clock slew against the SDC's
0.75 ns: 171 clock pins at ss and 60 at tt, worst the root of
``ring_clk``, whose input net from the notch carries an antenna diode
(``clkbuf_0_ring_clk/A`` 1.669 ns at ss).

3. Next
=======

* The ECO stage needs a parasitic estimate for the nets it makes, so that
  its buffers are sized on their wires (``wire15088`` and the 856 slew
  pins).
* The two nets into ``u_engine0`` that break the antenna rule run on met5
  and met3 to the pin field; the engine inputs' gate area is 0.126 um2.
* The port registers of the merger's queue are clocked 1.2 ns early at ss,
  and 54 clock pins see over 150 ps at tt; the top's tree needs its own
  run on this placement.
* ``ring_clk`` enters from the notch on a long net that its antenna diode
  slows to 1.67 ns at ss before the root buffer: a buffer at the pin.

4. Results
==========

=============================== =============== =================
Figure                          Run 2           Run 5
                                (old outline)
=============================== =============== =================
Quadrant                        1,716 um        1,828 um
Global-route overflow           0               0
Detailed-route violations       0               0
Setup, ss, sign-off             -0.920 ns       +0.294 ns
Hold, sign-off                  -0.173 ns       +0.018 ns
Antenna nets, sign-off          229             2
Slew pins over, ss              8,042           856
Capacitance pins over, ss       7               4
Clock pins over 150 ps, tt      88              54
Port skew, ss                   0.840 ns        1.198 ns
LVS                             2 edge faults   clean
Power (estimate, typical SRAM)  130.5 mW        138.5 mW
Checks passed                   23              25
=============================== =============== =================
