..
   ===========================================================================
   pair_engine_route_9.rst  clock leaves over their registers
   ===========================================================================

==========================================
Pair Engine Route, Run 9
==========================================

.. image:: pair_engine_route_9.png
   :width: 160

1. Run
======

The synthesis, floorplan and placement of run 8 were kept; they came out
the same when make rebuilt them after the flow's scripts changed. The
engine was built again from its clock tree stage, with four threads and
eight for routing:

.. code-block:: sh

   make THREADS=4 engine-grt
   make THREADS=4 engine-final engine-route_image engine-views

2. Diagnosis
============

On run 8's tree-stage database, 152 of the 436 clock buffers stood over
50 um from the mean position of their loads, among them 65 of the 99
buffers that balance levels across the clock gates and 68 of the 157
buffers of the gated subtrees, up to 466 um away. The leaf of the worst
clock pin of sign-off 3 (``clkbuf_8``) stood 280 um from its six
registers and drove them through 0.179 pF of extracted load, against
0.050 pF on the placement estimate. Across run 8's clock leaves the
extraction gave 2.0 to 2.7 times the wire capacitance of the placement
estimate (5.2 times on that far leaf), and 1.8 to 2.6 times the slew at
the clock pins. The two port registers early by 0.48 ns hung straight on
level-two nets of the register tree.

3. Changes
==========

Four steps were added to the tree stage (``flow/scripts/cts.tcl``), each
set in the engine's ``config.tcl``:

- each leaf buffer further than 20 um from the middle of its loads is
  moved there, and a root buffer driven by a port goes beside the port
  (177 of 378 buffers moved);
- a leaf whose loads span more than 120 um (half perimeter) is cut in
  two across its longer side until each part fits, and each part after
  the first gets a copy of the leaf buffer driven from the same net, so
  that no register gains a level (199 leaves, 401 copies);
- a register on a net that also drives tree buffers gets a buffer of its
  own (2 registers);
- the clock wires are taken at twice the neighbourless capacitance of
  the extraction rules while the tree is built and repaired.

A first attempt also moved the inner buffers. It put a gated subtree's
root 300 um from its clock gate, whose output then drove 0.14 pF with
0.64 ns of slew at ss, and the clock gating checks missed by 5.6 ns before
repair at the global route; only leaves and roots now move.

4. Results
==========

On the placement estimate at tt, the worst clock pin fell from 150 ps
(run 8's final database) to 105 ps. The tree stage placed 533 hold
buffers, against 258 for run 8. The detailed route reached no violation
and the stage with its antenna rounds took 41 minutes on eight threads.
The extraction of the final layout gave:

.. code-block:: text

   STAGE 6_final
   setup wns ss      0.756 ns
   setup tns ss      0.000 ns
   hold wns          0.004 ns
   Design area 214819 um^2 49% utilization.

=========================== =============== ===============
Figure                      Run 8           Run 9
=========================== =============== ===============
Hold buffers after the tree 258             533
Setup at global route, ss   -0.087 ns       +0.368 ns
Hold at global route        +0.041 ns       +0.021 ns
Detailed route, 8 threads   55 min          41 min
Wire length, routed         1,131,480 um    1,155,141 um
Setup extracted, ss         +0.308 ns       +0.756 ns
Hold extracted              +0.020 ns       +0.004 ns
Design area                 202,528 um2     214,819 um2
=========================== =============== ===============

Its sign-off follows (``pair_engine_signoff_4``).
