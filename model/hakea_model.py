"""Bit-exact reference model of the Hakea-IER excision receiver."""

import math
from dataclasses import dataclass, field

import numpy as np

POINTS = 512
BLOCK = 512
DELAY = 2048
LANES = 4
CHANNELS = 256
RECORD_RESET = 0x0008_0000
HIST_MAX = 511
SURVEYS_MAX = 4095
HOP_ACCEPT_LAG = 384
OFFER_LAG = 263


class TimingConflict(ValueError):
    pass


# Arithmetic helpers

def saturate(value):
    return np.clip(value, -32768, 32767)


def twiddle_table():
    table = []
    for t in range(256):
        angle = 2 * math.pi * t / 512
        cosine = min(32767, math.floor(32768 * math.cos(angle) + 0.5))
        sine = min(32767, math.floor(32768 * math.sin(angle) + 0.5))
        table.append((cosine, sine))
    return table


def twiddle_words(table):
    return [((c & 0xFFFF) << 16) | (s & 0xFFFF) for c, s in table]


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def _table_arrays(table):
    entries = list(table)
    if len(entries) != 256:
        raise ValueError("twiddle table must have 256 entries")
    if isinstance(entries[0], (int, np.integer)):
        entries = [(_signed16(int(w) >> 16), _signed16(int(w))) for w in entries]
    cosine = np.array([c for c, _ in entries], dtype=np.int64)
    sine = np.array([s for _, s in entries], dtype=np.int64)
    return cosine, sine


def _as_points(points):
    array = np.asarray(points)
    if np.iscomplexobj(array):
        if array.shape != (POINTS,):
            raise ValueError("expected 512 complex points")
        real = np.rint(array.real).astype(np.int64)
        imag = np.rint(array.imag).astype(np.int64)
    else:
        if array.shape != (POINTS, 2):
            raise ValueError("expected 512 complex points or a 512 x 2 array")
        real = array[:, 0].astype(np.int64)
        imag = array[:, 1].astype(np.int64)
    if (np.any(real < -32768) or np.any(real > 32767)
            or np.any(imag < -32768) or np.any(imag > 32767)):
        raise ValueError("points must be 16-bit")
    return real, imag


def rotate(real, imag, exponent, table, conjugate):
    cosine, sine = _table_arrays(table)
    exponent = np.asarray(exponent) % 512
    entry = exponent % 256
    sign = np.where(exponent >= 256, -1, 1)
    c = cosine[entry] * sign
    s = sine[entry] * sign
    if conjugate:
        s = -s
    out_real = saturate((real * c + imag * s + 16384) >> 15)
    out_imag = saturate((imag * c - real * s + 16384) >> 15)
    bypass = exponent == 0
    return np.where(bypass, real, out_real), np.where(bypass, imag, out_imag)


def _legs(stride):
    length = 4 * stride
    base = np.arange(POINTS).reshape(-1, length)[:, :stride].ravel()
    return base, base % stride, 512 // length


# Transforms on the storage order

# Rounding to the nearest, ties to even. Rounding ties up biased every bin the
# same way, and the inverse summed that bias into the first sample of a block.
def quarter(value):
    return (value + 1 + ((value >> 2) & 1)) >> 2


def half(value):
    return (value + ((value >> 1) & 1)) >> 1


def forward(points, table):
    real, imag = _as_points(points)

    for radix4_pass in range(4):
        stride = 128 >> (2 * radix4_pass)
        n, m, step = _legs(stride)
        x0r, x1r, x2r, x3r = (real[n + k * stride] for k in range(4))
        x0i, x1i, x2i, x3i = (imag[n + k * stride] for k in range(4))
        sums = [
            (x0r + x1r + x2r + x3r, x0i + x1i + x2i + x3i),
            (x0r + x1i - x2r - x3i, x0i - x1r - x2i + x3r),
            (x0r - x1r + x2r - x3r, x0i - x1i + x2i - x3i),
            (x0r - x1i - x2r + x3i, x0i + x1r - x2i - x3r),
        ]
        real = real.copy()
        imag = imag.copy()
        for k, (yr, yi) in enumerate(sums):
            zr = saturate(quarter(yr))
            zi = saturate(quarter(yi))
            real[n + k * stride], imag[n + k * stride] = rotate(
                zr, zi, m * k * step, table, conjugate=False)

    even = np.arange(0, POINTS, 2)
    x0r, x1r = real[even], real[even + 1]
    x0i, x1i = imag[even], imag[even + 1]
    real = real.copy()
    imag = imag.copy()
    real[even] = saturate(half(x0r + x1r))
    imag[even] = saturate(half(x0i + x1i))
    real[even + 1] = saturate(half(x0r - x1r))
    imag[even + 1] = saturate(half(x0i - x1i))
    return np.stack([real, imag], axis=1)


