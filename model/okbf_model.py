#!/usr/bin/env python3
# ============================================================================
# okbf_model.py  Bit-exact reference model of Okotoks-BF
# ============================================================================

import math
import os
import sys

import numpy as np

CHANNELS = 64
SAMPLES = 128
PAIRS = 32
FIRST_BIN = 14
BINS = 16
PARTITIONS = 4
BINS_PER_PARTITION = 4
ROWS = 32
COLUMNS = 32
PIXELS = ROWS * COLUMNS
SNAPSHOT_WORDS = CHANNELS * SAMPLES
MASK32 = (1 << 32) - 1
MAX32 = MASK32
MAX31 = (1 << 31) - 1


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rounded(value):
    return int(math.floor(value + 0.5))


def hann_table():
    half = [rounded(32768 * 0.5 * (1 - math.cos(2 * math.pi * n / 128))) for n in range(65)]
    return [half[n] if n <= 64 else half[128 - n] for n in range(SAMPLES)]


def quarter_sine_table(points=1024):
    return [rounded(32767 * math.sin(2 * math.pi * i / points)) for i in range(points // 4 + 1)]


HANN = np.array(hann_table(), dtype=np.int64)
QSINE = quarter_sine_table()
QSINE_SEED = quarter_sine_table(4096)


def cis(phase):
    """Unit phasor (re, im) of a 32-bit phase in turns."""
    index = (phase & MASK32) >> 22
    quadrant = index >> 8
    j = index & 255
    if quadrant == 0:
        return (QSINE[256 - j], QSINE[j])
    if quadrant == 1:
        return (-QSINE[j], QSINE[256 - j])
    if quadrant == 2:
        return (-QSINE[256 - j], -QSINE[j])
    return (QSINE[j], -QSINE[256 - j])


TWIDDLE_C = np.array([cis((8 * k) << 22)[0] for k in range(64)], dtype=np.int64)
TWIDDLE_S = np.array([cis((8 * k) << 22)[1] for k in range(64)], dtype=np.int64)


def cis12(phase):
    """Seed phasor (re, im) of a 32-bit phase, rounded to 4096 points per turn."""
    index = (((phase & MASK32) + (1 << 19)) >> 20) & 4095
    quadrant = index >> 10
    j = index & 1023
    if quadrant == 0:
        return (QSINE_SEED[1024 - j], QSINE_SEED[j])
    if quadrant == 1:
        return (-QSINE_SEED[j], QSINE_SEED[1024 - j])
    if quadrant == 2:
        return (-QSINE_SEED[1024 - j], -QSINE_SEED[j])
    return (QSINE_SEED[j], -QSINE_SEED[1024 - j])


CIS12_TABLE = np.array([cis12(i << 20) for i in range(4096)], dtype=np.int64)


def cis12_array(phase):
    """cis12() over an integer array of phases, returns (re, im) arrays."""
    index = (((np.asarray(phase, dtype=np.int64) & MASK32) + (1 << 19)) >> 20) & 4095
    return CIS12_TABLE[index, 0], CIS12_TABLE[index, 1]


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def sat16(value):
    return np.clip(value, -32768, 32767)


def to_signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def phasor_multiply(ar, ai, br, bi):
    """pm(a, b) on int64 arrays."""
    re = sat16((ar * br - ai * bi + (1 << 14)) >> 15)
    im = sat16((ar * bi + ai * br + (1 << 14)) >> 15)
    return re, im


def bit_reverse7(n):
    return int("{:07b}".format(n)[::-1], 2)


BIT_REVERSE = np.array([bit_reverse7(n) for n in range(SAMPLES)], dtype=np.int64)


# ----------------------------------------------------------------------------
# Frame words
# ----------------------------------------------------------------------------

def frame_word(channel, index, sample, upper=0):
    return ((upper & 7) << 29) | ((index & 127) << 22) | ((channel & 63) << 16) | (sample & 0xFFFF)


def snapshot_words(samples, upper=None):
    """Frame words of one snapshot from samples[channel][index]."""
    words = []
    for channel in range(CHANNELS):
        for index in range(SAMPLES):
            extra = 0 if upper is None else upper[channel * SAMPLES + index]
            words.append(frame_word(channel, index, int(samples[channel][index]), extra))
    return words


def samples_from_words(words):
    """Samples[channel][index] of a complete, ordered snapshot."""
    samples = np.zeros((CHANNELS, SAMPLES), dtype=np.int64)
    for position, word in enumerate(words):
        channel = (word >> 16) & 63
        index = (word >> 22) & 127
        if channel != position // SAMPLES or index != position % SAMPLES:
            raise ValueError("word %d out of order" % position)
        samples[channel, index] = to_signed16(word)
    return samples


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

def window(samples):
    """Windowed samples xw[channel][index]."""
    samples = np.asarray(samples, dtype=np.int64)
    return (samples * HANN[np.newaxis, :] + (1 << 14)) >> 15


def fft_pairs(windowed):
    """FFT output Z[pair][k] as (re, im) arrays, shape (32, 128)."""
    real = windowed[0::2, :][:, BIT_REVERSE].copy()
    imag = windowed[1::2, :][:, BIT_REVERSE].copy()
    for stage in range(7):
        half = 1 << stage
        p_index = np.array([g + j for g in range(0, SAMPLES, 2 * half) for j in range(half)])
        q_index = p_index + half
        k = (p_index % (2 * half)) << (6 - stage)
        c = TWIDDLE_C[k]
        s = TWIDDLE_S[k]
        br = real[:, q_index]
        bi = imag[:, q_index]
        ar = real[:, p_index]
        ai = imag[:, p_index]
        tr = br * c + bi * s
        ti = bi * c - br * s
        real[:, p_index] = sat16((ar * 32768 + tr + 32768) >> 16)
        imag[:, p_index] = sat16((ai * 32768 + ti + 32768) >> 16)
        real[:, q_index] = sat16((ar * 32768 - tr + 32768) >> 16)
        imag[:, q_index] = sat16((ai * 32768 - ti + 32768) >> 16)
    return real, imag


def separate_bins(fft_real, fft_imag):
    """Unshaded bins X[channel][bin - 14] as (re, im) arrays, shape (64, 16)."""
    k = np.arange(FIRST_BIN, FIRST_BIN + BINS)
    zkr, zki = fft_real[:, k], fft_imag[:, k]
    znr, zni = fft_real[:, SAMPLES - k], fft_imag[:, SAMPLES - k]
    real = np.zeros((CHANNELS, BINS), dtype=np.int64)
    imag = np.zeros((CHANNELS, BINS), dtype=np.int64)
    real[0::2] = zkr + znr
    imag[0::2] = zki - zni
    real[1::2] = zki + zni
    imag[1::2] = znr - zkr
    return real, imag


def shade(real, imag, weights):
    weights = np.asarray(weights, dtype=np.int64)[:, np.newaxis]
    return (sat16((real * weights + 32768) >> 16),
            sat16((imag * weights + 32768) >> 16))


def front_end(samples, weights, detail=False):
    """Shaded spectra S[channel][bin - 14] as (re, im) arrays."""
    windowed = window(samples)
    fft_real, fft_imag = fft_pairs(windowed)
    bin_real, bin_imag = separate_bins(fft_real, fft_imag)
    spec_real, spec_imag = shade(bin_real, bin_imag, weights)
    if detail:
        return {"windowed": windowed, "fft": (fft_real, fft_imag),
                "bins": (bin_real, bin_imag), "spectra": (spec_real, spec_imag)}
    return spec_real, spec_imag


def partition_spectra(spec_real, spec_imag):
    """Spectra per partition, shape (4, 4, 64): [partition][bin][channel]."""
    real = spec_real.T.reshape(PARTITIONS, BINS_PER_PARTITION, CHANNELS)
    imag = spec_imag.T.reshape(PARTITIONS, BINS_PER_PARTITION, CHANNELS)
    return real, imag


def spectrum_bank_words(spec_real, spec_imag):
    """Bank contents per partition: words[p][{b, m}] = {I, Q}."""
    real, imag = partition_spectra(spec_real, spec_imag)
    words = np.zeros((PARTITIONS, 256), dtype=np.int64)
    for p in range(PARTITIONS):
        for b in range(BINS_PER_PARTITION):
            for m in range(CHANNELS):
                words[p, b * 64 + m] = ((int(real[p, b, m]) & 0xFFFF) << 16) | (int(imag[p, b, m]) & 0xFFFF)
    return words


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Config:
    """Register contents that the data path uses."""

    def __init__(self, x, y, weight, spare=None, u0=0, du=0, v0=0, dv=0, shift=0, snapshots=1):
        self.x = [int(v) for v in x]
        self.y = [int(v) for v in y]
        self.weight = [int(v) for v in weight]
        self.spare = [0] * CHANNELS if spare is None else [int(v) for v in spare]
        self.u0, self.du, self.v0, self.dv = int(u0), int(du), int(v0), int(dv)
        self.shift = int(shift)
        self.snapshots = int(snapshots)

    def register_writes(self):
        """(address, data) pairs that program this configuration."""
        writes = [
            (0x0010, (self.snapshots - 1) & 0xF),
            (0x0014, self.shift & 0x3F),
            (0x0018, ((self.du & 0xFFFF) << 16) | (self.u0 & 0xFFFF)),
            (0x001C, ((self.dv & 0xFFFF) << 16) | (self.v0 & 0xFFFF)),
        ]
        for m in range(CHANNELS):
            writes.append((0x1000 + 8 * m, ((self.y[m] & 0xFFFF) << 16) | (self.x[m] & 0xFFFF)))
            writes.append((0x1004 + 8 * m, ((self.spare[m] & 0xFFFF) << 16) | (self.weight[m] & 0xFFFF)))
        return writes


# ----------------------------------------------------------------------------
# Phases, seeds and phasors
# ----------------------------------------------------------------------------

def row_phase(config):
    """phi[r][m] as an int64 array, shape (32, 64)."""
    phase = np.zeros((ROWS, CHANNELS), dtype=np.int64)
    for r in range(ROWS):
        for m in range(CHANNELS):
            phase[r, m] = (config.x[m] * config.u0 + config.y[m] * (config.v0 + r * config.dv)) & MASK32
    return phase


def column_step(config):
    return np.array([(config.x[m] * config.du) & MASK32 for m in range(CHANNELS)], dtype=np.int64)


def seeds(config):
    """Seed phasors: A[p][r][m], E[r][m], Sa[p][m], Se[m], each a (re, im) pair."""
    phase = row_phase(config)
    step = column_step(config)
    k0 = np.array([FIRST_BIN + 4 * p for p in range(PARTITIONS)], dtype=np.int64)
    seed_a = cis12_array((k0[:, None, None] * phase[None, :, :]) & MASK32)
    seed_e = cis12_array(phase)
    step_a = cis12_array((k0[:, None] * step[None, :]) & MASK32)
    step_e = cis12_array(step)
    return seed_a, seed_e, step_a, step_e


def phasors(config):
    """Bin phasors ph[p][r][c][m][b] as (re, im) arrays, shape (4, 32, 32, 64, 4).

    The column recursion is the same for one and two lanes: lane 1 of a pair
    is one step from lane 0, and the write-back is two steps.
    """
    (ar, ai), (er, ei), (sar, sai), (ser, sei) = seeds(config)
    shape = (PARTITIONS, ROWS, COLUMNS, CHANNELS, BINS_PER_PARTITION)
    phr = np.zeros(shape, dtype=np.int64)
    phi = np.zeros(shape, dtype=np.int64)
    a_re, a_im = ar.copy(), ai.copy()
    e_re = np.broadcast_to(er, (PARTITIONS, ROWS, CHANNELS)).copy()
    e_im = np.broadcast_to(ei, (PARTITIONS, ROWS, CHANNELS)).copy()
    sa_re, sa_im = sar[:, None, :], sai[:, None, :]
    se_re, se_im = ser[None, None, :], sei[None, None, :]
    for c in range(COLUMNS):
        b_re, b_im = a_re, a_im
        for b in range(BINS_PER_PARTITION):
            phr[:, :, c, :, b] = b_re
            phi[:, :, c, :, b] = b_im
            b_re, b_im = phasor_multiply(b_re, b_im, e_re, e_im)
        a_re, a_im = phasor_multiply(a_re, a_im, sa_re, sa_im)
        e_re, e_im = phasor_multiply(e_re, e_im, se_re, se_im)
    return phr, phi


# ----------------------------------------------------------------------------
# Lanes, combiner and map
# ----------------------------------------------------------------------------

def bin_sums(spec_real, spec_imag, phase_real, phase_imag):
    """Y[p][r][c][b] as (re, im) int64 arrays (39-bit values)."""
    xr, xi = partition_spectra(spec_real, spec_imag)
    yr = (np.einsum("pbm,prcmb->prcb", xr, phase_real)
          - np.einsum("pbm,prcmb->prcb", xi, phase_imag))
    yi = (np.einsum("pbm,prcmb->prcb", xr, phase_imag)
          + np.einsum("pbm,prcmb->prcb", xi, phase_real))
    return yr, yi


def raw_powers(spec_real, spec_imag, phase_real, phase_imag):
    """Unshifted lane powers Pw[p][r][c] as Python ints (up to 80 bits)."""
    yr, yi = bin_sums(spec_real, spec_imag, phase_real, phase_imag)
    yr = yr.astype(object)
    yi = yi.astype(object)
    return (yr * yr + yi * yi).sum(axis=3)


def lane_powers(spec_real, spec_imag, phase_real, phase_imag, shift):
    """Lane powers LP[p][r][c] as Python ints."""
    power = raw_powers(spec_real, spec_imag, phase_real, phase_imag)
    result = np.empty(power.shape, dtype=object)
    for index in np.ndindex(power.shape):
        result[index] = min(power[index] >> shift, MAX32)
    return result


def combine(lanes):
    """Pixel[r][c] and the overflow flag of one pass."""
    total = lanes.sum(axis=0)
    overflow = any(v > MAX32 for v in total.flat)
    pixel = np.empty(total.shape, dtype=object)
    for index in np.ndindex(total.shape):
        pixel[index] = min(total[index], MAX32)
    return pixel, overflow


def integrate(pass_pixels):
    """Map after an integration of passes, and the overflow flag of the adds."""
    acc = None
    overflow = False
    for pixel in pass_pixels:
        if acc is None:
            acc = pixel.copy()
            continue
        for index in np.ndindex(acc.shape):
            value = acc[index] + pixel[index]
            if value > MAX32:
                overflow = True
                value = MAX32
            acc[index] = value
    return acc, overflow


def stream_words(power_map):
    """Pixel stream words of one map in raster order."""
    words = []
    for r in range(ROWS):
        for c in range(COLUMNS):
            value = min(int(power_map[r, c]), MAX31)
            words.append(value | ((1 << 31) if r == 0 and c == 0 else 0))
    return words


# ----------------------------------------------------------------------------
# Whole path
# ----------------------------------------------------------------------------

class Model:
    """Caches phasors per configuration and spectra per snapshot."""

    def __init__(self, config):
        self.config = config
        self.phase_real, self.phase_imag = phasors(config)

    def spectra(self, samples):
        return front_end(samples, self.config.weight)

    def pass_pixels(self, samples):
        """Pixels and combiner overflow of one pass over one snapshot."""
        spec_real, spec_imag = self.spectra(samples)
        lanes = lane_powers(spec_real, spec_imag, self.phase_real, self.phase_imag, self.config.shift)
        return combine(lanes)

    def integration(self, snapshot_list):
        """Map of one integration and whether any overflow was flagged."""
        pixels = []
        flagged = False
        for samples in snapshot_list:
            pixel, overflow = self.pass_pixels(samples)
            pixels.append(pixel)
            flagged = flagged or overflow
        power_map, overflow = integrate(pixels)
        return power_map, flagged or overflow


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    rng = np.random.default_rng(1)
    failures = 0

    # cis against cos and sin
    worst = 0
    for index in range(1024):
        re, im = cis((index << 22) | int(rng.integers(0, 1 << 22)))
        angle = 2 * math.pi * index / 1024
        worst = max(worst, abs(re - 32767 * math.cos(angle)), abs(im - 32767 * math.sin(angle)))
    print("cis against cos/sin: worst error %.3f LSB" % worst)
    failures += worst > 0.5

    # cis12 against cos and sin, and its rounding
    worst = 0
    for index in range(4096):
        for offset in (-(1 << 19), 0, (1 << 19) - 1):
            re, im = cis12(((index << 20) + offset) & MASK32)
            angle = 2 * math.pi * index / 4096
            worst = max(worst, abs(re - 32767 * math.cos(angle)), abs(im - 32767 * math.sin(angle)))
    print("cis12 against cos/sin: worst error %.3f LSB" % worst)
    failures += worst > 0.5

    # FFT path against numpy
    windowed = rng.integers(-20000, 20000, size=(CHANNELS, SAMPLES))
    fft_real, fft_imag = fft_pairs(np.asarray(windowed, dtype=np.int64))
    worst = 0.0
    for pair in range(PAIRS):
        x = windowed[2 * pair] + 1j * windowed[2 * pair + 1]
        reference = np.fft.fft(x) / 128
        got = fft_real[pair] + 1j * fft_imag[pair]
        worst = max(worst, np.max(np.abs(got - reference)))
    print("FFT against numpy (scaled by 1/128): worst error %.3f LSB" % worst)
    failures += worst > 4.0

    # bin separation against the real FFT of each channel
    bin_real, bin_imag = separate_bins(fft_real, fft_imag)
    worst = 0.0
    for m in range(CHANNELS):
        reference = np.fft.fft(windowed[m])[FIRST_BIN:FIRST_BIN + BINS] / 64
        got = bin_real[m] + 1j * bin_imag[m]
        worst = max(worst, np.max(np.abs(got - reference)))
    print("bin separation against numpy (scaled by 1/64): worst error %.3f LSB" % worst)
    failures += worst > 8.0

    # window against floating point
    samples = rng.integers(-32768, 32768, size=(CHANNELS, SAMPLES))
    reference = samples * (0.5 * (1 - np.cos(2 * np.pi * np.arange(SAMPLES) / 128)))
    worst = np.max(np.abs(window(samples) - reference))
    print("window against floating point: worst error %.3f LSB" % worst)
    failures += worst > 1.5

    # phasor recursion against floating-point products of the seeds
    x = rng.integers(-20000, 20000, size=CHANNELS)
    y = rng.integers(-20000, 20000, size=CHANNELS)
    config = Config(x, y, [65535] * CHANNELS, u0=-3000, du=190, v0=-3000, dv=190)
    phase_real, phase_imag = phasors(config)
    (ar, ai), (er, ei), (sar, sai), (ser, sei) = seeds(config)
    worst = 0.0
    for p in range(PARTITIONS):
        for r in (0, 17, 31):
            for c in (0, 9, 31):
                a = (ar[p, r] + 1j * ai[p, r]) / 32768 * ((sar[p] + 1j * sai[p]) / 32768) ** c
                e = (er[r] + 1j * ei[r]) / 32768 * ((ser + 1j * sei) / 32768) ** c
                for b in range(BINS_PER_PARTITION):
                    reference = 32768 * a * e ** b
                    got = phase_real[p, r, c, :, b] + 1j * phase_imag[p, r, c, :, b]
                    worst = max(worst, np.max(np.abs(got - reference)))
    print("phasor recursion against floating-point seed products: worst error %.1f LSB" % worst)
    failures += worst > 64

    # steering phase against exact phasors of (k0 + b) * (phi + c*g)
    phase = row_phase(config).astype(np.float64)
    step = column_step(config).astype(np.float64)
    worst = 0.0
    for p in range(PARTITIONS):
        for b in range(BINS_PER_PARTITION):
            for c in range(COLUMNS):
                turns = (FIRST_BIN + 4 * p + b) * (phase + c * step) / 2.0 ** 32
                got = phase_real[p, :, c, :, b] + 1j * phase_imag[p, :, c, :, b]
                worst = max(worst, np.max(np.abs(np.angle(got * np.exp(-2j * np.pi * turns)))))
    print("steering phase against exact phasors: worst error %.3f rad" % worst)
    failures += worst > 0.15

    # plane wave peaks at its pixel
    xs = [((m % 8) * 2 - 7) * 4096 for m in range(CHANNELS)]
    ys = [((m // 8) * 2 - 7) * 4096 for m in range(CHANNELS)]
    config = Config(xs, ys, [65535] * CHANNELS, u0=-4640, du=300, v0=-4640, dv=300, shift=34)
    model = Model(config)
    row, column = 9, 21
    u = config.u0 + column * config.du
    v = config.v0 + row * config.dv
    n = np.arange(SAMPLES)
    tones = []
    for m in range(CHANNELS):
        delay = 128.0 * (xs[m] * u + ys[m] * v) / 2.0 ** 32
        tones.append(np.round(6000 * np.cos(2 * np.pi * 33000 / 192000 * (n - delay))))
    pixel, overflow = model.pass_pixels(np.array(tones, dtype=np.int64))
    peak = np.unravel_index(np.argmax(pixel.astype(float)), pixel.shape)
    print("plane wave at (%d, %d): peak at (%d, %d), %d, overflow %d" % (row, column, peak[0], peak[1], pixel[peak], overflow))
    failures += (peak[0], peak[1]) != (row, column)

    print("SELF-TEST %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv):
    if len(argv) < 2 or argv[1] == "selftest":
        return self_test()
    print("usage: okbf_model.py selftest  (intermediates: model/gen_cases.py dump)")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
