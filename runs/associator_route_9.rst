..
   ===========================================================================
   associator_route_9.rst  ECO rounds on run 8's routed wires
   ===========================================================================

==========================================
Associator Route, Run 9
==========================================

.. image:: associator_route_9_units.png
   :width: 420

The picture shows the final top with its cells coloured by unit, the
banks standing off the edges of the west leg and the engines in the
southeast quadrant, each macro with its signal pins in red.

1. Run
======

Run 8's detailed route was kept. Its two ECO rounds were made again with
two new steps of ``flow/scripts/repair.tcl``, and the top was signed off
with its figures recorded:

.. code-block:: sh

   make top THREADS=8
   signoff run signoff/associator.toml --out build/signoff/associator -j 8 --record

2. Changes
==========

- ``repair_design`` runs with ``test_mode``'s case analysis lifted
  (``eco_held_ports``), since the resizer leaves a net alone whose value
  case analysis fixes and run 8 left the port's net unbuffered.
- Each gated group is balanced on the extraction against the mean of its
  own clock's registers (``eco_gated_tolerance`` 0.2 ns): stages of its
  delay chain are taken out where its registers arrive late and added
  where they arrive early. A first start of this run judged every gate
  against the mean of both clocks' registers and gave the ring's exchange
  gate eight stages for a gap of 3.1 ns, and was stopped in the first
  round.

3. Findings
===========

In the first round one gate of the builders lost a stage, and nine gates
of the builders, the merger's fourth queue and the cut copy gained one or
two. The second round found every group within 0.2 ns. The repairs are
given in the table below.

=============================== ==================== ====================
ECO                             Run 8                Run 9
=============================== ==================== ====================
Slew violations found, round 1  71                   72
Cells resized, buffers inserted 67, not kept         67, 5
Hold endpoints, hold buffers    31, 9                20, 10
Gate delay stages out, in       none                 1, 12
Nets routed again, rounds 1, 2  217, 9               211, 6
Route violations, antenna nets  0, 0                 0, 0
=============================== ==================== ====================

The sign-off of the run is compared with run 8 in the table below.

=============================== ==================== ====================
Check                           Run 8                Run 9
=============================== ==================== ====================
Setup, func ss                  +0.026 ns            +0.024 ns
Hold                            +0.009 ns            +0.017 ns
Slew pins over 0.75 ns, ss      15                   15
Of those on test_mode's net     5                    0
Port skew, ss                   0.666 ns, 56 of 355  0.650 ns, 36 of 355
Clock slew, tt                  170 ps, 8 pins       170 ps, 8 pins
DRC, LVS, antenna               clean (LVS error)    clean
Checks passed                   25                   26
Verdict                         FAIL                 OPEN
=============================== ==================== ====================

``test_mode``'s net now has its buffers. The 15 slew pins are those of
run 8 apart from ``test_mode``: the inputs of four leaf buffers and two
diodes on one trunk net of ``core_clk`` (up to 1.17 ns, on a
``clkbuf_16`` that the ECO has already upsized), one hold buffer's net at
0.798 ns, and three pins within 6 ps of the limit.

The late port registers of run 8 are now within the limit; the worst are
early ones, the builders' input registers in the west leg (0.650 ns
before the mean of the port registers). The ECO balances each gated group
against the mean of all its clock's registers (6.671 ns), while the port
skew check takes the mean of the port registers (6.357 ns), and the port
registers of the west leg and of the merger stand at the two ends of the
tree.

The project's own checks on this top and the engine's route 10: the scan
shift through every chain and the four-state simulation pass, the top's
utilization check passes. Flat timing fails on setup -0.365 ns in func
mode at ss from the merger's queue to ``scan_out[25]``, on hold -0.098 ns
at ss (-0.128 ns at ff) on the scan input paths of ``u_builder0``, and on
the six clock pins of the trunk net above. The budget check holds every
data group at all four engines (0.27 ns or more left) and fails on every
scan port (1.51 to 2.33 ns over).

4. Still open
=============

- The trunk net with 1.17 ns at its far leaf buffers needs its loads
  split between two buffers in the ECO, since upsizing its driver is not
  enough.
- Port skew needs the port registers' own mean as the ECO's reference,
  or the builders' input registers delayed.
- The read registers of ``u_bank7`` see 170 ps of clock slew at tt.