def inverse(points, table):
    real, imag = _as_points(points)

    even = np.arange(0, POINTS, 2)
    x0r, x1r = real[even], real[even + 1]
    x0i, x1i = imag[even], imag[even + 1]
    real = real.copy()
    imag = imag.copy()
    real[even] = saturate(x0r + x1r)
    imag[even] = saturate(x0i + x1i)
    real[even + 1] = saturate(x0r - x1r)
    imag[even + 1] = saturate(x0i - x1i)

    for stride in (2, 8, 32, 128):
        n, m, step = _legs(stride)
        legs = []
        for k in range(4):
            legs.append(rotate(real[n + k * stride], imag[n + k * stride],
                                m * k * step, table, conjugate=True))
        (x0r, x0i), (x1r, x1i), (x2r, x2i), (x3r, x3i) = legs
        sums = [
            (x0r + x1r + x2r + x3r, x0i + x1i + x2i + x3i),
            (x0r - x1i - x2r + x3i, x0i + x1r - x2i - x3r),
            (x0r - x1r + x2r - x3r, x0i - x1i + x2i - x3i),
            (x0r + x1i - x2r - x3i, x0i - x1r - x2i + x3r),
        ]
        real = real.copy()
        imag = imag.copy()
        for k, (yr, yi) in enumerate(sums):
            real[n + k * stride] = saturate(yr)
            imag[n + k * stride] = saturate(yi)
    return np.stack([real, imag], axis=1)


def bin_of_position(position):
    p = position
    return ((p >> 7) & 3) + 4 * ((p >> 5) & 3) + 16 * ((p >> 3) & 3) + 64 * ((p >> 1) & 3) + 256 * (p & 1)


def position_of_bin(bin_index):
    return [bin_of_position(p) for p in range(POINTS)].index(bin_index)


# Survey arithmetic

def window_values(table):
    cosine, sine = _table_arrays(table)
    t = np.arange(POINTS)
    r = t % 128
    quadrant = t // 128
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3],
                  [cosine[r], -sine[r], -cosine[r], sine[r]])
    return (32768 - c) >> 1


def window(points, table):
    real, imag = _as_points(points)
    h = window_values(table)
    return np.stack([(real * h + 16384) >> 15, (imag * h + 16384) >> 15], axis=1)


def power(points):
    real, imag = _as_points(points)
    return real * real + imag * imag


def _bit_length(values):
    values = np.asarray(values, dtype=np.int64)
    _, exponent = np.frexp(values.astype(np.float64))
    return np.where(values > 0, exponent, 0).astype(np.int64)


def f16_encode(value):
    value = np.asarray(value, dtype=np.int64)
    exponent = np.maximum(_bit_length(value) - 11, 0)
    mantissa = value >> exponent
    code = (exponent << 11) | mantissa
    return int(code) if code.ndim == 0 else code


def f16_decode(code):
    code = np.asarray(code, dtype=np.int64)
    value = (code & 0x7FF) << (code >> 11)
    return int(value) if value.ndim == 0 else value


def log_power(value):
    value = np.asarray(value, dtype=np.int64)
    msb = np.maximum(_bit_length(value) - 1, 0)
    octave = 8 * msb + (((value << 3) >> msb) & 7)
    result = np.where(value == 0, 0, octave)
    return int(result) if result.ndim == 0 else result


def histogram(log_powers):
    counts = np.bincount(np.asarray(log_powers, dtype=np.int64), minlength=256)
    return np.minimum(counts, HIST_MAX)


def median(counts):
    running = np.cumsum(np.asarray(counts, dtype=np.int64))
    reached = np.nonzero(running >= 256)[0]
    if reached.size == 0:
        raise ValueError("histogram holds fewer than 256 counts")
    return int(reached[0])


def mask(log_powers, median_value, thresh):
    bits = np.asarray(log_powers, dtype=np.int64) > median_value + thresh
    return bits, int(bits.sum())


@dataclass
class Survey:
    first: np.ndarray
    average: np.ndarray
    log_power: np.ndarray
    median: int
    mask: np.ndarray
    count: int


def survey(first_block, second_block, table, thresh):
    first = f16_encode(power(forward(window(first_block, table), table)))
    second_power = power(forward(window(second_block, table), table))
    average = f16_encode((f16_decode(first) + second_power) >> 1)
    levels = log_power(f16_decode(average))
    median_value = median(histogram(levels))
    bits, count = mask(levels, median_value, thresh)
    return Survey(first, average, levels, median_value, bits, count)


def excise(block, bits, table):
    spectrum = forward(block, table)
    spectrum[np.asarray(bits, dtype=bool)] = 0
    return saturate(inverse(spectrum, table) * 2)


# Quality table and selector

def record_fields(record):
    return record & 0x3FFFF, (record >> 19) & 1, (record >> 20) & 0xFFF


