"""Writes the test vectors under tests/cases from the reference model."""

import argparse
import dataclasses
import pathlib

import numpy as np

import acq_model as am
import snapshot as sn
from snapshot import Satellite

ROOT = pathlib.Path(__file__).resolve().parent.parent
FS = sn.SAMPLE_RATE


def carrier_hz(dopp, offset=0):
    """L5 frequency of a candidate's carrier step, offset in steps (+-205 for the bins)."""
    f = (dopp * am.CARRIER_SCALE + (1 << 15)) >> 16
    return (f + offset) * FS / (1 << 24)


def exact_phase(field):
    return field * 10.0 / 64.0


def true_cand(tag, sat, prn=None, chips=0.0, hertz=0.0, reserved=0):
    """Candidate for a satellite, its phase and Doppler moved by chips and hertz (L5)."""
    return am.cand_word(
        tag,
        prn or sat.prn,
        am.l1_phase(sat.phase + chips),
        am.l1_doppler(sat.doppler + hertz),
        reserved,
    )


def crossing(job, boundary):
    # First sample m at which the replica reaches chip boundary (10,230 wraps)
    return -(-(boundary * am.ONE_CHIP - job.theta0) // job.step)


def phase_for(boundary, lane, dopp, delays):
    """First phase field whose start chip lies just before boundary and crosses it in lane."""
    centre = (boundary - 2) * 64 // 10 + delays * 16 // 10
    for field in range(centre - 40, centre + 40):
        job = am.scale(am.cand_word(0, 1, field % 65472, dopp), delays)
        if boundary - 4 <= job.chip < boundary and crossing(job, boundary) % 8 == lane:
            return field % 65472
    raise ValueError(f"no start just before {boundary} in lane {lane}")


def five_chip_wraps(job):
    """Samples m that end a beat whose replica steps five chips onto the code wrap at m."""
    samples = []
    for period in range(1, 6):
        m = crossing(job, period * am.CODE_CHIPS)
        if m >= 8 and m % 8 == 0 and (job.theta0 + (m - 8) * job.step) >> 24 == period * am.CODE_CHIPS - 5:
            samples.append(m)
    return samples


def phase_for_five_chip_wrap(dopp, skip, index, delays):
    """First phase field and Doppler, at or a little below dopp, whose kept boundary index
    comes from a five-chip step onto the wrap."""
    for below in range(0, 2000, 200):
        for field in range(65472):
            job = am.scale(am.cand_word(0, 1, field, dopp - below), delays)
            wraps = five_chip_wraps(job)
            if job.skip != skip or not wraps:
                continue
            marks = am.epochs(job)
            if index < len(marks) and marks[index][0] + job.center in wraps:
                return field, dopp - below
    raise ValueError(f"no five-chip wrap at boundary {index} with skip {skip}")


def phase_without_fourth(dopp, delays):
    """First phase field whose job keeps skip 0 but sees only three boundaries."""
    for field in range(65472):
        job = am.scale(am.cand_word(0, 1, field, dopp), delays)
        if job.skip == 0 and len(am.epochs(job)) < am.SEGMENTS:
            return field
    raise ValueError("every start sees four boundaries")


# basic
BASIC = [
    Satellite(prn=7, phase=3210.47, doppler=2345.6, cn0=45.0, nh_offset=3, carrier_phase=0.7),
    Satellite(prn=19, phase=7777.7, doppler=-1234.5, cn0=40.0, nh_offset=14, carrier_phase=2.1),
]
BASIC_SEED = 7019


def basic_snapshot():
    return sn.make_snapshot(BASIC, BASIC_SEED)


def spread_tag(k):
    return (37 * k + 11) % 128


def basic_probes():
    p7, p19 = BASIC
    probes = [
        ("true", true_cand(0, p7)),
        ("true", true_cand(0, p19)),
        ("bin 0 on signal", true_cand(0, p7, hertz=250.0)),
        ("bin 1 on signal", true_cand(0, p19, hertz=-250.0)),
        ("phase +1 chip", true_cand(0, p7, chips=1.0)),
        ("phase -2.5 chips", true_cand(0, p7, chips=-2.5)),
        ("phase +6 chips", true_cand(0, p7, chips=6.0)),
        ("phase -6 chips", true_cand(0, p7, chips=-6.0)),
        ("phase +4 chips", true_cand(0, p19, chips=4.0)),
        ("wrong prn", true_cand(0, p7, prn=8)),
        ("wrong prn", true_cand(0, p19, prn=20)),
        ("wrong prn", am.cand_word(0, 1, 40000, -5000)),
        ("doppler +300 Hz", true_cand(0, p7, hertz=300.0)),
        ("doppler -600 Hz", true_cand(0, p7, hertz=-600.0)),
        ("doppler +1000 Hz", true_cand(0, p19, hertz=1000.0)),
        ("doppler -3000 Hz", true_cand(0, p7, hertz=-3000.0)),
    ]
    return [(label, retag(word, spread_tag(k))) for k, (label, word) in enumerate(probes)]


def retag(word, tag):
    return (word & ((1 << 57) - 1)) | (tag << 57)


# fifo
def fifo_probes():
    rng = np.random.default_rng(128)
    p7, p19 = BASIC
    probes = []
    for k in range(130):
        kind = k % 5
        reserved = int(rng.integers(0, 1 << 19))
        if kind in (0, 1):
            sat = BASIC[kind]
            word = true_cand(0, sat, chips=float(rng.uniform(-3, 3)), reserved=reserved)
        elif kind == 2:
            prn = int(rng.choice([p for p in range(1, 33) if p not in (7, 19)]))
            word = true_cand(0, p7 if k % 2 else p19, prn=prn, reserved=reserved)
        elif kind == 3:
            hertz = float(rng.choice([-1, 1]) * rng.uniform(300, 3000))
            word = true_cand(0, BASIC[k % 2], hertz=hertz, reserved=reserved)
        else:
            # Phases past the code end and Doppler at the limits
            phase = int(rng.integers(65400, 65536))
            dopp = int(rng.choice([-40000, 40000, int(rng.integers(-40000, 40001))]))
            word = am.cand_word(0, int(rng.integers(1, 33)), phase, dopp, reserved)
        probes.append((f"kind {kind}", retag(word, k % 128)))
    return probes


# edges
EDGE_SEED = 2610


def edges_satellites(delays):
    satellites = []
    labels = []

    # Signal exactly midway between the two bins
    dopp = 2987
    satellites.append(Satellite(3, exact_phase(31111), carrier_hz(dopp), 48.0, 6, 0.3))
    labels.append(("midway", am.cand_word(0, 3, 31111, dopp)))

    # +-26 kHz with the start at the two ends of the code
    dopp = am.l1_doppler(26000.0)
    satellites.append(Satellite(11, exact_phase(65469), 26000.0, 48.0, 0, 1.9))
    labels.append(("+26 kHz at chip 10229.5", am.cand_word(0, 11, 65469, dopp)))
    dopp = am.l1_doppler(-26000.0)
    satellites.append(Satellite(24, exact_phase(2), -26000.0, 48.0, 17, 4.4))
    labels.append(("-26 kHz at chip 0.3", am.cand_word(0, 24, 2, dopp)))

    # Epoch one sample before the snapshot, so the last dump falls at beat 10,230
    dopp = -5000
    field = phase_without_fourth(dopp, delays)
    satellites.append(Satellite(9, exact_phase(field), carrier_hz(dopp, -am.BIN_OFFSET), 48.0, 10, 2.8))
    labels.append(("three boundaries", am.cand_word(0, 9, field, dopp)))

    # Start chips just before the XA reset and the code end, signal on a bin
    for prn, boundary, lane, dopp, nh in ((5, 8190, 7, 16000, 9), (14, 8190, 0, -9000, 19),
                                          (21, 10230, 4, 4100, 2), (30, 10230, 5, -22000, 12)):
        field = phase_for(boundary, lane, dopp, delays)
        offset = -am.BIN_OFFSET if lane % 2 == 0 else am.BIN_OFFSET
        satellites.append(Satellite(prn, exact_phase(field), carrier_hz(dopp, offset), 48.0, nh, 1.0))
        labels.append((f"start before {boundary}, lane {lane}", am.cand_word(0, prn, field, dopp)))

    # A beat that steps five chips from chip 10,225, so that chip 0 comes with the first sample
    # of the next beat; one for each kept boundary and both skip values, signal on a bin
    for prn, dopp, skip, index, nh in ((17, am.l1_doppler(26000.0), 0, 1, 4), (26, am.l1_doppler(26000.0), 1, 0, 15),
                                       (8, 40000, 0, 2, 7), (32, 40000, 1, 3, 11)):
        field, dopp = phase_for_five_chip_wrap(dopp, skip, index, delays)
        offset = am.BIN_OFFSET if skip else -am.BIN_OFFSET
        satellites.append(Satellite(prn, exact_phase(field), carrier_hz(dopp, offset), 48.0, nh, 2.2))
        labels.append((f"five chips onto the wrap, boundary {index}", am.cand_word(0, prn, field, dopp)))

    probes = [(label, retag(word, 100 + k)) for k, (label, word) in enumerate(labels)]
    return satellites, probes


def edges_snapshot(delays):
    satellites, _ = edges_satellites(delays)
    return sn.make_snapshot(satellites, EDGE_SEED)


# skip
def skip_change(low, high, dopp, delays):
    """Phase fields on both sides of the first change of the skip bit from low to high."""
    before = am.scale(am.cand_word(0, 1, low % 65472, dopp), delays).skip
    for field in range(low + 1, high):
        if am.scale(am.cand_word(0, 1, field % 65472, dopp), delays).skip != before:
            return (field - 1) % 65472, field % 65472
    raise ValueError(f"skip does not change between phase fields {low} and {high}")


def skip_probes(delays):
    """The centre delay just before and after half the code and the code end, where the skip
    bit changes, at both ends of the Doppler range."""
    half = 65472 // 2
    below_half, past_half = skip_change(half - 40, half + 40, 40000, delays)
    before_end, past_end = skip_change(-40, 40, -40000, delays)
    labels = [
        ("centre just before half the code", am.cand_word(0, 6, below_half, 40000)),
        ("centre just past half the code", am.cand_word(0, 13, past_half, 40000)),
        ("centre just before the code end", am.cand_word(0, 22, before_end, -40000)),
        ("centre just past the code end", am.cand_word(0, 29, past_end, -40000)),
    ]
    return [(label, retag(word, 112 + k)) for k, (label, word) in enumerate(labels)]


def flipped_skip(samples, word, delays):
    """Result of a candidate with its skip bit inverted."""
    job = am.scale(word, delays)
    job = dataclasses.replace(job, skip=1 - job.skip)
    return am.peak_search(am.correlate(samples[0], samples[1], job), job).word()


# tie
# Pattern order of the partition's peak search, which scores the pairs 0/3, 1/2, 4/7 and 5/6 in turn
SCORE_ORDER = (0, 3, 1, 2, 4, 7, 5, 6)

# Candidates for PRNs absent from the edges snapshot whose peak cell reaches its magnitude first
# with pattern 3 or 7 and then again with a lower pattern of a later pair. Such ties come about once
# in some 5,000 candidates, too rarely to search for on every run, so we keep those that a sweep at
# +15,000 Hz in phase steps of 64 found for each DELAYS, as (PRN, phase field), 3 first and then 7.
TIE_DOPP = 15000
TIE_CANDS = {
    28: ((2, 5312), (1, 55744)),
    30: ((6, 64768), (7, 37120)),
    32: ((4, 65024), (2, 15104)),
}


def tie_probes(delays):
    return [("tie", am.cand_word(116 + k, prn, phase, TIE_DOPP)) for k, (prn, phase) in enumerate(TIE_CANDS[delays])]


def first_scored(samples, word, delays):
    """Pattern of the peak cell that first reaches its magnitude in the scoring order."""
    job = am.scale(word, delays)
    stored = am.correlate(samples[0], samples[1], job)
    result = am.peak_search(stored, job)
    combined = np.abs(am.PATTERN_SIGNS @ stored[result.bin, result.delay])
    values = combined.max(axis=1) + (combined.min(axis=1) >> 1)
    return next(p for p in SCORE_ORDER if values[p] == result.peak)


# virus
# All four partitions run the same job, so that one stream can be the worst case for each of them
VIRUS_CAND = am.cand_word(0, 1, 0, 40000)


def virus_probes():
    return [("virus", retag(VIRUS_CAND, tag)) for tag in (1, 2, 3, 4)]


def virus_snapshot(delays):
    return sn.virus([am.scale(word, delays) for _, word in virus_probes()])


# rearm
SNAP_A = [
    Satellite(prn=2, phase=1500.3, doppler=-3100.0, cn0=46.0, nh_offset=5, carrier_phase=0.2),
    Satellite(prn=27, phase=9020.9, doppler=980.0, cn0=43.0, nh_offset=16, carrier_phase=5.0),
]
SNAP_B = [
    Satellite(prn=16, phase=4400.6, doppler=3650.0, cn0=46.0, nh_offset=8, carrier_phase=3.3),
    Satellite(prn=31, phase=620.2, doppler=-2500.0, cn0=43.0, nh_offset=1, carrier_phase=1.1),
]


def rearm_probes(own, other, base_tag):
    probes = [
        ("true", true_cand(0, own[0])),
        ("true", true_cand(0, own[1])),
        ("phase -3 chips", true_cand(0, own[0], chips=-3.0)),
        ("doppler +700 Hz", true_cand(0, own[1], hertz=700.0)),
        ("other snapshot", true_cand(0, other[0])),
        ("other snapshot", true_cand(0, other[1])),
    ]
    return [(label, retag(word, base_tag + k)) for k, (label, word) in enumerate(probes)]


# codegen
CODEGEN = [(boundary, lane, 1 - 2 * (lane % 2)) for boundary in (8190, 10230) for lane in range(8)]


def codegen_jobs(delays):
    jobs = []
    for k, (boundary, lane, sign) in enumerate(CODEGEN):
        dopp = sign * am.l1_doppler(26000.0)
        field = phase_for(boundary, lane, dopp, delays)
        prn = (7 * k) % 32 + 1
        jobs.append(am.scale(am.cand_word(k, prn, field, dopp), delays))
    return jobs


# Writers
def write_hex(path, values, digits):
    path.parent.mkdir(parents=True, exist_ok=True)
    text = "".join(f"{int(value):0{digits}x}\n" for value in values)
    path.write_text(text)


def write_snapshot(path, beats):
    write_hex(path, beats, 8)


def write_results(folder, suffix, samples, probes, delays):
    words = [word for _, word in probes]
    results = [am.run(samples, word, delays).word() for word in words]
    write_hex(folder / f"cand{suffix}.hex", words, 16)
    write_hex(folder / f"res{suffix}.hex", results, 16)
    return results


def write_codegen(folder, delays):
    for k, job in enumerate(codegen_jobs(delays)):
        job_folder = folder / f"job{k}"
        write_hex(job_folder / "job.hex", [job.word()], 33)

        count = am.SAMPLES + delays
        _, bits = am.replica_chips(job, count)
        padded = np.zeros(-(-count // 32) * 32, dtype=np.uint64)
        padded[:count] = bits
        weights = np.uint64(1) << np.arange(32, dtype=np.uint64)
        lines = (padded.reshape(-1, 32) * weights).sum(axis=1)
        write_hex(job_folder / "replica.hex", lines, 8)

        marks = am.epochs(job)
        text = "".join(f"{sample} {beat} {lane} {boundary}\n" for sample, beat, lane, boundary in marks)
        (job_folder / "epochs.txt").write_text(text)


def write_all(out, delays):
    beats = basic_snapshot()
    samples = sn.unpack(beats)
    write_snapshot(out / "basic" / "snap.hex", beats)
    write_results(out / "basic", "", samples, basic_probes(), delays)

    probes = fifo_probes()
    results = write_results(out / "fifo", "", samples, probes, delays)
    # A lost or repeated result must show in content where tags repeat
    for k in range(128, len(probes)):
        assert (results[k] ^ results[k - 128]) & ((1 << 57) - 1)

    beats = edges_snapshot(delays)
    _, probes = edges_satellites(delays)
    write_snapshot(out / "edges" / "snap.hex", beats)
    write_results(out / "edges", "", sn.unpack(beats), probes, delays)

    # The skip case runs on the snapshot of edges, and each result must tell the skip bit
    probes = skip_probes(delays)
    results = write_results(out / "skip", "", sn.unpack(beats), probes, delays)
    for (_, word), result in zip(probes, results):
        assert (result ^ flipped_skip(sn.unpack(beats), word, delays)) & ((1 << 57) - 1)

    samples = sn.unpack(beats)
    probes = tie_probes(delays)
    results = write_results(out / "tie", "", samples, probes, delays)
    # A partition that kept the first pattern to reach the peak would report another
    for k, ((_, word), result) in enumerate(zip(probes, results)):
        assert first_scored(samples, word, delays) == (3, 7)[k] != result & 7

    beats = virus_snapshot(delays)
    write_snapshot(out / "virus" / "snap.hex", beats)
    write_results(out / "virus", "", sn.unpack(beats), virus_probes(), delays)

    for suffix, own, other, seed, base_tag in (("A", SNAP_A, SNAP_B, 505, 20), ("B", SNAP_B, SNAP_A, 606, 40)):
        beats = sn.make_snapshot(own, seed)
        write_snapshot(out / "rearm" / f"snap{suffix}.hex", beats)
        write_results(out / "rearm", suffix, sn.unpack(beats), rearm_probes(own, other, base_tag), delays)

    write_codegen(out / "codegen", delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delays", type=int, default=am.DELAYS)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    write_all(args.out, args.delays)


if __name__ == "__main__":
    main()
