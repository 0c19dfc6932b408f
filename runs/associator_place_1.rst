..
   ===========================================================================
   associator_place_1.rst  first placement of the top on the L floorplan
   ===========================================================================

==========================================
Associator Placement, Run 1
==========================================

1. Run
======

The top RTL was synthesized with ``pair_engine`` as a black box (22,524
cells, 223,751 um2 of cell area, 5,408 flops) and placed on the L
floorplan of ``flow/associator``. The quadrant came out at 1,784 um, which
gives an L core of 9.390 mm2. The generic stages do not yet read macro
views, so the stages were run from session scripts in the build folder
that follow them step for step: the design's floorplan and pin hooks, taps,
scan flop replacement, ``pdn.tcl``, timing-driven global placement at a
density of 0.60, port buffering, ``repair_design``, ``repair_timing`` and
detailed placement, at 6 threads.

The engine was represented by an abstract written from the engine's own
``3_pdn.odb`` (389.16 x 1,030.88 um, pins on the north edge, met4 supply
straps) and by a Liberty stub with a 0.4 ns setup time and a 1.3 ns
clock-to-output delay at ss. Global routing was run after placement for the
congestion estimate and the slack with routed parasitics.

2. Findings
===========

Placement met timing by its own estimate (+1.524 ns at ss), but global
routing put the worst path at -0.259 ns. Every failing endpoint was a read
register of a bank, reached from the macro's ``dout1`` pins through a chain
of wire buffers:

.. code-block:: text

   6.250 v u_bank6.u_sram/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
   6.732 ^ u_bank6.u_sram/dout1[11] (sky130_sram_2kbyte_1rw1r_32x512_8)
   7.571 ^ wire12883/X (sky130_fd_sc_hd__clkbuf_2)
   ...
  11.690 ^ place11521/X (sky130_fd_sc_hd__buf_2)
  11.797 ^ u_bank6.read_data[11]$_DFFE_PP_/D (sky130_fd_sc_hd__edfxtp_1)
  -0.259   slack (VIOLATED)

The macro gives its read data after the falling edge, so the read register
has half a cycle. The register also drives the load bus to its engine, up
to 3.3 mm away, and the placer had pulled it about halfway along that bus.
``repair_design`` then inserted 1,012 buffers in 272 nets, most of them on
the read data.

3. Fix
======

The read registers are fixed beside their banks before global placement
(``flow/associator/read_registers.tcl``, sourced by the grid hook once the
taps stand). Each register driven by a ``dout1`` pin takes a free place in
the first rows above the bank's halo, as near its pin as the taps allow. A
region fence for these registers was tried first and made the global
placer diverge (GPL-0304), so it was dropped. Run 2 has the results.

4. Not checked
==============

Clocks were ideal and no tree was built, so hold and skew are not
representative. Scan chains were not stitched, because the generic scan
stage stitches one clock domain onto ``scan_in[0]`` upwards. The engine's
timing came from the stub, not from its views.
