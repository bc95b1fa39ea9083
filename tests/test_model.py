"""Tests of the reference model, the helical workload and the arbiter cycle model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cycle_model  # noqa: E402
import make_cases  # noqa: E402
import tpr_model  # noqa: E402
import workload  # noqa: E402
from tpr_model import chan_word, coef_word, geometry, row_blend, view_blend  # noqa: E402


def position(acc):
    """Coefficient and channel words whose accumulator is exactly acc (|acc| <= 2**29)."""
    high, low = divmod(acc, 16384)
    return coef_word(0, high, low, 0), chan_word(16384, 1, 0, 0)


# GEOMETRY

@pytest.mark.parametrize("acc, expected", [
    (0, (0, 0, 0)),
    (8191, (0, 0, 0)),
    (8192, (0, 1, 0)),
    (-8192, (0, 0, 0)),
    (-8193, (0, 0, 1)),
    (-(1 << 29), (0, 0, 1)),
    (1023 * 16384, (0, 1023, 0)),
    (1024 * 16384, (1, 0, 0)),
    (14 * 1024 * 16384, (14, 0, 0)),
    (15359 * 16384 + 8191, (14, 1023, 0)),
    (15359 * 16384 + 8192, (14, 1023, 1)),
    ((1 << 29) - 1, (14, 1023, 1)),
])
def test_geometry_edges(acc, expected):
    assert geometry(*position(acc)) == expected


def test_geometry_terms_and_signs():
    coef = coef_word(-1, -2, 3, -32768)
    chan = chan_word(-16384, 32767, -32768, 65535)
    acc = (-1 << 14) + (-2) * (-16384) + 3 * 32767 + (-32768) * (-32768)
    assert tpr_model.row_position(coef, chan) == (acc + 8192) >> 14
    assert tpr_model.split_coef(coef) == (-1, -2, 3, -32768)
    assert tpr_model.split_chan(chan) == (-16384, 32767, -32768, 65535)


def test_geometry_extremes_fit_36_bits():
    for a in (-32768, 32767):
        for term in (-32768, 32767):
            coef = coef_word(a, -32768, -32768, -32768)
            chan = chan_word(term, term, term, 0)
            acc = (a << 14) + 3 * (-32768) * term
            assert -(1 << 35) <= acc < (1 << 35)
            assert tpr_model.row_position(coef, chan) == (acc + 8192) >> 14


# BLENDS

@pytest.mark.parametrize("low, high, fraction, expected", [
    (1000, 2000, 0, 1000),
    (0, 65535, 1023, 65471),
    (65535, 0, 1023, 64),
    (0, 65535, 512, 32768),
    (65535, 0, 512, 32768),
    (100, 101, 511, 100),
    (100, 101, 512, 101),
    (101, 100, 512, 101),
    (101, 100, 513, 100),
])
def test_row_blend(low, high, fraction, expected):
    assert row_blend(low, high, fraction) == expected


@pytest.mark.parametrize("value0, value1, weight, expected", [
    (1234, 60000, 0, 1234),
    (0, 65535, 65535, 65534),
    (65535, 0, 65535, 1),
    (0, 65535, 32768, 32768),
    (65535, 0, 32768, 32768),
    (7, 8, 32767, 7),
    (8, 7, 32768, 8),
])
def test_view_blend(value0, value1, weight, expected):
    assert view_blend(value0, value1, weight) == expected


def test_blends_stay_in_range():
    for low in (0, 1, 32767, 65534, 65535):
        for high in (0, 1, 32768, 65534, 65535):
            for fraction in (0, 1, 511, 512, 1022, 1023):
                assert 0 <= row_blend(low, high, fraction) <= 65535
            for weight in (0, 1, 32767, 32768, 65534, 65535):
                assert 0 <= view_blend(low, high, weight) <= 65535


# WORDS AND BANKS

def test_ray_word_fields():
    word = tpr_model.ray_word(0xBEEF, 63, 1, 31, 29)
    assert word == 0xDFFFBEEF
    assert tpr_model.split_ray(word) == {"value": 0xBEEF, "plane": 63, "clip": 1, "channel": 31, "tile": 13}


def test_tile_beats_and_bank_reads():
    tile = [[[(view << 15) | (channel << 8) | (row << 4) | 5 for row in range(16)]
             for channel in range(32)] for view in range(2)]
    beats = tpr_model.tile_beats(tile)
    assert beats[0] & 0xFFFF == tile[0][0][0]
    assert beats[0b1_00101_11] >> 48 == tile[1][5][15]
    banks = [[None] * 512 for _ in range(8)]
    tpr_model.write_tile(banks, 3, beats)
    assert all(word is not None for bank in banks for word in bank[384:])
    for row in range(15):
        for channel in (0, 17, 31):
            samples = tpr_model.ray_samples(banks, 3, row, channel)
            assert samples == [tile[0][channel][row], tile[0][channel][row + 1],
                               tile[1][channel][row], tile[1][channel][row + 1]]


# FOUR-BANK ORGANIZATION

def wide_mismatches():
    """Samples read through the four wide banks that differ from the tiles written, over every ray position."""
    rng = random.Random(11)
    narrow = [[0] * 512 for _ in range(8)]
    wide = [[0] * 512 for _ in range(tpr_model.WIDE_BANKS)]
    tiles = []
    for slot in range(tpr_model.SLOTS):
        tile = [[[rng.randrange(65536) for _ in range(16)] for _ in range(32)] for _ in range(2)]
        beats = tpr_model.tile_beats(tile)
        tpr_model.write_tile(narrow, slot, beats)
        tpr_model.wide_write_tile(wide, slot, beats)
        tiles.append(tile)
    mismatches = 0
    for slot, tile in enumerate(tiles):
        for row in range(15):
            for channel in range(32):
                expected = [tile[0][channel][row], tile[0][channel][row + 1],
                            tile[1][channel][row], tile[1][channel][row + 1]]
                assert tpr_model.ray_samples(narrow, slot, row, channel) == expected
                mismatches += tpr_model.wide_samples(wide, slot, row, channel) != expected
    return mismatches


def test_wide_map_reads_the_rows_written():
    assert wide_mismatches() == 0


def test_wide_reads_per_ray():
    for row in range(15):
        reads = tpr_model.wide_reads(2, row, 9)
        assert len(reads) == (4 if row % 2 else 2)
        groups = {bank: (address >> 5) & 3 for bank, address in reads.items()}
        assert all(address >> 7 == 2 and address & 31 == 9 for address in reads.values())
        own = (row >> 1) & 1
        assert groups[own] == groups[2 + own] == row // 4
        if row % 2:
            assert groups[1 - own] == groups[3 - own] == row // 4 + own


def test_wide_write_halves():
    word = 0x4444_3333_2222_1111
    beats = [0] * 256
    beats[128 + 4 * 7 + 2] = word
    banks = [[0] * 512 for _ in range(tpr_model.WIDE_BANKS)]
    tpr_model.wide_write_tile(banks, 1, beats)
    address = tpr_model.word_address(1, 2, 7)
    assert banks[2][address] == 0x2222_1111 and banks[3][address] == 0x4444_3333
    assert sum(word != 0 for bank in banks for word in bank) == 2


def other_group_kept(slot, row, channel):
    """A wrong map: the lower half of an odd row is always taken in the same group."""
    reads = {}
    for view in (0, 1):
        for k in ({(row >> 1) & 1, 1 - ((row >> 1) & 1)} if row & 1 else {(row >> 1) & 1}):
            reads[2 * view + k] = tpr_model.word_address(slot, row >> 2, channel)
    return reads


def next_group_for_the_other_class(slot, row, channel):
    """A wrong map: the lower half of an odd row taken one group up when r[1] is 0."""
    pair_class = (row >> 1) & 1
    reads = {}
    for view in (0, 1):
        reads[2 * view + pair_class] = tpr_model.word_address(slot, row >> 2, channel)
        if row & 1:
            reads[2 * view + 1 - pair_class] = tpr_model.word_address(slot, (row >> 2) + 1 - pair_class, channel)
    return reads


@pytest.mark.parametrize("wrong_map", [other_group_kept, next_group_for_the_other_class])
def test_wrong_wide_map_is_caught(monkeypatch, wrong_map):
    monkeypatch.setattr(tpr_model, "wide_reads", wrong_map)
    assert wide_mismatches() > 0


# RAY ORDER

@pytest.mark.parametrize("planes", [1, 2, 5, 16, 48, 64])
@pytest.mark.parametrize("lanes", [1, 2])
def test_every_ray_once_per_tile(planes, lanes):
    order = tpr_model.beat_order(planes, lanes)
    rays = [ray for beat in order for ray in beat]
    assert len(order) == 16 * planes
    assert sorted(rays) == [(p, c) for p in range(planes) for c in range(32)]


def test_two_lane_order():
    order = tpr_model.beat_order(5, 2)
    assert order[0] == ((0, 0), (2, 1))
    assert order[15] == ((0, 30), (2, 31))
    assert order[16] == ((1, 0), (3, 1))
    assert order[47] == ((2, 30), (4, 31))
    assert order[48] == ((3, 0), (0, 1))
    assert order[79] == ((4, 30), (1, 31))


def test_one_lane_order():
    order = tpr_model.beat_order(3, 1)
    assert order[0] == ((0, 0), (0, 1))
    assert order[15] == ((0, 30), (0, 31))
    assert order[16] == ((1, 0), (1, 1))
    assert tpr_model.lane_order(3, 1, 0)[33] == (1, 1)


def test_stream_framing():
    chans = [chan_word(0, 0, 0, 0)] * 1024
    coefs = [coef_word(1024 * p, 0, 0, 0) for p in range(64)]
    tile = [[[0] * 16 for _ in range(32)] for _ in range(2)]
    stream = [(t, t == 0, tpr_model.tile_beats(tile)) for t in range(3)] * 2
    beats, _ = tpr_model.run(coefs, chans, stream, 3, 2)
    assert len(beats) == 6 * 48
    assert [i for i, beat in enumerate(beats) if beat.last] == [47 + 48 * k for k in range(6)]
    assert [i for i, beat in enumerate(beats) if beat.first] == [0, 144]
    assert tpr_model.split_ray(beats[48 + 47].data >> 32) == {
        "value": 0, "plane": 0, "clip": 0, "channel": 31, "tile": 1}


# NUMBERING RULE

def test_numbering_rule_pairs():
    half = workload.PLANES // 2
    seen = set()
    for p in range(half):
        centre, tilt = workload.numbered_plane(p)
        assert workload.numbered_plane(p + half) == (centre + 4, tilt)
        seen.update({(centre, tilt), (centre + 4, tilt)})
    assert len(seen) == workload.PLANES


def test_numbering_rule_rows_about_two_apart():
    coefs = workload.helical_planes()
    chans = workload.helical_channels()
    half = workload.PLANES // 2
    compatible = 0
    total = 0
    for p in range(half):
        for n in range(0, workload.CHANNELS, 2):
            y0 = tpr_model.row_position(coefs[p], chans[n])
            y1 = tpr_model.row_position(coefs[p + half], chans[n + 1])
            assert 2 * 1024 - 64 <= y1 - y0 <= 2.3 * 1024
            compatible += (geometry(coefs[p + half], chans[n + 1])[0] - geometry(coefs[p], chans[n])[0]) % 4 == 2
            total += 1
    assert compatible / total >= 0.8


def test_helical_rows_stay_on_detector():
    coefs = workload.helical_planes()
    chans = workload.helical_channels()
    rows = [tpr_model.row_position(coefs[p], chans[n]) for p in range(48) for n in range(0, 768, 7)]
    assert 0 <= min(rows) and max(rows) <= tpr_model.ROW_MAX


# THROUGHPUT

def test_rate_with_numbering_rule():
    result = cycle_model.simulate(cycle_model.helical_rows(workload.helical_planes()))
    assert result["rate"] >= 0.6


def test_rate_without_numbering_rule_is_lower():
    rule = cycle_model.simulate(cycle_model.helical_rows(workload.helical_planes()))["rate"]
    natural = cycle_model.simulate(cycle_model.helical_rows(workload.helical_planes(workload.natural_plane)))
    assert natural["rate"] < 0.6 < rule


def test_peak_issues_every_cycle():
    result = cycle_model.simulate(cycle_model.peak_rows())
    assert result["cycles"] == workload.PEAK_PLANES * workload.PEAK_TILES * 16
    assert result["rate"] == 1.0


def test_peak_1l_issues_every_cycle():
    result = cycle_model.simulate(cycle_model.peak_1l_rows())
    assert result["cycles"] == workload.PEAK_1L_PLANES * workload.PEAK_1L_TILES * 32
    assert result["rate"] == 1.0


def test_peak_1l_rays_on_odd_rows():
    rows = cycle_model.peak_1l_rows()[0]
    assert all(row % 2 for row in rows)
    assert {row % 4 for row in rows} == {1, 3}
    assert 32 * workload.PEAK_1L_PLANES == tpr_model.TILE_BEATS


def test_peak_1l_case_refuses_an_even_row(monkeypatch):
    coefs = workload.peak_1l_planes()
    monkeypatch.setattr(workload, "peak_1l_planes", lambda: [coefs[0] - 512] + coefs[1:])
    with pytest.raises(ValueError, match="even row"):
        make_cases.peak_1l_case()


def test_arbiter_alternates_priority():
    assert cycle_model.simulate([[0] * 10, [1] * 5 + [2] * 5], depth=100)["cycles"] == 15
    assert cycle_model.simulate([[0] * 10, [2] * 10], depth=100)["cycles"] == 10
    assert cycle_model.simulate([[3] * 10, [1] * 10], depth=100)["cycles"] == 10


# GENERATED CASES

@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_committed_cases_are_current(name, tmp_path):
    build, with_rows = make_cases.CASES[name]
    make_cases.write_case(tmp_path, *build(), with_rows)
    committed = make_cases.CASES_FOLDER / name
    for generated in sorted(tmp_path.iterdir()):
        assert (committed / generated.name).read_text() == generated.read_text(), generated.name
    assert sorted(path.name for path in committed.iterdir()) == sorted(path.name for path in tmp_path.iterdir())


def test_case_sizes():
    for name in make_cases.CASES:
        folder = make_cases.CASES_FOLDER / name
        config = [int(line, 16) for line in (folder / "config.hex").read_text().splitlines()[1:]]
        planes, tiles, views, beats = config[:4]
        assert config[4:] == [0] * 4 and beats == 16 * planes * tiles
        lines = {path.name: len(path.read_text().splitlines()) - 1 for path in folder.glob("*.hex")}
        assert lines["coef.hex"] == 64 and lines["chan.hex"] == 1024
        assert lines["tiles.hex"] == views * tiles * 256
        assert lines["expected.hex"] == lines["expected_lanes1.hex"] == views * beats
