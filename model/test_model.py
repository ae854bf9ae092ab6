#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
import time
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plumbline as pl

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def alternating(scale):
    return [(scale if n % 2 == 0 else -scale, 0) for n in range(pl.ELEMENTS)]


def random_vector(rnd, low=-32768, high=32767):
    return [(rnd.randint(low, high), rnd.randint(low, high)) for _ in range(pl.ELEMENTS)]


def vector_power(w):
    return sum(i * i + q * q for i, q in w)


def is_hermitian(cov):
    return all(cov[r][c] == (cov[c][r][0], -cov[c][r][1]) for r in range(16) for c in range(16))


# number formats

@test
def number_formats():
    assert [pl.rne(x, 1) for x in (-5, -3, -1, 1, 3, 5)] == [-2, -2, 0, 0, 2, 2]
    assert [pl.rne(x, 2) for x in (-6, -2, 2, 6, 7, -7)] == [-2, 0, 0, 2, 2, -2]
    assert pl.rne(12345, 0) == 12345
    rnd = random.Random(1)
    for _ in range(20000):
        x = rnd.randint(-(1 << 40), 1 << 40)
        s = rnd.randint(0, 30)
        assert pl.rne(x, s) == round(Fraction(x, 1 << s))
    assert pl.sat16(40000) == 32767 and pl.sat16(-40000) == -32768 and pl.sat16(-5) == -5
    assert pl.sym16(40000) == 32767 and pl.sym16(-32768) == -32767 and pl.sym16(-32767) == -32767
    assert pl.satu(-1, 8) == 0 and pl.satu(256, 8) == 255 and pl.satu(200, 8) == 200
    assert pl.lead(1) == 0 and pl.lead(255) == 7 and pl.lead(256) == 8
    return "rne agrees with exact half-to-even rounding on 20000 random cases"


# tables

@test
def tables():
    assert len(pl.RT) == 128 and len(pl.ST) == 96
    for t, r in enumerate(pl.RT):
        d = 32768 + 256 * t + 128
        assert (2 * r - 1) * d <= 1 << 32 < (2 * r + 1) * d
    for t, y in enumerate(pl.ST):
        d = (t + 32) * 512 + 256
        assert (2 * y - 1) ** 2 * d <= 1 << 48 < (2 * y + 1) ** 2 * d
    for n, (i, q) in enumerate(pl.START_VECTOR):
        angle = -math.pi * n * n / 16
        assert i == math.floor(16384 * math.cos(angle) + 0.5)
        assert q == math.floor(16384 * math.sin(angle) + 0.5)
    return "RT[0]=%d RT[127]=%d ST[0]=%d ST[95]=%d, start vector matches its formula" % (
        pl.RT[0], pl.RT[127], pl.ST[0], pl.ST[95])


# reciprocals

RECIP_BOUND = 3.4e-5
RSQRT_BOUND = 9.2e-5


@test
def reciprocal():
    worst = Fraction(0)
    above = Fraction(0)
    low = high = None
    values = list(range(1 << 15, 1 << 16))
    rnd = random.Random(2)
    values += [rnd.getrandbits(rnd.randint(1, 56)) or 1 for _ in range(100000)]
    values += [1, 2, 3, (1 << 36) - 1, (1 << 52) - 1, (1 << 55) + 1]
    for x in values:
        r, L = pl.recip(x)
        error = Fraction(r * x, 1 << (L + 16)) - 1
        worst = max(worst, abs(error))
        above = max(above, error)
        if x < 1 << 16:
            assert error <= 0
        low = r if low is None else min(low, r)
        high = r if high is None else max(high, r)
    assert worst < RECIP_BOUND
    assert pl.recip(0) == (65536, 0)
    assert 32768 <= low and high <= 65536
    assert pl.recip(1 << 20) == (65535, 20)
    return "max relative error %.3e (%.2f x 2^-16) over %d x, above 1/x by at most %.2e (only where x loses bits), r in [%d, %d], recip(0) = (65536, 0)" % (
        float(worst), float(worst) * 65536, len(values), float(above), low, high)


@test
def reciprocal_square_root():
    worst = 0.0
    low = high = None
    values = list(range(1 << 14, 1 << 16))
    rnd = random.Random(3)
    values += [rnd.getrandbits(rnd.randint(1, 52)) or 1 for _ in range(100000)]
    values += [1, 2, 3, (1 << 52) - 1]
    for x in values:
        y, u = pl.rsqrt(x)
        # exact test of |y^2 x / 2^(2u+32) - 1| against the bound on y
        square = Fraction(y * y * x, 1 << (2 * u + 32))
        error = abs(math.sqrt(square) - 1)
        worst = max(worst, error)
        assert (1 - RSQRT_BOUND) ** 2 < square < (1 + RSQRT_BOUND) ** 2
        low = y if low is None else min(low, y)
        high = y if high is None else max(high, y)
    assert pl.rsqrt(0) == (65536, 0)
    assert 32768 <= low and high <= 65536
    return "max relative error %.3e (%.2f x 2^-16) over %d x, y in [%d, %d], rsqrt(0) = (65536, 0)" % (
        worst, worst * 65536, len(values), low, high)


