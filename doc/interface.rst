..
   ===========================================================================
   interface.rst  ports, registers and timing of the associator
   ===========================================================================

==============================================
Strip Hit Associator Interface (associator)
==============================================

1. Design
=========

The associator takes strip hits on eight 32-bit valid/ready streams, pairs
the phi and z hits of every layer window in four ``pair_engine``
partitions, and sends the space points on one 48-bit valid/ready output.
The streams and the output run on ``core_clk`` at 80 MHz. The cuts and the
status counters are reached through a byte-wide configuration ring node on
``ring_clk`` at 20 MHz. Pairing and dispatch are defined in the Strip Hit
Associator specification, section 3, and the pair test, ghost resolution
and point order in section 4 of the same document.

The block has an L-shaped outline. The hit streams enter on the west edge.
The point output, the ring, both clocks and both resets are placed on the
two edges of the notch, and every scan and test port on the south edge.

2. Top-level ports
==================

2.1 Port list
-------------

The ports of ``associator`` are listed in the table below.

================ ===== ========= ==================== ====== ===============================
Port             Width Direction Clock                Edge   Function
================ ===== ========= ==================== ====== ===============================
hit_valid        8     in        core_clk             west   Word valid, one per stream
hit_ready        8     out       core_clk             west   Word accepted, one per stream
hit_data         256   in        core_clk             west   Hit words, stream k at [32k+31:32k]
point_valid      1     out       core_clk             notch  Point valid
point_ready      1     in        core_clk             notch  Point accepted
point_data       48    out       core_clk             notch  Point word
ring_in_frame    1     in        ring_clk             notch  Frame bit of the incoming byte
ring_in_data     8     in        ring_clk             notch  Incoming ring byte
ring_out_frame   1     out       ring_clk             notch  Frame bit of the outgoing byte
ring_out_data    8     out       ring_clk             notch  Outgoing ring byte
core_clk         1     in        (clock)              notch  Core clock, 12.5 ns
ring_clk         1     in        (clock)              notch  Ring clock, 50 ns
core_rst_n       1     in        asynchronous         notch  Core reset, active low
ring_rst_n       1     in        asynchronous         notch  Ring reset, active low
scan_en          1     in        static               south  Scan shift and clock-gate enable
test_mode        1     in        static               south  Reset synchronizer bypass
scan_in          27    in        core_clk, ring_clk   south  Scan chain inputs
scan_out         27    out       core_clk, ring_clk   south  Scan chain outputs
================ ===== ========= ==================== ====== ===============================

Scan bits 0 to 25 belong to ``core_clk`` and bit 26 to ``ring_clk``. Bits
0 to 19 pass through the engines (five a copy), and bits 20 to 26 are the
top's own chains. The assignment of chains to bits is given in the Strip
Hit Associator specification, section 10.

2.2 Timing budgets
------------------

The external delays of each port group are given in the table below. They
apply in both the ``func`` and the ``shift`` mode and are the same for the
inputs and the outputs of a group. The minimum external delay is 0 ns for
every group. The time left in the block is the period less the external
delay, and the clock uncertainty of 0.3 ns (setup) and 0.05 ns (hold) is
taken from it. Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and
every output drives 10 fF.

===================================== ================== ======= ============ =============
Ports                                 Clock              Period  External     Left in block
===================================== ================== ======= ============ =============
hit_valid, hit_ready, hit_data        core_clk           12.5 ns 5.6 ns       6.9 ns
point_valid, point_ready, point_data  core_clk           12.5 ns 5.0 ns       7.5 ns
ring_in_frame, ring_in_data           ring_clk           50 ns   25 ns        25 ns
ring_out_frame, ring_out_data         ring_clk           50 ns   25 ns        25 ns
scan_in, scan_out                     core_clk, ring_clk 50 ns   25 ns (50%)  25 ns
core_rst_n, ring_rst_n                none               n/a     asynchronous n/a
scan_en, test_mode                    none               n/a     static       n/a
===================================== ================== ======= ============ =============

