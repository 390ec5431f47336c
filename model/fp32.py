"""Fowey-ASU FP32 reference arithmetic"""

from __future__ import annotations

from fractions import Fraction
from typing import NamedTuple

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

# lane field, from "Field" in Lane and delta arithmetic
FIELD_LOW = 76          # field bit 0 lies 76 places below the larger product's lowest bit
WINDOW_LOW = 53         # the window starts 53 places below it
ADDEND_ABOVE = 51       # addend place from which the result is a0
ADDEND_NEAR = 21        # addend place from which the addend may cancel the larger product
SMALL_NEAR = 3          # product distance up to which the products may cancel
SMALL_STOP = 74         # lowest place of the smaller product below a near addend
ADDEND_STOP = -53       # lowest place of the addend below near products
TAIL_TOP = -3           # highest bit of a moved term below the larger product alone
MOVED_COUNT = 100       # leading-digit count from which the lead lies in a moved term
EXP_OFFSET = 99         # e_r = E - 99 - count

NAN, INF, ZERO, NORMAL = "nan", "inf", "zero", "normal"


class Operand(NamedTuple):
    """Classified FP32 input, where m is 2^23 + f for a normal and 0 otherwise."""
    cls: str
    s: int
    e: int
    m: int


def fields(x: int) -> tuple[int, int, int]:
    """Sign, biased exponent and fraction of a pattern."""
    x &= 0xFFFFFFFF
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def classify(x: int) -> Operand:
    """Classify an input word as in the operand format table."""
    s, e, f = fields(x)
    if e == 255:
        return Operand(NAN if f else INF, s, e, 0)
    if e == 0:
        return Operand(ZERO, s, 0, 0)      # denormals are flushed
    return Operand(NORMAL, s, e, (1 << 23) | f)


def zero(s: int) -> int:
    return NEG_ZERO if s else POS_ZERO


def inf(s: int) -> int:
    return NEG_INF if s else POS_INF


def pack(s: int, e: int, q: int) -> int:
    """Normal result word from sign, biased exponent 1..254 and q in [2^23, 2^24)."""
    assert 1 <= e <= 254 and (1 << 23) <= q < (1 << 24)
    return (s << 31) | (e << 23) | (q & 0x7FFFFF)


def round_exact(s: int, M: int, scale: int) -> int:
    """Round (-1)^s * M * 2^scale (M > 0) to FP32, then overflow and flush."""
    # round to nearest even, 24 bits
    n = M.bit_length()
    if n <= 24:
        q = M << (24 - n)
    else:
        c = n - 24
        q = M >> c
        g = (M >> (c - 1)) & 1
        st = 1 if M & ((1 << (c - 1)) - 1) else 0
        if g and (st or (q & 1)):
            q += 1
            if q == 1 << 24:
                q = 1 << 23
                n += 1

    # overflow and output flush, with the value q * 2^(e - 150)
    e = n - 24 + scale + 150
    if e >= 255:
        return inf(s)
    if e <= 0:
        return zero(s)
    return pack(s, e, q)


def delta_sub(a1: int, a0: int) -> int:
    """Delta unit difference a1 - a0 ("Delta unit" in Lane and delta arithmetic)."""
    x, y = classify(a1), classify(a0)
    if x.cls == NAN or y.cls == NAN:
        return QNAN

    # subtract as a1 + (-a0)
    negated_sign = y.s ^ 1

    # infinities
    if x.cls == INF and y.cls == INF:
        return QNAN if x.s == y.s else inf(x.s)
    if x.cls == INF:
        return inf(x.s)
    if y.cls == INF:
        return inf(negated_sign)

    # zeros and flushed denormals
    if x.cls == ZERO and y.cls == ZERO:
        # IEEE 754 round to nearest gives -0 only when both addends are -0.
        return NEG_ZERO if (x.s and negated_sign) else POS_ZERO
    if y.cls == ZERO:
        return a1 & 0xFFFFFFFF
    if x.cls == ZERO:
        return (a0 ^ 0x80000000) & 0xFFFFFFFF

    # exact difference on the grid of the smaller exponent
    e_min = min(x.e, y.e)
    D = ((-1) ** x.s) * (x.m << (x.e - e_min)) + ((-1) ** negated_sign) * (y.m << (y.e - e_min))
    if D == 0:
        return POS_ZERO
    s = 1 if D < 0 else 0
    return round_exact(s, abs(D), e_min - 150)


