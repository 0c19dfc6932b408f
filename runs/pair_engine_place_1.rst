..
   ===========================================================================
   pair_engine_place_1.rst  first placement of the pair engine
   ===========================================================================

==========================================
Pair Engine Placement, Run 1
==========================================

1. Run
======

The first full pass of the flow on the engine RTL, from synthesis to
detailed placement (``make -f flow/Makefile DESIGN=pair_engine place``,
THREADS=4). Synthesis gave 46,415 cells and 272,518 um2 of cell area
(3,739 flops), so the die came out at 389.16 x 1,496.00 um.

2. Findings
===========

The placed engine met timing at the slow corner. All failing endpoints
before repair were SCE pins behind the scan_en tree, which the flow times
at 12.5 ns with a 6.25 ns input budget:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 | 0 | +0.0% | -3.029 | ... | 1080 | u_loader.g_word\[1\].eval_word_q\[22\]$_DFF_P_/SCE
   final | 12 | 1 | 8 | 32 | 0 | +0.2% | 0.072 | ... |    0 | u_loader.in_z_amplitude_q\[4\]$_DFF_P_/SCE

The worst register-to-register path had 0.999 ns of slack. It runs from
``u_resolver.column_alive_q[2]`` through 28 cells to
``u_resolver.column_alive_q[6]``, inside the ghost resolver's round.

``buffer_ports`` chose the delay cell sky130_fd_sc_hd__clkdlybuf4s15_1 for
every port, which costs about 0.4 ns on each port path:

.. code-block:: text

   [INFO RSZ-0027] Inserted 174 sky130_fd_sc_hd__clkdlybuf4s15_1 input buffers.
   [INFO RSZ-0028] Inserted 54 sky130_fd_sc_hd__clkdlybuf4s15_1 output buffers.

3. Fix
======

``buffer_ports`` is given ``-buffer_cell sky130_fd_sc_hd__buf_4`` in the
placement stage.

4. Results
==========

The figures after detailed placement are given below (setup at ss, hold
at ff with ideal clocks and no hold repair).

=========================== ===============
Figure                      Run 1
=========================== ===============
Setup WNS                   +0.057 ns
Setup TNS                   0.000 ns
Worst register to register  +0.999 ns
Hold WNS                    -0.073 ns
Cell area                   311,471 um2
Utilization                 55%
Cells (with taps)           53,943
=========================== ===============

Nothing was routed, so no congestion or DRC figure exists for this run.
