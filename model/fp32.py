"""Fowey-ASU FP32 reference arithmetic"""

from __future__ import annotations

from fractions import Fraction
from typing import NamedTuple

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

# lane window, from "Window" in Lane and delta arithmetic
MUL_SHIFT = 26          # multiplicand placed at window bit 26
ALIGN_ZERO = 50         # shift that moves the whole multiplicand out
ADDEND_OFFSET = 176     # k = e_a - E + 176
ADDEND_ABOVE = 77       # k from which the result is a0
EXP_OFFSET = 200        # e_r = n + E - 200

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


def align_product(p: Product, E: int) -> tuple[int, int]:
    """Aligned product term (Q_i, t_i), with the multiplicand truncated before the multiply."""
    if p.zero:
        return 0, 0
    h = E - p.E
    wide = p.md << MUL_SHIFT
    if h >= ALIGN_ZERO:
        A = 0
    else:
        A = wide >> h
    t = 1 if wide & ((1 << h) - 1) else 0
    return A * p.mu, t


def align_addend(a0: Operand, E: int):
    """Aligned addend (R, t_a), or None when the addend lies above the window."""
    if a0.cls == ZERO:
        return 0, 0
    k = a0.e - E + ADDEND_OFFSET
    if k >= ADDEND_ABOVE:
        return None
    if k >= 0:
        return a0.m << k, 0
    R = a0.m >> -k
    t = 1 if a0.m & ((1 << -k) - 1) else 0
    return R, t


def window_sum(terms) -> int:
    """Exact signed sum Z of (sign, magnitude) terms."""
    return sum(-mag if s else mag for s, mag in terms)


def round_window(Z: int, t: int, E: int) -> int:
    """Round the window sum Z to FP32 (steps 2 to 7 of "Sum and rounding")."""
    if Z == 0:
        return POS_ZERO
    s = 1 if Z < 0 else 0
    M = abs(Z)

    # round to nearest even, 24 bits
    n = M.bit_length()
    if n <= 24:
        # Ignore t for a sum of 24 bits or fewer. The lost bits are one of
        # the deviations listed in Lane and delta arithmetic.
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
                n += 1

    # overflow and output flush
    e_r = n + E - EXP_OFFSET
    if e_r >= 255:
        return inf(s)
    if e_r <= 0:
        return zero(s)
    return pack(s, e_r, q)


def lane(a0: int, u: int, d1: int, v: int, d2: int, trace: dict | None = None) -> int:
    """Lane result a0 + u*d1 + v*d2.

    A dict passed as ``trace`` receives the step taken and E, h1, h2, k,
    Q1, Q2, R, t and Z, for comparison with RTL signals.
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

    # reference exponent over the nonzero products
    E = max(p.E for p in (p1, p2) if not p.zero)
    trace.update(E=E, h1=None if p1.zero else E - p1.E, h2=None if p2.zero else E - p2.E,
                 k=None if A.cls == ZERO else A.e - E + ADDEND_OFFSET)

    # align the terms
    Q1, t1 = align_product(p1, E)
    Q2, t2 = align_product(p2, E)
    addend = align_addend(A, E)
    if addend is None:
        trace["step"] = "addend above"
        return a0 & 0xFFFFFFFF
    R, ta = addend

    # sum and round
    Z = window_sum(((p1.s, Q1), (p2.s, Q2), (A.s, R)))
    trace.update(step="window", Q1=Q1, Q2=Q2, R=R, t=t1 | t2 | ta, Z=Z)
    return round_window(Z, t1 | t2 | ta, E)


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