def quality_update(record, count, shift):
    score, allow, surveys = record_fields(record)
    if shift == 0:
        score = 256 * count
    else:
        difference = 256 * count - score
        score = score + ((difference + (1 << (shift - 1))) >> shift)
    surveys = min(surveys + 1, SURVEYS_MAX)
    return (surveys << 20) | (allow << 19) | (score & 0x3FFFF)


def select(records, start, lanes=LANES):
    order = [(start + i) % CHANNELS for i in range(CHANNELS)]
    allowed = [(record_fields(records[c])[0], rank, c)
               for rank, c in enumerate(order) if record_fields(records[c])[1]]
    if len(allowed) < lanes:
        return None, start
    allowed.sort()
    chosen = tuple(c for _, _, c in allowed[:lanes])
    return chosen, (chosen[-1] + 1) % CHANNELS


# Whole receiver

def _input_points(samples):
    return np.stack([samples.real.astype(np.int64) * 8, samples.imag.astype(np.int64) * 8], axis=1)


@dataclass
class Dwell:
    start: int
    hop_sync: int | None
    channels: tuple
    surveyed: bool = False
    counts: tuple = ()
    medians: tuple = ()
    hop_set: tuple | None = None
    masks: list = field(default_factory=list)


@dataclass
class Result:
    dm: np.ndarray
    hop_syncs: list
    hop_sets: list
    dwells: list
    merged: int
    quality: list
    scan_start: int
    carried_set: tuple | None = None


@dataclass
class Carried:
    dwell: Dwell
    index: int
    offered: bool


@dataclass
class Config:
    lane_en: int = 0xF
    thresh: int = 0x18
    shift: int = 2
    hop_lead: int = 0x40
    chan: int = 0x03020100
    hop_ready_from: int = 0


