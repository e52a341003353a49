import math
from dataclasses import dataclass, field

ANGLE_BINS = 64
RESIDUAL_BINS = 16
BIN_LIMIT = 255
R2_LIMIT = 2**30 - 1
PAIRS_LIMIT = 2**20 - 1
TIME_MODULUS = 2**24
COUNTER_MODULUS = 2**32

COUNTED = 0
ANGLE_MISS = 1
GATE_MISS = 2


# FORMATS

@dataclass(frozen=True)
class Settings:
    angle_min: int = 0
    angle_shift: int = 0
    gate_low: int = 0  # signed
    gate_shift: int = 0


@dataclass(frozen=True)
class Track:
    xc: int
    yc: int
    scale: int
    id: int
    t0: int
    offset: int  # signed
    slope: int  # signed


@dataclass(frozen=True)
class Hit:
    x: int
    y: int
    t: int


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_hit(hit):
    return (hit.t << 24) | (hit.y << 12) | hit.x


def unpack_hit(word):
    return Hit(x=word & 0xFFF, y=(word >> 12) & 0xFFF, t=(word >> 24) & 0xFFFFFF)


def pack_track(track, spare=0):
    beat0 = (track.id << 48) | (track.scale << 32) | (track.yc << 16) | track.xc
    beat1 = (to_unsigned(track.slope, 16) << 48) | (to_unsigned(track.offset, 16) << 32)
    beat1 |= (track.t0 << 8) | spare
    return beat0, beat1


def unpack_track(beat0, beat1):
    return Track(
        xc=beat0 & 0xFFFF,
        yc=(beat0 >> 16) & 0xFFFF,
        scale=(beat0 >> 32) & 0xFFFF,
        id=(beat0 >> 48) & 0xFFFF,
        t0=(beat1 >> 8) & 0xFFFFFF,
        offset=to_signed(beat1 >> 32, 16),
        slope=to_signed(beat1 >> 48, 16),
    )


# LANE ARITHMETIC

def center_offsets(track, hit):
    return 16 * hit.x - track.xc, 16 * hit.y - track.yc


def radius_squared(dx, dy):
    return dx * dx + dy * dy


def radius(r2):
    return math.isqrt(min(r2, R2_LIMIT))


def emission_angle(r, scale):
    return (r * scale) >> 16


def expected_time(track, angle):
    # Python's >> floors, which the negative slopes need.
    return (track.t0 + track.offset + ((track.slope * angle) >> 8)) % TIME_MODULUS


def time_residual(t, t_expected):
    return to_signed(t - t_expected, 24)


def angle_bin(angle, settings, angle_bins=ANGLE_BINS):
    da = angle - settings.angle_min
    if da < 0 or (da >> settings.angle_shift) >= angle_bins:
        return None
    return da >> settings.angle_shift


def residual_bin(residual, settings):
    dr = residual - settings.gate_low
    if dr < 0 or (dr >> settings.gate_shift) >= RESIDUAL_BINS:
        return None
    return dr >> settings.gate_shift


@dataclass(frozen=True)
class Pair:
    dx: int
    dy: int
    r2: int
    r: int
    angle: int
    t_expected: int
    residual: int
    outcome: int
    angle_bin: int
    residual_bin: int


def evaluate_pair(track, hit, settings, angle_bins=ANGLE_BINS):
    dx, dy = center_offsets(track, hit)
    r2 = radius_squared(dx, dy)
    r = radius(r2)
    angle = emission_angle(r, track.scale)
    t_expected = expected_time(track, angle)
    residual = time_residual(hit.t, t_expected)
    a = angle_bin(angle, settings, angle_bins)
    b = residual_bin(residual, settings)

    if a is None:
        outcome = ANGLE_MISS
    elif b is None:
        outcome = GATE_MISS
    else:
        outcome = COUNTED
    return Pair(dx, dy, r2, r, angle, t_expected, residual, outcome, a, b)


# HISTOGRAM

def word_address(a, r):
    return (a << 2) | (r >> 2)


def byte_lane(r):
    return r & 3


