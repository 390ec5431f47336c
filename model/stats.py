"""Lane against the correctly rounded sum"""

from __future__ import annotations

import argparse
import random
import sys
import time
from fractions import Fraction

from . import fp32

CLASS_HELP = """\
operand classes (product i has the exponent sum E_i = e_u + e_d):
  near     products within 26 binades of each other
  far      products 27 to 60 binades apart
  above    addend 20 to 40 binades above the larger product
  cancel   two large terms that nearly cancel, and a small third term
  random   random 32-bit patterns for all five operands

Differences are counted in units in the last place along the ordered FP32
patterns, so +0 against the smallest normal counts 2^23.
"""


def normal(rng: random.Random, e: int, s: int | None = None) -> int:
    """Random normal pattern with biased exponent e, clamped to 1..254."""
    e = max(1, min(254, e))
    if s is None:
        s = rng.getrandbits(1)
    return (s << 31) | (e << 23) | rng.getrandbits(23)


def split_exponent(rng: random.Random, E: int) -> tuple[int, int]:
    """Two biased exponents in 1..254 whose sum is E, clamped to 2..508."""
    E = max(2, min(508, E))
    lo, hi = max(1, E - 254), min(254, E - 1)
    e1 = rng.randint(lo, hi)
    return e1, E - e1


def product_exponents(rng: random.Random, hmin: int, hmax: int) -> tuple[int, int]:
    """Exponent sums (E_1, E_2) with |E_1 - E_2| in hmin..hmax."""
    # Keep E_1 in 200..308 so that most results are normal.
    E1 = rng.randint(200, 308)
    h = rng.randint(hmin, hmax)
    E2 = E1 - h if rng.getrandbits(1) else E1 + h
    if not 2 <= E2 <= 508:
        E2 = E1 - h if E2 > 508 else E1 + h
    if rng.getrandbits(1):
        E1, E2 = E2, E1
    return E1, E2


def products_with(rng: random.Random, E1: int, E2: int):
    """Random u, d1, v and d2 for the exponent sums E1 and E2."""
    eu, ed1 = split_exponent(rng, E1)
    ev, ed2 = split_exponent(rng, E2)
    return normal(rng, eu), normal(rng, ed1), normal(rng, ev), normal(rng, ed2)


def addend_near(rng: random.Random, E: int) -> int:
    """a0 from 40 binades below to 30 above the product at E, or a zero one time in sixteen."""
    if rng.randrange(16) == 0:
        return rng.getrandbits(1) << 31
    # A product with exponent sum E lies in binade E - 254.
    return normal(rng, E - 254 + 127 + rng.randint(-40, 30))


def gen_near(rng: random.Random):
    E1, E2 = product_exponents(rng, 0, 26)
    u, d1, v, d2 = products_with(rng, E1, E2)
    return addend_near(rng, max(E1, E2)), u, d1, v, d2


def gen_far(rng: random.Random):
    E1, E2 = product_exponents(rng, 27, 60)
    u, d1, v, d2 = products_with(rng, E1, E2)
    return addend_near(rng, max(E1, E2)), u, d1, v, d2


def gen_above(rng: random.Random):
    E1, E2 = product_exponents(rng, 0, 26)
    u, d1, v, d2 = products_with(rng, E1, E2)
    E = max(E1, E2)
    a0 = normal(rng, E - 254 + 127 + rng.randint(20, 40))
    return a0, u, d1, v, d2


def neg_rounded(x: Fraction) -> int:
    """Pattern of -x correctly rounded and flushed, or +0 for x = 0."""
    if x == 0:
        return 0
    return fp32.round_fraction(-x)


def nudge(rng: random.Random, w: int, spread: int = 2) -> int:
    """Move a normal pattern by a few ulps, staying normal."""
    if not 1 <= (w >> 23) & 0xFF <= 254:
        return w
    m = (w & 0x7FFFFFFF) + rng.randint(-spread, spread)
    m = max(0x00800000, min(0x7F7FFFFF, m))
    return (w & 0x80000000) | m


