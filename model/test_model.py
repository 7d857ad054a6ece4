import os
import sys
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import hakea_model as hm

TABLE = hm.twiddle_table()
BINS = np.array([hm.bin_of_position(p) for p in range(512)])

# Passthrough bound in output LSBs per component. Sample 0 of each block carries the bias of the
# forward rounding, summed over all bins by the inverse, so it gets its own bound.
BOUND_FIRST = gen_cases.PASS_BOUND_FIRST
BOUND_REST = gen_cases.PASS_BOUND_REST


def complex_points(result):
    return result[:, 0] + 1j * result[:, 1]


def lanes_of(*signals):
    return np.stack(signals, axis=1)


def noise_signal(rng, length, sigma):
    return gen_cases.quantize(gen_cases.noise(rng, length, sigma))


# Twiddles and window

def test_twiddle_table_entries():
    assert TABLE[0] == (32767, 0)
    assert TABLE[128] == (0, 32767)
    assert TABLE[64] == (23170, 23170)
    words = hm.twiddle_words(TABLE)
    assert words[0] == 0x7FFF0000
    assert words[255] >> 16 == (TABLE[255][0] & 0xFFFF)


def test_window_values():
    h = hm.window_values(TABLE)
    assert h[0] == 0
    assert h[128] == 16384
    assert h[256] == 32767
    assert all(h[t] == h[512 - t] for t in range(1, 512))


def test_rotation_negates_the_entry_before_rounding():
    real, imag = hm.rotate(np.array([16384]), np.array([0]), np.array([256]), TABLE, conjugate=False)
    assert (real[0], imag[0]) == (-16383, 0)
    real, imag = hm.rotate(np.array([1234]), np.array([-77]), np.array([0]), TABLE, conjugate=True)
    assert (real[0], imag[0]) == (1234, -77)


# Transforms

def test_forward_impulse_is_exact():
    points = np.zeros((512, 2), dtype=np.int64)
    points[0] = (4096, -4096)
    result = hm.forward(points, TABLE)
    assert np.all(result[:, 0] == 8)
    assert np.all(result[:, 1] == -8)


def test_forward_matches_dft():
    rng = np.random.default_rng(1)
    for _ in range(4):
        x = (rng.integers(-2048, 2048, 512) + 1j * rng.integers(-2048, 2048, 512)) * 8
        reference = np.fft.fft(x)[BINS] / 512
        assert np.max(np.abs(complex_points(hm.forward(x, TABLE)) - reference)) < 2.5


def test_forward_storage_order():
    n = np.arange(512)
    for frequency in (1, 5, 130, 511):
        x = np.rint(8000 * np.exp(2j * np.pi * frequency * n / 512))
        spectrum = np.abs(complex_points(hm.forward(x, TABLE)))
        assert BINS[np.argmax(spectrum)] == frequency


def reference_rotate(a, b, exponent, conjugate):
    if exponent == 0:
        return a, b
    c, s = TABLE[exponent % 256]
    if exponent >= 256:
        c, s = -c, -s
    if conjugate:
        s = -s
    clip = lambda v: max(-32768, min(32767, v))
    return clip((a * c + b * s + 16384) >> 15), clip((b * c - a * s + 16384) >> 15)


