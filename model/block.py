"""Fowey-ASU transaction model"""

from __future__ import annotations

from dataclasses import dataclass, field
from typing import NamedTuple, Optional

from . import fp32

SLOTS = 64
TAGS = 32
COMPONENTS = 32
LANES = 3
BEAT_WORDS = 8
MAX_REFS = 255

KIND_PRIM = 0b01
KIND_VERT = 0b10

# registers (byte addresses)
REG_ID = 0x000
REG_MODE = 0x004
REG_LIMITS = 0x008
REG_STATUS = 0x00C
REG_RESULTS = 0x010
REG_STALL_CYCLES = 0x014
REG_CONFLICT_CYCLES = 0x018

ID_VALUE = 0xA5A00100 | LANES
MODE_RESET = 0x00000031
LIMITS_RESET = 0x00002020
MODE_MASK = 0x00000031          # ENABLE (0), ACTIVE_LANES (5:4)
LIMITS_MASK = 0x00003F3F        # OPEN_PRIMS (5:0), MAX_COUNT (13:8)

# STATUS bits
BAD_DESC = 1 << 0
VERT_TAG = 1 << 1
COUNT = 1 << 2
CREDIT = 1 << 3
HELD_SLOT = 1 << 4
PRIM_WAIT = 1 << 5
CORE_RESET = 1 << 16
IDLE = 1 << 17
STATUS_W1C = 0x3F



def prim(tag: int, a0: int, a1: int, a2: int, count: int) -> int:
    """128-bit PRIM descriptor for a count of 1 to 32."""
    assert 0 <= tag < TAGS and all(0 <= s < SLOTS for s in (a0, a1, a2))
    assert 1 <= count <= COMPONENTS
    return (KIND_PRIM << 126) | ((count - 1) << 23) | (a2 << 17) | (a1 << 11) | (a0 << 5) | tag


def vert(tag: int, u: int, v: int, last: bool = False) -> int:
    """128-bit VERT descriptor with u and v as FP32 patterns."""
    assert 0 <= tag < TAGS
    return (KIND_VERT << 126) | ((v & 0xFFFFFFFF) << 64) | ((u & 0xFFFFFFFF) << 32) | (int(bool(last)) << 5) | tag


def credit_data(slot: int, refs: int) -> int:
    """8-bit cr_data with the slot in 5:0 and the references in 7:6."""
    return ((refs & 3) << 6) | (slot & 0x3F)


@dataclass
class Prim:
    tag: int
    slots: tuple
    count: int


@dataclass
class Vert:
    tag: int
    u: int
    v: int
    last: bool


def decode(data: int):
    """Prim or Vert from desc_data, or None for kinds 00 and 11."""
    kind = (data >> 126) & 3
    if kind == KIND_PRIM:
        slots = ((data >> 5) & 0x3F, (data >> 11) & 0x3F, (data >> 17) & 0x3F)
        return Prim(data & 0x1F, slots, ((data >> 23) & 0x1F) + 1)
    if kind == KIND_VERT:
        return Vert(data & 0x1F, (data >> 32) & 0xFFFFFFFF, (data >> 64) & 0xFFFFFFFF, bool((data >> 5) & 1))
    return None


class Word(NamedTuple):
    """One result word."""
    value: Optional[int]    # FP32 pattern, or None where the model cannot predict it
    first: bool             # res_first, component 0 of a vertex
    last: bool              # res_last, last component of the primitive's last VERT
    prim: int               # primitive serial number
    vert: int               # VERT serial number
    comp: int               # component


@dataclass
class OpenPrim:
    serial: int
    tag: int
    slots: tuple
    count: int
    d1: list
    d2: list
    unknown: bool = False       # a slot was written while open


@dataclass
class Slot:
    count: int = 0
    data: list = field(default_factory=lambda: [None] * COMPONENTS)
    held: list = field(default_factory=list)    # held beats as (beat, words)


