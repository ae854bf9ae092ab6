#!/usr/bin/env python3
import math
import sys

ELEMENTS = 16
GROUPS = 32
MAX_SCHEDULED = 16
NPM_MAX = 8
NS_MAX = 8

ID_VALUE = 0x504C4D42
ACC_MIN = -(1 << 39)
ACC_MAX = (1 << 39) - 1


# number formats

def rne(x, s):
    if s <= 0:
        return x << -s
    q = x >> s
    rest = x - (q << s)
    half = 1 << (s - 1)
    if rest > half or (rest == half and q & 1):
        q += 1
    return q


def sat16(x):
    return min(max(x, -32768), 32767)


def sym16(x):
    return min(max(x, -32767), 32767)


def satu(x, n):
    return min(max(x, 0), (1 << n) - 1)


def lead(x):
    if x <= 0:
        raise ValueError("lead needs x > 0")
    return x.bit_length() - 1


def to_signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


# tables

def _build_rt():
    table = []
    for t in range(128):
        d = 32768 + 256 * t + 128
        r = math.floor(2 ** 31 / d + 0.5)
        # round to nearest checked in integers, ties cannot occur
        assert (2 * r - 1) * d <= 1 << 32 < (2 * r + 1) * d
        table.append(r)
    return table


def _build_st():
    table = []
    for t in range(96):
        d = (t + 32) * 512 + 256
        y = math.floor(2 ** 16 * math.sqrt(16384 / d) + 0.5)
        assert (2 * y - 1) ** 2 * d <= 1 << 48 < (2 * y + 1) ** 2 * d
        table.append(y)
    return table


RT = _build_rt()
ST = _build_st()

START_VECTOR = [
    (16384, 0), (16069, -3196), (11585, -11585), (-3196, -16069),
    (-16384, 0), (3196, 16069), (11585, -11585), (-16069, 3196),
    (16384, 0), (-16069, 3196), (11585, -11585), (3196, 16069),
    (-16384, 0), (-3196, -16069), (11585, -11585), (16069, -3196),
]


# reciprocal and reciprocal square root

def recip(x):
    """1/x close to r * 2^-(L + 16), r in [2^15, 2^16]."""
    if x == 0:
        return 65536, 0
    L = lead(x)
    m = (x << 15) >> L
    r0 = RT[(m >> 8) - 128]
    e = (1 << 31) - m * r0
    r = r0 + ((r0 * e) >> 31)
    return min(max(r, 32768), 65536), L


def rsqrt(x):
    """1/sqrt(x) close to y * 2^-(u + 16), y in [2^15, 2^16]."""
    if x == 0:
        return 65536, 0
    u = lead(x) // 2
    m = (x << 14) >> (2 * u)
    y0 = ST[(m >> 9) - 32]
    s = (y0 * y0) >> 16
    z = (m * s) >> 14
    y = (y0 * (196608 - z)) >> 17
    return min(max(y, 32768), 65536), u


# complex arithmetic

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj_product(hr, hc):
    return (hr[0] * hc[0] + hr[1] * hc[1], hr[1] * hc[0] - hr[0] * hc[1])


def zero_vector():
    return [(0, 0)] * ELEMENTS


def zero_covariance():
    return [[(0, 0)] * ELEMENTS for _ in range(ELEMENTS)]


# rank-1 update

def exponent_step(exp_old, big, small):
    if big and exp_old < 16:
        return 1
    if small and not big and exp_old > 0:
        return -1
    return 0


def rank1_entry(M, p, k, exp_old, shift, empty):
    """One mantissa of R - R/2^k + hh^H/2^k; shift is k plus the new exponent (16 when empty)."""
    base = 0 if empty else (M * ((1 << k) - 1)) << exp_old
    return sym16(rne(base + p, shift))


