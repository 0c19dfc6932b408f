..
   ===========================================================================
   design_review.rst  failing cases of the architecture and their tests
   ===========================================================================

==============================================
Strip Hit Associator Design Review
==============================================

1. Architecture cases
=====================

The architecture of the associator was checked against its requirements
with concrete cases in ordinary operation, at limits, under errors and mode
changes, and against the budgets. The cases that failed are listed in the
table below with their fix and the test or run that covers them. Serious
cases break a requirement, minor cases cost a cycle or a misplaced pin, and
a risk may fail to close timing. Section numbers refer to the Strip Hit
Associator specification, which holds every fix except that of R8 (a
floorplan rule) and R9 (a choice of RTL structure).

+------+--------------------------------+----------+----------------------------------+--------------------------------+
| Case | Failing case                   | Severity | Fix                              | Covered by                     |
+======+================================+==========+==================================+================================+
| R1   | Latency was bound to a whole   | serious  | The 36-cycle limit binds the     | Bench run test=latency: a full |
|      | window while its budget        |          | layer window. Waiting behind     | N x N layer window with N      |
|      | covered one layer window. Two  |          | earlier layer windows on the     | points, engine and output idle |
|      | full 8 x 8 layer windows of    |          | same engine or at the merger is  | (idle_latency_cycles, 27), and |
|      | one group ended at 39 cycles,  |          | contention (section 6.2). Engine | a window with one hit per view |
|      | a track through four layers at |          | stages follow the content of the | in each layer of one sector    |
|      | 41 and a full group at 151.    |          | layer window (section 4.5).      | (track_latency_cycles, 24).    |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R2   | Phi and z windows were paired  | serious  | Windows are paired by tag. On a  | Bench runs test=core_reset (a  |
|      | by count. After a core reset   |          | mismatch the older window is     | core reset while the streams   |
|      | that caught the streams one    |          | discarded, its slot freed and    | are one window apart) and      |
|      | window apart, or after one     |          | the mismatch counted (section    | test=errors (one window end    |
|      | lost window end, every slot    |          | 3.1). The tag is carried in the  | lost on one stream). Both must |
|      | paired hits of different       |          | tag pairs of the first four      | realign within one window and  |
|      | crossings.                     |          | hits, or in the marker of a      | count the mismatch.            |
|      |                                |          | shorter window (section 2.3).    |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R3   | The cut copy was started from  | serious  | The core starts a request and    | Bench runs test=core_reset (a  |
|      | the ring side. After a core    |          | acknowledge exchange itself and  | core reset alone at each phase |
|      | reset alone it could fail to   |          | starts the next as soon as one   | of the exchange) and           |
|      | arrive, so dispatch stalled    |          | ends. Dispatch waits for the     | test=both_resets (both resets  |
|      | and every slot filled.         |          | first copy after a core reset    | together at their minimum      |
|      |                                |          | (sections 3.2 and 8.1).          | length, from random traffic).  |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R4   | A ring reset while the core    | serious  | Every exchange carries all cuts  | Bench run test=ring_reset: a   |
|      | sampled the 88 cut bits left a |          | from a ring-domain holding       | ring reset in each cycle of an |
|      | mix of old values and defaults |          | register that is loaded in one   | exchange, a read-back of the   |
|      | in the core, while the ring    |          | ring cycle of the exchange       | cuts, and a check of the cuts  |
|      | read back the defaults.        |          | (section 8.1). The reset         | applied to the next layer      |
|      |                                |          | behaviour was revised again      | windows.                       |
|      |                                |          | under S2.                        |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R5   | N above 8 does not fit. Four   | serious  | N is limited to 6 to 8 and       | tests/check_sizes.sh           |
|      | slots of 16 lists need 576     |          | elaboration fails for any other  | elaborates the design at       |
|      | words at N = 9 and 640 at      |          | value (section 1).               | N = 6, 7 and 8, which must     |
|      | N = 10 in a 512-word bank, the |          |                                  | pass, and at N = 5 and 9,      |
|      | hit index has 3 bits, latency  |          |                                  | which must fail with the size  |
|      | reaches 37 cycles at N = 10    |          |                                  | error.                         |
|      | and the engine period exceeds  |          |                                  |                                |
|      | 8 cycles.                      |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R6   | Latency was counted from the   | minor    | Latency is counted from the      | Bench run test=latency, which  |
|      | marker after the window rather |          | acceptance of the last hit of    | measures from the last hit     |
|      | than from its last hit, which  |          | the layer window (section 6.2).  | accepted.                      |
|      | left out at least one cycle.   |          | No marker cycle remains, because |                                |
|      |                                |          | the last hit of a window of four |                                |
|      |                                |          | hits or more carries window_end  |                                |
|      |                                |          | (section 2.3).                   |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R7   | Back-to-back full layer        | minor    | The points of each round are     | Bench run test=back_to_back:   |
|      | windows on one engine needed   |          | inserted into the sorted list    | full layer windows back to     |
|      | 17 cycles (8 + 1 + 8) from     |          | during resolution, and a buffer  | back on one engine, one every  |
|      | resolution to emission, so the |          | separates resolution from        | N cycles.                      |
|      | engine period became 9 cycles. |          | emission (section 4.5).          |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R8   | The SRAM pin sides were        | minor    | The z bank of each pair is       | flow/check_floorplan.py in CI  |
|      | misstated. Port 0 controls are |          | mirrored (MY), so the read-port  | (macro orientation), and the   |
|      | on the west edge of the macro, |          | controls of both banks face the  | congestion report at global    |
|      | port 1 controls on the east    |          | gap. Each clk0 is fed from the   | route of the top (run          |
|      | edge and addr1[8:7] on the     |          | write-side clock branch.         | associator_place_2: no         |
|      | south edge. With both banks of |          |                                  | overflow).                     |
|      | a pair in R0, the gap held the |          |                                  |                                |
|      | control pins of both ports and |          |                                  |                                |
|      | the read address ran round the |          |                                  |                                |
|      | end of a macro.                |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| R9   | A ghost-resolution round built | risk     | Qualities do not change during   | Placed timing of pair_engine   |
|      | as a three-level               |          | resolution, so the orderings     | at the slow corner (run        |
|      | compare-and-select tree over   |          | within rows and columns can be   | pair_engine_place_5: +3.30     |
|      | eight 11-bit keys, with        |          | computed once per layer window   | ns).                           |
|      | mutual-best and mask logic,    |          | and a round reduces to masked    |                                |
|      | was estimated near 12 ns at    |          | AND terms. The structure is left |                                |
|      | the slow corner against about  |          | to the RTL.                      |                                |
|      | 11.6 ns usable.                |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+

