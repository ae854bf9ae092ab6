#!/usr/bin/env python3
"""Write the expected values of the scalar and output unit tests from the model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import plumbline as model  # noqa: E402


def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"]
    lines += [f"{w:0{digits}x}" for w in words]
    path.write_text("\n".join(lines) + "\n")


def recip_inputs(rng):
    values = [0]
    # every mantissa, at a random exponent
    for m in range(1 << 15, 1 << 16):
        shift = rng.randrange(0, 41)
        values.append(m << shift)
    # every input below 2^15
    values += range(1, 1 << 15)
    # random widths, and the edges of each width
    for width in range(1, 57):
        values.append((1 << width) - 1)
        values.append(1 << (width - 1))
        for _ in range(200):
            values.append(rng.randrange(1 << (width - 1), 1 << width))
    return values


def rsqrt_inputs(rng):
    values = [0]
    for m in range(1 << 14, 1 << 16):
        shift = rng.randrange(0, 19)
        values.append(m << (2 * shift))
    values += range(1, 1 << 14)
    for width in range(1, 53):
        values.append((1 << width) - 1)
        values.append(1 << (width - 1))
        for _ in range(200):
            values.append(rng.randrange(1 << (width - 1), 1 << width))
    return values


def recip_vectors(out, rng):
    words = []
    for x in recip_inputs(rng):
        r, big = model.recip(x)
        words.append((x << 24) | (r << 6) | big)
    write_hex(out / "recip.hex", words, 20)


def rsqrt_vectors(out, rng):
    words = []
    for x in rsqrt_inputs(rng):
        y, u = model.rsqrt(x)
        words.append((x << 24) | (y << 5) | u)
    write_hex(out / "rsqrt.hex", words, 20)


def flush_vectors(out, rng):
    words = []
    for x in rng.sample(recip_inputs(rng), 256):
        r, big = model.recip(x)
        words.append((1 << 80) | (x << 24) | (r << 6) | big)
    for x in rng.sample(rsqrt_inputs(rng), 256):
        y, u = model.rsqrt(x)
        words.append((2 << 80) | (x << 24) | (y << 6) | u)
    write_hex(out / "flush.hex", words, 21)


def balance_case(n, void, X, P, N, ns, G):
    p = model.balance(G, void, P, N, X, ns)
    void_bits = sum(1 << i for i in range(n) if void[i])
    header = n | (void_bits << 5) | (X << 21) | (P << 26) | (N << 42) | (ns << 58)
    words = [header]
    for i in range(16):
        for j in range(16):
            words.append(G[i][j] if i < n and j < n else 0)
    words += [p[i] if i < n else 0 for i in range(16)]
    return words


def random_gains(rng, n, X):
    # own gains dominate, couplings spread over a wide range
    G = [[0] * n for _ in range(n)]
    scale = rng.choice([8, 16, 24, 28, 31, 32])
    for i in range(n):
        for j in range(n):
            if i == j:
                G[i][j] = rng.randrange(1 << (scale - 1), 1 << scale) if scale > 1 else 1
            else:
                G[i][j] = rng.randrange(0, 1 << rng.randrange(1, scale + 1))
    return G


def balance_vectors(out, rng):
    one = 1 << 26
    cases = []

    # two groups: scaling every iteration, growth, oscillation
    cases.append((2, [False, False], 16, 40960, 4096, 8, [[one, one // 2], [one // 4, one]]))
    cases.append((2, [False, False], 16, 40960, 4096, 8, [[one, 2 * one], [2 * one, one]]))
    for ns in range(1, 9):
        cases.append((2, [False, False], 16, 32768, 66, ns, [[one, one // 2], [one // 20, one]]))

    # one active group, no active group, zero own gains
    cases.append((1, [False], 16, 65535, 1, 8, [[1]]))
    cases.append((1, [False], 0, 65535, 65535, 8, [[0xFFFFFFFF]]))
    cases.append((3, [True, True, True], 5, 30000, 7, 4, random_gains(rng, 3, 5)))
    G = random_gains(rng, 4, 9)
    G[1][1] = 0
    G[3][3] = 0
    cases.append((4, [False] * 4, 9, 50000, 300, 8, G))
    G = random_gains(rng, 5, 9)
    for i in range(5):
        G[i][i] = 0
    cases.append((5, [False] * 5, 9, 50000, 300, 8, G))

    # saturation: a tiny own gain under heavy interference
    G = [[0xFFFFFFFF] * 16 for _ in range(16)]
    G[0][0] = 1
    cases.append((16, [False] * 16, 0, 65535, 65535, 8, G))

    # full sets at the largest N_s
    for _ in range(4):
        X = rng.randrange(0, 17)
        cases.append((16, [False] * 16, X, rng.randrange(1, 65536), rng.randrange(1, 65536), 8,
                      random_gains(rng, 16, X)))

    # random sets with void positions
    for _ in range(60):
        n = rng.randrange(1, 17)
        X = rng.randrange(0, 17)
        void = [rng.random() < 0.2 for _ in range(n)]
        G = random_gains(rng, n, X)
        for i in range(n):
            if void[i]:
                for j in range(n):
                    G[i][j] = 0
                    G[j][i] = 0
            elif rng.random() < 0.1:
                G[i][i] = 0
        cases.append((n, void, X, rng.randrange(0, 65536), rng.randrange(1, 65536),
                      rng.randrange(1, 9), G))

    words = []
    for case in cases:
        words += balance_case(*case)
    text = [f"{len(cases):020x}"] + [f"{w:020x}" for w in words]
    (out / "balance.hex").write_text("\n".join(text) + "\n")


def word_value(elements, w):
    (i0, q0), (i1, q1) = elements[2 * w], elements[2 * w + 1]
    return (i0 & 0xFFFF) | (q0 & 0xFFFF) << 16 | (i1 & 0xFFFF) << 32 | (q1 & 0xFFFF) << 48


def random_vector(rng, kind):
    if kind == "eigen":
        # a rescaled power-method result: largest part in [2^14, 2^15)
        v = [(rng.randrange(-16384, 16384), rng.randrange(-16384, 16384)) for _ in range(16)]
        k = rng.randrange(16)
        big = rng.choice([rng.randrange(16384, 32768), -rng.randrange(16384, 32769)])
        v[k] = (big, v[k][1])
        return v
    if kind == "edge":
        return [(rng.choice([-32768, 32767, -1, 0, 1]), rng.choice([-32768, 32767, -1, 0, 1])) for _ in range(16)]
    return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(16)]


def output_set(rng, n, style):
    groups = sorted(rng.sample(range(32), n))
    words = []
    void = [rng.random() < 0.15 for _ in range(n)]
    vectors = []
    norms = []
    powers = []
    for i in range(n):
        v = random_vector(rng, rng.choice(["eigen", "eigen", "edge", "any"]))
        norm = model.norm(v)
        if style == "norms" and rng.random() < 0.5:
            # any 36-bit value exercises rounding and saturation
            norm = rng.randrange(0, 1 << rng.randrange(1, 37))
        p = rng.choice([0, 1, 65535, rng.randrange(1, 65536), rng.randrange(1, 65536)])
        if void[i] and rng.random() < 0.7:
            p = 0
        vectors.append(v)
        norms.append(norm)
        powers.append(p)
    header = n | sum(1 << i for i in range(n) if void[i]) << 5
    words.append(header)
    words += [groups[i] if i < n else 0 for i in range(16)]
    words += [powers[i] if i < n else 0 for i in range(16)]
    words += [norms[i] if i < n else 0 for i in range(16)]
    for i in range(16):
        v = vectors[i] if i < n else [(0, 0)] * 16
        words += [word_value(v, w) for w in range(8)]
    for i in range(16):
        if i >= n or void[i]:
            w_vec = model.zero_vector()
        else:
            w_vec = model.scale_vector(vectors[i], powers[i], norms[i])
        words += [word_value(w_vec, w) for w in range(8)]
    return words


def output_vectors(out, rng):
    sets = []
    for n in (16, 1, 16, 2):
        sets.append(output_set(rng, n, "eigen"))
    for _ in range(40):
        sets.append(output_set(rng, rng.randrange(1, 17), rng.choice(["eigen", "norms"])))
    for n in (16, 16, 1, 16):
        sets.append(output_set(rng, n, "norms"))
    words = [w for s in sets for w in s]
    text = [f"{len(sets):020x}"] + [f"{w:020x}" for w in words]
    (out / "output.hex").write_text("\n".join(text) + "\n")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=["recip", "rsqrt", "flush", "balance", "output"])
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    tests = {
        "recip": recip_vectors,
        "rsqrt": rsqrt_vectors,
        "flush": flush_vectors,
        "balance": balance_vectors,
        "output": output_vectors,
    }
    tests[args.test](args.out, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