def update_covariance(cov, exp, flags, empty, h, k):
    """One ingest pass. flags is (big, small) left by the previous pass."""
    if empty:
        exp_new = 16 - k
    else:
        exp_new = exp + exponent_step(exp, flags[0], flags[1])
    shift = k + exp_new
    big = False
    small = True
    result = []
    for r in range(ELEMENTS):
        row = []
        for c in range(ELEMENTS):
            p = conj_product(h[r], h[c])
            m = cov[r][c]
            mi = rank1_entry(m[0], p[0], k, exp, shift, empty)
            mq = rank1_entry(m[1], p[1], k, exp, shift, empty)
            for word in (mi, mq):
                if word >= 16384 or word <= -16384:
                    big = True
                if word >= 8192 or word <= -8192:
                    small = False
            row.append((mi, mq))
        result.append(row)
    return result, exp_new, (big, small)


# power method

def matvec(cov, v):
    y = []
    for row in cov:
        acc_i = 0
        acc_q = 0
        for (a, b), (c, d) in zip(row, v):
            acc_i += a * c - b * d
            acc_q += a * d + b * c
        # the bound is never reached by 16 products, so clamping once equals per-add saturation
        y.append((min(max(acc_i, ACC_MIN), ACC_MAX), min(max(acc_q, ACC_MIN), ACC_MAX)))
    return y


def rescale(y):
    word = 0
    for yi, yq in y:
        word |= yi ^ (yi >> 39)
        word |= yq ^ (yq >> 39)
    if word == 0:
        return None
    s = lead(word) - 14
    if s >= 0:
        return [(yi >> s, yq >> s) for yi, yq in y]
    return [(yi << -s, yq << -s) for yi, yq in y]


def unit_vector(i):
    v = zero_vector()
    v[i] = (16384, 0)
    return v


def power_method(cov, npm):
    v = rescale(matvec(cov, START_VECTOR))
    restarted = False
    if v is None:
        live = [r for r in range(ELEMENTS) if cov[r][r] != (0, 0)]
        if not live:
            return None, False
        restarted = True
        v = rescale(matvec(cov, unit_vector(live[0])))
        if v is None:
            return None, True
    for _ in range(npm - 1):
        v = rescale(matvec(cov, v))
        if v is None:
            return None, restarted
    return v, restarted


def norm(v):
    return sum(i * i + q * q for i, q in v)


# coupling gains

def quadratic_form(cov, v):
    y = matvec(cov, v)
    return sum(vi * yi + vq * yq for (vi, vq), (yi, yq) in zip(v, y))


def quad_gain(cov_i, exp_i, v_j, norm_j, X):
    q = quadratic_form(cov_i, v_j)
    r, L = recip(norm_j)
    return satu((max(q, 0) * r) >> (L + 4 + X - exp_i), 32)


# power balancing

def start_power(P, active_count):
    inverse = 65536 if active_count == 1 else 65536 // active_count
    return (P * inverse) >> 16


def balance(G, void, P, N, X, ns):
    n = len(G)
    active = [not void[i] and G[i][i] > 0 for i in range(n)]
    p = [0] * n
    count = sum(active)
    if count == 0:
        return p
    noise = satu(N << (42 - X), 54)
    first = start_power(P, count)
    own = {}
    for i in range(n):
        if active[i]:
            p[i] = first
            own[i] = recip(G[i][i])

    for _ in range(ns):
        T = {}
        for i in own:
            a = noise
            for j in own:
                if j != i:
                    a += G[i][j] * p[j]
            r, L = own[i]
            T[i] = satu((a * r) >> L, 48)
        r_sum, L_sum = recip(sum(T.values()))
        for i in own:
            f = min((T[i] * r_sum) >> L_sum, 65536)
            c = (f * P) >> 16
            p[i] = (p[i] + c) >> 1
    return p


# output scaling

def scale_vector(v, p, n):
    if v is None or p == 0:
        return zero_vector()
    y, u = rsqrt(p * n)
    c = p * y
    return [(sat16(rne(vi * c, u + 9)), sat16(rne(vq * c, u + 9))) for vi, vq in v]


# stream framing

def pack_elements(elements):
    word = 0
    for e, (i, q) in enumerate(elements):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * e)
    return word


def unpack_beat(tdata):
    return [(to_signed(tdata >> (32 * e), 16), to_signed(tdata >> (32 * e + 16), 16)) for e in range(4)]


def pack_report(group, h):
    return [(pack_elements(h[4 * b:4 * b + 4]), group, b == 3) for b in range(4)]


