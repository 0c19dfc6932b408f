..
   ===========================================================================
   associator_place_4.rst  top placed by the generic flow
   ===========================================================================

==========================================
Associator Placement, Run 4
==========================================

1. Run
======

Run 4 is the first placement of the top by the project's own make flow,
from RTL to detailed placement with the top's scan chains stitched:

.. code-block:: sh

   make -f flow/Makefile DESIGN=associator THREADS=6 place
   make -f flow/Makefile DESIGN=associator THREADS=6 estimate

The engine and the SRAM are Liberty black boxes in synthesis. The engine
views are those of ``build/pair_engine/views`` (389.16 x 829.60 um, one
Liberty model a corner), written from the engine's placed database. With
the shorter engine the quadrant came down from 1,900 um to 1,716 um:

.. code-block:: text

   synthesis cell area 3792387 um2 in 28937 cells
   outline: synthesis area 3.7924 mm2, quadrant 1716 um, L core 8.682 mm2, utilization 0.446 against 0.44
   floorplan: engine positions west to east serve groups [3, 2, 1, 0], longest read run 3314 um
   scan flops 5409

The whole run from synthesis took about 9 minutes at 6 threads, 6 of them
in global placement.

2. Causes and fixes
===================

Enable flops are now kept out of synthesis, so every read register of a
bank takes its data through a hold mux. The grid hook looked for
registers directly on the ``dout1`` nets and stopped with "u_bank0.u_sram
drives no read register". It now follows up to two gates to the
register. The registers are fixed before repair, which sized 32 of them
up in place to ``sdfxtp_4`` over their neighbouring taps (DPL-0033). Each
register is now given the width of its widest drive.

With every flop a scan flop, ``scan_en`` has 5,464 sinks across the whole
L and the core reset 936. The repair inside timing-driven global placement
ran for over 20 minutes on the first iteration without finishing. The
design setting ``place_buffer_gain`` now buffers the input ports and
builds fanout trees (``repair_design -pre_placement -buffer_gain 4``)
before global placement, which added 298 input buffers and 1,010 tree
buffers in 10 s. The scan stage keeps those trees on the SCE pins.

The top's own chains are stitched by clock domain, six core chains on
bits 20 to 25 and the ring chain on bit 26, each running north from the
scan pins on the south edge and back. No chain ends on a synchronizer's
first stage. The engines' chains on bits 0 to 19 are left as the RTL
connects them.

3. Results
==========

The figures of runs 3 and 4 are given below. Setup is at ss and hold at
ff, with ideal clocks. Run 3 used stub engine timing and the engine's
older outline. Cells count the top's standard cells without taps.

=============================== =============== ===============
Figure                          Run 3           Run 4
=============================== =============== ===============
Quadrant                        1,900 um        1,716 um
Setup WNS after placement       +1.869 ns       +1.836 ns
Setup TNS after placement       0.000 ns        0.000 ns
Hold WNS after placement        +0.082 ns       +0.106 ns
Setup WNS after global route    +0.782 ns       -0.316 ns
Setup TNS after global route    0.000 ns        -7.461 ns
Hold WNS after global route     +0.088 ns       +0.120 ns
Worst bank read path            +4.973 ns       +4.274 ns
Global route overflow           0               0
Wire length                     3.105 m         3.839 m
Cells                                           31,519
Scan flops                                      5,409
Design area                     4,811,801 um2   3,936,814 um2
Utilization over the L          45.1%           45.3%
=============================== =============== ===============

The five worst core_clk paths after global routing all run from
``scan_en`` through the fanout tree to an SCE pin. They exist only in the
flow's own mode, where ``scan_en`` is free with half the 12.5 ns period as
its input delay. Sign-off holds ``scan_en`` at 0 in func and gives it half
of 50 ns in shift. The tree is built before the cells have places, so its
branches cross the L:

.. code-block:: text

   6.250    input external delay
            ^ scan_en (in)
            ^ input327/X (sky130_fd_sc_hd__buf_12)
            ^ place9391/X (sky130_fd_sc_hd__buf_4)
            ...
  12.060    ^ u_bank7.read_data[0]$_DFFE_PP_/SCE (sky130_fd_sc_hd__sdfxtp_4)
  -0.316    slack (VIOLATED)

The chains are given in the table below.

=========================== ========== =========
Chain                       Clock      Flops
=========================== ========== =========
scan_in[20] to scan_in[25]  core_clk   824 or 825
scan_in[26]                 ring_clk   462
=========================== ========== =========

Global routing found no overflow. The busiest layer was met1 at 15.7% of
its resources, then met2 at 12.9% and met3 at 10.7%.

``flow/check_floorplan.py`` passed on the placed database, with all 20
engine chains passed through. The early sign-off run on it ended SIGNOFF
PARTIAL with lock, constrained, exceptions, sdc and placement passed, and
the early run on the synthesized netlist likewise. The layout is shown in
``associator_place_4.png``.

4. Not checked
==============

Clocks were ideal and no tree was built, so hold and skew are not
representative. The scan_en tree was not repaired for the flow's mode and
the global-route slack was not repaired at all. The crossing entries of
``signoff/associator.toml`` were not yet run, since the crossings check
needs the final netlist. The engine views came from its placed database,
not the routed one.