The resets are asserted asynchronously and released through a two-flop
synchronizer of their own clock domain. ``scan_en`` and ``test_mode`` are
constant within each mode (section 6.2), so they carry no delay budget.

2.3 Point pin order
-------------------

The point output feeds the link serializer, which is placed in the
northeast quadrant of the L. The 50 point pins stand on the notch's
horizontal edge, the south edge of the serializer's quadrant, in the
serializer's input order from the inner corner of the L eastwards. The
order is given in the table below, with position 1 nearest the corner. Each
``point_data`` row holds one field of the point word (section 4), with its
low bit at the first position of the row and its high bit at the last. The
direction is that of the associator's port.

========= ============ ======== ========= ===============
Positions Port         Bits     Direction Field
========= ============ ======== ========= ===============
1-10      point_data   [9:0]    out       phi_strip
11-20     point_data   [19:10]  out       z_strip
21-26     point_data   [25:20]  out       time
27-34     point_data   [33:26]  out       quality
35-36     point_data   [35:34]  out       layer
37-38     point_data   [37:36]  out       sector
39-40     point_data   [39:38]  out       group
41-48     point_data   [47:40]  out       tag
49        point_valid           out
50        point_ready           in
========= ============ ======== ========= ===============

The pins are on met2, 4.08 um apart and each moved to the nearest routing
track. Position 1 is centred at x = 1,720.17 um and position 50 at
x = 1,919.81 um, on the edge at y = 1,716 um. The pin list of the
floorplan, ``flow/associator/point_pins.txt``, is generated from this table
by ``flow/associator/point_order.py``, and ``flow/check_floorplan.py``
holds the placed pins to its order. The positions of the ring, clock and
reset pins on the notch edges are set by the floorplan.

2.4 Link serializer input
-------------------------

The serializer's input is the point output seen from the serializer. Its
signals are listed in the table below, with the direction seen from the
serializer.

============ ===== ========= ==============================================
Signal       Width Direction Function
============ ===== ========= ==============================================
point_data   48    in        Point word, all bits in parallel
point_valid  1     in        Word valid, held until the word is taken
point_ready  1     out       The serializer takes the word
============ ===== ========= ==============================================

The word is the 48-bit point word of section 4, whose format is defined in
the Strip Hit Associator specification, section 5. ``point_data[0]`` (bit
0 of ``phi_strip``) is at position 1 of the pin order and
``point_data[47]`` (bit 7 of ``tag``) at position 48. The handshake runs
on ``core_clk`` and follows the rules below.

* A word is transferred at a rising edge of ``core_clk`` at which
  ``point_valid`` and ``point_ready`` are both high.
* ``point_valid`` and ``point_data`` leave registers. Once
  ``point_valid`` is high, the word and its valid are held until the word
  is transferred. Only a core reset lowers ``point_valid`` without a
  transfer (section 7).
* ``point_valid`` never waits for ``point_ready``, and the serializer can
  raise or lower ``point_ready`` in any cycle, also before a word is
  offered.
* While ``point_ready`` stays high, a word can be transferred in every
  cycle. While it is low, the merger holds its output, and each engine
  stops sending once its merger queue is full.

``point_ready`` ends at the merger's output register and queue pointers
within the budget of section 2.2.

3. Hit streams
==============

3.1 Handshake
-------------

Stream ``k`` carries view ``k mod 2`` (0 is phi, 1 is z) of sector group
``k div 2``. Its word is ``hit_data[32k+31:32k]`` and its handshake is
``hit_valid[k]`` and ``hit_ready[k]``. A word is accepted in a cycle in
which both are high. The sender must hold the word and its valid until the
word is accepted. ``hit_ready[k]`` leaves from a register and can stay high
in every cycle, so a stream can deliver one word per cycle.

3.2 Hit word
------------

