..
   ===========================================================================
   pair_engine_route_8.rst  protected inputs and a tree of small leaves
   ===========================================================================

==========================================
Pair Engine Route, Run 8
==========================================

.. image:: pair_engine_route_8.png
   :width: 160

1. Run
======

The synthesis, floorplan and global placement of run 7 were kept. The
engine was built again from its placement stage, with four threads and
eight for routing:

.. code-block:: sh

   make THREADS=4 engine-cts engine-early-views engine-grt engine-route
   make THREADS=4 engine-final engine-views

Two changes went in. Each data input got a protection diode beside its
pin (182 ``sky130_fd_sc_hd__diode_2``, the clock input none), declared in
the abstract as the pin's diffusion area, for the top's antenna repair
(Associator Route, Run 3). The clock tree took the top's leaf clusters of
12 sinks within 40 um and level balancing, for the 272 ps of clock slew
at tt on the matrix's leaves (Pair Engine Sign-off, Run 2).

2. Findings
===========

The first attempt also took the top's buffers for far sink groups. They
put 223 sink groups behind a buffer of their own, among them the clock
gates and registers of the matrix rows, so that a row register was
clocked one buffer later than the evaluation register that feeds it
straight. At the global route hold missed by 0.114 ns at ff on 137 such
transfers, and the repair inserted one buffer and stopped:

.. code-block:: text

   u_matrix.g_eval_bank[1].quality_row_e[41]$_SDFF_PP0_/Q
     -> u_matrix.g_row_bank[1].quality_row_q[41]$_DFF_P_/D   -0.093 ns
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   STAGE 5_2_grt   setup wns ss 0.326 ns   hold wns -0.138 ns

Its detailed route was stopped. Without the far-sink buffers the tree
stage placed 258 hold buffers instead of 366, and the global route ended
with setup -0.087 ns on one endpoint and hold +0.041 ns after 69 hold
buffers.

The detailed route reached no violation in 15 iterations, and two
antenna rounds placed 296 and 29 diodes; the stage took 55 minutes on
eight threads. The extraction of the final layout gave:

.. code-block:: text

   STAGE 6_final
   setup wns ss      0.308 ns
   setup tns ss      0.000 ns
   hold wns          0.020 ns
   Design area 202528 um^2 46% utilization.

3. Fix
======

The far-sink buffers were left out of the engine's tree settings. The
views of this run are the top's (run ``associator_route_5`` on), and its
sign-off run follows (``pair_engine_signoff_3``).

4. Results
==========

=========================== =============== ===============
Figure                      Run 7           Run 8
=========================== =============== ===============
Hold buffers after the tree not recorded    258 (366 with the
                                            far-sink buffers)
Setup at global route, ss   +0.081 ns       -0.087 ns
Hold at global route        not recorded    +0.041 ns
Detailed route, 8 threads   49 min          55 min
Antenna diodes after route  345             325
Protection diodes           none            182
Wire length, routed         1,124,886 um    1,131,480 um
Setup extracted, ss         +0.241 ns       +0.308 ns
Hold extracted              +0.027 ns       +0.020 ns
Design area                 202,175 um2     202,528 um2
=========================== =============== ===============
