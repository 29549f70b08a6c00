"""Astilbe-SSU reference model (Python 3.11, standard library only).

Source: the specification (doc/specification.rst), sections 1 (terms), 3 (micro-op and
configuration packet formats), 4 (registers), 5 (lane streams and staging)
and 11 (memory BIST). The model has no timing: for a list of micro-ops and
the lane beats it gives

- the bytes each store writes, in element order, as (address, value,
  element, store) tuples (section 1);
- the memory image after all stores;
- the status words that do not depend on timing: CAP for a given
  MERGE_PORTS, STATUS flags, CREDIT_DEPTH, CREDIT_STATE for a given count of
  outstanding writes, BIST_RESULT for a given stuck-at fault.

Byte order inside a segment (an assumption the specification leaves implicit,
as RISC-V segment stores do): field 0 at the lowest address, each field
little-endian, so byte i of field f of element e is at a(e) + f * EEW / 8 + i.
"""

from __future__ import annotations

from dataclasses import dataclass, field

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
LINE_BYTES = 64

# Micro-op codes (specification 3)
OP_STORE_STRIDED = 1
OP_STORE_INDEXED = 2
OP_CFG_WRITE = 8
OP_CFG_READ = 9
OP_BIST_START = 10

# Register addresses (specification 4)
REG_CAP = 0x00
REG_STATUS = 0x01
REG_CREDIT_DEPTH = 0x02
REG_CREDIT_STATE = 0x03
REG_BIST_RESULT = 0x04
REG_PM_LAT_MAX = 0x05
REG_PM_STORE_CYCLES = 0x06
REG_PM_LINES = 0x07
REG_PM_BUSY = 0x08
REG_PM_CREDIT_STALLS = 0x09
CLEAR_ON_WRITE = (REG_PM_LAT_MAX, REG_PM_LINES, REG_PM_BUSY, REG_PM_CREDIT_STALLS)

NUM_SLICES = 8
NUM_SRAMS = 4
SRAM_WORDS = 64
CREDIT_DEFAULT = 16
VERSION = 1
TAG_INDEX = 8

EEW_BITS = (8, 16, 32, 64)          # EEW code -> bits (specification 3)
IEW_BITS = (8, 16, 32, 32)          # IEW code 3 is reserved and read as 32


def eew_code(bits: int) -> int:
    return EEW_BITS.index(bits)


def iew_code(bits: int) -> int:
    return IEW_BITS.index(bits)


def sext48(v: int) -> int:
    v &= MASK48
    return v - (1 << 48) if v >> 47 else v


# ---------------------------------------------------------------------------
# Micro-op formats (specification 3)
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class StoreOp:
    """A store micro-op. vl is the effective VL (1-256); vl_field is what is
    sent in uop_data[19:11] (0 is treated as 1). iew_field is the IEW code
    sent (3 reads as 32)."""
    indexed: bool
    nf: int                 # 1-8
    eew: int                # bits: 8, 16, 32, 64
    vl: int                 # 1-256
    base: int               # 48-bit
    stride: int = 0         # signed; ignored for indexed stores
    iew: int = 32           # bits: 8, 16, 32 (indexed only)
    vl_field: int | None = None
    iew_field: int | None = None

    @property
    def seg_bytes(self) -> int:
        return self.nf * self.eew // 8

    def encode(self) -> int:
        op = OP_STORE_INDEXED if self.indexed else OP_STORE_STRIDED
        vlf = self.vl if self.vl_field is None else self.vl_field
        iewf = iew_code(self.iew) if self.iew_field is None else self.iew_field
        w = op
        w |= (self.nf - 1) << 4
        w |= eew_code(self.eew) << 7
        w |= (iewf & 3) << 9
        w |= (vlf & 0x1FF) << 11
        w |= (self.base & MASK48) << 20
        w |= (self.stride & MASK48) << 68
        return w


def cfg_write(addr: int, data: int) -> int:
    return OP_CFG_WRITE | (addr & 0xFF) << 4 | (data & 0xFFFFFFFF) << 12


