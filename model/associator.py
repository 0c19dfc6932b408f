# ============================================================================
# associator.py  functional reference model of the associator
# ============================================================================

from __future__ import annotations

from dataclasses import dataclass, field

# ============================================================================
# Sizes and field positions
# ============================================================================

HITS_PER_VIEW  = 6
STREAMS        = 8
GROUPS         = 4
LAYERS         = 4
SECTORS        = 4
LISTS          = 16
TAG_HITS       = 4
COUNTER_MAX    = 255

HIT_STRIP_LSB      = 0
HIT_TIME_LSB       = 10
HIT_AMPLITUDE_LSB  = 16
HIT_LAYER_LSB      = 24
HIT_SECTOR_LSB     = 26
HIT_TAG_PAIR_LSB   = 28
HIT_LIST_END_BIT   = 30
HIT_WINDOW_END_BIT = 31

POINT_PHI_STRIP_LSB = 0
POINT_Z_STRIP_LSB   = 10
POINT_TIME_LSB      = 20
POINT_QUALITY_LSB   = 26
POINT_LAYER_LSB     = 34
POINT_SECTOR_LSB    = 36
POINT_GROUP_LSB     = 38
ENGINE_TAG_LSB      = 38
OUTPUT_TAG_LSB      = 40
ENGINE_POINT_BITS   = 46
POINT_BITS          = 48

TIME_WINDOW_RESET      = 4
AMPLITUDE_WINDOW_RESET = 32
SPARE_RESET            = 0


def _field(word: int, lsb: int, width: int) -> int:
    return (word >> lsb) & ((1 << width) - 1)


def _bump(count: int) -> int:
    return min(count + 1, COUNTER_MAX)


def tag_is_older(a: int, b: int) -> bool:
    return 1 <= (b - a) % 256 <= 128


# ============================================================================
# Hit words
# ============================================================================

@dataclass(frozen=True)
class Hit:
    sector:    int
    layer:     int
    strip:     int
    time:      int
    amplitude: int

    @property
    def list_index(self) -> int:
        return 4 * self.sector + self.layer


def encode_hit(hit: Hit, tag_pair: int = 0, list_end: bool = False,
               window_end: bool = False) -> int:
    if not 1 <= hit.amplitude <= 255:
        raise ValueError(f"hit amplitude {hit.amplitude} outside 1..255")
    return ((hit.strip & 0x3FF) << HIT_STRIP_LSB
            | (hit.time & 0x3F) << HIT_TIME_LSB
            | (hit.amplitude & 0xFF) << HIT_AMPLITUDE_LSB
            | (hit.layer & 0x3) << HIT_LAYER_LSB
            | (hit.sector & 0x3) << HIT_SECTOR_LSB
            | (tag_pair & 0x3) << HIT_TAG_PAIR_LSB
            | int(list_end) << HIT_LIST_END_BIT
            | int(window_end) << HIT_WINDOW_END_BIT)


def marker_word(tag: int) -> int:
    return (tag & 0xFF) << HIT_STRIP_LSB | 1 << HIT_WINDOW_END_BIT


def decode_hit(word: int) -> Hit:
    return Hit(sector=_field(word, HIT_SECTOR_LSB, 2),
               layer=_field(word, HIT_LAYER_LSB, 2),
               strip=_field(word, HIT_STRIP_LSB, 10),
               time=_field(word, HIT_TIME_LSB, 6),
               amplitude=_field(word, HIT_AMPLITUDE_LSB, 8))


def is_marker(word: int) -> bool:
    return _field(word, HIT_AMPLITUDE_LSB, 8) == 0


def list_index_of(word: int) -> int:
    return _field(word, HIT_LAYER_LSB, 4)


# ============================================================================
# Sender
# ============================================================================