def gen_cancel(rng: random.Random):
    """Deep cancellation, with two large terms that nearly cancel."""
    value_of = lambda w: fp32.value(fp32.classify(w))

    # product 1
    E1 = rng.randint(200, 308)
    eu, ed1 = split_exponent(rng, E1)
    u, d1 = normal(rng, eu), normal(rng, ed1)
    p1 = value_of(u) * value_of(d1)

    # second large term
    kind = rng.randrange(3)
    if kind == 0:
        # cancel with product 2, small a0
        ev = rng.randint(max(1, E1 - 254 - 20), min(254, E1 - 254 + 140))
        v = normal(rng, ev)
        d2 = nudge(rng, neg_rounded(p1 / value_of(v)))
        a0 = normal(rng, E1 - 254 + 127 - rng.randint(5, 70))
    elif kind == 1:
        # cancel with a0, small product 2
        a0 = nudge(rng, neg_rounded(p1))
        E2 = E1 - rng.randint(0, 60)
        ev, ed2 = split_exponent(rng, E2)
        v, d2 = normal(rng, ev), normal(rng, ed2)
    else:
        # cancel with a0 and product 2 together
        a0 = normal(rng, E1 - 254 + 127 + rng.randint(-1, 1))
        ev = rng.randint(max(1, E1 - 254 - 20), min(254, E1 - 254 + 140))
        v = normal(rng, ev)
        d2 = nudge(rng, neg_rounded((p1 + value_of(a0)) / value_of(v)), 4)
    return a0, u, d1, v, d2


def gen_random(rng: random.Random):
    return tuple(rng.getrandbits(32) for _ in range(5))


CLASSES = {
    "near": gen_near,
    "far": gen_far,
    "above": gen_above,
    "cancel": gen_cancel,
    "random": gen_random,
}


def run_class(name, gen, trials, rng, progress=None):
    """(trials, differing, largest difference in ulps, an example of the largest)."""
    differing, worst, example = 0, 0, None
    step = max(1, trials // 4)
    for i in range(trials):
        ops = gen(rng)
        lane_result = fp32.lane(*ops)
        rounded = fp32.correctly_rounded(*ops)
        if lane_result != rounded:
            differing += 1
            distance = fp32.ulp_distance(lane_result, rounded)
            if distance > worst:
                worst, example = distance, (ops, lane_result, rounded)
        if progress and (i + 1) % step == 0:
            progress(f"  {name:<7} {i + 1:>7}/{trials}  differ {differing}")
    return trials, differing, worst, example


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(
        prog="python3 -m model.stats",
        description="Compare the lane result with the correctly rounded sum on random operands, by class.",
        epilog=CLASS_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--trials", type=int, default=40000, help="operand sets per class (default 40000)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    args = parser.parse_args(argv)

    # run every class
    say = lambda s: print(s, flush=True)
    say(f"lane versus correctly rounded, {args.trials} trials per class, seed {args.seed}")
    start = time.monotonic()
    rows = []
    for name, gen in CLASSES.items():
        rng = random.Random(f"{args.seed}:{name}")
        rows.append((name,) + run_class(name, gen, args.trials, rng, say))
    say(f"done in {time.monotonic() - start:.1f} s\n")

    # summary table
    say(f"{'class':<8} {'trials':>8} {'differ':>8} {'rate':>10} {'max ulps':>10}")
    for name, trials, differing, worst, _ in rows:
        say(f"{name:<8} {trials:>8} {differing:>8} {differing / trials:>10.2e} {worst:>10}")

    # largest difference per class
    examples = [(name, example) for name, _, _, _, example in rows if example]
    if examples:
        say("\nlargest difference per class (a0 u d1 v d2 -> lane, correctly rounded):")
        for name, (ops, lane_result, rounded) in examples:
            say(f"{name:<8} " + " ".join(f"{x:08X}" for x in ops) + f" -> {lane_result:08X}, {rounded:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