def cfg_read(addr: int) -> int:
    return OP_CFG_READ | (addr & 0xFF) << 4


def bist_start() -> int:
    return OP_BIST_START


def decode(word: int):
    """Decode a 128-bit uop_data word: ('store', StoreOp), ('cfg_write',
    addr, data), ('cfg_read', addr), ('bist',) or ('bad', op)."""
    op = word & 0xF
    if op in (OP_STORE_STRIDED, OP_STORE_INDEXED):
        vlf = (word >> 11) & 0x1FF
        iewf = (word >> 9) & 3
        return ('store', StoreOp(
            indexed=(op == OP_STORE_INDEXED),
            nf=((word >> 4) & 7) + 1,
            eew=EEW_BITS[(word >> 7) & 3],
            vl=vlf if vlf else 1,
            base=(word >> 20) & MASK48,
            stride=sext48(word >> 68),
            iew=IEW_BITS[iewf],
            vl_field=vlf,
            iew_field=iewf))
    if op == OP_CFG_WRITE:
        return ('cfg_write', (word >> 4) & 0xFF, (word >> 12) & 0xFFFFFFFF)
    if op == OP_CFG_READ:
        return ('cfg_read', (word >> 4) & 0xFF)
    if op == OP_BIST_START:
        return ('bist',)
    return ('bad', op)


# ---------------------------------------------------------------------------
# Elements, lanes and addresses (specification 1, 5)
# ---------------------------------------------------------------------------