class Histogram:
    def __init__(self, angle_bins=ANGLE_BINS):
        self.angle_bins = angle_bins
        self.words = [0] * (angle_bins * RESIDUAL_BINS // 4)

    def get(self, a, r):
        return (self.words[word_address(a, r)] >> (8 * byte_lane(r))) & 0xFF

    def set(self, a, r, count):
        address = word_address(a, r)
        shift = 8 * byte_lane(r)
        self.words[address] = (self.words[address] & ~(0xFF << shift)) | (count << shift)

    def increment(self, a, r):
        """Count one pair into bin (a, r) and return True when the bin was already full."""
        count = self.get(a, r)
        if count == BIN_LIMIT:
            return True
        self.set(a, r, count + 1)
        return False

    def clear(self):
        self.words = [0] * len(self.words)


# PEAK FINDER

def cluster_sum(histogram, a, r):
    total = 0
    for na in range(a - 1, a + 2):
        for nr in range(r - 1, r + 2):
            if 0 <= na < histogram.angle_bins and 0 <= nr < RESIDUAL_BINS:
                total += histogram.get(na, nr)
    return total


def peak_wins(candidate_sum, candidate_index, best_sum, best_index):
    if candidate_sum != best_sum:
        return candidate_sum > best_sum
    return candidate_index < best_index


def find_peak(histogram):
    best = (0, 0, 0)
    best_index = 0
    for a in range(histogram.angle_bins):
        for r in range(RESIDUAL_BINS):
            total = cluster_sum(histogram, a, r)
            index = RESIDUAL_BINS * a + r
            if peak_wins(total, index, best[2], best_index):
                best = (a, r, total)
                best_index = index
    return best


# RESULTS

def result_beats(track_id, lane, peak, pairs, angle_bins=ANGLE_BINS):
    a, r, total = peak
    lane_shift = 4 + (angle_bins - 1).bit_length()
    beat0 = (track_id << 16) | (lane << lane_shift) | (a << 4) | r
    beat1 = (total << 20) | min(pairs, PAIRS_LIMIT)
    return beat0, beat1


# WINDOWS AND GROUPS

def split_windows(hit_beats):
    """Cut (word, last) hit beats into windows of Hit."""
    windows, current = [], []
    for word, last in hit_beats:
        current.append(unpack_hit(word))
        if last:
            windows.append(current)
            current = []
    return windows


def split_groups(track_beats, lanes):
    """Cut (data, last) track beats into groups of Track, reading last on beat 1 only."""
    groups, current = [], []
    beat0 = None
    for data, last in track_beats:
        if beat0 is None:
            beat0 = data
            continue
        current.append(unpack_track(beat0, data))
        beat0 = None
        if last or len(current) == lanes:
            groups.append(current)
            current = []
    return groups


def empty_counters(lanes):
    counters = {"WINDOWS": 0}
    for lane in range(lanes):
        for name in ("PAIRS_IN", "ANGLE_MISS", "GATE_MISS", "SATURATED"):
            counters[f"{name}_{lane}"] = 0
    return counters


def run_window(settings, group, hits, counters, angle_bins=ANGLE_BINS):
    beats = []
    for lane, track in enumerate(group):
        histogram = Histogram(angle_bins)
        pairs = 0
        for hit in hits:
            pair = evaluate_pair(track, hit, settings, angle_bins)
            if pair.outcome == ANGLE_MISS:
                counters[f"ANGLE_MISS_{lane}"] += 1
                continue
            if pair.outcome == GATE_MISS:
                counters[f"GATE_MISS_{lane}"] += 1
                continue
            pairs += 1
            counters[f"PAIRS_IN_{lane}"] += 1
            if histogram.increment(pair.angle_bin, pair.residual_bin):
                counters[f"SATURATED_{lane}"] += 1

        beat0, beat1 = result_beats(track.id, lane, find_peak(histogram), pairs, angle_bins)
        beats.append((beat0, 0))
        beats.append((beat1, int(lane == len(group) - 1)))
    counters["WINDOWS"] += 1
    return beats


def run(settings, groups, windows, lanes, angle_bins=ANGLE_BINS):
    """Return the result beats as (data, last) and the counters after the windows."""
    if len(groups) < len(windows):
        raise ValueError("every window needs its track group")
    counters = empty_counters(lanes)
    beats = []
    for group, hits in zip(groups, windows):
        if not 1 <= len(group) <= lanes:
            raise ValueError(f"a group holds 1 to {lanes} tracks")
        if not hits:
            raise ValueError("a window holds at least one hit")
        beats.extend(run_window(settings, group, hits, counters, angle_bins))
    counters = {name: value % COUNTER_MODULUS for name, value in counters.items()}
    return beats, counters
