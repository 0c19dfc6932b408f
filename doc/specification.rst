..
   ===========================================================================
   specification.rst  strip hit associator datasheet
   ===========================================================================

==========================================
Strip Hit Associator (associator)
==========================================

1. Design
=========

The associator pairs phi and z strip hits of one chamber layer into space
points for the level-1 muon trigger of a barrel muon readout concentrator.
Hits arrive on eight valid/ready streams on the 80 MHz core clock. Each
stream files its hits into its own 512x32 SRAM bank by window, sector and
layer. Four copies of the hardened partition ``pair_engine``
(``u_engine0`` to ``u_engine3``) read one layer window at a time, cross
every phi hit with every z hit of that layer window, test time and
amplitude against the layer's cuts, resolve ghosts so that each hit joins
at most one point, and emit the surviving points sorted by quality. A
merger combines the four point streams into one 48-bit valid/ready output.
A configuration ring on its own 20 MHz clock holds the per-layer cuts.

Engine ``g`` serves sector group ``g`` (sectors 4g to 4g+3). Stream ``k``
carries view ``k mod 2`` (0 is phi, 1 is z) of group ``k div 2`` and writes
bank ``k`` only.

The sizing parameter is ``HITS_PER_VIEW`` (N) in the package
``associator_pkg``. The design supports N from 6 to 8, and elaboration
fails for any other value. At N = 9 or 10, 16 pages of 4N words exceed the
512-word bank, the hit index no longer fits in 3 address bits, and a full
layer window needs more than the 8 cycles that the throughput target
allows. The engines are instantiated with no parameter override.

N is set to 6, the value in the supported range whose engine comes nearest
the first estimate of 16,000 cells. The flow's synthesis of the RTL frozen
at commit 4c2811b (delay-driven mapping, before scan and repair) counts the
engine at each value as given below.

=== ================ ===================
N   Engine cells     Engine cell area
=== ================ ===================
6   21,517           0.150 mm2
7   28,233           0.198 mm2
8   37,035           0.253 mm2
=== ================ ===================

The engine stays above the first estimate at every N. The crossing holds N
x N evaluators and 2N rows and columns of N(N-1)/2 ordering comparators, so
it grows with the square of N as expected, but from a larger base than the
estimate assumed.

The planned sizes are the counts of the same synthesis at N = 6, rounded.
They are given in the table below against the first estimates. The top's
count leaves out the eight banks and the four engines, and the total holds
the top and its four engines.

============== ================ ============== ================
Level          First estimate   Planned size   Synthesis count
============== ================ ============== ================
pair_engine    16,000           21,500         21,517
associator     12,000           29,000         28,925
Total          76,000           115,000        114,993
============== ================ ============== ================

The top's cells are divided among its units as given in the table below. A
combinational cell is counted with the unit whose registers it feeds, or,
where it feeds registers of two units, with the unit whose registers drive
it. The 51 clock gates are counted with their units but not as flip-flops.

===================== ============== ======== ========== =========================================
Unit                  Instances      Cells    Flip-flops Size set by
===================== ============== ======== ========== =========================================
Window builders       u_builder0-7   12,255   3,048      64 list counts of 4 bits per stream
                                                         (four slots of 16 lists) with their
                                                         next-count logic, the 32-bit input
                                                         register and four 8-bit slot tags
Dispatchers           u_dispatch0-3  12,048   536        Selection of both views' 64 list counts
                                                         and 16 ended flags by slot, the empty
                                                         flags of all slots, two searches over
                                                         16 lists and the count select of the
                                                         header
Point merger          u_merger       2,337    819        Four queues of four 46-bit points, the
                                                         head select of each queue and the
                                                         select into the 48-bit output register
Ring node             u_ring         1,436    460        Status copy of twelve 16-bit counters,
                                                         cut and control registers and their
                                                         holding register (89 bits each), the
                                                         read multiplexer and the 32-bit read
                                                         shift register
Crossing, core side   u_sync         295      286        Status holding register (192 bits) and
                                                         the core's cut copy (89 bits)
Bank read registers   u_bank0-7      540      256        32-bit read register of each bank with
                                                         its load enable
Reset synchronizers   u_core_reset,  5        4          Two stages each and the test-mode bypass
                      u_ring_reset
Tie cells and buffers none           9        0          Tie cells for 0 and 1, and a buffer on
                                                         each of scan_out[26:20], which stay tied
                                                         low until the top's chains are stitched
Total                                28,925   5,409
===================== ============== ======== ========== =========================================

The window builders and the dispatchers hold 84% of the top's cells. Each
builder keeps the list counts of all four slots in flip-flops, and the
dispatcher of its group selects them in logic in every cycle to find the
next layer window, so the slot state costs registers in the builder and
wide multiplexers in the dispatcher. The merger's queues and the
configuration copies are mostly registers of the widths above.

2. Hit streams
==============

2.1 Handshake
-------------