class Block:
    """Transaction model of the block as specified in Fowey-ASU interface.

    Every event takes effect completely before the next one. Queue and
    buffer capacities, LIMITS.OPEN_PRIMS, the register crossing delay and
    the stall and conflict counters are not modelled.
    """

    def __init__(self):
        self.mode = MODE_RESET
        self.limits = LIMITS_RESET
        self.status = 0
        self.warnings: list[str] = []
        self.slots = [Slot() for _ in range(SLOTS)]
        self._core_reset()

    # resets and state

    def _core_reset(self):
        """Clear the queue, tags, counts, results and counters."""
        self.queue: list = []
        self.tags: dict[int, OpenPrim] = {}

        # The SRAM keeps its data, but the model treats it as unknown until
        # it is written again.
        for slot in self.slots:
            slot.count = 0
            slot.held = []
            slot.data = [None] * COMPONENTS

        self.results: list[Word] = []   # produced, not yet taken
        self.delivered = 0              # RESULTS counter
        self.prim_serial = 0
        self.vert_serial = 0
        self.wait_reason: Optional[str] = None

    def core_reset(self):
        self._core_reset()

    def apb_reset(self):
        self.mode, self.limits, self.status = MODE_RESET, LIMITS_RESET, 0

    @property
    def max_count(self) -> int:
        return (self.limits >> 8) & 0x3F

    @property
    def active_lanes(self) -> int:
        n = (self.mode >> 4) & 3
        return n if n else LANES

    @property
    def enabled(self) -> bool:
        return bool(self.mode & 1)

    def refcounts(self) -> list[int]:
        return [s.count for s in self.slots]

    def open_tags(self) -> list[int]:
        return sorted(self.tags)

    # interface events

    def parent_write(self, slot: int, beat: int, words) -> None:
        """Parent write beat with components 8*beat to 8*beat+7 of the slot."""
        assert 0 <= slot < SLOTS and 0 <= beat < COMPONENTS // BEAT_WORDS
        words = [w & 0xFFFFFFFF for w in words]
        assert len(words) == BEAT_WORDS

        # hold the beat while the slot has references
        slot_state = self.slots[slot]
        if slot_state.count > 0:
            slot_state.held.append((beat, words))
            self.status |= HELD_SLOT
        else:
            self._write(slot, beat, words)
        self._drain()

    def descriptor(self, data: int) -> None:
        """Accepted descriptor, from the 128-bit desc_data."""
        if not self.enabled:
            raise RuntimeError("desc_ready is low while MODE.ENABLE is 0")
        self.queue.append(decode(data))
        self._drain()

    def credit(self, slot: Optional[int] = None, refs: Optional[int] = None, data: Optional[int] = None) -> bool:
        """Credit as (slot, refs) or as cr_data, returning False when it is dropped.

        Apply a credit before a PRIM processed in the same cycle, because the
        block judges it against the count before the PRIM's references.
        """
        if data is not None:
            slot, refs = data & 0x3F, (data >> 6) & 3

        # drop zero references and underflow
        slot_state = self.slots[slot]
        if refs == 0 or refs > slot_state.count:
            self.status |= CREDIT
            return False

        # release held beats at count zero
        slot_state.count -= refs
        if slot_state.count == 0:
            for beat, words in slot_state.held:
                self._write(slot, beat, words)
            slot_state.held = []
        self._drain()
        return True

    def take_results(self) -> list[Word]:
        """Result words produced and not yet taken, in order."""
        out, self.results = self.results, []
        self.delivered = (self.delivered + len(out)) & 0xFFFFFFFF
        return out

    # register access

    def apb_read(self, addr: int) -> tuple[int, bool]:
        """(prdata, pslverr), with counters at their final values."""
        if addr == REG_ID:
            return ID_VALUE, False
        if addr == REG_MODE:
            return self.mode, False
        if addr == REG_LIMITS:
            return self.limits, False
        if addr == REG_STATUS:
            return self.status | (IDLE if self.idle else 0), False
        if addr == REG_RESULTS:
            return self.delivered, False
        if addr in (REG_STALL_CYCLES, REG_CONFLICT_CYCLES):
            return 0, False     # timing counters are not modelled
        return 0, True

    def apb_write(self, addr: int, value: int) -> bool:
        """Register write returning pslverr. Out-of-range LIMITS fields take the nearest legal value."""
        value &= 0xFFFFFFFF
        if addr == REG_MODE:
            self.mode = value & MODE_MASK
        elif addr == REG_LIMITS:
            open_prims = min(32, max(1, value & 0x3F))
            max_count = min(32, max(1, (value >> 8) & 0x3F))
            self.limits = (max_count << 8) | open_prims
        elif addr == REG_STATUS:
            self.status &= ~(value & STATUS_W1C)
        elif addr in (REG_ID, REG_RESULTS, REG_STALL_CYCLES, REG_CONFLICT_CYCLES):
            pass
        else:
            return True
        self._drain()
        return False

    @property
    def idle(self) -> bool:
        return not self.queue and not self.results

    # descriptor processing

    def _write(self, slot: int, beat: int, words) -> None:
        self.slots[slot].data[BEAT_WORDS * beat:BEAT_WORDS * (beat + 1)] = list(words)

        # Mark every open primitive that reads this slot as unknown. Its
        # references came back early, so timing decides what the RTL reads.
        for p in self.tags.values():
            if slot in p.slots and not p.unknown:
                p.unknown = True
                self.warnings.append(f"slot {slot} written while tag {p.tag} (primitive {p.serial}) is open")

    def _drain(self) -> None:
        """Process queued descriptors in order until the head has to wait."""
        self.wait_reason = None
        while self.queue:
            entry = self.queue[0]
            if entry is None:
                self.status |= BAD_DESC
            elif isinstance(entry, Prim):
                if entry.count > self.max_count:
                    self.status |= COUNT
                else:
                    reason = self._prim_wait(entry)
                    if reason:
                        self.wait_reason = reason
                        return
                    self._open(entry)
            else:
                self._vert(entry)
            self.queue.pop(0)

    def _prim_wait(self, d: Prim) -> Optional[str]:
        if d.tag in self.tags:
            return f"tag {d.tag} in use"
        for slot in set(d.slots):
            if self.slots[slot].count + d.slots.count(slot) > MAX_REFS:
                return f"slot {slot} count would exceed {MAX_REFS}"
        for slot in set(d.slots):
            if self.slots[slot].held:
                self.status |= PRIM_WAIT
                return f"slot {slot} has a held parent beat"
        return None

    def _open(self, d: Prim) -> None:
        for slot in d.slots:
            self.slots[slot].count += 1

        # form the differences
        a0, a1, a2 = (self.slots[slot].data for slot in d.slots)
        d1, d2 = [], []
        for c in range(d.count):
            d1.append(None if a1[c] is None or a0[c] is None else fp32.delta_sub(a1[c], a0[c]))
            d2.append(None if a2[c] is None or a0[c] is None else fp32.delta_sub(a2[c], a0[c]))

        self.tags[d.tag] = OpenPrim(self.prim_serial, d.tag, d.slots, d.count, d1, d2)
        self.prim_serial += 1

    def _vert(self, d: Vert) -> None:
        open_prim = self.tags.get(d.tag)
        if open_prim is None:
            self.status |= VERT_TAG
            return

        # one result per component
        a0 = self.slots[open_prim.slots[0]].data
        for c in range(open_prim.count):
            operands = (a0[c], d.u, open_prim.d1[c], d.v, open_prim.d2[c])
            value = None if open_prim.unknown or None in operands else fp32.lane(*operands)
            self.results.append(Word(value, c == 0, d.last and c == open_prim.count - 1,
                                     open_prim.serial, self.vert_serial, c))
        self.vert_serial += 1
        if d.last:
            del self.tags[d.tag]


