"""Helical scan workload: detector geometry, tilted planes, channel table and detector tiles."""

import math

import numpy as np

from tpr_model import TILE_CHANNELS, chan_word, coef_word, split_coef

CHANNELS = 768
ROWS = 16
PLANES = 48
TILES = CHANNELS // TILE_CHANNELS

# SCANNER
CHANNEL_PITCH = 0.0012          # rad, 52.8 degree fan
SOURCE_RADIUS = 570.0           # mm
ROW_HEIGHT = 1.2                # mm at the isocentre
TABLE_FEED = 19.2               # mm per turn, pitch 1
VIEWS_PER_TURN = 1152
VIEW_PHASE = 0.37               # parallel view angle in fan view steps, fractional part

# PLANES
SLICE_CENTRES = 16
SLICE_INCREMENT = 0.5           # rows
FIRST_CENTRE = 3.75             # rows
TILTS = 3
TILT_STEP = 0.4                 # degrees

TERM_SCALE = 1 << 14
COEF_SCALE = 1 << 10


def fan_angle(channel):
    return (channel - (CHANNELS - 1) / 2) * CHANNEL_PITCH


def fan_weight(channel):
    """Fan-to-parallel weight of a channel between its two bracketing fan views."""
    position = VIEW_PHASE - fan_angle(channel) * VIEWS_PER_TURN / (2 * math.pi)
    return min(round((position - math.floor(position)) * 65536), 65535)


def channel_terms(angle, weight):
    return (round(math.sin(angle) * TERM_SCALE),
            round(math.cos(angle) * TERM_SCALE),
            round(angle * TERM_SCALE),
            weight)


def channel_table(terms):
    table = [chan_word(*entry) for entry in terms]
    return table + [0] * (1024 - len(table))


def helical_channels():
    return channel_table(channel_terms(fan_angle(n), fan_weight(n)) for n in range(CHANNELS))


# TILTED PLANES

def helix_rows_per_radian():
    return TABLE_FEED / (2 * math.pi * ROW_HEIGHT)


def tilt_rows_per_sine(tilt_index):
    """Plane slope across the fan, in rows per unit sine of the fan angle."""
    follow = -helix_rows_per_radian()
    step = math.tan(math.radians(TILT_STEP)) * SOURCE_RADIUS / ROW_HEIGHT
    return follow + (tilt_index - (TILTS - 1) / 2) * step


def crossing_row(centre, slope, angle):
    """Row where the ray of fan angle `angle` meets the plane, taken at its closest point to the axis.

    The source of that ray sits a fan angle away from the parallel view, so the
    helix lifts it by the table feed times angle / 2 pi, and the plane point is
    magnified by 1 / cos(angle) onto the detector.
    """
    height = (centre - (ROWS - 1) / 2) + helix_rows_per_radian() * angle + slope * math.sin(angle)
    return (ROWS - 1) / 2 + height / math.cos(angle)


def fit_plane(centre, slope, terms):
    """Least-squares coefficient word of one plane over the given channel terms."""
    values = np.array(terms[:, :3], dtype=float) / TERM_SCALE
    angles = values[:, 2]
    basis = np.column_stack([np.ones(len(values)), values[:, 0], values[:, 1], angles])
    target = np.array([crossing_row(centre, slope, angle) for angle in angles])
    solution, *_ = np.linalg.lstsq(basis, target, rcond=None)
    fields = [round(x * COEF_SCALE) for x in solution]
    if any(not -32768 <= field <= 32767 for field in fields):
        raise ValueError(f"plane coefficients out of range: {solution}")
    return coef_word(*fields)


