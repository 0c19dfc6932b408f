# ============================================================================
# test_associator.py  checks of the associator reference model
# ============================================================================

import random
import re
from pathlib import Path

import pytest

import associator as model
import make_cases

DEFAULT_CUT = model.Cut()


def phi(time, amplitude, strip=0, sector=0, layer=0):
    return model.Hit(sector, layer, strip, time, amplitude)


def words_of(hits):
    return tuple(model.encode_hit(hit) for hit in hits)


def layer_window(phi_hits, z_hits, tag=0x33, sector=0, layer=0, group=0):
    return model.LayerWindow(group, tag, sector, layer, words_of(phi_hits), words_of(z_hits))


def feed(stream, words):
    for word in words:
        stream.accept(word)


def group_block(phi_windows, z_windows, group=0):
    block = model.Associator()
    for tag, hits in phi_windows:
        for word in model.window_words(tag, hits):
            block.send(2 * group, word)
    for tag, hits in z_windows:
        for word in model.window_words(tag, hits):
            block.send(2 * group + 1, word)
    return block


# ============================================================================
# Pair test and quality
# ============================================================================

@pytest.mark.parametrize("dt, passes", [(4, True), (5, False)])
def test_time_cut_boundary(dt, passes):
    quality = model.pair_quality(model.encode_hit(phi(10, 100)),
                                 model.encode_hit(phi(10 + dt, 100)), DEFAULT_CUT)
    assert (quality is not None) == passes
    if passes:
        assert quality == 255 - 4 * dt


@pytest.mark.parametrize("da, passes", [(32, True), (33, False)])
def test_amplitude_cut_boundary(da, passes):
    quality = model.pair_quality(model.encode_hit(phi(10, 100)),
                                 model.encode_hit(phi(10, 100 - da)), DEFAULT_CUT)
    assert (quality is not None) == passes
    if passes:
        assert quality == 255 - da // 2


def test_zero_time_window():
    cut = model.Cut(time_window=0, amplitude_window=0)
    assert model.pair_quality(model.encode_hit(phi(7, 9)), model.encode_hit(phi(7, 9)), cut) == 255
    assert model.pair_quality(model.encode_hit(phi(7, 9)), model.encode_hit(phi(8, 9)), cut) is None


@pytest.mark.parametrize("dt, da, quality", [
    (0, 1, 255),
    (59, 30, 4),
    (60, 30, 0),
    (63, 254, 0),
])
def test_quality_saturation(dt, da, quality):
    wide = model.Cut(time_window=63, amplitude_window=255)
    result = model.pair_quality(model.encode_hit(phi(dt, 255)),
                                model.encode_hit(phi(0, 255 - da)), wide)
    assert result == quality


# ============================================================================
# Ghost resolution and point order
# ============================================================================

def test_ghost_mutual_best_differs_from_row_best():
    # Row best alone would give both phi hits to z 0
    phi_hits = [phi(10, 100, strip=1), phi(11, 100, strip=2)]
    z_hits = [phi(10, 100, strip=11), phi(9, 102, strip=12)]
    candidates = model.candidate_matrix(words_of(phi_hits), words_of(z_hits), DEFAULT_CUT)
    assert candidates == {(0, 0): 255, (0, 1): 250, (1, 0): 251, (1, 1): 246}

    rounds = model.resolve_ghosts(candidates)
    assert rounds == [[(0, 0, 255)], [(1, 1, 246)]]

    points = model.run_layer_window(layer_window(phi_hits, z_hits), DEFAULT_CUT)
    assert [(point.phi_strip, point.z_strip, point.quality) for point in points] == [
        (1, 11, 255), (2, 12, 246)]


def test_tie_on_row_goes_to_lower_z():
    assert model.resolve_ghosts({(0, 1): 200, (0, 2): 200}) == [[(0, 1, 200)]]


def test_tie_on_column_goes_to_lower_phi():
    assert model.resolve_ghosts({(2, 0): 200, (1, 0): 200}) == [[(1, 0, 200)]]