2. Revised architecture cases
=============================

Three further cases failed on the revised architecture. Each is fixed in the
specification as it stands, and is listed in the table below.

+------+--------------------------------+----------+----------------------------------+--------------------------------+
| Case | Failing case                   | Severity | Fix                              | Covered by                     |
+======+================================+==========+==================================+================================+
| S1   | Layer windows waited for the   | serious  | Hits arrive in list order and    | Bench run test=latency: the    |
|      | end of the whole window, so a  |          | the last hit of each list        | first layer window of a window |
|      | window of two full layers took |          | carries list_end, so a layer     | of two full layers and of full |
|      | 39 cycles and a full window    |          | window is dispatched as soon as  | windows through all four       |
|      | 151 against the 36-cycle       |          | both of its lists have ended     | slots, each timed from its own |
|      | limit.                         |          | (sections 2.3 and 3.2).          | last hit (23 to 27 cycles).    |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| S2   | A ring reset during an         | serious  | The cut, control and ack         | Bench run test=ring_reset of   |
|      | exchange could load corrupted  |          | registers are reset              | R4, checking that the core     |
|      | cuts. The asynchronous reset   |          | synchronously through a two-flop | holds either the whole         |
|      | changed the cut registers      |          | synchronizer and the holding     | previous copy or the whole     |
|      | while the holding register     |          | register has no reset, so a      | default copy.                  |
|      | sampled them, and the cleared  |          | false answer repeats the last    |                                |
|      | ack looked like an answer to   |          | valid copy (section 8.2).        |                                |
|      | the core.                      |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| S3   | The marker word took an input  | serious  | The group is given by the        | Bench run test=workload with   |
|      | cycle. A full window took 129  |          | stream, so the upper sector bits | full lists (window_cycles 2.00 |
|      | cycles (128 hits and a         |          | carry list_end, window_end and   | against 2.0), and runs with    |
|      | marker), which gave 2.016      |          | the tag in pairs over the first  | windows of zero to three hits  |
|      | cycles per layer window        |          | four hits. A marker is sent only | whose tags come from markers.  |
|      | against the limit of 2.0.      |          | for windows of fewer than four   |                                |
|      |                                |          | hits (sections 2.2 and 2.3).     |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+

