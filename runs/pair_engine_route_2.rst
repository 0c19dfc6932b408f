..
   ===========================================================================
   pair_engine_route_2.rst  global route after routability-driven placement
   ===========================================================================

==========================================
Pair Engine Route, Run 2
==========================================

1. Run
======

The engine was placed again with ``-routability_driven`` added to global
placement (design setting ``place_routability_driven``), the tree was
built with ``-apply_ndr none``, and global routing took adjustments of
0.40, 0.20, 0.15 and 0.10 on met1 to met4 with 30 congestion iterations.
Synthesis was unchanged (21,517 cells, 150,318 um2).

2. Findings
===========

The placer inflated the matrix cells twice and reported 8% of its tiles
still overflowed. The spread cells lengthened the wiring, and global
routing ended with far more overflow than before, on every layer:

.. code-block:: text

   met1             48634         41761           85.87%            11 /  1 / 1721
   met2             66814         63654           95.27%             1 / 17 / 3317
   met3             49634         33902           68.30%            10 /  1 / 2223
   met4             36295         30778           84.80%             1 /  9 / 1674
   Total           201377        170095           84.47%            23 / 28 / 8935
   [INFO GRT-0018] Total wirelength: 1684324 um
   [ERROR GRT-0116] Global routing finished with congestion.

Setup after the tree also fell from +1.944 ns to +1.206 ns.

3. Fix
======

Routability-driven placement was turned off again. Run 3 keeps the
timing-driven placement of run 1, the tree without non-default rules, and
adjustments of 0.20, 0.15, 0.15 and 0.10, which leave more of the vertical
layers to the matrix.

4. Results
==========

=========================== =============== ===============
Figure                      Run 1           Run 2
=========================== =============== ===============
Setup WNS after placement   +3.297 ns       +3.109 ns
Setup WNS after the tree    +1.944 ns       +1.206 ns
Global-route overflow       not converged   8,935
Global-route wire length    1,352,027 um    1,684,324 um
=========================== =============== ===============

The run 1 wire length is that of its trial with 0.20 on all layers. No
detailed routing was run.