def test_full_tie_pairs_diagonal():
    candidates = {(i, j): 240 for i in range(3) for j in range(3)}
    assert model.resolve_ghosts(candidates) == [[(0, 0, 240)], [(1, 1, 240)], [(2, 2, 240)]]


def test_point_order_on_equal_quality():
    accepted = [(2, 0, 200), (1, 2, 200), (1, 1, 250), (0, 3, 200)]
    assert model.point_order(accepted) == [(1, 1, 250), (0, 3, 200), (1, 2, 200), (2, 0, 200)]


def test_no_candidate_no_point():
    points = model.run_layer_window(layer_window([phi(0, 10)], [phi(40, 10)]), DEFAULT_CUT)
    assert points == []


def _random_candidates(rng):
    phi_count = rng.randint(1, model.HITS_PER_VIEW)
    z_count = rng.randint(1, model.HITS_PER_VIEW)
    candidates = {}
    for i in range(phi_count):
        for j in range(z_count):
            if rng.random() < 0.7:
                candidates[(i, j)] = rng.choice((rng.randrange(256), 240, 241))
    return phi_count, z_count, candidates


def test_resolution_properties_on_random_windows():
    rng = random.Random(77)
    for _ in range(3000):
        phi_count, z_count, candidates = _random_candidates(rng)
        rounds = model.resolve_ghosts(candidates)
        accepted = [point for round_points in rounds for point in round_points]

        assert len({i for i, _, _ in accepted}) == len(accepted)
        assert len({j for _, j, _ in accepted}) == len(accepted)
        assert len(rounds) <= min(phi_count, z_count)
        assert all(round_points for round_points in rounds)
        for i, j, quality in accepted:
            assert candidates[(i, j)] == quality

        # The best candidate overall is taken in the first round
        if candidates:
            best = min(candidates, key=lambda pair: (-candidates[pair], pair))
            assert (best[0], best[1], candidates[best]) in rounds[0]

        # No candidate is left with a free row and a free column
        rows = {i for i, _, _ in accepted}
        columns = {j for _, j, _ in accepted}
        assert all(i in rows or j in columns for i, j in candidates)


# ============================================================================
# Stream filing
# ============================================================================

def test_sender_framing():
    hits = [phi(1, 5, strip=3, sector=2, layer=1), phi(1, 5, strip=1, sector=0, layer=3),
            phi(1, 5, strip=2, sector=0, layer=3), phi(1, 5, strip=4, sector=2, layer=1),
            phi(1, 5, strip=5, sector=3, layer=0)]
    words = model.window_words(0xB4, hits)
    assert [model.decode_hit(word).strip for word in words] == [1, 2, 3, 4, 5]
    assert [word >> model.HIT_LIST_END_BIT & 1 for word in words] == [0, 1, 0, 1, 1]
    assert [word >> model.HIT_WINDOW_END_BIT & 1 for word in words] == [0, 0, 0, 0, 1]
    assert [word >> model.HIT_TAG_PAIR_LSB & 3 for word in words] == [0, 1, 3, 2, 0]


def test_sender_marker_for_short_and_empty_windows():
    assert model.window_words(0x5A, []) == [0x8000_005A]
    words = model.window_words(0x5A, [phi(1, 5), phi(2, 5)])
    assert len(words) == 3
    assert not any(word >> model.HIT_WINDOW_END_BIT & 1 for word in words[:2])
    assert model.is_marker(words[2]) and words[2] == model.marker_word(0x5A)


def test_tag_from_marker_and_from_hits():
    stream = model.Stream()
    feed(stream, model.window_words(0x5A, [phi(1, 5)] * 3))
    feed(stream, model.window_words(0xC9, [phi(1, 5)] * 4))
    assert [window.tag for window in stream.windows] == [0x5A, 0xC9]


def test_marker_after_four_hits_keeps_hit_tag():
    stream = model.Stream()
    words = model.window_words(0xC9, [phi(1, 5)] * 4)
    words[-1] &= ~(1 << model.HIT_WINDOW_END_BIT)
    feed(stream, words + [model.marker_word(0x11)])
    assert stream.windows[0].tag == 0xC9 and stream.windows[0].ended