class Product(NamedTuple):
    """Finite product term, with every field 0 for a zero product."""
    zero: bool
    s: int
    mu: int     # multiplier significand (u or v)
    md: int     # multiplicand significand (d1 or d2)
    E: int      # e_u + e_d


def special(a0: Operand, u: Operand, d1: Operand, v: Operand, d2: Operand):
    """Special-value checks 1 to 3, giving a result word, or None when all terms are finite."""
    # NaN inputs
    if NAN in (a0.cls, u.cls, d1.cls, v.cls, d2.cls):
        return QNAN

    # infinity times zero
    for p, q in ((u, d1), (v, d2)):
        if (p.cls == INF and q.cls == ZERO) or (p.cls == ZERO and q.cls == INF):
            return QNAN

    # signs of the infinite terms
    signs = set()
    for p, q in ((u, d1), (v, d2)):
        if p.cls == INF or q.cls == INF:
            signs.add(p.s ^ q.s)
    if a0.cls == INF:
        signs.add(a0.s)
    if len(signs) == 2:
        return QNAN
    if signs:
        return inf(signs.pop())
    return None


def product(p: Operand, d: Operand) -> Product:
    """Finite product term of multiplier p and multiplicand d."""
    if p.cls == ZERO or d.cls == ZERO:
        return Product(True, 0, 0, 0, 0)
    return Product(False, p.s ^ d.s, p.m, d.m, p.e + d.e)


def places(big: Product, small: Product, a0: Operand):
    """Places of the smaller product and the addend, and the exponent correction
    ("Term places" in Lane and delta arithmetic). Returns (h, k, correction, case),
    or None when the result is a0."""
    E = big.E
    has_small = not small.zero
    has_addend = a0.cls != ZERO
    h = E - small.E if has_small else 0
    k = a0.e - E + 150 if has_addend else 0
    if has_addend and k >= ADDEND_ABOVE:
        return None

    # addend near or above the larger product
    if has_addend and k >= ADDEND_NEAR:
        place = min(h, SMALL_STOP)
        return place, k, h - place, "addend near"

    # products near each other
    if has_small and h <= SMALL_NEAR:
        place = max(k, ADDEND_STOP)
        return h, place, place - k, "products near"

    # the larger product alone on top, the smaller product next
    if has_small and (not has_addend or 47 - h >= k + 23):
        lift = max(0, h - (47 - TAIL_TOP))
        place = h - lift
        addend = max(k + lift, -place + TAIL_TOP - 23)
        return place, addend, 0, "product tail"

    # the larger product alone on top, the addend next
    lift = max(0, TAIL_TOP - 23 - k)
    addend = k + lift
    place = min(h - lift, 47 - TAIL_TOP - min(0, addend))
    return place, addend, 0, "addend tail"