class Receiver:
    def __init__(self, table=None, lanes=LANES):
        self.table = twiddle_table() if table is None else list(table)
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.quality = [RECORD_RESET] * CHANNELS
        self.scan_start = 0
        self.banks = [[np.zeros(POINTS, dtype=bool)] * 2 for _ in range(self.lanes)]
        self.pass_all = [[True, True] for _ in range(self.lanes)]
        self.carried = None

    @staticmethod
    def schedule(strobes, hop_lead, samples_in):
        announced = 0
        pending = None
        merged = 0
        dwells = [(0, None)]

        for position in sorted(strobes):
            if position >= samples_in:
                break
            if pending is not None and position > pending[1]:
                dwells.append(pending)
                announced = pending[0]
                pending = None
            if pending is not None:
                merged += 1
                continue
            block = max(-(-(position + hop_lead) // BLOCK), announced + 2)
            pending = (block, BLOCK * block - hop_lead)

        if pending is not None and pending[1] < samples_in:
            dwells.append(pending)
        return dwells, merged

    @staticmethod
    def check_offer(offered, ready_from, strict):
        if strict and ready_from > 0 and offered <= ready_from <= offered + HOP_ACCEPT_LAG:
            raise TimingConflict(f"hop_ready rises at {ready_from} while the set offered after {offered} may be on offer")

    @staticmethod
    def takes(offers, ready_from):
        # A set offered before hop_ready rises waits and is replaced by a newer one, so only the
        # last of them is taken, at ready_from. The others are taken inside their offer window.
        taken = []
        waiting = None
        for offered, chosen in offers:
            if offered + HOP_ACCEPT_LAG < ready_from:
                waiting = chosen
            else:
                taken.append((offered, offered + HOP_ACCEPT_LAG, chosen))
        if waiting is not None:
            taken.append((ready_from, ready_from, waiting))
        return sorted(taken, key=lambda item: item[1])

    def channels_at(self, sync, offers, ready_from, home, strict):
        channels = home
        for first, last, chosen in self.takes(offers, ready_from):
            if first == last:
                if strict and abs(sync - first) <= 3:
                    raise TimingConflict(f"hop_sync at {sync} too close to hop_ready rising at {first}")
                if first <= sync:
                    channels = chosen
            elif first <= sync <= last:
                if strict:
                    raise TimingConflict(f"hop_sync at {sync} inside the acceptance window {first}..{last}")
            elif last < sync:
                channels = chosen
        return channels

    def run(self, samples, strobes=(), config=None, strict=True, stop_in_search=False, back_before_scan=True):
        # With stop_in_search, ENABLE falls while the median search of the last surveyed dwell runs.
        # The search, mask pass, quality update and scan still complete and the table keeps the
        # update. The set is offered at the start of the next run if back_before_scan says that
        # ENABLE is 1 again when the scan ends.
        config = Config() if config is None else config
        samples = np.asarray(samples)
        if samples.ndim != 2 or samples.shape[1] != self.lanes:
            raise ValueError("samples must be N x lanes complex")
        parts = np.concatenate([samples.real.ravel(), samples.imag.ravel()])
        if parts.min() < -2048 or parts.max() > 2047:
            raise ValueError("samples must be 12-bit")
        samples_in = samples.shape[0]
        lane_on = [(config.lane_en >> k) & 1 == 1 for k in range(self.lanes)]

        # enable rising
        for k in range(self.lanes):
            self.pass_all[k] = [True, True]
        home = tuple((config.chan >> (8 * k)) & 0xFF for k in range(self.lanes))
        dwell_list, merged = self.schedule(strobes, config.hop_lead, samples_in)
        starts = [start for start, _ in dwell_list]
        cut = None
        if stop_in_search:
            cut = len(dwell_list) - 1
            last = dwell_list[cut][0]
            if not BLOCK * (last + 2) < samples_in < BLOCK * (last + 2) + OFFER_LAG:
                raise TimingConflict(f"a run of {samples_in} samples does not stop in the median search "
                                     f"of the dwell at block {last}")

        # jobs carried over from the previous session
        hop_sets = []
        offers = []
        carried, self.carried = self.carried, None
        carried_set = None
        if carried is not None:
            for k in range(self.lanes):
                self.banks[k][carried.index % 2] = carried.dwell.masks[k]
                self.pass_all[k][carried.index % 2] = False
            if carried.offered:
                carried_set = carried.dwell.hop_set
                hop_sets.append(carried_set)
                offers.append((0, carried_set))
                self.check_offer(0, config.hop_ready_from, strict)

        # surveys, quality updates and hop sets in dwell order
        dwells = []
        for index, (start, sync) in enumerate(dwell_list):
            channels = home
            if sync is not None:
                channels = self.channels_at(sync, offers, config.hop_ready_from, home, strict)
            dwell = Dwell(start, sync, channels)
            dwells.append(dwell)

            # a dwell is surveyed once the period of its second block's survey has started
            if BLOCK * (start + 2) >= samples_in:
                continue
            dwell.surveyed = True
            counts = []
            medians = []
            for k in range(self.lanes):
                first = _input_points(samples[BLOCK * start:BLOCK * (start + 1), k])
                second = _input_points(samples[BLOCK * (start + 1):BLOCK * (start + 2), k])
                result = survey(first, second, self.table, config.thresh)
                dwell.masks.append(result.mask)
                counts.append(result.count)
                medians.append(result.median)
            dwell.counts = tuple(counts)
            dwell.medians = tuple(medians)

            for k in range(self.lanes):
                if lane_on[k]:
                    channel = dwell.channels[k]
                    self.quality[channel] = quality_update(self.quality[channel], counts[k], config.shift)
            chosen, scan_start = select(self.quality, self.scan_start, self.lanes)
            dwell.hop_set = chosen
            if index == cut:
                # The scan moves its start only when it offers a set.
                offered = chosen is not None and back_before_scan
                if offered:
                    self.scan_start = scan_start
                self.carried = Carried(dwell, index, offered)
                continue
            self.scan_start = scan_start
            if chosen is not None:
                hop_sets.append(chosen)
                offers.append((BLOCK * (start + 2), chosen))
                self.check_offer(BLOCK * (start + 2), config.hop_ready_from, strict)

        # mask passes and excisions period by period
        # The mask pass of a dwell runs beside the excision of the previous dwell's last block, so
        # it is applied first here to expose a bank that is shared by mistake.
        samples_out = max(samples_in - DELAY, 0)
        blocks_out = -(-samples_out // BLOCK)
        dm = np.zeros((samples_out, self.lanes), dtype=np.complex128)
        for period in range(-(-samples_in // BLOCK)):
            for index, dwell in enumerate(dwells):
                if dwell.surveyed and dwell.start + 2 == period and index != cut:
                    for k in range(self.lanes):
                        self.banks[k][index % 2] = dwell.masks[k]
                        self.pass_all[k][index % 2] = False

            block = period - 3
            if not 0 <= block < blocks_out:
                continue
            index = int(np.searchsorted(starts, block, side="right")) - 1
            for k in range(self.lanes):
                if not lane_on[k]:
                    continue
                bits = self.banks[k][index % 2]
                if self.pass_all[k][index % 2]:
                    bits = np.zeros(POINTS, dtype=bool)
                points = _input_points(samples[BLOCK * block:BLOCK * (block + 1), k])
                out = excise(points, bits, self.table)
                span = slice(BLOCK * block, min(BLOCK * (block + 1), samples_out))
                dm[span, k] = (out[:, 0] + 1j * out[:, 1])[:span.stop - span.start]

        return Result(
            dm=dm,
            hop_syncs=[sync for _, sync in dwell_list[1:]],
            hop_sets=hop_sets,
            dwells=dwells,
            merged=merged,
            quality=list(self.quality),
            scan_start=self.scan_start,
            carried_set=carried_set,
        )