def test_short_window_without_marker_reads_missing_pairs_as_zero():
    stream = model.Stream()
    words = [model.encode_hit(phi(1, 5), tag_pair=3),
             model.encode_hit(phi(1, 5), tag_pair=2, list_end=True, window_end=True)]
    feed(stream, words)
    assert stream.windows[0].tag == 0b1011


def test_hit_beyond_the_list_overflows():
    size = model.HITS_PER_VIEW
    hits = [phi(time, 10, strip=time) for time in range(size + 1)]
    stream = model.Stream()
    feed(stream, model.window_words(0x21, hits))
    window = stream.windows[0]
    assert [model.decode_hit(word).strip for word in window.lists[0]] == list(range(size))
    assert stream.overflow == 1 and window.ended and window.tag == 0x21


def test_size_matches_the_package():
    package = (Path(__file__).parents[1] / "rtl" / "associator_pkg.sv").read_text()
    size = re.search(r"HITS_PER_VIEW\s*=\s*(\d+)", package)
    assert size and int(size[1]) == model.HITS_PER_VIEW


def test_overflow_follows_hits_per_view():
    stream = model.Stream(hits_per_view=6)
    feed(stream, model.window_words(0x21, [phi(1, 10)] * 7))
    assert len(stream.windows[0].lists[0]) == 6 and stream.overflow == 1


def test_order_error_on_lower_list():
    hits = [phi(1, 5, strip=s, layer=0) for s in range(5)] + [phi(1, 5, strip=9, layer=2)] * 4
    words = model.window_words(0x77, hits)
    words[4], words[5] = words[5], words[4]
    stream = model.Stream()
    feed(stream, words)
    window = stream.windows[0]
    assert stream.order_errors == 1 and stream.overflow == 0
    assert [model.decode_hit(word).strip for word in window.lists[0]] == [0, 1, 2, 3]
    assert len(window.lists[2]) == 4 and window.tag == 0x77


def test_order_error_on_ended_list():
    words = [model.encode_hit(phi(1, 5, layer=1), list_end=True),
             model.encode_hit(phi(1, 5, layer=1)),
             model.encode_hit(phi(1, 5, layer=1), list_end=True, window_end=True)]
    stream = model.Stream()
    feed(stream, words)
    assert stream.order_errors == 2 and len(stream.windows[0].lists[1]) == 1


def test_empty_list_ends_when_higher_list_begins():
    stream = model.Stream()
    feed(stream, [model.encode_hit(phi(1, 5, sector=1, layer=1))])
    window = stream.windows[0]
    assert window.closed[:5] == [True] * 5 and not window.closed[5]


def test_counters_saturate():
    stream = model.Stream()
    feed(stream, model.window_words(0x01, [phi(1, 5)] * 300))
    assert stream.overflow == 255 and stream.status == 0xFF


# ============================================================================
# Pairing
# ============================================================================

def test_empty_view_skips_layer_window():
    block = group_block([(0x40, [phi(3, 50, layer=1)] * 5 + [phi(3, 50, layer=2)])],
                        [(0x40, [phi(3, 50, layer=2)] * 4 + [phi(3, 50, sector=3)])])
    assert [(lw.sector, lw.layer) for lw in block.layer_windows[0]] == [(0, 2)]
    assert len(block.points[0]) == 1


@pytest.mark.parametrize("phi_tags, z_tags, discarded, paired", [
    ([10, 11, 12], [11, 12], [("phi", 10)], [11, 12]),
    ([10, 12], [10, 11, 12], [("z", 11)], [10, 12]),
    ([254, 255, 0, 1], [254, 0, 1], [("phi", 255)], [254, 0, 1]),
    ([255, 0], [0], [("phi", 255)], [0]),
    ([0, 1], [255, 0, 1], [("z", 255)], [0, 1]),
])
def test_tag_mismatch_realigns(phi_tags, z_tags, discarded, paired):
    hits = [phi(5, 60, layer=layer) for layer in range(4)]
    block = group_block([(tag, hits) for tag in phi_tags], [(tag, hits) for tag in z_tags], group=1)
    assert block.pairers[1].discarded == discarded
    assert block.group_status(1) == len(discarded)
    assert len(block.points[1]) == 4 * len(paired)
    assert list(dict.fromkeys(point.tag for point in block.points[1])) == paired


