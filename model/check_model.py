"""Self-checks of the reference model and of the vectors under tests/cases."""

import argparse
import pathlib
import sys
import time

import numpy as np

import acq_model as am
import gen_cases as gc
import l5code
import snapshot as sn

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


# Code generator
XB_ADVANCE_Q5 = (1701, 323, 5292, 2020, 5429, 7136, 1041, 5947, 4315, 148)


def direct_code(prn, count):
    """Stage-by-stage register simulation, stage 1 at index 0."""
    xa = [1] * 13
    xb = [int(bit) for bit in l5code.XB_INIT_Q5[prn - 1]]
    chips = []
    for chip in range(count):
        if chip % l5code.CODE_CHIPS == 0:
            xa = [1] * 13
            xb = [int(bit) for bit in l5code.XB_INIT_Q5[prn - 1]]
        elif chip % l5code.CODE_CHIPS == l5code.XA_SHORT:
            xa = [1] * 13
        chips.append(xa[12] ^ xb[12])
        feedback_a = xa[8] ^ xa[9] ^ xa[11] ^ xa[12]
        feedback_b = xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12]
        xa = [feedback_a] + xa[:12]
        xb = [feedback_b] + xb[:12]
    return np.array(chips, dtype=np.uint8)


def check_code():
    for prn, count in enumerate(XB_ADVANCE_Q5, start=1):
        state = l5code.advance(l5code.ALL_ONES, l5code.XB_MASK, count)
        expect(state == l5code.xb_init(prn), f"PRN {prn}: XB advanced {count} from all ones is {state:013b}")

    for prn in (1, 7, 19, 32):
        direct = direct_code(prn, l5code.CODE_CHIPS + 64)
        table = l5code.code(prn)
        expect(np.array_equal(direct[:l5code.CODE_CHIPS], table), f"PRN {prn}: code differs from the register simulation")
        expect(np.array_equal(direct[l5code.CODE_CHIPS:], table[:64]), f"PRN {prn}: code does not restart")

    # Job states against jump-ahead
    for chip in (0, 1, 8189, 8190, 8191, 10229):
        xa = l5code.jump(l5code.ALL_ONES, l5code.XA_MASK, chip % l5code.XA_SHORT)
        xb = l5code.jump(l5code.xb_init(5), l5code.XB_MASK, chip)
        expect(xa == l5code.xa_at(chip) and xb == l5code.xb_at(5, chip), f"chip {chip}: state table differs from jump-ahead")
    print("code: XB advances of PRN 1 to 10, four full periods and jump-ahead checked")


