..
   ===========================================================================
   pair_engine_eco_1.rst  late change into the routed engine
   ===========================================================================

==========================================
Pair Engine ECO, Run 1
==========================================

1. Run
======

The late change (the per-layer time offset, Strip Hit Associator
specification, section 4.9) was taken into the signed-off engine of route
10 by the ECO stage, at 8 threads for the routing:

.. code-block:: sh

   make eco-engine THREADS=8
   signoff run signoff/pair_engine_eco.toml --out build/signoff/pair_engine_eco -j 8

The frozen RTL, scripts and database stay as they are. The patched
sources are synthesized as the frozen ones were (22,246 cells against
21,517; 12 flip-flops added).

2. Finding the change
=====================

No tool computes a functional patch, so ``flow/scripts/eco.py`` compares
the two synthesized netlists. Its first version compared each register's
input cone by structure, back to registers and ports. ABC restructures
logic that did not change, so 1,856 register inputs differed, and the
patch created 17,410 cells and swept 16,776: the whole engine again.

The stage now compares logic by simulation. Every register output, port
and constant gets the same random word of 2,048 bits in both netlists, and
each net the word that its cell's Liberty function gives. A register
input whose word differs from the frozen one is changed, and each net of
its new cone that carries the word of a frozen net is taken from the
database. A word of all zeros or all ones is never matched. The figures
are given in the table below.

=============================== ==================== ====================
Figure                          By structure         By simulation
=============================== ==================== ====================
Changed register inputs         1,856                396
Registers added                 12                   12
Cells created                   17,410               4,011
Dead cells swept                16,776               3,314
Nets touched                    not kept             5,212
=============================== ==================== ====================

The 396 changed inputs are the matrix's evaluation registers and the
registers behind them, since every evaluator's time difference widens to
7 bits and the quality takes the adjusted difference. The 4,011 new cells
are about 100 an evaluator, which matches the change.

3. Routing the change
=====================

Three ways of routing the patch were tried before this run.

- The incremental global route with the router's default 50 congestion
  iterations ran for over 30 minutes on one thread without ending, on an
  engine whose global route keeps overflow in the matrix. With the global
  route stage's own settings (``route_allow_congestion``, two
  incremental iterations, the layer adjustments) it ended in about a
  minute. Without ``-allow_congestion`` at its end it stopped with
  GRT-0232.
- The detailed route with the unchanged nets' wires kept stood at 108,401
  violations halfway through its first pass after 50 minutes at 4
  threads, against 15,284 for the whole engine's first pass in 3 minutes
  in its route stage. The new cells' nets had to find room between
  wires laid for the frozen netlist.
- The run destroys every signal and clock wire after the incremental
  global route and routes the engine again from its guides.
