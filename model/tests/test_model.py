import zlib

import numpy as np
import pytest

from model import mvi_model as mm
from model.gen_cases import CASES, frame_beats, Malformation, SHORT_ROW, run_case
from model.pictures import texture, views


def texture_scalar(x, y, f):
    h = ((x >> 2) * 0x9E3779B1 + (y >> 2) * 0x7FEB352D + f * 0x846CA68B) % 2**32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) % 2**32
    h ^= h >> 12
    return h & 0x3FFFFFFF


# PICTURES

def test_texture_matches_scalar_form():
    for x, y, f in [(0, 0, 0), (5, 9, 1), (1919, 1079, 7), (2100, 3, 65535)]:
        assert int(texture(x, y, f)) == texture_scalar(x, y, f)


def test_right_view_is_shifted_left_view():
    left, right = views("uniform112", 1920, 16, 3)
    assert np.array_equal(right[:, :1920 - 112], left[:, 112:])


# STREAM INPUT

def beats_of(picture):
    return mm.picture_beats(picture)


def test_well_formed_stream_round_trips():
    left, _ = views("zero", 64, 16, 0)
    frames, errors = mm.receive_stream(beats_of(left), [(64, 16)])
    assert np.array_equal(frames[0], left)
    assert errors.word() == 0


def test_short_row_is_padded_with_its_last_pixel():
    left, _ = views("zero", 64, 16, 0)
    beats = frame_beats(left, 64, 16, [Malformation(0, SHORT_ROW, 0, 2, 5)])
    frames, errors = mm.receive_stream(beats, [(64, 16)])
    row = frames[0][2]
    assert np.array_equal(row[:10], left[2, :10])
    assert (row[10:] == left[2, 9]).all()
    assert np.array_equal(frames[0][3:], left[3:])
    assert errors.short_row and not errors.long_row


def test_long_row_drops_beats_up_to_tlast():
    left, _ = views("zero", 64, 16, 0, columns=80)
    beats = frame_beats(left, 64, 16, [Malformation(0, 1, 0, 4, 8)])
    frames, errors = mm.receive_stream(beats, [(64, 16)])
    assert np.array_equal(frames[0], left[:, :64])
    assert errors.long_row and not errors.long_frame


def test_row_without_tlast_swallows_the_next_row():
    left, _ = views("zero", 64, 16, 0)
    beats = beats_of(left)
    beats[31].last = False
    frames, errors = mm.receive_stream(beats + beats_of(left), [(64, 16)] * 2)
    assert np.array_equal(frames[0][0], left[0])
    assert np.array_equal(frames[0][1:15], left[2:16])
    assert (frames[0][15] == left[15, 63]).all()
    assert errors.long_row and errors.short_frame


def test_short_frame_is_filled_and_tuser_starts_the_next():
    left, _ = views("zero", 64, 16, 0)
    beats = beats_of(left)[:5 * 32 + 3]
    frames, errors = mm.receive_stream(beats + beats_of(left), [(64, 16)] * 2)
    assert np.array_equal(frames[0][:5], left[:5])
    assert np.array_equal(frames[0][5, :6], left[5, :6])
    assert (frames[0][5, 6:] == left[5, 5]).all()
    assert (frames[0][6:] == left[5, 5]).all()
    assert np.array_equal(frames[1], left)
    assert errors.short_frame


def test_long_frame_and_leading_beats_are_dropped():
    left, _ = views("zero", 64, 16, 0, rows=18)
    extra = beats_of(left)[16 * 32:]
    for beat in extra:
        beat.user = False
    beats = extra + beats_of(left[:16]) + extra + beats_of(left[:16])
    frames, errors = mm.receive_stream(beats, [(64, 16)] * 2)
    assert len(frames) == 2
    assert np.array_equal(frames[0], left[:16]) and np.array_equal(frames[1], left[:16])
    assert errors.long_frame and not errors.short_frame