The fields of the hit word are given in the table below. A word with a
nonzero amplitude is a hit, and a word with amplitude zero is a marker.

======== =========== ======================================================
Bits     Field       Meaning
======== =========== ======================================================
[9:0]    strip       Strip number (tag in [7:0] of a marker)
[15:10]  time        Hit time, unsigned
[23:16]  amplitude   Nonzero for a hit, zero for a marker
[25:24]  layer       Chamber layer, 0 to 3
[27:26]  sector      Local sector within the group, 0 to 3
[29:28]  tag_pair    Two bits of the window tag, first four hits only
[30]     list_end    Last hit of its sector and layer list
[31]     window_end  Last word of its window
======== =========== ======================================================

3.3 Window framing
------------------

A window holds the hits of one bunch crossing on one stream and is named by
an 8-bit tag. Every window is sent, empty or not. The sender must keep to
the rules below.

* Hits are sent in ascending order of the list index ``4*sector + layer``.
  The hits of one list may come in any order.
* The last hit of every nonempty list has ``list_end`` set.
* Hits 0, 1, 2 and 3 of a window carry tag bits [1:0], [3:2], [5:4] and
  [7:6] in ``tag_pair``. Later hits carry zero there.
* A window of four hits or more ends with its last hit, which has
  ``window_end`` set.
* A window of fewer than four hits, an empty window included, ends with a
  marker. The marker has ``window_end`` set, the tag in ``strip[7:0]`` and
  every other field zero (``0x8000_00TT`` for tag ``TT``).

The associator takes the tag from the tag pairs of the first four hits when
the window holds four hits or more, and from the marker otherwise. The pairs
of missing hits read as zero. A marker ends the window whatever its
``window_end`` bit says. A hit with ``window_end`` set is filed and then
ends the window.

After a core reset each stream discards every word that it accepts up to and
including the first word that ends a window (a marker, or a hit with
``window_end`` set). These words are neither filed nor counted, and the next
word starts a window. A stream therefore loses at most one window at each
core reset, which is the rest of a window that the reset cut, or the whole
first window when the sender starts at a window's beginning. Such a sender
can send one marker first, with any tag, to keep its first window.

Two windows are shown in the table below. The first, with tag 0xA7, holds
five hits and needs no marker. The second, with tag 0x3C, holds two hits and
ends with a marker.

====== ============ ====== ===== ======== ======== ==========
Window Word         sector layer tag_pair list_end window_end
====== ============ ====== ===== ======== ======== ==========
0xA7   hit 0        0      1     3        0        0
0xA7   hit 1        0      1     1        1        0
0xA7   hit 2        1      0     2        1        0
0xA7   hit 3        2      3     2        0        0
0xA7   hit 4        2      3     0        1        1
0x3C   hit 0        0      0     0        1        0
0x3C   hit 1        3      2     3        1        0
0x3C   marker       0      0     0        0        1
====== ============ ====== ===== ======== ======== ==========

Hits that overflow their list or break the list order are dropped and
counted in the stream's status register. The rules are given in the Strip
Hit Associator specification, section 2.4.

3.4 Ready
---------

``hit_ready[k]`` is low while the core reset is active. It rises at the
third rising edge of ``core_clk`` after ``core_rst_n`` rises, so the first
word can be accepted at the fourth.

Outside reset, ``hit_ready[k]`` stays high for one cycle after the word that
ends a window is accepted. It then falls if the stream's next slot still
holds an earlier window, and a word accepted in that cycle waits in the
input register until the slot is freed. It rises in the cycle after that
slot is freed. While ``dispatch_enable`` is 0 the streams stop once all four
slots of a stream are full and the first word of a fifth window has been
taken.

4. Point output
===============

``point_valid``, ``point_ready`` and ``point_data`` form a valid/ready
interface on ``core_clk``. The outputs leave from registers, and a point is
accepted in a cycle in which ``point_valid`` and ``point_ready`` are both
high. The fields of the point word are given in the table below.

