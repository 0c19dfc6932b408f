..
   ===========================================================================
   associator_place_2.rst  read registers fixed beside the banks
   ===========================================================================

==========================================
Associator Placement, Run 2
==========================================

1. Run
======

Run 2 repeated run 1 with the same netlist, engine abstract, stub timing
and stage scripts. The only change was the grid hook, which now fixes each
bank's 32 read registers in the rows above the bank before global
placement. Every register stands within 16.4 um of its ``dout1`` pin.

2. Results
==========

The figures of both runs are given below. Setup is at ss and hold at ff,
both with ideal clocks. The global-route figures use parasitics estimated
from the global routes. The design area includes the banks and engines.

=============================== =============== ===============
Figure                          Run 1           Run 2
=============================== =============== ===============
Setup WNS after placement       +1.524 ns       +1.704 ns
Setup WNS after global route    -0.259 ns       +0.242 ns
Setup TNS after global route    -0.912 ns       0.000 ns
Worst bank read path            -0.259 ns       +4.974 ns
Worst core_clk path             -0.259 ns       +1.272 ns
Hold WNS after global route     +0.090 ns       +0.089 ns
Buffers from repair_design      1,012           58
Global route overflow           0               0
Wire length                     3.068 m         3.003 m
Design area                     4,244,387 um2   4,238,690 um2
Utilization over the L          45.2%           45.1%
=============================== =============== ===============

The worst path of run 2 runs from ``test_mode`` through the reset bypass
to an asynchronous reset pin. It exists only in the flow's own mode, in
which ``test_mode`` is free; sign-off holds it constant in each mode. The
worst core_clk endpoint is the scan enable of a merger queue register.

Global routing found no overflow. The busiest layer was met1 at 11.3% of
its resources, then met2 at 9.9% and met3 at 8.2%.

.. code-block:: text

   met1           1406666        158370           11.26%             0 /  0 /  0
   met2           1181697        117197            9.92%             0 /  0 /  0
   met3            886218         72348            8.16%             0 /  0 /  0
   met4            547185         12963            2.37%             0 /  0 /  0
   met5            119973          3711            3.09%             0 /  0 /  0

``flow/check_floorplan.py`` passed on the placed database, and the early
sign-off run on it (with stand-in engine views) ended SIGNOFF PARTIAL with
lock, constrained, exceptions, sdc and placement passed. The layout is
shown in ``associator_place_2.png``.

3. Not checked
==============

Clocks were ideal, with no tree and no hold repair. The engine's timing
came from the Liberty stub, and its outline from the engine's
floorplan-stage database, which has since grown. Scan chains were not
stitched in this run. A separate stitch by clock domain in the build
folder passed the chain checks of ``flow/check_floorplan.py`` (six core
chains of 353 flops, a ring chain of 440 flops, and all 20 engine chains
passed through). That count covers only the flops that the generic scan
stage replaced, since it leaves enable flops (``edfxtp``) as they are.
