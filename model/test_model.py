import cmath
import math
import random
from math import comb

import pytest

import aclr_model as model
import coefficients
import gen_cases


def random_samples(count, seed):
    generator = random.Random(seed)
    return [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(count)]


def configure(engine, enable, bin_length, bin_count, sweeps, delay=0, freqs=None, taps=None):
    freqs = freqs or [0x0F000000 * (context + 1) for context in range(model.CONTEXTS)]
    taps = taps or coefficients.ROOT_RAISED_COSINE
    for slice_index in range(4):
        base = slice_index * model.SLICE_STRIDE
        for j, tap in enumerate(taps):
            engine.write(base + j, tap & 0xFFFF)
        engine.write(base + model.SLICE_REGISTERS + model.FREQ0, freqs[2 * slice_index])
        engine.write(base + model.SLICE_REGISTERS + model.FREQ1, freqs[2 * slice_index + 1])
        engine.write(base + model.SLICE_REGISTERS + model.COEF_SET, 0)
    engine.write(model.GATE_DELAY, delay)
    engine.write(model.BIN_LENGTH, bin_length)
    engine.write(model.BIN_COUNT, bin_count)
    engine.write(model.SWEEP_COUNT, sweeps)
    engine.write(model.CTX_ENABLE, enable)
    engine.write(model.CONTROL, 1)


