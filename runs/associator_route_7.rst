..
   ===========================================================================
   associator_route_7.rst  two ECO rounds with clock buffers upsized
   ===========================================================================

==========================================
Associator Route, Run 7
==========================================

.. image:: associator_route_7.png
   :width: 300

The picture shows the routed top after both ECO rounds.

1. Run
======

Run 6's detailed route was kept. Its ECO was made again in two rounds,
the second on the extraction of the first (``ROUTE_REPAIR=2``), and the
top finished and signed off with its figures recorded:

.. code-block:: sh

   make THREADS=4 top-final top-route_image
   signoff run signoff/associator.toml --out build/signoff_rec/associator -j 8 --record

2. Changes
==========

- A second ECO round (``5_4_repair_2``) reads the extraction of the first,
  since run 6's worst slew pin sat behind a buffer that the first round
  had added on its placement estimate and whose net routed to 0.369 pF.
- Tree buffers whose output slew passes 0.6 ns at ss take ``clkbuf_16``
  in each round, for the 87 clock-network pins over the SDC's 0.75 ns in
  run 6's flat timing.

3. Findings
===========

=============================== =============== ===============
ECO                             Round 1         Round 2
=============================== =============== ===============
Slew violations found (flow)    109             56
Cells resized                   75              12
Buffers inserted                41              34
Clock buffers upsized           15              1
Hold endpoints found            172             9
Hold buffers inserted           96              4
Nets routed again               479             103
Route violations, antenna nets  0, 0            0, 0
Time, 8 threads                 12 min          6 min
=============================== =============== ===============

The 15 upsized clock buffers sped their subtrees and the first round
found 172 hold misses, which its 96 hold buffers mended on its estimate.
The final stage gives hold +0.027 ns over the three corners; its setup
figure (-1.610 ns at ss) lies on the reset bypass of the flow's own mode,
as in run 6. The wire length rose from 3,502,393 to 3,508,655 um.

4. Sign-off
===========

.. code-block:: text

   SIGNOFF FAIL associator (not signed off): 27 passed; failed: antenna; open: clocks, electrical
   antenna pending/nets: nothing fails under the pending row associator:antenna:nets: remove the row
   clocks port_skew/func/ss_100C_1v60/core_clk: 0.63958 ns (at most 0.5),
     u_merger.g_queue[1].g_entry[0].stored[28]$_DFF_P_/CLK at 6.13, mean 6.769; 1 of 353 port registers over
   clocks slew/func/tt_025C_1v80: 196.04 ps (at most 150), u_bank7.read_data[0]$_DFFE_PP_/CLK; 4 of 5409 pins over
   electrical slew/func/ss_100C_1v60: 99 pins over; worst u_bank7.u_sram/addr0[6] 3.848 ns (at most 0.75)
   electrical capacitance/func/ss_100C_1v60: 1 pins over; worst wire15803/X 324.9 fF (at most 181.3)

The antenna check is clean; it failed only on its pending row, which is
removed. The slew and capacitance misses still sit on the west SRAM
column's left-edge address pins: the second round sized the buffer of
``u_bank7.u_sram/addr0[6]`` on its placement estimate, and its net again
routed far longer than the estimate. Setup fell from +0.801 ns to
+0.004 ns at ss: the upsized clock buffers moved the arrivals, and the
top's ECO does no setup repair. The port registers came within 0.5 ns of
the mean but for one.

The project's flat timing gives setup +0.290 ns and hold +0.027 ns across
both levels and fails on 28 clock-network pins over the SDC's 0.75 ns at
ss (87 in run 6), worst 1.372 ns at the root of ``ring_clk``, whose port
net drives the root buffer and the first delay buffer apart. Scan shift
through every chain of both levels, the four-state simulation and the
top's utilization pass; the engine's utilization check fails as in run 6.

5. Results
==========

=========================== =============== ===============
Figure                      Run 6           Run 7
=========================== =============== ===============
Antenna nets, sign-off      1               0
Slew pins over, ss          178             99
Capacitance pins over, ss   4               1
Clock pins over 150 ps, tt  4               4
Port skew, ss               0.790 ns (82)   0.640 ns (1)
Setup, sign-off, ss         +0.801 ns       +0.004 ns
Hold, sign-off              +0.046 ns       +0.024 ns
Flat timing setup / hold    +0.568 / +0.038 +0.290 / +0.027
Flat timing clock pins over 87              28
Cell area                   405,100 um2     407,124 um2
Power                       140.7 mW, est.  140.8 mW, est.
Checks passed               27              27
=========================== =============== ===============

The power and every figure through an SRAM rest on the SRAM's
typical-only Liberty and are estimates.

6. Next
=======

Stand the west SRAM column off the core's edge, so that its left-edge
address pins get their input buffers beside them; give the top's tree
stage the engine's gap scale for its register groups; drive each clock
port through one buffer beside it; and weigh setup after the clock
buffers are upsized in the ECO.