Each stream is a valid/ready interface on ``core_clk``. A word is accepted
in a cycle in which ``hit_valid[k]`` and ``hit_ready[k]`` are both high.
The sender must hold a word and its valid until it is accepted.
``hit_ready[k]`` is driven from a register, so the associator can accept a
word in every cycle. Stream ``k`` uses ``hit_data[32k+31:32k]``.

2.2 Hit word
------------

The hit word is given in the table below. A word with a nonzero amplitude
is a hit. A word with amplitude zero is a marker.

======== =========== ======================================================
Bits     Field       Meaning
======== =========== ======================================================
[9:0]    strip       Strip number
[15:10]  time        Hit time, unsigned, in units of the front end
[23:16]  amplitude   Amplitude, nonzero for a hit, zero for a marker
[25:24]  layer       Chamber layer, 0 to 3
[27:26]  sector      Local sector within the stream's group, 0 to 3
[29:28]  tag_pair    Two bits of the window's tag (first four hits only)
[30]     list_end    Last hit of its sector and layer list in this window
[31]     window_end  Last word of its window
======== =========== ======================================================

The group of a hit is given by the stream that carries it, so the upper
sector bits of the front-end format are not sent. They carry the framing
bits above instead. A full window of N-hit lists therefore needs exactly
16N words and no extra marker word, which the throughput target of
section 6 requires.

2.3 Window framing
------------------

A window is the set of hits of one bunch crossing on one stream. It is
identified by an 8-bit tag. The rules for the sender are listed below.

* Hits of a window are sent in ascending order of ``4*sector + layer``
  (the list index). Hits of one list may come in any order.
* ``list_end`` is set on the last hit of every nonempty list.
* The first four hits of a window carry the tag in ``tag_pair``: hit 0
  carries tag bits [1:0], hit 1 bits [3:2], hit 2 bits [5:4] and hit 3
  bits [7:6]. Later hits send zero there.
* A window with four hits or more ends with its last hit, which has
  ``window_end`` set.
* A window with fewer than four hits, empty windows included, ends with a
  marker word. A marker has amplitude zero, ``window_end`` set, and the tag
  in ``strip[7:0]``. Its other fields are zero.

Every window is sent, empty or not, so that each stream marks every bunch
crossing.

The associator takes the window's tag from its first four hits when the
window holds four hits or more, and from its marker otherwise. Tag pairs of
missing hits read as zero. A marker always ends the window, whatever its
``window_end`` bit says. A hit with ``window_end`` set ends the window after
it has been filed.

A stream cannot tell whether the first word after a core reset starts a
window. After a core reset it therefore discards every word up to and
including the first word that ends a window (a marker, or a hit with
``window_end`` set), and the next word starts a window. The discarded words
are neither filed nor counted, so a stream loses at most one window at each
core reset. A sender that starts at the beginning of a window can send one
marker first, which is discarded in place of the window.

2.4 Filing and drops
--------------------

Each stream owns four window slots in its bank, used in turn. A slot holds
16 lists of up to N hits, one for each sector and layer. The word address
is ``{slot[1:0], sector[1:0], layer[1:0], hit[2:0]}``, and the bank stores
the hit word unchanged. The hits of a list are stored in the order in which
they are filed, the first at hit index 0. Hit ``i`` of sections 3.2 and 4 is
the hit at index ``i``.

A hit is dropped, and counted in the stream's status (section 9.4), in
these cases:

* Overflow. The hit would be the (N+1)-th or later of its list.
* Order error. Its list index is lower than that of an earlier hit of the
  same window, or equal to that of a list that has already ended.

A hit that is both an order error and an overflow is counted once, as an
order error. A dropped hit still ends its list when ``list_end`` is set (not for an order
error) and still ends its window when ``window_end`` is set. Its tag pair is
still taken when it is one of the first four hits.

A list ends at its ``list_end`` hit, at the first hit of a higher list, or
at the end of the window. An empty list ends when a higher list begins.

2.5 Ready
---------

``hit_ready[k]`` is low while the core reset is active. After a core
reset, ``hit_ready`` rises at the third rising edge of ``core_clk`` after
``core_rst_n`` rises (two synchronizer stages, then the ready register), so
the first word can be accepted at the fourth. With ``test_mode`` high,
``hit_ready`` rises at the first rising edge of ``core_clk`` after
``core_rst_n`` rises. The words up to the first window end are then
discarded, as given in section 2.3.

Outside reset, ``hit_ready[k]`` stays high for one cycle after the word that
ends a window is accepted. It then falls if the stream's next slot still
holds an earlier window, and a word accepted in that cycle waits in the
input register until the slot is freed. ``hit_ready[k]`` rises again in the
cycle after that slot is freed.

3. Window pairing and dispatch
==============================

3.1 Pairing by tag
------------------

For each group a dispatcher pairs the oldest phi window with the oldest z
window that have not been dispatched or discarded. The pairing is decided
once both tags are known, which may be before either window has ended.

* Equal tags. The two windows are paired, and their layer windows are
  dispatched as their lists end.
