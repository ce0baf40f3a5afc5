#!/usr/bin/env python3
"""Self-checks of the reference model."""

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nce_model as model
import gen_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATAPATH_ALLOWANCE = 0.02
TIGHT_BOUND = 0.05
KNOWN_SIGMAS = (1, 37, 1000, 10000)
KNOWN_TOLERANCE = 1e-3

failures = []


def report(ok, text):
    print("  %s  %s" % ("ok  " if ok else "FAIL", text))
    if not ok:
        failures.append(text)


# rounding and tables

def typed_values(text, name):
    match = re.search(re.escape(name) + r" = round\([^\n]*\n\s*=\s*([\d,\s]+)", text)
    if not match:
        return None
    return [int(value) for value in re.findall(r"\d+", match.group(1))]


def check_tables(doc_path):
    print("tables and rounding")
    report(model.rhe_shift(5, 1) == 2 and model.rhe_shift(7, 1) == 4 and model.rhe_shift(-5, 1) == -2
           and model.rhe_shift(-7, 1) == -4 and model.rhe_shift(-6, 2) == -2
           and model.rhe_shift(-2, 2) == 0 and model.rhe_div(-15, 6) == -2
           and model.rhe_div(-9, 6) == -2 and model.rhe_div(3, 6) == 0,
           "rhe ties to even, negative values included")

    if not os.path.exists(doc_path):
        report(False, "cannot read %s" % doc_path)
        return
    with open(doc_path) as handle:
        text = handle.read()
    atan = typed_values(text, "ATAN[i]")
    seed = typed_values(text, "SEED[j]")
    kinv = re.search(r"KINV = round\(2\^20 / K\) = (\d+)", text)
    report(atan is not None and len(atan) == model.CORDIC_STEPS, "ATAN typed in the document, 18 values")
    report(seed is not None and len(seed) == 48, "SEED typed in the document, 48 values")
    report(kinv is not None, "KINV typed in the document")
    if atan is None or seed is None or kinv is None:
        return
    report(model.ATAN == atan == model.build_atan(), "ATAN of the model equals the typed table")
    report(model.SEED == seed == model.build_seed(), "SEED of the model equals the typed table")
    report(model.KINV == int(kinv.group(1)) == model.build_kinv(),
           "KINV of the model (%d) equals the typed value %s" % (model.KINV, kinv.group(1)))


# CORDIC accuracy

def check_cordic():
    print("CORDIC against floating point")
    rng = random.Random(900)
    rot_errors = []
    vec_errors = []
    for _ in range(20000):
        x = rng.randint(-16384, 16384)
        y = rng.randint(-16384, 16384)
        z = rng.randint(-model.HALF_TURN, model.HALF_TURN - 1)
        angle = z * 2.0 * math.pi / model.FULL_TURN
        out_x, out_y = model.cordic_rot(x, y, z)
        rot_errors.append(out_x - (x * math.cos(angle) - y * math.sin(angle)))
        rot_errors.append(out_y - (x * math.sin(angle) + y * math.cos(angle)))
        mag, _ = model.cordic_vec(x, y)
        vec_errors.append(mag - math.hypot(x, y))
    rms = math.sqrt(sum(error * error for error in rot_errors) / len(rot_errors))
    worst = max(abs(error) for error in rot_errors)
    report(rms <= 0.35 and worst <= 1.0,
           "rotation error %.2f LSB RMS, %.2f LSB largest, over 20000 rotations" % (rms, worst))
    rms = math.sqrt(sum(error * error for error in vec_errors) / len(vec_errors))
    worst = max(abs(error) for error in vec_errors)
    report(rms <= 0.4 and worst <= 1.0,
           "vectoring magnitude error %.2f LSB RMS, %.2f LSB largest" % (rms, worst))


# floating-point whitening

def float_covariance(case, B):
    x = [[complex(*case["samples"][n][beam]) for beam in case["table"]] for n in range(model.RES)]
    return [[sum(x[n][p] * x[n][q].conjugate() for n in range(model.RES)) / model.RES for q in range(B)]
            for p in range(B)]


def float_shrink(R):
    B = len(R)
    trace = sum(R[p][p].real for p in range(B))
    frob = sum(abs(R[p][q]) ** 2 for p in range(B) for q in range(B))
    den = (model.RES + 1 - 2.0 / B) * (frob - trace * trace / B)
    rho = 1.0 if den <= 0 else min(1.0, ((1 - 2.0 / B) * frob + trace * trace) / den)
    mu = trace / B
    return [[(1 - rho) * R[p][q] + (rho * mu if p == q else 0.0) for q in range(B)] for p in range(B)]