======== ============ ====================================================
Bits     Field        Meaning
======== ============ ====================================================
[9:0]    phi_strip    Strip of the phi hit
[19:10]  z_strip      Strip of the z hit
[25:20]  time         Time of the phi hit
[33:26]  quality      Pair quality
[35:34]  layer        Layer
[37:36]  sector       Local sector
[39:38]  group        Sector group, the number of the engine
[47:40]  tag          Window tag
======== ============ ====================================================

The points of one group leave in the order of the Strip Hit Associator
specification, section 4.3. The interleave of the groups is given in
section 7. The throughput and latency limits are given in the
Strip Hit Associator specification, section 6.

5. Configuration ring
=====================

5.1 Frames
----------

The ring carries one byte per ``ring_clk`` cycle with a frame bit beside it.
A frame is a run of exactly five bytes with ``ring_in_frame`` high. The
first is the command byte and the other four are data bytes, most
significant first. Frames must be separated by at least one cycle with
``ring_in_frame`` low. Every byte and its frame bit leave the node two ring
cycles after they arrive, and bytes outside a frame pass unchanged. The command byte is given in the table
below.

========== ===============================================================
Bits       Meaning
========== ===============================================================
[7:6]      01 read, 10 write, 00 and 11 no operation
[5:0]      Register address
========== ===============================================================

A read of one of the node's addresses leaves with its four data bytes
replaced by the register value. A write to a read-write address updates the
register at the end of the frame, once the run is known to be five bytes
long. A write to a read-only address is ignored, and frames for other
addresses pass unchanged.

A run of frame bytes shorter or longer than five is a framing error. It
changes no register and is counted once in ``ring_status`` when the run
ends. Its bytes pass
unchanged, with one exception. Because bytes leave before the length of the
run is known, the data bytes of a malformed read of one of the node's
addresses can already have been replaced, and their values are undefined.

Two frames are shown in the table below.

======================================== ====== ====================
Frame                                    Byte 0 Bytes 1 to 4
======================================== ====== ====================
Write 0x0000_3008 to cut_layer2          0x82   0x00 0x00 0x30 0x08
Read stream_status3                      0x53   replaced by the node
======================================== ====== ====================

The write sets a time window of 8 and an amplitude window of 48 for
layer 2.

5.2 Register map
----------------

The node's registers are listed in the table below. Addresses that are not
listed belong to other nodes.

========== ================== ====== =============
Address    Register           Access Reset value
========== ================== ====== =============
0x00       cut_layer0         RW     0x0000_2004
0x01       cut_layer1         RW     0x0000_2004
0x02       cut_layer2         RW     0x0000_2004
0x03       cut_layer3         RW     0x0000_2004
0x04       control            RW     0x0000_0001
0x10-0x17  stream_status0-7   RO     0x0000_0000
0x18-0x1B  group_status0-3    RO     0x0000_0000
0x1C       ring_status        RO     0x0000_0000
========== ================== ====== =============

Every register of the node returns to its reset value on ``ring_rst_n``.
The stream and group status registers are copies of core counters (section
5.4), and they read zero from a ring reset until the first exchange after
its release.

5.3 Cut and control fields
--------------------------

The fields of each cut register and of the control register are given in
the table below. Bits that are not listed read as zero and ignore writes.

============ ======== ================ ===== ===========================================
Register     Bits     Field            Reset Meaning
============ ======== ================ ===== ===========================================
cut_layer l  [5:0]    time_window      4     Largest accepted time difference
cut_layer l  [15:8]   amp_window       32    Largest accepted amplitude difference
cut_layer l  [19:16]  time_offset      0     Signed z-time offset, -8 to +7 (ECO release)
cut_layer l  [23:20]  spare            0     Carried to the engines, not used
control      [0]      dispatch_enable  1     Layer windows are dispatched while set
============ ======== ================ ===== ===========================================