* Different tags. Once the older of the two windows has ended, it is
  discarded, its slot is freed, and the group's mismatch counter is
  incremented. Tag ``a`` is older than tag ``b`` when ``(b - a) mod 256`` is
  from 1 to 127. At exactly 128 the phi window counts as the older one.

This realigns the two streams after a lost window end. After a core reset
each stream has discarded the rest of the window that the reset cut
(section 2.3), so both restart at whole windows, and pairing by tag
discards the older ones until the tags agree.

3.2 Layer window dispatch
-------------------------

The layer window ``(sector, layer)`` of a paired window holds the phi and z
lists of that index. The dispatcher takes the list indices 0 to 15 in
ascending order. It skips an index whose phi or z list is empty, and
dispatches an index once both of its lists have ended. When all 16 indices
have been taken and both windows have ended, both slots are freed.

Dispatch also waits for the first cut copy after a core reset (section 8)
and for the dispatch enable of the control register. Pairing and discards
go on while dispatch waits, but no slot of a paired window is freed, even
one with no layer window to dispatch.

A dispatched layer window is read from both banks in parallel. Read cycle
``i`` reads word ``i`` of the phi list and word ``i`` of the z list, for
``i`` from 0 to max(phi count, z count) - 1, on consecutive cycles. The
read data is registered beside the macro at the rising edge after the read
and then crosses to the engine in one cycle. Consecutive layer windows of
one group are read back to back with no idle cycle.

3.3 Bank ports
--------------

Port 0 of each bank only writes (every word is written whole) and port 1
only reads. A slot is read only after both of its windows were paired and
the list has ended, and is written again only after it was freed, so the
two ports never access the same address in one cycle. An assertion in the
bank wrapper checks this in every cycle.

4. Pair engine
==============

4.1 Pair test and quality
-------------------------

For phi hit ``i`` and z hit ``j`` of a layer window (both within their
list's count), with the cuts of the layer taken when the layer window
starts loading:

* dt = \|time_phi - (time_z + offset)\|, from 0 to 71, where offset is
  the layer's time offset of section 4.9.
* da = \|amplitude_phi - amplitude_z\|, from 0 to 255.
* The pair is a candidate when dt <= cut time window and
  da <= cut amplitude window.
* quality = 255 - min(255, 4*dt + floor(da / 2)).

The time offset belongs to the ECO release of the design. The frozen release
leaves the spare byte of the cut registers unread, so its offset is 0 and dt
runs from 0 to 63. Both the time test and the quality use the adjusted dt,
compared exactly as integers. A pair with dt of 64 or more is never a
candidate, because the time window is at most 63.

4.2 Ghost resolution
--------------------

Resolution runs in rounds on the candidate matrix.

1. For each row ``i`` with a remaining candidate, its best column is the
   candidate of highest quality, the lower z index on a tie.
2. For each column ``j``, its best row is the candidate of highest quality,
   the lower phi index on a tie.
3. Each pair that is the best of its row and of its column is accepted.
   Its row and its column are removed.
4. Rounds repeat until no candidate is left.

The candidate that is highest in quality, then lowest in phi index, then
lowest in z index, is always accepted, so every round accepts at least one
point and at most min(phi count, z count) rounds are needed. Each hit joins
at most one point.

4.3 Point order
---------------

The accepted points of a layer window are emitted in descending quality,
then ascending phi index, then ascending z index. Points of one engine
leave in the order of their layer windows.

4.4 Space point
---------------

The engine emits the 46-bit word below on ``point_data``. The top inserts
the group, which makes the 48-bit output word of section 5.

======== ============ ====================================================
Bits     Field        Meaning
======== ============ ====================================================
[9:0]    phi_strip    Strip of the phi hit
[19:10]  z_strip      Strip of the z hit
[25:20]  time         Time of the phi hit
[33:26]  quality      Quality of section 4.1
[35:34]  layer        Layer
[37:36]  sector       Local sector
[45:38]  tag          Window tag
======== ============ ====================================================

The strip and time fields are the hits' own values. The point carries no z
time, and the time offset of section 4.9 changes no field of the point
other than through the quality.

4.5 Engine stages
-----------------

The engine's stages follow the content. The load takes max(phi count, z
count) cycles, evaluation one cycle, resolution one cycle per round with
each round's points inserted into a sorted list, and emission one cycle per
point. Each stage takes at most N cycles and stages are separated by one
buffer each, so the engine accepts a full layer window every N cycles when
its output is not blocked. It has two layer-window input buffers.

4.6 Load port
-------------

The dispatcher sends a layer window as max(phi count, z count) words on
consecutive cycles. ``load_valid`` is high for each word. ``load_first``
marks the first, which also carries the header (``load_tag``,
``load_sector``, ``load_layer``, ``load_phi_count``, ``load_z_count``).
Word ``i`` of a view is meaningful only when ``i`` is below that view's
count. Counts are from 1 to N.

The engine returns one pulse of ``load_credit`` each time it frees a layer
window input buffer. The dispatcher starts a layer window only while it
holds a credit, and holds ``ENGINE_CREDITS`` (2) after a core reset.

