#!/usr/bin/env python3
"""Write the testbench vectors tests/cases/bench_*.hex from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import nce_model as model

RES = model.RES
BEAMS_IN = model.BEAMS_IN
SECTIONS = 16
NONE = 0xFFFF

# section numbers, shared with tb/nce_top_tb.sv and tb/nce_tile_tb.sv
WORKLOAD = 0
ROTATION = 1
DEFAULTS = 2
SWITCH = 3
SWITCH_NEW = 4
THRESHOLD = 5
CONVERGE = 6
COMMON = 7
SATURATE = 8
TILE_CAP = 9            # 9 to 13 for caps 1 to 5
IDENTITY = 14

WORKLOAD_RBS = 48
# Only the first B entries of a table are used, so the sixth entries matter at
# B = 6 alone and the vectors of B = 4 and 5 do not depend on them.
WORKLOAD_TABLE = [7, 20, 33, 46, 59, 8]
COMMON_TABLE = [3, 17, 40, 41, 62, 25]
SWITCH_OLD_TABLE = [12, 5, 60, 31, 44, 57]
SWITCH_NEW_TABLE = [50, 2, 2, 27, 9, 36]


# sample functions

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def noise_rb(rng):
    sigma = 10.0 ** rng.uniform(0.5, 3.5)
    count = rng.randint(0, 3)
    powers = [10.0 ** (rng.uniform(5, 35) / 20.0) for _ in range(count)]
    steering = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(BEAMS_IN)] for _ in range(count)]
    samples = []
    for _ in range(RES):
        symbols = [complex(rng.gauss(0, sigma * p), rng.gauss(0, sigma * p)) for p in powers]
        row = []
        for beam in range(BEAMS_IN):
            value = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            for index, symbol in enumerate(symbols):
                value += symbol * steering[index][beam]
            row.append((clip16(value.real), clip16(value.imag)))
        samples.append(row)
    return samples


def zero_rb():
    return [[(0, 0)] * BEAMS_IN for _ in range(RES)]


def identity_rb(table):
    # beam b carries one sample at RE b, so R is a multiple of the identity and den = 0
    samples = zero_rb()
    for b, beam in enumerate(table):
        samples[b][beam] = (1000, 0)
    return samples


def clamp_rb(rng, table, beam, sign):
    # the normalization of this RB rounds one diagonal element up to 2^19, so it saturates
    samples = [[(clip16(rng.gauss(0, 400)), clip16(rng.gauss(0, 400))) for _ in range(BEAMS_IN)]
               for _ in range(RES)]
    for n in range(RES):
        for b in table:
            samples[n][b] = (0, 0)
    samples[0][beam] = (sign * 1448, 0)
    samples[1][beam] = (21, sign * 2)
    samples[2][beam] = (1, 1)
    return samples


def discarded_record(B):
    # header bit 30 marks a discarded RB, the bench puts in its sequence number
    if hasattr(model, "discarded_record"):
        return model.discarded_record(0, B)
    return [1 << 30] + [0] * (model.record_words(B) - 1)


def pack_config(table, threshold, cap):
    word = threshold | (cap << 16)
    for b, beam in enumerate(table):
        word |= beam << (24 + 6 * b)
    return word


class Vectors:
    def __init__(self, beams):
        self.beams = beams
        self.rbs = []
        self.expect = []
        self.dispatch = []
        self.records = {}
        self.sections = [(0, 0)] * SECTIONS
        self.jobs = []

    def add_rb(self, samples):
        self.rbs.append(samples)
        return len(self.rbs) - 1

    def record(self, rb, table, threshold, cap):
        key = (rb, tuple(table), threshold, cap)
        if key not in self.records:
            result = model.run_rb(self.rbs[rb], list(table), threshold, cap, 0, self.beams)
            self.expect.append((result["record"], result))
            self.dispatch.append(model.pack_dispatch(self.rbs[rb], list(table), threshold, cap, 0, self.beams))
            self.records[key] = len(self.expect) - 1
        return self.records[key]

    def section(self, number, jobs):
        self.sections[number] = (len(self.jobs), len(jobs))
        self.jobs += jobs

    def job(self, rb, table, threshold, cap, other=None):
        first = self.record(rb, table, threshold, cap)
        second = NONE if other is None else self.record(rb, *other)
        return (pack_config(table, threshold, cap), rb | (first << 16) | (second << 32))

    def result(self, job):
        return self.expect[(job[1] >> 16) & 0xFFFF][1]


def find_converging(vectors, rng, table):
    """RB whose only sweep at cap 1 converges."""
    for _ in range(400):
        samples = noise_rb(rng)
        for threshold in (4096, 2048, 1024, 512):
            result = model.run_rb(samples, table, threshold, 1, 0, vectors.beams)
            if result["sweeps"] == 1 and result["converged"] == 1:
                return vectors.add_rb(samples), threshold
    raise SystemExit("no RB converging in its only sweep found")


def build(B):
    vectors = Vectors(B)
    rng = random.Random(7301)
    workload_table = WORKLOAD_TABLE[:B]
    common_table = COMMON_TABLE[:B]
    switch_old_table = SWITCH_OLD_TABLE[:B]
    switch_new_table = SWITCH_NEW_TABLE[:B]

    workload = []
    while len(workload) < WORKLOAD_RBS:
        samples = noise_rb(rng)
        if model.run_rb(samples, workload_table, 0, 1, 0, B)["degenerate"]:
            continue
        workload.append(vectors.add_rb(samples))
    zero = vectors.add_rb(zero_rb())
    clamped = [vectors.add_rb(clamp_rb(rng, common_table, common_table[0], 1)),
               vectors.add_rb(clamp_rb(rng, common_table, common_table[2], -1))]
    converging, converge_threshold = find_converging(vectors, rng, common_table)
    identity = vectors.add_rb(identity_rb(common_table))

    vectors.section(WORKLOAD, [vectors.job(rb, workload_table, 0, 5) for rb in workload])
    vectors.section(ROTATION, [vectors.job(workload[0], workload_table, 0, 1),
                               vectors.job(workload[0], workload_table, 0, 5)])
    vectors.section(DEFAULTS, [vectors.job(rb, list(range(B)), 0x100, 5) for rb in workload[1:3]])
    new_config = (switch_new_table, 300, 2)
    vectors.section(SWITCH, [vectors.job(rb, switch_old_table, 40, 3, new_config)
                             for rb in workload[3:9]])
    vectors.section(SWITCH_NEW, [vectors.job(workload[9], *new_config)])
    vectors.section(THRESHOLD, [vectors.job(workload[10], switch_old_table, 0, 3),
                                vectors.job(workload[11], switch_old_table, 0xFFFF, 5),
                                vectors.job(workload[12], common_table, 0, 1),
                                vectors.job(workload[13], common_table, 0xFFFF, 1)])
    vectors.section(CONVERGE, [vectors.job(converging, common_table, converge_threshold, 1)])
    vectors.section(COMMON, [vectors.job(rb, common_table, 0, 1) for rb in workload[14:22]])
    vectors.section(SATURATE, [vectors.job(rb, common_table, 0, 1)
                               for rb in (zero, zero, clamped[0], clamped[1])])
    for cap in range(1, 6):
        table = rng.sample(range(BEAMS_IN), B)
        first = 22 + 4 * cap
        vectors.section(TILE_CAP + cap - 1, [
            vectors.job(workload[first], table, 0, cap),
            vectors.job(workload[first + 1], table, 0xFFFF, cap),
            vectors.job(workload[first + 2], table[::-1], 16, cap),
            vectors.job(workload[first + 3], table[::-1], 0, cap)])

    vectors.section(IDENTITY, [vectors.job(identity, common_table, 0, 1),
                               vectors.job(identity, common_table, 0, 2),
                               vectors.job(identity, common_table, 0x100, 5)])

    def flags(section, name):
        first, count = vectors.sections[section]
        return [vectors.result(job)[name] for job in vectors.jobs[first:first + count]]

    checks = {
        "workload capped": flags(WORKLOAD, "converged") == [0] * WORKLOAD_RBS,
        "threshold 0xffff converged": flags(THRESHOLD, "converged")[1] == 1,
        "cap 1 converged": flags(CONVERGE, "sweeps") == [1] and flags(CONVERGE, "converged") == [1],
        "degenerate": flags(SATURATE, "degenerate") == [1, 1, 0, 0],
        "saturated": flags(SATURATE, "saturated") == [0, 0, 1, 1],
        "identity den 0": all(vectors.result(job)["shrink"]["den"] == 0
                              for job in vectors.jobs[vectors.sections[IDENTITY][0]:]),
        "identity sweeps": flags(IDENTITY, "sweeps") == [1, 2, 0],
    }
    failed = [name for name, good in checks.items() if not good]
    if failed:
        raise SystemExit("vector checks failed: " + ", ".join(failed))
    return vectors


def write_hex(path, banner, words):
    with open(path, "w") as handle:
        handle.write("// " + banner + "\n")
        for word in words:
            handle.write("%016x\n" % word)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--beams", type=int, default=4, choices=(4, 5, 6))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    vectors = build(args.beams)
    beats = [word for samples in vectors.rbs for word in model.pack_beats(samples)]
    expect = [word for record, _ in vectors.expect for word in record]
    dispatch = [word for words in vectors.dispatch for word in words]

    # section words, then two words per job
    jobs = [first | (count << 16) for first, count in vectors.sections]
    for config, references in vectors.jobs:
        jobs += [config, references]

    os.makedirs(args.out, exist_ok=True)
    banner = "generated by tb/gen_bench_vectors.py --beams %d from model/nce_model.py, do not edit" % args.beams
    write_hex(os.path.join(args.out, "bench_beats.hex"), banner, beats)
    write_hex(os.path.join(args.out, "bench_expect.hex"), banner, expect)
    write_hex(os.path.join(args.out, "bench_dispatch.hex"), banner, dispatch)
    write_hex(os.path.join(args.out, "bench_jobs.hex"), banner, jobs)
    write_hex(os.path.join(args.out, "bench_discarded.hex"), banner, discarded_record(args.beams))
    print("B = %d, %d RBs, %d records, %d jobs written to %s" % (
        args.beams, len(vectors.rbs), len(vectors.expect), len(vectors.jobs), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
