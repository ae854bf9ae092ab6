#!/usr/bin/env python3
import argparse
import copy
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

E = model.ELEMENTS
STEP_LIMIT = 48
SET_LIMIT = {4: 36000, 8: 20000}

# element pairs on which the start vector has equal words
PAIRS = [(a, b) for a in range(E) for b in range(a + 1, E) if model.START_VECTOR[a] == model.START_VECTOR[b]]


def word32(element):
    return (element[0] & 0xFFFF) | ((element[1] & 0xFFFF) << 16)


def pack_vector(v):
    return sum(word32(element) << (32 * n) for n, element in enumerate(v))


def restarting_report(rng, pairs, scale):
    """h = a (e_p - e_q) + b (e_r - e_s) is orthogonal to the start vector, and so is every column of R."""
    h = [(0, 0)] * E
    for p, q in pairs:
        value = (rng.randint(-scale, scale), rng.randint(-scale, scale))
        h[p] = value
        h[q] = (-value[0], -value[1])
    return h


def operand_loads(cov, npm):
    """The operand loads of one group's power method, as (kind, vector)."""
    loads = [("start", model.START_VECTOR)]
    v = model.rescale(model.matvec(cov, model.START_VECTOR))
    if v is None:
        live = [r for r in range(E) if cov[r][r] != (0, 0)]
        if not live:
            return loads
        unit = model.unit_vector(live[0])
        loads.append(("unit", unit))
        v = model.rescale(model.matvec(cov, unit))
    for _ in range(npm - 1):
        if v is None:
            break
        loads.append(("vector", v))
        v = model.rescale(model.matvec(cov, v))
    return loads


def make_case(seed):
    rng = random.Random(seed)
    block = model.Plumbline()
    lines = []
    commands = []

    def report(group, h):
        for tdata, tdest, tlast in model.pack_report(group, h):
            lines.append("R %032x %02x %d" % (tdata, tdest, int(tlast)))
        block.report(group, h)

    def config(npm, ns):
        value = 4 | (npm << 8) | (ns << 16)
        lines.append("A %03x %08x" % (model.REG_CONFIG, value))
        block.apb_write(model.REG_CONFIG, value)

    def command(name, mask, power, noise):
        word = model.command_word(mask, power, noise)
        covs = copy.deepcopy(block.cov)
        npm = block.npm
        result = block.command(word)
        groups = [g for g in range(model.GROUPS) if mask >> g & 1]
        loads = []
        for g in groups:
            loads.append(operand_loads(covs[g], npm) if not block.empty[g] else [])
        lines.append("C %016x" % word)
        commands.append({"name": name, "groups": groups, "npm": npm, "set": block.last_set,
                         "beats": model.pack_set(result), "loads": loads})

    for group in range(model.GROUPS):
        first, second = rng.sample(PAIRS, 2)
        while set(first) & set(second):
            first, second = rng.sample(PAIRS, 2)
        scale = rng.choice([400, 3000, 12000, 23000])
        for _ in range(rng.randint(1, 3)):
            report(group, restarting_report(rng, (first, second), scale))

    command("16 groups, N_pm 8", 0x0000FFFF, 60000, 50)
    config(3, 5)
    command("8 groups, N_pm 3", 0x00FF0000, 40000, 20)
    config(8, 8)
    command("16 groups, N_pm 8, second", 0xFFFF0000, 65535, 7)

    for c in commands:
        restarts = sum(c["set"]["restarts"])
        if restarts != len(c["groups"]) or any(v is None for v in c["set"]["vectors"]):
            raise SystemExit("case error: %s has %d restarts over %d groups" % (c["name"], restarts, len(c["groups"])))
    return lines, commands