3. Floorplan after routing
==========================

The routed engine missed setup by 3.2 ns at its first start of 50%, so its
start was lowered to 36% and the top's quadrant grew from 1,716 um to
1,828 um. The changed floorplan was checked again with concrete cases, and
the cases that failed are listed in the table below.

+------+--------------------------------+----------+----------------------------------+--------------------------------+
| Case | Failing case                   | Severity | Fix                              | Covered by                     |
+======+================================+==========+==================================+================================+
| F1   | The engine starts at 36%       | serious  | At 50% the matrix routed only    | Runs pair_engine_route_5 to 7, |
|      | against the requirement's 50%  |          | with detours that cost 3.2 ns of | then pair_engine_attempt_c and |
|      | in partitions (core 379.96 x   |          | setup in the engine's first      | pair_engine_route_11.          |
|      | 1,153.28 um for 0.150 mm2 of   |          | shape. The square engine of      |                                |
|      | cells and taps).               |          | section 5 starts at 50%.         |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F2   | The outlines of both levels    | serious  | RTL freeze is declared again     | README, RTL freeze, and        |
|      | and 40 scan ports changed      |          | with the new outlines (section   | specification, section 12.4.   |
|      | after RTL freeze (die L from   |          | 12.4), which the late change     |                                |
|      | 8.834 to 10.025 mm2).          |          | must keep.                       |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F3   | The floorplan check expected   | serious  | The check expected the engines'  | CI steps floorplan_engine and  |
|      | every scan port on the south   |          | chains on the notch and the      | floorplan_top.                 |
|      | edge and a 50% engine, so CI   |          | engine at 36%. With the square   |                                |
|      | failed at both levels (40 and  |          | engine it expects every scan     |                                |
|      | 2 misses).                     |          | port on the south edge, the      |                                |
|      |                                |          | engine at 50% and the engines in |                                |
|      |                                |          | two facing pairs.                |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F4   | Both levels give the scan      | risk     | The engine's scan ports leave    | Budget check of run            |
|      | pass-through 50% of the period |          | the top 70% of the period from   | associator_route_10.           |
|      | outside their pins, so the 653 |          | the square engine's build on     |                                |
|      | um from the notch to the       |          | (case G1).                       |                                |
|      | engine leaves the top no time  |          |                                  |                                |
|      | (6.96 ns against 6.25 ns at ss |          |                                  |                                |
|      | on placement parasitics).      |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F5   | The engines' scan ports face   | minor    | Every scan port stands on the    | Integration notes, section 5;  |
|      | the serializer's quadrant, and |          | south edge from the square       | floorplan check of run         |
|      | a chip-level wire to           |          | engine's build on.               | associator_route_10.           |
|      | scan_in[15] must run 1,356 um  |          |                                  |                                |
|      | along it.                      |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F6   | Each run of ten scan ports     | minor    | Each run is ordered inputs       | Top floorplan of run           |
|      | alternated inputs and outputs  |          | first, as the engine's edge.     | associator_route_3.            |
|      | while the engine's pins are    |          |                                  |                                |
|      | five inputs then five outputs, |          |                                  |                                |
|      | so 10 wire pairs crossed per   |          |                                  |                                |
|      | engine.                        |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+

4. Late change cases
====================

The late change adds the signed time offset of section 4.9 to the engine.
It was checked again with concrete cases, and the cases that failed are
listed in the table below. Neither calls for a change of the RTL patch,
because both concern the checks that the patch is signed off against, and
both are mended in the late change's test patch.

