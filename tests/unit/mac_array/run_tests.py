#!/usr/bin/env python3
"""Unit tests of the MAC array: arithmetic blocks and full passes against the model."""
import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import plumbline as model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "mac_array")
RTL = os.path.join(ROOT, "rtl")
MODELS = os.path.join(ROOT, "sim", "models")
ARITHMETIC = ["booth", "csa", "row_acc", "cov_update"]


def build(top, name, parameters=()):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "-j", "4", "--Mdir", folder, "-I" + RTL, "-I" + MODELS,
               "--top-module", top, "-Wno-fatal", "-Wno-WIDTH", "-Wno-LATCH",
               os.path.join(HERE, top + ".v")] + ["-G" + p for p in parameters]
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(folder, "V" + top)


def run_arithmetic(name):
    binary = build("tb_" + name, name)
    result = subprocess.run([binary], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
    for line in lines:
        print("  " + line)
    return any(line.startswith("PASS") for line in lines)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word(element):
    return ((element[1] & 0xFFFF) << 16) | (element[0] & 0xFFFF)


def vector_hex(vector):
    value = 0
    for index, element in enumerate(vector):
        value |= word(element) << (32 * index)
    return "%0128x" % value


class Scenario:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.cov = {}
        self.exp = {}
        self.flags = {}
        self.empty = {g: True for g in range(model.GROUPS)}
        self.operand = None
        self.passes = []
        self.dumps = []
        self.follows = False

    def element(self, kind="full"):
        pick = self.random
        if kind == "full":
            return (pick.randint(-32768, 32767), pick.randint(-32768, 32767))
        if kind == "small":
            return (pick.randint(-300, 300), pick.randint(-300, 300))
        if kind == "edge":
            return (pick.choice([-32768, 32767, -1, 0, 1]), pick.choice([-32768, 32767, -1, 0, 1]))
        raise ValueError(kind)

    def random_vector(self, kind="full"):
        return [self.element(kind) for _ in range(model.ELEMENTS)]

    def preload(self, group, matrix, exp=0, flags=(False, False)):
        for row in range(16):
            for macro in range(8):
                data = (word(matrix[row][2 * macro + 1]) << 32) | word(matrix[row][2 * macro])
                address = group * 8 + (row >> 1)
                self.lines.append("M %d %d %d %016x" % (row & 1, macro, address, data))
        self.cov[group] = [list(r) for r in matrix]
        self.exp[group] = exp
        self.flags[group] = flags
        self.empty[group] = False

    def load(self, vector):
        self.lines.append("L " + vector_hex(vector))
        self.operand = vector
        self.follows = False

    def dot(self, group):
        self.lines.append("P 0 %d 0 0 0 0" % group)
        rows = model.matvec(self.cov[group], self.operand)
        diag = [self.cov[group][r][r] != (0, 0) for r in range(16)]
        self.passes.append(("dot", group, rows, diag, self.follows))
        self.follows = True

    def update(self, group, k, exp=None, flags=None):
        if exp is not None:
            self.exp[group] = exp
        if flags is not None:
            self.flags[group] = flags
        h = self.operand
        empty = self.empty[group]
        cov = self.cov.get(group, model.zero_covariance())
        exp_old = self.exp.get(group, 0)
        new_cov, new_exp, new_flags = model.update_covariance(cov, exp_old, self.flags.get(group, (False, False)), empty, h, k)
        shift = 16 if empty else k + new_exp
        self.lines.append("P 1 %d %d %d %d %d" % (group, int(empty), k, exp_old, shift))
        step = 0 if empty else new_exp - exp_old
        self.passes.append(("update", group, new_flags, (k, step, empty), False))
        self.follows = True
        self.cov[group] = new_cov
        self.exp[group] = new_exp
        self.flags[group] = new_flags
        self.empty[group] = False

    def wait(self, cycles=0):
        self.lines.append("W %d" % cycles)
        self.follows = False

    def dump(self, group):
        self.lines.append("D %d" % group)
        self.dumps.append((group, [list(r) for r in self.cov[group]]))


def build_scenario(seed):
    s = Scenario(seed)
    pick = s.random

    # covariances with extreme and structured contents
    s.preload(0, [s.random_vector("full") for _ in range(16)])
    s.preload(1, [[(-32768, -32768)] * 16 for _ in range(16)])
    s.preload(2, [[(32767, 32767) if r != c else (0, 0) for c in range(16)] for r in range(16)])
    s.preload(3, [[(0, 5) if (r == c == 9) else (0, 0) for c in range(16)] for r in range(16)])
    s.preload(4, model.zero_covariance())
    s.preload(5, [s.random_vector("edge") for _ in range(16)])

    # single and back-to-back dot passes
    s.load(s.random_vector("full"))
    s.dot(0)
    s.wait(3)
    for group in (1, 2, 3, 4, 5, 0):
        s.dot(group)
    s.wait(2)
    s.load([(-32768, -32768)] * 16)
    for group in (1, 0, 1):
        s.dot(group)
    s.wait(1)
    s.load(s.random_vector("edge"))
    s.dot(5)
    s.dot(2)
    s.wait(0)

    # ingest from empty and repeated reports on one group
    for index in range(6):
        s.load(s.random_vector("full" if index % 2 == 0 else "small"))
        s.update(10, pick.randint(0, 15))
        s.wait(0)
        s.dump(10)

    # every forgetting factor with every exponent step, on a matrix that is not Hermitian
    s.preload(11, [s.random_vector("full") for _ in range(16)], exp=8)
    for k in range(16):
        for step in (-1, 0, 1):
            exp = pick.choice([e for e in range(17) if 0 <= e + step <= 16 and not (step == 0 and e in (0, 16) and False)])
            if step == 1:
                flags = (True, False)
            elif step == -1:
                flags = (False, True)
            else:
                flags = (False, False)
            if step == 1 and exp == 16:
                exp = 15
            if step == -1 and exp == 0:
                exp = 1
            kind = pick.choice(["full", "small", "edge"])
            s.load(s.random_vector(kind))
            s.update(11, k, exp=exp, flags=flags)
            s.wait(0)
            s.dump(11)
            if k % 5 == 0 and step == 0:
                s.dot(11)
                s.wait(0)

    # an update straight after a dot pass, then a dot pass straight after the update
    s.load(s.random_vector("full"))
    s.dot(0)
    s.wait(0)
    s.update(12, 3)
    s.dot(12)
    s.dot(11)
    s.wait(0)
    s.dump(12)
    return s


def check(scenario, log_path, lanes):
    per_row = 16 // lanes
    lines = open(log_path).read().split("\n")
    accepts = []
    rows = []
    updates = []
    chunks = {}
    problems = []
    final = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "A":
            accepts.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "R":
            rows.append((int(fields[1]), int(fields[2]), signed(int(fields[3], 16), 40),
                         signed(int(fields[4], 16), 40), int(fields[5])))
        elif fields[0] == "U":
            updates.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
        elif fields[0] == "C":
            group, row = int(fields[1]), int(fields[2])
            chunks.setdefault(group, []).append((row, [int(x, 16) for x in fields[3:]]))
        elif fields[0] in ("X", "E"):
            problems.append(line)
        elif fields[0] == "F":
            final = (int(fields[1]), int(fields[2]))

    if final is None:
        problems.append("simulation did not finish")
    elif final[1]:
        problems.append("testbench reported %d errors" % final[1])

    if len(accepts) != len(scenario.passes):
        problems.append("%d passes accepted, %d requested" % (len(accepts), len(scenario.passes)))

    # dot passes: values, order, diagonal flags and timing
    latencies = []
    row_cursor = 0
    update_cursor = 0
    dots = 0
    updated = 0
    for (cycle, is_update, group), expected in zip(accepts, scenario.passes):
        if expected[0] == "dot":
            dots += 1
            got = rows[row_cursor:row_cursor + 16]
            row_cursor += 16
            if len(got) != 16:
                problems.append("dot pass on group %d returned %d rows" % (group, len(got)))
                continue
            for r, (when, index, value_i, value_q, diag) in enumerate(got):
                want = expected[2][r]
                if index != r or (value_i, value_q) != want or bool(diag) != expected[3][r]:
                    problems.append("group %d row %d: got %d (%d, %d) diag %d, expected (%d, %d) diag %d"
                                    % (group, r, index, value_i, value_q, diag, want[0], want[1], expected[3][r]))
                if r and when - got[r - 1][0] != per_row:
                    problems.append("group %d row %d arrives %d cycles after the previous row" % (group, r, when - got[r - 1][0]))
            latencies.append(got[15][0] - cycle)
        else:
            updated += 1
            if update_cursor >= len(updates):
                problems.append("update pass on group %d gave no upd_done" % group)
                continue
            when, big, small, busy = updates[update_cursor]
            update_cursor += 1
            if (bool(big), bool(small)) != expected[2]:
                problems.append("update of group %d (k, step, empty = %s): flags %d %d, expected %s"
                                % (group, expected[3], big, small, expected[2]))
            if busy:
                problems.append("busy high with upd_done")
            latencies.append(None)
    if row_cursor != len(rows):
        problems.append("%d rows more than requested" % (len(rows) - row_cursor))

    # a dot pass requested right behind another dot pass starts its reads without a gap
    streamed = 0
    for index in range(1, min(len(accepts), len(scenario.passes))):
        previous, current = scenario.passes[index - 1], scenario.passes[index]
        if current[0] == "dot" and previous[0] == "dot" and current[4]:
            streamed += 1
            gap = accepts[index][0] - accepts[index - 1][0]
            if gap != 16 * per_row:
                problems.append("back-to-back pass %d accepted %d cycles after the previous one" % (index, gap))

    # memory after updates
    dump_index = {}
    for group, matrix in scenario.dumps:
        dump_index.setdefault(group, 0)
        start = dump_index[group] * 16
        dump_index[group] += 1
        got = chunks.get(group, [])[start:start + 16]
        if len(got) != 16:
            problems.append("dump of group %d has %d rows" % (group, len(got)))
        for row, words in got:
            for column in range(16):
                data = words[column >> 1] >> (32 * (column & 1))
                value = (signed(data & 0xFFFF, 16), signed((data >> 16) & 0xFFFF, 16))
                if value != tuple(matrix[row][column]):
                    problems.append("group %d entry %d,%d: got %s expected %s" % (group, row, column, value, matrix[row][column]))

    dot_latency = [x for x in latencies if x is not None]
    summary = "%d dot passes (%d back to back), %d update passes, %d dumps checked" % (dots, streamed, updated, len(scenario.dumps))
    return problems, summary, (min(dot_latency), max(dot_latency)) if dot_latency else None


def run_array(lanes, seed):
    binary = build("tb_mac_array", "array%d" % lanes, ["LANES=%d" % lanes])
    scenario = build_scenario(seed)
    folder = os.path.join(BUILD, "array%d" % lanes)
    stimulus = os.path.join(folder, "stimulus.txt")
    observed = os.path.join(folder, "observed.txt")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(scenario.lines) + "\n")
    subprocess.run([binary, "+stimulus=" + stimulus, "+log=" + observed], check=True, capture_output=True)
    problems, summary, latency = check(scenario, observed, lanes)
    for problem in problems[:20]:
        print("  " + problem)
    print("  LANES=%d: %s" % (lanes, summary))
    print("  last row seen %s edges after the accepting edge" % (latency,))
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=ARITHMETIC + ["array"])
    args = parser.parse_args()
    results = {}
    for name in ARITHMETIC:
        if args.only in (None, name):
            print(name)
            results[name] = run_arithmetic(name)
    if args.only in (None, "array"):
        for lanes in (8, 4):
            print("array, LANES=%d" % lanes)
            results["array%d" % lanes] = run_array(lanes, args.seed)
    for name, passed in results.items():
        print("%-12s %s" % (name, "PASS" if passed else "FAIL"))
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