def pack_set(vectors):
    """Weight beats of a set, given as (group, vector) pairs in group order."""
    beats = []
    for index, (group, w) in enumerate(vectors):
        final = index == len(vectors) - 1
        for b in range(4):
            beats.append((pack_elements(w[4 * b:4 * b + 4]), group, final and b == 3))
    return beats


def command_word(mask, power, noise):
    return (mask & 0xFFFFFFFF) | ((power & 0xFFFF) << 32) | ((noise & 0xFFFF) << 48)


# weight set

def weight_set(covs, exps, empties, groups, P, N, npm, ns):
    """Everything a valid command computes, by position in the set."""
    n = len(groups)
    vectors = []
    norms = []
    restarts = []
    for g in groups:
        if empties[g]:
            vectors.append(None)
            restarts.append(False)
        else:
            v, restarted = power_method(covs[g], npm)
            vectors.append(v)
            restarts.append(restarted)
        norms.append(0 if vectors[-1] is None else norm(vectors[-1]))

    live = [exps[g] for g in groups if not empties[g]]
    X = max(live) if live else 0

    G = [[0] * n for _ in range(n)]
    for i, gi in enumerate(groups):
        if vectors[i] is None:
            continue
        for j in range(n):
            if vectors[j] is not None:
                G[i][j] = quad_gain(covs[gi], exps[gi], vectors[j], norms[j], X)

    void = [vectors[i] is None or G[i][i] == 0 for i in range(n)]
    p = balance(G, void, P, N, X, ns)
    weights = []
    for i in range(n):
        w = zero_vector() if void[i] else scale_vector(vectors[i], p[i], norms[i])
        weights.append(w)
    return {
        "groups": list(groups),
        "vectors": vectors,
        "norms": norms,
        "restarts": restarts,
        "X": X,
        "G": G,
        "void": void,
        "p": p,
        "weights": weights,
    }


# transaction-level block

REG_ID = 0x000
REG_CONFIG = 0x004
REG_STATUS = 0x008
REG_REPORTS = 0x00C
REG_REPORT_ERRORS = 0x010
REG_COMMANDS = 0x014
REG_COMMAND_ERRORS = 0x018
REG_SET_CYCLES = 0x01C
REG_EMPTY = 0x020
REG_VOID = 0x024

READ_ONLY = (REG_ID, REG_STATUS, REG_REPORTS, REG_REPORT_ERRORS, REG_COMMANDS,
             REG_COMMAND_ERRORS, REG_SET_CYCLES, REG_EMPTY, REG_VOID)

MASK32 = 0xFFFFFFFF


def clamp_steps(value):
    return min(max(value, 1), 8)