def test_mismatch_waits_for_older_window_to_end():
    block = model.Associator()
    phi_words = model.window_words(0x10, [phi(5, 60)] * 6)
    for word in phi_words[:-1]:
        block.send(0, word)
    for word in model.window_words(0x11, [phi(5, 60)] * 4):
        block.send(1, word)
    assert block.pairers[0].discarded == []
    block.send(0, phi_words[-1])
    assert block.pairers[0].discarded == [("phi", 0x10)]


def test_layer_windows_dispatch_as_lists_end():
    block = model.Associator()
    for word in model.window_words(0x20, [phi(5, 60, layer=0)] * 4):
        block.send(1, word)
    phi_words = model.window_words(0x20, [phi(5, 60, layer=0)] * 4 + [phi(5, 60, layer=3)] * 2)
    for word in phi_words[:3]:
        block.send(0, word)
    assert block.layer_windows[0] == []

    # Tag and list end arrive with the fourth hit
    block.send(0, phi_words[3])
    assert len(block.layer_windows[0]) == 1 and len(block.points[0]) == 4
    for word in phi_words[4:]:
        block.send(0, word)
    assert len(block.layer_windows[0]) == 1 and block.pairers[0].phi_position == 1


def test_mismatch_counter_saturates():
    block = group_block([(10, [phi(5, 60)] * 4)] * 300, [(11, [phi(5, 60)] * 4)])
    assert block.group_status(0) == 255


# ============================================================================
# Point words
# ============================================================================

def test_point_word_fields():
    point = model.Point(phi_strip=0x3A5, z_strip=0x15A, time=0x2B, quality=0xC3,
                        layer=2, sector=1, tag=0x9E, group=3)
    engine = point.engine_word()
    assert engine < 1 << model.ENGINE_POINT_BITS
    assert engine == 0x3A5 | 0x15A << 10 | 0x2B << 20 | 0xC3 << 26 | 2 << 34 | 1 << 36 | 0x9E << 38
    output = point.output_word()
    assert output == (engine & (1 << 38) - 1) | 3 << 38 | 0x9E << 40
    assert model.decode_output_point(output) == point


def test_point_takes_phi_time():
    points = model.run_layer_window(layer_window([phi(20, 90)], [phi(18, 90)]), DEFAULT_CUT)
    assert points[0].time == 20 and points[0].quality == 247


# ============================================================================
# Configuration ring
# ============================================================================

def test_cut_packing_and_reset():
    assert model.CUT_RESET == 0x0000_2004
    cut = model.Cut.unpack(0xFFFF_FFFF)
    assert cut == model.Cut(63, 255, 255) and cut.pack() == 0x00FF_FF3F
    cuts = [model.Cut(1, 2, 3), model.Cut(4, 5, 6), model.Cut(7, 8, 9), model.Cut(63, 255, 0)]
    cut_time, cut_amplitude, cut_spare = model.engine_cut_buses(cuts)
    assert cut_time == 1 | 4 << 6 | 7 << 12 | 63 << 18
    assert cut_amplitude == 0xFF080502 and cut_spare == 0x00090603


def test_frame_round_trip():
    assert model.write_frame(0x03, 0x1234_5678) == [0x83, 0x12, 0x34, 0x56, 0x78]
    assert model.read_frame(0x1C) == [0x5C, 0, 0, 0, 0]
    assert model.decode_frame([0x83, 0x12, 0x34, 0x56, 0x78]) == (2, 3, 0x1234_5678)


