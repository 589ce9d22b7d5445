"""Whether any candidate leaves a kept segment without a dump, over every phase and Doppler value."""

import argparse
import sys

import numpy as np

import acq_model as am

PHASES = 1 << 16
DOPP_LOW = -(1 << 16)
DOPP_HIGH = (1 << 16) - 1
LEGAL_DOPP = 40000
EPOCHS = 6


def delta_of(dopp):
    return (dopp * am.DOPPLER_SCALE + (1 << 23)) >> 24


def jobs(delta, delays):
    """Start phase and skip bit of every phase word at one delta, as the scaler forms them."""
    phase = np.arange(PHASES, dtype=np.int64)
    step = (1 << 23) + delta
    theta0 = (10 * phase * (1 << 18) - delays * (1 << 22)) % am.CODE_SPAN
    theta15 = (theta0 + (delays // 2 - 1) * step) % am.CODE_SPAN
    skip = (am.CODE_SPAN - theta15 < am.HALF_SPAN).astype(np.int64)
    return theta0, step, skip


def boundaries(theta0, step, delays, beats):
    """Boundary beats of the first epochs at n >= 0, one row per epoch, beats if none is left."""
    center = delays // 2
    # Epoch k: first m with theta(m) at or past k code periods, at sample m - center
    k = np.arange(1, EPOCHS + 1, dtype=np.int64)[:, None]
    sample = -((theta0[None, :] - k * am.CODE_SPAN) // step) - center
    sample = np.where(sample >= 0, sample, np.iinfo(np.int64).max)
    sample = np.sort(sample, axis=0)
    beat = sample >> 3
    boundary = beat + (sample % am.LANES > 4)
    return np.where((sample < beats * am.LANES) & (boundary < beats), boundary, beats)


def dumps(boundary, skip, beats):
    """Dumps the segment control issues: one per kept boundary, and one at the end while active."""
    present = boundary < beats
    count = present.sum(axis=0)
    kept = count - skip
    started = ~((skip == 1) & (count == 0))
    return np.where(started, np.minimum(am.SEGMENTS, kept + 1), 0)


def needed(boundary, skip):
    """Boundary that the fourth dump relies on: the third kept one, after the start with skip 1."""
    return np.take_along_axis(boundary, (2 + skip)[None, :], axis=0)[0]


def sweep(delays, beats, deltas):
    worst = None
    missing = []
    for delta in deltas:
        theta0, step, skip = jobs(int(delta), delays)
        boundary = boundaries(theta0, step, delays, beats)
        count = dumps(boundary, skip, beats)
        late = needed(boundary, skip)

        for phase in np.flatnonzero(count < am.SEGMENTS):
            missing.append((int(delta), int(phase), int(skip[phase]), int(count[phase])))

        phase = int(np.argmax(late))
        if worst is None or late[phase] > worst[0]:
            worst = (int(late[phase]), int(delta), phase, int(skip[phase]))
    return worst, missing


# Cross-check against the reference model's epochs
def model_cases(delays, deltas, worst, count, seed):
    generator = np.random.default_rng(seed)
    dopp_of = {}
    for dopp in range(DOPP_LOW, DOPP_HIGH + 1):
        dopp_of.setdefault(delta_of(dopp), dopp)

    cases = [(worst[1], worst[2])]
    for delta in (deltas[0], deltas[-1], 0):
        theta0, step, skip = jobs(int(delta), delays)
        # Phases on either side of the skip threshold, and the earliest first epoch
        edges = np.flatnonzero(np.diff(skip) != 0)
        for phase in list(edges[:4]) + list(edges[:4] + 1):
            cases.append((int(delta), int(phase)))
        boundary = boundaries(theta0, step, delays, am.SNAP_BEATS)
        cases.append((int(delta), int(np.argmin(boundary[0]))))
    for _ in range(count):
        cases.append((int(generator.choice(deltas)), int(generator.integers(PHASES))))
    return [(dopp_of[delta], phase) for delta, phase in cases]


def cross_check(delays, cases):
    wrong = 0
    for dopp, phase in cases:
        job = am.scale(am.cand_word(0, 1, phase, dopp), delays)
        theta0, step, skip = jobs(job.delta, delays)
        ours = boundaries(theta0[phase:phase + 1], step, delays, am.SNAP_BEATS)[:, 0]
        ours = [int(beat) for beat in ours if beat < am.SNAP_BEATS]
        model = [mark[3] for mark in am.epochs(job)]
        if ours != model or int(skip[phase]) != job.skip or theta0[phase] != job.theta0:
            wrong += 1
            print(f"FAIL DELAYS {delays} phase {phase} dopp {dopp}: boundaries {ours} skip {int(skip[phase])}, "
                  f"model {model} skip {job.skip}")
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--beats", type=int, default=am.SNAP_BEATS, help="snapshot length in beats")
    parser.add_argument("--delays", type=int, nargs="*", default=[28, 30, 32])
    parser.add_argument("--legal-only", action="store_true", help="Doppler magnitude at most 40,000 Hz only")
    parser.add_argument("--model-cases", type=int, default=60, help="random cases checked against the model")
    args = parser.parse_args()

    low, high = (-LEGAL_DOPP, LEGAL_DOPP) if args.legal_only else (DOPP_LOW, DOPP_HIGH)
    deltas = np.unique(delta_of(np.arange(low, high + 1, dtype=np.int64)))
    print(f"dopp {low} to {high} Hz gives delta {deltas[0]} to {deltas[-1]} ({deltas.size} values); "
          f"phase 0 to {PHASES - 1}; snapshot {args.beats} beats")

    failed = False
    for delays in args.delays:
        am.check_delays(delays)
        worst, missing = sweep(delays, args.beats, deltas)
        jobs_run = deltas.size * PHASES
        print(f"DELAYS {delays}: {jobs_run} jobs, {len(missing)} with fewer than four dumps")
        if not missing:
            print(f"DELAYS {delays}: latest boundary a fourth dump needs is beat {worst[0]} "
                  f"(delta {worst[1]}, phase {worst[2]}, skip {worst[3]}), "
                  f"so snapshots of {worst[0] + 1} beats or more never need the fill")
        for delta, phase, skip, count in missing[:5]:
            print(f"FAIL DELAYS {delays}: delta {delta} phase {phase} skip {skip} gives {count} dumps")
        failed |= bool(missing)

        if args.model_cases and args.beats == am.SNAP_BEATS:
            cases = model_cases(delays, deltas, worst, args.model_cases, seed=delays)
            wrong = cross_check(delays, cases)
            print(f"DELAYS {delays}: boundaries and skip of {len(cases)} cases against the model, {wrong} differ")
            failed |= wrong > 0

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
