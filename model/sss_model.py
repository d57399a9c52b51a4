#!/usr/bin/env python3
import argparse
import heapq
import random
import sys

import numpy as np

# SIZES AND FORMATS
ROWS = 128
COLS = 128
STRIP_COLS = 32
BLOCK = 16
MAP_BEATS = ROWS * COLS // 8
NO_DATA = 0xFFFF
SATURATION = 255
DISK_LIMIT = 56
LIST_SIZE = 16
MAX_PICKS = 8

# Broken variants, used only to show that a check or a test case catches the fault.
VARIANTS = ("min_passes", "stale_boundary", "halo_zero", "top16_cells", "highest_cause", "latest_fault")

# ERROR CAUSES
CONFIG_LAST_FIRST = 1
CONFIG_LAST_MISSING = 2
CONFIG_USER_LOW = 3
MAP_UNCONFIGURED = 4
MAP_LAST_EARLY = 5
MAP_LAST_MISSING = 6
MAP_USER_HIGH = 7

DISK = [(dy, dx) for dy in range(-7, 8) for dx in range(-7, 8) if dx * dx + dy * dy <= DISK_LIMIT]


class Config:
    FIELDS = (
        ("slope_threshold", 0, 16),
        ("roughness_threshold", 16, 16),
        ("aim_row", 32, 7),
        ("aim_col", 40, 7),
        ("fuel_coef", 48, 8),
        ("divert_coef", 56, 8),
        ("exclusion_radius", 64, 8),
        ("site_count", 72, 4),
    )

    def __init__(self, **values):
        for name, _, _ in self.FIELDS:
            setattr(self, name, values.get(name, 0))
        self.safety = list(values.get("safety", [0] * 16))

    @classmethod
    def from_beats(cls, beat0, beat1):
        values = {name: (beat0 >> low) & ((1 << width) - 1) for name, low, width in cls.FIELDS}
        values["safety"] = [(beat1 >> (8 * i)) & 0xFF for i in range(16)]
        return cls(**values)

    def beats(self, reserved=0):
        beat0 = 0
        for name, low, width in self.FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), name
            beat0 |= value << low
        beat1 = 0
        for i, value in enumerate(self.safety):
            assert 0 <= value < 256
            beat1 |= value << (8 * i)
        return beat0 | (reserved & RESERVED_MASK), beat1

    def __repr__(self):
        fields = ", ".join("%s=%d" % (name, getattr(self, name)) for name, _, _ in self.FIELDS)
        return "Config(%s, safety=%s)" % (fields, self.safety)


RESERVED_MASK = (1 << 39) | (1 << 47) | (((1 << 128) - 1) ^ ((1 << 76) - 1))


