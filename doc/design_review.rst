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
| F1   | The engine starts at 36%       | serious  | None within the requirement. At  | Runs pair_engine_route_5 to 7. |
|      | against the requirement's 50%  |          | 50% the matrix routes only with  | The start is an open deviation |
|      | in partitions (core 379.96 x   |          | detours that cost 3.2 ns of      | in the README until the        |
|      | 1,153.28 um for 0.150 mm2 of   |          | setup. The 36% start and its     | requirement is agreed anew.    |
|      | cells and taps).               |          | reason are in section 12.1.      |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F2   | The outlines of both levels    | serious  | RTL freeze is declared again     | README, RTL freeze, and        |
|      | and 40 scan ports changed      |          | with the new outlines (section   | specification, section 12.4.   |
|      | after RTL freeze (die L from   |          | 12.4), which the late change     |                                |
|      | 8.834 to 10.025 mm2).          |          | must keep.                       |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F3   | The floorplan check expected   | serious  | The check expects the engines'   | CI steps floorplan_engine and  |
|      | every scan port on the south   |          | chains on the notch and the      | floorplan_top.                 |
|      | edge and a 50% engine, so CI   |          | engine at 36%.                   |                                |
|      | failed at both levels (40 and  |          |                                  |                                |
|      | 2 misses).                     |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F4   | Both levels give the scan      | risk     | None yet. The engine uses about  | Flat timing in make signoff.   |
|      | pass-through 50% of the period |          | 1 ns of its 5.95 ns, so flat     |                                |
|      | outside their pins, so the     |          | timing closes with over 2 ns.    |                                |
|      | 653 um from the notch to the   |          | The engine's scan ports should   |                                |
|      | engine leaves the top no time  |          | get 60% outside at its next      |                                |
|      | (6.96 ns against 6.25 ns at    |          | constraint change.               |                                |
|      | ss on placement parasitics).   |          |                                  |                                |
+------+--------------------------------+----------+----------------------------------+--------------------------------+
| F5   | The engines' scan ports face   | minor    | The integration notes give the   | Integration notes, section 5.  |
|      | the serializer's quadrant, and |          | port runs and the channel that   |                                |
|      | a chip-level wire to           |          | the serializer must leave.       |                                |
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
