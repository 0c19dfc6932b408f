..
   ===========================================================================
   release_2.rst  make signoff of all four configurations from an empty
                  build folder, at one commit
   ===========================================================================

==========================================
Release 1.0, Run 2
==========================================

1. Run
======

Release 1.0's first run (Release 1.0, Run 1) built and signed off both
frozen levels from an empty build folder, but its ECO was continued stage
by stage in the same folder while the ECO's flow grew. This run builds
all four configurations from an empty build folder at one commit, with
no change to any stage's input while it runs:

.. code-block:: sh

   make -k -j3 signoff THREADS=8 SIGNOFF_THREADS=4    # commit f26279f, 09:47

It runs in a fresh clone whose ``build`` is a link to an empty folder,
at 8 threads for every stage and 4 for each sign-off. The project's
locked limits lie beside the clone this time, so the sign-off's ``lock``
check applies and passes, one check more at each level than in Run 1.

Commit f26279f changes only the root Makefile against Run 1's last
commit: each top's sign-off part now waits for the engine's part of the
same release, since the top's ``levels`` check reads the engine's
sign-off run; before, with ``-j3``, the top's ECO sign-off could start
while the engine's ECO sign-off was still running. A part's summary is
written whatever its result, and its target fails unless every step
passed.

The ECO's stages take several hours of routing, and the whole run is
longer than one working session on this machine. Make was stopped at
the end of the session at a stage boundary (section 4), and it is
continued with the same command at the same commit in the same folder;
make's stamps keep each stage that was built.

2. Engine
=========

The engine was built from its RTL to its views in 2 hours 41 minutes.

================== ========= ==========================================
Stage              Ended     Note
================== ========= ==========================================
1_synth            09:47:51  21,517 cells
4_place            09:50:49
5_1_cts            09:52:02
5_2_grt            10:00:54
5_3_route          12:16:36  with its three antenna rounds
5_4_repair         12:26:15
6_final, GDS       12:26:57
views              12:28:37  one session a corner
================== ========= ==========================================

Its final netlist and DEF are identical to Run 1's, byte for byte (the
same checksums), and so are its sign-off's figures: setup +0.614 ns at
ss, hold +0.046 ns, 969,934 um of wire, 322,710 um2 of die, 5.76 mW.

.. code-block:: text

   SIGNOFF PASS pair_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   engine: 2 passed, 1 failed: utilization_engine

Of the engine's own checks, the scan shift through every chain passed
and the utilization check failed at 65.3% against 61%, the miss that
``signoff/pending`` lists.

3. Top
======

The top was built against the engine's views in 1 hour 27 minutes, from
12:29 to 13:55, beside the ECO.

================== ========= ==========================================
Stage              Ended     Note
================== ========= ==========================================
1_synth            12:29:43  28,925 cells and 12 macros
4_place            12:40:21
5_1_cts            12:43:45
5_2_grt            12:56:33
5_3_route          13:23:16
5_4_repair         13:39:58
5_4_repair_2       13:49:47
6_final, GDS       13:55:15
================== ========= ==========================================

Its final netlist and DEF are identical to Run 1's, and its sign-off's
figures equal Run 1's: setup +0.177 ns at ss in the functional mode, hold
+0.030 ns, clock slew 140.8 ps at tt, port skew 0.408 ns, 3,436,244 um
of wire, 139.3 mW (an estimate on the SRAM's typical-only Liberty). The
sign-off started after the engine's had ended, as the Makefile now
orders it.

.. code-block:: text

   SIGNOFF PASS associator: 31 passed; not applicable: frozen, rebuilt, faults
   top: 7 passed, 0 failed

The top's own checks all passed: its utilization over the L, the scan
shift through every chain with the engines inside, flat timing across
both levels (setup +0.185 ns at ss, hold +0.037 ns at ff, in both
modes), the budgets at all four engine copies in the func and shift
modes, and the four-state simulation after reset.

4. The late change
==================

The engine's ECO started at 12:29, beside the top.

============================ ============ ================================
Stage of the ECO             Ended        Result
============================ ============ ================================
1_synth of the patched RTL   12:29:43     22,246 cells
ECO stage                    14:54:41     396 changed register inputs,
                                          4,009 cells created, 3,283
                                          swept, 5,178 nets touched; 22
                                          passes to 0 violations; 71
                                          antenna nets
Repair round                 15:25:47     268 nets; 14 passes to 0
                                          violations; 72 antenna nets
Second repair round          stopped      stopped at 15:28, 2 minutes
                                          after its start
============================ ============ ================================

The ECO stage's and the repair round's reports (the change list, setup,
hold, congestion and antenna reports) are identical to Run 1's, so the
ECO repeats Run 1's build so far. The ECO stage took 2 hours 25 minutes
here against about an hour and a half in Run 1's last start of it, since
the top's detailed route and the two sign-offs shared the machine with
it.

5. State of the run
===================

Make was stopped by hand at the end of the working session at 15:28, in the
second repair round of the ECO, so that stage is built again when make
continues. Built and kept in the folder: both frozen levels with their
views, the ECO's synthesis, its ECO stage and its first repair round.

Signed off in this run so far: the engine (SIGNOFF PASS, 29 checks) and
the top (SIGNOFF PASS, 31 checks), both with the release bars. Not yet
run: the rest of the ECO's stages (second and third repair rounds, four
antenna stages, the last edit and slew stages, fill, final and views),
the top's ECO, and the sign-offs and own checks of both ECO levels.

Make continues with the same command at the same commit in the same
folder. Its frozen sign-off parts run again beside the ECO, since a
sign-off part always runs; the record of this run will give the
continuation's figures here.
