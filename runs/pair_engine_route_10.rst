..
   ===========================================================================
   pair_engine_route_10.rst  register groups balanced, ECO on the routed wires
   ===========================================================================

==========================================
Pair Engine Route, Run 10
==========================================

.. image:: pair_engine_route_10.png
   :width: 160

1. Run
======

The placement of run 9 was kept. The engine was built again from its
clock tree stage, with four threads and eight for routing, now through
the ECO stage on the routed wires (``ROUTE_REPAIR=1``):

.. code-block:: sh

   make THREADS=4 engine-cts engine-early-views engine-grt
   make THREADS=4 engine-final engine-route_image engine-views

2. Changes
==========

Sign-off 4 found the 281 registers behind no clock gate, all port
registers among them, about 0.45 ns before the mean of all registers at
ss, where the tree stage's placement estimate of the same tree read
0.228 ns. The tree stage now measures each group of registers (those
behind one clock gate, and those behind none) against the mean of their
clock, scales the gap by 1.9 to the extraction's, and puts a chain of
``clkbuf_4`` (0.223 ns a stage at ss) ahead of each group that is over
0.12 ns early: for the group behind no gate ahead of the deepest tree
buffer that it shares. A first try without the scale and with a
tolerance of 0.25 ns delayed no register group.

.. code-block:: text

   clock core_clk: 2951 registers, mean arrival 3.344 ns
   clock core_clk: 281 registers behind no gate, 0.434 ns before the mean
   u_matrix.g_eval_bank\[4\].u_eval_gate.u_icg: registers 1.021 ns before the mean, 5 stages
   core_clk registers behind no gate: registers 0.434 ns before the mean, 2 stages
   subtrees delayed: 20, stages 43

The ECO stage found one slew violation on the routed wires, resized one
cell and routed 2 nets again.

3. Results
==========

The tree stage placed 382 hold buffers (533 in run 9). The detailed
route with its antenna rounds took 49 minutes on eight threads and ended
with no violation and no antenna net. The extraction of the final layout
gave:

.. code-block:: text

   STAGE 6_final
   setup wns ss      1.001 ns
   setup tns ss      0.000 ns
   hold wns          0.038 ns
   Design area 212925 um^2 49% utilization.

=========================== =============== ===============
Figure                      Run 9           Run 10
=========================== =============== ===============
Hold buffers after the tree 533             382
Setup at global route, ss   +0.368 ns       +0.366 ns
Hold at global route        +0.021 ns       +0.025 ns
Detailed route, 8 threads   41 min          49 min
Wire length, routed         1,155,141 um    1,145,928 um
Setup extracted, ss         +0.756 ns       +1.001 ns
Hold extracted              +0.004 ns       +0.038 ns
Design area                 214,819 um2     212,925 um2
=========================== =============== ===============

Its sign-off follows (``pair_engine_signoff_5``). These views are the
top's from run ``associator_route_6`` on.

4. Clock tree cost
==================

The clock network's cells in the final database are counted by their
names in the table below, against the core of 438,200 um2. The power is
that of the engine's own sign-off on the top's workload (typical corner).

=========================== ========= ============ ==============
Cells                       Count     Area         Share of core
=========================== ========= ============ ==============
Tree buffers and copies     1,009     20,780 um2   4.74%
Gate delay chains           43        323 um2      0.07%
Clock gates                 58        1,306 um2    0.30%
Hold buffers                411       4,114 um2    0.94%
=========================== ========= ============ ==============

The clock network takes 2.97 mW of the engine's 6.27 mW. The tree's
buffers, not its delay chains, hold most of its area: 401 of them are
copies of split leaves, which keep each leaf over its registers.
