#!/usr/bin/env python3
"""Generate the test cases in tests/cases from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nce_model as model

RES = model.RES
BEAMS_IN = model.BEAMS_IN
RANDOM_CASES = 48
INDEX_FORMAT = "%3d  %-22s %5d %3d %6d %9d %10d %9d %4d %9d"


# sample functions

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def zero_rb():
    return [[(0, 0)] * BEAMS_IN for _ in range(RES)]


def complex_gauss(rng, sigma):
    return complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))


def field_rb(rng, sigma, interferers=()):
    """Complex noise of level sigma on every beam, plus one interferer per power in dB."""
    steering = [[complex_gauss(rng, 1.0) for _ in range(BEAMS_IN)] for _ in interferers]
    field = []
    for n in range(RES):
        symbols = [complex_gauss(rng, sigma * 10.0 ** (power_db / 20.0)) for power_db in interferers]
        row = []
        for beam in range(BEAMS_IN):
            value = complex_gauss(rng, sigma)
            for index, symbol in enumerate(symbols):
                value += symbol * steering[index][beam]
            row.append(value)
        field.append(row)
    return field


def quantize(field, scale=1.0):
    return [[(clip16(z.real * scale), clip16(z.imag * scale)) for z in row] for row in field]


def selected_power(samples, beam_table):
    return sum(samples[n][beam][0] ** 2 + samples[n][beam][1] ** 2
               for n in range(RES) for beam in beam_table)


def fill_unselected(rng, samples, beam_table, sigma):
    for n in range(RES):
        for beam in range(BEAMS_IN):
            if beam not in beam_table:
                samples[n][beam] = (clip16(rng.gauss(0.0, sigma)), clip16(rng.gauss(0.0, sigma)))
    return samples


def default_table(B):
    return [(7 + 13 * b) % BEAMS_IN for b in range(B)]


# fixed cases

def scaled_to_bits(rng, beam_table, bits, interferers):
    """RB whose selected trace has exactly the given bit length."""
    field = field_rb(rng, 1.0, interferers)
    unit = quantize(field, 1000.0)
    power = selected_power(unit, beam_table)
    target = 1.5 * 2.0 ** (bits - 1)
    samples = quantize(field, 1000.0 * math.sqrt(target / power))
    actual = selected_power(samples, beam_table).bit_length()
    assert actual == bits, "exponent case missed bit length %d (got %d)" % (bits, actual)
    return samples


def normalize_clamp_rb(rng, beam_table):
    # 1448^2 + 21^2 + 2^2 + 1 + 1 = 2^21 - 1, so e = 2 and a[0][0] rounds up to 2^19
    samples = zero_rb()
    first = beam_table[0]
    samples[0][first] = (1448, 0)
    samples[1][first] = (21, 2)
    samples[2][first] = (1, 1)
    return fill_unselected(rng, samples, beam_table, 500.0)


def power_minimum_rb(rng, beam_table):
    samples = zero_rb()
    samples[0][beam_table[0]] = (1, 0)
    return fill_unselected(rng, samples, beam_table, 500.0)


def rank1_equal_rb(rng):
    samples = []
    for n in range(RES):
        symbol = (rng.choice((-23170, 23170)), rng.choice((-23170, 23170)))
        samples.append([symbol] * BEAMS_IN)
    return samples


def find_last_sweep(B, cap, first_seed):
    """First seed from first_seed with a THRESHOLD met only by sweep cap, and that THRESHOLD."""
    table = default_table(B)
    for seed in range(first_seed, first_seed + 200):
        rng = random.Random(seed)
        powers = tuple(rng.uniform(10, 30) for _ in range(3))
        samples = quantize(field_rb(rng, 60.0, powers))

        # rotations do not depend on the threshold, so one run at THRESHOLD 0 gives every check
        result = model.run_rb(samples, table, 0, cap, 0, B)
        worst = [entry["worst"] for entry in result["log"] if entry["kind"] == "check"]
        trace_shrunk = result["T_shrunk"]
        threshold = 1
        while threshold < 0xFFFF and model.rhe_shift(threshold * trace_shrunk, 16) <= worst[cap]:
            threshold += 1
        if model.rhe_shift(threshold * trace_shrunk, 16) <= min(worst[:cap]):
            return samples, table, threshold
    return None, table, None


def fixed_cases(B, strict=True):
    table = default_table(B)
    cases = []

    def add(name, samples, beam_table=None, threshold=64, cap=5):
        cases.append({"name": name, "samples": samples, "table": list(beam_table or table),
                      "threshold": threshold, "cap": cap})

    add("noise_small", quantize(field_rb(random.Random(101), 2.0)))
    add("noise_medium", quantize(field_rb(random.Random(102), 200.0)))
    add("noise_full", quantize(field_rb(random.Random(103), 20000.0)))
    add("interferer_one", quantize(field_rb(random.Random(104), 50.0, (30.0,))))
    add("interferer_two", quantize(field_rb(random.Random(105), 50.0, (25.0, 35.0))))
    add("rank1_equal", rank1_equal_rb(random.Random(106)))
    duplicated = [9, 9, 30, 30, 9, 41][:B]
    add("beams_duplicated", quantize(field_rb(random.Random(107), 80.0, (20.0,))), duplicated)
    add("full_scale_negative", [[(-32768, -32768)] * BEAMS_IN for _ in range(RES)])
    add("zero_input", zero_rb())
    add("zero_selected_beams", fill_unselected(random.Random(108), zero_rb(), table, 3000.0))
    add("power_minimum", power_minimum_rb(random.Random(109), table))
    add("normalize_clamp", normalize_clamp_rb(random.Random(110), table))

    for raw in (-7, -4, 1, 4, 9, 12, 15, 16):
        name = "exponent_raw_%s%d" % ("m" if raw < 0 else "", abs(raw))
        samples = scaled_to_bits(random.Random(200 + raw), table, raw + 19, (15.0,))
        add(name, samples, threshold=8)

    capped = quantize(field_rb(random.Random(116), 40.0, (20.0, 24.0, 28.0, 33.0)))
    for cap in range(1, 6):
        add("cap_%d" % cap, capped, threshold=1, cap=cap)

    add("threshold_zero", quantize(field_rb(random.Random(112), 40.0, (30.0,))), threshold=0)
    add("threshold_full", quantize(field_rb(random.Random(113), 40.0, (30.0,))), threshold=0xFFFF)

    # At B = 4 the off-diagonals are exactly zero after four sweeps, so cap 5 falls back to 4.
    names = set()
    for wanted, seed in ((1, 300), (3, 400), (5, 600)):
        for cap in range(wanted, 0, -1):
            samples, beam_table, threshold = find_last_sweep(B, cap, seed)
            if samples is not None:
                break
        name = "converge_last_cap%d" % cap
        if samples is None or name in names:
            if strict:
                raise SystemExit("no RB converging in its last sweep found for cap %d" % wanted)
            continue
        names.add(name)
        add(name, samples, beam_table, threshold, cap)
    return cases


# sustained workload

def random_cases(B, count):
    rng = random.Random(500)
    cases = []
    for index in range(count):
        table = rng.sample(range(BEAMS_IN), B)
        if rng.random() < 0.15:
            table[rng.randrange(1, B)] = table[0]
        pick = rng.random()
        if pick < 0.1:
            threshold = 0
        elif pick < 0.15:
            threshold = rng.randint(0x8000, 0xFFFF)
        else:
            threshold = int(2.0 ** rng.uniform(0, 11))
        cap = rng.randint(1, 5)
        sigma = 10.0 ** rng.uniform(0, 3.5)
        interferers = tuple(rng.uniform(0, 40) for _ in range(rng.randint(0, 4)))
        samples = quantize(field_rb(rng, sigma, interferers))
        cases.append({"name": "random_%02d" % index, "samples": samples, "table": table,
                      "threshold": threshold, "cap": cap})
    return cases


# output files

def pack_config(case):
    word = case["threshold"] | (case["cap"] << 16)
    for b, beam in enumerate(case["table"]):
        word |= beam << (24 + 6 * b)
    return word


def write_hex(path, banner, words):
    with open(path, "w") as handle:
        handle.write("// " + banner + "\n")
        for word in words:
            handle.write("%016x\n" % word)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--beams", type=int, default=4, choices=(4, 5, 6))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    B = args.beams

    cases = fixed_cases(B) + random_cases(B, RANDOM_CASES)
    beats, configs, expect, dispatch, index = [], [], [], [], []
    for number, case in enumerate(cases):
        result = model.run_rb(case["samples"], case["table"], case["threshold"], case["cap"], 0, B)
        case["result"] = result
        beats += model.pack_beats(case["samples"])
        configs.append(pack_config(case))
        expect += result["record"]
        dispatch += model.pack_dispatch(case["samples"], case["table"], case["threshold"],
                                        case["cap"], 0, B)
        rotations = sum(1 for entry in result["log"] if entry["kind"] == "rotation")
        index.append(INDEX_FORMAT % (
            number, case["name"], case["threshold"], case["cap"], result["sweeps"],
            result["converged"], result["degenerate"], result["saturated"], result["E"], rotations))

    os.makedirs(args.out, exist_ok=True)
    banner = "generated by model/gen_cases.py --beams %d, do not edit" % B
    write_hex(os.path.join(args.out, "beats.hex"), banner, beats)
    write_hex(os.path.join(args.out, "config.hex"), banner, configs)
    write_hex(os.path.join(args.out, "expect.hex"), banner, expect)
    write_hex(os.path.join(args.out, "dispatch.hex"), banner, dispatch)
    with open(os.path.join(args.out, "index.txt"), "w") as handle:
        handle.write("# " + banner + "\n")
        handle.write(INDEX_FORMAT.replace("d", "s") % (
            "#", "name", "thr", "cap", "sweeps", "converged", "degenerate", "saturated", "E",
            "rotations") + "\n")
        handle.write("\n".join(index) + "\n")

    # workload summary
    sweeps = {}
    for case in cases:
        key = (case["result"]["sweeps"], case["result"]["converged"])
        sweeps[key] = sweeps.get(key, 0) + 1
    print("%d cases, B = %d, written to %s" % (len(cases), B, args.out))
    for key in sorted(sweeps):
        print("  sweeps %d converged %d: %d" % (key[0], key[1], sweeps[key]))
    most = max(sum(1 for entry in case["result"]["log"] if entry["kind"] == "rotation") for case in cases)
    print("  most rotations in one RB: %d" % most)
    return 0


if __name__ == "__main__":
    sys.exit(main())