def build(lanes, work, define_flags):
    folder = os.path.join(work, "obj%d" % lanes)
    rtl = os.path.abspath(os.environ.get("RTL_DIR", os.path.join(ROOT, "rtl")))
    files = [os.path.join(HERE, "tb_pm_step.sv")]
    files += sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    files += sorted(os.path.join(ROOT, "sim", "models", name) for name in os.listdir(os.path.join(ROOT, "sim", "models")))
    files.append(os.path.join(ROOT, "sim", "config", "lanes_report.sv"))
    command = shlex.split(os.environ.get("VERILATE", "verilator"))
    command += ["--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                "--x-assign", "unique", "--x-initial", "unique", "--top-module", "tb_pm_step", "-GLANES=%d" % lanes,
                "-Mdir", folder, "-o", "sim"] + define_flags + files
    with open(os.path.join(work, "build%d.log" % lanes), "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        raise SystemExit("FAIL: the simulator build at %d lanes failed, see %s/build%d.log" % (lanes, work, lanes))
    return os.path.join(folder, "sim")


def parse(path):
    events = []
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields:
                events.append(fields)
    return events


def split_sets(events):
    """Events of each command, from its handshake to the next handshake."""
    sets = []
    beats = []
    last_beats = []
    for fields in events:
        if fields[0] == "handshake":
            sets.append({"handshake": int(fields[1]), "loads": [], "vectors": [], "gains": [], "gain_phase": None,
                         "pm_done": None})
        elif fields[0] == "beat":
            beats.append((int(fields[1], 16), int(fields[2], 16), int(fields[3]) == 1))
            if int(fields[3]) == 1:
                last_beats.append(int(fields[4]))
        elif not sets:
            continue
        elif fields[0] == "load":
            sets[-1]["loads"].append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == "vector":
            sets[-1]["vectors"].append((int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "gain":
            sets[-1]["gains"].append((int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "gain_phase" and sets[-1]["gain_phase"] is None:
            sets[-1]["gain_phase"] = int(fields[1])
        elif fields[0] == "pm_done" and sets[-1]["pm_done"] is None:
            sets[-1]["pm_done"] = int(fields[1])
    for seen, last in zip(sets, last_beats):
        seen["last_beat"] = last
    return sets, beats


def check_set(number, want, seen, faults, steps):
    name = "set %d (%s)" % (number, want["name"])
    result = want["set"]
    n = len(want["groups"])

    # operand loads of the power method, each step timed from its first covariance read
    expected = [load for group in want["loads"] for load in group]
    loads = [load for load in seen["loads"] if not load[2]]
    if len(loads) != len(expected):
        faults.append("%s: %d operand loads in the power method, expected %d" % (name, len(loads), len(expected)))
    for index, ((kind, vector), (read, load, _, operand)) in enumerate(zip(expected, loads)):
        if operand != pack_vector(vector):
            faults.append("%s: operand load %d (%s) holds %0128x, expected %0128x"
                          % (name, index, kind, operand, pack_vector(vector)))
        if kind != "start":
            steps.setdefault(kind, []).append(load - read)

    # eigenvectors into the output buffer and gains into the coupling memory
    half = (number - 1) % 2
    words = {}
    for addr, data in seen["vectors"]:
        words.setdefault(addr, []).append(data)
    for i, v in enumerate(result["vectors"]):
        for w in range(8):
            addr = (half << 7) | (i << 3) | w
            value = word32(v[2 * w]) | (word32(v[2 * w + 1]) << 32)
            if words.get(addr) != [value]:
                faults.append("%s: eigenvector %d word %d written %s, expected [%016x]" % (name, i, w, words.get(addr), value))
    gains = {}
    for addr, data in seen["gains"]:
        gains.setdefault(addr, []).append(data)
    for i in range(n):
        for j in range(n):
            if gains.get(16 * i + j) != [result["G"][i][j]]:
                faults.append("%s: gain %d %d written %s, expected [%d]" % (name, i, j, gains.get(16 * i + j), result["G"][i][j]))
    extra = [addr for addr in gains if addr >> 4 >= n or addr & 15 >= n]
    if extra:
        faults.append("%s: gains outside the set written at %s" % (name, extra))
    if seen["gain_phase"] is None or seen["pm_done"] is None:
        faults.append("%s: no gain phase or no pm_done seen" % name)
        return None
    return seen["gain_phase"] - seen["handshake"], seen["pm_done"] - seen["handshake"]


def run(lanes, work, lines, commands, step_limit, set_limit, define_flags):
    binary = build(lanes, work, define_flags)
    case = os.path.join(work, "case.in")
    with open(case, "w") as f:
        f.write("\n".join(lines) + "\n")
    out = os.path.join(work, "lanes%d.out" % lanes)
    command = [binary, "+in=%s" % case, "+out=%s" % out, "+sets=%d" % len(commands), "+verilator+rand+reset+2",
               "+verilator+seed+%d" % lanes]
    log_name = os.path.join(work, "lanes%d.log" % lanes)
    with open(log_name, "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    faults = []
    if lane_check.check_logs(lanes, [log_name], "this run"):
        faults.append("the build does not have the %d lanes of this run" % lanes)
    if done.returncode:
        faults.append("simulation exit %d" % done.returncode)
    events = parse(out) if os.path.exists(out) else []
    if not events or events[-1][:1] != ["end"] or events[-1][1] != "0":
        faults.append("simulation did not end cleanly: %s, see %s/lanes%d.log" % (events[-1:] or "no output", work, lanes))
    sets, beats = split_sets(events)
    if len(sets) != len(commands):
        faults.append("%d command handshakes, expected %d" % (len(sets), len(commands)))
    steps = {}
    phases = []
    for number, (want, seen) in enumerate(zip(commands, sets), 1):
        phases.append(check_set(number, want, seen, faults, steps))

    # weights at the port
    expected = [beat for want in commands for beat in want["beats"]]
    if len(beats) != len(expected):
        faults.append("%d weight beats, expected %d" % (len(beats), len(expected)))
    wrong = [index for index, (a, b) in enumerate(zip(beats, expected)) if a != b]
    if wrong:
        faults.append("%d weight beats differ from the model, the first is beat %d" % (len(wrong), wrong[0]))

    for kind in ("unit", "vector"):
        values = steps.get(kind, [])
        if values:
            print("lanes %d: %d power steps ending in a %s load, %d to %d cycles from the first covariance read"
                  % (lanes, len(values), "restart (unit vector)" if kind == "unit" else "rescaled vector",
                     min(values), max(values)))
    if not steps.get("unit") or not steps.get("vector"):
        faults.append("no restart step or no rescaled step was timed")
    longest = max(steps.get("unit", []) + steps.get("vector", []) or [0])
    if step_limit is not None and longest > step_limit:
        faults.append("power step of %d cycles at %d lanes, above the limit of %d" % (longest, lanes, step_limit))
    for want, seen, phase in zip(commands, sets, phases):
        if phase is not None and want["name"].startswith("16 groups, N_pm 8"):
            print("lanes %d: %s: power method %d cycles, phase 1 %d cycles from the handshake"
                  % (lanes, want["name"], phase[0], phase[1]))
        if "last_beat" in seen:
            cycles = seen["last_beat"] - seen["handshake"]
            print("lanes %d: %s: weight set %d cycles" % (lanes, want["name"], cycles))
            if cycles > set_limit:
                faults.append("%s: weight set of %d cycles at %d lanes, above the limit of %d"
                              % (want["name"], cycles, lanes, set_limit))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--config", default="plumbline")
    parser.add_argument("--lanes", type=int, nargs="+", help="lane counts in place of the configuration's")
    parser.add_argument("--step-limit", type=int, default=STEP_LIMIT, help="power step limit at 8 lanes")
    parser.add_argument("--set-limit", type=int, help="weight set limit, in place of the specification's")
    parser.add_argument("--work")
    args = parser.parse_args()
    try:
        values = config.read(args.config)
    except config.ConfigError as error:
        print("FAIL: %s" % error)
        return 1
    args.lanes = args.lanes or [values["lanes"]]
    args.work = args.work or os.path.join(ROOT, "build", args.config, "pm_step")
    print("configuration %s, lanes %s" % (args.config, " ".join(str(lanes) for lanes in args.lanes)))

    lines, commands = make_case(args.seed)
    failed = 0
    for lanes in args.lanes:
        work = os.path.join(args.work, "lanes%d" % lanes)
        os.makedirs(work, exist_ok=True)
        faults = run(lanes, work, lines, commands, args.step_limit if lanes == 8 else None,
                     args.set_limit or SET_LIMIT[lanes], values["define_flags"].split())
        for fault in faults[:12]:
            print("FAIL lanes %d: %s" % (lanes, fault))
        failed += bool(faults)
        print("lanes %d: %s" % (lanes, "PASS" if not faults else "FAIL, %d faults" % len(faults)))
    print("%d passed, %d failed" % (len(args.lanes) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
