"""Random lane vectors for long testbench runs"""

from __future__ import annotations

import argparse
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fp32, stats  # noqa: E402


def word(rng: random.Random, e: int, short: bool) -> int:
    """Normal pattern with biased exponent e (clamped) and a random, full or
    short fraction; short fractions make exact ties and cancellations common."""
    e = max(1, min(254, e))
    if short:
        f = rng.getrandbits(4) << 19
    else:
        f = rng.choice([rng.getrandbits(23), rng.getrandbits(23), 0, 0x7FFFFF])
    return (rng.getrandbits(1) << 31) | (e << 23) | f


def special_word(rng: random.Random) -> int:
    s = rng.getrandbits(1) << 31
    kind = rng.randrange(7)
    if kind == 0:
        return s
    if kind == 1:
        return s | rng.getrandbits(23)
    if kind == 2:
        return s | 0x7F800000
    if kind == 3:
        return s | 0x7F800000 | (rng.getrandbits(23) or 1)
    if kind == 4:
        return s | (1 << 23) | rng.getrandbits(23)
    if kind == 5:
        return s | (254 << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def gen_special(rng: random.Random):
    """Near-class operands with zeros, denormals, infinities and NaNs mixed in."""
    ops = list(stats.gen_near(rng))
    for i in range(5):
        if rng.randrange(3) == 0:
            ops[i] = special_word(rng)
    return tuple(ops)


def gen_extreme(rng: random.Random):
    """Exponents near both ends of the range, so results overflow or flush."""
    ops = []
    for _ in range(5):
        e = rng.choice([rng.randint(1, 20), rng.randint(235, 254), rng.randint(100, 160)])
        ops.append((rng.getrandbits(1) << 31) | (e << 23) | rng.getrandbits(23))
    return tuple(ops)


def gen_edges(rng: random.Random):
    """Exact product cancellation, results at the flush and overflow limits,
    and shifts h and offsets k at the window boundaries."""
    short = bool(rng.getrandbits(1))
    kind = rng.randrange(4)
    if kind == 0:
        E = rng.randint(100, 400)
        eu, ed = stats.split_exponent(rng, E)
        u, d1 = word(rng, eu, short), word(rng, ed, short)
        v, d2 = (u, d1 ^ 0x80000000) if rng.getrandbits(1) else (d1, u ^ 0x80000000)
        a0 = rng.choice([0, 0x80000000, word(rng, E - 127 - rng.randint(0, 60), short)])
        return a0, u, d1, v, d2
    if kind == 1:
        E1 = rng.randint(110, 140)
        E2 = E1 - rng.randint(-30, 30)
        ea = rng.randint(1, 12)
    elif kind == 2:
        E1 = rng.randint(370, 385)
        E2 = E1 - rng.randint(0, 30)
        ea = rng.randint(240, 254)
    else:
        E1 = rng.randint(150, 350)
        h = rng.choice([0, 1, 2, 3, 4, 25, 26, 27, 48, 49, 50, 51, 52, 53, 54, 63, 64, 65, 73, 74, 75, 76, 77])
        E2 = E1 - h if rng.getrandbits(1) else E1 + h
        k = rng.choice([-80, -54, -53, -52, -27, -26, -25, -24, -1, 0, 1, 20, 21, 22, 27, 28, 49, 50, 51, 52])
        ea = k + max(E1, E2) - 150
    eu, ed1 = stats.split_exponent(rng, E1)
    ev, ed2 = stats.split_exponent(rng, E2)
    return tuple(word(rng, e, short) for e in (ea, eu, ed1, ev, ed2))


def _normal(rng: random.Random, e_low: int = 1, e_high: int = 254) -> int:
    """Normal word with a full, short or all-ones significand."""
    kind = rng.random()
    if kind < 0.3:
        m = 1 << 23
        for _ in range(rng.randint(0, 3)):
            m |= 1 << rng.randint(0, 22)
    elif kind < 0.4:
        m = (1 << 24) - 1 - rng.randint(0, 3)
    else:
        m = rng.randint(1 << 23, (1 << 24) - 1)
    return (rng.getrandbits(1) << 31) | (rng.randint(e_low, e_high) << 23) | (m & 0x7FFFFF)


def gen_cancel(rng: random.Random):
    """Exact cancellations of two terms, ties of the larger product and terms far below."""
    kind = rng.randrange(5)
    if kind == 0:
        # products cancel exactly, the addend anywhere
        u, d1 = _normal(rng), _normal(rng, 20, 230)
        v, d2 = (u ^ 0x80000000, d1) if rng.getrandbits(1) else (d1 ^ 0x80000000, u)
        return _normal(rng), u, d1, v, d2
    if kind == 1:
        # a0 cancels a product of short significands, the other product anywhere
        for _ in range(100):
            eu, ed = rng.randint(40, 210), rng.randint(40, 210)
            mu = (1 << 23) | (rng.getrandbits(3) << 20)
            md = (1 << 23) | (rng.getrandbits(3) << 20)
            p = mu * md
            drop = p.bit_length() - 24
            ea = drop + eu + ed - 150
            if p & ((1 << drop) - 1) == 0 and 1 <= ea <= 254:
                su = rng.getrandbits(1)
                a0 = ((1 - su) << 31) | (ea << 23) | ((p >> drop) & 0x7FFFFF)
                pair = ((su << 31) | (eu << 23) | (mu & 0x7FFFFF), (ed << 23) | (md & 0x7FFFFF))
                other = (_normal(rng), _normal(rng))
                return (a0,) + (pair + other if rng.getrandbits(1) else other + pair)
    if kind == 2:
        # larger product on a halfway point, both other terms far below and close together
        e = rng.randint(120, 140) + rng.randint(120, 140) - 127 - rng.randint(30, 180)
        if 1 <= e <= 254:
            u = (rng.getrandbits(1) << 31) | (rng.randint(120, 140) << 23) | 1
            d1 = (rng.randint(120, 140) << 23) | (1 << 22)
            a0 = _normal(rng, e, e)
            v = ((1 - (a0 >> 31)) << 31) | (e << 23) | rng.getrandbits(23)
            d2 = (rng.randint(125, 129) << 23) | rng.getrandbits(23)
            return a0, u, d1, v, d2
    if kind == 3:
        # three terms near one another
        e = rng.randint(100, 150)
        return (_normal(rng, e - 2, e + 2), _normal(rng, e, e), _normal(rng, 127, 127),
                _normal(rng, e, e), _normal(rng, 127, 127))
    # tiny sums that flush, with the sign of the exact sum
    return tuple(_normal(rng, 1, 90 if i else 40) for i in range(5))


CLASSES = dict(stats.CLASSES)
CLASSES.update(special=gen_special, extreme=gen_extreme, edges=gen_edges, cancel=gen_cancel)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=200000, help="vectors in all (default 200000)")
    parser.add_argument("--seed", default="1", help="random seed (default 1)")
    parser.add_argument("--classes", default=",".join(CLASSES),
                        help="comma-separated operand classes (default all)")
    parser.add_argument("out", help="output file, in the format of tests/cases/lane_vectors.hex")
    args = parser.parse_args(argv)

    names = args.classes.split(",")
    each = args.count // len(names)
    start = time.monotonic()
    with open(args.out, "w") as out:
        out.write(f"// random lane vectors: seed {args.seed}, {each} per class of {', '.join(names)}\n")
        for name in names:
            rng = random.Random(f"{args.seed}:{name}")
            for _ in range(each):
                ops = CLASSES[name](rng)
                words = [x & 0xFFFFFFFF for x in ops] + [fp32.lane(*ops)]
                out.write("".join(f"{x:08X}" for x in words) + "\n")
            print(f"  {name:<8} {each} vectors", flush=True)
    print(f"{each * len(names)} vectors in {args.out} ({time.monotonic() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