# rank-1 update

def exact_entry(M, p, k, exp_old, exp_new, empty):
    if empty:
        value = Fraction(p, 1 << 16)
    else:
        value = (M * (1 << exp_old) * (1 - Fraction(1, 1 << k)) + Fraction(p, 1 << k)) / (1 << exp_new)
    return min(max(round(value), -32767), 32767)


@test
def rank1_against_fractions():
    rnd = random.Random(4)
    ties = 0
    saturated = 0
    cases = 0
    for _ in range(40000):
        M = rnd.randint(-32768, 32767)
        p = rnd.randint(-(1 << 31), 1 << 31)
        k = rnd.randint(0, 15)
        exp_old = rnd.randint(0, 16)
        step = rnd.choice([d for d in (-1, 0, 1) if 0 <= exp_old + d <= 16])
        exp_new = exp_old + step
        shift = k + exp_new
        if rnd.random() < 0.3:
            # force a tie at the rounding position
            base = (M * ((1 << k) - 1)) << exp_old
            p += (1 << (shift - 1)) - ((base + p) % (1 << shift)) if shift > 0 else 0
            if shift > 0:
                ties += 1
        got = pl.rank1_entry(M, p, k, exp_old, shift, False)
        assert got == exact_entry(M, p, k, exp_old, exp_new, False), (M, p, k, exp_old, step)
        saturated += got in (32767, -32767)
        cases += 1

        empty_got = pl.rank1_entry(M, p, k, exp_old, 16, True)
        assert empty_got == exact_entry(0, p, k, 0, 16 - k, True)
        assert empty_got == pl.rank1_entry(0, p, k, 0, 16, True)

    # saturation both ways, and -32768 within range still clamps
    assert pl.rank1_entry(32767, 32767 << 3, 1, 2, 3, False) == 32767
    assert pl.rank1_entry(-32768, -(32768 << 3), 1, 2, 3, False) == -32767
    assert pl.rank1_entry(0, -(32768 << 16), 0, 0, 16, True) == -32767
    assert pl.rank1_entry(0, -(32767 << 16), 0, 0, 16, True) == -32767
    # ties go to even
    assert pl.rank1_entry(0, 3 << 15, 0, 0, 16, True) == 2
    assert pl.rank1_entry(0, 1 << 15, 0, 0, 16, True) == 0
    assert pl.rank1_entry(0, -(3 << 15), 0, 0, 16, True) == -2
    return "%d random entries exact, %d forced ties, %d saturated; empty entries ignore M" % (cases, ties, saturated)


@test
def exponent_steps():
    zero = pl.zero_vector()
    cov = pl.zero_covariance()
    for exp_old in range(17):
        for big in (False, True):
            for small in (False, True):
                _, exp_new, flags = pl.update_covariance(cov, exp_old, (big, small), False, zero, 4)
                if big:
                    expected = min(exp_old + 1, 16)
                elif small:
                    expected = max(exp_old - 1, 0)
                else:
                    expected = exp_old
                assert exp_new == expected
                assert flags == (False, True)
    for k in range(16):
        _, exp_new, _ = pl.update_covariance(cov, 3, (True, False), True, zero, k)
        assert exp_new == 16 - k

    # flag thresholds, empty pass at k = 0 so that M = rne(x^2, 16)
    def flags_for(h):
        return pl.update_covariance(cov, 0, (False, False), True, h, 0)

    def one(x, other=None):
        h = pl.zero_vector()
        h[0] = (x, 0)
        if other is not None:
            h[1] = (other, 0)
        return h

    result, _, flags = flags_for(one(-32768))
    assert result[0][0] == (16384, 0) and flags == (True, False)
    result, _, flags = flags_for(one(32767))
    assert result[0][0] == (16383, 0) and flags == (False, False)
    result, _, flags = flags_for(one(23170))
    assert result[0][0] == (8192, 0) and flags == (False, False)
    result, _, flags = flags_for(one(23169))
    assert result[0][0] == (8191, 0) and flags == (False, True)
    h = pl.zero_vector()
    h[0] = (-32768, -32768)
    h[1] = (-32768, 32767)
    result, _, _ = flags_for(h)
    assert result[0][1][1] == 32767 and result[1][0][1] == -32767

    result, _, flags = flags_for(one(32767, -32768))
    assert result[0][1] == (-16384, 0) and result[1][1] == (16384, 0) and flags == (True, False)
    return "step +1 on big below 16, -1 on small above 0, empty gives 16 - k; thresholds 16384 and 8192 checked, a clipped Q pair gives 32767 and -32767"