def float_jacobi(A):
    B = len(A)
    A = [row[:] for row in A]
    V = [[complex(1.0 if k == j else 0.0) for j in range(B)] for k in range(B)]
    for _ in range(40):
        off = sum(abs(A[p][q]) ** 2 for p in range(B) for q in range(B) if p != q)
        scale = sum(abs(A[p][p]) ** 2 for p in range(B))
        if off <= 1e-30 * scale:
            break
        for p in range(B - 1):
            for q in range(p + 1, B):
                r = abs(A[p][q])
                if r == 0.0:
                    continue
                phase = (A[p][q] / r).conjugate()
                theta = 0.5 * math.atan2(2.0 * r, A[q][q].real - A[p][p].real)
                c = math.cos(theta)
                s = math.sin(theta)
                j_pp, j_pq, j_qp, j_qq = c, s, -s * phase, c * phase
                for k in range(B):
                    u, v = A[k][p], A[k][q]
                    A[k][p] = u * j_pp + v * j_qp
                    A[k][q] = u * j_pq + v * j_qq
                for k in range(B):
                    u, v = A[p][k], A[q][k]
                    A[p][k] = j_pp * u + j_qp.conjugate() * v
                    A[q][k] = j_pq * u + j_qq.conjugate() * v
                for k in range(B):
                    u, v = V[k][p], V[k][q]
                    V[k][p] = u * j_pp + v * j_qp
                    V[k][q] = u * j_pq + v * j_qq
    return [A[k][k].real for k in range(B)], V


def multiply(X, Y):
    return [[sum(X[i][k] * Y[k][j] for k in range(len(Y))) for j in range(len(Y[0]))]
            for i in range(len(X))]


def adjoint(X):
    return [[X[j][i].conjugate() for j in range(len(X))] for i in range(len(X[0]))]


def identity_error(W, R):
    product = multiply(multiply(W, R), adjoint(W))
    B = len(W)
    return max(abs(product[k][j] - (1.0 if k == j else 0.0)) for k in range(B) for j in range(B))


def check_whitening(cases, B):
    print("whitening against floating point (W R_s W^H - I, largest element, R = sum x x^H / 24)")
    print("  %-22s %4s %5s %7s %9s %9s %9s" % ("case", "raw", "kappa", "eig err", "error", "bound", ""))
    checked = {"even": 0, "odd": 0}
    for case in cases:
        result = case["result"]
        if result["degenerate"]:
            continue
        R = float_shrink(float_covariance(case, B))
        eigen, V = float_jacobi(R)
        lam_min = min(eigen)
        kappa = max(eigen) / lam_min
        W_float = [[V[j][k].conjugate() / math.sqrt(eigen[k]) for j in range(B)] for k in range(B)]
        if identity_error(W_float, R) > 1e-9:
            report(False, "%s: floating-point whitening itself is off" % case["name"])
            continue

        scale = 2.0 ** result["E"]
        W = [[complex(*result["W"][k][j]) * scale for j in range(B)] for k in range(B)]
        error = identity_error(W, R)
        final = result["final"]
        residual = max(max(abs(final[p][q][0]), abs(final[p][q][1]))
                       for p in range(B) for q in range(p + 1, B))
        lsb = 2.0 ** result["e"] / model.RES
        bound = DATAPATH_ALLOWANCE + math.sqrt(2.0) * residual * lsb / lam_min
        model_eigen = sorted(final[k][k][0] * lsb for k in range(B))
        eigen_error = max(abs(a - b) / b for a, b in zip(model_eigen, sorted(eigen)))
        parity = "even" if result["raw"] % 2 == 0 else "odd"
        tight = bound <= TIGHT_BOUND
        if tight:
            checked[parity] += 1
        ok = error <= bound
        print("  %-22s %4d %5.1f %7.1e %9.5f %9.5f  %s%s" % (
            case["name"], result["raw"], kappa, eigen_error, error, bound,
            "ok" if ok else "FAIL", "" if tight else ", loose"))
        if not ok:
            failures.append("%s: whitening error %.5f above bound %.5f" % (case["name"], error, bound))
    report(checked["even"] > 0 and checked["odd"] > 0,
           "whitening bound of 5%% or less on %d cases with an even and %d with an odd raw exponent"
           % (checked["even"], checked["odd"]))


# known covariance

def two_squares(power):
    for i in range(math.isqrt(power), -1, -1):
        q = math.isqrt(power - i * i)
        if i * i + q * q == power:
            return i, q
        if 2 * i * i < power:
            return None
    return None