def reference_forward(points):
    x = [complex(int(i), int(q)) for i, q in points]
    clip = lambda v: max(-32768, min(32767, v))
    for stage in range(4):
        length = 512 >> (2 * stage)
        stride = length // 4
        for base in range(0, 512, length):
            for m in range(stride):
                legs = [x[base + m + k * stride] for k in range(4)]
                y = [legs[0] + legs[1] + legs[2] + legs[3],
                     legs[0] - 1j * legs[1] - legs[2] + 1j * legs[3],
                     legs[0] - legs[1] + legs[2] - legs[3],
                     legs[0] + 1j * legs[1] - legs[2] - 1j * legs[3]]
                for k in range(4):
                    a = clip(hm.quarter(int(y[k].real)))
                    b = clip(hm.quarter(int(y[k].imag)))
                    a, b = reference_rotate(a, b, m * k * (512 // length) % 512, False)
                    x[base + m + k * stride] = complex(a, b)
    for w in range(256):
        p, q = x[2 * w], x[2 * w + 1]
        x[2 * w] = complex(clip(hm.half(int(p.real + q.real))), clip(hm.half(int(p.imag + q.imag))))
        x[2 * w + 1] = complex(clip(hm.half(int(p.real - q.real))), clip(hm.half(int(p.imag - q.imag))))
    return np.array([[int(v.real), int(v.imag)] for v in x])


def reference_inverse(points):
    x = [complex(int(i), int(q)) for i, q in points]
    clip = lambda v: max(-32768, min(32767, v))
    for w in range(256):
        p, q = x[2 * w], x[2 * w + 1]
        x[2 * w] = complex(clip(int(p.real + q.real)), clip(int(p.imag + q.imag)))
        x[2 * w + 1] = complex(clip(int(p.real - q.real)), clip(int(p.imag - q.imag)))
    for stride in (2, 8, 32, 128):
        length = 4 * stride
        for base in range(0, 512, length):
            for m in range(stride):
                legs = []
                for k in range(4):
                    v = x[base + m + k * stride]
                    legs.append(complex(*reference_rotate(int(v.real), int(v.imag),
                                                          m * k * (512 // length) % 512, True)))
                y = [legs[0] + legs[1] + legs[2] + legs[3],
                     legs[0] + 1j * legs[1] - legs[2] - 1j * legs[3],
                     legs[0] - legs[1] + legs[2] - legs[3],
                     legs[0] - 1j * legs[1] - legs[2] + 1j * legs[3]]
                for k in range(4):
                    x[base + m + k * stride] = complex(clip(int(y[k].real)), clip(int(y[k].imag)))
    return np.array([[int(v.real), int(v.imag)] for v in x])


def test_transforms_match_a_plain_reading():
    rng = np.random.default_rng(13)
    full_scale = np.stack([rng.integers(-32768, 32768, 512), rng.integers(-32768, 32768, 512)], axis=1)
    samples = np.stack([rng.integers(-2048, 2048, 512), rng.integers(-2048, 2048, 512)], axis=1) * 8
    for points in (full_scale, samples):
        spectrum = hm.forward(points, TABLE)
        assert np.array_equal(spectrum, reference_forward(points))
        assert np.array_equal(hm.inverse(spectrum, TABLE), reference_inverse(spectrum))
    assert np.array_equal(hm.inverse(full_scale, TABLE), reference_inverse(full_scale))


def test_excise_of_a_constant():
    points = np.tile([8000, -1200], (512, 1))
    assert np.all(hm.excise(points, np.zeros(512, dtype=bool), TABLE) == [16000, -2400])
    bits = np.zeros(512, dtype=bool)
    bits[hm.position_of_bin(0)] = True
    assert np.all(hm.excise(points, bits, TABLE) == 0)


def test_inverse_single_bin():
    n = np.arange(512)
    for frequency in (0, 1, 7, 256, 300):
        points = np.zeros((512, 2), dtype=np.int64)
        points[hm.position_of_bin(frequency)] = (1000, 0)
        result = complex_points(hm.inverse(points, TABLE))
        assert np.max(np.abs(result - 1000 * np.exp(2j * np.pi * frequency * n / 512))) < 1.5


def test_inverse_saturates():
    points = np.zeros((512, 2), dtype=np.int64)
    points[hm.position_of_bin(0)] = (20000, -20000)
    points[hm.position_of_bin(1)] = (20000, -20000)
    result = hm.inverse(points, TABLE)
    assert result[0, 0] == 32767
    assert result[0, 1] == -32768


def test_points_must_be_16_bit():
    with pytest.raises(ValueError):
        hm.forward(np.full(512, 40000 + 0j), TABLE)


# Power, floating value, log-power, median and mask

def test_f16_encoding():
    assert hm.f16_encode(0) == 0
    assert hm.f16_encode(2047) == 2047
    assert hm.f16_encode(2048) == (1 << 11) | 1024
    assert hm.f16_encode(3001) == (1 << 11) | 1500
    assert hm.f16_encode(1 << 31) == (21 << 11) | 1024
    assert hm.f16_decode((1 << 11) | 1500) == 3000
    values = np.array([5, 2048, 123457, 1 << 30])
    assert list(hm.f16_decode(hm.f16_encode(values))) == [5, 2048, 123456, 1 << 30]


def test_log_power():
    assert hm.log_power(0) == 0
    assert hm.log_power(1) == 0
    assert hm.log_power(2) == 8
    assert hm.log_power(3) == 12
    assert hm.log_power(15) == 31
    assert hm.log_power(2047 << 21) == 255


def test_histogram_and_median():
    levels = np.array([10] * 255 + [11] + [200] * 256)
    counts = hm.histogram(levels)
    assert hm.median(counts) == 11
    assert hm.histogram(np.full(512, 3))[3] == 511
    assert hm.median(hm.histogram(np.full(512, 3))) == 3


def test_mask_compares_without_overflow():
    levels = np.array([255] * 8 + [100] * 504)
    bits, count = hm.mask(levels, 100, 255)
    assert count == 0
    bits, count = hm.mask(levels, 100, 154)
    assert count == 8 and bits[:8].all()


def test_survey_masks_a_strong_tone():
    rng = np.random.default_rng(2)
    n = np.arange(1024)
    signal = gen_cases.quantize(gen_cases.noise(rng, 1024, 100) + 1500 * np.exp(2j * np.pi * 77.3 * n / 512))
    points = np.stack([signal.real, signal.imag], axis=1).astype(np.int64) * 8
    result = hm.survey(points[:512], points[512:], TABLE, 24)
    masked_bins = set(BINS[result.mask])
    assert {77, 78} <= masked_bins
    assert all(70 <= b <= 85 for b in masked_bins)


# Quality table and selector

def test_quality_update_rounds():
    record = hm.RECORD_RESET
    assert hm.record_fields(hm.quality_update(record, 7, 3)) == (224, 1, 1)
    assert hm.record_fields(hm.quality_update(record, 0, 3)) == (0, 1, 1)
    assert hm.record_fields(hm.quality_update(record, 512, 0)) == (131072, 1, 1)
    settled = (5 << 20) | (1 << 19) | 1000
    assert hm.record_fields(hm.quality_update(settled, 3, 2)) == (1000 + ((768 - 1000 + 2) >> 2), 1, 6)
    odd = (1 << 19) | 251
    assert hm.record_fields(hm.quality_update(odd, 1, 1)) == (254, 1, 1)
    saturated = (4095 << 20) | 50
    assert hm.record_fields(hm.quality_update(saturated, 1, 1)) == (153, 0, 4095)


def test_selector_puts_seven_bins_after_a_clean_channel():
    records = [0] * 256
    records[0] = hm.quality_update(hm.RECORD_RESET, 7, 3)
    records[1] = hm.quality_update(hm.RECORD_RESET, 0, 3)
    records[2] = hm.RECORD_RESET
    records[3] = hm.quality_update(hm.RECORD_RESET, 9, 3)
    chosen, start = hm.select(records, 0)
    assert chosen == (1, 2, 0, 3)
    assert start == 4


def test_selector_rotates_equal_scores():
    records = [hm.RECORD_RESET] * 256
    chosen, start = hm.select(records, 0)
    assert chosen == (0, 1, 2, 3)
    chosen, start = hm.select(records, start)
    assert chosen == (4, 5, 6, 7)
    chosen, start = hm.select(records, 254)
    assert chosen == (254, 255, 0, 1) and start == 2


def test_selector_needs_four_allowed_channels():
    records = [0] * 256
    for channel in (9, 40, 200):
        records[channel] = hm.RECORD_RESET
    assert hm.select(records, 17) == (None, 17)


def test_selector_at_two_lanes():
    records = [0] * 256
    records[9] = hm.RECORD_RESET
    assert hm.select(records, 17, lanes=2) == (None, 17)
    records[40] = hm.quality_update(hm.RECORD_RESET, 3, 2)
    records[200] = hm.RECORD_RESET
    assert hm.select(records, 17, lanes=2) == ((200, 9), 10)
    assert hm.select(records, 201, lanes=2) == ((9, 200), 201)


# Dwell timing

@pytest.mark.parametrize("lead", [200, 0])
@pytest.mark.parametrize("offset", [1, 255, 256, 511])
def test_strobe_positions(lead, offset):
    position = 5 * 512 + offset
    dwells, merged = hm.Receiver.schedule([position], lead, 20 * 512)
    block = max(-(-(position + lead) // 512), 2)
    assert dwells == [(0, None), (block, 512 * block - lead)]
    assert dwells[1][1] >= position
    assert merged == 0


def test_strobe_after_hop_sync_waits_two_blocks_after_its_boundary():
    dwells, merged = hm.Receiver.schedule([1, 825], 200, 20 * 512)
    assert dwells == [(0, None), (2, 824), (4, 1848)]
    dwells, merged = hm.Receiver.schedule([1, 824], 200, 20 * 512)
    assert dwells == [(0, None), (2, 824)]
    assert merged == 1


def test_strobe_before_the_first_two_blocks():
    dwells, _ = hm.Receiver.schedule([0], 0, 20 * 512)
    assert dwells == [(0, None), (2, 1024)]


def test_hop_sync_in_the_acceptance_window_is_refused():
    rng = np.random.default_rng(3)
    samples = lanes_of(*(noise_signal(rng, 4096, 100) for _ in range(4)))
    with pytest.raises(hm.TimingConflict):
        hm.Receiver(TABLE).run(samples, [600], hm.Config(hop_lead=0))


def test_channels_follow_the_set_taken_before_hop_sync():
    rng = np.random.default_rng(4)
    samples = lanes_of(*(noise_signal(rng, 5120, 100) for _ in range(4)))
    result = hm.Receiver(TABLE).run(samples, [100, 1500], hm.Config(hop_lead=64, chan=0x44332211))
    first, second, third = result.dwells
    assert second.start == 2 and second.hop_sync == 960
    assert second.channels == (0x11, 0x22, 0x33, 0x44)
    assert third.start == 4 and third.hop_sync == 1984
    assert third.channels == first.hop_set


def test_late_hop_ready_takes_the_newest_set():
    rng = np.random.default_rng(5)
    samples = lanes_of(*(noise_signal(rng, 6144, 100) for _ in range(4)))
    config = hm.Config(hop_lead=64, hop_ready_from=2600)
    result = hm.Receiver(TABLE).run(samples, [100, 2148, 2700], config)
    assert [d.start for d in result.dwells] == [0, 2, 5, 7]
    assert result.dwells[2].channels == (0, 1, 2, 3)
    assert result.dwells[3].channels == result.dwells[1].hop_set


# Whole receiver

def passthrough_error(samples, result):
    expected = samples[:result.dm.shape[0]] * 16
    return np.maximum(np.abs(result.dm.real - expected.real), np.abs(result.dm.imag - expected.imag))


def test_passthrough_is_input_times_16(monkeypatch):
    rng = np.random.default_rng(6)
    length = 2048 + 4 * 512
    n = np.arange(length)
    clipped = gen_cases.quantize(3000 * np.exp(1j * (2 * np.pi * n / 512 + 0.7)))
    tones = gen_cases.quantize(gen_cases.noise(rng, length, 50)
                               + 900 * np.exp(2j * np.pi * 33.4 * n / 512)
                               + 700 * np.exp(2j * np.pi * 400.1 * n / 512))
    samples = lanes_of(clipped, noise_signal(rng, length, 700), tones, noise_signal(rng, length, 2000))

    inner = []
    original = hm.saturate

    def counting(value):
        value = np.asarray(value)
        inner.append(int(np.sum((value > 32767) | (value < -32768))))
        return original(value)

    monkeypatch.setattr(hm, "saturate", counting)
    hm.forward(samples[:512, 0] * 8, TABLE)
    hm.inverse(hm.forward(samples[512:1024, 0] * 8, TABLE), TABLE)
    monkeypatch.setattr(hm, "saturate", original)
    assert sum(inner) == 0

    result = hm.Receiver(TABLE).run(samples, [], hm.Config(thresh=255))
    assert all(count == 0 for count in result.dwells[0].counts)
    error = passthrough_error(samples, result)
    assert error[::512].max() <= BOUND_FIRST
    assert np.delete(error, np.s_[::512], axis=0).max() <= BOUND_REST


def test_passthrough_bound_catches_a_wrong_delay():
    rng = np.random.default_rng(7)
    samples = lanes_of(*(noise_signal(rng, 3072, 500) for _ in range(4)))
    result = hm.Receiver(TABLE).run(samples, [], hm.Config(thresh=255))
    shifted = np.roll(samples, 1, axis=0)
    assert passthrough_error(shifted, result).max() > BOUND_FIRST


def test_two_lanes_on_one_channel_update_in_turn():
    rng = np.random.default_rng(8)
    n = np.arange(3072)
    busy = gen_cases.quantize(gen_cases.noise(rng, 3072, 100) + 1500 * np.exp(2j * np.pi * 60.2 * n / 512)
                              + 1500 * np.exp(2j * np.pi * 260.7 * n / 512))
    quiet = noise_signal(rng, 3072, 100)
    samples = lanes_of(busy, quiet, quiet, quiet)
    result = hm.Receiver(TABLE).run(samples, [], hm.Config(shift=3, chan=0x03020505))
    counts = result.dwells[0].counts
    assert counts[0] > 0 and counts[1] == 0
    in_turn = hm.quality_update(hm.quality_update(hm.RECORD_RESET, counts[0], 3), counts[1], 3)
    reversed_order = hm.quality_update(hm.quality_update(hm.RECORD_RESET, counts[1], 3), counts[0], 3)
    assert result.quality[5] == in_turn != reversed_order
    assert hm.record_fields(result.quality[5])[2] == 2


def test_two_lanes_share_a_channel_and_offer_two():
    rng = np.random.default_rng(8)
    n = np.arange(3072)
    busy = gen_cases.quantize(gen_cases.noise(rng, 3072, 100) + 1500 * np.exp(2j * np.pi * 60.2 * n / 512)
                              + 1500 * np.exp(2j * np.pi * 260.7 * n / 512))
    quiet = noise_signal(rng, 3072, 100)
    receiver = hm.Receiver(TABLE, lanes=2)
    result = receiver.run(lanes_of(quiet, busy), [], hm.Config(lane_en=0x3, shift=3, chan=0x0505))
    counts = result.dwells[0].counts
    assert counts[0] == 0 and counts[1] > 0
    in_turn = hm.quality_update(hm.quality_update(hm.RECORD_RESET, counts[0], 3), counts[1], 3)
    assert result.quality[5] == in_turn
    assert hm.record_fields(result.quality[5])[2] == 2
    assert result.hop_sets == [(0, 1)]
    assert result.dm.shape == (1024, 2)
    with pytest.raises(ValueError):
        receiver.run(lanes_of(quiet, busy, quiet), [], hm.Config(lane_en=0x3, chan=0x0100))


def test_disabled_lane_0_of_two():
    rng = np.random.default_rng(9)
    n = np.arange(3072)
    loud = gen_cases.quantize(gen_cases.noise(rng, 3072, 100) + 1500 * np.exp(2j * np.pi * 90.2 * n / 512))
    result = hm.Receiver(TABLE, lanes=2).run(lanes_of(loud, loud), [], hm.Config(lane_en=0b10, chan=0x0303))
    assert hm.record_fields(result.quality[3])[2] == 1
    assert np.all(result.dm[:, 0] == 0)
    assert np.any(result.dm[:, 1] != 0)
    assert result.hop_sets[0] == (0, 1)


def test_disabled_lane_leaves_its_channel_alone():
    rng = np.random.default_rng(9)
    n = np.arange(3072)
    loud = gen_cases.quantize(gen_cases.noise(rng, 3072, 100) + 1500 * np.exp(2j * np.pi * 90.2 * n / 512))
    samples = lanes_of(loud, loud, loud, loud)
    result = hm.Receiver(TABLE).run(samples, [], hm.Config(lane_en=0b1011, chan=0x03000201))
    assert result.quality[0] == hm.RECORD_RESET
    assert hm.record_fields(result.quality[3])[2] == 1
    assert np.all(result.dm[:, 2] == 0)
    assert result.hop_sets[0] == (0, 4, 5, 6)


def test_each_block_uses_its_own_dwell_mask():
    rng = np.random.default_rng(10)
    length = 2048 + 8 * 512
    strobes = [2 * 512 + 100, 5 * 512 + 100]
    starts = gen_cases.dwell_starts(strobes, 64, length)
    lane = gen_cases.dwell_signal(rng, length, starts, 100, (2, 2))
    samples = lanes_of(lane, lane, lane, lane)
    result = hm.Receiver(TABLE).run(samples, strobes, hm.Config(hop_lead=64))
    assert [d.start for d in result.dwells] == [0, 3, 6]

    masks = []
    for d in result.dwells:
        points = np.stack([lane.real, lane.imag], axis=1).astype(np.int64) * 8
        masks.append(hm.survey(points[512 * d.start:512 * (d.start + 1)],
                               points[512 * (d.start + 1):512 * (d.start + 2)], TABLE, 24).mask)
    assert not np.array_equal(masks[0], masks[1])
    for block in range(8):
        dwell = max(i for i, d in enumerate(result.dwells) if d.start <= block)
        points = np.stack([lane.real, lane.imag], axis=1).astype(np.int64)[512 * block:512 * (block + 1)] * 8
        expected = complex_points(hm.excise(points, masks[dwell], TABLE))
        assert np.array_equal(result.dm[512 * block:512 * (block + 1), 0], expected)


def test_reenable_starts_afresh():
    rng = np.random.default_rng(11)
    first = lanes_of(*(gen_cases.dwell_signal(rng, 4096, [0, 4], 100, (3, 3)) for _ in range(4)))
    second = lanes_of(*(gen_cases.dwell_signal(rng, 4096, [0], 100, (1, 1)) for _ in range(4)))
    receiver = hm.Receiver(TABLE)
    receiver.run(first, [1100], hm.Config(hop_lead=64))
    again = receiver.run(second, [], hm.Config(hop_lead=64))
    fresh = hm.Receiver(TABLE).run(second, [], hm.Config(hop_lead=64))
    assert np.array_equal(again.dm, fresh.dm)
    assert again.dwells[0].channels == (0, 1, 2, 3)
    assert again.quality != fresh.quality
    assert again.hop_sets != fresh.hop_sets


def test_search_completes_across_a_reenable():
    rng = np.random.default_rng(13)
    samples = lanes_of(*(gen_cases.dwell_signal(rng, 4096, [0], 100, (2, 3)) for _ in range(4)))
    config = hm.Config(hop_lead=64)
    whole = hm.Receiver(TABLE).run(samples[:1536], [], config)

    receiver = hm.Receiver(TABLE)
    first = receiver.run(samples[:1152], [], config, stop_in_search=True)
    assert first.hop_sets == [] and first.dwells[0].surveyed
    assert first.quality == whole.quality
    assert first.scan_start == whole.scan_start

    # the carried set is taken before dwell 1's hop_sync at 960
    again = receiver.run(samples, [100], config)
    assert again.carried_set == whole.hop_sets[0] != (0, 1, 2, 3)
    assert again.hop_sets[0] == again.carried_set
    assert again.dwells[1].channels == again.carried_set
    assert all(hm.record_fields(again.quality[c])[2] == 2 for c in range(4))


def test_set_of_a_search_is_dropped_while_disabled():
    rng = np.random.default_rng(14)
    samples = lanes_of(*(gen_cases.dwell_signal(rng, 4096, [0], 100, (2, 3)) for _ in range(4)))
    receiver = hm.Receiver(TABLE)
    first = receiver.run(samples[:1152], [], hm.Config(), stop_in_search=True, back_before_scan=False)
    assert first.scan_start == 0
    assert hm.record_fields(first.quality[0])[2] == 1
    again = receiver.run(samples, [], hm.Config())
    assert again.carried_set is None
    assert again.hop_sets[0] == first.dwells[0].hop_set


@pytest.mark.parametrize("length", [1024, 1024 + hm.OFFER_LAG, 2048])
def test_stop_in_search_needs_a_search_under_way(length):
    rng = np.random.default_rng(15)
    samples = lanes_of(*(noise_signal(rng, length, 100) for _ in range(4)))
    with pytest.raises(hm.TimingConflict):
        hm.Receiver(TABLE).run(samples, [], hm.Config(), stop_in_search=True)


# Generated cases

# The four-lane cases lie one folder down and the derivative's two, under dual/
@pytest.mark.parametrize("lanes", gen_cases.LANE_COUNTS)
def test_cases_are_up_to_date(tmp_path, lanes):
    committed = gen_cases.OUTPUT[lanes]
    assert committed.is_dir(), f"{committed} is missing: run model/gen_cases.py --lanes {lanes}"
    gen_cases.main(["--lanes", str(lanes), "--output", str(tmp_path)])
    generated = sorted(p.relative_to(tmp_path) for p in tmp_path.glob("*/*.hex"))
    assert generated
    assert generated == sorted(p.relative_to(committed) for p in committed.glob("*/*.hex"))
    for path in generated:
        assert (tmp_path / path).read_bytes() == (committed / path).read_bytes(), str(path)


def test_case_rules_refuse_an_unclear_end():
    rng = np.random.default_rng(12)
    samples = lanes_of(*(noise_signal(rng, 4096, 100) for _ in range(4)))
    gen_cases.run_case(samples, [3500], hm.Config(hop_lead=1), TABLE)
    with pytest.raises(gen_cases.CaseError, match="too close to the end"):
        gen_cases.run_case(samples, [3700], hm.Config(hop_lead=1), TABLE)
    with pytest.raises(gen_cases.CaseError, match="offer window"):
        gen_cases.run_case(samples, [2500], hm.Config(hop_lead=64), TABLE)


def read_hex(path, header=gen_cases.HEADER):
    lines = Path(path).read_text().splitlines()
    assert lines[0] == header
    return [int(line, 16) for line in lines[1:]]


def unpack(word, width, count):
    values = []
    for k in range(count):
        value = (word >> (width * k)) & ((1 << width) - 1)
        values.append(value - (1 << width) if value >> (width - 1) else value)
    return values


@pytest.mark.parametrize("lanes, header", [(4, gen_cases.HEADER), (2, gen_cases.HEADER_DUAL)])
def test_passthrough_files_hold_input_times_16(lanes, header):
    folder = gen_cases.OUTPUT[lanes] / "passthrough"
    config = read_hex(folder / "config.hex", header)
    adc = read_hex(folder / "adc.hex", header)
    dm = read_hex(folder / "dm.hex", header)
    assert len(config) == 16 and config[1] == 255 and config[0] == (1 << lanes) - 1
    assert len(adc) == config[5] and len(dm) == config[9] == config[5] - 2048
    assert max(adc) >> (24 * lanes) == 0 and max(dm) >> (32 * lanes) == 0
    for k in range(lanes):
        i_in = np.array([unpack(w, 12, lanes)[k] for w in adc[:len(dm)]])
        q_in = np.array([unpack(w >> (12 * lanes), 12, lanes)[k] for w in adc[:len(dm)]])
        i_out = np.array([unpack(w, 16, lanes)[k] for w in dm])
        q_out = np.array([unpack(w >> (16 * lanes), 16, lanes)[k] for w in dm])
        error = np.maximum(np.abs(i_out - 16 * i_in), np.abs(q_out - 16 * q_in))
        assert error[::512].max() <= BOUND_FIRST
        assert np.delete(error, np.s_[::512]).max() <= BOUND_REST
    assert max(np.abs(unpack(w, 12, lanes)).max() for w in adc) == 2048