The engine checks that the layer and sector fields of every meaningful word
equal the header. A mismatch raises ``page_error`` for one cycle, and the
top counts it in the group's status. The word is still used.

4.7 Point port
--------------

``point_valid`` carries one point per cycle. The engine sends a point only
while it holds a credit, starts with ``MERGE_DEPTH`` (4) credits after a
core reset, and gets one pulse of ``point_credit`` back for each point that
the merger takes out of its queue. It sustains one point per cycle while
the merger drains it every cycle.

``point_data`` changes only at a clock edge at which a point is sent, so it
holds the last point sent while ``point_valid`` is low. Its register has no
reset: a core reset leaves the last point in place, also one whose
``point_valid`` the reset lowers, and ``point_data`` is undefined from
power-up until the first point is sent.

4.8 Cuts
--------

The cut ports carry all four layers' cut registers from the core copy
(section 8). The engine registers them and takes the layer's values when a
layer window's first word arrives, so a change takes effect between layer
windows. The values taken are those on the cut ports in the cycle in which
the first word is on the load port, and they hold for the whole layer
window. The frozen release reads nothing of ``cut_spare``. The ECO release
reads the time offset of layer ``l`` from ``cut_spare[8l+3:8l]`` together
with the other cuts (section 4.9).

4.9 Time offset
---------------

The ECO release of the design adds a signed time offset for each layer,
which is added to the z time before the time test to cover differences in
cable delay between the two views. The frozen release leaves the spare byte
of the cut registers unread and behaves as if every offset were 0.

The offset of layer ``l`` is bits [19:16] of ``cut_layer l`` (section 9.3),
which reach the engine on ``cut_spare[8l+3:8l]``. It is in two's
complement, from -8 to +7 units of hit time, and its reset value is 0.
Bits [23:20] stay spare and are not read.

The engine adds the layer's offset to the z time of every z hit of the
layer window in the registered z-time stage of its load port, with no wrap.
The adjusted z time runs from -8 (z time 0, offset -8) to 70 (z time 63,
offset +7). Its 79 values need 7 bits, and it is held as the sum modulo
128 with the codes given in the table below. Codes 71 to 119 never occur.
With a zero offset the code is the hit's z time.

============== ==============
Adjusted z     Code
============== ==============
0 to 70        0 to 70
-8 to -1       120 to 127
============== ==============

Examples of the time test of section 4.1 with a time window of 4 are given
in the table below.

======== ====== ====== ========== ==== ==========
phi time z time Offset Adjusted z dt   Candidate
======== ====== ====== ========== ==== ==========
10       3      +3     6          4    yes
10       2      +3     5          5    no
3        0      -1     -1         4    yes
0        0      -8     -8         8    no
63       63     +7     70         7    no
======== ====== ====== ========== ==== ==========

The offset travels with the layer's time window and amplitude window in
the same cut register, the same holding register of the exchange and the
same core cut copy (section 8.1), so an offset and a time window carried by
the same exchange take effect together. The engine takes the offset with
the other cuts of section 4.8 and applies it to every z hit of the layer
window. A changed offset therefore applies from the first layer window of
its layer whose first word is on the engine's load port after the exchange
that carries it has loaded the core's cut copy, and never from within a
layer window.

The offsets reset to 0 with the other cut fields, in the ring registers on
``ring_rst_n`` and in the core's cut copy on ``core_rst_n``. The adder adds
no cycle to any stage. With every offset at 0 the ECO release behaves
exactly as the frozen release, cycle for cycle.

5. Point output
===============

``point_valid``, ``point_ready`` and ``point_data[47:0]`` form a
valid/ready interface on ``core_clk``, driven from registers. The word is
the engine's point with the group inserted.

======== ============ ====================================================
Bits     Field        Meaning
======== ============ ====================================================
[9:0]    phi_strip    Strip of the phi hit
[19:10]  z_strip      Strip of the z hit
[25:20]  time         Time of the phi hit
[33:26]  quality      Quality
[35:34]  layer        Layer
[37:36]  sector       Local sector
[39:38]  group        Sector group (engine)
[47:40]  tag          Window tag
======== ============ ====================================================

The merger takes points from the four engine queues in round-robin order,
one per cycle, starting after the engine served last. Points of one engine
keep their order. The order between engines is otherwise free.
``point_valid`` is low while the core reset is active.

6. Throughput and latency
=========================

6.1 Throughput
--------------

With full lists of N hits, one group's streams deliver a layer window every
N cycles, since a window of 16 layer windows is exactly 16N words, and each
engine accepts one every N cycles. At N = 6 the streams and engines could
take a layer window every 1.5 cycles. The output carries one point per
cycle, so with layer windows of two points on average the output sets the
rate at one layer window every 2 cycles. The bench reports the measured
figure as ``FIGURE window_cycles``, the cycles per layer window over the
steady part of the sustained workload. The limit is 2.0. It is measured
with exactly two points in every layer window. With one to three points,
two on average, the output is busy in at least 98% of the cycles.

6.2 Latency
-----------

