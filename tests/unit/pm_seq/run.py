#!/usr/bin/env python3
"""Unit test of pm_seq against the reference model, at the lane count of a configuration."""
import argparse
import cmath
import os
import random
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts", "config"))

import config  # noqa: E402
import lanes as lane_check  # noqa: E402
import plumbline as model  # noqa: E402

MODELS = ["ICGx1_ASAP7_75t_R.v", "fakeram_256x64.v"]
E = model.ELEMENTS


def word32(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def signed16(x):
    return x - 65536 if x & 0x8000 else x


# covariances

def reported(rng, reports, k):
    """A group after a few rank-1 updates around one or two beams."""
    cov = model.zero_covariance()
    exp = 0
    flags = (False, False)
    empty = True
    beams = []
    for _ in range(rng.randint(1, 2)):
        phase = rng.random()
        beams.append([cmath.exp(2j * cmath.pi * phase * n) for n in range(E)])
    amplitude = rng.choice([0.9, 0.5, 0.1, 0.01])
    for _ in range(reports):
        h = []
        weights = [rng.gauss(0, 1) + 1j * rng.gauss(0, 1) for _ in beams]
        for n in range(E):
            value = sum(w * b[n] for w, b in zip(weights, beams)) * amplitude / 2
            value += (rng.gauss(0, 0.05) + 1j * rng.gauss(0, 0.05)) * amplitude
            h.append((model.sat16(int(round(value.real * 32768))), model.sat16(int(round(value.imag * 32768)))))
        cov, exp, flags = model.update_covariance(cov, exp, flags, empty, h, k)
        empty = False
    return cov, exp, empty


def hermitian(rng, scale):
    cov = model.zero_covariance()
    for r in range(E):
        for c in range(r, E):
            if r == c:
                cov[r][c] = (rng.randint(-scale, scale), 0)
            else:
                i = rng.randint(-scale, scale)
                q = rng.randint(-scale, scale)
                cov[r][c] = (i, q)
                cov[c][r] = (i, -q)
    return cov


def restarting(rng):
    """R = c u u^H with u = e_a - e_b on two equal start elements, so R x = 0."""
    a, b = rng.choice([(0, 8), (4, 12), (2, 6), (2, 10), (6, 14), (10, 14)])
    c = rng.randint(1000, 32000)
    cov = model.zero_covariance()
    cov[a][a] = (c, 0)
    cov[b][b] = (c, 0)
    cov[a][b] = (-c, 0)
    cov[b][a] = (-c, 0)
    return cov


def crafted(kind, rng):
    cov = model.zero_covariance()
    if kind == "zero":
        return cov
    if kind == "restart":
        return restarting(rng)
    if kind == "zero_diagonal":
        # row 0 sees x_4 - x_12 = 0 and the diagonal is empty
        cov[0][4] = (9000, 0)
        cov[0][12] = (-9000, 0)
        return cov
    if kind == "nilpotent":
        cov[0][1] = (rng.randint(100, 32000), rng.randint(-32000, 32000))
        return cov
    if kind == "negative":
        for r in range(E):
            cov[r][r] = (-rng.randint(1, 32768), 0)
        return cov
    if kind == "indefinite":
        return hermitian(rng, 32767)
    if kind == "small":
        return hermitian(rng, 3)
    if kind == "largest":
        return [[(32767, 0)] * E for _ in range(E)]
    if kind == "skew":
        return [[(-32768, -32768)] * E for _ in range(E)]
    if kind == "single":
        r = rng.randrange(E)
        cov[r][r] = (1, 0)
        return cov

    # A zero step after a live one needs a matrix that is not Hermitian, which the update no longer
    # writes. Each has a nonzero diagonal, so that a wrong restart would give a live vector.
    if kind == "late_zero":
        # the start vector misses the block on 0 and 4, and R[2][1] maps its row 1 into column 2, which is empty
        value = rng.randint(1, 32767)
        for r in (0, 4):
            for c in (0, 4):
                cov[r][c] = (value, 0)
        cov[2][1] = (0, -rng.randint(1, 32767))
        return cov
    if kind == "late_zero_third":
        # rows 1 to 3 shift the vector down twice before it leaves the matrix
        cov[0][0] = (rng.randint(1, 32767), 0)
        cov[0][8] = (-cov[0][0][0], 0)
        cov[2][1] = (rng.randint(-32767, 32767), rng.randint(1, 32767))
        cov[3][2] = (rng.randint(1, 32767), rng.randint(-32767, 32767))
        return cov
    if kind == "restart_late_zero":
        # elements 0 and 8 start equal, so R x = 0; R e_0 = a (e_0 + e_8), which R maps to zero
        a = rng.randint(1, 32767)
        cov[0][0] = (a, 0)
        cov[0][8] = (-a, 0)
        cov[8][0] = (a, 0)
        cov[8][8] = (-a, 0)
        return cov
    raise ValueError(kind)


KINDS = ["zero", "restart", "zero_diagonal", "nilpotent", "negative", "indefinite", "small", "largest", "skew",
         "single", "late_zero", "late_zero_third", "restart_late_zero"]


def build_groups(rng, mode):
    covs = []
    exps = []
    empties = []
    kinds = []
    for g in range(model.GROUPS):
        if mode == "crafted":
            if g < len(KINDS):
                kind = KINDS[g]
                cov, exp, empty = crafted(kind, rng), rng.randint(0, 16), False
            elif g < 14:
                cov, exp, empty, kind = model.zero_covariance(), 0, True, "empty"
            else:
                cov, exp, empty = reported(rng, rng.randint(1, 5), rng.randint(0, 6))
                kind = "reported"
        elif mode == "restart":
            cov, exp, empty, kind = restarting(rng), rng.randint(0, 16), False, "restart"
        elif mode == "reported":
            cov, exp, empty = reported(rng, rng.randint(1, 5), rng.randint(0, 6))
            kind = "reported"
        else:
            choice = rng.random()
            if choice < 0.15:
                cov, exp, empty, kind = model.zero_covariance(), 0, True, "empty"
            elif choice < 0.55:
                cov, exp, empty = reported(rng, rng.randint(1, 5), rng.randint(0, 6))
                kind = "reported"
            else:
                kind = rng.choice(KINDS)
                cov, exp, empty = crafted(kind, rng), rng.randint(0, 16), False
        covs.append(cov)
        exps.append(exp)
        empties.append(empty)
        kinds.append(kind)
    return covs, exps, empties, kinds


# expected results

def zero_after_live(cov, npm):
    """Void by a zero step that follows a live one, where a further restart would find a live vector."""
    v, _ = model.power_method(cov, npm)
    live = [r for r in range(E) if cov[r][r] != (0, 0)]
    if v is not None or not live:
        return False
    first = model.rescale(model.matvec(cov, model.START_VECTOR))
    if first is None:
        first = model.rescale(model.matvec(cov, model.unit_vector(live[0])))
    return first is not None


def expect(covs, exps, empties, groups, npm):
    n = len(groups)
    vectors = []
    restarts = 0
    for g in groups:
        if empties[g]:
            vectors.append(None)
        else:
            v, restarted = model.power_method(covs[g], npm)
            restarts += restarted
            vectors.append(v)
    norms = [0 if v is None else model.norm(v) for v in vectors]
    live = [exps[g] for g in groups if not empties[g]]
    X = max(live) if live else 0
    G = [[0] * n for _ in range(n)]
    for i, gi in enumerate(groups):
        for j in range(n):
            if vectors[i] is not None and vectors[j] is not None:
                G[i][j] = model.quad_gain(covs[gi], exps[gi], vectors[j], norms[j], X)
    void = [vectors[i] is None or G[i][i] == 0 for i in range(n)]
    negative = 0
    for i, gi in enumerate(groups):
        for j in range(n):
            if vectors[i] is not None and vectors[j] is not None:
                negative += model.quadratic_form(covs[gi], vectors[j]) < 0
    own_zero = sum(vectors[i] is not None and G[i][i] == 0 for i in range(n))
    late = sum(not empties[g] and zero_after_live(covs[g], npm) for g in groups)
    return {"vectors": vectors, "norms": norms, "X": X, "G": G, "void": void, "restarts": restarts,
            "negative": negative, "own_zero": own_zero, "late": late}


# one simulation

def write_case(path, covs, exps, empties, commands):
    with open(path + ".cov", "w") as f:
        for g in range(model.GROUPS):
            for r in range(E):
                for c in range(E):
                    f.write("%08x\n" % word32(*covs[g][r][c]))
    empty_word = sum(1 << g for g in range(model.GROUPS) if empties[g])
    exp_word = sum(exps[g] << (5 * g) for g in range(model.GROUPS))
    with open(path + ".in", "w") as f:
        for mask, npm, half in commands:
            f.write("%08x %x %x %08x %040x\n" % (mask, npm, half, empty_word, exp_word))


def parse(path):
    results = []
    tail = None
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "command":
                current = {"cycles": int(fields[3]), "pm": int(fields[5]), "norm": {}, "word": {}, "gain": {}}
                results.append(current)
            elif fields[0] == "set":
                current["set"] = [int(x, 16) for x in fields[1:]]
            elif fields[0] == "norm":
                current["norm"][int(fields[1])] = int(fields[2], 16)
            elif fields[0] == "word":
                current["word"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif fields[0] == "gain":
                current["gain"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
            elif fields[0] == "steps":
                tail = {"steps": int(fields[1]), "max": int(fields[3]), "gap": int(fields[5]),
                        "errors": int(fields[7])}
    return results, tail


def compare(result, want, groups, half):
    faults = []
    n = len(groups)
    count, void, group_word, exp_max, void_groups = result["set"]
    if count != n:
        faults.append("set_count %d, expected %d" % (count, n))
    for i in range(n):
        if (group_word >> (5 * i)) & 31 != groups[i]:
            faults.append("set_groups position %d" % i)
    if exp_max != want["X"]:
        faults.append("set_exp_max %d, expected %d" % (exp_max, want["X"]))
    want_void = sum(1 << i for i in range(n) if want["void"][i])
    if void != want_void:
        faults.append("set_void %04x, expected %04x" % (void, want_void))
    want_groups = sum(1 << groups[i] for i in range(n) if want["void"][i])
    if void_groups != want_groups:
        faults.append("void_groups %08x, expected %08x" % (void_groups, want_groups))
    for i in range(n):
        if result["norm"].get(i) != want["norms"][i]:
            faults.append("norm %d: %s, expected %d" % (i, result["norm"].get(i), want["norms"][i]))
        v = want["vectors"][i] or model.zero_vector()
        for w in range(8):
            expected = word32(*v[2 * w]) | (word32(*v[2 * w + 1]) << 32)
            if result["word"].get((i, w)) != expected:
                faults.append("vector %d word %d: %s, expected %016x" % (i, w, result["word"].get((i, w)), expected))
        for j in range(n):
            if result["gain"].get((i, j)) != want["G"][i][j]:
                faults.append("gain %d %d: %s, expected %d" % (i, j, result["gain"].get((i, j)), want["G"][i][j]))
    return faults


def build(lanes, work, array):
    folder = os.path.join(work, "obj%d%s" % (lanes, "_array" if array else ""))
    files = [os.path.join(ROOT, "sim", "models", name) for name in MODELS]
    files += [os.path.join(HERE, "mac_model.v"), os.path.join(HERE, "tb_pm_seq.v")]

    # the sequencer has no top above it here, so the lane report is bound to it
    bind = os.path.join(work, "lanes_bind.sv")
    with open(bind, "w") as f:
        f.write("bind pm_seq lanes_report #(.LANES(LANES)) u_lanes_report ();\n")
    files += [os.path.join(ROOT, "sim", "config", "lanes_report.sv"), bind]
    rtl = os.path.abspath(os.environ.get("RTL_DIR", os.path.join(ROOT, "rtl")))
    command = shlex.split(os.environ.get("VERILATE", "verilator"))
    command += ["--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-assign", "unique", "--x-initial", "unique", "-y", rtl,
                "--top-module", "tb_pm_seq", "-GLANES=%d" % lanes, "-GARRAY=%d" % array,
                "-Mdir", folder, "-o", "sim"] + files
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode:
        print(done.stdout)
        raise SystemExit("simulator build failed")
    return os.path.join(folder, "sim")


def run_case(binary, path, stall, seed):
    # registers start from random values, so reset has to set every control bit
    done = subprocess.run([binary, "+cov=%s.cov" % path, "+in=%s.in" % path, "+out=%s.out" % path,
                           "+stall=%d" % stall, "+seed=%d" % seed, "+verilator+rand+reset+2",
                           "+verilator+seed+%d" % seed], stdout=subprocess.PIPE, text=True)
    with open(path + ".log", "w") as log:
        log.write(done.stdout)
    messages = [line for line in done.stdout.splitlines() if "ERROR" in line]
    results, tail = parse(path + ".out")
    if tail is not None:
        tail["errors"] += len(messages) + (done.returncode != 0)
    for line in messages[:5]:
        print("    " + line)
    return results, tail


def random_commands(rng, count):
    commands = []
    half = 0
    for _ in range(count):
        n = rng.choice([1, 2, 3, rng.randint(1, 16), 16])
        mask = sum(1 << g for g in rng.sample(range(model.GROUPS), n))
        commands.append((mask, rng.randint(1, 8), half))
        half ^= 1
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--config", default="plumbline")
    parser.add_argument("--lanes", type=int, nargs="+", help="lane counts in place of the configuration's")
    parser.add_argument("--sets", type=int, default=4, help="random case files per lane count")
    parser.add_argument("--work")
    parser.add_argument("--array", action="store_true", help="use rtl/mac_array.v instead of the stand-in")
    args = parser.parse_args()
    try:
        values = config.read(args.config)
    except config.ConfigError as error:
        print("FAIL: %s" % error)
        return 1
    args.lanes = args.lanes or [values["lanes"]]
    args.work = args.work or os.path.join(ROOT, "build", args.config, "pm_seq")
    os.makedirs(args.work, exist_ok=True)
    print("configuration %s, lanes %s" % (args.config, " ".join(str(lanes) for lanes in args.lanes)))

    passed = 0
    failed = 0
    late = 0
    for lanes in args.lanes:
        binary = build(lanes, args.work, int(args.array))
        logs = []
        rng = random.Random(args.seed * 100 + lanes)
        cases = []
        cases.append(("restart", build_groups(rng, "restart"), [(0xFFFF0000, 8, 0), (0x0000FFFF, 8, 1)], 0))
        groups = build_groups(rng, "crafted")
        cases.append(("crafted", groups, [(0x0000FFFF, 8, 0), (0x0000FFFF, 2, 1), (0xFFFF0000, 1, 0), (0x00003C00, 3, 1),
                                          (0x00000001, 8, 0)], 0))
        groups = build_groups(rng, "reported")
        cases.append(("full", groups, [(0x5555AAAA, 8, 1), (0x00000001, 1, 0), (0xFFFF, 8, 1)], 0))
        for index in range(0 if args.array else args.sets):
            groups = build_groups(rng, "mixed")
            stall = 30 if index % 2 else 0
            cases.append(("mixed%d" % index, groups, random_commands(rng, 6), stall))
        for name, (covs, exps, empties, kinds), commands, stall in cases:
            path = os.path.join(args.work, "l%d_%s%s" % (lanes, name, "_array" if args.array else ""))
            write_case(path, covs, exps, empties, commands)
            results, tail = run_case(binary, path, stall, rng.randint(1, 1 << 30))
            logs.append(path + ".log")
            if tail is None or tail["errors"] or len(results) != len(commands):
                print("FAIL lanes %d %s: simulation errors %s" % (lanes, name, tail))
                failed += 1
                continue
            for number, ((mask, npm, half), result) in enumerate(zip(commands, results)):
                groups = [g for g in range(model.GROUPS) if mask >> g & 1]
                want = expect(covs, exps, empties, groups, npm)
                faults = compare(result, want, groups, half)
                label = ("lanes %d %s command %d (n %d, npm %d, restarts %d, void %d, zero after live %d, zero own gain %d, "
                         "q < 0 %d)" % (lanes, name, number, len(groups), npm, want["restarts"], sum(want["void"]),
                                        want["late"], want["own_zero"], want["negative"]))
                if faults:
                    failed += 1
                    print("FAIL %s" % label)
                    for fault in faults[:10]:
                        print("    %s" % fault)
                else:
                    passed += 1
                    late += want["late"]
                    print("ok   %s: %d cycles, %d in the power method" % (label, result["cycles"], result["pm"]))
            if stall == 0:
                print("     lanes %d %s: longest power step %d cycles over %d steps, quadratic forms %d cycles apart"
                      % (lanes, name, tail["max"], tail["steps"], tail["gap"]))
            if lanes == 8 and stall == 0 and tail["max"] > 48:
                print("FAIL lanes 8 %s: power step of %d cycles exceeds 48" % (name, tail["max"]))
                failed += 1
        if lane_check.check_logs(lanes, logs, "this run"):
            print("FAIL lanes %d: the build does not have the lanes of this run" % lanes)
            failed += 1
    # the ports can no longer reach this rule, so this test must keep it
    if late == 0:
        print("FAIL no group was voided by a zero step after a live one")
        failed += 1
    print("%d passed, %d failed, %d groups voided by a zero step after a live one" % (passed, failed, late))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
