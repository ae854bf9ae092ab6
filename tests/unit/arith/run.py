#!/usr/bin/env python3
import argparse
import os
import random
import re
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


def phase_cycles(phase, groups, npm, ns, lanes):
    """A rough length of each phase, for a reset well inside it."""
    # a power step and a quadratic form read 16 rows of 16 / lanes cycles each
    if phase == "power":
        return groups * npm * (11 + 256 // lanes)
    if phase == "gains":
        return groups * groups * (2 + 256 // lanes)
    if phase == "balance":
        return ns * (groups * groups + 30)
    return 16 * (groups + 1)


def make_case(seed, lanes):
    rng = random.Random(seed)
    block = model.Plumbline()
    lines = []

    def report(group):
        scale = rng.choice([2000, 9000, 20000, 32767])
        h = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(model.ELEMENTS)]
        for tdata, tdest, tlast in model.pack_report(group, h):
            lines.append("R %032x %02x %d" % (tdata, tdest, int(tlast)))
        block.report(group, h)

    def config(k, npm, ns):
        value = k | (npm << 8) | (ns << 16)
        lines.append("A %03x %08x" % (model.REG_CONFIG, value))
        block.apb_write(model.REG_CONFIG, value)

    def command(groups, completes=True, late=False):
        word = model.command_word(sum(1 << g for g in groups), rng.randint(20000, 65535), rng.randint(1, 400))
        result = block.command(word)
        lines.append("%s %016x" % ("L" if late else "C", word))
        if completes:
            for tdata, tdest, tlast in model.pack_set(result):
                lines.append("W %032x %02x %d" % (tdata, tdest, int(tlast)))

    def reset(phase, delay):
        lines.append("X %s %d" % (phase, delay))
        block.reset_core()

    # sets back to back, one with a group never reported, and one waiting through the end of scaling
    config(3, 8, 8)
    first = [1, 4, 9, 13, 22, 30]
    for group in first:
        report(group)
        report(group)
    command(first + [17])
    for group in range(16):
        if group not in first:
            report(group)
    command(list(range(16)))
    command([4], late=True)
    lines.append("D")

    # a reset in each phase, early and later in it, then a set that must complete
    groups = sorted(rng.sample(range(32), 5))
    for group in groups:
        report(group)
    for phase in ("power", "gains", "balance", "scale"):
        for early in (True, False):
            # the length of the command about to run, after the last CONFIG write
            length = phase_cycles(phase, len(groups), block.npm, block.ns, lanes)
            delay = 0 if early else rng.randint(length // 4, length // 2)
            command(groups, completes=False)
            reset(phase, delay)
            config(rng.randint(0, 6), rng.randint(2, 8), rng.randint(2, 8))
            groups = sorted(rng.sample(range(32), 5))
            for group in groups:
                for _ in range(rng.randint(1, 2)):
                    report(group)
            command(groups)
            lines.append("D")

    # a last set accepted as the previous one ends scaling
    command(groups)
    command(groups[:3], late=True)
    return lines


VALIDS = ["%s_%s_valid" % (client, kind) for client in ("seq", "scalar", "out") for kind in ("product", "newton")]


def client_valids(rtl):
    """Whether arith_unit has a product and a Newton valid output for each client."""
    for name in os.listdir(rtl):
        if name.endswith(".v"):
            text = open(os.path.join(rtl, name)).read()
            module = re.search(r"^module arith_unit\b(.*?)\);", text, re.M | re.S)
            if module:
                return all(re.search(r"\boutput\b[^,;]*\b%s\b" % port, module.group(1)) for port in VALIDS)
    return False


def has_arith_unit(rtl):
    top = open(os.path.join(rtl, "plumbline.v")).read()
    modules = any(re.search(r"^module arith_unit\b", open(os.path.join(rtl, name)).read(), re.M)
                  for name in os.listdir(rtl) if name.endswith(".v"))
    return modules and re.search(r"\barith_unit\b[^;]*\bu_arith_unit\b", top, re.S) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--config", default="plumbline")
    parser.add_argument("--work")
    args = parser.parse_args()
    try:
        values = config.read(args.config)
    except config.ConfigError as error:
        print("FAIL: %s" % error)
        return 1
    args.work = args.work or os.path.join(ROOT, "build", args.config, "arith")
    os.makedirs(args.work, exist_ok=True)

    rtl = os.path.abspath(os.environ.get("RTL_DIR", os.path.join(ROOT, "rtl")))
    client = has_arith_unit(rtl)
    case = os.path.join(args.work, "case.in")
    with open(case, "w") as f:
        f.write("\n".join(make_case(args.seed, values["lanes"])) + "\n")

    folder = os.path.join(args.work, "obj")
    files = [os.path.join(HERE, "tb_arith.sv")]
    files += sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    files += sorted(os.path.join(ROOT, "sim", "models", name) for name in os.listdir(os.path.join(ROOT, "sim", "models")))
    files.append(os.path.join(ROOT, "sim", "config", "lanes_report.sv"))
    command = shlex.split(os.environ.get("VERILATE", "verilator"))
    command += ["--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                "--x-assign", "unique", "--x-initial", "unique", "--top-module", "tb_arith", "-Mdir", folder, "-o", "sim"]
    command += values["define_flags"].split()
    if client:
        command.append("-DARITH_CLIENT")
        if client_valids(rtl):
            command.append("-DARITH_VALIDS")
    with open(os.path.join(args.work, "build.log"), "w") as log:
        done = subprocess.run(command + files, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        print("FAIL: the simulator build failed, see %s/build.log" % args.work)
        return 1

    log_name = os.path.join(args.work, "run.log")
    with open(log_name, "w") as log:
        done = subprocess.run([os.path.join(folder, "sim"), "+in=%s" % case, "+verilator+rand+reset+2",
                               "+verilator+seed+%d" % args.seed], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    text = open(log_name).read().splitlines()
    for line in text:
        if line.startswith(("ERROR", "core reset", "command presented", "client", "clock gate", "results", "FAIL", "PASS")) or "weight beats" in line:
            print(line)
    passed = done.returncode == 0 and "PASS tb_arith" in text
    if lane_check.check_logs(values["lanes"], [log_name], "configuration %s" % args.config):
        passed = False
    if not client:
        print("FAIL: %s has no arith_unit instance u_arith_unit, so the client select was not checked" % rtl)
        passed = False
    print("%d passed, %d failed" % (int(passed), int(not passed)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
