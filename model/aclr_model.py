import math
import sys
from operator import mul
from pathlib import Path

# integrator cycle of y(m) counted from a(4m + 3), fixed by the RTL
LATENCY = 121

N_LANES = 4
TAPS = 8 * N_LANES
CONTEXTS = 8
BIN_WORDS = 128
SETTLE_OUTPUTS = 16
TRIGGER_PATH = 4

SUM_MAX = (1 << 48) - 1
COUNT_MAX = (1 << 16) - 1
Y_LIMIT = 131071
CIC_BITS = 22

# Reject every event within GUARD cycles of a state change. A write requested
# with sample k acts somewhere in the WRITE_DELAY cycles after a(k), so such an
# event would depend on the exact latency of the RTL.
WRITE_DELAY = 20
GUARD = 32

# upper bound on a drain without backpressure
DRAIN_CYCLES_PER_BEAT = 16
DRAIN_MARGIN = 1024

# register map
SLICE_STRIDE = 0x200
SLICE_REGISTERS = 0x100
FREQ0 = 0x00
FREQ1 = 0x01
COEF_SET = 0x02
CONTROL = 0x801
STATUS = 0x802
CTX_ENABLE = 0x803
GATE_DELAY = 0x806
BIN_LENGTH = 0x807
BIN_COUNT = 0x808
SWEEP_COUNT = 0x809

SETTING_RANGES = {
    GATE_DELAY: (0, 0xFFFF),
    BIN_LENGTH: (16, 65535),
    BIN_COUNT: (1, 128),
    SWEEP_COUNT: (1, 65535),
}
SETTING_RESETS = {GATE_DELAY: 0, BIN_LENGTH: 16, BIN_COUNT: 128, SWEEP_COUNT: 1}


class ModelError(Exception):
    pass


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


SINE_QUARTER = [round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]