Latency is counted from the cycle in which the last hit of a layer window
is accepted (the later of its two streams) to the cycle in which its last
point is accepted at the output. Waiting behind an earlier layer window on
the same engine, or behind other engines' points at the merger, is
contention and is not counted. The limit is 36 cycles. The budget for a
full 6 x 6 layer window with six points is given in the table below. The
loading, resolution and emission steps each grow by one cycle for each step
of N, so the same layer window at N = 8 takes 33 cycles.

=============================================== ==========
Step                                            Cycles
=============================================== ==========
Last hit filed, list end recorded               1
Dispatcher pick, first read address at macro    1
SRAM read and register beside the macro         1
Crossing into the engine                        1
First word into the evaluator                   1
Remaining five words loaded                     5
Pair evaluation                                 1
Row and column orderings                        1
Ghost resolution with the sort overlapped       6
Emission of six points                          6
Merger queue and output register                2
Output handshake                                1
Total                                           27
=============================================== ==========

The bench reports the worst measured case of that layer window, with its
engine and the output idle, as ``FIGURE idle_latency_cycles``. Its run
``test=latency`` measured 27 cycles, as budgeted. It also
reports ``FIGURE track_latency_cycles``, the latency of a whole window
holding one hit per view in each layer of one sector.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed in the table below.

=========== ========= ====================================================
Clock       Period    Use
=========== ========= ====================================================
core_clk    12.5 ns   Streams, banks, dispatch, engines, merger
ring_clk    50 ns     Configuration ring node and cut registers
=========== ========= ====================================================

The two clocks are asynchronous. In shift mode both run at 50 ns.

7.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer of its own
domain. The clocks must run during reset.

================ ================ ========================================
Reset            Minimum          What it clears
================ ================ ========================================
core_rst_n       4 core cycles    Windows, slots, dispatch, engines,
                 and 2 ring       merger, status counters, the core's cut
                 cycles (8 core   copy and the core side of the exchange
                 cycles at the
                 rated clocks)
ring_rst_n       4 ring cycles    Ring node, cut and control registers,
                                  framing counter, ring side of the
                                  exchange
================ ================ ========================================

Each minimum covers the two synchronizer stages of its own domain. The ring
reset needs one more cycle for the synchronous reset of the ring registers
(section 8.2). The core reset withdraws ``req``, but the ring domain can
still act on that request for up to two ring edges after ``req`` fell. The
core reset must therefore also last two ring cycles, so that the core
reloads its status holding register only after the ring domain has stopped
sampling it.

At power-up both resets must be asserted, the ring reset no later than the
release of the core reset. No exchange completes while ``ring_rst_n`` is
asserted, so the first cut copy after a power-up holds the defaults.

While ``core_rst_n`` is active, ``hit_ready`` and ``point_valid`` are low
and ring reads return the last status copy. The ring registers keep their
values. After the reset, each stream discards the rest of the window that
the reset cut (section 2.3), and dispatch waits for the first completed
exchange, which brings the cuts into the core.

While ``ring_rst_n`` is active, the ring node forwards no frame
(``ring_out_frame`` and ``ring_out_data`` are low) and its registers return
to their defaults. The core keeps its cut copy and goes on working until
the first exchange after the ring reset brings the defaults. The node takes
its first byte at the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises. Bytes that arrive before it are lost, not forwarded.

7.3 Modes
---------

There are two timing modes. In ``func``, ``scan_en`` and ``test_mode`` are
low. In ``shift``, both are high and both clocks run at 50 ns. Capture runs
at the shift rate with ``scan_en`` low. ``test_mode`` bypasses the reset
synchronizers, so that the reset ports act directly, and ``scan_en`` turns
on every clock gate and selects the scan path of every flip-flop.

8. Configuration crossing
=========================

8.1 Exchange
------------

The core copies the ring domain's cut and control registers through a
four-phase request and acknowledge exchange. Status travels the other way in
the same exchange.

1. The core loads its status holding register and raises ``req``.
2. The ring domain sees ``req`` high and ``ack`` low. In one ring cycle it
   loads the cut holding register from the cut and control registers,
   copies the core's status holding register into its status copy, and
   raises ``ack``.
3. The core sees ``ack`` high, copies the cut holding register into its cut
   copy, marks the copy valid and lowers ``req``.
4. The ring domain sees ``req`` low and lowers ``ack``.
5. The core sees ``ack`` low and starts again at step 1.

``req`` and ``ack`` each pass a two-flop synchronizer. The holding
registers are qualified crossings: each is loaded only in step 1 or 2 and
read only after the other side has seen the matching edge. After a core
reset the core waits for ``ack`` low before step 1. With the two
synchronizer stages in each direction, one exchange takes four to six ring
cycles and six to eight core cycles (under 0.4 us), so a register write
reaches the core within two exchanges.

8.2 Reset inside an exchange
----------------------------

The cut and control registers of the ring domain are reset synchronously,
by ``ring_rst_n`` through a two-flop synchronizer with no asynchronous
clear. The cut holding register has no reset. A ring reset therefore takes
effect at a ring clock edge, so the holding register takes either a whole
old copy or nothing, never a mix of old values and defaults.