The time offset belongs to the ECO release of the design. It is in two's
complement and is added to the z time of the layer's hits before the time
test, as given in the Strip Hit Associator specification, section 4.9. The
frozen release leaves bits [23:16] unread and carries them to the engines
as a spare byte.

A change of the cuts is applied by each engine from the next layer window
that starts loading after the change has reached the core (section 7). The
time offset travels in the same register and cut copy as the time window,
so an offset and a time window carried by the same exchange are applied
from the same layer window.

5.4 Status fields
-----------------

The status fields are given in the table below. Every counter saturates at
255. The stream and group counters are kept in the core and cleared only by
``core_rst_n``. A ring read of them returns the last copy taken in an
exchange. Outside a core reset, a read returns counts at most 0.8 us (two
exchanges) old. The framing counter is kept in the ring domain and cleared
by ``ring_rst_n``.

================ ======== ================================================
Register         Bits     Count
================ ======== ================================================
stream_status k  [7:0]    Hits of stream k dropped for overflow
stream_status k  [15:8]   Hits of stream k dropped for order errors
group_status g   [7:0]    Windows of group g discarded by tag mismatch
group_status g   [15:8]   Page-check errors of engine g
ring_status      [7:0]    Framing errors
================ ======== ================================================

6. Resets and modes
===================

6.1 Resets
----------

The behaviour of the ports during each reset is given in the table below.
Both clocks must run during a reset. ``ring_rst_n`` must last at least four
ring cycles. ``core_rst_n`` must last at least four core cycles and two ring
cycles (eight core cycles at the rated clocks), because the ring domain can
still act on an exchange request for two ring edges after the core reset has
withdrawn it. At power-up both resets must be asserted, the ring reset no
later than the release of the core reset.

============== ===================================== =====================================
Reset          Ports while asserted                  After release
============== ===================================== =====================================
core_rst_n     ``hit_ready`` and ``point_valid``     Hits are accepted as given in
               low. The ring forwards frames, ring   section 3.4, and each stream
               registers keep their values and       discards its words up to and
               reads return the last status copy.    including the first window end
                                                     (section 3.3). Dispatch starts
                                                     after the first completed exchange,
                                                     which brings the cuts into the core.
ring_rst_n     ``ring_out_frame`` and                The node takes its first byte at the
               ``ring_out_data`` low, no frame is    third rising edge of ``ring_clk``
               forwarded and no exchange is          after ``ring_rst_n`` rises. Bytes
               completed. The core keeps its cuts    that arrive before it are lost, not
               and goes on working.                  forwarded. The defaults reach the
                                                     core in the first exchange after
                                                     the release, which also refreshes
                                                     the status copies.
============== ===================================== =====================================

While ``test_mode`` is high the reset synchronizers are bypassed and the
reset ports act directly.

6.2 Modes
---------

The timing modes are listed in the table below. Capture runs at the shift
rate with ``scan_en`` low.

======== ======= ========= ========== ========== ================================
Mode     scan_en test_mode core_clk   ring_clk   Use
======== ======= ========= ========== ========== ================================
func     0       0         12.5 ns    50 ns      Normal operation
shift    1       1         50 ns      50 ns      Scan shift
======== ======= ========= ========== ========== ================================

``scan_en`` turns on every clock gate and selects the scan path of every
flip-flop.

7. Concurrent requests
======================

Where two requests can meet on one address or resource, the outcome is
given in the table below. Where the order is free, the testbench must accept
every order.

=============================== ==========================================================
Requests                        Outcome
=============================== ==========================================================
Bank write port and read port   Never on one address in one cycle. A list is read only
                                after it has ended and takes no writes once ended (a
                                dropped hit is not written). A slot is written again only
                                after it has been freed. An assertion in the bank wrapper
                                checks this in every cycle.
Four engines at the merger      Round-robin, one point per cycle, starting after the engine
                                served last. Points of one engine keep their order. The
                                order between engines is otherwise free.