def window_words(tag: int, hits: list[Hit]) -> list[int]:
    """Words of one window. Hits are sorted by list index and keep their order within a list."""
    ordered = sorted(hits, key=lambda hit: hit.list_index)
    words = []
    for position, hit in enumerate(ordered):
        is_last = position == len(ordered) - 1
        next_index = None if is_last else ordered[position + 1].list_index
        tag_pair = (tag >> (2 * position)) & 0x3 if position < TAG_HITS else 0
        words.append(encode_hit(hit,
                                tag_pair=tag_pair,
                                list_end=next_index != hit.list_index,
                                window_end=is_last and len(ordered) >= TAG_HITS))

    # Short windows carry the tag in a marker
    if len(ordered) < TAG_HITS:
        words.append(marker_word(tag))
    return words


# ============================================================================
# Stream filing
# ============================================================================

@dataclass
class Window:
    lists:     list[list[int]] = field(default_factory=lambda: [[] for _ in range(LISTS)])
    closed:    list[bool] = field(default_factory=lambda: [False] * LISTS)
    tag:       int | None = None
    ended:     bool = False
    hit_count: int = 0
    tag_bits:  int = 0
    current:   int = -1


class Stream:
    def __init__(self, hits_per_view: int = HITS_PER_VIEW):
        self.hits_per_view = hits_per_view
        self.windows: list[Window] = []
        self.overflow = 0
        self.order_errors = 0

    @property
    def status(self) -> int:
        return self.overflow | self.order_errors << 8

    def _open_window(self) -> Window:
        if not self.windows or self.windows[-1].ended:
            self.windows.append(Window())
        return self.windows[-1]

    def _end_window(self, window: Window, marker_tag: int | None) -> None:
        window.closed = [True] * LISTS
        if marker_tag is not None and window.hit_count < TAG_HITS:
            window.tag = marker_tag
        else:
            window.tag = window.tag_bits
        window.ended = True

    def accept(self, word: int) -> None:
        window = self._open_window()

        # Marker
        if is_marker(word):
            self._end_window(window, _field(word, HIT_STRIP_LSB, 8))
            return

        # Tag pairs, dropped hits included
        if window.hit_count < TAG_HITS:
            window.tag_bits |= _field(word, HIT_TAG_PAIR_LSB, 2) << (2 * window.hit_count)
        window.hit_count += 1
        if window.hit_count == TAG_HITS:
            window.tag = window.tag_bits

        # List checks and filing
        index = list_index_of(word)
        if index < window.current or (index == window.current and window.closed[index]):
            self.order_errors = _bump(self.order_errors)
        else:
            for lower in range(max(window.current, 0), index):
                window.closed[lower] = True
            window.current = index
            if len(window.lists[index]) >= self.hits_per_view:
                self.overflow = _bump(self.overflow)
            else:
                window.lists[index].append(word)
            if word >> HIT_LIST_END_BIT & 1:
                window.closed[index] = True

        if word >> HIT_WINDOW_END_BIT & 1:
            self._end_window(window, None)


# ============================================================================
# Pairing and dispatch
# ============================================================================

@dataclass(frozen=True)
class LayerWindow:
    group:    int
    tag:      int
    sector:   int
    layer:    int
    phi_hits: tuple[int, ...]
    z_hits:   tuple[int, ...]


class Pairer:
    def __init__(self, group: int, phi: Stream, z: Stream):
        self.group = group
        self.phi = phi
        self.z = z
        self.phi_position = 0
        self.z_position = 0
        self.next_index = 0
        self.mismatches = 0
        self.discarded: list[tuple[str, int]] = []

    def advance(self) -> list[LayerWindow]:
        dispatched = []
        while self.phi_position < len(self.phi.windows) and self.z_position < len(self.z.windows):
            phi_window = self.phi.windows[self.phi_position]
            z_window = self.z.windows[self.z_position]
            if phi_window.tag is None or z_window.tag is None:
                break

            # Mismatch: drop the older window once it has ended
            if phi_window.tag != z_window.tag:
                phi_older = tag_is_older(phi_window.tag, z_window.tag)
                older = phi_window if phi_older else z_window
                if not older.ended:
                    break
                self.mismatches = _bump(self.mismatches)
                if phi_older:
                    self.discarded.append(("phi", phi_window.tag))
                    self.phi_position += 1
                else:
                    self.discarded.append(("z", z_window.tag))
                    self.z_position += 1
                continue

            # Paired: layer windows in ascending list index
            while self.next_index < LISTS:
                index = self.next_index
                if not (phi_window.closed[index] and z_window.closed[index]):
                    break
                phi_hits = phi_window.lists[index]
                z_hits = z_window.lists[index]
                if phi_hits and z_hits:
                    dispatched.append(LayerWindow(self.group, phi_window.tag,
                                                  index >> 2, index & 3,
                                                  tuple(phi_hits), tuple(z_hits)))
                self.next_index += 1
            if self.next_index < LISTS or not (phi_window.ended and z_window.ended):
                break
            self.phi_position += 1
            self.z_position += 1
            self.next_index = 0
        return dispatched