The synchronizer keeps its old value for two ring edges after ``ring_rst_n``
falls, and at power-up that value is arbitrary. The exchange load is
therefore also gated by the ring reset as released by ``u_ring_reset``,
which is asserted asynchronously, and that reset also clears ``ack`` at
once. From the first instant of a ring reset no exchange loads the holding
register or raises ``ack``. A reset that falls within the setup and hold
window of a loading edge can leave the holding register partly loaded, but
``ack`` is then held low, so the core never copies that register and the
next exchange loads it whole. A ring reset can only lower ``ack``. The core
copies when ``ack`` rises, so the reset never causes a copy, and the next
exchange after the reset brings the defaults.

A core reset withdraws ``req`` while the ring's synchronizer may still carry
it. The ring domain can then load its status copy from the core's status
holding register for up to two ring edges after ``req`` fell. The core
reloads that register four core edges after its reset is released at the
earliest, and the minimum core reset of two ring cycles (section 7.2) keeps
the reload clear of those edges.

9. Configuration ring
=====================

9.1 Frames
----------

The ring is byte-wide on ``ring_clk``. ``ring_in_frame`` is high for each
byte of a frame. A frame is five bytes: a command byte, then four data
bytes, most significant first. Bytes outside a frame pass unchanged.

==================== ====================================================
Command byte bits    Meaning
==================== ====================================================
[7:6]                01 read, 10 write, 00 and 11 no operation
[5:0]                Register address
==================== ====================================================

Every byte passes the node with a delay of two ring cycles, frame bit
included. A read of one of the node's addresses replaces the four data
bytes with the register's value. A write to one of them updates the
register when the run ends after exactly five bytes, so frames must be
separated by at least one cycle with ``ring_in_frame`` low. Frames for other
addresses pass unchanged. A run of frame bytes shorter or longer than five is a framing
error. It is counted once and changes no register. Its bytes pass
unchanged, except that a read command replaces the second to fifth bytes of
its run as they pass, because the node can't know the run's length in
time.

9.2 Register map
----------------

The node's registers are listed in the table below. Writes to read-only
registers are ignored.

========== ================== ====== ====================================
Address    Register           Access Reset value
========== ================== ====== ====================================
0x00-0x03  cut_layer0 to 3    RW     0x0000_2004
0x04       control            RW     0x0000_0001
0x10-0x17  stream_status0-7   RO     0
0x18-0x1B  group_status0-3    RO     0
0x1C       ring_status        RO     0
========== ================== ====== ====================================

9.3 Cut and control registers
-----------------------------

The fields of each cut register are given below. Other bits read as zero.

========== ============== ================================================
Bits       Field          Meaning
========== ============== ================================================
[5:0]      time_window    Largest accepted time difference (reset 4)
[15:8]     amp_window     Largest accepted amplitude difference (reset 32)
[19:16]    time_offset    Signed z-time offset, -8 to +7, ECO release only
                          (reset 0)
[23:20]    spare          Reserved, carried to the engines and not read
========== ============== ================================================

The frozen release reads none of bits [23:16] and carries them to the
engines as a spare byte. The ECO release reads ``time_offset`` as given in
section 4.9.

The control register has one field, ``dispatch_enable`` in bit 0 (reset
1). While it is 0, no layer window is dispatched, and the streams stop
once all four slots of a stream are full and the first word of a fifth
window has been taken.

The engines receive ``cut_time[6l+5:6l]``, ``cut_amplitude[8l+7:8l]`` and
``cut_spare[8l+7:8l]`` for layer ``l``, with ``time_offset`` in
``cut_spare[8l+3:8l]``.

9.4 Status registers
--------------------

Stream and group counters saturate at 255 and are cleared only by the core
reset. A ring read returns the last copy taken in an exchange. After a ring
reset the copies read zero until the first exchange. The framing counter
belongs to the ring domain and is cleared by the ring reset.

================ ========== ==============================================
Register         Bits       Count
================ ========== ==============================================
stream_status k  [7:0]      Hits of stream k dropped for overflow
stream_status k  [15:8]     Hits of stream k dropped for order errors
group_status g   [7:0]      Windows of group g discarded by tag mismatch
group_status g   [15:8]     Page-check errors of engine g
ring_status      [7:0]      Framing errors (ring domain, ring reset)
================ ========== ==============================================

10. Test
========

Scan is full. Every flip-flop is a scan flip-flop and every clock gate takes
``scan_en`` as its test enable. Chains never cross clock domains, are at
most 1,000 flip-flops long, and never end on a synchronizer's first stage.
Each engine has five chains on ``scan_in[4:0]`` and ``scan_out[4:0]``. The
top brings engine ``g``'s chain ``c`` to ``scan_in[5g+c]`` and
``scan_out[5g+c]``, and its own core chains to bits 20 to 25 and its ring
chain to bit 26.

11. Partition budgets
=====================

