#!/usr/bin/env python3
"""Bit-exact reference model of the tile arithmetic."""

import argparse
import math
import os
import sys

RES = 24
BEAMS_IN = 64
A_WIDTH = 20
V_WIDTH = 16
W_WIDTH = 16
V_ONE = 1 << 14
ROOT_1_5 = 80265          # round(sqrt(1.5) * 2^16)

CORDIC_STEPS = 18
GUARD = 4
HALF_TURN = 1 << 23
QUARTER_TURN = 1 << 22
FULL_TURN = 1 << 24


# constant tables

def build_atan():
    scale = FULL_TURN / (2.0 * math.pi)
    return [int(math.floor(math.atan(2.0 ** -i) * scale + 0.5)) for i in range(CORDIC_STEPS)]


def build_kinv():
    gain = 1.0
    for i in range(CORDIC_STEPS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return int(math.floor(2.0 ** 20 / gain + 0.5))


def build_seed():
    return [int(math.floor(2.0 ** 16 / math.sqrt((j + 0.5) / 16.0) + 0.5)) for j in range(16, 64)]


ATAN = build_atan()
KINV = build_kinv()
SEED = build_seed()


# rounding and clamping

def rhe_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rhe_div(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


class Clamp:
    """Saturating narrowing that counts every clamp that changed a value."""

    def __init__(self):
        self.count = 0

    def __call__(self, value, width):
        top = (1 << (width - 1)) - 1
        bottom = -(1 << (width - 1))
        if value > top:
            self.count += 1
            return top
        if value < bottom:
            self.count += 1
            return bottom
        return value


def wrap_angle(z):
    return ((z + HALF_TURN) % FULL_TURN) - HALF_TURN


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# CORDIC

def cordic_vec(x, y):
    big_x = x << GUARD
    big_y = y << GUARD
    z = 0
    if big_x < 0:
        big_x = -big_x
        big_y = -big_y
        z = HALF_TURN
    for i in range(CORDIC_STEPS):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + ATAN[i]
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - ATAN[i]
    mag = rhe_shift(big_x * KINV, 24)
    return mag, wrap_angle(z)


def cordic_rot(x, y, z):
    big_x = x << GUARD
    big_y = y << GUARD
    z = wrap_angle(z)
    if z >= QUARTER_TURN:
        big_x, big_y, z = -big_x, -big_y, z - HALF_TURN
    elif z < -QUARTER_TURN:
        big_x, big_y, z = -big_x, -big_y, z + HALF_TURN
    for i in range(CORDIC_STEPS):
        if z >= 0:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - ATAN[i]
        else:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + ATAN[i]
    return rhe_shift(big_x * KINV, 24), rhe_shift(big_y * KINV, 24)


# input selection and packing

def select_beams(samples, beam_table):
    return [[samples[n][beam] for beam in beam_table] for n in range(RES)]


def pack_sample(sample):
    i, q = sample
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_pairs(words32):
    packed = []
    for n in range(0, len(words32), 2):
        low = words32[n]
        high = words32[n + 1] if n + 1 < len(words32) else 0
        packed.append(low | (high << 32))
    return packed


def pack_beats(samples):
    flat = [pack_sample(samples[n][beam]) for n in range(RES) for beam in range(BEAMS_IN)]
    return pack_pairs(flat)


def unpack_beats(beats):
    samples = [[None] * BEAMS_IN for _ in range(RES)]
    for index, word in enumerate(beats):
        n, pair = divmod(index, BEAMS_IN // 2)
        samples[n][2 * pair] = unpack_sample(word)
        samples[n][2 * pair + 1] = unpack_sample(word >> 32)
    return samples


def pack_dispatch(samples, beam_table, threshold, cap, seq, B):
    assert len(beam_table) == B
    header = (seq & 0xFFFF) | ((threshold & 0xFFFF) << 16) | ((cap & 0x7) << 32)
    x = select_beams(samples, beam_table)
    flat = [pack_sample(x[n][b]) for n in range(RES) for b in range(B)]
    return [header] + pack_pairs(flat)


# accumulation

def accumulate(x, B):
    acc = [[None] * B for _ in range(B)]
    for p in range(B):
        for q in range(p, B):
            real = 0
            imag = 0
            for n in range(RES):
                pi, pq = x[n][p]
                qi, qq = x[n][q]
                real += pi * qi + pq * qq
                imag += pq * qi - pi * qq
            acc[p][q] = (real, imag)
    return acc


# block exponent and normalization

def block_exponent(trace_sum):
    bits = trace_sum.bit_length()
    raw = bits - 19
    e = raw if raw % 2 == 0 else raw + 1
    return bits, raw, e


def normalize(acc, e, clamp):
    B = len(acc)
    a = [[None] * B for _ in range(B)]
    for p in range(B):
        for q in range(p, B):
            a[p][q] = tuple(clamp(rhe_shift(part, e), A_WIDTH) for part in acc[p][q])
    return a


# shrinkage

def shrink(a, clamp):
    B = len(a)
    trace_sum = sum(a[p][p][0] for p in range(B))
    frob = sum(a[p][p][0] ** 2 for p in range(B))
    frob += 2 * sum(a[p][q][0] ** 2 + a[p][q][1] ** 2 for p in range(B) for q in range(p + 1, B))
    num = B * ((B - 2) * frob + B * trace_sum ** 2)
    den = ((RES + 1) * B - 2) * (B * frob - trace_sum ** 2)
    if den <= 0 or num >= den:
        rho = 65536
    else:
        rho = rhe_div(num * 65536, den)
    mu = rhe_div(trace_sum, B)
    weight = 65536 - rho

    shrunk = [[None] * B for _ in range(B)]
    for p in range(B):
        diagonal = rhe_shift(weight * a[p][p][0] + rho * mu, 16)
        shrunk[p][p] = (clamp(diagonal, A_WIDTH), 0)
        for q in range(p + 1, B):
            shrunk[p][q] = tuple(clamp(rhe_shift(weight * part, 16), A_WIDTH) for part in a[p][q])
    stats = {"T": trace_sum, "F": frob, "num": num, "den": den, "rho": rho, "mu": mu}
    return shrunk, stats


def threshold_magnitude(a, threshold):
    trace_shrunk = sum(a[p][p][0] for p in range(len(a)))
    return trace_shrunk, rhe_shift(threshold * trace_shrunk, 16)


# Jacobi rotation

def read_full(a, k, j):
    if k <= j:
        return a[k][j]
    i, q = a[j][k]
    return (i, -q)


def write_full(a, k, j, value, clamp):
    i, q = value
    if k <= j:
        a[k][j] = (clamp(i, A_WIDTH), clamp(q, A_WIDTH))
    else:
        a[j][k] = (clamp(i, A_WIDTH), clamp(-q, A_WIDTH))


def rotate_pair(u, v, neg_phi, theta):
    v1 = cordic_rot(v[0], v[1], neg_phi)
    ui, vi = cordic_rot(u[0], v1[0], theta)
    uq, vq = cordic_rot(u[1], v1[1], theta)
    return (ui, uq), (vi, vq)


def jacobi_rotation(a, v, p, q, clamp):
    B = len(a)
    r, phi = cordic_vec(a[p][q][0], a[p][q][1])
    d = a[q][q][0] - a[p][p][0]
    m, z2 = cordic_vec(abs(d), 2 * r if d >= 0 else -2 * r)
    theta = rhe_shift(z2, 1)
    neg_phi = wrap_angle(-phi)

    for k in range(B):
        if k == p or k == q:
            continue
        u_new, v_new = rotate_pair(read_full(a, k, p), read_full(a, k, q), neg_phi, theta)
        write_full(a, k, p, u_new, clamp)
        write_full(a, k, q, v_new, clamp)

    for k in range(B):
        u_new, v_new = rotate_pair(v[k][p], v[k][q], neg_phi, theta)
        v[k][p] = (clamp(u_new[0], V_WIDTH), clamp(u_new[1], V_WIDTH))
        v[k][q] = (clamp(v_new[0], V_WIDTH), clamp(v_new[1], V_WIDTH))

    diagonal_sum = a[p][p][0] + a[q][q][0]
    if d >= 0:
        h = rhe_shift(diagonal_sum + m, 1)
    else:
        h = rhe_shift(diagonal_sum - m, 1)
    a[q][q] = (clamp(h, A_WIDTH), 0)
    a[p][p] = (clamp(diagonal_sum - h, A_WIDTH), 0)
    a[p][q] = (0, 0)
    return {"p": p, "q": q, "r": r, "phi": phi, "d": d, "m": m, "z2": z2, "theta": theta}


# sweep loop

def check_off_diagonal(a, tau_t):
    B = len(a)
    worst = 0
    worst_pair = None
    for p in range(B):
        for q in range(p + 1, B):
            size = max(abs(a[p][q][0]), abs(a[p][q][1]))
            if worst_pair is None or size > worst:
                worst = size
                worst_pair = (p, q)
    all_below = worst_pair is None or worst < tau_t
    return all_below, worst, worst_pair


def identity_v(B):
    return [[(V_ONE, 0) if k == j else (0, 0) for j in range(B)] for k in range(B)]


def copy_matrix(matrix):
    return [list(row) for row in matrix]


def run_sweeps(a, v, tau_t, cap, clamp, log=None):
    B = len(a)
    sweeps = 0
    while True:
        all_below, worst, worst_pair = check_off_diagonal(a, tau_t)
        if log is not None:
            log.append({"kind": "check", "sweeps": sweeps, "worst": worst, "pair": worst_pair,
                        "tauT": tau_t, "all_below": all_below})
        if all_below:
            return sweeps, 1
        if sweeps == cap:
            return sweeps, 0
        for p in range(B - 1):
            for q in range(p + 1, B):
                step = jacobi_rotation(a, v, p, q, clamp)
                if log is not None:
                    step["kind"] = "rotation"
                    step["sweep"] = sweeps + 1
                    step["a"] = copy_matrix(a)
                    step["v"] = copy_matrix(v)
                    log.append(step)
        sweeps += 1


# inverse square root

def inverse_root(lam):
    c = 0
    while (lam << (2 * c)) < (1 << 18):
        c += 1
    mant = lam << (2 * c)
    seed = SEED[(mant >> 14) - 16]
    y = seed
    steps = []
    for _ in range(2):
        t = rhe_shift(y * y, 16)
        u = rhe_shift(mant * t, 18)
        y = rhe_shift(y * (3 * 65536 - u), 17)
        steps.append(y)

    # sqrt(24) = 4 sqrt(1.5), and the 4 goes into E
    z = rhe_shift(y * ROOT_1_5, 16)
    return {"c": c, "mant": mant, "seed": seed, "y": steps, "z": z}


# whitening and record

def whiten(a, v, e, clamp):
    B = len(a)
    rows = []
    degenerate = 0
    for k in range(B):
        lam = a[k][k][0]
        if lam <= 0:
            degenerate = 1
            rows.append({"lambda": lam})
        else:
            root = inverse_root(lam)
            root["lambda"] = lam
            rows.append(root)
    valid = [row for row in rows if "c" in row]
    w = [[(0, 0)] * B for _ in range(B)]
    if not valid:
        return w, 0, None, rows, degenerate
    cmax = max(row["c"] for row in valid)
    for k, row in enumerate(rows):
        if "c" not in row:
            continue
        z = row["z"]
        shift = 17 + cmax - row["c"]
        for j in range(B):
            vi, vq = v[j][k]
            w[k][j] = (clamp(rhe_shift(z * vi, shift), W_WIDTH), clamp(rhe_shift(-z * vq, shift), W_WIDTH))
    exponent = cmax - 20 - e // 2
    return w, exponent, cmax, rows, degenerate


def record_words(B):
    return (B * B + 1) // 2 + 1


def pack_header(seq, exponent, sweeps, converged, degenerate, saturated, discarded=False):
    return ((seq & 0xFFFF) | ((exponent & 0xFF) << 16) | ((sweeps & 0x7) << 24)
            | (converged << 27) | (degenerate << 28) | (saturated << 29) | (int(discarded) << 30))


def discarded_record(seq, B):
    return [pack_header(seq, 0, 0, 0, 0, 0, discarded=True)] + [0] * (record_words(B) - 1)


def unpack_header(word):
    return {"seq": word & 0xFFFF, "E": to_signed(word >> 16, 8), "sweeps": (word >> 24) & 0x7,
            "converged": (word >> 27) & 1, "degenerate": (word >> 28) & 1,
            "saturated": (word >> 29) & 1, "discarded": (word >> 30) & 1}


def pack_record(header, w):
    B = len(w)
    flat = [pack_sample(w[k][j]) for k in range(B) for j in range(B)]
    return [header] + pack_pairs(flat)


# top level

def run_rb(samples, beam_table, threshold, cap, seq, B):
    """Process one RB and return the record together with every intermediate value."""
    assert len(beam_table) == B and 1 <= cap <= 5 and 0 <= threshold <= 0xFFFF
    clamp = Clamp()
    out = {"B": B, "beam_table": list(beam_table), "threshold": threshold, "cap": cap, "seq": seq}

    x = select_beams(samples, beam_table)
    acc = accumulate(x, B)
    out["x"] = x
    out["acc"] = acc
    trace_sum = sum(acc[p][p][0] for p in range(B))
    out["T_acc"] = trace_sum

    if trace_sum == 0:
        out.update(bits=0, raw=None, e=0, sweeps=0, converged=0, degenerate=1, saturated=0,
                   E=0, log=[], rows=[], cmax=None)
        out["W"] = [[(0, 0)] * B for _ in range(B)]
        header = pack_header(seq, 0, 0, 0, 1, 0)
        out["record"] = pack_record(header, out["W"])
        return out

    bits, raw, e = block_exponent(trace_sum)
    a = normalize(acc, e, clamp)
    out.update(bits=bits, raw=raw, e=e, normalized=copy_matrix(a))

    a, stats = shrink(a, clamp)
    out["shrink"] = stats
    out["shrunk"] = copy_matrix(a)
    trace_shrunk, tau_t = threshold_magnitude(a, threshold)
    out["T_shrunk"] = trace_shrunk
    out["tauT"] = tau_t

    v = identity_v(B)
    log = []
    sweeps, converged = run_sweeps(a, v, tau_t, cap, clamp, log)
    out.update(log=log, sweeps=sweeps, converged=converged, final=copy_matrix(a), V=copy_matrix(v))

    w, exponent, cmax, rows, degenerate = whiten(a, v, e, clamp)
    saturated = 1 if clamp.count else 0
    out.update(W=w, E=exponent, cmax=cmax, rows=rows, degenerate=degenerate,
               saturated=saturated, clamps=clamp.count)
    header = pack_header(seq, exponent, sweeps, converged, degenerate, saturated)
    out["record"] = pack_record(header, w)
    return out


def process_rb(samples, beam_table, threshold, cap, seq, B, trace=False):
    result = run_rb(samples, beam_table, threshold, cap, seq, B)
    if trace:
        return result["record"], result
    return result["record"]


# trace printout

def format_pair(value, width):
    return "(%*d, %*d)" % (width, value[0], width, value[1])


def format_matrix(matrix, upper, width, indent="    "):
    B = len(matrix)
    cell = len(format_pair((0, 0), width))
    lines = [indent + "     " + "".join("%*d" % (cell + 2, j) for j in range(B))]
    for k in range(B):
        cells = []
        for j in range(B):
            if upper and j < k:
                cells.append(" " * (cell - 1) + ".")
            else:
                cells.append(format_pair(matrix[k][j], width))
        lines.append(indent + "%3d  " % k + "".join("  " + c for c in cells))
    return "\n".join(lines)


def format_trace(result, title=None):
    B = result["B"]
    lines = []
    add = lines.append
    if title:
        add(title)
    add("B = %d, beams %s, THRESHOLD 0x%04x (%d), cap %d" % (
        B, result["beam_table"], result["threshold"], result["threshold"], result["cap"]))
    add("")
    add("selected samples x[n][b]")
    for n, row in enumerate(result["x"]):
        add("    %2d  " % n + "  ".join(format_pair(sample, 6) for sample in row))
    add("")
    add("accumulators R (upper triangle)")
    add(format_matrix(result["acc"], True, 12))
    add("T = %d" % result["T_acc"])
    if result["T_acc"] == 0:
        add("degenerate RB, steps skipped")
    else:
        parity = "even" if result["raw"] % 2 == 0 else "odd"
        add("bit length b = %d, raw exponent %d (%s), e = %d" % (
            result["bits"], result["raw"], parity, result["e"]))
        add("")
        add("normalized matrix a")
        add(format_matrix(result["normalized"], True, 7))
        stats = result["shrink"]
        add("")
        add("shrinkage")
        for key in ("T", "F", "num", "den", "rho", "mu"):
            add("    %-4s %d" % (key, stats[key]))
        add("shrunk matrix")
        add(format_matrix(result["shrunk"], True, 7))
        add("T' = %d, tauT = %d" % (result["T_shrunk"], result["tauT"]))
        add("")
        rotation_count = 0
        for entry in result["log"]:
            if entry["kind"] == "check":
                pair = entry["pair"]
                where = "" if pair is None else " at (%d,%d)" % pair
                add("check after %d sweeps: max off-diagonal %d%s, tauT %d, %s" % (
                    entry["sweeps"], entry["worst"], where, entry["tauT"],
                    "all below" if entry["all_below"] else "not below"))
                add("")
                continue
            rotation_count += 1
            add("sweep %d rotation %d (p, q) = (%d, %d)" % (
                entry["sweep"], rotation_count, entry["p"], entry["q"]))
            add("    r %d  phi %d  d %d  m %d  z2 %d  theta %d" % (
                entry["r"], entry["phi"], entry["d"], entry["m"], entry["z2"], entry["theta"]))
            add("  a after")
            add(format_matrix(entry["a"], True, 7))
            add("  V after")
            add(format_matrix(entry["v"], False, 6))
        add("sweeps %d, converged %d, rotations %d" % (
            result["sweeps"], result["converged"], rotation_count))
        add("")
        add("inverse square root")
        add("    %2s %8s %2s %8s %6s %6s %6s %6s" % ("k", "lambda", "c", "mant", "seed", "y1", "y2", "z"))
        for k, row in enumerate(result["rows"]):
            if "c" not in row:
                add("    %2d %8d  lambda <= 0, row zero" % (k, row["lambda"]))
            else:
                add("    %2d %8d %2d %8d %6d %6d %6d %6d" % (
                    k, row["lambda"], row["c"], row["mant"], row["seed"], row["y"][0], row["y"][1],
                    row["z"]))
        add("cmax %s, E %d" % (result["cmax"], result["E"]))
        add("")
        add("W")
        add(format_matrix(result["W"], False, 6))
    add("")
    fields = unpack_header(result["record"][0])
    add("header: seq %d  E %d  sweeps %d  converged %d  degenerate %d  saturated %d" % (
        fields["seq"], fields["E"], fields["sweeps"], fields["converged"],
        fields["degenerate"], fields["saturated"]))
    add("record")
    for word in result["record"]:
        add("    %016x" % word)
    return "\n".join(lines)


# case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def unpack_config(word, B):
    threshold = word & 0xFFFF
    cap = (word >> 16) & 0x7
    beam_table = [(word >> (24 + 6 * b)) & 0x3F for b in range(B)]
    return beam_table, threshold, cap


def load_case(directory, number, B):
    configs = read_hex(os.path.join(directory, "config.hex"))
    beats = read_hex(os.path.join(directory, "beats.hex"))
    expect = read_hex(os.path.join(directory, "expect.hex"))
    count = len(configs)
    length = record_words(B)
    if len(beats) != count * RES * BEAMS_IN // 2 or len(expect) != count * length:
        raise SystemExit("case files in %s do not match B = %d" % (directory, B))
    if not 0 <= number < count:
        raise SystemExit("case %d not in 0..%d" % (number, count - 1))
    start = number * RES * BEAMS_IN // 2
    samples = unpack_beats(beats[start:start + RES * BEAMS_IN // 2])
    beam_table, threshold, cap = unpack_config(configs[number], B)
    return samples, beam_table, threshold, cap, expect[number * length:(number + 1) * length]


def case_names(directory):
    names = {}
    path = os.path.join(directory, "index.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) > 1 and fields[0].isdigit():
                    names[int(fields[0])] = fields[1]
    return names


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Print the trace of one case from tests/cases.")
    parser.add_argument("--case", required=True, help="case number or name in index.txt")
    parser.add_argument("--beams", type=int, default=4)
    parser.add_argument("--dir", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()

    names = case_names(args.dir)
    if args.case.isdigit():
        number = int(args.case)
    else:
        numbers = [key for key, name in names.items() if name == args.case]
        if not numbers:
            raise SystemExit("no case named %s in index.txt" % args.case)
        number = numbers[0]
    samples, beam_table, threshold, cap, expect = load_case(args.dir, number, args.beams)
    result = run_rb(samples, beam_table, threshold, cap, 0, args.beams)
    title = "case %d %s" % (number, names.get(number, ""))
    print(format_trace(result, title))
    if result["record"] == expect:
        print("record matches expect.hex")
        return 0
    print("record differs from expect.hex")
    return 1


if __name__ == "__main__":
    sys.exit(main())
