"""Reference model tests"""

import os
import random
import struct
import sys
from fractions import Fraction

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import block, fp32, gen_cases, stats  # noqa: E402
from model.block import Block, prim, vert  # noqa: E402

QNAN, INF, NEG_INF = 0x7FC00000, 0x7F800000, 0xFF800000
ONE, MAX_NORMAL, MIN_NORMAL, NEG = 0x3F800000, 0x7F7FFFFF, 0x00800000, 0x80000000


def f(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def p2(n, s=0, frac=0):
    return (s << 31) | ((n + 127) << 23) | frac


def test_classify():
    assert fp32.classify(0x7FC00000).cls == "nan"
    assert fp32.classify(0xFF800001).cls == "nan"
    assert fp32.classify(0xFF800000) == fp32.Operand("inf", 1, 255, 0)
    assert fp32.classify(0x807FFFFF) == fp32.Operand("zero", 1, 0, 0)
    assert fp32.classify(0x3F800001) == fp32.Operand("normal", 0, 127, (1 << 23) + 1)


def test_lane_special_values():
    cases = [
        # rule 1, NaN anywhere
        ((0x7F800001, ONE, ONE, ONE, ONE), QNAN),
        ((ONE, ONE, ONE, ONE, 0xFFC00000), QNAN),
        ((INF, 0x7FC00000, INF, 0, INF), QNAN),
        # rule 2, infinity times zero or denormal
        ((ONE, INF, 0, ONE, ONE), QNAN),
        ((ONE, ONE, ONE, 0x00000001, NEG_INF), QNAN),
        ((INF, NEG, INF, ONE, ONE), QNAN),
        # rule 3, infinite terms
        ((ONE, INF, f(-2.0), ONE, ONE), NEG_INF),
        ((ONE, NEG_INF, NEG_INF, ONE, ONE), INF),
        ((INF, ONE, ONE, MAX_NORMAL, MAX_NORMAL), INF),
        ((NEG_INF, 0, 0, 0, 0), NEG_INF),
        ((INF, NEG_INF, ONE, ONE, ONE), QNAN),
        ((ONE, INF, ONE, INF, f(-1.0)), QNAN),
        ((NEG_INF, INF, f(-1.0), ONE, NEG_INF), NEG_INF),
    ]
    for ops, want in cases:
        assert fp32.lane(*ops) == want, ops
        assert fp32.correctly_rounded(*ops) == want, ops


def test_lane_zeros_and_flush():
    cases = [
        # both products zero
        ((f(-1.5), 0, ONE, 0x00000001, ONE), f(-1.5)),
        ((NEG, 0, ONE, NEG, ONE), 0),
        ((0x807FFFFF, 0, ONE, NEG, ONE), 0),
        # exact zero sum
        ((f(-1.0), ONE, ONE, 0, 0), 0),
        ((NEG, f(3.0), f(5.0), f(5.0), f(-3.0)), 0),
        # output flush, judged after rounding
        ((0, p2(-63), p2(-64), 0, 0), 0),
        ((0, p2(-63, 1), p2(-64), 0, 0), NEG),
        ((MIN_NORMAL, p2(-75), p2(-75, 1), 0, 0), 0),               # 2^-126 - 2^-150
        ((MIN_NORMAL | NEG, p2(-75), p2(-75), 0, 0), NEG),
        ((MIN_NORMAL, p2(-75), p2(-76, 1), 0, 0), MIN_NORMAL),      # tie rounds up to 2^-126
        ((0, p2(-63), p2(-63), 0, 0), MIN_NORMAL),
        # overflow
        ((0, MAX_NORMAL, MAX_NORMAL, 0, 0), INF),
        ((0, MAX_NORMAL | NEG, MAX_NORMAL, 0, 0), NEG_INF),
        ((MAX_NORMAL, ONE, p2(103), 0, 0), INF),                    # tie, odd, up to infinity
        ((MAX_NORMAL, ONE, p2(102, 0, 0x7FFFFF), 0, 0), MAX_NORMAL),
    ]
    for ops, want in cases:
        assert fp32.lane(*ops) == want, [hex(x) for x in ops]
        assert fp32.correctly_rounded(*ops) == want, [hex(x) for x in ops]


def test_lane_ties():
    cases = [
        ((ONE, ONE, p2(-24), 0, 0), ONE),                  # tie, even, down
        ((p2(0, 0, 1), ONE, p2(-24), 0, 0), p2(0, 0, 2)),  # tie, odd, up
        ((f(-1.0), ONE, p2(-24, 1), 0, 0), f(-1.0)),
        ((ONE, ONE, p2(-24, 0, 1), 0, 0), p2(0, 0, 1)),
        ((ONE, ONE, p2(-25, 0, 0x7FFFFF), 0, 0), ONE),
        ((p2(0, 0, 0x7FFFFF), ONE, p2(-24), 0, 0), f(2.0)),  # carry into the next binade
        ((ONE, ONE, p2(-24), p2(-20), p2(-40)), p2(0, 0, 1)),  # tie plus a far positive term
        ((f(3.0), ONE, p2(-24), ONE, p2(-24)), f(3.0)),      # 3 + 2^-23, tie, even
        ((f(3.0), ONE, p2(-24), ONE, p2(-23)), p2(1, 0, 0x400001)),
    ]
    for ops, want in cases:
        assert fp32.lane(*ops) == want, [hex(x) for x in ops]
        assert fp32.correctly_rounded(*ops) == want, [hex(x) for x in ops]


def test_review_cases():
    ops = (0, ONE, ONE, f(1.5), 0x3E000003)
    assert fp32.correctly_rounded(*ops) == 0x3F980001
    assert fp32.lane(*ops) == 0x3F980001

    ops = (ONE, f(0.5), p2(100), f(-0.5), p2(100))
    assert fp32.lane(*ops) == ONE
    assert fp32.correctly_rounded(*ops) == ONE

    ops = (0, 0x3FFFF399, 0x3FB605A5, 0x3FE71551, 0x2C44A498)
    assert fp32.lane(*ops) == 0x4035FCD4
    assert fp32.correctly_rounded(*ops) == 0x4035FCD4


def test_exact_cancellation_and_far_terms():
    cases = [
        (ONE, ONE, p2(-24), p2(-40), p2(-40, 1)),      # tie less a far term rounds down
        (p2(0, 0, 1), ONE, p2(54), f(-1.0), p2(54)),   # products cancel, a0 remains
        (p2(20, 1), p2(10), p2(10), p2(-60, 0, 0x1234), p2(-40, 1, 0x777)),  # a0 cancels a product
        (p2(-100, 1, 0x2A), p2(60), p2(60), p2(60, 1), p2(60)),
        (p2(28), ONE, ONE, ONE, ONE),                  # addend far above the products
    ]
    for ops in cases:
        assert fp32.lane(*ops) == fp32.correctly_rounded(*ops), [hex(x) for x in ops]


def _spread(rng):
    """Operands with a wide spread of exponents, short fractions and exact cancellations."""
    def word(e):
        frac = rng.getrandbits(4) << 19 if rng.getrandbits(1) else rng.getrandbits(23)
        return (rng.getrandbits(1) << 31) | (max(1, min(254, e)) << 23) | frac

    ops = [word(rng.randint(1, 254)) for _ in range(5)]
    kind = rng.randrange(3)
    if kind == 1:
        ops[3], ops[4] = ops[1] ^ NEG, ops[2]           # products cancel exactly
    elif kind == 2:
        ops[1], ops[2] = word(rng.randint(64, 190)), p2(0)   # a0 against u * 1.0
        ops[0] = ops[1] ^ NEG
    return tuple(ops)


def test_lane_matches_correctly_rounded_wide_spread():
    rng = random.Random(11)
    for _ in range(20000):
        ops = _spread(rng)
        assert fp32.lane(*ops) == fp32.correctly_rounded(*ops), [hex(x) for x in ops]


def test_correctly_rounded_against_float64():
    """Correctly rounded a0 + u*d1 against numpy, on sums that float64 holds exactly."""
    rng = random.Random(5)
    exact_fp64 = 0
    for _ in range(3000):
        u = stats.normal(rng, rng.randint(100, 150))
        d1 = stats.normal(rng, rng.randint(100, 150))
        eu, ed = (u >> 23) & 0xFF, (d1 >> 23) & 0xFF
        a0 = stats.normal(rng, eu + ed - 127 + rng.randint(-4, 4))

        # skip sums that need more than 53 bits
        x = np.array([a0, u, d1], dtype=np.uint32).view(np.float32).astype(np.float64)
        sum64 = x[0] + x[1] * x[2]
        exact = sum([fp32.value(fp32.classify(a0)),
                     fp32.value(fp32.classify(u)) * fp32.value(fp32.classify(d1))])
        if sum64 == 0 or Fraction(float(sum64)) != exact:
            continue
        exact_fp64 += 1

        # one rounding to float32
        want = int(np.array([np.float32(sum64)]).view(np.uint32)[0])
        assert fp32.correctly_rounded(a0, u, d1, 0, 0) == want, [hex(a0), hex(u), hex(d1)]
    assert exact_fp64 > 1000


def _same_sign_near(rng, s):
    E1, E2 = stats.product_exponents(rng, 0, 26)
    u, d1, v, d2 = stats.products_with(rng, E1, E2)
    a0 = stats.addend_near(rng, max(E1, E2))

    # give every term the sign s
    with_sign = lambda w, t: (w & 0x7FFFFFFF) | (t << 31)
    return with_sign(a0, s), with_sign(u, s), with_sign(d1, 0), with_sign(v, s), with_sign(d2, 0)


def test_lane_matches_correctly_rounded_near_no_cancellation():
    rng = random.Random(7)
    for i in range(4000):
        ops = _same_sign_near(rng, i & 1)
        assert fp32.lane(*ops) == fp32.correctly_rounded(*ops), [hex(x) for x in ops]


def _ftz(w):
    return w & NEG if (w >> 23) & 0xFF == 0 else w


def _numpy_sub(a1, a0):
    x = np.array([_ftz(a1), _ftz(a0)], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        difference = np.float32(x[0] - x[1])
    if np.isnan(difference):
        return QNAN
    return _ftz(int(np.array([difference]).view(np.uint32)[0]))


def test_delta_against_numpy():
    rng = random.Random(11)
    normal_results = 0
    for i in range(30000):
        if i % 3 == 0:
            a1, a0 = rng.getrandbits(32), rng.getrandbits(32)
        elif i % 3 == 1:
            a1 = stats.normal(rng, rng.randint(1, 254))
            a0 = stats.nudge(rng, a1, 1 << rng.randint(0, 23)) ^ (NEG if rng.randrange(4) == 0 else 0)
        else:
            e = rng.randint(1, 254)
            a1, a0 = stats.normal(rng, e), stats.normal(rng, e + rng.randint(-30, 30))
        want = _numpy_sub(a1, a0)
        got = fp32.delta_sub(a1, a0)
        assert got == want, (hex(a1), hex(a0), hex(got), hex(want))
        normal_results += (got >> 23) & 0xFF not in (0, 255)
    assert normal_results > 15000


def test_delta_rules():
    assert fp32.delta_sub(INF, INF) == QNAN
    assert fp32.delta_sub(NEG_INF, NEG_INF) == QNAN
    assert fp32.delta_sub(INF, NEG_INF) == INF
    assert fp32.delta_sub(ONE, INF) == NEG_INF
    assert fp32.delta_sub(0x7F800001, ONE) == QNAN
    assert fp32.delta_sub(NEG, 0) == NEG               # -0 - +0 = -0
    assert fp32.delta_sub(0, 0) == 0
    assert fp32.delta_sub(NEG, NEG) == 0
    assert fp32.delta_sub(0x80000001, 0x00000005) == NEG   # denormals are zeros
    assert fp32.delta_sub(f(1.5), f(1.5)) == 0
    assert fp32.delta_sub(f(-1.5), f(-1.5)) == 0
    assert fp32.delta_sub(MAX_NORMAL, MAX_NORMAL | NEG) == INF
    assert fp32.delta_sub(0x00C00000, MIN_NORMAL) == 0          # 2^-127, flushed
    assert fp32.delta_sub(MIN_NORMAL, 0x00C00000) == NEG
    assert fp32.delta_sub(p2(-125), MIN_NORMAL) == MIN_NORMAL
    assert fp32.delta_sub(ONE, p2(-24, 1)) == ONE      # tie to even
    assert fp32.delta_sub(p2(0, 0, 1), p2(-24, 1)) == p2(0, 0, 2)


def _beat_words(slot, beat):
    return [f(1.0 + slot + 0.125 * (8 * beat + j)) for j in range(8)]


def _block_with_parents(slots=range(6), beats=4):
    asu = Block()
    for slot in slots:
        for k in range(beats):
            asu.parent_write(slot, k, _beat_words(slot, k))
    return asu


def test_block_results_and_order():
    asu = _block_with_parents()
    u, v = f(0.25), f(0.5)
    asu.descriptor(prim(3, 0, 1, 2, 5))
    asu.descriptor(prim(7, 3, 4, 5, 2))
    asu.descriptor(vert(3, u, v))
    asu.descriptor(vert(7, v, u, last=True))
    asu.descriptor(vert(3, v, v, last=True))
    words = asu.take_results()
    assert [w.comp for w in words] == [0, 1, 2, 3, 4, 0, 1, 0, 1, 2, 3, 4]
    assert [w.first for w in words] == [c == 0 for c in [0, 1, 2, 3, 4, 0, 1, 0, 1, 2, 3, 4]]
    assert [i for i, w in enumerate(words) if w.last] == [6, 11]
    assert [w.prim for w in words] == [0] * 5 + [1] * 2 + [0] * 5

    # values a0 + u*(a1 - a0) + v*(a2 - a0) per component
    component = lambda slot, c: _beat_words(slot, c // 8)[c % 8]
    operands = [((0, 1, 2), u, v)] * 5 + [((3, 4, 5), v, u)] * 2 + [((0, 1, 2), v, v)] * 5
    for word, (slots, weight_1, weight_2) in zip(words, operands):
        a0, a1, a2 = (component(slot, word.comp) for slot in slots)
        want = fp32.lane(a0, weight_1, fp32.delta_sub(a1, a0), weight_2, fp32.delta_sub(a2, a0))
        assert word.value == want

    assert asu.open_tags() == []
    assert asu.status == 0


def test_block_reference_counts_and_credits():
    asu = _block_with_parents()
    asu.descriptor(prim(0, 1, 1, 2, 4))           # slot 1 named twice
    assert asu.refcounts()[:3] == [0, 2, 1]
    asu.descriptor(prim(1, 1, 2, 2, 4))
    assert asu.refcounts()[:3] == [0, 3, 3]
    assert asu.credit(1, 3)
    assert not asu.credit(1, 1)                   # underflow, dropped
    assert asu.status == block.CREDIT
    assert asu.refcounts()[1] == 0

    asu.apb_write(block.REG_STATUS, block.CREDIT)
    assert asu.status == 0
    assert not asu.credit(2, 0)                   # zero references, dropped
    assert asu.status == block.CREDIT and asu.refcounts()[2] == 3
    assert asu.credit(data=block.credit_data(2, 2))
    assert asu.refcounts()[2] == 1


def test_block_error_drops():
    asu = _block_with_parents()
    asu.descriptor(vert(4, ONE, ONE, last=True))  # tag not open
    assert asu.take_results() == [] and asu.status == block.VERT_TAG
    asu.descriptor(0)                             # kind 00
    asu.descriptor(3 << 126)                      # kind 11
    assert asu.status == block.VERT_TAG | block.BAD_DESC

    # count above MAX_COUNT
    assert asu.apb_write(block.REG_LIMITS, 0x0000_0800) is False    # MAX_COUNT 8
    asu.descriptor(prim(2, 0, 1, 2, 9))           # dropped, no references
    assert asu.status & block.COUNT and asu.refcounts()[:3] == [0, 0, 0]
    asu.descriptor(vert(2, ONE, ONE))
    assert asu.take_results() == []
    asu.descriptor(prim(2, 0, 1, 2, 8))
    asu.descriptor(vert(2, ONE, ONE, last=True))
    assert len(asu.take_results()) == 8

    # register access
    asu.apb_write(block.REG_LIMITS, 0x0000_2800)
    assert asu.apb_read(block.REG_LIMITS) == (0x0000_2001, False)
    asu.apb_write(block.REG_STATUS, 0xFFFFFFFF)
    assert asu.apb_read(block.REG_STATUS)[0] == block.IDLE
    assert asu.apb_read(0x01C) == (0, True)
    assert asu.apb_read(block.REG_ID) == (0xA5A00103, False)
    assert asu.apb_read(block.REG_RESULTS) == (8, False)


def test_block_waits():
    asu = _block_with_parents()
    asu.descriptor(prim(5, 0, 1, 2, 3))
    asu.descriptor(vert(5, ONE, 0))
    asu.descriptor(prim(5, 3, 4, 5, 3))           # tag in use, waits with what follows
    asu.descriptor(vert(5, 0, ONE, last=True))
    assert len(asu.take_results()) == 3 and "tag 5" in asu.wait_reason

    asu.parent_write(0, 0, [ONE] * 8)             # slot 0 held, beat waits
    assert asu.status & block.HELD_SLOT
    asu.credit(0, 1)                              # count 0, beat written
    assert asu.slots[0].data[:8] == [ONE] * 8

    # The PRIM still waits on tag 5, whose last VERT is queued behind it.
    assert asu.open_tags() == [5] and len(asu.queue) == 2


def test_block_held_beat_and_prim_wait():
    asu = _block_with_parents()
    asu.descriptor(prim(1, 0, 1, 2, 8))
    asu.descriptor(vert(1, 0, 0, last=True))
    assert [w.value for w in asu.take_results()] == _beat_words(0, 0)

    asu.parent_write(0, 0, [f(2.0)] * 8)          # slot 0 still held, beat waits
    assert asu.status == block.HELD_SLOT
    asu.descriptor(prim(2, 0, 3, 4, 8))           # names slot 0, waits for the beat
    asu.descriptor(vert(2, 0, 0, last=True))      # waits behind it
    assert asu.status & block.PRIM_WAIT and asu.open_tags() == [] and asu.take_results() == []
    assert asu.refcounts()[:5] == [1, 1, 1, 0, 0]

    asu.credit(0, 1)                              # count 0, beat written and read by the PRIM
    assert asu.open_tags() == [] and asu.refcounts()[:5] == [1, 1, 1, 1, 1]
    assert [w.value for w in asu.take_results()] == [f(2.0)] * 8
    assert asu.warnings == []


def test_block_early_credit_makes_results_unknown():
    asu = _block_with_parents()
    asu.descriptor(prim(1, 0, 1, 2, 8))
    asu.credit(0, 1)                              # returned before the VERT
    asu.parent_write(0, 0, [f(2.0)] * 8)          # written while tag 1 is open
    asu.descriptor(vert(1, 0, 0, last=True))
    assert [w.value for w in asu.take_results()] == [None] * 8
    assert len(asu.warnings) == 1


def test_block_count_limit_255():
    asu = _block_with_parents()
    for _ in range(2):
        for t in range(32):
            asu.descriptor(prim(t, 0, 0, 0, 1))   # three references each
        for t in range(32):
            asu.descriptor(vert(t, 0, 0, last=True))
    for t in range(21):
        asu.descriptor(prim(t, 0, 0, 0, 1))
    assert asu.refcounts()[0] == 255

    asu.descriptor(prim(21, 0, 1, 1, 1))          # 256, waits
    assert asu.refcounts()[:2] == [255, 0] and "255" in asu.wait_reason
    asu.credit(0, 1)
    assert asu.refcounts()[:2] == [255, 2] and asu.wait_reason is None


def test_block_reset_and_unknown_data():
    asu = _block_with_parents()
    asu.descriptor(prim(0, 0, 1, 2, 4))
    asu.core_reset()
    assert asu.refcounts()[0] == 0 and asu.open_tags() == []
    asu.descriptor(prim(0, 0, 1, 2, 4))
    asu.descriptor(vert(0, ONE, ONE, last=True))
    assert [w.value for w in asu.take_results()] == [None] * 4     # not rewritten

    # components never written
    asu = _block_with_parents(beats=1)
    asu.descriptor(prim(0, 0, 1, 2, 10))
    asu.descriptor(vert(0, ONE, ONE, last=True))
    values = [w.value for w in asu.take_results()]
    assert None not in values[:8] and values[8:] == [None, None]


def test_block_beats():
    asu = _block_with_parents()
    asu.descriptor(prim(0, 0, 1, 2, 4))
    asu.descriptor(prim(1, 3, 4, 5, 2))
    asu.descriptor(vert(0, ONE, 0))
    asu.descriptor(vert(0, 0, ONE))
    asu.descriptor(vert(1, ONE, ONE, last=True))
    asu.descriptor(vert(0, ONE, ONE, last=True))
    words = asu.take_results()
    beats = block.pack_beats(words)
    assert [beat.mask for beat in beats] == [7, 7, 3, 3, 7, 1]
    assert [beat.first for beat in beats] == [1, 2, 0, 1, 1, 0]
    assert [beat.last for beat in beats] == [False, False, False, True, False, True]
    assert block.check_beats(words, beats) == []
    assert block.check_beats(words, block.pack_beats(words, 1), 1) == []

    # beat across two primitives
    broken = list(beats)
    broken[2] = broken[2]._replace(mask=7, data=broken[2].data[:2] + [beats[3].data[0], 0])
    assert any("two primitives" in e for e in block.check_beats(words, broken))

    # wrong res_last
    broken = list(beats)
    broken[3] = broken[3]._replace(last=False)
    assert any("res_last" in e for e in block.check_beats(words, broken))

    # gap in the mask
    broken = list(beats)
    broken[0] = broken[0]._replace(mask=5)
    assert block.check_beats(words, broken)


def test_descriptor_encoding():
    data = prim(31, 63, 1, 62, 32)
    primitive = block.decode(data)
    assert (primitive.tag, primitive.slots, primitive.count) == (31, (63, 1, 62), 32)
    assert (data >> 126) == 1 and (data >> 23) & 0x1F == 31

    vertex = block.decode(vert(9, 0xDEADBEEF, 0x12345678, True) | (0x3F << 100))   # reserved bits set
    assert (vertex.tag, vertex.u, vertex.v, vertex.last) == (9, 0xDEADBEEF, 0x12345678, True)


def test_cases_up_to_date():
    files = gen_cases.build()
    for name, text in files.items():
        path = os.path.join(ROOT, "tests", "cases", name)
        with open(path) as file:
            assert file.read() == text, f"{path} differs from model/gen_cases.py: run python3 -m model.gen_cases"

    # vector counts and widths
    lane = [line for line in files["lane_vectors.hex"].splitlines() if not line.startswith("//")]
    delta = [line for line in files["delta_vectors.hex"].splitlines() if not line.startswith("//")]
    assert len(lane) == gen_cases.LANE_VECTORS and all(len(line) == 48 for line in lane)
    assert len(delta) == gen_cases.DELTA_VECTORS and all(len(line) == 24 for line in delta)
    assert files["lane_vectors.hex"].startswith("// generated by model/gen_cases.py")
    assert "000000003F8000003F8000003FC000003E0000033F980001" in lane        # review case


if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    failed = 0
    for name in names:
        try:
            globals()[name]()
        except Exception as error:      # noqa: BLE001
            failed += 1
            print(f"FAILED {name}: {error!r}")
    print(f"{len(names) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