Every input of ``pair_engine`` lands on an engine register and every
output leaves one. The longest path across the top is the read crossing: a
bank's read register stands beside its ``dout1`` pins in the west leg, and
its 32 bits and the layer-window header run 2.9 to 4.1 mm through the
bend to the engine's pin edge in one cycle. The engine's own side of a
port is short, a port buffer and a wire from the pin edge to a register,
so the top gets 60% of the period at every data port. The top's scan
ports get 50% of the period from the chip, and the engine's chains pass
straight through to them, so the engine leaves the top 70% at its scan
ports. The budgets are
given in the table below, as delays outside the engine counted from the
mean clock arrival at its registers.

================================ ========= ========= =====================
Ports                            Input     Output    Mode
================================ ========= ========= =====================
load_*, cut_*, point_credit      7.5 ns              func (60% of 12.5)
core_rst_n                       7.5 ns              func
load_credit, point_*, page_error           7.5 ns    func
scan_en, scan_in                 35 ns               shift (70% of 50)
scan_out                                   35 ns     shift
================================ ========= ========= =====================

The engine keeps 12.5 - 7.5 - 0.3 = 4.7 ns for its side of each port. The
minimum delays are zero on both sides. The scan budgets apply at 8.75 ns
in the flow's func timing as well. The four engines stand as two facing
pairs, the north pair mirrored, so the four contexts differ only in the
length of the wires at the top, and the same budget holds in each.

12. Floorplan
=============

12.1 Outline
------------

The top is an L, a square of two quadrants a side with its northeast
quadrant removed for the link serializer. The outline is sized for 44%
utilization of the L by cells, taps, banks and engine outlines. With ``A``
the synthesis area of the top's cells, the eight banks and the four engine
outlines, and taps taking a share ``t = 0.46 / 28`` of the rows, the L and
the quadrant ``Q`` are

   L = A (1 - t) / (0.44 - t),  Q = sqrt(L / 3),

with ``Q`` rounded up to 4 um. The engine is a square of 1,220 sites
(561.2 um) of core plus 4.6 um margins, 570.40 um wide, and its height
follows from its synthesis area at 50% utilization. In its first shape,
380 um wide so that four engines fit side by side in the east leg, its
pair matrix routed at 50% only with detours of up to three times the
nets' bounding boxes, which cost 3.2 ns of setup at ss (run
``pair_engine_route_5``). The square shape gives the matrix's vertical
traffic 1.5 times the width (run ``pair_engine_attempt_c``).

12.2 Placement
--------------

The west leg holds the banks in four group rows, group 0 in the south. In
each row the phi bank stands in R0 on the west and the z bank mirrored
(MY) on the east. Both write data buses then face south towards the group's
window builders, all read-port controls face the gap between the banks,
where the dispatcher's address registers sit, and both read data buses face
north towards the read registers. The 32 read registers of each bank are
fixed within 17 um of its ``dout1`` pins, because the read data arrives
after the falling edge and leaves the register only half a cycle. Banks
stand at least 60 um apart, with 10 um halos, and their top edges sit about
0.8 um above a multiple of 6.9 um, where the router reaches every pin on
the top face.

The four engines stand as two pairs against the east edge of the east leg,
with 40 um channels inside each pair. The south pair is in R0 with its
pins on its north face, and the north pair is mirrored (MX) under the
notch with its pins on its south face, so that all four pin fields face
the band between the pairs. The band carries the merger, the load buses
from the bend and the cut fan-out. The part of the leg west of the pairs
carries the point buses to the notch and the scan chains to the south
edge. Groups are assigned to engine positions so that the longest read
run, from a bank's read registers to its engine's pins, is the shortest. A
strip of 40 um beyond each engine's 10 um halo on its pin face is kept
free of global placement for the antenna diodes of the nets into the
engine's pins and for the pins' buffers, and each of those diodes keeps a
free site beside it (runs ``associator_route_4`` and
``associator_route_5``).

Each data input of a bank and an engine has a buffer of its own
(``sky130_fd_sc_hd__buf_6``) 12 um outside the macro, through the nearest
edge that faces the core. The macros' inputs have 0.06 um2 (bank) and
0.126 um2 (engine) of gate area, and long nets into them drew up to 62
antenna diodes each; the buffer's 0.495 um2 lets a diode or two protect
such a net (run ``associator_route_6``). The banks stand 40 um off both
edges of the west leg, so that the port-0 pins that face an edge have
their buffers beside them (run ``associator_route_8``).

12.3 Pins
---------

The pin sides are given in the table below.

==================== ============== =========================================
Edge                 Layer          Pins
==================== ============== =========================================
West                 met3           hit_data, hit_valid, hit_ready of each
                                    stream, beside its bank row
Notch, horizontal    met2           point_data[0] to [47], point_valid,
                                    point_ready, from the inner corner east
Notch, vertical      met3           core_clk, core_rst_n, ring_clk,
                                    ring_rst_n, ring_in_*, ring_out_*, from
                                    the inner corner north