# PYRAMID

def test_pyramid_boxes_and_pad_rows():
    g = mm.Geometry(64, 24)
    rng = np.random.default_rng(1)
    y_plane = rng.integers(0, 256, size=(24, 64))
    q = mm.quarter_image(y_plane, g)
    e = mm.eighth_image(q, g)
    assert q.shape == (8, 16) and e.shape == (4, 8)
    assert q[1, 2] == y_plane[4:8, 8:12].sum() >> 4
    assert e[1, 3] == (q[2, 6] + q[2, 7] + q[3, 6] + q[3, 7]) >> 2
    assert (q[6] == q[5]).all() and (q[7] == q[5]).all()
    assert (e[3] == e[2]).all()


def test_quarter_word_layout():
    g = mm.Geometry(1920, 16)
    q = np.tile(np.arange(480) % 256, (4, 1))
    words = mm.quarter_words(q, g)
    row, bank, address, data = words[17]
    assert (row, bank, address) == (0, 0, 17)
    assert data & 0xFF == 476 % 256
    assert (data >> 8 * 31) & 0xFF == 479 % 256


def test_luma_weights():
    assert int(mm.luma(1023 << 20 | 1023 << 10 | 1023)) == 255
    assert int(mm.luma(1023 << 20)) == (77 * 1023) >> 10


# ESTIMATION

def test_equal_costs_keep_the_earliest_candidate():
    g = mm.Geometry(64, 16)
    flat = np.zeros((16, 64), dtype=np.int64)
    estimation = mm.estimate(flat, flat, g)
    for result in estimation.quarter["lr"][1].values():
        assert result.win == 0 and result.best == 0 and result.next == 0
    _, records = estimation.coarse["rl"]
    assert all(tried[0][3] == 0 for tried in records.values())


def test_uniform112_with_matching_previous_field_gives_28():
    g = mm.Geometry(1920, 16)
    left, right = views("uniform112", 1920, 16, 0)
    previous = np.full((g.nby, g.nbx), 28 << 8 | 28, dtype=np.int64)
    estimation = mm.estimate(left, right, g, previous)
    lr, lr_results = estimation.quarter["lr"]
    rl, _ = estimation.quarter["rl"]
    assert (lr[:, 7:] == 28).all()
    assert (rl[:, :g.nbx - 7] == 28).all()
    assert all(lr_results[(bx, 0)].best == 0 for bx in range(7, g.nbx))
    entries = estimation.field
    assert (((entries[:, 7:g.nbx - 7] >> 17) & 3) == 0).all()


def test_candidates_are_clamped_into_the_block_range():
    g = mm.Geometry(1920, 16)
    left, right = views("ramp_edges", 1920, 16, 0)
    previous = np.full((g.nby, g.nbx), 60 << 8 | 60, dtype=np.int64)
    estimation = mm.estimate(left, right, g, previous)
    for direction in ("lr", "rl"):
        for (bx, by), result in estimation.quarter[direction][1].items():
            top = mm.quarter_range(direction, bx, g)
            for _, raw, d, _ in result.candidates:
                assert d == min(max(raw, 0), top)


def test_two_minimum_search():
    g = mm.Geometry(1920, 16)
    left, right = views("ramp", 1920, 16, 0)
    _, results = mm.estimate(left, right, g).quarter["rl"]
    for result in results.values():
        costs = [c for _, _, _, c in result.candidates]
        first = costs.index(min(costs))
        rest = costs[:first] + costs[first + 1:]
        assert result.win == first and result.best == costs[first]
        assert result.next == min(rest)


def test_field_word_packing():
    entries = np.array([[1, 2, 3], [4, 5, 6]], dtype=np.int64)
    words = mm.field_words(entries)
    assert words[(0, 0)] == 1 | 2 << 19
    assert words[(0, 1)] == 3
    assert words[(1, 0)] == 4 | 5 << 19