def lane(a0: int, u: int, d1: int, v: int, d2: int, trace: dict | None = None) -> int:
    """Lane result a0 + u*d1 + v*d2, the exact sum rounded once.

    A dict passed as ``trace`` receives the case and E, h, k, the correction,
    the window word Z and the sticky bit t, for comparison with RTL signals.
    """
    if trace is None:
        trace = {}
    A, U, D1, V, D2 = (classify(x) for x in (a0, u, d1, v, d2))
    result = special(A, U, D1, V, D2)
    if result is not None:
        trace["step"] = "special"
        return result

    # finite terms
    p1, p2 = product(U, D1), product(V, D2)
    if p1.zero and p2.zero:
        trace["step"] = "products zero"
        return POS_ZERO if A.cls == ZERO else a0 & 0xFFFFFFFF

    # the larger product by exponent sum, the first on a tie
    first = p2.zero or (not p1.zero and p1.E >= p2.E)
    big, small = (p1, p2) if first else (p2, p1)
    E = big.E
    placed = places(big, small, A)
    if placed is None:
        trace.update(step="addend above", E=E)
        return a0 & 0xFFFFFFFF
    h, k, correction, case = placed

    # exact field sum, bit 0 at place -76
    F = 0
    for sign, magnitude, place in ((big.s, big.mu * big.md, 0),
                                   (small.s, small.mu * small.md, -h),
                                   (A.s, A.m, k)):
        term = magnitude << (place + FIELD_LOW)
        F += -term if sign else term

    # window word and the sticky bit of the field below it
    Z = F >> (FIELD_LOW - WINDOW_LOW)
    t = 1 if F & ((1 << (FIELD_LOW - WINDOW_LOW)) - 1) else 0
    trace.update(step=case, E=E, h=h, k=k, correction=correction, Z=Z, t=t)
    if Z == 0 and not t:
        return POS_ZERO

    # magnitude and leading-digit count, the lead at place 74 - count
    s = 1 if Z < 0 else 0
    M = -Z - t if s else Z
    n = M.bit_length()
    count = 127 - (n - 1)
    e_r = E - EXP_OFFSET - count
    if count >= MOVED_COUNT:
        e_r -= correction

    # round to nearest even, 24 bits
    if n <= 24:
        q = M << (24 - n)
    else:
        c = n - 24
        q = M >> c
        g = (M >> (c - 1)) & 1
        st = 1 if (M & ((1 << (c - 1)) - 1)) or t else 0
        if g and (st or (q & 1)):
            q += 1
            if q == 1 << 24:
                q = 1 << 23
                e_r += 1

    # overflow and output flush
    if e_r >= 255:
        return inf(s)
    if e_r <= 0:
        return zero(s)
    return pack(s, e_r, q)


def value(x: Operand) -> Fraction:
    """Exact value of a finite classified operand."""
    if x.cls == ZERO:
        return Fraction(0)
    v = Fraction(x.m) * Fraction(2) ** (x.e - 150)
    return -v if x.s else v


def round_fraction(S: Fraction) -> int:
    """Correctly round a nonzero rational to FP32, flushing after rounding."""
    s = 1 if S < 0 else 0
    num, den = abs(S.numerator), S.denominator

    def scaled(b):
        return (num, den << b) if b >= 0 else (num << -b, den)

    # find b with 2^23 <= |S| / 2^b < 2^24
    b = num.bit_length() - den.bit_length() - 24
    while True:
        n, d = scaled(b)
        if n >= d << 24:
            b += 1
        elif n < d << 23:
            b -= 1
        else:
            break

    # round half to even
    q, rem = divmod(n, d)
    if 2 * rem > d or (2 * rem == d and q & 1):
        q += 1
        if q == 1 << 24:
            q = 1 << 23
            b += 1

    # overflow and output flush, with the value q * 2^b
    e = b + 150
    if e >= 255:
        return inf(s)
    if e <= 0:
        return zero(s)
    return pack(s, e, q)


def correctly_rounded(a0: int, u: int, d1: int, v: int, d2: int) -> int:
    """Correctly rounded a0 + u*d1 + v*d2 with flushed inputs and the lane's special values."""
    A, U, D1, V, D2 = (classify(x) for x in (a0, u, d1, v, d2))
    result = special(A, U, D1, V, D2)
    if result is not None:
        return result

    # An exact zero sum gives +0, as in the lane.
    S = value(A) + value(U) * value(D1) + value(V) * value(D2)
    if S == 0:
        return POS_ZERO
    return round_fraction(S)


def f32_value(x: int):
    """Value of a pattern as a Fraction, or "nan", "+inf" or "-inf"."""
    c = classify(x)
    if c.cls == NAN:
        return "nan"
    if c.cls == INF:
        return "-inf" if c.s else "+inf"
    return value(c)


def ulp_distance(a: int, b: int) -> int:
    """Units in the last place between two finite patterns, with +0 and -0 as one point."""
    def key(x):
        x &= 0xFFFFFFFF
        return -(x & 0x7FFFFFFF) if x >> 31 else x
    return abs(key(a) - key(b))