# ============================================================================
# Pair engine
# ============================================================================

@dataclass(frozen=True)
class Cut:
    time_window:      int = TIME_WINDOW_RESET
    amplitude_window: int = AMPLITUDE_WINDOW_RESET
    spare:            int = SPARE_RESET

    def pack(self) -> int:
        return ((self.time_window & 0x3F)
                | (self.amplitude_window & 0xFF) << 8
                | (self.spare & 0xFF) << 16)

    @classmethod
    def unpack(cls, register: int) -> Cut:
        return cls(_field(register, 0, 6), _field(register, 8, 8), _field(register, 16, 8))


def engine_cut_buses(cuts: list[Cut]) -> tuple[int, int, int]:
    cut_time = 0
    cut_amplitude = 0
    cut_spare = 0
    for layer, cut in enumerate(cuts):
        cut_time |= (cut.time_window & 0x3F) << (6 * layer)
        cut_amplitude |= (cut.amplitude_window & 0xFF) << (8 * layer)
        cut_spare |= (cut.spare & 0xFF) << (8 * layer)
    return cut_time, cut_amplitude, cut_spare


def pair_quality(phi_word: int, z_word: int, cut: Cut) -> int | None:
    phi = decode_hit(phi_word)
    z = decode_hit(z_word)
    dt = abs(phi.time - z.time)
    da = abs(phi.amplitude - z.amplitude)
    if dt > cut.time_window or da > cut.amplitude_window:
        return None
    return 255 - min(255, 4 * dt + da // 2)


def candidate_matrix(phi_words, z_words, cut: Cut) -> dict[tuple[int, int], int]:
    candidates = {}
    for i, phi_word in enumerate(phi_words):
        for j, z_word in enumerate(z_words):
            quality = pair_quality(phi_word, z_word, cut)
            if quality is not None:
                candidates[(i, j)] = quality
    return candidates


def resolve_ghosts(candidates: dict[tuple[int, int], int]) -> list[list[tuple[int, int, int]]]:
    """Rounds of accepted (phi index, z index, quality)."""
    remaining = dict(candidates)
    rounds = []
    while remaining:
        row_best = {}
        column_best = {}
        for (i, j), quality in sorted(remaining.items()):
            if i not in row_best or quality > remaining[(i, row_best[i])]:
                row_best[i] = j
            if j not in column_best or quality > remaining[(column_best[j], j)]:
                column_best[j] = i

        accepted = [(i, j, remaining[(i, j)]) for i, j in row_best.items() if column_best[j] == i]
        rounds.append(accepted)

        taken_rows = {i for i, _, _ in accepted}
        taken_columns = {j for _, j, _ in accepted}
        remaining = {(i, j): quality for (i, j), quality in remaining.items()
                     if i not in taken_rows and j not in taken_columns}
    return rounds


def point_order(accepted: list[tuple[int, int, int]]) -> list[tuple[int, int, int]]:
    return sorted(accepted, key=lambda point: (-point[2], point[0], point[1]))


@dataclass(frozen=True)
class Point:
    phi_strip: int
    z_strip:   int
    time:      int
    quality:   int
    layer:     int
    sector:    int
    tag:       int
    group:     int = 0

    def engine_word(self) -> int:
        return (self.phi_strip << POINT_PHI_STRIP_LSB
                | self.z_strip << POINT_Z_STRIP_LSB
                | self.time << POINT_TIME_LSB
                | self.quality << POINT_QUALITY_LSB
                | self.layer << POINT_LAYER_LSB
                | self.sector << POINT_SECTOR_LSB
                | self.tag << ENGINE_TAG_LSB)

    def output_word(self) -> int:
        return insert_group(self.engine_word(), self.group)


def insert_group(engine_word: int, group: int) -> int:
    low = engine_word & ((1 << POINT_GROUP_LSB) - 1)
    tag = engine_word >> ENGINE_TAG_LSB
    return low | (group & 3) << POINT_GROUP_LSB | (tag & 0xFF) << OUTPUT_TAG_LSB


def decode_output_point(word: int) -> Point:
    return Point(phi_strip=_field(word, POINT_PHI_STRIP_LSB, 10),
                 z_strip=_field(word, POINT_Z_STRIP_LSB, 10),
                 time=_field(word, POINT_TIME_LSB, 6),
                 quality=_field(word, POINT_QUALITY_LSB, 8),
                 layer=_field(word, POINT_LAYER_LSB, 2),
                 sector=_field(word, POINT_SECTOR_LSB, 2),
                 tag=_field(word, OUTPUT_TAG_LSB, 8),
                 group=_field(word, POINT_GROUP_LSB, 2))


def run_layer_window(layer_window: LayerWindow, cut: Cut) -> list[Point]:
    candidates = candidate_matrix(layer_window.phi_hits, layer_window.z_hits, cut)
    accepted = [point for round_points in resolve_ghosts(candidates) for point in round_points]
    points = []
    for i, j, quality in point_order(accepted):
        phi = decode_hit(layer_window.phi_hits[i])
        z = decode_hit(layer_window.z_hits[j])
        points.append(Point(phi.strip, z.strip, phi.time, quality,
                            layer_window.layer, layer_window.sector,
                            layer_window.tag, layer_window.group))
    return points


# ============================================================================
# Block
# ============================================================================

class Associator:
    def __init__(self, cuts: list[Cut] | None = None, hits_per_view: int = HITS_PER_VIEW):
        if not 6 <= hits_per_view <= 8:
            raise ValueError(f"HITS_PER_VIEW {hits_per_view} outside 6..8")
        self.cuts = list(cuts) if cuts else [Cut()] * LAYERS
        self.streams = [Stream(hits_per_view) for _ in range(STREAMS)]
        self.pairers = [Pairer(g, self.streams[2 * g], self.streams[2 * g + 1])
                        for g in range(GROUPS)]
        self.layer_windows: list[list[LayerWindow]] = [[] for _ in range(GROUPS)]
        self.points: list[list[Point]] = [[] for _ in range(GROUPS)]

        # Filing by field keeps every page consistent, so only a corrupted bank raises these
        self.page_errors = [0] * GROUPS

    def send(self, stream: int, word: int) -> None:
        self.streams[stream].accept(word)
        group = stream // 2
        for layer_window in self.pairers[group].advance():
            self.layer_windows[group].append(layer_window)
            self.points[group].extend(run_layer_window(layer_window, self.cuts[layer_window.layer]))

    def send_all(self, entries) -> None:
        for stream, word in entries:
            self.send(stream, word)

    def output_words(self, group: int) -> list[int]:
        return [point.output_word() for point in self.points[group]]

    def stream_status(self, stream: int) -> int:
        return self.streams[stream].status

    def group_status(self, group: int) -> int:
        return self.pairers[group].mismatches | self.page_errors[group] << 8


# ============================================================================
# Configuration ring
# ============================================================================

COMMAND_NOP   = 0
COMMAND_READ  = 1
COMMAND_WRITE = 2

ADDRESS_CUT           = 0x00
ADDRESS_CONTROL       = 0x04
ADDRESS_STREAM_STATUS = 0x10
ADDRESS_GROUP_STATUS  = 0x18
ADDRESS_RING_STATUS   = 0x1C
FRAME_BYTES           = 5

CUT_RESET     = Cut().pack()
CONTROL_RESET = 0x0000_0001
CUT_MASK      = 0x00FF_FF3F
CONTROL_MASK  = 0x0000_0001


def frame_bytes(command: int, address: int, data: int = 0) -> list[int]:
    return [(command & 3) << 6 | (address & 0x3F)] + list((data & 0xFFFF_FFFF).to_bytes(4, "big"))


def read_frame(address: int) -> list[int]:
    return frame_bytes(COMMAND_READ, address)


def write_frame(address: int, value: int) -> list[int]:
    return frame_bytes(COMMAND_WRITE, address, value)


def decode_frame(data: list[int]) -> tuple[int, int, int]:
    if len(data) != FRAME_BYTES:
        raise ValueError(f"frame of {len(data)} bytes")
    return data[0] >> 6, data[0] & 0x3F, int.from_bytes(bytes(data[1:]), "big")


def node_addresses() -> set[int]:
    return (set(range(ADDRESS_CUT, ADDRESS_CUT + LAYERS)) | {ADDRESS_CONTROL}
            | set(range(ADDRESS_STREAM_STATUS, ADDRESS_STREAM_STATUS + STREAMS))
            | set(range(ADDRESS_GROUP_STATUS, ADDRESS_GROUP_STATUS + GROUPS))
            | {ADDRESS_RING_STATUS})


class RingNode:
    """Byte-level ring node, without the two-cycle delay."""

    def __init__(self):
        self.reset()
        self.stream_status = [0] * STREAMS
        self.group_status = [0] * GROUPS

    def reset(self) -> None:
        self.cut_registers = [CUT_RESET] * LAYERS
        self.control = CONTROL_RESET
        self.framing_errors = 0

    def take_status(self, block: Associator) -> None:
        self.stream_status = [block.stream_status(k) for k in range(STREAMS)]
        self.group_status = [block.group_status(g) for g in range(GROUPS)]

    @property
    def cuts(self) -> list[Cut]:
        return [Cut.unpack(register) for register in self.cut_registers]

    @property
    def dispatch_enable(self) -> bool:
        return bool(self.control & 1)

    def read(self, address: int) -> int:
        if ADDRESS_CUT <= address < ADDRESS_CUT + LAYERS:
            return self.cut_registers[address - ADDRESS_CUT]
        if address == ADDRESS_CONTROL:
            return self.control
        if ADDRESS_STREAM_STATUS <= address < ADDRESS_STREAM_STATUS + STREAMS:
            return self.stream_status[address - ADDRESS_STREAM_STATUS]
        if ADDRESS_GROUP_STATUS <= address < ADDRESS_GROUP_STATUS + GROUPS:
            return self.group_status[address - ADDRESS_GROUP_STATUS]
        if address == ADDRESS_RING_STATUS:
            return self.framing_errors
        raise KeyError(f"address 0x{address:02X} is not on the node")

    def write(self, address: int, value: int) -> None:
        if ADDRESS_CUT <= address < ADDRESS_CUT + LAYERS:
            self.cut_registers[address - ADDRESS_CUT] = value & CUT_MASK
        elif address == ADDRESS_CONTROL:
            self.control = value & CONTROL_MASK

    def _frame(self, run: list[int]) -> list[int]:
        if len(run) != FRAME_BYTES:
            self.framing_errors = _bump(self.framing_errors)
            return run
        command, address, data = decode_frame(run)
        if address not in node_addresses():
            return run
        if command == COMMAND_READ:
            return frame_bytes(command, address, self.read(address))
        if command == COMMAND_WRITE:
            self.write(address, data)
        return run

    def process(self, stream: list[tuple[int, int]]) -> list[tuple[int, int]]:
        """Pass (frame, byte) pairs through the node. The input is taken to end outside a frame."""
        output = []
        run: list[int] = []
        for frame, byte in stream:
            if frame:
                run.append(byte)
                continue
            if run:
                output.extend((1, value) for value in self._frame(run))
                run = []
            output.append((0, byte))
        if run:
            output.extend((1, value) for value in self._frame(run))
        return output