+------+--------------------------------+----------+----------------------------------+--------------------------------+
| Case | Failing case                   | Severity | Fix                              | Covered by                     |
+======+================================+==========+==================================+================================+
| E1   | The bench's model ignores      | serious  | The late change gets a test      | The late change's test patch:  |
|      | time_offset, while the bench's |          | patch in eco/ beside its RTL     | test=ring on the patched       |
|      | own cut writes put random      |          | patch. The bench's pair test     | sources, in CI (bench_eco) and |
|      | values in bits [19:16]. On the |          | adds the offset of each cut      | in the ECO's sign-off runs.    |
|      | patched sources 5 of the 12    |          | version to the z time (section   |                                |
|      | bench runs of the late change  |          | 4.9), which makes the 12 runs    |                                |
|      | fail (test=ring_reset,         |          | pass on the patched sources.     |                                |
|      | both_resets, ghosts, ring and  |          | Directed layer windows put z     |                                |
|      | random). In ring reset 0,      |          | times 0, 1, 62 and 63 with       |                                |
|      | group 0, layer 3, the point of |          | offsets -8, -1, 0 and +7 at both |                                |
|      | phi strip 363 and z strip 11   |          | edges of a time window, with a   |                                |
|      | comes with quality 232 where   |          | different offset on each layer.  |                                |
|      | the model expects 244. With    |          |                                  |                                |
|      | bits [19:16] cleared in those  |          |                                  |                                |
|      | writes, all 12 runs pass.      |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| E2   | The reference model takes dt   | serious  | The model's pair test adds the   | The late change's test patch:  |
|      | as the difference of the two   |          | offset from bits [3:0] of the    | the model's pytest on the      |
|      | hit times and never reads the  |          | layer's spare byte to the z      | patched copy (90 tests).       |
|      | offset. At a time window of 4  |          | time. Its tests take the         |                                |
|      | and equal amplitudes, phi time |          | examples of section 4.9, and the |                                |
|      | 10, z time 3 and offset +3     |          | model cases get layer windows    |                                |
|      | give no candidate in the model |          | with nonzero offsets.            |                                |
|      | against quality 239 in section |          |                                  |                                |
|      | 4.9, and phi time 63, z time   |          |                                  |                                |
|      | 63 and offset +7 give quality  |          |                                  |                                |
|      | 255 against no candidate.      |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+

The pair test and quality at every z time and offset, a different offset
on each layer, cut changes during loading and between the two input
buffers, reset values, widths, latency and throughput, the engine's ports
and the ring's readback of the cut registers were worked and passed.

5. Engine at the 50% start
==========================

Three attempts took the engine to the global route at the requirements'
50% start beside a control in its first shape (runs
``pair_engine_attempt_control``, ``_a``, ``_b`` and ``_c``). The square
engine of attempt c overflowed on 410 edges against the control's 2,900
and became the engine's build, which closes case F1. Attempt b changed the
RTL and was reviewed against the requirements and the specification; its
cases are listed in the table below.

+------+--------------------------------+----------+----------------------------------+--------------------------------+
| Case | Failing case                   | Severity | Fix                              | Covered by                     |
+======+================================+==========+==================================+================================+
| B1   | With the matrix freed one      | serious  | Not landed. A registered flag,   | Run pair_engine_attempt_b. The |
|      | cycle after the last round, a  |          | set in a round that leaves at    | fix was neither built nor      |
|      | layer window that needs one    |          | most one row with candidates,    | timed, since attempt c met the |
|      | round for each point takes R + |          | frees the matrix in the last     | start.                         |
|      | 1 cycles in the matrix stage.  |          | round as before while the load   |                                |
|      | The back-to-back bench test    |          | enable still comes from          |                                |
|      | took 808 cycles for 128 layer  |          | registers. In a copy it restored |                                |
|      | windows against its limit of   |          | 768 cycles and passed all twelve |                                |
|      | 772, and full windows of equal |          | bench runs.                      |                                |
|      | hits took 7 cycles each at N = |          |                                  |                                |
|      | 6 where section 4.5 gives 6.   |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| B2   | At N = 8 full windows took 9   | serious  | As B1.                           | Run pair_engine_attempt_b.     |
|      | cycles each, so an engine no   |          |                                  |                                |
|      | longer takes a layer window    |          |                                  |                                |
|      | every 8 cycles, and the        |          |                                  |                                |
|      | supported range of N in        |          |                                  |                                |
|      | section 1 no longer holds.     |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| B3   | Behind a window of N rounds    | minor    | As B1. Section 6.2 counts the    | Run pair_engine_attempt_b.     |
|      | the next window's last point   |          | delay as contention.             |                                |
|      | comes one cycle later, k - 1   |          |                                  |                                |
|      | cycles for the k-th of a run.  |          |                                  |                                |
|      | Idle latency stays at 27       |          |                                  |                                |
|      | cycles.                        |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| B4   | The stage-control comment in   | minor    | As B1, which restores both.      | Run pair_engine_attempt_b.     |
|      | pair_engine.sv and the         |          |                                  |                                |
|      | resolver's priority of         |          |                                  |                                |
|      | matrix_load over round_fire no |          |                                  |                                |
|      | longer describe the patched    |          |                                  |                                |
|      | design.                        |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+