# HAZARD
def hazard(elevation, slope_threshold, roughness_threshold):
    e = elevation.astype(np.int64)
    pad = np.zeros((ROWS + 2, COLS + 2), dtype=np.int64)
    pad[1:-1, 1:-1] = e

    def at(dy, dx):
        return pad[1 + dy:1 + dy + ROWS, 1 + dx:1 + dx + COLS]

    gx = (at(-1, 1) + 2 * at(0, 1) + at(1, 1)) - (at(-1, -1) + 2 * at(0, -1) + at(1, -1))
    gy = (at(1, -1) + 2 * at(1, 0) + at(1, 1)) - (at(-1, -1) + 2 * at(-1, 0) + at(-1, 1))
    slope = np.abs(gx) + np.abs(gy)
    window = np.stack([at(dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
    rough = window.max(axis=0) - window.min(axis=0)
    no_data = (window == NO_DATA).any(axis=0)

    result = (slope > slope_threshold) | (rough > roughness_threshold) | no_data
    result[0, :] = True
    result[-1, :] = True
    result[:, 0] = True
    result[:, -1] = True
    return result


# DILATION
def dilate(hazard_map, variant=None):
    pad = np.ones((ROWS + 14, COLS + 14), dtype=bool)
    pad[7:-7, 7:-7] = hazard_map
    if variant != "halo_zero":
        mask = np.zeros((ROWS, COLS), dtype=bool)
        for dy, dx in DISK:
            mask |= pad[7 + dy:7 + dy + ROWS, 7 + dx:7 + dx + COLS]
        return mask

    # halos never arrive: a strip sees only its own columns and the map edge
    mask = np.zeros((ROWS, COLS), dtype=bool)
    for strip in range(COLS // STRIP_COLS):
        own = np.zeros_like(pad)
        own[:, :7] = True
        own[:, -7:] = True
        own[:7, :] = True
        own[-7:, :] = True
        low = 7 + STRIP_COLS * strip
        own[7:-7, low:low + STRIP_COLS] = hazard_map[:, STRIP_COLS * strip:STRIP_COLS * (strip + 1)]
        if strip > 0:
            own[7:-7, :low] = False
        if strip < 3:
            own[7:-7, low + STRIP_COLS:-7] = False
        part = np.zeros((ROWS, COLS), dtype=bool)
        for dy, dx in DISK:
            part |= own[7 + dy:7 + dy + ROWS, 7 + dx:7 + dx + COLS]
        columns = slice(STRIP_COLS * strip, STRIP_COLS * (strip + 1))
        mask[:, columns] = part[:, columns]
    return mask


# DISTANCE
def sat(value):
    return value if value < SATURATION else SATURATION


def distance(mask, variant=None, outside=0):
    rows, cols = mask.shape
    m = mask.tolist()
    f = [[0] * cols for _ in range(rows)]
    for r in range(rows):
        above = f[r - 1] if r > 0 else None
        row = f[r]
        for c in range(cols):
            if m[r][c]:
                continue
            west = row[c - 1] if c > 0 else outside
            if variant == "stale_boundary" and c % STRIP_COLS == 0 and c > 0:
                west = above[c - 1] if above is not None else outside
            best = west + 3
            if above is not None:
                best = min(best,
                           (above[c - 1] if c > 0 else outside) + 4,
                           above[c] + 3,
                           (above[c + 1] if c + 1 < cols else outside) + 4)
            else:
                best = min(best, outside + 3)
            row[c] = sat(best)

    if variant == "min_passes":
        b = [[0] * cols for _ in range(rows)]
        for r in range(rows - 1, -1, -1):
            below = b[r + 1] if r + 1 < rows else None
            row = b[r]
            for c in range(cols - 1, -1, -1):
                if m[r][c]:
                    continue
                best = (row[c + 1] if c + 1 < cols else outside) + 3
                if below is not None:
                    best = min(best,
                               (below[c + 1] if c + 1 < cols else outside) + 4,
                               below[c] + 3,
                               (below[c - 1] if c > 0 else outside) + 4)
                else:
                    best = min(best, outside + 3)
                row[c] = sat(best)
        return np.minimum(np.array(f), np.array(b))

    d = [[0] * cols for _ in range(rows)]
    for r in range(rows - 1, -1, -1):
        below = d[r + 1] if r + 1 < rows else None
        row = d[r]
        for c in range(cols - 1, -1, -1):
            east = row[c + 1] if c + 1 < cols else outside
            if variant == "stale_boundary" and c % STRIP_COLS == STRIP_COLS - 1 and c + 1 < cols:
                east = below[c + 1] if below is not None else outside
            best = min(f[r][c], sat(east + 3))
            if below is not None:
                best = min(best,
                           sat((below[c + 1] if c + 1 < cols else outside) + 4),
                           sat(below[c] + 3),
                           sat((below[c - 1] if c > 0 else outside) + 4))
            else:
                best = min(best, sat(outside + 3))
            row[c] = best
    return np.array(d)


def brute_distance(mask, outside=0):
    """Dijkstra over the 8-neighbour grid with steps 3 and 4, masked cells and the ring outside as sources."""
    rows, cols = mask.shape
    inf = 1 << 30
    best = [[inf] * (cols + 2) for _ in range(rows + 2)]
    heap = []
    for r in range(rows + 2):
        for c in range(cols + 2):
            inside = 0 < r <= rows and 0 < c <= cols
            if inside and mask[r - 1, c - 1]:
                start = 0
            elif not inside:
                start = outside
            else:
                continue
            best[r][c] = start
            heapq.heappush(heap, (start, r, c))
    while heap:
        value, r, c = heapq.heappop(heap)
        if value > best[r][c]:
            continue
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                if dr == 0 and dc == 0:
                    continue
                nr, nc = r + dr, c + dc
                if not (0 < nr <= rows and 0 < nc <= cols):
                    continue
                step = 4 if dr and dc else 3
                if value + step < best[nr][nc]:
                    best[nr][nc] = value + step
                    heapq.heappush(heap, (value + step, nr, nc))
    return np.array([[min(best[r][c], SATURATION) for c in range(1, cols + 1)] for r in range(1, rows + 1)])


# SCORE
def scores(dist, config):
    r = np.arange(ROWS, dtype=np.int64)[:, None]
    c = np.arange(COLS, dtype=np.int64)[None, :]
    q = (r - config.aim_row) ** 2 + (c - config.aim_col) ** 2
    fuel = (config.fuel_coef * q) >> 8
    safety = np.array(config.safety, dtype=np.int64)[dist >> 4]
    score = np.maximum(safety - fuel, 0)
    score[dist == 0] = 0
    return score


# CANDIDATES AND PICKS
def order_key(score, row, col):
    return (-score, row, col)


def candidates(score, variant=None):
    if variant == "top16_cells":
        cells = [(int(score[r, c]), r, c) for r in range(ROWS) for c in range(COLS)]
        cells.sort(key=lambda cell: order_key(*cell))
        return cells[:LIST_SIZE]

    winners = []
    for block_row in range(0, ROWS, BLOCK):
        for block_col in range(0, COLS, BLOCK):
            block = score[block_row:block_row + BLOCK, block_col:block_col + BLOCK]
            top = int(block.max())
            rows, cols = np.nonzero(block == top)
            winners.append((top, block_row + int(rows[0]), block_col + int(cols[0])))
    winners.sort(key=lambda cell: order_key(*cell))
    return winners[:LIST_SIZE]


# From release 2.2 a site count of 0 asks for eight picks, as any count above 8 does, and every site and
# no-site record of such a map has the adjusted bit set.
def pick_limit(site_count):
    return MAX_PICKS if site_count == 0 else min(site_count, MAX_PICKS)


def count_adjusted(site_count):
    return int(site_count == 0 or site_count > MAX_PICKS)


def picks(candidate_list, config):
    count = pick_limit(config.site_count)
    radius_squared = config.exclusion_radius * config.exclusion_radius
    remaining = list(candidate_list)
    chosen = []
    for k in range(count):
        live = [cand for cand in remaining if cand[0] > 0]
        if not live:
            break
        pick = min(live, key=lambda cand: order_key(*cand))
        chosen.append((pick[1], pick[2], pick[0], k))
        kept = []
        for score, row, col in remaining:
            q = (row - pick[1]) ** 2 + (col - pick[2]) ** 2
            if q <= radius_squared:
                continue
            kept.append((max(score - ((config.divert_coef * q) >> 8), 0), row, col))
        remaining = kept
    return chosen


def map_sites(elevation, config, variant=None):
    hazard_map = hazard(elevation, config.slope_threshold, config.roughness_threshold)
    mask = dilate(hazard_map, variant)
    dist = distance(mask, variant)
    score = scores(dist, config)
    return picks(candidates(score, variant), config)


# RECORDS
def record(row=0, col=0, score=0, pick=0, last=0, no_site=0, error=0, adjusted=0, sequence=0, cause=0):
    return (row | (col << 8) | (score << 16) | (pick << 24) | (last << 32) | (no_site << 33)
            | (error << 34) | (adjusted << 35) | ((sequence & 0xFF) << 40) | (cause << 48))


def outcome_records(sites, sequence, adjusted=0):
    if not sites:
        return [record(last=1, no_site=1, adjusted=adjusted, sequence=sequence)]
    return [record(row, col, score, pick, last=int(i == len(sites) - 1), adjusted=adjusted, sequence=sequence)
            for i, (row, col, score, pick) in enumerate(sites)]


# PACKETS
class Packet:
    """One stream packet: beat flags (tuser, tlast), the configuration beats or the map's elevation."""

    def __init__(self, flags, config_beats=None, elevation=None):
        assert flags and all(not last for _, last in flags[:-1]) and flags[-1][1]
        self.flags = flags
        self.config_beats = config_beats
        self.elevation = elevation

    @property
    def is_config(self):
        return bool(self.flags[0][0])

    def beat_causes(self, beat, configured):
        user, last = self.flags[beat]
        causes = []
        if self.is_config:
            if beat == 0 and last:
                causes.append(CONFIG_LAST_FIRST)
            if beat == 1 and not last:
                causes.append(CONFIG_LAST_MISSING)
            if beat == 1 and not user:
                causes.append(CONFIG_USER_LOW)
            return causes
        if beat == 0 and not configured:
            causes.append(MAP_UNCONFIGURED)
        if beat < MAP_BEATS - 1 and last:
            causes.append(MAP_LAST_EARLY)
        if beat == MAP_BEATS - 1 and not last:
            causes.append(MAP_LAST_MISSING)
        if beat > 0 and user:
            causes.append(MAP_USER_HIGH)
        return causes

    def cause(self, configured=True, variant=None):
        """Cause code of the first faulty beat, 0 for a well-formed packet."""
        faulty = [causes for causes in (self.beat_causes(beat, configured) for beat in range(len(self.flags)))
                  if causes]
        if not faulty:
            return 0
        if variant == "latest_fault":
            return min(faulty[-1])
        if variant == "highest_cause":
            return max(faulty[0])
        return min(faulty[0])

    def well_formed(self):
        return self.cause() == 0


def stream_records(packets, variant=None):
    """Records of a packet sequence that starts right after reset."""
    records = []
    config = None
    sequence = 0
    for packet in packets:
        if packet.is_config:
            cause = packet.cause(variant=variant)
            if not cause:
                config = Config.from_beats(*packet.config_beats)
                continue
            records += [record(last=1, error=1, sequence=sequence, cause=cause)]
        else:
            map_config, config = config, None
            cause = packet.cause(map_config is not None, variant)
            if cause:
                records += [record(last=1, error=1, sequence=sequence, cause=cause)]
            else:
                records += outcome_records(map_sites(packet.elevation, map_config, variant), sequence,
                                           count_adjusted(map_config.site_count))
        sequence += 1
    return records


# SELF-CHECK
def flat_map(height=1000):
    return np.full((ROWS, COLS), height, dtype=np.int64)


def turning_map():
    # Two opposite spikes diagonal to (40,80) give a Sobel slope of 4h there and at most 2h elsewhere.
    elevation = flat_map()
    elevation[39, 79] += 1000
    elevation[41, 81] -= 1000
    return elevation


def turning_config(**extra):
    values = dict(slope_threshold=3000, roughness_threshold=0xFFFF, aim_row=64, aim_col=64,
                  site_count=8, safety=[100] * 16)
    values.update(extra)
    return Config(**values)


def bunching_config():
    return Config(slope_threshold=0xFFFF, roughness_threshold=0xFFFF, aim_row=64, aim_col=64,
                  fuel_coef=1, divert_coef=0, exclusion_radius=3, site_count=8, safety=[200] * 16)


def map_flags(length, user_beat=None):
    flags = [(0, 0)] * (length - 1) + [(0, 1)]
    if user_beat is not None:
        flags[user_beat] = (1, flags[user_beat][1])
    return flags


def cause_cases():
    """Packets and their cause codes: every rule alone, the beats that break two rules, faults after the first."""
    long_map = MAP_BEATS + 3
    return [
        ([(1, 0), (1, 1)], True, 0),
        (map_flags(MAP_BEATS), True, 0),
        (map_flags(MAP_BEATS, user_beat=MAP_BEATS - 1), True, MAP_USER_HIGH),
        ([(1, 1)], True, CONFIG_LAST_FIRST),
        ([(1, 0), (1, 0), (0, 1)], True, CONFIG_LAST_MISSING),
        ([(1, 0), (0, 1)], True, CONFIG_USER_LOW),
        (map_flags(MAP_BEATS), False, MAP_UNCONFIGURED),
        (map_flags(700), True, MAP_LAST_EARLY),
        (map_flags(long_map), True, MAP_LAST_MISSING),
        (map_flags(MAP_BEATS, user_beat=1000), True, MAP_USER_HIGH),
        ([(1, 0), (0, 0), (1, 1)], True, CONFIG_LAST_MISSING),
        (map_flags(1), False, MAP_UNCONFIGURED),
        (map_flags(900, user_beat=899), True, MAP_LAST_EARLY),
        (map_flags(long_map, user_beat=MAP_BEATS - 1), True, MAP_LAST_MISSING),
        (map_flags(50, user_beat=10), False, MAP_UNCONFIGURED),
        (map_flags(1000, user_beat=400), True, MAP_USER_HIGH),
        (map_flags(long_map, user_beat=MAP_BEATS + 1), True, MAP_LAST_MISSING),
    ]


def self_check(variant, seed, trials):
    failures = []
    rng = random.Random(seed)

    # distance against brute force
    for trial in range(trials):
        rows = rng.randint(1, 14)
        cols = rng.randint(1, 14)
        density = rng.choice([0.0, 0.02, 0.1, 0.3])
        mask = np.array([[rng.random() < density for _ in range(cols)] for _ in range(rows)], dtype=bool)
        outside = rng.choice([0, SATURATION])
        got = distance(mask, variant, outside)
        want = brute_distance(mask, outside)
        if not np.array_equal(got, want):
            failures.append("distance %dx%d trial %d outside %d: %d cells differ"
                            % (rows, cols, trial, outside, int((got != want).sum())))
    for rows, cols in ((3, 120), (120, 2)):
        mask = np.zeros((rows, cols), dtype=bool)
        mask[rows // 2, cols // 2] = True
        if not np.array_equal(distance(mask, variant, SATURATION), brute_distance(mask, SATURATION)):
            failures.append("saturation %dx%d differs" % (rows, cols))

    # disk shape
    half = [max(abs(dx) for dy, dx in DISK if abs(dy) == k) for k in range(8)]
    if len(DISK) != 177 or half != [7, 7, 7, 6, 6, 5, 4, 2]:
        failures.append("disk has %d offsets, half-widths %s" % (len(DISK), half))

    # turning path around (40,80)
    config = turning_config()
    hazard_map = hazard(turning_map(), config.slope_threshold, config.roughness_threshold)
    inner = hazard_map[1:-1, 1:-1]
    if int(inner.sum()) != 1 or not hazard_map[40, 80]:
        failures.append("turning map: interior hazards %d" % int(inner.sum()))
    dist = distance(dilate(hazard_map, variant), variant)
    if dist[50, 60] != 47:
        failures.append("turning map: d(50,60) = %d, expected 47" % dist[50, 60])
    full = brute_distance(dilate(hazard_map))
    if not np.array_equal(dist, full):
        failures.append("turning map: %d cells differ from brute force" % int((dist != full).sum()))

    # flat map gives eight sites
    sites = map_sites(flat_map(), bunching_config(), variant)
    if len(sites) != 8:
        failures.append("flat map: %d sites, expected 8" % len(sites))

    # picks by site count
    for site_count, want in ((0, 8), (1, 1), (7, 7), (8, 8), (9, 8), (15, 8)):
        config = bunching_config()
        config.site_count = site_count
        got = len(map_sites(flat_map(), config, variant))
        if got != want:
            failures.append("flat map: %d sites for site count %d, expected %d" % (got, site_count, want))

    # record fields
    word = record(row=127, col=127, score=255, pick=7, last=1, no_site=1, error=1, adjusted=1, sequence=300,
                  cause=7)
    if word != 0x72C0F07FF7F7F:
        failures.append("record layout 0x%x" % word)

    # error causes, with the beats that break two rules
    for flags, configured, want in cause_cases():
        got = Packet(flags).cause(configured, variant)
        if got != want:
            failures.append("cause %d, expected %d, for a %d-beat %s packet%s"
                            % (got, want, len(flags), "configuration" if flags[0][0] else "map",
                               "" if configured else " without configuration"))
    config_beats = Config(site_count=1, safety=[9] * 16).beats()
    stream = [Packet([(1, 0), (0, 0), (1, 1)], config_beats=config_beats),
              Packet(map_flags(MAP_BEATS, user_beat=300), elevation=flat_map()),
              Packet([(1, 0), (1, 1)], config_beats=config_beats),
              Packet(map_flags(1), elevation=flat_map()),
              Packet(map_flags(MAP_BEATS), elevation=flat_map())]
    want = [record(last=1, error=1, sequence=0, cause=CONFIG_LAST_MISSING),
            record(last=1, error=1, sequence=1, cause=MAP_UNCONFIGURED),
            record(last=1, error=1, sequence=2, cause=MAP_LAST_EARLY),
            record(last=1, error=1, sequence=3, cause=MAP_UNCONFIGURED)]
    if stream_records(stream, variant) != want:
        failures.append("error records of a short stream differ")

    # adjusted bit in site, no-site and error records
    def config_packet(site_count, safety=9, flags=((1, 0), (1, 1))):
        return Packet(list(flags), config_beats=Config(site_count=site_count, safety=[safety] * 16).beats())

    stream = [config_packet(0), Packet(map_flags(MAP_BEATS), elevation=flat_map()),
              config_packet(9), Packet(map_flags(MAP_BEATS, user_beat=7), elevation=flat_map()),
              config_packet(5), config_packet(0, flags=((1, 0), (0, 1))),
              Packet(map_flags(MAP_BEATS), elevation=flat_map()),
              config_packet(0, safety=0), Packet(map_flags(MAP_BEATS), elevation=flat_map())]
    flags = [(word >> 35 & 1, word >> 33 & 1, word >> 34 & 1) for word in stream_records(stream, variant)]
    if flags != [(1, 0, 0)] * 8 + [(0, 0, 1)] * 2 + [(0, 0, 0)] * 5 + [(1, 1, 0)]:
        failures.append("adjusted, no_site and error bits of a short stream: %s" % flags)

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-check", action="store_true")
    parser.add_argument("--variant", choices=VARIANTS, help="run a deliberately broken variant")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=400)
    args = parser.parse_args()
    if not args.self_check:
        parser.error("nothing to do; use --self-check")

    failures = self_check(args.variant, args.seed, args.trials)
    for failure in failures:
        print("FAIL", failure)
    label = args.variant or "reference"
    print("self-check %s: %s" % (label, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
