import math

TAP_COUNT = 32
TAP_SUM = 16384
TAP_MAX = 32767

# Frequencies are in cycles per CIC output sample (half the input rate). The
# channel raster is an eighth of the input rate, and the RRC symbol rate keeps
# the usual 3.84 to 5 ratio to it.
CHANNEL_SPACING = 0.25
SYMBOL_RATE = 0.768 * CHANNEL_SPACING
ROLL_OFF = 0.22
BRICKWALL_EDGE = 0.4 * CHANNEL_SPACING

RRC_WINDOW_BETA = 3.0
BRICKWALL_WINDOW_BETA = 5.0
GRID = 4096


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def cic_droop(frequency):
    return math.cos(math.pi * frequency / 2) ** 5


def bessel_i0(x):
    total = 1.0
    term = 1.0
    order = 1
    while term > 1e-12 * total:
        term *= (x / (2 * order)) ** 2
        total += term
        order += 1
    return total


def kaiser(count, beta):
    center = (count - 1) / 2
    return [bessel_i0(beta * math.sqrt(1 - ((n - center) / center) ** 2)) / bessel_i0(beta) for n in range(count)]


def root_raised_cosine(frequency):
    low = (1 - ROLL_OFF) * SYMBOL_RATE / 2
    high = (1 + ROLL_OFF) * SYMBOL_RATE / 2
    if frequency <= low:
        return 1.0
    if frequency >= high:
        return 0.0
    return math.sqrt(0.5 * (1 + math.cos(math.pi / (ROLL_OFF * SYMBOL_RATE) * (frequency - low))))


def brickwall(frequency):
    return 1.0 if frequency < BRICKWALL_EDGE else 0.0


def design(response, beta):
    center = (TAP_COUNT - 1) / 2
    step = 0.5 / GRID
    window = kaiser(TAP_COUNT, beta)
    points = []
    for index in range(GRID):
        frequency = (index + 0.5) * step
        gain = response(frequency)
        if gain:
            points.append((frequency, gain / cic_droop(frequency)))
    taps = []
    for n in range(TAP_COUNT):
        total = sum(gain * math.cos(2 * math.pi * frequency * (n - center)) for frequency, gain in points)
        taps.append(2 * total * step * window[n])
    return quantize(taps)


def quantize(taps):
    scale = TAP_SUM / sum(taps)
    words = [round_half_away(tap * scale) for tap in taps]
    if max(abs(word) for word in words) > TAP_MAX:
        raise ValueError("tap set does not fit 16 bits")
    return words


ROOT_RAISED_COSINE = design(root_raised_cosine, RRC_WINDOW_BETA)
BRICKWALL = design(brickwall, BRICKWALL_WINDOW_BETA)

# drives y(m) to the clamp with a full-scale input
CLAMP = [TAP_MAX] * TAP_COUNT

# passes the newest CIC output unchanged, y(m) = v(2m + 1)
IMPULSE = [TAP_SUM] + [0] * (TAP_COUNT - 1)