def n_slots(vl: int, lane: int) -> int:
    """Number of elements e < vl with e mod 8 = lane (specification 1.3)."""
    return max(0, (vl - lane + 7) // 8)


def beats_expected(op: StoreOp, lane: int) -> dict[int, int]:
    """Beats per tag that a lane carries for a store (specification 5.2)."""
    ns = n_slots(op.vl, lane)
    if ns == 0:
        return {}
    exp = {f: -(-ns * op.eew // 64) for f in range(op.nf)}
    if op.indexed:
        exp[TAG_INDEX] = -(-ns * op.iew // 64)
    return exp


def element_address(op: StoreOp, e: int, index: list[int] | None) -> int:
    """a(e), 48-bit (specification 1.2)."""
    if op.indexed:
        return (op.base + (index[e] & ((1 << op.iew) - 1))) & MASK48
    return (op.base + op.stride * e) & MASK48


def segment_bytes(op: StoreOp, fields_e: list[int]) -> bytes:
    """The S bytes of one segment, field 0 first, each field little-endian."""
    nb = op.eew // 8
    return b''.join((v & ((1 << op.eew) - 1)).to_bytes(nb, 'little') for v in fields_e)


def lines_of(op: StoreOp, a: int) -> list[int]:
    """Line addresses a segment at byte address a touches, in order (1.4)."""
    first = a >> 6
    if (a & 63) + op.seg_bytes > LINE_BYTES:
        return [first, (first + 1) & ((1 << 42) - 1)]
    return [first]


def pack_lane_words(op: StoreOp, fields: list[list[int]], index: list[int] | None,
                    pad=None) -> dict[int, dict[int, list[int]]]:
    """Lane words per lane and tag (specification 5.1): word k of field f holds
    slots [kE, (k+1)E) packed from bit 0. Slots past n_slots in a last word
    are filled by pad(bits) (random padding tests that the slice ignores them);
    default zero."""
    out: dict[int, dict[int, list[int]]] = {}
    for lane in range(NUM_SLICES):
        ns = n_slots(op.vl, lane)
        tags: dict[int, list[int]] = {}
        if ns == 0:
            out[lane] = tags
            continue
        groups = [(f, op.eew, [fields[8 * j + lane][f] for j in range(ns)]) for f in range(op.nf)]
        if op.indexed:
            groups.append((TAG_INDEX, op.iew, [index[8 * j + lane] for j in range(ns)]))
        for tag, bits, vals in groups:
            per = 64 // bits
            words = []
            for k in range(-(-ns // per)):
                w = 0
                for i in range(per):
                    s = k * per + i
                    if s < ns:
                        v = vals[s] & ((1 << bits) - 1)
                    else:
                        v = pad(bits) if pad else 0
                    w |= v << (i * bits)
                words.append(w)
            tags[tag] = words
        out[lane] = tags
    return out


def unpack_lane(op: StoreOp, lane: int, beats: list[tuple[int, int]], pos: int):
    """Consume one store's beats of one lane from beats[pos:] per specification
    5.1 and 5.2. Returns (fields_by_slot, index_by_slot, new_pos, errors):
    errors counts beats that were accepted and dropped (lane error)."""
    exp = beats_expected(op, lane)
    need = sum(exp.values())
    got = {t: [] for t in exp}
    errors = 0
    while need:
        if pos >= len(beats):
            raise ValueError(f'lane {lane}: beats run out with {need} expected')
        tag, data = beats[pos]
        pos += 1
        if tag in got and len(got[tag]) < exp[tag]:
            got[tag].append(data & MASK64)
            need -= 1
        else:
            errors += 1
    ns = n_slots(op.vl, lane)
    fields_by_slot = [[0] * op.nf for _ in range(ns)]
    index_by_slot = [0] * ns
    for tag, words in got.items():
        bits = op.iew if tag == TAG_INDEX else op.eew
        per = 64 // bits
        for s in range(ns):
            v = (words[s // per] >> ((s % per) * bits)) & ((1 << bits) - 1)
            if tag == TAG_INDEX:
                index_by_slot[s] = v
            else:
                fields_by_slot[s][tag] = v
    return fields_by_slot, index_by_slot, pos, errors


def store_writes(op: StoreOp, fields: list[list[int]], index: list[int] | None,
                 store: int) -> list[tuple[int, int, int, int]]:
    """Per-byte writes of one store in element order: (address, value,
    element, store). Bytes wrap mod 2^48 (specification 1.2)."""
    out = []
    for e in range(op.vl):
        a = element_address(op, e, index)
        for i, v in enumerate(segment_bytes(op, fields[e])):
            out.append(((a + i) & MASK48, v, e, store))
    return out


def element_segments(op: StoreOp, fields: list[list[int]], index: list[int] | None):
    """The same as store_writes, grouped by element: (element, address, bytes)."""
    return [(e, element_address(op, e, index), segment_bytes(op, fields[e])) for e in range(op.vl)]


def memory_image(writes, image: dict[int, int] | None = None) -> dict[int, int]:
    """Apply writes in order; the last write to a byte wins."""
    img = {} if image is None else image
    for a, v, _e, _n in writes:
        img[a] = v
    return img


# ---------------------------------------------------------------------------
# Status words (specification 4, 11)
# ---------------------------------------------------------------------------

def cap_word(merge_ports: int) -> int:
    return (merge_ports & 0xF) | NUM_SLICES << 4 | NUM_SRAMS << 8 | CREDIT_DEFAULT << 16 | VERSION << 24


def status_word(busy=False, bist_running=False, bist_done=False, bist_pass=False,
                bad_op=False, lane_error=False, credit_error=False) -> int:
    return (int(busy) | int(bist_running) << 1 | int(bist_done) << 2 | int(bist_pass) << 3
            | int(bad_op) << 4 | int(lane_error) << 5 | int(credit_error) << 6)


def effective_depth(d: int) -> int:
    d &= 0x3F
    return d if d else 1


def credit_state_word(depth: int, outstanding: int) -> int:
    d = effective_depth(depth)
    return (outstanding & 0x3F) | (max(d - outstanding, 0) & 0x3F) << 8


@dataclass(frozen=True)
class Fault:
    """A stuck-at bit in one staging SRAM (specification 11.4)."""
    slice: int
    sram: int
    addr: int
    bit: int
    value: int


BG0 = int('55' * 8, 16)      # data background for "0" (specification 11.2)
BG1 = BG0 ^ MASK64


def march_elements() -> list[tuple[list[int], list[str]]]:
    """March C- (specification 11.2): (address order, operations) per element."""
    up = list(range(SRAM_WORDS))
    return [(up, ['w0']), (up, ['r0', 'w1']), (up, ['r1', 'w0']),
            (up[::-1], ['r0', 'w1']), (up[::-1], ['r1', 'w0']), (up, ['r0'])]


MARCH_OPS = sum(len(order) * len(ops) for order, ops in march_elements())   # one a cycle
# BIST duration (specification 11.3): March C- in cycles 7 to 6 + MARCH_OPS after the cycle in
# which the BIST can start, then last compare, bist_done, its landing flop in the top, and
# BIST_START leaving the micro-op buffer (3.2); uop_ready, if the buffer is full behind it, is
# high again in the cycle after.
BIST_LEAD = 6
BIST_TAIL = 4
BIST_CYCLES = BIST_LEAD + MARCH_OPS + BIST_TAIL


def march_fail_step(fault_bits) -> tuple[int, int] | None:
    """March C- on one 64 x 64 SRAM (specification 11.2) with optional
    stuck-at bits {address: (bit, value)}: up(w0); up(r0,w1); up(r1,w0);
    down(r0,w1); down(r1,w0); up(r0). Returns (step, address) of the first
    miscompare, step counted over all operations so that SRAMs run in
    lockstep can be ordered; None if it passes."""
    fault_bits = fault_bits or {}
    mem = [0] * SRAM_WORDS
    step = 0
    for order, ops in march_elements():
        for a in order:
            for o in ops:
                bg = BG0 if o[1] == '0' else BG1
                if o[0] == 'w':
                    v = bg
                    if a in fault_bits:
                        b, s = fault_bits[a]
                        v = (v & ~(1 << b)) | (s << b)
                    mem[a] = v
                elif mem[a] != bg:
                    return step, a
                step += 1
    return None


def bist_result_word(faults: list[Fault] | None = None) -> int:
    """BIST_RESULT after a BIST with the given stuck-at faults (section 4):
    [7:0] fail per slice, [8] done, [9] pass, [17:16] first failing slice's
    SRAM, [23:18] its address, [26:24] first failing slice (lowest slice
    number; slices run at once). Within a slice, the first miscompare in time,
    then the lowest SRAM number."""
    faults = faults or []
    fail_mask = 0
    first = None
    for s in range(NUM_SLICES):
        best = None
        for m in range(NUM_SRAMS):
            fb = {f.addr: (f.bit, f.value) for f in faults if f.slice == s and f.sram == m}
            r = march_fail_step(fb)
            if r is not None and (best is None or r[0] < best[0]):
                best = (r[0], m, r[1])
        if best is not None:
            fail_mask |= 1 << s
            if first is None:
                first = (s, best[1], best[2])
    w = fail_mask | 1 << 8
    if first is None:
        w |= 1 << 9
    else:
        s, m, a = first
        w |= m << 16 | a << 18 | s << 24
    return w


# ---------------------------------------------------------------------------
# The unit: micro-ops and lane beats in, writes and deterministic status out
# ---------------------------------------------------------------------------

@dataclass
class StoreResult:
    op: StoreOp
    number: int
    fields: list[list[int]]
    index: list[int] | None
    writes: list[tuple[int, int, int, int]]
    lane_errors: int


@dataclass
class Unit:
    """Micro-ops execute in order (specification 3.2). Store data comes from
    the lane beats, each lane's list in order over all stores (5.1). Registers
    whose value depends on timing (PM_*, STATUS.busy) are not modelled;
    read() returns None for them. CREDIT_STATE needs the outstanding count,
    which the caller gives (it depends on how lines merge)."""
    merge_ports: int = 4
    depth: int = CREDIT_DEFAULT
    bad_op: bool = False
    lane_error: bool = False
    credit_error: bool = False
    bist_done: bool = False
    bist_pass: bool = False
    bist_result: int = 0
    faults: list[Fault] = field(default_factory=list)
    stores: list[StoreResult] = field(default_factory=list)
    image: dict[int, int] = field(default_factory=dict)
    outstanding: int = 0
    _lane_pos: list[int] = field(default_factory=lambda: [0] * NUM_SLICES)

    def reset(self):
        self.depth = CREDIT_DEFAULT
        self.bad_op = self.lane_error = self.credit_error = False
        self.bist_done = self.bist_pass = False
        self.bist_result = 0
        self.outstanding = 0

    def store(self, op: StoreOp, lane_beats: dict[int, list[tuple[int, int]]]) -> StoreResult:
        n = len(self.stores)
        fields = [[0] * op.nf for _ in range(op.vl)]
        index = [0] * op.vl if op.indexed else None
        errs = 0
        for lane in range(NUM_SLICES):
            fs, ix, pos, e = unpack_lane(op, lane, lane_beats.get(lane, []), self._lane_pos[lane])
            self._lane_pos[lane] = pos
            errs += e
            for j, fv in enumerate(fs):
                fields[8 * j + lane] = fv
                if op.indexed:
                    index[8 * j + lane] = ix[j]
        if errs:
            self.lane_error = True
        w = store_writes(op, fields, index, n)
        memory_image(w, self.image)
        r = StoreResult(op, n, fields, index, w, errs)
        self.stores.append(r)
        return r

    def store_own(self, op: StoreOp, beats: dict[int, list[tuple[int, int]]]) -> StoreResult:
        """A store whose lane beats are given alone (not as part of the whole
        run's streams); every beat given must be consumed."""
        saved = self._lane_pos
        self._lane_pos = [0] * NUM_SLICES
        try:
            r = self.store(op, beats)
            for lane in range(NUM_SLICES):
                if self._lane_pos[lane] != len(beats.get(lane, [])):
                    raise ValueError(f'lane {lane}: {len(beats[lane]) - self._lane_pos[lane]} beats left over')
        finally:
            self._lane_pos = saved
        return r

    def uop(self, word: int, lane_beats=None):
        """Execute one micro-op. Returns the StoreResult, the read value (or
        None where timing decides it), or None."""
        d = decode(word)
        if d[0] == 'store':
            return self.store(d[1], lane_beats or {})
        if d[0] == 'cfg_write':
            _, addr, data = d
            if addr == REG_CREDIT_DEPTH:
                self.depth = data & 0x3F
            return None
        if d[0] == 'cfg_read':
            return self.read(d[1])
        if d[0] == 'bist':
            self.bist_result = bist_result_word(self.faults)
            self.bist_done = True
            self.bist_pass = bool(self.bist_result >> 9 & 1)
            return None
        self.bad_op = True
        return None

    def credit(self, lines: int = 0, returned: int = 0):
        """Account line writes issued and credits returned (4.2)."""
        self.outstanding += lines
        for _ in range(returned):
            if self.outstanding == 0:
                self.credit_error = True
            else:
                self.outstanding -= 1

    def status(self, busy=False) -> int:
        return status_word(busy, False, self.bist_done, self.bist_pass,
                           self.bad_op, self.lane_error, self.credit_error)

    def read(self, addr: int):
        if addr == REG_CAP:
            return cap_word(self.merge_ports)
        if addr == REG_STATUS:
            return self.status()
        if addr == REG_CREDIT_DEPTH:
            return self.depth
        if addr == REG_CREDIT_STATE:
            return credit_state_word(self.depth, self.outstanding)
        if addr == REG_BIST_RESULT:
            return self.bist_result
        if addr <= REG_PM_CREDIT_STALLS:
            return None
        return 0


def run(uops: list[int], lane_beats: dict[int, list[tuple[int, int]]], merge_ports=4):
    """Execute a list of micro-ops with the lane beats (each lane's list in
    order over all stores). Returns (unit, results): results[i] is the store
    result or read value of uops[i]."""
    u = Unit(merge_ports=merge_ports)
    res = [u.uop(w, lane_beats) for w in uops]
    return u, res
