import json
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import angle_model  # noqa: E402
import make_cases  # noqa: E402
from angle_model import (  # noqa: E402
    ANGLE_MISS,
    COUNTED,
    GATE_MISS,
    Hit,
    Histogram,
    Settings,
    Track,
    evaluate_pair,
    find_peak,
    pack_hit,
    pack_track,
    result_beats,
    run,
    split_groups,
    split_windows,
    unpack_hit,
    unpack_track,
    word_address,
)


def make_track(**fields):
    values = dict(xc=0, yc=0, scale=0, id=0, t0=0, offset=0, slope=0)
    values.update(fields)
    return Track(**values)


# PAIR ARITHMETIC

def test_pair_in_range():
    track = make_track(xc=1608, yc=800, scale=0x4000, id=0x42, t0=1000, offset=-20, slope=300)
    pair = evaluate_pair(track, Hit(110, 57, 1500), Settings(40, 1, 400, 3))
    assert (pair.dx, pair.dy, pair.r2, pair.r) == (152, 112, 35648, 188)
    assert (pair.angle, pair.t_expected, pair.residual) == (47, 1035, 465)
    assert (pair.outcome, pair.angle_bin, pair.residual_bin) == (COUNTED, 3, 8)
    assert word_address(3, 8) == 14


def test_negative_slope_floors():
    track = make_track(xc=1608, yc=800, scale=0x4000, t0=1000, offset=-20, slope=-5)
    pair = evaluate_pair(track, Hit(110, 57, 1500), Settings(40, 1, 400, 3))
    assert (pair.t_expected, pair.residual) == (979, 521)
    assert (pair.outcome, pair.angle_bin, pair.residual_bin) == (COUNTED, 3, 15)


def test_time_wraps():
    track = make_track(t0=0xFFFF00, offset=0x200)
    pair = evaluate_pair(track, Hit(0, 0, 0x80), Settings(0, 0, -128, 0))
    assert (pair.t_expected, pair.residual) == (256, -128)
    assert (pair.outcome, pair.angle_bin, pair.residual_bin) == (COUNTED, 0, 0)

    pair = evaluate_pair(track, Hit(0, 0, 256 + 0x800000), Settings(0, 0, -128, 0))
    assert (pair.residual, pair.outcome) == (-8388608, GATE_MISS)


def test_radius_clamps():
    track = make_track(scale=0xFFFF)
    pair = evaluate_pair(track, Hit(4095, 4095, 0), Settings(0, 9, 0, 0))
    assert (pair.dx, pair.r2, pair.r, pair.angle) == (65520, 8585740800, 32767, 32766)
    assert (pair.outcome, pair.angle_bin, pair.residual_bin) == (COUNTED, 63, 0)

    pair = evaluate_pair(track, Hit(4095, 4095, 0), Settings(0, 8, 0, 0))
    assert pair.outcome == ANGLE_MISS


def test_fine_angle_range():
    track = make_track(scale=0xFFFF)
    pair = evaluate_pair(track, Hit(4095, 4095, 0), Settings(0, 8, 0, 0), 128)
    assert (pair.outcome, pair.angle_bin) == (COUNTED, 127)

    pair = evaluate_pair(track, Hit(4095, 4095, 0), Settings(0, 7, 0, 0), 128)
    assert pair.outcome == ANGLE_MISS

    pair = evaluate_pair(track, Hit(1, 0, 0), Settings(0, 0, 0, 0), 128)
    assert (pair.angle, pair.outcome, pair.angle_bin) == (15, COUNTED, 15)


def test_angle_miss_before_gate():
    track = make_track(scale=0xFFFF)
    pair = evaluate_pair(track, Hit(1, 0, 5000), Settings(100, 0, 0, 0))
    assert (pair.angle, pair.outcome) == (15, ANGLE_MISS)


# FORMATS

def test_packing():
    hit = Hit(0x123, 0x456, 0x789ABC)
    assert pack_hit(hit) == 0x789ABC456123
    assert unpack_hit(0x789ABC456123) == hit

    track = Track(xc=0x1111, yc=0x2222, scale=0x3333, id=0x4444, t0=0x555555, offset=-2, slope=-32768)
    assert pack_track(track, spare=0x66) == (0x4444333322221111, 0x8000FFFE55555566)
    assert unpack_track(0x4444333322221111, 0x8000FFFE55555566) == track


def test_result_beats():
    assert result_beats(0xBEEF, 2, (9, 4, 3), 6) == (0xBEEF0894, 0x00300006)
    assert result_beats(0xBEEF, 2, (9, 4, 3), 2**20 + 5) == (0xBEEF0894, 0x003FFFFF)


def test_fine_result_beats():
    assert result_beats(0xBEEF, 2, (9, 4, 3), 6, 128) == (0xBEEF1094, 0x00300006)
    assert result_beats(0xBEEF, 2, (127, 15, 2295), 1, 128) == (0xBEEF17FF, 0x8F700001)


# HISTOGRAM AND PEAK