@test
def update_passes():
    rnd = random.Random(5)
    block = pl.Plumbline()
    entries = 0
    saturated = 0
    hermitian = 0
    for group in range(8):
        for report in range(12):
            k = rnd.randint(0, 6)
            block.apb_write(pl.REG_CONFIG, k | 0x080800)
            scale = rnd.choice([32767, 16000, 4000, 500])
            h = random_vector(rnd, -scale, scale)
            old = [row[:] for row in block.cov[group]]
            exp_old = block.exp[group]
            empty = block.empty[group]
            flags = (block.big[group], block.small[group])
            block.report(group, h)
            exp_new = block.exp[group]
            if empty:
                assert exp_new == 16 - k
            else:
                assert exp_new - exp_old == pl.exponent_step(exp_old, *flags)
            words = []
            for r in range(16):
                for c in range(16):
                    p = pl.conj_product(h[r], h[c])
                    for part in range(2):
                        got = block.cov[group][r][c][part]
                        want = exact_entry(old[r][c][part], p[part], k, exp_old, exp_new, empty)
                        assert got == want
                        words.append(got)
                        entries += 1
                        saturated += got in (32767, -32767)
                assert block.cov[group][r][r][1] == 0
            assert block.big[group] == any(abs(x) >= 16384 for x in words)
            assert block.small[group] == all(-8192 < x < 8192 for x in words)
            assert is_hermitian(block.cov[group])
            hermitian += 1
    return "%d mantissas over 96 passes exact against fractions (%d saturated), diagonal Q = 0, flags and exponents as specified, %d passes Hermitian" % (
        entries, saturated, hermitian)


@test
def symmetric_saturation():
    block = pl.Plumbline()

    # a Q pair that rounds to +-32768 on an empty pass at k = 0
    block.apb_write(pl.REG_CONFIG, 0x080800)
    h = pl.zero_vector()
    h[0] = (-32768, -32768)
    h[1] = (-32768, 32767)
    block.report(0, h)
    cov = block.cov[0]
    assert pl.conj_product(h[1], h[0])[1] == -(1 << 31) + (1 << 15)
    assert cov[0][1] == (0, 32767) and cov[1][0] == (0, -32767)
    assert is_hermitian(cov)

    # an I entry below -32767 at exponent 12, written by a k = 0 pass
    block.apb_write(pl.REG_CONFIG, 0x080804)
    h = pl.zero_vector()
    h[2] = (25600, 0)
    block.report(1, h)
    assert block.exp[1] == 12 and block.cov[1][2][2] == (10000, 0)
    block.apb_write(pl.REG_CONFIG, 0x080800)
    h = pl.zero_vector()
    h[0] = (-32768, -32768)
    h[3] = (32767, 32767)
    block.report(1, h)
    cov = block.cov[1]
    assert block.exp[1] == 12
    assert pl.conj_product(h[0], h[3])[0] >> 12 < -32768
    assert cov[0][3][0] == -32767 and cov[3][0][0] == -32767
    assert is_hermitian(cov)

    # full-scale reports at k = 0 to 3 keep the matrix exactly Hermitian and never write -32768
    rnd = random.Random(16)
    clamped = 0
    for report in range(40):
        k = rnd.randint(0, 3)
        block.apb_write(pl.REG_CONFIG, 0x080800 | k)
        h = [(rnd.choice([-32768, 32767]), rnd.choice([-32768, 32767])) for _ in range(16)]
        old = [row[:] for row in block.cov[2]]
        exp_old = block.exp[2]
        empty = block.empty[2]
        block.report(2, h)
        for r in range(16):
            for c in range(16):
                p = pl.conj_product(h[r], h[c])
                for part in range(2):
                    base = 0 if empty else (old[r][c][part] * ((1 << k) - 1)) << exp_old
                    clamped += pl.rne(base + p[part], k + block.exp[2]) <= -32768
        assert is_hermitian(block.cov[2])
        assert all(-32767 <= x <= 32767 for row in block.cov[2] for entry in row for x in entry)
    assert clamped > 0
    return "Q pair +-32768 written as (32767, -32767), I entry of -32767 x 2^4 written as -32767 on both sides, %d mantissas clamped at -32767 over 40 full-scale reports, all Hermitian" % clamped


# rescale and power method

