..
   ===========================================================================
   pair_engine_signoff_1.rst  first sign-off of the routed pair engine
   ===========================================================================

==========================================
Pair Engine Sign-off, Run 1
==========================================

1. Run
======

The engine's sign-off checks that need no routed layout were run on their
own, with ``signoff run signoff/pair_engine.toml --only ...``: the function
checks on the sources, and the logic checks with the global-route database
of run 4 of routing standing in for the final one. The engine is tested
where it stands, by the top-level testbench (``associator_tb``, instances
``u_engine0`` to ``u_engine3``). The results are given below.

=========== ======= ======================================================
Check       Result  Figures
=========== ======= ======================================================
design      pass    14 of 14 items
bench       pass    12 runs, 229 s
coverage    pass    lines 100% (213), branches 100% (80)
mutants     pass    100% of the drawn set, 18 of 20 in control logic
structure   pass    8 unread inputs listed under ``[[allow]]``
equiv       pass    scan_en held at 0, scan_out not compared
rtl         pass    scan_en held at 0, scan_out not compared
crossings   pass    one clock, shift mode not searched
gatesim     pass    24 of 24 runs, 260 s
=========== ======= ======================================================

2. Findings
===========

The first structure run failed on eight unread inputs, ``load_phi[31:28]``
and ``load_z[31:28]``. These are the control bits of a hit word
(tag_pair, list_end and window_end), which the window builder uses. The
engine takes its tag from ``load_tag``, so the bits are unread by design.

3. Fix
======

The eight inputs are listed under ``[[allow]]`` with that reason. No
other entry was needed: the spare cut bytes (``cut_spare``) are read into
the port header and raise no structure finding.

4. Not run
==========

No whole run was made, because the detailed route of run 4 did not finish
(``pair_engine_route_4.rst``). Placement, routing, antennas, the grid,
power and drop, DRC, LVS and timing with extracted parasitics are
therefore unmeasured, and no miss of theirs is listed yet.
