#!/usr/bin/env python3
"""Unique-word start positions that a lane finds at the ends and middle of the rate range.

Each trial builds a 128-sample window of a QPSK burst at exactly the candidate
rate, with raised-cosine pulses (roll-off 0.5), noise of 10 rms per rail, an
amplitude of 200, 300 or 400 per rail and the unique word starting at a chosen
decision of the pass. The lane starts from a locked table word (count 15,
metric at the amplitude, integ 0) whose sampling phase is up to 1/8 symbol
early or late, and the trial passes when a request of that pass carries at
least 28 agreements with the word. The check runs the rates 0x11000, 0x14800
and 0x18000 and every start decision from 2 to 9, and fails when a trial
misses. It shows the loop's range from that start word only. Passes on a
carrier start from the word that the previous pass left, and which words a
lane finds is not specified (specification, section Lanes).
"""

import argparse
import importlib.util
import math
import random
import sys
from pathlib import Path

FIRST_DECISION = 2
LAST_DECISION = 9
AMPLITUDES = (200, 300, 400)
PHASE_ERROR = 0.125
AGREEMENT = 28
NOISE = 10.0
ROLLOFF = 0.5


def load_model(path):
    spec = importlib.util.spec_from_file_location("acq_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def raised_cosine(t):
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(t) - 1.0 / (2.0 * ROLLOFF)) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi / (2.0 * ROLLOFF)) / (math.pi / (2.0 * ROLLOFF))
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * ROLLOFF * t) / (1.0 - (2.0 * ROLLOFF * t) ** 2)


def burst_window(model, period, centre, word_start, amplitude, rng):
    """Window with symbol s centred at sample centre + s * period."""
    word = [(model.UW >> (62 - 2 * i)) & 3 for i in range(32)]
    symbols = {}
    for s in range(-8, int(128 / period) + 8):
        symbols[s] = word[s - word_start] if 0 <= s - word_start < 32 else rng.randrange(4)
    window = []
    for k in range(128):
        nearest = int(math.floor((k - centre) / period))
        level_i = 0.0
        level_q = 0.0
        for s in range(nearest - 5, nearest + 7):
            pulse = raised_cosine((k - centre - s * period) / period)
            level_i += pulse * (-1.0 if symbols[s] & 2 else 1.0)
            level_q += pulse * (-1.0 if symbols[s] & 1 else 1.0)
        window.append(tuple(model.sat(int(round(amplitude * level + rng.gauss(0.0, NOISE))), 12)
                            for level in (level_i, level_q)))
    return window


def locked_word(model, rate, centre, error, amplitude):
    """Table word whose first on-time interpolant falls error symbols off a centre.

    A table word only holds the phase within one sample and the on-time bit, so
    some phases cannot be expressed. Returns (word, symbol of the first on-time
    decision) or None.
    """
    half = rate / model.ONE
    period = 2.0 * half
    target = (centre + error * period) % period
    if target < 1.0:
        frac, ontime = target, 1
    elif half <= target < half + 1.0:
        frac, ontime = target - half, 0
    else:
        return None
    first_symbol = round((target - error * period - centre) / period)
    state = {"frac": int(frac * model.ONE), "ontime": ontime, "integ": 0,
             "metric": amplitude, "count": 15}
    return model.word_pack(state), first_symbol


def trial(model, rate, decision, rng):
    period = 2.0 * rate / model.ONE
    while True:
        centre = rng.uniform(0.0, period)
        amplitude = rng.choice(AMPLITUDES)
        start = locked_word(model, rate, centre, rng.uniform(-PHASE_ERROR, PHASE_ERROR), amplitude)
        if start is not None:
            break
    word, first_symbol = start
    window = burst_window(model, period, centre, first_symbol + decision - 1, amplitude, rng)
    _, requests = model.lane_pass(window, word, rate, amplitude // 3)
    return any(model.correlate(history)[0] >= AGREEMENT for _, history, _ in requests)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", default=str(Path(__file__).with_name("acq_model.py")))
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    rng = random.Random(arguments.seed)
    rates = (model.RATE_MIN, (model.RATE_MIN + model.RATE_MAX) // 2, model.RATE_MAX)
    failed = False
    print("rate     " + " ".join(f"{d:>4}" for d in range(FIRST_DECISION, LAST_DECISION + 1))
          + "   (words found of %d, by start decision)" % arguments.trials)
    for rate in rates:
        found = [sum(trial(model, rate, decision, rng) for _ in range(arguments.trials))
                 for decision in range(FIRST_DECISION, LAST_DECISION + 1)]
        failed |= any(count < arguments.trials for count in found)
        print(f"0x{rate:05X}  " + " ".join(f"{count:>4}" for count in found))
    print("FAIL lane_range: a word was missed" if failed else "PASS lane_range")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