def _framed(*frames, gap=2):
    stream = []
    for frame in frames:
        stream += [(1, byte) for byte in frame] + [(0, 0xA5)] * gap
    return stream


def test_ring_node_reads_and_writes():
    node = model.RingNode()
    assert node.read(0x04) == 1 and all(node.read(a) == 0x2004 for a in range(4))

    output = node.process(_framed(model.write_frame(0x01, 0xFFFF_FFFF),
                                  model.write_frame(0x10, 0x55),
                                  model.read_frame(0x01),
                                  model.read_frame(0x05)))
    frames = [byte for frame, byte in output if frame]
    assert frames[10:15] == [0x41, 0x00, 0xFF, 0xFF, 0x3F]
    assert frames[15:20] == [0x45, 0, 0, 0, 0]
    assert node.cuts[1] == model.Cut(63, 255, 255) and node.read(0x10) == 0
    assert [byte for frame, byte in output if not frame] == [0xA5] * 8


def test_ring_node_framing_error():
    node = model.RingNode()
    bad = model.write_frame(0x00, 0x3F) + [0x00]
    output = node.process(_framed(bad, model.write_frame(0x02, 0x7)[:4], model.read_frame(0x1C)))
    assert output[:6] == [(1, byte) for byte in bad]
    assert node.read(0x00) == model.CUT_RESET and node.framing_errors == 2
    assert [byte for frame, byte in output if frame][-4:] == [0, 0, 0, 2]


def test_ring_node_status_copy():
    block = group_block([(0x01, [phi(1, 5)] * (model.HITS_PER_VIEW + 1))], [])
    node = model.RingNode()
    node.take_status(block)
    assert node.read(0x10) == 1


# ============================================================================
# Vector files
# ============================================================================

def test_case_does_not_depend_on_stream_interleave():
    streams = make_cases.build_streams()
    _, interleaved = make_cases.build_case()
    serial = model.Associator()
    for stream, windows in enumerate(streams):
        for words in windows:
            for word in words:
                serial.send(stream, word)
    for group in range(model.GROUPS):
        assert serial.output_words(group) == interleaved.output_words(group)


def test_case_coverage():
    entries, block = make_cases.build_case()
    assert len(entries) < 4000
    assert all(block.points[group] for group in range(model.GROUPS))
    assert sum(block.stream_status(k) & 0xFF for k in range(model.STREAMS)) >= 4
    assert sum(block.stream_status(k) >> 8 for k in range(model.STREAMS)) == 2
    assert [block.group_status(g) for g in range(model.GROUPS)] == [0, 1, 1, 0]

    layer_windows = [lw for group in block.layer_windows for lw in group]
    rounds = [len(model.resolve_ghosts(model.candidate_matrix(lw.phi_hits, lw.z_hits, DEFAULT_CUT)))
              for lw in layer_windows]
    assert max(rounds) >= 3
    short = [window for stream in block.streams for window in stream.windows if window.hit_count < 4]
    assert any(window.hit_count == 0 for window in short) and len(short) >= 8


def test_committed_vectors_match_generator(tmp_path):
    cases = make_cases.REPOSITORY / "tests" / "cases"
    make_cases.write_files(tmp_path)
    for name in ("model_stimulus.hex", "model_points.hex"):
        committed = cases / name
        assert committed.is_file(), f"{committed} missing"
        assert committed.read_text() == (tmp_path / name).read_text(), f"{name} is stale"


def _hex_entries(path: Path):
    data = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    count = int(data[0], 16)
    assert len(data) == count + 1
    return [int(line, 16) for line in data[1:]]


def test_vector_files_replay_through_model():
    cases = make_cases.REPOSITORY / "tests" / "cases"
    stimulus = _hex_entries(cases / "model_stimulus.hex")
    expected = _hex_entries(cases / "model_points.hex")
    block = model.Associator()
    block.send_all((entry >> 32, entry & 0xFFFF_FFFF) for entry in stimulus)
    got = [word for group in range(model.GROUPS) for word in block.output_words(group)]
    assert got == expected