@test
def rescale_rules():
    rnd = random.Random(6)
    negative = 0
    for _ in range(20000):
        bits = rnd.randint(0, 39)
        y = [(rnd.randint(-(1 << bits), (1 << bits) - 1), rnd.randint(-(1 << bits), (1 << bits) - 1))
             for _ in range(16)]
        y = [(max(i, pl.ACC_MIN), max(q, pl.ACC_MIN)) for i, q in y]
        v = pl.rescale(y)
        parts = [x for pair in y for x in pair]
        if all(x in (0, -1) for x in parts):
            assert v is None
            continue
        word = 0
        for x in parts:
            word |= x ^ (x >> 39)
        s = word.bit_length() - 1 - 14
        negative += s < 0
        flat = [x for pair in v for x in pair]
        assert all(-32768 <= x <= 32767 for x in flat)
        assert max(abs(x) for x in flat) >= 16384
        for x, w in zip(parts, flat):
            assert w == (x >> s if s >= 0 else x << -s)
    assert pl.rescale(pl.zero_vector()) is None
    assert pl.rescale([(-1, 0)] * 16) is None
    assert pl.rescale([(pl.ACC_MIN, 0)] + [(0, 0)] * 15)[0] == (-32768, 0)
    small = pl.rescale([(5, -3)] + [(0, 0)] * 15)
    assert small[0] == (5 << 12, -3 << 12)
    return "20000 random steps in range with top magnitude >= 2^14, %d with negative shifts; zero and all -1/0 results give zero" % negative


@test
def start_vector_spectrum():
    x = [complex(i, q) for i, q in pl.START_VECTOR]
    bins = [abs(sum(x[n] * cmath.exp(-2j * math.pi * f * n / 16) for n in range(16))) for f in range(16)]
    spread = max(bins) / min(bins) - 1
    assert spread < 1e-3
    ones = [(16384, 0)] * 16
    cov = pl.zero_covariance()
    for r in range(16):
        for c in range(16):
            cov[r][c] = (4096 if (r + c) % 2 == 0 else -4096, 0)
    assert pl.rescale(pl.matvec(cov, ones)) is None
    return "DFT magnitudes %.1f to %.1f (spread %.1e)" % (min(bins), max(bins), spread)


@test
def alternating_report():
    block = pl.Plumbline()
    block.report(3, alternating(16384))
    assert block.exp[3] == 12
    assert all(block.cov[3][r][c] == (4096 if (r + c) % 2 == 0 else -4096, 0) for r in range(16) for c in range(16))
    ones = [(16384, 0)] * 16
    assert pl.rescale(pl.matvec(block.cov[3], ones)) is None
    result = block.command(pl.command_word(1 << 3, 32768, 16))
    assert block.void == 0
    v = block.last_set["vectors"][0]
    assert v[0] != (0, 0)
    assert all(v[n] == (v[0] if n % 2 == 0 else (-v[0][0], -v[0][1])) for n in range(16))
    w = result[0][1]
    assert all(w[n] == (w[0] if n % 2 == 0 else (-w[0][0], -w[0][1])) for n in range(16))
    assert abs(vector_power(w) / 2 ** 14 / block.last_set["p"][0] - 1) < 1e-3
    return "group not void, v = %s, %s, ... and w = %s, %s, ... for p = %d" % (
        v[0], v[1], w[0], w[1], block.last_set["p"][0])


@test
def dominant_over_weaker_component():
    cov = pl.zero_covariance()
    for r in range(16):
        for c in range(16):
            a = 1 if (r + c) % 2 == 0 else -1
            cov[r][c] = (round((0.4 * a + 0.04) * 16384), 0)
    v, restarted = pl.power_method(cov, 8)
    assert v is not None and not restarted
    a = [1 if n % 2 == 0 else -1 for n in range(16)]
    on_a = abs(sum(complex(*v[n]) * a[n] for n in range(16))) ** 2 / (16 * pl.norm(v))
    on_u = abs(sum(complex(*v[n]) for n in range(16))) ** 2 / (16 * pl.norm(v))
    assert on_a > 0.999 and on_u < 1e-3

    block = pl.Plumbline()
    block.cov[7] = cov
    block.exp[7] = 16
    block.empty[7] = False
    block.command(pl.command_word(1 << 7, 40000, 100))
    assert block.last_set["vectors"][0] == v
    return "after 8 steps |a^H v|^2 / (|a|^2 |v|^2) = %.6f, on all-ones %.2e" % (on_a, on_u)