The square engine changed the top's floorplan to two facing pairs, with
every scan port on the south edge. That floorplan was checked again with
concrete cases on its placed database, and the cases that failed are
listed in the table below.

+------+--------------------------------+----------+----------------------------------+--------------------------------+
| Case | Failing case                   | Severity | Fix                              | Covered by                     |
+======+================================+==========+==================================+================================+
| G1   | The engine's SDC leaves the    | serious  | Both engine configurations give  | signoff/pair_engine.toml and   |
|      | top 70% of the period at its   |          | 70% at the scan ports.           | pair_engine_eco.toml.          |
|      | scan ports, while the engine's |          |                                  |                                |
|      | sign-off configurations still  |          |                                  |                                |
|      | gave 50%, so the budget check  |          |                                  |                                |
|      | would have found the scan      |          |                                  |                                |
|      | ports 2.5 ns off the data      |          |                                  |                                |
|      | ports before timing any        |          |                                  |                                |
|      | layout.                        |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| G2   | At the 12.5 ns func period the | risk     | Scan paths run only in shift     | Budget check in shift mode of  |
|      | top has 2.5 ns of wire from    |          | mode, at 50 ns, where the top    | run associator_route_11 (6.3   |
|      | its south-edge scan ports to   |          | has 10 ns. The budget check      | to 8.6 ns to spare). The       |
|      | the engines' scan pins. The    |          | judges the scan ports there, and | engine's scan pins stay where  |
|      | pins of the north-east engine  |          | the pins stay.                   | they are.                      |
|      | are 2,596 um away, and         |          |                                  |                                |
|      | scan_in[8] took 2.645 ns at    |          |                                  |                                |
|      | the global route.              |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| G3   | The interface and integration  | serious  | Both documents are written from  | Interface notes, sections 1    |
|      | notes still placed the         |          | the placed database: point pins  | and 2; integration notes,      |
|      | engines' scan ports on the     |          | at x = 1,720.17 to 1,919.81 um   | sections 5 and 7.              |
|      | notch and the point pins at    |          | on y = 1,716 um, every scan port |                                |
|      | the old coordinates (x =       |          | on the south edge, read runs of  |                                |
|      | 1,831.95 to 2,032.05 um on y = |          | 2.9 to 4.1 mm.                   |                                |
|      | 1,828 um), and gave read runs  |          |                                  |                                |
|      | of about 1.3 mm where they are |          |                                  |                                |
|      | 2.9 to 4.1 mm.                 |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| G4   | The top edges of u_bank0 and   | risk     | Widen the tolerance to 0.12 um   | Run associator_route_11 (route |
|      | u_bank1 stand 1.98 um off 0.8  |          | or the search, which gives y =   | and sign-off DRC).             |
|      | um above a multiple of 6.9 um, |          | 391.68 um, at the next           |                                |
|      | since no row within twelve of  |          | floorplan. The detailed route of |                                |
|      | the target met the 0.1 um      |          | run associator_route_11 reached  |                                |
|      | tolerance in the new outline.  |          | every pin of both banks.         |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| G5   | The longest read run grew from | risk     | The budget check on the          | Budget check of run            |
|      | 3,925 um to 4,055 um (u_bank6  |          | extracted top decides.           | associator_route_11 (0.071 ns  |
|      | to u_engine3), where route 9   |          |                                  | to spare at load_phi[6] of     |
|      | kept only 0.27 ns of its       |          |                                  | u_engine3).                    |
|      | budget at extraction.          |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| G6   | The met5 straps cross the      | minor    | Moving the north pair down two   | Sign-off drop check of run     |
|      | mirrored pair at other heights |          | rows aligns them. The drop check | associator_route_11.           |
|      | of the engine than the south   |          | of the sign-off judges the grid  |                                |
|      | pair (5.44 and 19.04 um        |          | as it is.                        |                                |
|      | against 13.6 and 27.2 um), and |          |                                  |                                |
|      | the north pair gets 420 VSS    |          |                                  |                                |
|      | vias against 441.              |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+

The outline and utilization at both levels, the channels inside each pair
(39.56 um), the halos and pin strips on each engine's pin face, the input
buffers on every engine pin, the point pins' order and the scan chains'
connectivity were checked and passed.