def test_saturation():
    histogram = Histogram()
    saturated = sum(histogram.increment(5, 1) for _ in range(300))
    histogram.increment(5, 2)
    assert histogram.get(5, 1) == 255
    assert saturated == 45
    assert histogram.words[20] == 0x0001FF00


def check_tie_rule():
    histogram = Histogram()
    histogram.set(10, 5, 3)
    histogram.set(40, 9, 3)
    assert find_peak(histogram) == (9, 4, 3)


def test_tie_takes_lowest_index():
    check_tie_rule()


def test_edges_count_as_zero():
    histogram = Histogram()
    histogram.set(0, 0, 7)
    assert find_peak(histogram) == (0, 0, 7)

    histogram = Histogram()
    histogram.set(63, 15, 9)
    assert find_peak(histogram) == (62, 14, 9)


def test_fine_histogram():
    histogram = Histogram(128)
    assert len(histogram.words) == 512
    histogram.set(127, 15, 9)
    assert histogram.words[511] == 0x09000000
    assert find_peak(histogram) == (126, 14, 9)

    # bins whose words differ in address bit 8 alone are apart
    histogram = Histogram(128)
    histogram.set(5, 6, 4)
    histogram.set(69, 6, 5)
    assert word_address(69, 6) == word_address(5, 6) | 0x100
    assert find_peak(histogram) == (68, 5, 5)


def test_empty_histogram():
    assert find_peak(Histogram()) == (0, 0, 0)
    assert result_beats(0xBEEF, 2, find_peak(Histogram()), 0) == (0xBEEF0800, 0)


def test_tests_catch_highest_index_tie(monkeypatch):
    def highest_wins(candidate_sum, candidate_index, best_sum, best_index):
        if candidate_sum != best_sum:
            return candidate_sum > best_sum
        return candidate_index > best_index

    monkeypatch.setattr(angle_model, "peak_wins", highest_wins)
    with pytest.raises(AssertionError):
        check_tie_rule()


# WINDOWS AND GROUPS

def test_run():
    settings = Settings(0, 0, 0, 0)
    groups = [
        [make_track(scale=0x8000, id=1), make_track(scale=0x8000, id=2, offset=2)],
        [make_track(id=3)],
    ]
    windows = [
        [Hit(1, 0, 3), Hit(1, 0, 3), Hit(2, 0, 100)],
        [Hit(5, 5, 20)],
    ]
    beats, counters = run(settings, groups, windows, 3)
    assert beats == [
        (0x00010072, 0),
        (0x00200002, 0),
        (0x00020470, 0),
        (0x00200002, 1),
        (0x00030000, 0),
        (0x00000000, 1),
    ]
    assert counters["WINDOWS"] == 2
    assert (counters["PAIRS_IN_0"], counters["GATE_MISS_0"]) == (2, 2)
    assert (counters["PAIRS_IN_1"], counters["GATE_MISS_1"]) == (2, 1)
    assert counters["ANGLE_MISS_0"] == counters["SATURATED_0"] == counters["PAIRS_IN_2"] == 0


def test_group_rule():
    beats = []
    for index in range(5):
        beat0, beat1 = pack_track(make_track(id=index))
        beats += [(beat0, 1), (beat1, int(index == 4))]
    groups = split_groups(beats, 3)
    assert [[track.id for track in group] for group in groups] == [[0, 1, 2], [3, 4]]


# CASE FILES

def test_fine_run():
    groups = [[make_track(scale=0x1000, id=1)]]
    windows = [[Hit(127, 0, 0), Hit(127, 0, 0), Hit(60, 0, 0)]]
    beats, counters = run(Settings(0, 0, 0, 0), groups, windows, 3, 128)
    assert beats == [(0x000107E0, 0), (0x00200003, 1)]
    assert counters["PAIRS_IN_0"] == 3

    beats, counters = run(Settings(0, 0, 0, 0), groups, windows, 3)
    assert beats == [(0x000103B0, 0), (0x00100001, 1)]
    assert (counters["PAIRS_IN_0"], counters["ANGLE_MISS_0"]) == (1, 2)


def test_case_files_current(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["make_cases.py", str(tmp_path)])
    make_cases.main()
    committed = ROOT / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert names == sorted(path.name for path in committed.glob("*.hex"))
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name


DESIGNS = ["design.json", *sorted(str(path.relative_to(ROOT)) for path in (ROOT / "designs").glob("*.json"))]


def block_lanes():
    source = (ROOT / "rtl" / "angle_engine.sv").read_text()
    default = re.search(r"^`define\s+ANGLE_ENGINE_LANES\s+(\d+)\s*$", source, re.MULTILINE)
    assert default, "rtl/angle_engine.sv sets no default for ANGLE_ENGINE_LANES"
    return int(default.group(1))


def design_define(path, wanted):
    for define in json.loads(path.read_text()).get("defines") or []:
        name, _, value = define.partition("=")
        if name == wanted:
            return int(value)
    return None


def design_lanes(path):
    return design_define(path, "ANGLE_ENGINE_LANES") or block_lanes()


