..
   ===========================================================================
   associator_route_10.rst  top rebuilt around two engine pairs at 44%
   ===========================================================================

==========================================
Associator Route, Run 10
==========================================

.. image:: associator_route_10_units.png
   :width: 420

The picture shows the final top with its cells coloured by unit: the
banks in the west leg, the four square engines as two pairs facing the
band of the merger and ring synchronizer, the north pair mirrored.

1. Run
======

With the engine square at the 50% start (``pair_engine_route_11``), the
outlines were declared again and the top was rebuilt at 44% of the L from
its synthesis, against the engine views of route 11's tree stage, then
finished against its routed views:

.. code-block:: sh

   make top-grt THREADS=8
   make top-final THREADS=8
   signoff run signoff/associator.toml --out build/signoff/associator -j 6 --record

2. Changes
==========

- The quadrant follows from the smaller engines: 1,716 um, an L of
  8.834 mm2 and a bounding box of 11,778,624 um2 (the goal is
  11,840,000 um2).
- ``flow/associator/floorplan.py`` places the engines as two pairs
  against the east edge of the east leg: the south pair in R0 with its
  pins on its north face, the north pair mirrored under the notch with
  its pins on its south face, 40 um channels inside each pair and a band
  of 560 um between them. Each pin strip keep-out lies on its engine's
  pin face.
- Every scan port stands on the south edge of the east leg, west of the
  pairs (``flow/associator/pins.py``), and the engine leaves the top 70%
  of the period at its scan ports.
- The ECO rounds stop once on a pin that loses its access point and
  run again with that cell's nets routed anew (``flow/scripts/repair.tcl``,
  ``PIN ACCESS RERUN``). The first round stopped so on
  ``u_dispatch0.page_error_count[6]``'s reset pin (DRT-1231); a second
  route in the same session had left 246 shorts at the new cells.

3. Results
==========

The global route had no overflow and +0.716 ns of setup. The detailed
route and both ECO rounds ended with no violation and no antenna net, and
the final stage's extraction gave -0.086 ns in the flow's own mode, on
the scan paths into ``u_engine1``, and +0.022 ns of hold. The sign-off
times those paths against the routed engine's views and passes them:

.. code-block:: text

   SIGNOFF OPEN associator (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, faults, record

The table below sets the run against run 9, the last top on the 36%
engines.

=============================== =============== ===============
Figure                          Run 9           Run 10
=============================== =============== ===============
Quadrant                        1,828 um        1,716 um
Bounding box                    13,366,336 um2  11,778,624 um2
Utilization over the L, routed  46.5%           46.7%
Setup, func, ss (sign-off)      +0.024 ns       +0.091 ns
Hold (sign-off)                 +0.017 ns       +0.012 ns
Slew pins over, ss              15              37
Port skew, core_clk, ss         0.650 ns        0.547 ns
Clock slew, tt                  170 ps          232 ps
Flat timing, setup              -0.365 ns       +0.283 ns
Flat timing, hold               -0.128 ns       +0.025 ns
Power, tt (estimate)            141.8 mW        138.9 mW
Checks passed                   26              28
=============================== =============== ===============

The slew misses are the leaves and antenna diodes on trunk nets of
core_clk's gate tree that now cross the east leg to both engine pairs:
``clkbuf_1_1_0_core_clk``, already a clkbuf_16, drives 1,474 um of wire
to leaves at both pairs, and its far loads see 1.52 ns at ss. A split of
such nets was tried in the ECO rounds: the loads further from the driver
than their mean got a clkbuf_16 at their centre, 15 nets in the first
round and 13 in the second. The splits inside the gated branches' delay
chains added up to 0.78 ns to the builders' gates, and hold fell to
-0.55 ns at ff, so the split was taken out again and the rounds were run
once more; the figures above are from that run. The fix belongs to the
tree stage, which should place the trunk for the two pairs.

The port skew (22 of 359 port registers, the builders' input registers
early) and the clock slew of u_sync's status registers (22 pins) remain
as in run 9. The budget check fails on the engines' scan inputs by up to
1.41 ns (design review, case G2), and the flat timing only on the slew
of the same trunk. Every miss stands in ``signoff/pending``.