def window_bins(path, edge, delay, bin_length, bin_count, latency=model.LATENCY):
    gate = edge + 4 + delay
    sums = [0] * bin_count
    counts = [0] * bin_count
    for cycle in range(gate, gate + bin_length * bin_count):
        offset = cycle - 12 - latency
        if offset % 16 == 0 and offset // 16 >= path.k0 // 4 + 16:
            index = (cycle - gate) // bin_length
            sums[index] += path.power(offset // 16)
            counts[index] += 1
    return sums, counts


def words(measurement, context):
    return [data for tid, last, data in measurement.beats if tid == context]


def split(data):
    return data & model.SUM_MAX, data >> 48


# sine table and mixer

def test_sine_table_known_values():
    assert model.SINE_QUARTER[0] == 101
    assert model.SINE_QUARTER[127] == 23099
    assert model.SINE_QUARTER[128] == 23241
    assert model.SINE_QUARTER[255] == 32767


def test_sine_quadrants_mirror_exactly():
    for phase in range(1024):
        assert model.sin10(phase) == -model.sin10((phase + 512) % 1024)
        assert model.sin10(phase) == model.sin10((511 - phase) % 1024)
        assert model.cos10(phase) == model.sin10((phase + 256) % 1024)


def test_nco_phase_starts_at_zero_and_wraps():
    assert model.nco_phase(40, 40, 0x12345678) == 0
    assert model.nco_phase(41, 40, 1 << 29) == 128
    assert model.nco_phase(49, 40, 1 << 29) == 128
    assert model.nco_phase(42, 40, 0xFFC00000) == 1022


def test_full_scale_at_45_degrees():
    # the rounded table gives cos + sin = 46340 at 45 degrees, one below 32768 * sqrt(2)
    u_i, u_q = model.mix(-32768, -32768, 128)
    assert u_i == -46340
    assert u_q == 142


def test_mixer_fits_17_bits():
    largest = 0
    for phase in range(1024):
        for x_i in (-32768, 32767):
            for x_q in (-32768, 32767):
                largest = max(largest, *(abs(value) for value in model.mix(x_i, x_q, phase)))
    assert largest == 46340
    assert largest < 1 << 16


def test_mixer_rounds_half_up():
    assert model.mix(1, 0, 0)[0] == (model.cos10(0) + (1 << 14)) >> 15
    assert model.mix(-16384, 0, 256)[1] == 16384
    assert model.mix(3, 2, 256) == (2, -3)


# CIC

def test_cic_impulse_response():
    response = {}
    for position in range(2):
        cic = model.CicDecimator()
        for k in range(12):
            cic.integrate(1 if k == position else 0)
            if k % 2:
                response[k - position] = cic.comb()
    assert [response[delay] for delay in range(6)] == [1, 5, 10, 10, 5, 1]
    assert all(response[delay] == 0 for delay in response if delay > 5)


def test_cic_integrators_wrap_and_output_stays_exact():
    cic = model.CicDecimator()
    outputs = []
    for k in range(400):
        cic.integrate(-46340)
        if k % 2:
            outputs.append(cic.comb())
    assert outputs[3:] == [-32 * 46340] * (len(outputs) - 3)
    assert abs(cic.integrators[4]) < 1 << 21
    assert model.cic_scale(outputs[-1]) == -23170
    assert model.cic_scale(32 * 46341) == 23171


# channel filter

def test_output_rounding_and_clamp():
    assert model.clamp_output(1 << 13) == 1
    assert model.clamp_output((1 << 13) - 1) == 0
    assert model.clamp_output(-(1 << 13)) == 0
    assert model.clamp_output(-(1 << 13) - 1) == -1
    assert model.clamp_output(131071 << 14) == 131071
    assert model.clamp_output((131072 << 14) + 5) == 131071
    assert model.clamp_output(-(1 << 39)) == -131071


def test_clamp_set_drives_output_to_the_limit():
    assert model.filter_output(coefficients.CLAMP, [-16434] * 32) == -131071
    assert model.filter_output(coefficients.CLAMP, [2] * 32) == 128


def test_filter_uses_newest_sample_for_first_tap():
    taps = [0] * 32
    taps[3] = 1 << 14
    history = list(range(100, 132))
    assert model.filter_output(taps, history) == history[-4]


def test_path_matches_the_written_formulas():
    samples = random_samples(600, 1)
    k0 = 8
    freq = 0x1234ABCD
    taps = coefficients.ROOT_RAISED_COSINE
    path = model.ContextPath(samples, k0, freq, taps)

    def mixed(k, component):
        if k < k0:
            return 0
        return model.mix(*samples[k], model.nco_phase(k, k0, freq))[component]

    def cic(n, component):
        w = sum(comb(5, i) * mixed(2 * n + 1 - i, component) for i in range(6))
        return (w + 32) >> 6

    for m in range(path.first_output, path.first_output + 30):
        expected = []
        for component in range(2):
            acc = sum(taps[j] * cic(2 * m + 1 - j, component) for j in range(32))
            expected.append(max(-131071, min(131071, (acc + (1 << 13)) >> 14)))
        assert path.filtered(m) == tuple(expected)
        assert path.power(m) == expected[0] ** 2 + expected[1] ** 2


def test_path_refuses_unsettled_outputs_and_missing_samples():
    path = model.ContextPath(random_samples(100, 2), 8, 0, coefficients.BRICKWALL)
    with pytest.raises(model.ModelError):
        path.filtered(path.first_output - 1)
    with pytest.raises(model.ModelError):
        path.filtered(25)


def test_tap_sets_sum_to_unity_gain():
    for taps in (coefficients.ROOT_RAISED_COSINE, coefficients.BRICKWALL):
        assert len(taps) == 32
        assert abs(sum(taps) - 16384) <= 16
        assert max(abs(tap) for tap in taps) <= 32767
        assert taps == taps[::-1]


def cascade_db(taps, frequency):
    cic = sum(comb(5, i) * cmath.exp(-1j * math.pi * frequency * i) for i in range(6)) / 32
    fir = sum(tap * cmath.exp(-2j * math.pi * frequency * n) for n, tap in enumerate(taps)) / sum(taps)
    return 20 * math.log10(abs(cic * fir))


def test_tap_sets_compensate_droop_and_reject_the_adjacent_channel():
    for taps in (coefficients.ROOT_RAISED_COSINE, coefficients.BRICKWALL):
        assert abs(cascade_db(taps, 0.05)) < 0.1
        assert cascade_db(taps, coefficients.CHANNEL_SPACING - 0.1) < -40


# integrator and trace

def test_bin_accumulator_saturates_sum_and_keeps_count():
    class Loud:
        first_output = 0

        def power(self, m):
            return 1 << 46

    engine = model.Engine([])
    gate = model.output_cycle(0, engine.latency)
    sums, counts = engine.sweep_bins(Loud(), gate, 160, 1)
    assert counts == [10]
    assert sums == [model.SUM_MAX]


def test_trace_update_first_sweep_and_saturation():
    old = (model.SUM_MAX - 5, 65530)
    assert model.trace_update(old, 7, 3, True) == (7, 3)
    assert model.trace_update(old, 4, 5, False) == (model.SUM_MAX - 1, 65535)
    assert model.trace_update(old, 10, 10, False) == (model.SUM_MAX, 65535)
    assert model.trace_update((model.SUM_MAX, 1), 0, 1, False) == (model.SUM_MAX, 2)
    assert model.trace_data((5, 3)) == (3 << 48) | 5


# timer, settling and measurements

def test_bins_follow_the_trigger_windows():
    samples = random_samples(900, 3)
    engine = model.Engine(samples)
    k = model.ceil_div(16 * 16 + 12 + model.LATENCY, 4)
    # an output falls on the first cycle of every bin
    delay = 16 + (12 + model.LATENCY - 4 * k - 4) % 16
    configure(engine, 0x01, 48, 9, 1, delay=delay)
    engine.trigger(k)
    engine.finish()
    path = model.ContextPath(samples, 0, 0x0F000000, coefficients.ROOT_RAISED_COSINE)
    sums, counts = window_bins(path, 4 * k, delay, 48, 9)
    assert [split(data) for data in words(engine.measurements[0], 0)] == list(zip(sums, counts))
    assert counts == [3] * 9


def test_gate_is_held_closed_while_settling():
    samples = random_samples(600, 4)
    engine = model.Engine(samples)
    configure(engine, 0x03, 16, 64, 1)
    engine.trigger(2)
    engine.finish()
    counts = [split(data)[1] for data in words(engine.measurements[0], 1)]
    gate = 8 + 4
    first_bin = (model.output_cycle(8 // 4 + 16, model.LATENCY) - gate) // 16
    assert counts[:first_bin] == [0] * first_bin
    assert counts[first_bin:] == [1] * (64 - first_bin)
    counts = [split(data)[1] for data in words(engine.measurements[0], 0)]
    assert counts.index(1) == (model.output_cycle(16, model.LATENCY) - gate) // 16


def test_later_sweeps_add_and_first_sweep_overwrites():
    samples = random_samples(1400, 5)
    engine = model.Engine(samples)
    configure(engine, 0x01, 32, 4, 1)
    engine.trigger(100)
    engine.write(model.SWEEP_COUNT, 2, 700)
    engine.write(model.CONTROL, 1, 737)
    engine.trigger(760)
    engine.trigger(820)
    engine.finish()
    path = model.ContextPath(samples, 0, 0x0F000000, coefficients.ROOT_RAISED_COSINE)
    first = window_bins(path, 4 * 760, 0, 32, 4)
    second = window_bins(path, 4 * 820, 0, 32, 4)
    expected = [(first[0][b] + second[0][b], first[1][b] + second[1][b]) for b in range(4)]
    assert [split(data) for data in words(engine.measurements[1], 0)] == expected
    assert words(engine.measurements[0], 0) != words(engine.measurements[1], 0)


def test_new_context_starts_at_its_block_phase():
    samples = random_samples(1500, 6)
    engine = model.Engine(samples)
    configure(engine, 0x01, 16, 8, 1)
    engine.trigger(100)
    engine.write(model.CTX_ENABLE, 0x07, 110)
    assert engine.paths[1] is None
    engine.write(model.CONTROL, 1, 433)
    assert engine.paths[0].k0 == 0
    assert engine.paths[1].k0 == 440
    assert engine.paths[2].k0 == 448
    assert engine.measurements[1].running == [0, 1, 2]
    engine.write(model.CONTROL, 1, 481)
    assert engine.refused == [(481, model.CONTROL, 1)]
    assert len(engine.measurements) == 2


def test_start_off_the_request_phase_is_rejected():
    engine = model.Engine(random_samples(400, 7))
    configure(engine, 0x01, 16, 8, 1)
    engine.trigger(100)
    engine.write(model.CTX_ENABLE, 0x03, 200)
    with pytest.raises(model.ModelError):
        engine.write(model.CONTROL, 1, 1040)


def test_cleared_enable_stops_at_once_while_idle():
    engine = model.Engine(random_samples(1500, 8))
    configure(engine, 0x03, 16, 8, 1)
    engine.trigger(100)
    engine.write(model.CTX_ENABLE, 0x01, 600)
    assert engine.paths[1] is None
    engine.write(model.CTX_ENABLE, 0x03, 620)
    assert engine.paths[1] is None
    engine.write(model.CONTROL, 1, 657)
    assert engine.paths[1].k0 == 664
    assert engine.paths[0].k0 == 0


def test_enable_cleared_during_measurement_stops_at_idle():
    engine = model.Engine(random_samples(1500, 8))
    configure(engine, 0x03, 16, 8, 1)
    engine.trigger(100)
    engine.write(model.CTX_ENABLE, 0x01, 110)
    assert engine.paths[1] is not None
    engine.write(model.STATUS, 0x10, 460)
    assert engine.state == "idle"
    assert engine.paths[1] is None


def test_triggers_during_sweep_and_drain_are_ignored():
    samples = random_samples(1400, 9)
    results = []
    for extra in (False, True):
        engine = model.Engine(samples)
        configure(engine, 0x01, 64, 4, 2)
        engine.trigger(100)
        if extra:
            engine.trigger(110)
            engine.trigger(150)
        engine.trigger(200)
        if extra:
            engine.trigger(300)
        engine.finish()
        results.append((engine.measurements[0].beats, engine.ignored_triggers))
    assert results[0][0] == results[1][0]
    assert results[0][1] == []
    assert results[1][1] == [110, 150, 300]


def test_trigger_near_a_sweep_end_is_rejected():
    engine = model.Engine(random_samples(600, 10))
    configure(engine, 0x01, 64, 4, 2)
    end = model.ceil_div(4 * 100 + 4 + 256, 4)
    engine.trigger(100)
    with pytest.raises(model.ModelError):
        engine.trigger(end + 2)


def test_collector_order():
    engine = model.Engine(random_samples(600, 11))
    configure(engine, 0b10100101, 16, 3, 1)
    engine.trigger(100)
    engine.finish()
    beats = engine.measurements[0].beats
    assert [tid for tid, last, data in beats] == [0, 0, 0, 2, 2, 2, 5, 5, 5, 7, 7, 7]
    assert [last for tid, last, data in beats] == [False, False, True] * 4


def test_settings_refused_out_of_range_or_while_running():
    engine = model.Engine(random_samples(600, 12))
    configure(engine, 0x01, 64, 3, 1)
    engine.write(model.BIN_LENGTH, 15, 1)
    engine.write(model.BIN_COUNT, 129, 2)
    assert engine.settings[model.BIN_LENGTH] == 64
    assert engine.settings[model.BIN_COUNT] == 3
    assert len(engine.refused) == 2
    engine.write(0x005, 7)
    assert engine.coefficients[0][5] == coefficients.ROOT_RAISED_COSINE[5] & 0xFFFF
    assert len(engine.refused) == 3
    engine.trigger(100)
    engine.write(model.GATE_DELAY, 9, 110)
    assert engine.state == "sweep"
    assert engine.settings[model.GATE_DELAY] == 0
    assert len(engine.refused) == 4


# case files

def test_generated_case_round_trip(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES_FOLDER", tmp_path)
    gen_cases.generate(gen_cases.one_bin)
    folder = tmp_path / "one_bin"
    for name in ("info", "setup", "samples", "events", "expect"):
        lines = (folder / (name + ".hex")).read_text().splitlines()
        assert lines[0] == gen_cases.HEADER
    info, setup, samples, events, expect = model.read_case(folder)
    assert len(info) == 10
    assert info[:5] == [len(setup), len(samples), len(events), len(expect), 2]
    assert info[5:9] == [128, 2, 2, 0xFF]
    assert setup[-1] == (model.CONTROL, 1)
    assert events[-2] == (2, events[-2][1], model.CONTROL, 1)
    assert events[-2][1] % 16 == 1
    expect_lines = [line for line in (folder / "expect.hex").read_text().splitlines() if not line.startswith("//")]
    assert all(len(line) == 18 for line in expect_lines)
    assert expect_lines[1][:2] == "01"
    assert expect[-1][:2] == (7, True)
    assert split(expect[-1][2])[1] == 4
    engine = model.run_case(setup, samples, events, info[9])
    beats = [beat for measurement in engine.measurements for beat in measurement.beats]
    assert beats == expect
