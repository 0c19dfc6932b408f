..
   ===========================================================================
   integration.rst  notes for chip integration of the associator
   ===========================================================================

==========================================
Strip Hit Associator Integration Notes
==========================================

1. Block
========

The associator is delivered as one hard block, ``associator``, in the
sky130hd kit (``sky130_fd_sc_hd`` cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros). Its outline is an L, a
square of two quadrants a side with the northeast quadrant left free for
the link serializer. The block contains four copies of the hardened
partition ``pair_engine``, which is delivered with its own views because
the block's netlist refers to it as a macro. The quadrant size is derived
from the synthesis area (Strip Hit Associator specification, section 12.1)
and is fixed at RTL freeze.

2. Views
========

The views of each level are listed in the table below. They are built from
the repository by make and never edited by hand.

================ =================================== =========================
View             Top                                 Partition
================ =================================== =========================
Layout           GDS from the final database         GDS from its final database
Abstract         LEF, pins on met2 and met3          LEF, pins met2, supply met4,
                                                     antenna gate and diffusion
                                                     areas on the inputs
Timing           Liberty at ss, tt and ff            Liberty at ss, tt and ff
Netlist          Verilog of the final database       Verilog of its final database
Parasitics       SPEF at each corner                 SPEF at each corner
Constraints      constraints/associator.sdc          constraints/pair_engine.sdc
================ =================================== =========================

``make handoff`` gathers these views of each level, frozen and after the
ECO, with the SDC of each sign-off mode written out resolved, in
``build/handoff``.

Each Liberty view is written in a session that holds one corner, from the
SDC without its input driving cell, because the level above times its own
driver into the view's arcs. Figures that rest on the SRAM's typical-only
Liberty are estimates, at every corner.

3. Supplies
===========

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V nominal. Its
supply pins are the met5 straps, which run over the whole L, and the chip
grid must feed them from above. The partitions' own nets are ``VPWR`` and
``VGND``, joined to the top's nets through their met4 straps. The static
drop inside the block is held to 2% at the top and 1% in the partition
with 6 mW for each SRAM, so the chip grid must deliver the supply at the
met5 straps within its own share.

4. Clocks, resets and modes
===========================