# The host numbers the 48 planes (16 slice centres 0.5 rows apart, 3 tilts) so that
# plane p + 24 has the tilt of plane p and a centre 2 rows higher. For p = 0..23 the
# tilt is p mod 3 and the centre index is (p div 3) mod 4 + 8 * (p div 12). Paired
# planes then cross the detector 2 to 2.25 rows apart, which is 2 mod 4, so the lanes
# walking them rarely read the same bank.
def numbered_plane(p):
    """(centre index, tilt index) of plane p under the numbering rule."""
    half = PLANES // 2
    k = p % half
    centre = (k // TILTS) % 4 + 8 * (k // (4 * TILTS))
    if p >= half:
        centre += 4
    return centre, k % TILTS


def natural_plane(p):
    """(centre index, tilt index) of plane p in acquisition order, by centre then tilt."""
    return p // TILTS, p % TILTS


def helical_planes(numbering=numbered_plane):
    terms = np.array([channel_terms(fan_angle(n), 0) for n in range(CHANNELS)])
    coefs = []
    for p in range(PLANES):
        centre, tilt = numbering(p)
        coefs.append(fit_plane(FIRST_CENTRE + SLICE_INCREMENT * centre, tilt_rows_per_sine(tilt), terms))
    return coefs + [0] * (64 - PLANES)


def shuffled_planes(seed):
    """Planes in a random order, the case of a host that ignores the numbering rule."""
    order = np.random.default_rng(seed).permutation(PLANES)
    return helical_planes(lambda p: natural_plane(int(order[p])))


# DETECTOR SAMPLES

def attenuation_tiles(tiles, views, seed, angles=None):
    """Detector counts of a bag of overlapping objects, as [view][tile][fan view][channel][row].

    Counts follow I0 exp(-p) with photon noise, where p sums the chord lengths of
    a few ellipsoids. The second fan view sees the objects shifted by one view step.
    """
    rng = np.random.default_rng(seed)
    channels = tiles * TILE_CHANNELS
    if angles is None:
        angles = np.array([fan_angle(n) for n in range(channels)])
    lateral = SOURCE_RADIUS * np.sin(angles)
    rows = np.arange(ROWS) - (ROWS - 1) / 2
    objects = [(rng.uniform(-180, 180), rng.uniform(-6, 6), rng.uniform(30, 160),
                rng.uniform(4, 14), rng.uniform(0.004, 0.02)) for _ in range(7)]
    step = 2 * math.pi * SOURCE_RADIUS / VIEWS_PER_TURN
    samples = np.zeros((views, tiles, 2, TILE_CHANNELS, ROWS), dtype=np.int64)
    for view in range(views):
        for fan_view in range(2):
            shift = (2 * view + fan_view) * step
            integral = np.zeros((channels, ROWS))
            for centre, height, width, depth, density in objects:
                t = (lateral[:, None] - centre - shift) / width
                z = (rows[None, :] - height) / depth
                inside = np.clip(1 - t * t - z * z, 0, None)
                integral += density * 2 * width * np.sqrt(inside)
            counts = 60000 * np.exp(-integral)
            counts += rng.normal(0, 1, counts.shape) * np.sqrt(counts) * 4
            counts = np.clip(np.round(counts), 0, 65535)
            samples[view, :, fan_view] = counts.reshape(tiles, TILE_CHANNELS, ROWS)
    return samples


def helical_samples(seed=2):
    return attenuation_tiles(TILES, 1, seed)


# PEAK WORKLOAD

PEAK_PLANES = 16
PEAK_TILES = 6


def peak_channels():
    """Channel pairs 2m and 2m+1 share their geometry terms, spread over the whole fan."""
    terms = []
    for n in range(PEAK_TILES * TILE_CHANNELS):
        source = 8 * (n // 2) + 4
        terms.append(channel_terms(fan_angle(source), fan_weight(source + n % 2)))
    return channel_table(terms)


def peak_planes():
    """Planes p + 8 lie exactly 2 rows above planes p, so every ray pair is free of conflicts."""
    half = PEAK_PLANES // 2
    terms = np.array([channel_terms(fan_angle(n), 0) for n in range(CHANNELS)])
    base = [fit_plane(4.0 + 0.75 * p, tilt_rows_per_sine(p % TILTS), terms) for p in range(half)]
    raised = []
    for word in base:
        a, b, c, d = split_coef(word)
        raised.append(coef_word(a + 2 * COEF_SCALE, b, c, d))
    return base + raised + [0] * (64 - PEAK_PLANES)


def peak_samples(seed=3):
    angles = np.array([fan_angle(8 * (n // 2) + 4 + n % 2) for n in range(PEAK_TILES * TILE_CHANNELS)])
    return attenuation_tiles(PEAK_TILES, 1, seed, angles)


# PEAK WORKLOAD OF THE ONE-LANE DERIVATIVE

PEAK_1L_PLANES = 8
PEAK_1L_TILES = 6

# Odd rows of both pair classes (r mod 4 = 1 and 3), so that every ray reads
# four bank words and the second word is taken one group up as well as in the
# same group. Each plane tilts across the fan by less than half a row.
PEAK_1L_ROWS = (1, 3, 5, 7, 9, 11, 13, 7)
PEAK_1L_SLOPES = (0.7, -0.6, 0.5, -0.8, 0.8, -0.5, 0.6, 0.3)   # rows per unit sine


def peak_1l_angles():
    """Every fourth detector channel, so that the six tiles span the whole fan."""
    return [fan_angle(4 * n + 2) for n in range(PEAK_1L_TILES * TILE_CHANNELS)]


def peak_1l_channels():
    terms = [channel_terms(fan_angle(4 * n + 2), fan_weight(4 * n + 2))
             for n in range(PEAK_1L_TILES * TILE_CHANNELS)]
    return channel_table(terms)


def peak_1l_planes():
    coefs = [coef_word(round((row + 0.5) * COEF_SCALE), round(slope * COEF_SCALE), 0, 0)
             for row, slope in zip(PEAK_1L_ROWS, PEAK_1L_SLOPES)]
    return coefs + [0] * (64 - PEAK_1L_PLANES)


def peak_1l_samples(seed=4):
    return attenuation_tiles(PEAK_1L_TILES, 1, seed, np.array(peak_1l_angles()))