def split_power(total, count):
    """count samples whose powers add up to total exactly, all but the last equal."""
    for power in range(total // count, 0, -1):
        first = two_squares(power)
        last = two_squares(total - (count - 1) * power)
        if first and last:
            return [first] * (count - 1) + [last]
    raise ValueError("no split of %d into %d samples" % (total, count))


def known_covariance_rb(B, sigma):
    # RE n lies on table entry n mod B alone, and each entry collects 24 sigma^2
    table = gen_cases.default_table(B)
    samples = gen_cases.zero_rb()
    for b in range(B):
        res = list(range(b, model.RES, B))
        for n, sample in zip(res, split_power(model.RES * sigma * sigma, len(res))):
            samples[n][table[b]] = sample
    return samples, table


def check_known_covariance(B):
    print("known covariance sigma^2 I (W R0 W^H - I, largest element)")
    for sigma in KNOWN_SIGMAS:
        samples, table = known_covariance_rb(B, sigma)
        record, result = model.process_rb(samples, table, 64, 5, 0, B, trace=True)
        acc = result["acc"]
        exact = all(acc[p][q] == ((model.RES * sigma * sigma, 0) if p == q else (0, 0))
                    for p in range(B) for q in range(p, B))
        scale = 2.0 ** result["E"]
        W = [[complex(*result["W"][k][j]) * scale for j in range(B)] for k in range(B)]
        R0 = [[complex(sigma * sigma if k == j else 0.0) for j in range(B)] for k in range(B)]
        error = identity_error(W, R0)
        report(exact and error <= KNOWN_TOLERANCE and model.unpack_header(record[0])["E"] == result["E"],
               "sigma %d: e %d, E %d, error %.2e (limit %.0e)" % (
                   sigma, result["e"], result["E"], error, KNOWN_TOLERANCE))


# flags

def by_name(cases, name):
    for case in cases:
        if case["name"] == name:
            return case["result"]
    report(False, "case %s missing" % name)
    return None


def check_flags(cases):
    print("flags")
    for name in ("rank1_equal", "beams_duplicated", "full_scale_negative"):
        result = by_name(cases, name)
        if result:
            report(result["saturated"] == 0 and result["degenerate"] == 0,
                   "%s: saturated %d, degenerate %d" % (name, result["saturated"], result["degenerate"]))
    result = by_name(cases, "normalize_clamp")
    if result:
        report(result["saturated"] == 1, "normalize_clamp: saturated %d" % result["saturated"])

    last = [case for case in cases if case["name"].startswith("converge_last_cap")]
    report(len(last) > 0, "cases converging in their last allowed sweep present")
    for case in last:
        result = case["result"]
        checks = [entry for entry in result["log"] if entry["kind"] == "check"]
        before = [entry for entry in checks if entry["sweeps"] == case["cap"] - 1]
        ok = (result["converged"] == 1 and result["sweeps"] == case["cap"]
              and len(before) == 1 and not before[0]["all_below"])
        report(ok, "%s: converged %d, sweeps %d, cap %d" % (
            case["name"], result["converged"], result["sweeps"], case["cap"]))


# committed case files

def check_files(directory, B):
    print("case files in %s" % os.path.relpath(directory, ROOT))
    if not os.path.exists(os.path.join(directory, "config.hex")):
        report(False, "no case files")
        return
    count = len(model.read_hex(os.path.join(directory, "config.hex")))
    wrong = []
    for number in range(count):
        samples, table, threshold, cap, expect = model.load_case(directory, number, B)
        if model.process_rb(samples, table, threshold, cap, 0, B) != expect:
            wrong.append(number)
    report(not wrong, "%d records agree with the model%s" % (
        count, "" if not wrong else ", differing cases %s" % wrong))


def main():
    parser = argparse.ArgumentParser(description="Run the self-checks of the reference model.")
    parser.add_argument("--beams", type=int, default=4, choices=(4, 5, 6))
    parser.add_argument("--kinv", type=int, help="replace the model's KINV, to see the checks fail")
    parser.add_argument("--dir", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    if args.kinv is not None:
        model.KINV = args.kinv

    cases = gen_cases.fixed_cases(args.beams, strict=False) + gen_cases.random_cases(args.beams, gen_cases.RANDOM_CASES)
    for case in cases:
        case["result"] = model.run_rb(case["samples"], case["table"], case["threshold"],
                                      case["cap"], 0, args.beams)

    check_tables(os.path.join(ROOT, "doc", "arithmetic.rst"))
    check_cordic()
    check_whitening(cases, args.beams)
    check_known_covariance(args.beams)
    check_flags(cases)
    check_files(args.dir, args.beams)

    if failures:
        print("FAILED, %d checks" % len(failures))
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
