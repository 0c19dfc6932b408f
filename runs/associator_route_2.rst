..
   ===========================================================================
   associator_route_2.rst  top routed to GDS and signed off once
   ===========================================================================

==========================================
Associator Route, Run 2
==========================================

.. image:: associator_route_2.png
   :width: 300

1. Run
======

The global route of run 1, pass 4, was routed in detail, filled, extracted
at three corners and streamed with the routed engine's GDS (engine run 5)
and the kit's SRAM GDS, then signed off whole with ``--record``:

.. code-block:: sh

   make -f flow/Makefile DESIGN=associator THREADS=4 ROUTE_THREADS=8 \
     ROUTE_ANTENNA_ROUNDS=0 ROUTE_REPAIR=0 final
   signoff run signoff/associator.toml --record

The first detailed route reached no violation in 14 iterations, in 40
minutes on 8 threads, and found 81 nets over an antenna rule. Its antenna
round placed about 800 diodes and 190 jumpers, and the router then started
again from 36,680 violations and fell by a fifth an iteration. That run
was stopped. The route was made again with no antenna round, which ended
clean in 10 minutes of detailed routing:

.. code-block:: text

   route violations 0
   antenna nets 229

The repair stage then read the extraction of this route (setup -1.581 ns
and hold -0.574 ns in the flow's mode) and touched 5,987 nets, after which
its incremental global route ran for 30 minutes on one thread without
ending. It was stopped as well, and the route was filled as it stood.

2. Findings
===========

Sign-off passed DRC-free routing, drop, power, equivalence, gate-level
simulation, crossings, the bench, coverage and mutants, and failed the
checks below.

=========== ==============================================================
Check       Finding
=========== ==============================================================
antenna     229 nets, worst ratio 4,890 against 3,135 on met3
electrical  8,042 pins over the slew limit at ss, worst 1.712 ns
slack       setup -0.920 ns at ss on scan_in into u_engine0 in func mode,
            hold -0.173 ns at ss on scan paths, recovery -1.552 ns at ss
            in shift mode on the reset bypass
clocks      port skew 0.840 ns against 0.5 ns, clock slew 1,022 ps at tt
macros      the engine's routed abstract differs from the one the top was
            built against, in its blockages over the 4.6 um margins
lvs         two top wires touch the engine's inner wires in its margins
=========== ==============================================================

The LVS and abstract findings have one cause. The abstract of the
engine's global route blocks only its core, and the top was routed against
it. The routed engine has wires in its margins, so its own abstract blocks
the whole outline.

The flat timing of both levels with the extracted parasitics of each
(``signoff/checks/flat_timing.py``) confirms the engine's setup miss of
-3.161 ns at ss inside every copy, and shows the clock arrivals at ss
below:

=============== ========== ========== ==========
Group           Earliest   Latest     Skew
=============== ========== ========== ==========
Top registers   5.324 ns   7.244 ns   1.921 ns
Engine copies   5.932 ns   7.448 ns   1.188 ns
SRAM clock pins 5.648 ns   6.907 ns   1.259 ns
=============== ========== ========== ==========

The engines' registers and the SRAMs' clock pins lie inside the top's
spread, so the macro tree and the joined SRAM pins did what they were set
to do, but the top's own tree spreads by 1.9 ns at ss.

3. Next run
===========

The top must be built against the routed engine's views, with a larger
antenna ratio margin at global route and a repair stage that it can
finish. The SDC's bound on the reset bypass should follow the shift
period. None of this was run.

4. Results
==========

The main figures are given below, from the sign-off run.

=========================== ==================
Figure                      Run 2
=========================== ==================
Detailed-route violations   0
Antenna nets                229
Utilization over the L      46.1%
Setup WNS func, ss          -0.920 ns
Hold WNS, ss / tt / ff      -0.173 / -0.127 / -0.088 ns
=========================== ==================