@test
def restart_from_unit_vector():
    cases = []
    for rows, values in (((0, 8), (16384, -16384)), ((1, 9), (16384, 16384))):
        block = pl.Plumbline()
        h = pl.zero_vector()
        for row, value in zip(rows, values):
            h[row] = (value, 0)
        block.report(2, h)
        cov = block.cov[2]
        assert all(y == (0, 0) for y in pl.matvec(cov, pl.START_VECTOR))
        v, restarted = pl.power_method(cov, 8)
        assert restarted and v is not None
        expected = pl.zero_vector()
        expected[rows[0]] = (16384, 0)
        expected[rows[1]] = (16384 if values[0] == values[1] else -16384, 0)
        assert v == expected
        result = block.command(pl.command_word(1 << 2, 30000, 10))
        assert block.void == 0 and block.last_set["restarts"] == [True]
        assert vector_power(result[0][1]) > 0
        cases.append("rows %d,%d restart from e_%d" % (rows[0], rows[1], rows[0]))
    return "; ".join(cases)


@test
def zero_covariance_is_void():
    block = pl.Plumbline()
    block.report(4, pl.zero_vector())
    block.report(9, alternating(20000))
    assert not block.empty[4]
    assert pl.power_method(block.cov[4], 8) == (None, False)
    result = block.command(pl.command_word((1 << 4) | (1 << 9), 50000, 20))
    assert block.void == 1 << 4
    assert result[0] == (4, pl.zero_vector())
    assert block.last_set["p"][0] == 0 and block.last_set["p"][1] > 49000
    assert vector_power(result[1][1]) > 0
    return "zero covariance void, VOID = 0x%08x, other group gets p = %d of 50000" % (block.void, block.last_set["p"][1])


# coupling gains

@test
def negative_quadratic_form():
    block = pl.Plumbline()
    h = pl.zero_vector()
    h[0] = (512, 0)
    h[1] = (384, 0)
    block.report(0, h)
    cov = block.cov[0]
    assert (cov[0][0], cov[0][1], cov[1][0], cov[1][1]) == ((4, 0), (3, 0), (3, 0), (2, 0))
    v = pl.zero_vector()
    v[0] = (2, 0)
    v[1] = (-3, 0)
    q = pl.quadratic_form(cov, v)
    assert q == -2
    assert pl.quad_gain(cov, block.exp[0], v, pl.norm(v), 16) == 0
    v[1] = (3, 0)
    positive = pl.quad_gain(cov, block.exp[0], v, pl.norm(v), 12)
    assert positive > 0
    return "mantissas 4, 3, 2 (h = (512, 384) rounded), q = %d clamps to G = 0; v = (2, 3) gives G = %d" % (q, positive)


@test
def zero_own_gain_is_void():
    block = pl.Plumbline()
    block.apb_write(pl.REG_CONFIG, 0x080800)
    block.report(1, random_vector(random.Random(7), -20000, 20000))
    block.apb_write(pl.REG_CONFIG, 0x08080F)
    h = pl.zero_vector()
    h[0] = (182, 0)
    block.report(6, h)
    assert block.exp[1] == 16 and block.exp[6] == 1 and block.cov[6][0][0] == (1, 0)
    result = block.command(pl.command_word((1 << 1) | (1 << 6), 60000, 50))
    last = block.last_set
    assert last["vectors"][1] is not None and last["G"][1][1] == 0
    assert last["void"] == [False, True] and block.void == 1 << 6
    assert result[1] == (6, pl.zero_vector()) and last["p"][1] == 0
    return "G_ii = 0 at X = 16, x_i = 1: position void, VOID = 0x%08x, p = %s" % (block.void, last["p"])


# power balancing

GAIN_X = 16


def gain_word(value):
    return round(value * 2 ** (42 - GAIN_X))


def sinr(G, p, noise):
    n = len(G)
    return [G[i][i] * p[i] / (sum(G[i][j] * p[j] for j in range(n) if j != i) + noise) for i in range(n)]


def float_undamped(G, P, noise, start, steps):
    p = list(start)
    history = [tuple(p)]
    for _ in range(steps):
        T = [(sum(G[i][j] * p[j] for j in range(len(G)) if j != i) + noise) / G[i][i] for i in range(len(G))]
        p = [P * t / sum(T) for t in T]
        history.append(tuple(p))
    return history


def integer_undamped(G, P, N, X, ns):
    n = len(G)
    noise = pl.satu(N << (42 - X), 54)
    p = [pl.start_power(P, n)] * n
    for _ in range(ns):
        T = []
        for i in range(n):
            a = noise + sum(G[i][j] * p[j] for j in range(n) if j != i)
            r, L = pl.recip(G[i][i])
            T.append(pl.satu((a * r) >> L, 48))
        r_sum, L_sum = pl.recip(sum(T))
        p = [(min((t * r_sum) >> L_sum, 65536) * P) >> 16 for t in T]
    return p