# Scaling and job word
def check_scaling():
    word = am.cand_word(93, 17, 65535, -40000, 0x5A5A5)
    job = am.scale(word)
    value = job.word()
    expect(value >> 131 == 0, "job word wider than 131 bits")
    expect(am.field(value, 124, 7) == 93, "job tag")
    expect(am.signed(am.field(value, 107, 17), 17) == job.carrier[0], "job bin 0 step")
    expect(am.signed(am.field(value, 90, 17), 17) == job.carrier[1], "job bin 1 step")
    expect(am.signed(am.field(value, 78, 12), 12) == job.delta, "job delta")
    expect(am.field(value, 64, 14) == job.chip and job.chip < l5code.CODE_CHIPS, "job start chip")
    expect(am.field(value, 1, 13) == l5code.xb_init(17), "job XB initial state")
    # Phase 65,535 is 10,239.84 chips, less DELAYS / 4 chips of window, modulo the code
    expect(job.chip == (10239 - am.DELAYS // 4) % 10230 and job.frac == 27 << 19, f"start {job.chip} + {job.frac}")
    expect(job.delta == -213 and job.carrier == (-24698, -24288), f"delta {job.delta}, steps {job.carrier}")
    expect(am.scale(am.cand_word(93, 17, 65535, -40000)).word() == value, "reserved bits change the job")


# Correlation against a plain per-sample sum
def direct_cell(samples, job, bin_index, delay):
    i, q = samples
    _, bits = am.replica_chips(job, am.SAMPLES + job.delays)
    cells = []
    for start, end in am.segments(job):
        total_i = 0
        total_q = 0
        for n in range(start * 8, end * 8):
            index = ((n * job.carrier[bin_index]) % (1 << 24)) >> 21
            cos = int(am.COS[index])
            sin = int(am.SIN[index])
            r = -1 if bits[n + delay] else 1
            total_i += (int(i[n]) * cos + int(q[n]) * sin) * r
            total_q += (int(q[n]) * cos - int(i[n]) * sin) * r
        cells.append([am.wrap(total_i, 19) >> 3, am.wrap(total_q, 19) >> 3])
    return np.array(cells)


def ratio(a, b):
    return a / max(b, 1)


def check_basic():
    samples = sn.unpack(gc.basic_snapshot())
    probes = gc.basic_probes()
    tags = [am.split_cand(word).tag for _, word in probes]
    expect(len(set(tags)) == len(tags), "basic tags repeat")

    start = time.perf_counter()
    results = [am.run(samples, word) for _, word in probes]
    elapsed = (time.perf_counter() - start) / len(probes)
    print(f"basic: {elapsed * 1000:.1f} ms per candidate")

    centre = am.DELAYS // 2
    for (label, word), result in zip(probes, results):
        peak = result.peak >> 2
        runner = result.runner >> 2
        noise = result.noise >> 2
        print(f"basic {label:18s} PRN {result.job.prn:2d}: peak {peak:4d} runner-up {runner:4d} noise {noise:3d} "
              f"delay {result.delay:2d} bin {result.bin} pattern {result.pattern}")
        if label == "true" and result.job.prn == 7:
            expect(result.delay == centre, "PRN 7 true candidate off centre")
            expect(ratio(peak, noise) > 4 and ratio(peak, runner) > 2.5, "PRN 7 true candidate peak too small")
        if label == "true" and result.job.prn == 19:
            expect(result.delay == centre, "PRN 19 true candidate off centre")
            expect(ratio(peak, noise) > 2.5 and ratio(peak, runner) > 1.5, "PRN 19 true candidate peak too small")
        if label.startswith("bin"):
            expect(result.delay == centre and result.bin == int(label[4]), f"{label}: delay {result.delay} bin {result.bin}")
        if label.startswith("phase"):
            chips = float(label.split()[1])
            expect(abs(result.delay - (centre - 2 * chips)) <= 1, f"{label}: delay {result.delay}")
        if label == "wrong prn":
            expect(ratio(peak, noise) < 2.2, f"wrong PRN {result.job.prn} shows a peak")

    true7 = results[0]
    expect(np.array_equal(direct_cell(samples, true7.job, 1, centre),
                          am.correlate(*samples, true7.job)[1, centre]), "vectorized sums differ from the direct sum")
    short = am.run(samples, probes[0][1], 28)
    expect(short.delay == 14, f"DELAYS 28: true candidate at delay {short.delay}")
    print(f"basic: DELAYS 28 true candidate peak {short.peak >> 2} at delay {short.delay}")


def check_segments(job, label):
    ranges = am.segments(job)
    expect(len(ranges) == am.SEGMENTS, f"{label}: {len(ranges)} dumps")
    expect(all(a < b for a, b in ranges) and all(ranges[k][1] == ranges[k + 1][0] for k in range(3)),
           f"{label}: segments {ranges}")
    expect(ranges[-1][1] <= am.SNAP_BEATS, f"{label}: dump past the snapshot")
    # Kept segments cover all but less than half a code period
    dropped = ranges[0][0] + am.SNAP_BEATS - ranges[-1][1]
    expect(dropped < 1280, f"{label}: {dropped} beats dropped")
    marks = am.epochs(job)
    first = marks[0][3] if job.skip else 0
    expect(ranges[0][0] == first, f"{label}: first kept beat {ranges[0][0]}")
    for sample, beat, lane, boundary in marks:
        expect(boundary == beat + (1 if lane > 4 else 0), f"{label}: epoch {sample} boundary {boundary}")
    return ranges


def check_edges():
    samples = sn.unpack(gc.edges_snapshot(am.DELAYS))
    _, probes = gc.edges_satellites(am.DELAYS)
    centre = am.DELAYS // 2
    expected_skip = {"midway": 0, "+26 kHz": 1, "-26 kHz": 1, "three": 0, "start before 8190": 1,
                     "start before 10230": 0}
    for label, word in probes:
        result = am.run(samples, word)
        job = result.job
        ranges = check_segments(job, label)
        marks = am.epochs(job)
        print(f"edges {label:26s}: peak {result.peak >> 2:4d} runner-up {result.runner >> 2:4d} "
              f"noise {result.noise >> 2:3d} delay {result.delay} bin {result.bin} skip {job.skip} "
              f"epoch lanes {[mark[2] for mark in marks]} segments {ranges}")
        expect(result.delay == centre and ratio(result.peak, result.noise) > 4, f"{label}: no clear peak")
        for key, skip in expected_skip.items():
            if label.startswith(key):
                expect(job.skip == skip, f"{label}: skip {job.skip}")
        if label.startswith(("+26", "-26")):
            expect(ranges[0][0] == 0 and marks[0][3] == 0, f"{label}: first boundary {marks[0]}")
        if label.startswith("three"):
            expect(len(marks) == 3 and ranges[-1][1] == am.SNAP_BEATS, f"{label}: {marks}")
        if label == "midway":
            magnitude = result.magnitude
            for b in range(2):
                expect(magnitude[b].argmax() == centre and ratio(magnitude[b, centre], result.noise) > 4,
                       f"midway: bin {b} row {magnitude[b] >> 2}")
            expect(abs(result.runner_cell[1] - result.delay) > 2, f"midway: runner-up at {result.runner_cell}")
            print(f"edges midway: bin 0 {magnitude[0, centre] >> 2}, bin 1 {magnitude[1, centre] >> 2}, "
                  f"runner-up at bin {result.runner_cell[0]} delay {result.runner_cell[1]}")


# Committed vectors
def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_vectors(folder):
    if not folder.is_dir():
        print(f"vectors: {folder} not found, skipped")
        return
    sets = [("basic", "snap", ""), ("fifo", "../basic/snap", ""), ("edges", "snap", ""), ("virus", "snap", ""),
            ("rearm", "snapA", "A"), ("rearm", "snapB", "B"), ("skip", "../edges/snap", ""),
            ("tie", "../edges/snap", "")]
    count = 0
    for name, snap, suffix in sets:
        case = folder / name
        if not (case / f"cand{suffix}.hex").exists():
            continue
        beats = read_hex(case / f"{snap}.hex")
        expect(len(beats) == am.SNAP_BEATS, f"{name}: {len(beats)} beats")
        samples = sn.unpack(np.array(beats, dtype=np.uint32))
        words = read_hex(case / f"cand{suffix}.hex")
        expected = read_hex(case / f"res{suffix}.hex")
        for word, want in zip(words, expected):
            result = am.run(samples, word)
            check_segments(result.job, f"{name} tag {result.tag}")
            got = result.word()
            expect(got == want, f"{name}{suffix}: candidate {word:016x} gives {got:016x}, file {want:016x}")
        count += len(words)
        if name == "fifo":
            tags = [am.split_cand(word).tag for word in words]
            expect(all(len(set(tags[k:k + 128])) == min(128, len(tags) - k) for k in range(len(tags))),
                   "fifo: a tag repeats within 128 candidates")
            low = (1 << 57) - 1
            expect(all((expected[k] ^ expected[k - 128]) & low for k in range(128, len(expected))),
                   "fifo: repeated tags with equal results")
    print(f"vectors: {count} results reproduced")

    codegen = folder / "codegen"
    jobs = gc.codegen_jobs(am.DELAYS)
    for k, job in enumerate(jobs):
        job_folder = codegen / f"job{k}"
        if not job_folder.is_dir():
            continue
        expect(read_hex(job_folder / "job.hex") == [job.word()], f"codegen job {k}: job word")
        lines = read_hex(job_folder / "replica.hex")
        bits = np.array([(line >> b) & 1 for line in lines for b in range(32)], dtype=np.uint8)
        count = am.SAMPLES + am.DELAYS
        _, want = am.replica_chips(job, count)
        expect(np.array_equal(bits[:count], want) and not bits[count:].any(), f"codegen job {k}: replica")
        marks = [tuple(int(x) for x in line.split()) for line in (job_folder / "epochs.txt").read_text().splitlines()]
        expect(marks == am.epochs(job), f"codegen job {k}: epochs")
    print(f"vectors: {len(jobs)} code generator jobs checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=pathlib.Path, default=gc.ROOT / "tests" / "cases")
    args = parser.parse_args()
    start = time.perf_counter()
    check_code()
    check_scaling()
    check_basic()
    check_edges()
    check_vectors(args.cases)
    print(f"model check: {len(failures)} mismatches, {time.perf_counter() - start:.1f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
