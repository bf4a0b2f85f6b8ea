#!/usr/bin/env python3
"""Bit-exact reference model of the acquisition engine's arithmetic.

It covers the channelizer, one lane pass, the unique-word correlator and the
report format, as the specification defines them. The pass schedule, the
arbiter and the queue are cycle rules, which the testbench models itself.
Run it with ``vectors OUTDIR`` to write the test vectors that the testbench
checks its own model against.
"""

import math
import random
import sys

# filter coefficients, first half (the filter is symmetric)
_HALF = [0, -1, -3, -7, -14, -25, -39, -55,
         -73, -90, -104, -113, -113, -101, -74, -30,
         35, 120, 227, 354, 501, 664, 840, 1022,
         1207, 1387, 1556, 1709, 1838, 1941, 2011, 2047]
COEF = _HALF + _HALF[::-1]

UW = 0x1ACFFC1D2D3EB94C
ONE = 1 << 16

# loop correction limit and rate clamp
CORRECTION = 0x1000
RATE_MIN = ONE + CORRECTION
RATE_MAX = 0x18000


def rnd(value, shift):
    """Round half up while dropping shift bits."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def _round_trig(value):
    return int(math.floor(1024 * value + 0.5))


TW_C = [_round_trig(math.cos(2 * math.pi * q / 16)) for q in range(10)]
TW_S = [_round_trig(math.sin(2 * math.pi * q / 16)) for q in range(10)]


def _add(a, b, width):
    return (sat(a[0] + b[0], width), sat(a[1] + b[1], width))


def _sub(a, b, width):
    return (sat(a[0] - b[0], width), sat(a[1] - b[1], width))


def _minus_j(a):
    return (a[1], -a[0])


def bit_reverse4(value):
    return int(format(value, "04b")[::-1], 2)


def fft16(u):
    """Radix-2^2 DIF FFT of 16 complex values; returns bins in natural order."""
    a = [None] * 16
    for n in range(8):
        a[n] = _add(u[n], u[n + 8], 13)
        a[n + 8] = _sub(u[n], u[n + 8], 13)

    b = [None] * 16
    for half in (0, 8):
        for n in range(4):
            t = a[half + n + 4]
            if half == 8:
                t = _minus_j(t)
            b[half + n] = _add(a[half + n], t, 14)
            b[half + n + 4] = _sub(a[half + n], t, 14)

    c = [None] * 16
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(4):
                index = 8 * k1 + 4 * k2 + n3
                q = n3 * (k1 + 2 * k2)
                re, im = b[index]
                c[index] = (sat(rnd(re * TW_C[q] + im * TW_S[q], 10), 14),
                            sat(rnd(im * TW_C[q] - re * TW_S[q], 10), 14))

    d = [None] * 16
    for g in range(0, 16, 4):
        for n in range(2):
            d[g + n] = _add(c[g + n], c[g + n + 2], 15)
            d[g + n + 2] = _sub(c[g + n], c[g + n + 2], 15)

    e = [None] * 16
    for g in range(0, 16, 4):
        e[g] = _add(d[g], d[g + 1], 16)
        e[g + 1] = _sub(d[g], d[g + 1], 16)
        turned = _minus_j(d[g + 3])
        e[g + 2] = _add(d[g + 2], turned, 16)
        e[g + 3] = _sub(d[g + 2], turned, 16)

    bins = [None] * 16
    for p in range(16):
        bins[bit_reverse4(p)] = e[p]
    return bins


class Channelizer:
    """Polyphase filter and FFT, fed one valid sample at a time."""

    def __init__(self):
        self.samples = []

    def push(self, sample):
        """Take one (i, q) sample; return the 16 channel outputs at a block end."""
        self.samples.append(sample)
        if len(self.samples) % 16:
            return None
        block = len(self.samples) // 16 - 1
        u = []
        for n in range(16):
            acc_i = 0
            acc_q = 0
            for t in range(4):
                index = 16 * (block - t) + n
                if index < 0:
                    continue
                x_i, x_q = self.samples[index]
                coef = COEF[16 * t + 15 - n]
                acc_i += coef * x_i
                acc_q += coef * x_q
            u.append((sat(rnd(acc_i, 11), 12), sat(rnd(acc_q, 11), 12)))
        bins = fft16(u)
        return [(sat(rnd(re, 3), 12), sat(rnd(im, 3), 12)) for re, im in bins]


def word_unpack(word):
    def signed(value, width):
        return value - (1 << width) if value >> (width - 1) else value
    return {
        "frac": word & 0xFFFF,
        "ontime": (word >> 16) & 1,
        "integ": signed((word >> 17) & 0xFFFF, 16),
        "metric": signed((word >> 33) & 0xFFFF, 16),
        "count": (word >> 49) & 0xF,
    }


def word_pack(state):
    return (state["frac"] & 0xFFFF) \
        | (state["ontime"] & 1) << 16 \
        | (state["integ"] & 0xFFFF) << 17 \
        | (state["metric"] & 0xFFFF) << 33 \
        | (state["count"] & 0xF) << 49


def _limit(value):
    return max(-CORRECTION, min(CORRECTION, value))


def lane_pass(window, word, rate, lock_threshold):
    """Run one lane over a 128-sample window.

    Returns the final table word and the requests as (tick, hist, phase).
    """
    state = word_unpack(word)
    pos = state["frac"]
    ontime = state["ontime"]
    integ = state["integ"]
    metric = state["metric"]
    count = state["count"]
    nominal = max(RATE_MIN, min(RATE_MAX, rate))
    corr = integ
    pending = []
    early = None
    mid = None
    hist = 0
    ndec = 0
    requests = []

    for tick in range(1, len(window)):
        while pending and pending[0][0] <= tick:
            corr = pending.pop(0)[1]

        if pos >= ONE:
            pos -= ONE
            continue

        mu = (pos >> 8) & 0xFF
        phase = pos & 0xFFFF
        x0 = window[tick - 1]
        x1 = window[tick]
        y = tuple(sat(x0[i] + rnd(mu * (x1[i] - x0[i]), 8), 12) for i in range(2))
        pos = pos + nominal + corr - ONE

        if not ontime:
            mid = y
            ontime = 1
            continue
        ontime = 0

        if early is not None and mid is not None:
            error = mid[0] * (early[0] - y[0]) + mid[1] * (early[1] - y[1])
            scaled = sat(rnd(error, 6), 16)
            integ = _limit(integ + rnd(scaled, 5))
            pending.append((tick + 4, _limit(scaled + integ)))

        if mid is not None:
            spread = (abs(y[0]) + abs(y[1])) - (abs(mid[0]) + abs(mid[1]))
            metric = sat(metric + rnd(spread - metric, 4), 16)
            count = min(count + 1, 15) if metric >= lock_threshold else 0

        decision = (int(y[0] < 0) << 1) | int(y[1] < 0)
        hist = ((hist << 2) | decision) & ((1 << 64) - 1)
        ndec = min(ndec + 1, 32)
        early = y

        if ndec == 32 and count >= 8:
            requests.append((tick, hist, phase))

    final = {"frac": pos & 0xFFFF, "ontime": ontime, "integ": integ,
             "metric": metric, "count": count}
    return word_pack(final), requests


def quarter_turn(symbol):
    b_i = (symbol >> 1) & 1
    b_q = symbol & 1
    return ((1 - b_q) << 1) | b_i


def correlate(hist):
    """Best agreement count with the unique word over four rotations."""
    best = -1
    best_rotation = 0
    word = [(UW >> (62 - 2 * i)) & 3 for i in range(32)]
    seen = [(hist >> (62 - 2 * i)) & 3 for i in range(32)]
    for rotation in range(4):
        agree = sum(1 for i in range(32) if seen[i] == word[i])
        if agree > best:
            best = agree
            best_rotation = rotation
        word = [quarter_turn(s) for s in word]
    return best, best_rotation


def report_pack(timestamp, metric, phase, position, rotation, rate_index, channel):
    return (timestamp & 0xFFFFFF) << 40 | (metric & 0x7F) << 33 \
        | (phase & 0xFFFF) << 17 | (position & 0x7F) << 10 \
        | (rotation & 3) << 8 | (rate_index & 0xF) << 4 | (channel & 0xF)


def _hex(value, width):
    return format(value & ((1 << width) - 1), "0{}x".format((width + 3) // 4))


def write_vectors(outdir, seed=1):
    """Channelizer, lane and correlator vectors for the testbench's own model."""
    rng = random.Random(seed)

    chan = Channelizer()
    with open(outdir + "/channelizer_in.hex", "w") as stimulus, \
            open(outdir + "/channelizer_out.hex", "w") as expected:
        for n in range(16 * 64):
            sample = (rng.randint(-512, 511), rng.randint(-512, 511))
            if n >= 16 * 48:
                sample = (511 if (n // 3) % 2 else -512, -512 if (n // 5) % 2 else 511)
            stimulus.write(_hex(sample[0], 10) + " " + _hex(sample[1], 10) + "\n")
            block = chan.push(sample)
            if block:
                for re, im in block:
                    expected.write(_hex(re, 12) + " " + _hex(im, 12) + "\n")

    with open(outdir + "/lane_cases.hex", "w") as cases:
        for case in range(24):
            amplitude = rng.choice([60, 300, 1000, 2047])
            period = rng.uniform(2.0, 3.2)
            offset = rng.uniform(0, period)
            window = []
            for k in range(128):
                symbol = int(math.floor((k + offset) / period))
                level = amplitude if (symbol * 2654435761 >> 7) & 1 else -amplitude
                level_q = amplitude if (symbol * 40503 >> 3) & 1 else -amplitude
                window.append((sat(level + rng.randint(-20, 20), 12),
                               sat(level_q + rng.randint(-20, 20), 12)))
            word = 0
            if case % 3:
                word = word_pack({"frac": rng.getrandbits(16), "ontime": rng.getrandbits(1),
                                  "integ": rng.randint(-CORRECTION, CORRECTION),
                                  "metric": rng.randint(-32768, 32767), "count": rng.getrandbits(4)})
            rate = rng.randint(0xC000, 0x24000)
            threshold = rng.randint(-200, 200)
            final, requests = lane_pass(window, word, rate, threshold)
            cases.write("{} {} {} {}\n".format(_hex(word, 64), _hex(rate, 18),
                                               _hex(threshold, 16), len(requests)))
            for re, im in window:
                cases.write(_hex(re, 12) + " " + _hex(im, 12) + "\n")
            cases.write(_hex(final, 64) + "\n")
            for tick, hist, phase in requests:
                metric, rotation = correlate(hist)
                cases.write("{} {} {} {} {}\n".format(_hex(tick, 8), _hex(hist, 64),
                                                      _hex(phase, 16), _hex(metric, 8),
                                                      _hex(rotation, 4)))


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "vectors":
        write_vectors(sys.argv[2])
    else:
        sys.exit("usage: acq_model.py vectors OUTDIR")