Ring read and status copy       A read returns the last status copy. If a copy is taken
                                while the data bytes leave, each counter comes whole from
                                either the earlier or the later copy.
Ring write and exchange         A write that completes before the ring cycle in which the
                                exchange loads its holding register is carried by that
                                exchange. A later write is carried by the next exchange,
                                so a write reaches the core within two exchanges.
Ring write and ring reset       A write arriving while ``ring_rst_n`` is asserted is lost,
                                and a write completed just before it is overwritten by the
                                defaults. The tail of a frame still arriving at the release
                                is a short run and counts as a framing error.
Ring reset and exchange         No exchange completes while ``ring_rst_n`` is asserted.
                                The core takes either the whole previous copy again or a
                                whole new copy, never a mix of old values and defaults.
Core reset and exchange         The core abandons the exchange and waits for ``ack`` low
                                before it starts again. The ring registers are unchanged
                                and the status copy is replaced by the cleared counters in
                                the first exchange after the release.
Cut change and layer window     The engine takes the cuts of a layer when the first word of
                                the layer window arrives, so a change never splits a layer
                                window.
dispatch_enable cleared         A layer window already dispatched is completed. No further
                                layer window is dispatched until the bit is set again.
Core reset and traffic          Filed hits and points not yet accepted are discarded.
                                ``point_valid`` can fall without a handshake only here.
                                After the release each stream discards its words up to
                                and including the first window end, so no hit of a
                                window that the reset cut is paired.
=============================== ==========================================================

8. Pair engine ports
====================

The ports of the partition ``pair_engine`` are listed in the table below.
Engine ``g`` is placed as ``u_engine<g>``, serves sector group ``g`` and is
instantiated with no parameter override. Its timing budgets are set by the
flow. The last column shows whether an input lands directly on an engine
register and whether an output leaves from one.

================ ===== ========= ========== ==============================================
Port             Width Direction Registered Function
================ ===== ========= ========== ==============================================
core_clk         1     in        n/a        Core clock
core_rst_n       1     in        no         Synchronized core reset, asynchronous clear
load_valid       1     in        yes        Load word valid
load_first       1     in        yes        First word of a layer window, with header
load_tag         8     in        yes        Window tag (header)
load_sector      2     in        yes        Local sector (header)
load_layer       2     in        yes        Layer (header)
load_phi_count   4     in        yes        Phi hits, 1 to N (header)
load_z_count     4     in        yes        Z hits, 1 to N (header)
load_phi         32    in        yes        Phi hit word
load_z           32    in        yes        Z hit word
load_credit      1     out       yes        One pulse per freed input buffer
cut_time         24    in        yes        Time window of layer l at [6l+5:6l]
cut_amplitude    32    in        yes        Amplitude window of layer l at [8l+7:8l]
cut_spare        32    in        yes        Spare byte of layer l at [8l+7:8l]
point_valid      1     out       yes        Point valid
point_data       46    out       yes        Engine point word, held while not valid
point_credit     1     in        yes        One pulse per point taken by the merger
page_error       1     out       yes        One-cycle pulse on a page-check mismatch
scan_en          1     in        no         Clock-gate test enable and scan select
scan_in          5     in        yes        Chain inputs, inserted by the flow
scan_out         5     out       yes        Chain outputs, inserted by the flow
================ ===== ========= ========== ==============================================

``point_data`` changes only when a point is sent and holds the last point
sent while ``point_valid`` is low, also through a core reset. It is
undefined from power-up until the first point is sent (Strip Hit Associator
specification, section 4.7).

``cut_spare`` lands on a register at the engine's port in both releases. In
the ECO release the engine reads the time offset of layer ``l`` from
``cut_spare[8l+3:8l]`` (Strip Hit Associator specification, section 4.9),
and bits [8l+7:8l+4] stay unread. The frozen release reads none of its
bits. The load protocol and credits, the point credits and the engine point word are given
in the Strip Hit Associator specification, sections 4.4 to 4.7.