class Beat(NamedTuple):
    data: list          # words 0 to 3 (FP32 patterns)
    mask: int           # res_mask
    first: int          # res_first
    last: bool          # res_last


def pack_beats(words: list[Word], lanes: int = LANES) -> list[Beat]:
    """One legal beat split, with full beats broken at every change of primitive."""
    beats, current = [], []

    def flush():
        if current:
            data = [w.value or 0 for w in current] + [0] * (4 - len(current))
            mask = (1 << len(current)) - 1
            first = sum(1 << i for i, w in enumerate(current) if w.first)
            beats.append(Beat(data, mask, first, any(w.last for w in current)))
            current.clear()

    for w in words:
        if current and (len(current) == lanes or current[-1].prim != w.prim):
            flush()
        current.append(w)
    flush()
    return beats


def check_beats(words: list[Word], beats: list[Beat], lanes: int = LANES) -> list[str]:
    """Error messages for observed beats against the expected words.

    Beat boundaries are free. Expected words of value None are not compared.
    """
    errors = []
    i = 0
    for b, beat in enumerate(beats):
        # mask from word 0 with no gaps
        n = beat.mask.bit_length()
        if beat.mask != (1 << n) - 1 or not 1 <= n <= lanes:
            errors.append(f"beat {b}: res_mask {beat.mask:04b} not 1..{lanes} words from word 0")
            continue
        if beat.first & ~beat.mask:
            errors.append(f"beat {b}: res_first {beat.first:04b} outside res_mask")
        if any(beat.data[j] for j in range(n, 4)):
            errors.append(f"beat {b}: nonzero data outside res_mask")

        # words and flags in order
        expected = words[i:i + n]
        if len(expected) < n:
            errors.append(f"beat {b}: {n - len(expected)} words more than expected")
            break
        if len({w.prim for w in expected}) > 1:
            errors.append(f"beat {b}: holds results of two primitives")
        for j, w in enumerate(expected):
            if w.value is not None and beat.data[j] != w.value:
                errors.append(f"beat {b} word {j} (vertex {w.vert} component {w.comp}): "
                              f"{beat.data[j]:08X}, expected {w.value:08X}")
            if bool(beat.first >> j & 1) != w.first:
                errors.append(f"beat {b} word {j}: res_first {beat.first >> j & 1}, expected {int(w.first)}")
        if beat.last != any(w.last for w in expected):
            errors.append(f"beat {b}: res_last {int(beat.last)}, expected {int(not beat.last)}")
        i += n

    if i < len(words):
        errors.append(f"{len(words) - i} expected words missing")
    return errors