@test
def balance_unequal_coupling():
    G = [[1, 0.5], [0.25, 1]]
    words = [[gain_word(x) for x in row] for row in G]
    P = 40960
    N = 4096
    p = pl.balance(words, [False, False], P, N, GAIN_X, 8)
    total = [x * 10 / P for x in p]
    ratios = sinr(G, [x / 65536 for x in p], N / 65536)
    assert abs(total[0] - 5.67) < 0.01 and abs(total[1] - 4.33) < 0.01
    assert abs(ratios[0] / ratios[1] - 1) < 1e-3 and abs(ratios[0] - 1.79) < 0.01
    assert P - 4 <= sum(p) <= P
    return "P = 10 and N = 1 as 40960 and 4096: p = (%.3f, %.3f) of 10, SINR %.4f and %.4f" % (
        total[0], total[1], ratios[0], ratios[1])


@test
def balance_strong_coupling():
    G = [[1, 2], [2, 1]]
    words = [[gain_word(x) for x in row] for row in G]
    P = 40960
    history = []
    for ns in range(1, 9):
        p = pl.balance(words, [False, False], P, 4096, GAIN_X, ns)
        assert P - 4 <= sum(p) <= P
        history.append(p)
    assert history[-1] == [20479, 20479]
    return "G12 = G21 = 2 stays bounded, sum %d of %d after 1 to 8 iterations, p = %s" % (
        sum(history[-1]), P, history[-1])


@test
def balance_oscillation_damped():
    G = [[1, 0.5], [0.05, 1]]
    words = [[gain_word(x) for x in row] for row in G]
    P = 65535
    N = 66
    history = float_undamped(G, P / 65536, N / 65536, (0.5 * P / 65536, 0.5 * P / 65536), 8)
    swings = [abs(history[t][0] - history[t - 1][0]) for t in range(1, len(history))]
    assert min(swings) > 0.3
    fixed = integer_undamped(words, P, N, GAIN_X, 8)
    fixed_previous = integer_undamped(words, P, N, GAIN_X, 7)
    assert abs(fixed[0] - fixed_previous[0]) > 0.3 * P

    p = pl.balance(words, [False, False], P, N, GAIN_X, 8)
    ratios = sinr(G, [x / 65536 for x in p], N / 65536)
    assert abs(p[0] / P - 0.758) < 0.01 and abs(p[1] / P - 0.242) < 0.01
    assert abs(ratios[0] / ratios[1] - 1) < 0.02
    return "undamped p1 (float) %s; undamped fixed point p1 after 7 and 8 steps %.3f, %.3f; damped p = (%.4f, %.4f), SINR %.3f and %.3f" % (
        " ".join("%.2f" % h[0] for h in history), fixed_previous[0] / P, fixed[0] / P,
        p[0] / P, p[1] / P, ratios[0], ratios[1])


@test
def balance_random_sets():
    rnd = random.Random(8)
    worst_gap = 0
    for _ in range(300):
        n = rnd.randint(1, 16)
        G = [[rnd.getrandbits(rnd.randint(0, 32)) for _ in range(n)] for _ in range(n)]
        void = [rnd.random() < 0.15 for _ in range(n)]
        for i in range(n):
            if rnd.random() < 0.05:
                G[i][i] = 0
        P = rnd.randint(0, 65535)
        N = rnd.randint(1, 65535)
        X = rnd.randint(0, 16)
        p = pl.balance(G, void, P, N, X, rnd.randint(1, 8))
        active = [not void[i] and G[i][i] > 0 for i in range(n)]
        assert all(x == 0 for x, live in zip(p, active) if not live)
        assert all(x >= 0 for x in p) and sum(p) <= P
        if any(active):
            worst_gap = max(worst_gap, P - sum(p))
    assert pl.balance([[0]], [False], 1000, 10, 0, 8) == [0]
    assert pl.balance([[5]], [True], 1000, 10, 0, 8) == [0]
    return "300 random sets: void and zero-gain positions get 0, sum <= P, largest shortfall %d" % worst_gap


# output scaling

@test
def output_scaling():
    rnd = random.Random(9)
    worst = 0.0
    worst_small = 0.0
    for _ in range(5000):
        bits = rnd.randint(0, 36)
        y = [(rnd.randint(-(1 << bits), 1 << bits), rnd.randint(-(1 << bits), 1 << bits)) for _ in range(16)]
        v = pl.rescale(y)
        if v is None:
            continue
        n = pl.norm(v)
        p = rnd.randint(1, 65535)
        w = pl.scale_vector(v, p, n)
        error = abs(vector_power(w) / 2 ** 14 / p - 1)
        if p >= 1024:
            worst = max(worst, error)
        else:
            worst_small = max(worst_small, abs(vector_power(w) / 2 ** 14 - p))
    assert worst < 2e-3
    assert pl.scale_vector(pl.START_VECTOR, 0, pl.norm(pl.START_VECTOR)) == pl.zero_vector()
    assert pl.scale_vector(None, 1000, 0) == pl.zero_vector()
    return "| |w|^2 / p - 1 | at most %.2e for p >= 1024, |w|^2 - p at most %.2f LSB of p below; zero power gives zero" % (
        worst, worst_small)


