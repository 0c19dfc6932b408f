..
   ===========================================================================
   pair_engine_attempt_b.rst  matrix load enable from registers
   ===========================================================================

==========================================
Pair Engine Attempt B, Registered Load Enable
==========================================

.. image:: pair_engine_attempt_b_congestion.png
   :width: 400

1. Cause and change
===================

The worst paths of the engine at 50% run from a row register through a
resolution round's terms into the enables of the row and column banks'
clock gates, twelve of them spread over the matrix. In route 5 such a path
missed setup by 3.162 ns after the detailed route, and in the control it
was -5.935 ns at the first global route. The ghost resolver frees the
matrix in the cycle of its last round:

.. code-block:: systemverilog

   assign matrix_free = ~busy_q | (round_fire & round_last);

The patch (``flow/pair_engine/attempts/b.patch``) frees it once the last
round is registered, so that the load enable of the banks is the AND of
two registers (``evaluated_q & ~busy_q``):

.. code-block:: systemverilog

   assign matrix_free = ~busy_q;

The next layer window then enters the matrix one cycle after the last
round of the previous one instead of in the same cycle. The settings are
the control's.

.. code-block:: sh

   make attempt-b THREADS=4

2. Function
===========

The top's bench was run on the patched sources (``signoff run`` with
lock, design and bench on a copy of the design description). Eleven of
its twelve tests pass, and the figures are unchanged: 2 cycles per layer
window on the sustained workload, 27 cycles of idle latency and 24 of
track latency. The back-to-back test fails, since the engine no longer
takes a full layer window every N cycles as section 4.5 of the
specification states:

.. code-block:: text

   fail run/test=back_to_back: ERROR back to back: 128 layer windows took 808 cycles, more than 6 each

3. Results at the global route
==============================

The table below compares it with the control, both in the first shape at
the 50% start.

=============================== =============== ===============
Figure                          Control         Attempt b
=============================== =============== ===============
Cells after repair              27,069          27,826
Global route wire length        1,495,706 um    1,529,923 um
Track usage, met1 to met4       82.7%           84.0%
Overflowing edges               2,900           4,081
Setup, first global route, ss   -5.935 ns       -4.682 ns
Setup after repair, ss          -0.467 ns       -0.272 ns
Hold after repair               +0.031 ns       +0.044 ns
=============================== =============== ===============

The worst path moved as intended: it now runs from the resolver's
``column_alive_q`` into the sorter's ordering registers
(``u_sorter.g_list[1].order_q[13]``), and no bank's clock gate is among
the worst endpoints. The congestion is the control's, in the same band,
and the synthesis of the patched sources came out 707 cells larger.

4. Architecture review
======================

The change was reviewed against the requirements and the specification
(``doc/design_review.rst``, cases B1 to B4). The function and the idle
latency are unchanged, but a layer window that needs one round for each
point now takes R + 1 cycles in the matrix stage. Full windows of equal
hits took 7, 8 and 9 cycles each at N = 6, 7 and 8, against 6, 7 and 8
unpatched, so at N = 8 an engine no longer takes a layer window every 8
cycles as the requirements ask. The review gave a fix that keeps the aim:
a registered flag, set in a round that leaves at most one row with
candidates, frees the matrix in the last round as before, and the load
enable still comes from registers. In the review's own copy it restored
768, 896 and 1,024 cycles for 128 full windows at N = 6, 7 and 8, and all
twelve bench runs passed. That fix was not built or timed.

5. Verdict
==========

Attempt b misses. It takes the worst path off the clock gates but leaves
the overflow where it was, and as patched it costs a cycle for each full
layer window. The square engine of attempt c met the start without an
RTL change, so neither the patch nor the review's fix went further. It
was not routed in detail.
