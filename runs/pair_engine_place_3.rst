..
   ===========================================================================
   pair_engine_place_3.rst  placement with the scan enable relaxed
   ===========================================================================

==========================================
Pair Engine Placement, Run 3
==========================================

1. Run
======

The third pass took the SDC with four core cycles on paths from scan_en in
the flow's mode, and the RTL list of the design description. The RTL had
changed again: synthesis gave 48,437 cells and 284,617 um2 of cell area
with 3,744 flops, and the die grew to 389.16 x 1,561.28 um.

2. Findings
===========

No endpoint failed after repair_design, so repair_timing had nothing to
do. The worst path is inside the ghost resolver, from
``u_resolver.column_alive_q[2]`` through 29 cells to
``u_resolver.busy_q``:

.. code-block:: text

   17    1.234    1.234 ^ u_resolver.column_alive_q[2]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
    4    0.588    1.822 v _55650_/Y (sky130_fd_sc_hd__nand2_1)
   ...
    1    0.166    9.899 v _71318_/Y (sky130_fd_sc_hd__nor2_1)
                  1.621   slack (MET)

The worst input path (load_first into ``u_loader.in_first_q``) has
3.62 ns of slack, and the five scan chains hold 748 or 749 flops each.

3. Fix
======

None was needed. The engine cell count is three times the planned 16,000,
which sets the height of the outline.

4. Results
==========

The figures after detailed placement are given below (setup at ss, hold
at ff with ideal clocks and no hold repair).

=========================== =============== =============== ===============
Figure                      Run 1           Run 2           Run 3
=========================== =============== =============== ===============
Synthesis cells             46,415          36,412          48,437
Setup WNS                   +0.057 ns       -0.146 ns       +1.621 ns
Setup TNS                   0.000 ns        -0.437 ns       0.000 ns
Worst register to register  +0.999 ns       +2.731 ns       +1.621 ns
Hold WNS                    -0.073 ns       -0.415 ns       -0.387 ns
Design area                 311,471 um2     285,250 um2     321,179 um2
Utilization                 55%             56%             55%
Cells (with taps)           53,943          42,810          56,067
=========================== =============== =============== ===============

Routing, the clock tree and hold repair were not run.
