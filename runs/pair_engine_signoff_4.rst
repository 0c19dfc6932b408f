..
   ===========================================================================
   pair_engine_signoff_4.rst  whole sign-off of engine route 9
   ===========================================================================

==========================================
Pair Engine Sign-off, Run 4
==========================================

1. Run
======

The whole sign-off was run on the final database of engine route 9, with
its figures recorded:

.. code-block:: sh

   signoff run signoff/pair_engine.toml --out build/signoff_rec/pair_engine -j 4 --record

The run took 9 minutes.

2. Findings
===========

24 checks pass. Clock slew passes for the first time: the worst clock
pin sees 119.9 ps at tt against 150 ps (343 ps in sign-off 3), and the
pending row for it is removed. Three checks fail:

.. code-block:: text

   SIGNOFF FAIL pair_engine (not signed off): 24 passed; failed: slack, clocks, electrical
   slack hold/func/ff_n40C_1v95: -0.003265 ns (at least 0),
     u_loader.g_word[2].stage_word_q[1]$_DFF_P_/Q to u_loader.g_word[2].eval_word_q[1]$_DFF_P_/D;
     1 of 5960 endpoints miss
   clocks port_skew/func/ss_100C_1v60/core_clk: 0.55444 ns (at most 0.3),
     u_outbuf.point_data_q[8]$_DFFE_PP_/CLK at 2.748, mean 3.303; 269 of 270 port registers over
   electrical slew/func/ss_100C_1v60: 8 pins over; worst _25403_/B 1.551 ns (at most 1.5)
   electrical capacitance/func/ss_100C_1v60: 1 pins over; worst place792/X 203.6 fF (at most 198.7)

The port skew is measured against the mean of all 2,951 registers
(3.303 ns at ss). From sign-off's own arrivals, grouped by register
name: every register behind no clock gate, among them all port registers
of the loader and the output buffer, arrives between 2.75 and 2.91 ns,
and the registers behind the matrix's, loader's, sorter's and output
buffer's gates between 2.91 and 4.04 ns. The whole group behind no gate
is about 0.45 ns early, where in sign-off 3 only the two registers on
trunk nets were. Setup is +0.737 ns at ss. The slew, capacitance and hold
misses are small and lie on the routed wires; the engine had no repair
after its route.

3. Next
=======

The tree stage delays each group of registers that arrives over 0.25 ns
before its clock's mean, the group behind no gate at the deepest tree
buffer that it shares, and the engine takes the ECO stage on its routed
wires as the top does (``pair_engine_route_10``).

4. Results
==========

=========================== =============== ===============
Figure                      Sign-off 3      Sign-off 4
                            (route 8)       (route 9)
=========================== =============== ===============
Setup WNS, ss               +0.300 ns       +0.737 ns
Hold WNS                    +0.015 ns       -0.003 ns
Clock slew, tt              343 ps          119.9 ps
Clock pins over 150 ps      256             0
Port skew, ss               0.481 ns (2)    0.554 ns (269)
Slew pins over, ss          0               8
Capacitance pins over, ss   0               1
Power                       5.58 mW         6.15 mW
Checks passed               25              24
=========================== =============== ===============

The power figure rests on the typical-corner workload of the top's bench
and the engine's own extraction.