# RENDERING

def render_subpixel(left, right, entry, slant, line, s, width):
    y = line // 2
    x, c = divmod(s, 3)
    weight = mm.WEIGHTS[(s + slant * line) % 8]
    occ_l, occ_r, d = entry >> 18 & 1, entry >> 17 & 1, 4 * (entry >> 8 & 0xFF)
    top = 16 * (width - 1)
    p_left = min(max(8 * x + ((weight * d) >> 4), 0), top)
    p_right = min(max(8 * x - (((256 - weight) * d) >> 4), 0), top)

    def sample(row, p):
        i, f = p >> 4, p & 15
        shift = 20 - 10 * c
        a = int(row[i]) >> shift & 1023
        b = int(row[min(i + 1, width - 1)]) >> shift & 1023
        return (a * (16 - f) + b * f) >> 4

    sl, sr = sample(left[y], p_left), sample(right[y], p_right)
    if occ_r and not occ_l:
        return sl
    if occ_l and not occ_r:
        return sr
    return (sl * (256 - weight) + sr * weight) >> 8


def test_zero_disparity_view_zero_returns_the_left_row():
    g = mm.Geometry(64, 16)
    left, right = views("uniform112", 64, 16, 2)
    pixels = mm.render_line(left, right, None, 0, 0, g)
    for x in range(0, g.panel_width, 2):
        for c in range(3):
            if (3 * x + c) % 8 == 0:
                shift = 20 - 10 * c
                assert (int(pixels[x]) >> shift) & 1023 == (int(left[0, x // 2]) >> shift) & 1023


def test_render_line_matches_scalar_form():
    g = mm.Geometry(128, 16)
    left, right = views("ramp_edges", 128, 16, 1)
    rng = np.random.default_rng(7)
    entries = rng.integers(0, 1 << 19, size=(1, g.nbx))
    for line, slant in ((0, 1), (5, 3), (31, 7)):
        pixels = mm.render_line(left, right, entries, slant, line, g)
        for s in range(3 * g.panel_width):
            entry = int(entries[line // 32, (s // 3) // 32])
            expected = render_subpixel(left, right, entry, slant, line, s, g.width)
            assert (int(pixels[s // 3]) >> (20 - 10 * (s % 3))) & 1023 == expected


def test_line_crc_covers_beats_lowest_byte_first():
    pixels = np.arange(16, dtype=np.int64) * 0x01020305
    data = b"".join(b.to_bytes(16, "little") for b in mm.panel_beats(pixels))
    assert mm.line_crc(pixels) == zlib.crc32(data)


# CASES

def test_malformed_case_status_and_frames():
    result = run_case(CASES["malformed"])
    assert result.status == 0xA56D
    assert len(result.estimations) == 3 and len(result.renders) == 2


@pytest.mark.parametrize("name", ["ramp_edges", "resize"])
def test_cases_run(name):
    case = CASES[name]
    result = run_case(case)
    for k, rendered in enumerate(result.renders):
        assert len(rendered.crcs) == 2 * case.sizes[k][1]


def test_committed_cases_match_the_generator(tmp_path):
    from model.gen_cases import CASE_ROOT, main

    main(["--out", str(tmp_path)])
    generated = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*.hex"))
    committed = sorted(p.relative_to(CASE_ROOT) for p in CASE_ROOT.rglob("*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_text() == (CASE_ROOT / name).read_text(), name


def test_well_formed_beats_deliver_the_case_pictures():
    from model.gen_cases import stream_beats

    case = CASES["resize"]
    for stream in range(4):
        count = len(case.sizes) if stream < 2 else case.renders
        frames, errors = mm.receive_stream(stream_beats(case, stream, count), case.sizes)
        assert errors.word() == 0 and len(frames) == count
        for k, frame in enumerate(frames):
            assert np.array_equal(frame, views(case.profile, *case.sizes[k], k)[stream % 2])