class Plumbline:
    def __init__(self, lanes=8):
        if lanes not in (4, 8):
            raise ValueError("lanes must be 4 or 8")
        self.lanes = lanes
        self.cov = [zero_covariance() for _ in range(GROUPS)]
        self.exp = [0] * GROUPS
        self.big = [False] * GROUPS
        self.small = [False] * GROUPS
        self.empty = [True] * GROUPS
        self.reset_core()

    def reset_core(self):
        # covariance contents survive a reset, but empty groups never read them
        self.empty = [True] * GROUPS
        self.k = 4
        self.npm = 8
        self.ns = 8
        self.reports = 0
        self.report_errors = 0
        self.commands = 0
        self.command_errors = 0
        self.void = 0
        self.last_set = None
        self._drop_packet()

    def _drop_packet(self):
        self._beats = []
        self._dest = None
        self._dest_ok = True

    # channel reports

    def beat(self, tdata, tdest, tlast):
        if not self._beats and self._dest is None:
            self._dest = tdest
        elif tdest != self._dest:
            self._dest_ok = False
        if len(self._beats) < 5:
            self._beats.append(tdata)
        if not tlast:
            return
        if len(self._beats) == 4 and self._dest_ok:
            h = []
            for word in self._beats:
                h.extend(unpack_beat(word))
            self._apply(self._dest, h)
        else:
            self.report_errors = (self.report_errors + 1) & MASK32
        self._drop_packet()

    def report(self, group, h):
        for tdata, tdest, tlast in pack_report(group, h):
            self.beat(tdata, tdest, tlast)

    def _apply(self, group, h):
        flags = (self.big[group], self.small[group])
        cov, exp, flags = update_covariance(self.cov[group], self.exp[group], flags,
                                            self.empty[group], h, self.k)
        self.cov[group] = cov
        self.exp[group] = exp
        self.big[group], self.small[group] = flags
        self.empty[group] = False
        self.reports = (self.reports + 1) & MASK32

    # schedule commands

    def command(self, data64):
        mask = data64 & MASK32
        power = (data64 >> 32) & 0xFFFF
        noise = (data64 >> 48) & 0xFFFF
        groups = [g for g in range(GROUPS) if mask >> g & 1]
        if not groups or len(groups) > MAX_SCHEDULED or noise == 0:
            self.command_errors = (self.command_errors + 1) & MASK32
            return None
        self.commands = (self.commands + 1) & MASK32
        result = weight_set(self.cov, self.exp, self.empty, groups, power, noise, self.npm, self.ns)
        self.void = sum(1 << g for g, v in zip(groups, result["void"]) if v)
        self.last_set = result
        return list(zip(groups, result["weights"]))

    # registers

    def _config(self):
        return self.k | (self.npm << 8) | (self.ns << 16)

    def apb_write(self, addr, data, strb=0xF):
        if addr == REG_CONFIG:
            if strb & 1:
                self.k = data & 0xF
            if strb & 2:
                self.npm = clamp_steps((data >> 8) & 0xF)
            if strb & 4:
                self.ns = clamp_steps((data >> 16) & 0xF)
            return False
        return True

    def apb_read(self, addr):
        if addr == REG_SET_CYCLES:
            return None, False
        values = {
            REG_ID: ID_VALUE,
            REG_CONFIG: self._config(),
            REG_STATUS: 0,
            REG_REPORTS: self.reports,
            REG_REPORT_ERRORS: self.report_errors,
            REG_COMMANDS: self.commands,
            REG_COMMAND_ERRORS: self.command_errors,
            REG_EMPTY: sum(1 << g for g in range(GROUPS) if self.empty[g]),
            REG_VOID: self.void,
        }
        if addr not in values:
            return 0, True
        return values[addr], False


# command line

def print_tables():
    for name, table in (("RT", RT), ("ST", ST)):
        print(name)
        for start in range(0, len(table), 8):
            print(" ".join("%5d" % value for value in table[start:start + 8]))


def selftest():
    checks = []

    checks.append(("rne ties", [rne(x, 1) for x in (-3, -1, 1, 3, 5)] == [-2, 0, 0, 2, 2]))
    checks.append(("recip 0", recip(0) == (65536, 0)))
    checks.append(("recip 2^20", recip(1 << 20)[1] == 20 and recip(1 << 20)[0] >= 65530))
    checks.append(("rsqrt 2^20", rsqrt(1 << 20)[1] == 10 and rsqrt(1 << 20)[0] >= 65530))

    expected = []
    for n in range(ELEMENTS):
        angle = -math.pi * n * n / 16
        expected.append((math.floor(16384 * math.cos(angle) + 0.5), math.floor(16384 * math.sin(angle) + 0.5)))
    checks.append(("start vector", expected == START_VECTOR))

    block = Plumbline()
    h = [(16384 if n % 2 == 0 else -16384, 0) for n in range(ELEMENTS)]
    block.report(5, h)
    result = block.command(command_word(1 << 5, 32768, 16))
    w = result[0][1]
    power = sum(i * i + q * q for i, q in w) / 2 ** 30
    checks.append(("one group set", block.void == 0 and abs(power - block.last_set["p"][0] / 65536) < 1e-3))

    failed = [name for name, ok in checks if not ok]
    for name, ok in checks:
        print("%s %s" % ("ok  " if ok else "FAIL", name))
    return 1 if failed else 0


def main(argv):
    if len(argv) == 2 and argv[1] == "tables":
        print_tables()
        return 0
    if len(argv) == 2 and argv[1] == "selftest":
        return selftest()
    print("usage: plumbline.py selftest | tables", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