def sin10(phase):
    index = phase % 256
    quadrant = (phase // 256) % 4
    if quadrant == 0:
        return SINE_QUARTER[index]
    if quadrant == 1:
        return SINE_QUARTER[255 - index]
    if quadrant == 2:
        return -SINE_QUARTER[index]
    return -SINE_QUARTER[255 - index]


def cos10(phase):
    return sin10((phase + 256) % 1024)


def nco_phase(k, k0, freq):
    return (((k - k0) * freq) % (1 << 32)) >> 22


def mix(x_i, x_q, phase):
    c = cos10(phase)
    s = sin10(phase)
    u_i = (x_i * c + x_q * s + (1 << 14)) >> 15
    u_q = (x_q * c - x_i * s + (1 << 14)) >> 15
    return u_i, u_q


class CicDecimator:
    def __init__(self):
        self.integrators = [0] * 5
        self.delays = [0] * 5

    def integrate(self, value):
        half = 1 << (CIC_BITS - 1)
        mask = (1 << CIC_BITS) - 1
        for stage in range(5):
            value = ((self.integrators[stage] + value + half) & mask) - half
            self.integrators[stage] = value

    def comb(self):
        half = 1 << (CIC_BITS - 1)
        mask = (1 << CIC_BITS) - 1
        value = self.integrators[4]
        for stage in range(5):
            difference = ((value - self.delays[stage] + half) & mask) - half
            self.delays[stage] = value
            value = difference
        return value


def cic_scale(w):
    return (w + 32) >> 6


def clamp_output(acc):
    return max(-Y_LIMIT, min(Y_LIMIT, (acc + (1 << 13)) >> 14))


def filter_output(taps, history):
    # history is oldest first and ends with v(2m + 1)
    acc = sum(map(mul, reversed(taps), history))
    return clamp_output(acc)


def output_cycle(m, latency):
    return 4 * (4 * m + 3) + latency


def saturating_add(total, value, limit):
    return min(total + value, limit)


def trace_update(old_word, bin_sum, bin_count, first_sweep):
    if first_sweep:
        return bin_sum, bin_count
    old_sum, old_count = old_word
    return saturating_add(old_sum, bin_sum, SUM_MAX), saturating_add(old_count, bin_count, COUNT_MAX)


def trace_data(word):
    bin_sum, bin_count = word
    return (bin_count << 48) | bin_sum


class ContextPath:
    def __init__(self, samples, k0, freq, taps):
        if k0 % 8:
            raise ModelError("context start k0 = %d is not on a block phase" % k0)
        self.samples = samples
        self.k0 = k0
        self.freq = freq
        self.taps = list(taps)
        self.first_output = k0 // 4 + SETTLE_OUTPUTS
        self.cic_i = CicDecimator()
        self.cic_q = CicDecimator()
        self.next_sample = k0
        self.first_cic_output = k0 // 2
        self.cic_out_i = []
        self.cic_out_q = []
        self.powers = []

    def _process_sample(self):
        k = self.next_sample
        if k >= len(self.samples):
            raise ModelError("sample %d is needed but the stream has %d" % (k, len(self.samples)))
        x_i, x_q = self.samples[k]
        u_i, u_q = mix(x_i, x_q, nco_phase(k, self.k0, self.freq))
        self.cic_i.integrate(u_i)
        self.cic_q.integrate(u_q)
        if k % 2:
            self.cic_out_i.append(cic_scale(self.cic_i.comb()))
            self.cic_out_q.append(cic_scale(self.cic_q.comb()))
        self.next_sample = k + 1

    def filtered(self, m):
        if m < self.first_output:
            raise ModelError("output %d precedes settling at %d" % (m, self.first_output))
        while self.next_sample <= 4 * m + 3:
            self._process_sample()
        newest = 2 * m + 1 - self.first_cic_output
        oldest = newest - TAPS + 1
        y_i = filter_output(self.taps, self.cic_out_i[oldest:newest + 1])
        y_q = filter_output(self.taps, self.cic_out_q[oldest:newest + 1])
        return y_i, y_q

    def power(self, m):
        index = m - self.first_output
        while len(self.powers) <= index:
            y_i, y_q = self.filtered(self.first_output + len(self.powers))
            self.powers.append(y_i * y_i + y_q * y_q)
        return self.powers[index]


def context_start(context, request_k):
    local = context % 2
    if request_k is None:
        return 8 * local
    if request_k % 16 != 1:
        raise ModelError("START at sample %d is not at 1 mod 16" % request_k)
    return request_k + (15 if local == 0 else 7)


class Measurement:
    def __init__(self, index, settings, running):
        self.index = index
        self.gate_delay = settings[GATE_DELAY]
        self.bin_length = settings[BIN_LENGTH]
        self.bin_count = settings[BIN_COUNT]
        self.sweep_count = settings[SWEEP_COUNT]
        self.running = running
        self.triggers = []
        self.beats = []
        self.drain_end = None


class Engine:
    def __init__(self, samples, latency=LATENCY):
        self.samples = samples
        self.latency = latency
        self.coefficients = [[0] * 256 for _ in range(4)]
        self.freq = [0] * CONTEXTS
        self.coef_set = [0] * 4
        self.settings = dict(SETTING_RESETS)
        self.enable = 0
        self.paths = [None] * CONTEXTS
        self.trace = [[None] * BIN_WORDS for _ in range(CONTEXTS)]
        self.state = "idle"
        self.armed_cycle = None
        self.sweep_end = None
        self.sweeps_done = 0
        self.measurement = None
        self.measurements = []
        self.refused = []
        self.ignored_triggers = []

    def running(self):
        return [context for context in range(CONTEXTS) if self.paths[context] is not None]

    def slice_runs(self, slice_index):
        return self.paths[2 * slice_index] is not None or self.paths[2 * slice_index + 1] is not None

    def start_context(self, context, request_k):
        slice_index = context // 2
        tap_set = (self.coef_set[slice_index] >> (4 * (context % 2))) & 3
        words = self.coefficients[slice_index][64 * tap_set:64 * tap_set + TAPS]
        taps = [signed(word, 16) for word in words]
        k0 = context_start(context, request_k)
        self.paths[context] = ContextPath(self.samples, k0, self.freq[context], taps)

    def stop_disabled(self):
        for context in range(CONTEXTS):
            if not (self.enable >> context) & 1:
                self.paths[context] = None

    # state changes

    def advance(self, cycle):
        if self.state == "sweep":
            if self.sweep_end - GUARD <= cycle < self.sweep_end + GUARD:
                raise ModelError("event at cycle %d is too close to the sweep end at %d" % (cycle, self.sweep_end))
            if cycle >= self.sweep_end:
                self.finish_sweep()
        if self.state == "drain" and cycle >= self.measurement.drain_end:
            self.state = "idle"
            self.stop_disabled()

    def finish_sweep(self):
        measurement = self.measurement
        first_sweep = self.sweeps_done == 0
        gate_start = measurement.triggers[-1] + TRIGGER_PATH + measurement.gate_delay
        for context in measurement.running:
            sums, counts = self.sweep_bins(self.paths[context], gate_start, measurement.bin_length, measurement.bin_count)
            for index in range(measurement.bin_count):
                self.trace[context][index] = trace_update(self.trace[context][index], sums[index], counts[index], first_sweep)
        self.sweeps_done += 1
        if self.sweeps_done < measurement.sweep_count:
            self.state = "armed"
            return
        for context in measurement.running:
            for index in range(measurement.bin_count):
                last = index == measurement.bin_count - 1
                measurement.beats.append((context, last, trace_data(self.trace[context][index])))
        measurement.drain_end = self.sweep_end + DRAIN_CYCLES_PER_BEAT * len(measurement.beats) + DRAIN_MARGIN
        self.state = "drain"

    def sweep_bins(self, path, gate_start, bin_length, bin_count):
        sums = [0] * bin_count
        counts = [0] * bin_count
        gate_end = gate_start + bin_length * bin_count
        m = max(ceil_div(gate_start - output_cycle(0, self.latency), 16), path.first_output)
        while output_cycle(m, self.latency) < gate_end:
            index = (output_cycle(m, self.latency) - gate_start) // bin_length
            sums[index] = saturating_add(sums[index], path.power(m), SUM_MAX)
            counts[index] = saturating_add(counts[index], 1, COUNT_MAX)
            m += 1
        return sums, counts

    # ports

    def trigger(self, k):
        edge = 4 * k
        self.advance(edge)
        if self.state != "armed":
            self.ignored_triggers.append(k)
            return
        if edge < self.armed_cycle + TRIGGER_PATH:
            raise ModelError("trigger at sample %d may come before its START takes effect" % k)
        measurement = self.measurement
        measurement.triggers.append(edge)
        self.sweep_end = edge + TRIGGER_PATH + measurement.gate_delay + measurement.bin_length * measurement.bin_count
        self.state = "sweep"

    def write(self, addr, data, k=None):
        # k is None for the setup writes before the stream
        if k is not None:
            self.advance(4 * k)
        needs_idle = addr < 0x800 or addr in SETTING_RANGES or (addr == CONTROL and data & 1)
        if needs_idle and self.state == "drain":
            raise ModelError("write to 0x%03x at sample %d may come before the drain ends" % (addr, k))
        if addr < 0x800:
            self.write_slice(addr, data, k)
        elif addr == CONTROL:
            self.write_control(data, k)
        elif addr == CTX_ENABLE:
            self.enable = data & 0xFF
            if self.state == "idle":
                self.stop_disabled()
        elif addr in SETTING_RANGES:
            low, high = SETTING_RANGES[addr]
            if self.state != "idle" or not low <= data <= high:
                self.refused.append((k, addr, data))
                return
            self.settings[addr] = data
        elif addr != STATUS:
            self.refused.append((k, addr, data))

    def write_slice(self, addr, data, k):
        slice_index = addr // SLICE_STRIDE
        word = addr % SLICE_STRIDE
        if word < SLICE_REGISTERS:
            if self.slice_runs(slice_index):
                self.refused.append((k, addr, data))
                return
            self.coefficients[slice_index][word] = data & 0xFFFF
            return
        offset = word - SLICE_REGISTERS
        if offset in (FREQ0, FREQ1):
            context = 2 * slice_index + offset
            if self.paths[context] is not None:
                raise ModelError("FREQ of running context %d written" % context)
            self.freq[context] = data & 0xFFFFFFFF
        elif offset == COEF_SET:
            if self.slice_runs(slice_index):
                raise ModelError("COEF_SET of running slice %d written" % slice_index)
            self.coef_set[slice_index] = data & 0x33
        else:
            self.refused.append((k, addr, data))

    def write_control(self, data, k):
        if data & 2:
            raise ModelError("ABORT is not modelled")
        if not data & 1:
            return
        if self.state != "idle":
            self.refused.append((k, CONTROL, data))
            return
        for context in range(CONTEXTS):
            enabled = (self.enable >> context) & 1
            if enabled and self.paths[context] is None:
                self.start_context(context, k)
            elif not enabled:
                self.paths[context] = None
        self.measurement = Measurement(len(self.measurements), self.settings, self.running())
        self.measurements.append(self.measurement)
        self.armed_cycle = -WRITE_DELAY if k is None else 4 * k + WRITE_DELAY
        self.sweeps_done = 0
        self.state = "armed"

    def finish(self):
        self.advance(4 * len(self.samples))
        if self.state in ("armed", "sweep"):
            raise ModelError("measurement %d is still %s when the samples end" % (self.measurement.index + 1, self.state))


def run_case(setup, samples, events, latency=LATENCY):
    engine = Engine(samples, latency)
    for addr, data in setup:
        engine.write(addr, data)
    for kind, k, addr, data in events:
        if kind == 1:
            engine.trigger(k)
        elif kind == 2:
            engine.write(addr, data, k)
        else:
            raise ModelError("unknown event kind %d" % kind)
    engine.finish()
    return engine


# case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        words.extend(int(word, 16) for word in line.split("//")[0].split())
    return words


def read_case(folder):
    folder = Path(folder)
    info = read_hex(folder / "info.hex")
    setup = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "setup.hex")]
    samples = [(signed(word, 16), signed(word >> 16, 16)) for word in read_hex(folder / "samples.hex")]
    event_words = read_hex(folder / "events.hex")
    events = []
    for header, data in zip(event_words[0::2], event_words[1::2]):
        events.append((header >> 60, (header >> 32) & 0xFFFF, (header >> 20) & 0xFFF, data))
    expect = []
    for word in read_hex(folder / "expect.hex"):
        expect.append(((word >> 68) & 7, bool((word >> 64) & 1), word & ((1 << 64) - 1)))
    return info, setup, samples, events, expect


def main(arguments):
    if len(arguments) != 1:
        print("usage: aclr_model.py CASE_FOLDER_OR_NAME")
        return 2
    folder = Path(arguments[0])
    if not folder.is_dir():
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / arguments[0]
    info, setup, samples, events, expect = read_case(folder)
    engine = run_case(setup, samples, events, info[9])
    beats = []
    for measurement in engine.measurements:
        print("measurement %d: bin length %d, bins %d, sweeps %d, triggers at samples %s" % (
            measurement.index + 1, measurement.bin_length, measurement.bin_count, measurement.sweep_count,
            " ".join(str(edge // 4) for edge in measurement.triggers)))
        for context in measurement.running:
            words = [data for tid, last, data in measurement.beats if tid == context]
            print("  context %d" % context)
            for index, data in enumerate(words):
                print("    bin %3d  sum %15d  count %5d" % (index, data & SUM_MAX, data >> 48))
        beats.extend(measurement.beats)
    print("ignored triggers at samples: %s" % (" ".join(str(k) for k in engine.ignored_triggers) or "none"))
    if engine.refused:
        print("refused writes: %s" % engine.refused)
    print("expect.hex %s the model" % ("matches" if beats == expect else "differs from"))
    return 0 if beats == expect else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