def design_bins(path):
    return design_define(path, "ANGLE_ENGINE_BINS") or angle_model.ANGLE_BINS


def read_hex(name):
    lines = (ROOT / "tests" / "cases" / name).read_text().splitlines()
    assert lines[0].startswith("// Generated by model/make_cases.py"), name
    return [int(line, 16) for line in lines[1:]]


def test_stream_lanes_match_rtl():
    assert block_lanes() == make_cases.LANES


STREAMS = [(lanes, angle_model.ANGLE_BINS) for lanes in make_cases.STREAM_LANES]
STREAMS.append((make_cases.LANES, make_cases.FINE_ANGLE_BINS))


@pytest.mark.parametrize("design", DESIGNS)
def test_every_design_has_its_stream(design):
    lanes = design_lanes(ROOT / design)
    bins = design_bins(ROOT / design)
    assert (lanes, bins) in STREAMS
    assert (ROOT / "tests" / "cases" / make_cases.stream_name("case_sizes", lanes, bins)).is_file()


@pytest.mark.parametrize("angle_bins", [angle_model.ANGLE_BINS, make_cases.FINE_ANGLE_BINS])
def test_committed_pair_cases_against_model(angle_bins):
    values = read_hex(make_cases.stream_name("pair_cases", make_cases.LANES, angle_bins))
    records = [values[index:index + make_cases.PAIR_CASE_LINES]
               for index in range(0, len(values), make_cases.PAIR_CASE_LINES)]
    assert len(records) == read_hex(make_cases.stream_name("case_sizes", make_cases.LANES, angle_bins))[0]
    high = 0
    for record in records:
        angle_min, angle_shift, gate_low, gate_shift, beat0, beat1, hit = record[:7]
        settings = Settings(angle_min, angle_shift, angle_model.to_signed(gate_low, 24), gate_shift)
        track = unpack_track(beat0, beat1)
        pair = evaluate_pair(track, unpack_hit(hit), settings, angle_bins)
        counted = pair.outcome == COUNTED
        assert record[11] == pair.outcome
        assert record[12:14] == ([pair.angle_bin, pair.residual_bin] if counted else [0, 0])
        histogram = Histogram(angle_bins)
        if counted:
            histogram.increment(pair.angle_bin, pair.residual_bin)
        assert record[14:] == list(result_beats(track.id, 0, find_peak(histogram), int(counted), angle_bins))
        high += counted and pair.angle_bin >= angle_model.ANGLE_BINS
    assert (high > 0) == (angle_bins > angle_model.ANGLE_BINS)


@pytest.mark.parametrize("lanes, angle_bins", STREAMS)
def test_committed_stream_against_model(lanes, angle_bins):
    def read(name):
        return read_hex(make_cases.stream_name(name, lanes, angle_bins))

    sizes = read("case_sizes")
    pair_count, stream_lanes, hit_count, track_count, result_count, window_count = sizes
    assert len(read_hex(make_cases.stream_name("pair_cases", make_cases.LANES, angle_bins))) == \
        make_cases.PAIR_CASE_LINES * pair_count
    assert stream_lanes == lanes

    angle_min, angle_shift, gate_low, gate_shift = read("stream_settings")
    settings = Settings(angle_min, angle_shift, angle_model.to_signed(gate_low, 24), gate_shift)
    assert settings == make_cases.STREAM_SETTINGS

    tracks = [(word & (2**64 - 1), word >> 64) for word in read("stream_tracks")]
    hits = [(word & (2**48 - 1), word >> 48) for word in read("stream_hits")]
    results = [(word & (2**32 - 1), word >> 32) for word in read("stream_results")]
    counters = read("stream_counters")
    assert (len(tracks), len(hits), len(results)) == (track_count, hit_count, result_count)

    windows = split_windows(hits)
    assert len(windows) == window_count
    expected_results, expected_counters = run(settings, split_groups(tracks, lanes), windows, lanes, angle_bins)
    assert results == expected_results
    names = ["WINDOWS"] + [f"{name}_{lane}" for lane in range(lanes) for name in make_cases.COUNTER_NAMES]
    assert counters == [expected_counters[name] for name in names]
    make_cases.check_stream(tracks, hits, results, expected_counters, lanes, angle_bins)


@pytest.mark.parametrize("lanes", [4, 5])
def test_stream_for_other_lane_counts(tmp_path, monkeypatch, lanes):
    monkeypatch.setattr(sys, "argv", ["make_cases.py", str(tmp_path), "--lanes", str(lanes)])
    make_cases.main()
    heading, *sizes = (tmp_path / f"case_sizes_{lanes}lane.hex").read_text().splitlines()
    assert int(sizes[1], 16) == lanes
    assert ("--lanes" in heading) == (lanes not in make_cases.STREAM_LANES)
    counters = (tmp_path / f"stream_counters_{lanes}lane.hex").read_text().splitlines()[1:]
    assert len(counters) == 1 + 4 * lanes
    assert not (tmp_path / "case_sizes.hex").exists()
