..
   ===========================================================================
   associator_route_4.rst  top against engines with protected inputs
   ===========================================================================

==========================================
Associator Route, Run 4
==========================================

1. Run
======

The top was built from its floorplan to the global route against the
views of the engine's clock tree stage of engine route 8, whose data
inputs each carry a protection diode and whose abstract gives those pins
their diffusion area (0.4347 um2) beside their gate area, with four
threads:

.. code-block:: sh

   make THREADS=4 top-grt

2. Findings
===========

The global route ended without overflow (13% of the resources used),
with setup +0.421 ns at ss and hold +0.073 ns over the three corners.
The antenna repair, with its 50% ratio margin, started from 2,742
violations and left 13:

.. code-block:: text

   [INFO GRT-0012] Found 2742 antenna violations.
   [INFO GRT-0302] Inserted 2124 jumpers for 1924 nets.
   [INFO GRT-0015] Inserted 4803 diodes.
   ...
   [INFO GRT-0015] Inserted 307 diodes.
   [INFO ANT-0002] Found 13 net violations.

The diodes did not fall: 8,032 against about 8,000 in run 3. Counted in
windows of 150 x 100 um, the densest lay right above the eastmost and the
westmost engines:

=============================== ============ ==============
Window (lower left corner)      Diodes       Cell fill
=============================== ============ ==============
above u_engine0, x 3,325 um     1,180        65%
above u_engine3, x 2,025 um     1,124        65%
=============================== ============ ==============

The diodes in the first window sit on 69 nets, up to 22 on one net, each
a long-wire buffer driving one engine load input. A diode on the engine
pin lifts the rule's side-area ratio on each metal layer from 400 to
about 2,770, but the pin's gate area is 0.126 um2, so a few hundred
microns of wire still break it, and more so with the repair's 50% margin.
The diodes then go beside the pin, as before, where the pins' buffers and
the band's logic stand too.

3. Fix
======

Global placement now leaves a strip of 40 um above each engine's halo to
the diodes and the pins' buffers (``ENGINE_PIN_STRIP`` in the top's
floorplan hook, a soft blockage). The engine's protection diodes stay:
they hold the engine's own pins within the rule at the top and cut the
diodes the top needs on short nets. Run 5 goes from the floorplan with
that strip.

4. Results
==========

=============================== =============== ===============
Figure                          Run 3           Run 4
=============================== =============== ===============
Global-route overflow           0               0
Setup at global route, ss       -0.038 ns       +0.421 ns
Hold at global route            +0.086 ns       +0.073 ns
Antenna faults before repair    2,775           2,742
Antenna faults after repair     67              13
Diodes placed                   about 8,000     8,032
Densest 150 x 100 um window     1,093 diodes,   1,180 diodes,
                                69% filled      65% filled
=============================== =============== ===============
