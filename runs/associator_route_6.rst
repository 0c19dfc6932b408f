..
   ===========================================================================
   associator_route_6.rst  macro input buffers, clock leaves moved, ECO estimate
   ===========================================================================

==========================================
Associator Route, Run 6
==========================================

.. image:: associator_route_6.png
   :width: 300

The picture shows the routed top after one ECO round (banks, engines,
cells and the met5 straps).

1. Run
======

The top was built from synthesis against the views of the clock tree
stage of engine route 10, routed, given one ECO round on its routed wires
and finished, with four threads and eight for routing, then signed off
with its figures recorded:

.. code-block:: sh

   make THREADS=4 engine-early-views top-grt
   make THREADS=4 top-final top-route_image        # ROUTE_REPAIR=1 at the time
   signoff run signoff/associator.toml --out build/signoff_rec/associator -j 8 --record

2. Changes
==========

- Each data input of the SRAMs and engines got a ``buf_6`` 12 um outside
  the macro (1,144 buffers), since 694 of run 5's 856 slew pins at ss were
  antenna diodes hung by the dozen (up to 62) on long nets into the
  macros' small input gates (0.06 and 0.126 um2).
- The tree stage's new steps of engine route 9: 206 of 1,064 leaf and
  root buffers moved over their loads, 176 wide leaves split among 183
  buffer copies, 51 registers on trunk nets behind their own buffer.
- Register groups more than 0.25 ns before their clock's mean get delay
  chains: 8 gated subtrees, 17 stages of ``clkbuf_4`` (0.213 ns each at
  ss).
- The ECO estimates placement parasitics before it reads the extraction,
  so that the nets it makes have an estimate (EST-0027 in run 5).

3. Findings
===========

Tree stage
----------

A first attempt also took the engine's doubled clock wire capacitance,
and delayed the ring's clock gate against the core clock's registers
(a fault: each gate is now measured against its own clock). Its tree
stage placed 2,138 hold buffers and ended with setup -2.658 ns; it was
stopped at the global route. Without both, the tree stage placed 1,450
hold buffers (setup +1.626 ns, hold +0.146 ns on placement parasitics).

Global route and detailed route
-------------------------------

The global route found 2,452 nets over the antenna rule (its 50% margin
included), mended 1,949 of them with 2,179 jumpers and the rest with
diodes; 4,956 diodes were placed over the global route, the detailed
route and the ECO, against 8,087 at run 5's global route alone. Setup at
the global route read -0.331 ns, all on ``core_rst_n``'s reset bypass
in the flow's own mode, where ``test_mode`` is free; hold +0.085 ns. The
detailed route reached no violation and, with its antenna rounds, took
21 minutes on eight threads; one net stayed over the rule.

ECO
---

The first ECO stopped in its setup repair:

.. code-block:: text

   STAGE 5_4_repair_before
   setup wns ss     -1.665 ns
   [INFO RSZ-0094] Found 440 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

All 440 endpoints lay behind the reset bypass; every clock group kept
over +1.5 ns. The top's ECO now repairs slew, capacitance and hold only
(``eco_setup_repair 0``). It then found 109 slew violations, resized 75
cells, inserted 41 buffers and 7 hold buffers and routed 280 nets again,
in 12 minutes.

4. Sign-off
===========

.. code-block:: text

   SIGNOFF OPEN associator (not signed off): 27 passed; open: antenna, clocks, electrical
   antenna nets: net15664 on met4 at u_bank7.u_sram/addr0[7] (ratio 5295.20, at most 4666.04)
   clocks port_skew/func/ss_100C_1v60/core_clk: 0.78967 ns (at most 0.5),
     u_builder4.head_data[26]$_DFFE_PP_/CLK at 6.329, mean 7.119; 82 of 353 port registers over
   clocks slew/func/tt_025C_1v80: 200.31 ps (at most 150), u_bank7.read_data[0]$_DFFE_PP_/CLK; 4 of 5409 pins over
   electrical slew/func/ss_100C_1v60: 178 pins over; worst u_bank6.u_sram/addr0[7] 4.522 ns (at most 0.75)
   electrical capacitance/func/ss_100C_1v60: 4 pins over; worst wire15655/X 375.8 fF (at most 181.3)

The levels check passes now that the engine passes its own sign-off.
The worst slew and capacitance pins and the antenna net are address
inputs on the left edge of the SRAMs of the west column, which stand
flush with the core's edge: the pin faces the die's edge, its input
buffer stands at the SRAM's lower corner 190 um away, and the net from
the last buffer (``wire15655``, a ``clkbuf_2`` that the ECO added on its
placement estimate) routed to 0.369 pF. The port registers behind no
clock gate arrive up to 0.79 ns before the mean at ss; the tree stage's
placement estimate had put the group 0.132 ns early, under its
tolerance, as in the engine before its gap scale.

The project's flat timing on these databases (``signoff/run_all.sh``
steps without the two sign-off runs) gives setup +0.568 ns and hold
+0.038 ns across both levels and fails on clock slew against the SDC's
0.75 ns: 87 clock-network pins at ss, worst at the leaves of the gates'
tree behind ``clkbuf_1_0_0_core_clk`` (a ``clkbuf_8`` driving 0.54 pF,
1.47 ns). Scan shift through every chain of both levels, the four-state
simulation and the top's utilization (46.5% of the L) pass; the engine's
utilization check fails at 48.6% of its core against the 47% that its
36% start with an allowance of 8 points for repair and the tree admits.

5. Results
==========

=========================== =============== ===============
Figure                      Run 5           Run 6
=========================== =============== ===============
Diodes                      8,087 (GRT)     4,956 (all)
Antenna nets, sign-off      2               1
Slew pins over, ss          856             178
Capacitance pins over, ss   4               4
Clock pins over 150 ps, tt  54              4
Port skew, ss               1.198 ns        0.790 ns
Setup, sign-off, ss         +0.294 ns       +0.801 ns
Hold, sign-off              +0.018 ns       +0.046 ns
Flat timing setup / hold    +0.405 / +0.020 +0.568 / +0.038
Wire length, routed         not recorded    3,502,393 um
Power                       138.5 mW, est.  140.7 mW, est.
Checks passed               25              27
=========================== =============== ===============

The power and every figure through an SRAM rest on the SRAM's
typical-only Liberty and are estimates.