South                met2           scan_en, test_mode, scan_in and
                                    scan_out of every chain, the engines'
                                    among them, west of the engine pairs
==================== ============== =========================================

Each of the engine's data inputs has a protection diode
(``sky130_fd_sc_hd__diode_2``) beside its pin inside the engine, and the
engine's abstract gives every input pin the gate area and the diffusion
area that its net reaches inside. The top's load buses pass the pin fields
of all four engines; without diffusion on those pins the top's antenna
repair placed its own diodes at the engines' edges, 1,093 of them in
150 x 100 um above the westmost engine, where the detailed route could not
finish (run ``associator_route_3``). The clock input has no diode.

12.4 Outlines at RTL freeze
---------------------------

The outlines follow from the synthesis areas by the rules of section 12.1
and are fixed with the RTL. They were declared first with the engine at
50% in its first shape, then again with the engine at 36% when its routed
matrix missed setup at 50%, and a third time with the square engine at
50% (``pair_engine_route_11``). The engine's synthesis area is 0.150 mm2,
so its core of 1,220 sites holds it at 48.3% and reaches 50% with its
taps. The top's synthesis area, with the eight banks and the four engine
outlines, is 3.792 mm2, which gives a quadrant of 1,716 um and 44.6% of
the L core. The outlines and the utilization that each level reached are
given in the table below.

============== ========================= ============================ ========== ==========
Level          Die                       Core                         Start      Routed
============== ========================= ============================ ========== ==========
pair_engine    570.40 x 565.76 um        561.20 x 554.88 um           50%        65.3%
               (0.323 mm2)               at (4.60, 5.44) um,
                                         0.311 mm2
associator     L of 3,432 um a side,     the L inset by 10.12 um      44.6%      46.7%
               quadrant 1,716 um         west and east, 10.88 um
               (8.834 mm2)               south and north, 8.682 mm2
============== ========================= ============================ ========== ==========

The routed figures are those of ``flow/check_floorplan.py`` on each
level's final database (cells, taps and macro outlines over the core, the
L at the top, fillers left out), from runs ``pair_engine_route_11`` and
``associator_route_10``. The engine gained 15.3 points from scan, repair
and the clock tree, over the 8 points that the project's utilization
check allows for them; the tree and its buffer copies take about
20,000 um2 at either start.

13. Power grid
==============

The top's grid has met1 rails, met4 straps in the standard-cell areas and
met5 straps over the whole L, which are its supply pins and feed points.
The banks' met4 rings are reached from met5. Each engine has met1 rails and
met4 straps, which are its supply pins, and the top's met5 straps cross
them. The mirrored north pair meets the straps at other heights of the
engine than the south pair (5.44 and 19.04 um against 13.6 and 27.2 um). The top routes on met1 to
met5 and the engine on met1 to met4. The static drop limit of 3% per rail
is shared as 2% at the top and 1% in the engine, since their drops add,
with 6 mW for each bank.

14. Clock tree
==============

``core_clk`` enters at the inner corner of the L, near its centroid. Its
tree has one branch into the west leg (window builders, dispatchers, read
registers and the 16 bank clock pins) and one into the band between the
engine pairs (engine clock pins and the band's registers). The engine's clock pin is reached
earlier by the engine's own insertion delay, so that engine and top
registers see the same arrival. The SRAM's view gives no insertion delay,
so its two clock pins are joined to the register leaves nearest to them
once the tree is built, and are clocked with the registers. ``ring_clk``
has a small tree of its own near the notch.

Inside the engine the tree's leaves are clusters of at most 12 sinks
within 40 um, with the levels balanced across the matrix's row and column
clock gates. The top's buffers for far sink groups are not used there:
they put a row register one buffer behind the evaluation register that
feeds it, and hold missed (run ``pair_engine_route_8``).

At both levels the tree stage then moves each leaf buffer to the middle of
its registers and each root buffer beside its port, splits a leaf whose
registers span over 120 um among copies of its buffer, so that no
register gains a level, and gives a register hung on a trunk net a buffer
of its own. Each group of registers, those behind one clock gate and
those behind none, that arrives more than a tolerance before the mean of
its clock gets a chain of ``clkbuf_4`` ahead of its gate or of the
deepest buffer that the group shares. In the engine the gaps on the
placement estimate are scaled by 1.9 to the extraction's and the
tolerance is 0.12 ns, which brought its port registers from 0.45 ns to
0.19 ns of the mean at ss and its clock pins to 122 ps at tt (runs
``pair_engine_route_9`` and ``pair_engine_route_10``). The engine's tree
is also built for clock wires of twice the neighbourless capacitance.

The clock runs on met4 and met5 across the 3.4 mm die. Each engine's clock
pin is driven by a buffer of its own just outside the engine, so that the
four pins arrive within 0.22 ns with a sharp edge. Any group of sinks more
than 200 um from its driver, such as a bank's clock pin joined to a leaf
535 um away, gets a buffer of its own. At the global route of run
``associator_route_3`` that brought the clock pins over the 150 ps slew
limit at tt from 66 to 10.