# commands and sets

def filled_block(rnd, groups):
    block = pl.Plumbline()
    for g in groups:
        for _ in range(rnd.randint(1, 4)):
            block.report(g, random_vector(rnd, -24000, 24000))
    return block


@test
def full_set_with_void_groups():
    rnd = random.Random(10)
    block = filled_block(rnd, [g for g in range(1, 16) if g != 8])
    block.report(8, pl.zero_vector())
    groups = list(range(1, 16)) + [20]
    mask = sum(1 << g for g in groups)
    P = 60000
    start = time.perf_counter()
    result = block.command(pl.command_word(mask, P, 30))
    elapsed = time.perf_counter() - start
    assert [g for g, _ in result] == groups
    assert block.void == (1 << 8) | (1 << 20)
    for (g, w), p in zip(result, block.last_set["p"]):
        if g in (8, 20):
            assert w == pl.zero_vector() and p == 0
        else:
            assert p > 0 and vector_power(w) > 0
    assert sum(block.last_set["p"]) <= P
    assert elapsed < 1.0
    beats = pl.pack_set(result)
    assert len(beats) == 64 and [b[2] for b in beats].count(True) == 1 and beats[-1][2]
    return "16 groups, empty group 20 and zero group 8 void, sum p = %d of %d, %.3f s at N_pm = N_s = 8" % (
        sum(block.last_set["p"]), P, elapsed)


@test
def rejected_commands():
    rnd = random.Random(11)
    block = filled_block(rnd, range(20))
    block.command(pl.command_word(0x3, 1000, 10))
    last = block.last_set
    void = block.void
    for word in (pl.command_word(0, 1000, 10),
                 pl.command_word(0x1FFFF, 1000, 10),
                 pl.command_word(0xFFFFFFFF, 1000, 10),
                 pl.command_word(0x3, 1000, 0)):
        assert block.command(word) is None
    assert block.command_errors == 4 and block.commands == 1
    assert block.last_set is last and block.void == void
    assert block.command(pl.command_word(0xFFFF0, 1000, 10)) is not None
    assert block.commands == 2
    assert block.apb_read(pl.REG_COMMAND_ERRORS) == (4, False)
    return "empty mask, 17 and 32 groups and zero noise rejected and counted, 16 groups accepted"


@test
def malformed_packets():
    rnd = random.Random(12)
    block = pl.Plumbline()
    h = random_vector(rnd)
    good = pl.pack_report(5, h)
    packets = [
        good[:2] + [(good[2][0], 5, True)],
        good[:3] + [(good[3][0], 5, False), (1, 5, False), (2, 5, True)],
        [good[0], (good[1][0], 6, False), good[2], good[3]],
        [good[0], good[1], good[2], (good[3][0], 6, True)],
        [(good[0][0], 5, True)],
    ]
    for count, packet in enumerate(packets, 1):
        for beat in packet:
            block.beat(*beat)
        assert block.report_errors == count and block.reports == 0
        assert block.empty[5] and block.empty[6]
    block.report(5, h)
    assert block.reports == 1 and not block.empty[5]
    expected, _, _ = pl.update_covariance(pl.zero_covariance(), 0, (False, False), True, h, 4)
    assert block.cov[5] == expected
    assert block.apb_read(pl.REG_REPORT_ERRORS) == (5, False)
    assert block.apb_read(pl.REG_REPORTS) == (1, False)
    return "short, long, tdest change in mid-packet and on the last beat, one-beat: each counted once, nothing applied"