``core_clk`` (80 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each
other. Both must run while the resets are asserted. ``ring_rst_n`` must
last at least four ring cycles. ``core_rst_n`` must last at least four core
cycles and two ring cycles (eight core cycles at the rated clocks), because
the ring domain can still act on an exchange request for two ring edges
after the core reset has withdrawn it. At power-up both resets must be
asserted, the ring reset no later than the release of the core reset. The
resets are asserted asynchronously and released through synchronizers
inside the block, so the chip may release them at any time. After a core
reset each hit stream discards its words up to and including the first
window end, so a sender that starts at the beginning of a window can send
one marker first to keep that window. In shift mode ``scan_en`` and ``test_mode`` are high
and both clocks run at 50 ns. ``test_mode`` also makes the reset ports act
directly on the registers.

The port budgets are given, relative to each clock at the block's pins, in
the table below.

====================== ===================== ================================
Ports                  Clock                 Delay outside the block
====================== ===================== ================================
hit_*                  core_clk              5.6 ns in and out
point_*                core_clk              5.0 ns in and out
ring_in_*, ring_out_*  ring_clk              25 ns in and out
scan_in, scan_out      core_clk, ring_clk    50% of the 50 ns shift period
core_rst_n             asynchronous          none
ring_rst_n             asynchronous          none
====================== ===================== ================================

5. Scan
=======

The block has 27 chains. Chains 0 to 19 are the partitions' own (engine
``g``'s chain ``c`` on ``scan_in[5g+c]``), chains 20 to 25 the top's
core-clock chains and chain 26 its ring-clock chain. No chain crosses a
clock domain or holds more than 1,000 flip-flops. The chain order is
written by the flow next to each level's database.

Every scan port stands on the south edge, in one run of 56 pins 4.6 um
apart between the bend of the L and the engine pairs (x = 1,852.19 to
2,105.19 um): ``scan_en``, ``test_mode``, then each chain's input and
output in the order of their bits. The chains of the engines reach their
pins through the band between the pairs. No scan port faces the
serializer's quadrant.

6. Late change
==============

The ECO release of the design adds a signed time offset for each layer
between the phi and z views, which covers differences in cable delay. The
offset of layer ``l`` is bits [19:16] of ``cut_layer l``, from -8 to +7
with reset value 0, and is added to the z time before the time test (Strip
Hit Associator specification, section 4.9). The frozen release leaves the
spare byte of the cut registers unread. With every offset at 0 the two
releases behave the same, cycle for cycle, so a chip that never writes the
field sees no difference.

The change is confined to the partition. The top's RTL, the engine's ports,
its outline and its pins are the frozen release's. The changes by module are given in
the table below.

================ ==========================================================
Module           Change
================ ==========================================================
hit_loader       Offset adder after the registered z-time stage. The
                 offset of a layer window's later words is read back from
                 its buffer's header. Each of the 12 buffer words gains one
                 z-time bit, placed at the word's top.
pair_evaluator   7-bit time difference, with the codes of negative adjusted
                 z times decoded. A difference of 64 or more fails the time
                 test.
pair_matrix      7-bit z time to the evaluators
pair_engine      7-bit z time from the loader to the matrix
associator_pkg   Width of the offset field
================ ==========================================================

The ECO sources are the frozen sources with the patches in ``eco/``
applied in the order of their names by ``make eco-source``, which writes
them to ``build/eco/source``. ``designs/pair_engine_eco.json`` and
``designs/associator_eco.json`` describe the ECO release for synthesis,
the bench and sign-off.

The ECO release passes its bench, model tests and mutant check on the
patched sources. Its ECO stage on the routed partition (``make eco``)
copies the changed logic into the frozen database: 396 register inputs
change, 12 registers are added and none removed, 4,009 cells are created
and 3,283 frozen cells are swept as dead, and 5,178 nets are touched
(the ECO stage's own count at commit ed71a93, Pair Engine ECO record,
section 9). The first ECO of release 1 created 4,011 cells, of which 15
buffers drove their own inputs; the final stage's loop check found them,
and the ECO was built again with the fix. After three repair rounds and
the antenna stages, a last edit stage buffers the nets that the
extraction shows over 1.35 ns at ss and swaps the 12 new registers to
scan flops stitched into the engine's chain 0, which grows from 590 to
602 flip-flops; a slew stage then gives the nets still over that target
a strong buffer beside the driver (Pair Engine ECO record, section 13).

The engine's ECO is signed off: ``signoff/pair_engine_eco.toml`` with the
release bars is SIGNOFF PASS (30 checks, Release 1.0, Run 6; setup
+0.538 ns at ss, hold +0.043 ns at ff). Its frozen check against the
released engine counted:

=============== ======= ================================================
Count           Value   Note
=============== ======= ================================================
cells_added     4,040   the patch's cones, the repair rounds' and last
                        stages' buffers, and the antenna stages' diodes
cells_removed   3,283   frozen cells swept as dead by the ECO stage
cells_resized   53      frozen cells resized by the repair rounds
cells_moved     32      frozen cells moved by legalization
nets_rerouted   20,387  the ECO stage routed the whole block again
=============== ======= ================================================

The engine's pins, pin order and outline are unchanged. The engine's
chain report after the ECO is ``reports/scan_chains.rpt`` of its ECO
build. The top's ECO keeps its own layout and takes the engine's new
views: the frozen top's last repair round runs again on the signed-off
top, and where the new views break its timing it repairs there. It
upsized one cell and placed 3 hold buffers; its frozen check keeps the
top's pins, pin order, outline, placement and logic, and counted 3 cells
added, 1 resized, none removed or moved, and 12 nets routed again. Its
sign-off (``signoff/associator_eco.toml`` with the release bars, Release
1.0, Run 6) is SIGNOFF PASS with 32 checks, setup +0.196 ns at ss and hold
+0.016 ns at ff, and the budgets of section 7 hold at all four copies of
the ECO engine (least data margin 0.157 ns). These figures are of the
fixed top RTL. Both ECO levels' views are built by ``make handoff-eco``
into ``build/handoff/pair_engine_eco`` and ``build/handoff/associator_eco``.

7. Partition budgets
====================

Each copy of ``pair_engine`` is closed against the budgets of the table
below, which the top must deliver at the engine's pins. Each budget is
counted from the engine's clock as its own tree delivers it, the mean
arrival at its registers, and is given as the share of the 12.5 ns period
that is left to the top.

============================== ========= ==============================================
Ports                          Top share Reason
============================== ========= ==============================================
load_*, cut_*, point_credit,   60%       The load words leave the bank's read registers,
core_rst_n (inputs)                      which stand 2.9 to 4.1 mm from an engine's pin
                                         field, and must reach the engine in the same
                                         cycle. The engine keeps 4.7 ns for its port
                                         buffer, the wire from its pin edge and setup.
load_credit, point_*,          60%       The merger's queue and the dispatcher's credit
page_error (outputs)                     counters take them in the next cycle across
                                         the band over the engines.
scan_in, scan_en (inputs),     70%       The chip drives the top's scan ports at 50% of
scan_out (outputs)                       the period, and the chains pass straight to the
                                         engine's pins, so the top keeps 20% (2.5 ns at
                                         12.5 ns) for its wire. In the 50 ns shift
                                         period that is 10 ns.
============================== ========= ==============================================

``signoff/checks/budgets.py`` reads the top's extracted layout at ss and
reports, for each copy and port group, the worst arrival at the engine's
inputs and the required time at its outputs against these budgets. The
data ports are judged in the functional mode and the scan ports in shift
mode, where their paths run. On the top of run ``associator_route_11``
every group held at all four copies, with a least data margin of 0.071 ns
(``load_phi[6]`` of ``u_engine3``). On the top of run ``release_3``, the
first with the fixed reset RTL, two data ports missed their budgets
(``core_rst_n`` of ``u_engine1`` by 0.148 ns, behind a delay cell at the
reset synchronizer's output, and ``load_phi[5]`` of ``u_engine3`` by
0.126 ns). The top's last repair round sets each data input's budget as
a path delay limit and takes that delay cell off the reset tree. On the
top of run ``release_4`` every group holds at all four copies, with a
least data margin of 0.050 ns (``load_phi[5]`` of ``u_engine3``) and a
least core reset margin of 0.771 ns (``u_engine1``); run ``release_6``
gave the same on that layout. On the top's ECO of run ``release_6`` the
least data margin is 0.157 ns (``load_phi[1]`` of ``u_engine3``) and the
least core reset margin 0.739 ns (``u_engine1``).
