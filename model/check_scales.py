# ----------------------------------------------------------------------------
# check_scales.py: window estimates after a step in rate
# ----------------------------------------------------------------------------

import argparse
import sys

import numpy as np

from dnr_model import CX_RESET, LOG_RESET, THRESHOLD_RESET, Tables, temporal_update

RATES = (0.0, 0.2, 0.8, 2.3)
GATES = 15


def parse_arguments():
    parser = argparse.ArgumentParser(description="Step pixels from 15 counts to low rates and check "
                                                 "each scale's mean estimate and the window length.")
    parser.add_argument("--nscales", default="2,3,4")
    parser.add_argument("--pixels", type=int, default=400)
    parser.add_argument("--before", type=int, default=100, help="subframes at 15 counts before the step")
    parser.add_argument("--hold", type=int, default=300, help="subframes at the new rate")
    parser.add_argument("--settle", type=int, default=100, help="subframes of the hold left out")
    parser.add_argument("--seed", type=int, default=20250101)
    parser.add_argument("--reach", type=float, default=0.95,
                        help="fraction of pixels whose window must reach 64 during the hold")
    parser.add_argument("--thr-short", type=int, default=THRESHOLD_RESET[0])
    parser.add_argument("--thr-medium", type=int, default=THRESHOLD_RESET[1])
    parser.add_argument("--thr-whole", type=int, default=THRESHOLD_RESET[2])
    parser.add_argument("--thr-older", type=int, default=THRESHOLD_RESET[3])
    return parser.parse_args()


def run_step(rate, nscales, thresholds, tables, arguments, generator):
    pixels = arguments.pixels
    state = np.zeros(pixels, dtype=np.int64)
    saturated = np.full(pixels, GATES, dtype=np.int64)

    # history at 15 counts, the first subframe restarting
    restart = np.ones(pixels, dtype=bool)
    for _ in range(arguments.before):
        state, _, _ = temporal_update(state, saturated, restart, thresholds, tables, nscales)
        restart = np.zeros(pixels, dtype=bool)

    # hold at the new rate
    sums = {"short": 0.0, "medium": 0.0, "whole": 0.0, "older": 0.0}
    samples = {"short": 0, "medium": 0, "whole": 0, "older": 0}
    reached = np.zeros(pixels, dtype=bool)
    for subframe in range(arguments.hold):
        counts = generator.binomial(GATES, rate / GATES, size=pixels).astype(np.int64)
        state, _, _ = temporal_update(state, counts, restart, thresholds, tables, nscales)
        total = state & 0x3FF
        length_minus_one = (state >> 10) & 0x3F
        partial4 = (state >> 16) & 0x3F
        partial16 = (state >> 22) & 0xFF
        length = length_minus_one + 1
        length4 = (length_minus_one & 3) + 1
        length16 = (length_minus_one & 15) + 1
        reached |= length == 64
        if subframe < arguments.settle:
            continue
        sums["short"] += float(np.sum(partial4 / length4))
        sums["medium"] += float(np.sum(partial16 / length16))
        sums["whole"] += float(np.sum(total / length))
        samples["short"] += pixels
        samples["medium"] += pixels
        samples["whole"] += pixels
        if nscales == 4:
            older_length = length - length16
            tested = older_length >= 4
            older = np.maximum(total - partial16, 0)
            sums["older"] += float(np.sum(older[tested] / older_length[tested]))
            samples["older"] += int(np.sum(tested))
    means = {name: sums[name] / samples[name] for name in sums if samples[name]}
    return means, float(np.mean(reached))


def main():
    arguments = parse_arguments()
    thresholds = (arguments.thr_short, arguments.thr_medium, arguments.thr_whole, arguments.thr_older)
    tables = Tables(LOG_RESET, CX_RESET)
    failures = 0
    print("thresholds short %d medium %d whole %d older %d, %d pixels, before %d, hold %d, settle %d, seed %d"
          % (thresholds + (arguments.pixels, arguments.before, arguments.hold, arguments.settle,
                           arguments.seed)))
    scale_counts = [int(value) for value in arguments.nscales.split(",")]
    if any(nscales not in (2, 3, 4) for nscales in scale_counts):
        print("check_scales FAIL: NSCALES must be 2, 3 or 4")
        return 1
    for nscales in scale_counts:
        for rate in RATES:
            generator = np.random.Generator(np.random.PCG64([arguments.seed, nscales, int(rate * 10)]))
            means, reach = run_step(rate, nscales, thresholds, tables, arguments, generator)
            tolerance = max(0.05, 0.1 * rate)
            misses = [name for name, mean in means.items() if abs(mean - rate) > tolerance]
            if reach < arguments.reach:
                misses.append("reach")
            figures = " ".join("%s %.3f" % (name, mean) for name, mean in means.items())
            verdict = "FAIL " + ",".join(misses) if misses else "PASS"
            print("NSCALES %d rate %.1f: %s tolerance %.3f reached64 %.1f%% %s"
                  % (nscales, rate, figures, tolerance, 100.0 * reach, verdict))
            failures += bool(misses)
    if failures:
        print("check_scales FAIL: %d of the lines above missed" % failures)
        return 1
    print("check_scales PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