@test
def registers():
    block = pl.Plumbline()
    assert block.apb_read(pl.REG_ID) == (0x504C4D42, False)
    assert block.apb_read(pl.REG_CONFIG) == (0x00080804, False)
    assert block.apb_read(pl.REG_EMPTY) == (0xFFFFFFFF, False)
    assert block.apb_read(pl.REG_SET_CYCLES) == (None, False)
    assert block.apb_read(pl.REG_STATUS) == (0, False)

    for value, stored in ((0, 1), (1, 1), (5, 5), (8, 8), (9, 8), (15, 8)):
        assert block.apb_write(pl.REG_CONFIG, (value << 8) | (value << 16) | 3) is False
        assert block.apb_read(pl.REG_CONFIG) == (3 | (stored << 8) | (stored << 16), False)

    block.apb_write(pl.REG_CONFIG, 0x00050607)
    block.apb_write(pl.REG_CONFIG, 0xFFFFFFFF, 0b0010)
    assert block.apb_read(pl.REG_CONFIG) == (0x00050807, False)
    block.apb_write(pl.REG_CONFIG, 0xFF00FF00, 0b0101)
    assert block.apb_read(pl.REG_CONFIG) == (0x00000800 | (1 << 16), False)
    block.apb_write(pl.REG_CONFIG, 0xFFFFFFFF, 0)
    assert block.apb_read(pl.REG_CONFIG) == (0x00010800, False)
    block.apb_write(pl.REG_CONFIG, 0xFFFFFFFF, 0b1000)
    assert block.apb_read(pl.REG_CONFIG) == (0x00010800, False)

    before = {a: block.apb_read(a) for a in pl.READ_ONLY}
    for address in pl.READ_ONLY:
        assert block.apb_write(address, 0x12345678) is True
    assert {a: block.apb_read(a) for a in pl.READ_ONLY} == before

    for address in (0x028, 0x02C, 0x100, 0xFFC, 0x005, 0x006, 0x007, 0x001):
        assert block.apb_read(address) == (0, True)
        assert block.apb_write(address, 0xFFFFFFFF) is True
    assert block.apb_read(pl.REG_CONFIG) == (0x00010800, False)

    block.apb_write(pl.REG_CONFIG, 0x00080802)
    block.report(3, alternating(16384))
    assert block.exp[3] == 14
    assert block.apb_read(pl.REG_EMPTY) == (0xFFFFFFFF & ~(1 << 3), False)
    return "ID, reset CONFIG, clamps 0 -> 1 and > 8 -> 8, byte strobes, read-only and unmapped accesses give PSLVERR"


@test
def core_reset():
    rnd = random.Random(13)
    block = filled_block(rnd, range(4))
    block.apb_write(pl.REG_CONFIG, 0x00030201)
    block.report(7, pl.zero_vector())
    block.command(pl.command_word(0x8F, 1000, 10))
    block.command(pl.command_word(0, 1000, 10))
    first = pl.pack_report(2, random_vector(rnd))
    block.beat(*first[0])
    block.beat(*first[1])
    block.reset_core()
    assert block.apb_read(pl.REG_EMPTY) == (0xFFFFFFFF, False)
    assert block.apb_read(pl.REG_CONFIG) == (0x00080804, False)
    for address in (pl.REG_REPORTS, pl.REG_REPORT_ERRORS, pl.REG_COMMANDS, pl.REG_COMMAND_ERRORS, pl.REG_VOID):
        assert block.apb_read(address) == (0, False)
    result = block.command(pl.command_word(0x3, 1000, 10))
    assert block.void == 0x3 and all(w == pl.zero_vector() for _, w in result)
    block.beat(*first[2])
    block.beat(*first[3])
    assert block.report_errors == 1
    h = random_vector(rnd)
    block.report(0, h)
    expected, _, _ = pl.update_covariance(pl.zero_covariance(), 0, (False, False), True, h, 4)
    assert block.cov[0] == expected and block.exp[0] == 12
    return "reset empties every group, restores CONFIG, clears counters and VOID, drops the partial packet"


@test
def framing():
    rnd = random.Random(14)
    for _ in range(1000):
        h = random_vector(rnd)
        beats = pl.pack_report(9, h)
        assert [b[1] for b in beats] == [9] * 4 and [b[2] for b in beats] == [False, False, False, True]
        unpacked = []
        for tdata, _, _ in beats:
            assert 0 <= tdata < 1 << 128
            unpacked.extend(pl.unpack_beat(tdata))
        assert unpacked == h
    h = pl.zero_vector()
    h[0] = (-2, 3)
    assert pl.pack_report(0, h)[0][0] == 0x0003FFFE
    return "pack and unpack round trip, element 0 I in bits 15:0 and Q in bits 31:16"


@test
def workload_speed():
    rnd = random.Random(15)
    block = filled_block(rnd, range(32))
    times = []
    for _ in range(5):
        mask = sum(1 << g for g in rnd.sample(range(32), 16))
        start = time.perf_counter()
        block.command(pl.command_word(mask, rnd.randint(1, 65535), rnd.randint(1, 65535)))
        times.append(time.perf_counter() - start)
    assert max(times) < 1.0
    return "five 16-group sets at N_pm = N_s = 8, slowest %.3f s" % max(times)


def main():
    failed = 0
    for function in TESTS:
        try:
            detail = function()
            print("PASS %s: %s" % (function.__name__, detail))
        except AssertionError as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print("FAIL %s: line %d %s" % (function.__name__, line, error))
    print("%d of %d passed" % (len(TESTS) - failed, len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
