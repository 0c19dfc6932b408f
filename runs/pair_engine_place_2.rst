..
   ===========================================================================
   pair_engine_place_2.rst  scan enable timing in the flow's mode
   ===========================================================================

==========================================
Pair Engine Placement, Run 2
==========================================

1. Run
======

The second pass used the revised engine RTL (with ``prefix_adder``) and
buffer_4 port buffers. Synthesis gave 36,412 cells and 243,990 um2 of cell
area with 4,321 flops. The die shrank to 389.16 x 1,340.96 um.

2. Findings
===========

Setup missed by 0.146 ns at ss. The only failing endpoints were the
test-enable pins of three clock gates in the pair matrix, reached from the
scan_en port through its buffer tree:

.. code-block:: text

   u_matrix.g_eval_bank[1].u_eval_gate.u_icg/SCE (sky130_fd_sc_hd__sdlclkp_4)   11.74   11.89   -0.15 (VIOLATED)
   u_matrix.g_eval_bank[2].u_eval_gate.u_icg/SCE (sky130_fd_sc_hd__sdlclkp_4)   11.74   11.89   -0.15 (VIOLATED)

The flow times scan_en at the 12.5 ns functional period with a 6.25 ns
input budget, and its tree over 4,321 scan flops and the clock gates takes
about 5 ns. The worst register-to-register path had 2.731 ns of slack,
from ``u_resolver.column_alive_q[6]`` through 23 cells to
``u_resolver.column_alive_q[2]``.

scan_en switches only between shift and capture, and both run at the
50 ns shift period. Sign-off holds it constant in each of its modes, so
these paths exist only in the flow's own mode.

3. Fix
======

The flow's mode gives paths from scan_en four core cycles for setup
(``set_multicycle_path 4 -setup``, with ``-hold 3`` to keep the hold check
in place). The func and shift modes of sign-off are unchanged.

4. Results
==========

The figures after detailed placement are given below (setup at ss, hold
at ff with ideal clocks and no hold repair).

=========================== =============== ===============
Figure                      Run 1           Run 2
=========================== =============== ===============
Synthesis cells             46,415          36,412
Setup WNS                   +0.057 ns       -0.146 ns
Setup TNS                   0.000 ns        -0.437 ns
Worst register to register  +0.999 ns       +2.731 ns
Hold WNS                    -0.073 ns       -0.415 ns
Design area                 311,471 um2     285,250 um2
Utilization                 55%             56%
Cells (with taps)           53,943          42,810
=========================== =============== ===============

Hold is repaired after the clock tree, which is not built yet.
