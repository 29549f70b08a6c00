#!/usr/bin/env python3
"""Bench vectors for tb/ssu_tb.sv, generated from the reference model.

    python3 model/gen_vectors.py [--out tests/cases/vectors] [--only RUN ...]

Writes <out>/<run>.txt for each bench run, deterministic from SEED. The line
format is described in model/README.md, section 3. Every store's expected
bytes come from the model's decoding of the very lane beats written to the
file (ssu_model.Unit), not from the generator's own element data.
"""

from __future__ import annotations

import argparse
import contextlib
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ssu_model as m  # noqa: E402

SEED = 0x55AD_2024
RUNS = ['workload', 'scatter', 'strided', 'formats', 'vl_edges', 'credits',
        'stalls', 'config', 'reset', 'bist', 'bist_fault', 'cross']
EEWS = (8, 16, 32, 64)


class Run:
    """One vector file: a command list the bench executes in order."""

    def __init__(self, name: str):
        self.name = name
        self.rng = random.Random(SEED ^ zlib.crc32(name.encode()))
        self.lines: list[str] = []
        self.unit = m.Unit()
        self.n = 0                  # stores in this run
        self.quiet = True           # no store open (after Q or at start)
        self.stalls = [0] * 8       # lane stall percentages
        self.credit_imm = True      # credits returned at once
        self.prev_full = False      # previous store: strided, NF x EEW <= 256, VL % 8 == 0
        self.est = 40               # cycle estimate for the watchdog
        self.depth = m.CREDIT_DEFAULT

    @contextlib.contextmanager
    def own_rng(self, tag: str):
        """Draw a later addition to a run from its own stream, so that the run's
        earlier content and the bench's seed (drawn last) stay as they were."""
        saved = self.rng
        self.rng = random.Random(SEED ^ zlib.crc32(f'{self.name}/{tag}'.encode()))
        try:
            yield self.rng
        finally:
            self.rng = saved

    # ---- commands --------------------------------------------------------
    def note(self, text: str):
        self.lines.append('N ' + text)

    def idle(self, n: int):
        self.lines.append(f'I {n}')
        self.est += n

    def quiesce(self, limit: int = 3000):
        self.lines.append(f'Q {limit}')
        self.quiet = True
        self.prev_full = False
        self.est += 30

    def mark(self, name: str):
        self.lines.append(f'M {name}')

    def credits(self, mode: str, a: int = 0, b: int = 0):
        self.lines.append(f'K {mode} {a} {b}')
        if mode == 'hold':
            self.credit_imm = False
        elif mode in ('imm', 'release'):
            self.credit_imm = True
        elif mode == 'rand':
            self.credit_imm = False

    def stall(self, lane: int, pct: int):
        self.lines.append(f'P {lane} {pct}')
        self.stalls[lane] = pct

    def read(self, addr: int, mode: str = 'eq', value: int = 0, mask: int = 0xFFFFFFFF,
             name: str = '-', junk: bool = False):
        w = m.cfg_read(addr)
        if junk:   # unused and reserved bits set: they must be ignored
            w |= (self.rng.getrandbits(104) << 12) & ~(0xFF << 4)
        self.lines.append(f'R {w:032x} {mode} {value & 0xFFFFFFFF:x} {mask & 0xFFFFFFFF:x} {name}')
        self.est += 4

    def read_eq(self, addr: int, mask: int = 0xFFFFFFFF, name: str = '-'):
        """A read whose value the model gives."""
        v = self.unit.read(addr)
        assert v is not None, addr
        self.read(addr, 'eq', v, mask, name)

    def write(self, addr: int, data: int):
        self.lines.append(f'W {m.cfg_write(addr, data):032x}')
        self.unit.uop(m.cfg_write(addr, data))
        self.est += 4

    def raw(self, word: int):
        self.lines.append(f'U {word:032x}')
        self.unit.uop(word)
        self.est += 2

    def bist(self):
        self.lines.append(f'B {m.BIST_CYCLES}')
        self.unit.uop(m.bist_start())
        self.est += m.BIST_CYCLES + 40

    def fault(self, f: m.Fault | None):
        if f is None:
            self.lines.append('F 0 0 0 0 0 0')
            self.unit.faults = []
        else:
            self.lines.append(f'F 1 {f.slice} {f.sram} {f.addr} {f.bit} {f.value}')
            self.unit.faults = [f]

    def reset(self, n: int = 8):
        self.lines.append(f'Z {n}')
        self.unit.reset()
        self.depth = m.CREDIT_DEFAULT
        self.quiet = True
        self.prev_full = False
        self.est += n + 20

    def prologue(self):
        self.read(m.REG_CAP, 'cap', m.cap_word(0), 0xFFFFFFF0, 'merge_ports')
        self.read_eq(m.REG_STATUS)
        self.credits('imm', 1)

    def epilogue(self, lat_min: int = 6, status_mask: int = 0xFFFFFFFF):
        self.quiesce()
        self.read(m.REG_PM_LAT_MAX, 'lat', lat_min, 0xFF)
        self.read(m.REG_PM_LINES, 'lines', 0, 0xFFFF)
        self.read(m.REG_CREDIT_STATE, 'credit')
        self.read_eq(m.REG_STATUS, status_mask)

    # ---- stores ------------------------------------------------------------
    def store(self, op: m.StoreOp, fields=None, index=None, order: str = 'slot',
              pre: int = 0, bad: dict | None = None, exact: int | None = None):
        """Emit one store: the micro-op, the expected writes and the beats.
        order: 'slot' (slot-major, fields interleaved word by word), 'field'
        (field-major) or 'random' (tags interleaved at random, per-tag order
        kept). bad: {lane: [(position, tag, data)]} beats the slice must drop."""
        rng = self.rng
        if fields is None:
            fields = [[rng.getrandbits(op.eew) for _ in range(op.nf)] for _ in range(op.vl)]
        if op.indexed and index is None:
            index = [rng.getrandbits(op.iew) for _ in range(op.vl)]
        make_unique(op, fields, index)
        words = m.pack_lane_words(op, fields, index, pad=rng.getrandbits)
        beats = {lane: order_beats(words[lane], op, order, rng) for lane in range(8)}
        for lane, items in (bad or {}).items():
            for pos, tag, data in sorted(items, reverse=True):
                beats[lane].insert(pos, (tag, data))
        res = self.unit.store_own(op, beats)
        assert res.fields == fields and (not op.indexed or res.index == index)
        lines = exact if exact is not None else self.exact_lines(op, index)
        segs = m.element_segments(op, res.fields, res.index)
        nb = [len(beats[lane]) for lane in range(8)]
        self.lines.append(f'S {self.n} {op.encode():032x} {lines} {pre} {len(segs)} ' +
                          ' '.join(str(x) for x in nb))
        for e, a, data in segs:
            self.lines.append(f'E {e} {a:012x} {len(data)} {int.from_bytes(data, "little"):x}')
        for lane in range(8):
            for tag, data in beats[lane]:
                self.lines.append(f'L {lane} {tag:x} {data:x}')
        self.n += 1
        self.quiet = False
        self.prev_full = op.vl % 8 == 0 and not op.indexed and op.nf * op.eew <= 256
        touched = sum(len(m.lines_of(op, m.element_address(op, e, index))) for e in range(op.vl))
        self.est += 12 + max(max(nb) * 100 // (100 - max(self.stalls)), touched, op.vl // 2) + pre
        return res

    def exact_lines(self, op: m.StoreOp, index) -> int:
        """The exact number of line writes where timing cannot change it, else -1.
        (a) No two elements share a line: one write per element and line, at
            any timing, stall or credit.
        (b) Contiguous (stride = S) with S = 16, 32 or 64, staging balanced
            and credits returned at once: every line merges fully within the
            age limit at 2 ports or more (specification 8.2, 9.2), so one
            write per line touched. Balanced: no lane stalls, and the store
            alone, or (S <= 32, VL % 8 = 0) right behind a strided store with
            NF x EEW <= 256 and VL % 8 = 0, so that it stages in the other
            buffer while that one drains (5.5). A store that cannot overlap
            the one before starts staging lane by lane as that one drains,
            and an element may then be absent when its turn comes (8.2)."""
        seen = {}
        shared = False
        total = 0
        for e in range(op.vl):
            for ln in m.lines_of(op, m.element_address(op, e, index)):
                if ln in seen and seen[ln] != e:
                    shared = True
                seen[ln] = e
                total += 1
        if not shared:
            return total
        contiguous = not op.indexed and op.stride == op.seg_bytes and op.seg_bytes in (16, 32, 64)
        balanced = self.quiet or (self.prev_full and op.vl % 8 == 0 and op.seg_bytes <= 32)
        if contiguous and balanced and not any(self.stalls) and self.credit_imm:
            return len(seen)
        return -1

    def text(self) -> str:
        watchdog = 3 * self.est + 3000
        head = [f'# generated by model/gen_vectors.py from the reference model model/ssu_model.py '
                f'(seed 0x{SEED:x}); do not edit, regenerate with make vectors',
                f'T {self.name} {watchdog} {self.rng.getrandbits(31) | 1}']
        return '\n'.join(head + self.lines) + '\n'


def order_beats(tags: dict[int, list[int]], op: m.StoreOp, order: str, rng) -> list[tuple[int, int]]:
    if not tags:
        return []
    if order == 'field':
        return [(t, w) for t in sorted(tags, key=lambda t: (t != m.TAG_INDEX, t)) for w in tags[t]]
    if order == 'slot':
        items = []
        for t, ws in tags.items():
            per = 64 // (op.iew if t == m.TAG_INDEX else op.eew)
            for k, w in enumerate(ws):
                items.append((k * per, t != m.TAG_INDEX, t, w))
        items.sort()
        return [(t, w) for _s, _p, t, w in items]
    assert order == 'random'
    pos = {t: 0 for t in tags}
    out = []
    left = sum(len(v) for v in tags.values())
    while left:
        t = rng.choice([t for t in tags if pos[t] < len(tags[t])])
        out.append((t, tags[t][pos[t]]))
        pos[t] += 1
        left -= 1
    return out


def make_unique(op: m.StoreOp, fields, index):
    """Make every byte address's values distinct within the store (at most
    256 writes an address, one per element), so that the bench's per-byte
    match identifies the element and the order check is exact. Changes data
    only where segments overlap."""
    seen: dict[int, set] = {}
    nb = op.eew // 8
    for e in range(op.vl):
        a = m.element_address(op, e, index)
        seg = bytearray(m.segment_bytes(op, fields[e]))
        changed = False
        for i in range(len(seg)):
            s = seen.setdefault((a + i) & m.MASK48, set())
            v = seg[i]
            while v in s:
                v = (v + 1) & 0xFF
                changed = True
            s.add(v)
            seg[i] = v
        if changed:
            fields[e] = [int.from_bytes(seg[f * nb:(f + 1) * nb], 'little') for f in range(op.nf)]


# ---- store builders ----------------------------------------------------------

def rand_base(rng, align: int = 1, off: int | None = None) -> int:
    b = rng.getrandbits(48)
    b -= b % 64
    if off is None:
        off = rng.randrange(64)
        off -= off % align
    return (b + off) & m.MASK48


def contig(rng, nf=4, eew=32, vl=256, off=0) -> m.StoreOp:
    s = nf * eew // 8
    return m.StoreOp(indexed=False, nf=nf, eew=eew, vl=vl, base=rand_base(rng, off=off), stride=s)


def scattered(rng, nf, eew, vl, iew=32, cross: bool = False) -> tuple[m.StoreOp, list[int]]:
    """Indexed store with every element on its own line(s): random distinct
    lines within the index range, offsets crossing or not as asked."""
    s = nf * eew // 8
    nlines = (1 << iew) // 64
    if cross:
        assert s > 1
        picks = rng.sample(range(1, nlines - 1, 2), vl)  # odd lines: line + 1 stays free
    else:
        picks = rng.sample(range(nlines), vl)
    index = []
    for ln in picks:
        off = rng.randrange(65 - s, 64) if cross else rng.randrange(0, 65 - s)
        index.append(ln * 64 + off)
    base = rand_base(rng, off=0)
    op = m.StoreOp(indexed=True, nf=nf, eew=eew, vl=vl, base=base, iew=iew,
                   stride=rng.getrandbits(48))
    return op, index


def vl_not_mult8(rng, lo, hi):
    while True:
        v = rng.randrange(lo, hi + 1)
        if v % 8:
            return v


# ---- runs ----------------------------------------------------------------------

def run_workload(r: Run):
    rng = r.rng
    r.prologue()
    r.note('contiguous 4x32 VL 256 store measured alone')
    r.store(contig(rng), order='slot')
    r.quiesce()
    r.read(m.REG_PM_STORE_CYCLES, 'stcyc', 9, 0xFFFF, 'contig_cycles')
    r.read(m.REG_PM_LINES, 'lines', 0, 0xFFFF)
    r.note('peak window: back-to-back contiguous 4x32 VL 256 random data')
    for i in range(10):
        r.store(contig(rng), order='slot')
        if i == 2:
            r.write(m.REG_PM_BUSY, 0)
            r.mark('peak_start_ns')
    r.read(m.REG_PM_BUSY, 'busy', 90, 0xFFFF, 'busy_pct')   # DR-7: every merge port busy in steady state
    r.mark('peak_end_ns')
    r.quiesce()
    r.note('idle window: clock running, no micro-ops')
    r.idle(20)
    r.mark('idle_start_ns')
    r.idle(400)
    r.mark('idle_end_ns')
    r.note('latency sweep: every NF x EEW, stride 0 and stride S, VL 17')
    for nf in range(1, 9):
        for eew in EEWS:
            for zero in (True, False):
                s = nf * eew // 8
                base = rand_base(rng, off=0 if s in (16, 32, 64) else None)
                r.store(m.StoreOp(indexed=False, nf=nf, eew=eew, vl=17, base=base,
                                  stride=0 if zero else s), order='slot')
    r.epilogue()
    r.read(m.REG_PM_CREDIT_STALLS, 'eq', 0, 0xFFFF)


def run_scatter(r: Run):
    rng = r.rng
    r.prologue()
    r.note('fully scattered indexed IEW 32 4x32 VL 256, every element its own line')
    op, idx = scattered(rng, 4, 32, 256, iew=32)
    r.store(op, index=idx, order='slot')
    r.quiesce()
    r.read(m.REG_PM_STORE_CYCLES, 'stcyc', 9, 0xFFFF, 'scatter_cycles')
    r.note('scattered IEW 16 and IEW 8')
    op, idx = scattered(rng, 1, 64, 100, iew=16)
    r.store(op, index=idx, order='random')
    op, idx = scattered(rng, 2, 8, 2, iew=8)
    r.store(op, index=idx, order='field')
    op, idx = scattered(rng, 8, 8, 120, iew=32)
    r.store(op, index=idx, order='slot')
    r.epilogue()


def run_strided(r: Run):
    rng = r.rng
    r.prologue()
    r.note('negative strides')
    for nf, eew, vl, stride in ((4, 32, 256, -16), (1, 8, 200, -1), (2, 64, 50, -100),
                                (8, 8, 40, -3), (3, 16, 33, -4096), (5, 32, 21, -(1 << 47))):
        r.store(m.StoreOp(indexed=False, nf=nf, eew=eew, vl=vl, base=rand_base(rng),
                          stride=stride), order=rng.choice(['slot', 'random']))
    r.note('zero strides')
    for nf, eew, vl, off in ((1, 8, 256, None), (4, 32, 33, 0), (8, 64, 20, 32), (3, 16, 10, 60),
                             (2, 8, 64, None)):
        r.store(m.StoreOp(indexed=False, nf=nf, eew=eew, vl=vl, base=rand_base(rng, off=off),
                          stride=0), order=rng.choice(['slot', 'random', 'field']))
    r.note('misaligned bases and large strides, wrap at 2^48')
    r.store(m.StoreOp(indexed=False, nf=2, eew=32, vl=100, base=rand_base(rng, off=3), stride=8))
    r.store(m.StoreOp(indexed=False, nf=5, eew=8, vl=77, base=rand_base(rng, off=17), stride=5),
            order='random')
    r.store(m.StoreOp(indexed=False, nf=3, eew=64, vl=45, base=rand_base(rng), stride=(1 << 40) + 8))
    r.store(m.StoreOp(indexed=False, nf=2, eew=64, vl=24, base=(1 << 48) - 64 * 5 + 8, stride=64))
    r.store(m.StoreOp(indexed=False, nf=1, eew=16, vl=30, base=6, stride=-4))
    r.quiesce()
    r.note('misaligned contiguous 4x32 VL 256 at offset 8: 65 lines (DR-6)')
    r.store(contig(rng, off=8), order='slot')
    r.quiesce()
    r.read(m.REG_PM_STORE_CYCLES, 'stcyc', 9, 0xFFFF, 'contig_misaligned_cycles')
    r.note('contiguous 2x64 at offset 56 and 4x64 at offset 24')
    r.store(contig(rng, nf=2, eew=64, vl=64, off=56), order='slot')
    r.quiesce()
    r.store(contig(rng, nf=4, eew=64, vl=48, off=24), order='slot')
    r.quiesce()
    with r.own_rng('2x64') as rng2:
        r.note('contiguous 2x64 VL 256 at offset 8 alone: 65 lines; each lane stages 64 beats and '
               'its staged slots pass 16 words a field before its staging completes (5.6, 7.2)')
        r.store(contig(rng2, nf=2, eew=64, vl=256, off=8), order='slot')
    r.epilogue()


def run_formats(r: Run):
    rng = r.rng
    r.prologue()
    r.note('strided: every NF x EEW, VL mod 8 != 0')
    for nf in range(1, 9):
        for eew in EEWS:
            s = nf * eew // 8
            stride = rng.choice([s, 2 * s, -s, s + rng.randrange(1, 200), 64])
            r.store(m.StoreOp(indexed=False, nf=nf, eew=eew, vl=vl_not_mult8(rng, 9, 47),
                              base=rand_base(rng), stride=stride),
                    order=rng.choice(['slot', 'random', 'field']))
    r.note('indexed: every NF x EEW, IEW 8, 16, 32 in turn, VL mod 8 != 0')
    k = 0
    for nf in range(1, 9):
        for eew in EEWS:
            iew = (8, 16, 32)[k % 3]
            k += 1
            r.store(m.StoreOp(indexed=True, nf=nf, eew=eew, vl=vl_not_mult8(rng, 9, 47),
                              base=rand_base(rng), iew=iew, stride=rng.getrandbits(48)),
                    order=rng.choice(['slot', 'random', 'field']))
    r.note('IEW code 3 reads as 32')
    r.store(m.StoreOp(indexed=True, nf=2, eew=32, vl=29, base=rand_base(rng), iew=32, iew_field=3),
            order='random')
    r.epilogue()


def run_vl_edges(r: Run):
    rng = r.rng
    r.prologue()
    r.note('VL 1, and VL field 0 taken as 1')
    r.store(m.StoreOp(indexed=False, nf=1, eew=8, vl=1, base=rand_base(rng), stride=rng.getrandbits(48)))
    r.store(m.StoreOp(indexed=True, nf=8, eew=64, vl=1, base=rand_base(rng), iew=8))
    r.store(m.StoreOp(indexed=False, nf=2, eew=16, vl=1, vl_field=0, base=rand_base(rng), stride=4))
    r.quiesce()
    r.note('VL 255 and 256')
    r.store(contig(rng, vl=255), order='slot')
    r.quiesce()
    r.store(m.StoreOp(indexed=True, nf=4, eew=32, vl=256, base=rand_base(rng), iew=32), order='slot')
    r.store(m.StoreOp(indexed=True, nf=1, eew=64, vl=255, base=rand_base(rng), iew=16), order='random')
    r.store(m.StoreOp(indexed=False, nf=3, eew=8, vl=256, base=rand_base(rng), stride=-3), order='field')
    r.store(m.StoreOp(indexed=True, nf=8, eew=64, vl=256, base=rand_base(rng), iew=8), order='slot')
    r.store(m.StoreOp(indexed=False, nf=1, eew=8, vl=256, base=rand_base(rng), stride=1), order='random')
    r.store(m.StoreOp(indexed=False, nf=2, eew=16, vl=256, base=rand_base(rng), stride=(1 << 47) - 1))
    r.quiesce()
    r.note('back-to-back pairs of each kind, including non-overlapping regions (spec 5.5)')
    pairs = [
        lambda: m.StoreOp(indexed=False, nf=4, eew=32, vl=40, base=rand_base(rng), stride=16),
        lambda: m.StoreOp(indexed=True, nf=2, eew=16, vl=64, base=rand_base(rng), iew=32),
        lambda: m.StoreOp(indexed=False, nf=8, eew=64, vl=24, base=rand_base(rng), stride=64),
        lambda: m.StoreOp(indexed=False, nf=5, eew=64, vl=19, base=rand_base(rng), stride=-40),
        lambda: m.StoreOp(indexed=True, nf=3, eew=8, vl=61, base=rand_base(rng), iew=8),
        lambda: m.StoreOp(indexed=True, nf=8, eew=64, vl=17, base=rand_base(rng), iew=32),
    ]
    for mk in pairs:
        r.store(mk(), order='slot')
        r.store(mk(), order='slot')
    r.note('back-to-back chain of mixed kinds with VL 1 between')
    chain = [
        m.StoreOp(indexed=False, nf=4, eew=32, vl=64, base=rand_base(rng, off=0), stride=16),
        m.StoreOp(indexed=True, nf=1, eew=8, vl=1, base=rand_base(rng), iew=32),
        m.StoreOp(indexed=True, nf=2, eew=32, vl=50, base=rand_base(rng), iew=8),
        m.StoreOp(indexed=False, nf=8, eew=64, vl=9, base=rand_base(rng), stride=72),
        m.StoreOp(indexed=False, nf=1, eew=8, vl=1, base=rand_base(rng), stride=0),
        m.StoreOp(indexed=True, nf=6, eew=64, vl=33, base=rand_base(rng), iew=32),
        m.StoreOp(indexed=False, nf=1, eew=8, vl=255, base=rand_base(rng), stride=1),
    ]
    for op in chain:
        r.store(op, order=rng.choice(['slot', 'random']))
    r.epilogue()


def run_credits(r: Run):
    rng = r.rng
    r.prologue()
    r.note('starvation: no credits for 200 cycles')
    r.credits('hold')
    r.store(contig(rng, off=0))
    r.idle(200)
    r.read(m.REG_CREDIT_STATE, 'credit')
    r.read(m.REG_PM_CREDIT_STALLS, 'nz', 0, 0xFFFF)
    r.credits('release', 1)
    r.quiesce()
    r.read(m.REG_CREDIT_STATE, 'credit')
    r.note('slow credit return, 20-40 cycles')
    r.credits('rand', 20, 40)
    r.store(m.StoreOp(indexed=False, nf=2, eew=32, vl=200, base=rand_base(rng), stride=8))
    r.store(m.StoreOp(indexed=True, nf=3, eew=16, vl=90, base=rand_base(rng), iew=16), order='random')
    r.quiesce()
    r.read(m.REG_CREDIT_STATE, 'credit')
    r.note('CREDIT_DEPTH 16 -> 16 with 10 outstanding (second review, case 3)')
    r.credits('hold')
    r.store(contig(rng, vl=40, off=0), exact=10)
    r.quiesce()
    r.unit.credit(lines=10)
    r.read_eq(m.REG_CREDIT_STATE)                       # W 10, available 6
    r.write(m.REG_CREDIT_DEPTH, 16)
    r.read_eq(m.REG_CREDIT_STATE)
    r.read_eq(m.REG_CREDIT_DEPTH)
    r.store(contig(rng, vl=64, off=0))                  # only 6 more lines may issue
    r.idle(150)
    r.unit.credit(lines=6)
    r.read_eq(m.REG_CREDIT_STATE)                       # W 16, available 0
    r.credits('release', 2)
    r.quiesce()
    r.unit.outstanding = 0
    r.read_eq(m.REG_CREDIT_STATE)
    r.note('CREDIT_DEPTH 16 -> 4 with 10 outstanding')
    r.credits('hold')
    r.store(contig(rng, vl=40, off=0), exact=10)
    r.quiesce()
    r.unit.credit(lines=10)
    r.write(m.REG_CREDIT_DEPTH, 4)
    r.read_eq(m.REG_CREDIT_STATE)                       # W 10, available max(4 - 10, 0) = 0
    r.credits('release', 3)
    r.idle(60)
    r.unit.outstanding = 0
    r.read_eq(m.REG_CREDIT_STATE)
    r.write(m.REG_PM_CREDIT_STALLS, 0)
    r.store(contig(rng, vl=128, off=0))                 # 32 lines through 4 credits
    r.quiesce()
    r.read(m.REG_PM_CREDIT_STALLS, 'nz', 0, 0xFFFF)
    r.read(m.REG_CREDIT_STATE, 'credit')
    r.note('CREDIT_DEPTH 0 is taken as 1')
    r.write(m.REG_CREDIT_DEPTH, 0)
    r.read_eq(m.REG_CREDIT_STATE)
    r.store(m.StoreOp(indexed=False, nf=2, eew=32, vl=16, base=rand_base(rng), stride=8))
    r.quiesce()
    r.read_eq(m.REG_CREDIT_STATE)
    r.write(m.REG_CREDIT_DEPTH, 63)
    r.read_eq(m.REG_CREDIT_STATE)
    r.read_eq(m.REG_CREDIT_DEPTH)
    r.note('CREDIT_DEPTH written right behind a store waits for it (barrier, spec 3.2)')
    r.store(contig(rng, vl=128, off=0))
    r.write(m.REG_CREDIT_DEPTH, 20)
    r.quiesce()
    r.read_eq(m.REG_CREDIT_DEPTH)
    r.read(m.REG_CREDIT_STATE, 'credit')
    r.note('DR-5: credits returned long after the last line write, across idle gaps')
    r.write(m.REG_CREDIT_DEPTH, 16)
    r.credits('hold')
    r.store(contig(rng, vl=64, off=0), exact=16)
    r.quiesce()
    r.idle(100)
    r.unit.credit(lines=16)
    r.read_eq(m.REG_CREDIT_STATE)                       # W 16, available 0
    r.credits('release', 25)
    r.idle(450)
    r.unit.outstanding = 0
    r.read_eq(m.REG_CREDIT_STATE)
    r.read_eq(m.REG_STATUS)
    r.store(contig(rng, vl=64, off=0))
    r.store(m.StoreOp(indexed=True, nf=8, eew=8, vl=70, base=rand_base(rng), iew=32), order='random')
    r.epilogue(lat_min=0)


def run_stalls(r: Run):
    rng = r.rng
    r.prologue()
    r.note('independent random lane stalls, VL mod 8 != 0 (DR-1)')
    for lane in range(8):
        r.stall(lane, rng.randrange(10, 61))
    ops = [
        m.StoreOp(indexed=False, nf=4, eew=32, vl=203, base=rand_base(rng), stride=16),
        m.StoreOp(indexed=True, nf=3, eew=16, vl=77, base=rand_base(rng), iew=16),
        m.StoreOp(indexed=False, nf=8, eew=64, vl=45, base=rand_base(rng, off=8), stride=64),
        m.StoreOp(indexed=False, nf=1, eew=8, vl=99, base=rand_base(rng), stride=1),
        m.StoreOp(indexed=False, nf=2, eew=32, vl=250, base=rand_base(rng), stride=-8),
    ]
    for _ in range(5):
        nf, eew = rng.randrange(1, 9), rng.choice(EEWS)
        ops.append(m.StoreOp(indexed=rng.random() < 0.5, nf=nf, eew=eew, vl=vl_not_mult8(rng, 9, 90),
                             base=rand_base(rng), stride=rng.choice([nf * eew // 8, 0, -64, 100]),
                             iew=rng.choice([8, 16, 32])))
    for op in ops:
        r.store(op, order=rng.choice(['slot', 'random']))
    r.quiesce()
    r.note('lane 0 stalled hard, the others free (DR-1 case)')
    for lane in range(8):
        r.stall(lane, 80 if lane == 0 else 0)
    r.store(m.StoreOp(indexed=False, nf=4, eew=32, vl=123, base=rand_base(rng), stride=16))
    r.quiesce()
    r.note('DR-4: beats in the same cycle as the micro-op after a long idle gap')
    r.stall(0, 0)
    r.idle(300)
    r.store(contig(rng, vl=64, off=0), pre=0)
    r.quiesce()
    r.idle(300)
    r.note('beats presented 6 cycles before the micro-op: lanes must stay not ready')
    r.store(m.StoreOp(indexed=False, nf=2, eew=16, vl=37, base=rand_base(rng), stride=4), pre=6)
    r.quiesce()
    r.idle(200)
    r.store(m.StoreOp(indexed=True, nf=4, eew=64, vl=21, base=rand_base(rng), iew=32), pre=0)
    r.quiesce()
    r.note('soak: random kinds, formats and VL with lane stalls, random credit delays and reads in between')
    for lane in range(8):
        r.stall(lane, rng.randrange(0, 41))
    r.credits('rand', 1, 14)
    for i in range(14):
        nf, eew = rng.randrange(1, 9), rng.choice(EEWS)
        s = nf * eew // 8
        vl = rng.choice([1, 2, 7, 9, 31, 64, 100, 129, 200, 256]) if i else 256
        if eew == 64 and nf > 4:
            vl = min(vl, 64)
        indexed = rng.random() < 0.4
        op = m.StoreOp(indexed=indexed, nf=nf, eew=eew, vl=vl, base=rand_base(rng),
                       stride=rng.choice([s, -s, 0, 64, s + 3, -(1 << 30)]),
                       iew=rng.choice([8, 16, 32]))
        r.store(op, order=rng.choice(['slot', 'random', 'field']), pre=rng.choice([0, 0, 3]))
        if i % 4 == 3:
            r.read(m.REG_STATUS, 'eq', 0, 0xFE)
            r.read(m.REG_CAP, 'cap', m.cap_word(0), 0xFFFFFFF0)
    uop_backpressure(r)
    r.epilogue()


def run_config(r: Run):
    rng = r.rng
    r.prologue()
    r.note('every register at reset, unlisted addresses read 0')
    for a in range(0x00, 0x0A):
        if a == m.REG_CAP:
            r.read(a, 'cap', m.cap_word(0), 0xFFFFFFF0)
        elif a in (m.REG_STATUS, m.REG_CREDIT_DEPTH, m.REG_CREDIT_STATE, m.REG_BIST_RESULT):
            r.read_eq(a)
        else:
            r.read(a, 'eq', 0)
    for a in (0x0A, 0x0F, 0x10, 0x55, 0xFF):
        r.read(a, 'eq', 0)
    r.read(m.REG_CREDIT_DEPTH, 'eq', 16, junk=True)
    r.note('configuration reads during a drain')
    r.store(contig(rng, off=0))
    r.read(m.REG_STATUS, 'eq', 1, 0x1)                  # busy: a store is open
    r.read(m.REG_CAP, 'cap', m.cap_word(0), 0xFFFFFFF0)
    r.read_eq(m.REG_CREDIT_DEPTH)
    r.read(m.REG_PM_LINES, 'info')
    r.read(m.REG_CREDIT_STATE, 'info')
    r.quiesce()
    r.read(m.REG_PM_LINES, 'lines', 0, 0xFFFF)
    r.read(m.REG_PM_STORE_CYCLES, 'stcyc', 9, 0xFFFF)
    r.read(m.REG_PM_LAT_MAX, 'lat', 6, 0xFF)
    r.read(m.REG_PM_BUSY, 'busy', 0, 0xFFFF)
    r.read(m.REG_PM_CREDIT_STALLS, 'eq', 0, 0xFFFF)
    r.note('clear on write')
    for a in m.CLEAR_ON_WRITE:
        r.write(a, rng.getrandbits(32))
        r.read(a, 'eq', 0)
    r.note('writes to read-only registers and unlisted addresses are ignored')
    r.read(m.REG_PM_STORE_CYCLES, 'info')
    for a in (m.REG_CAP, m.REG_STATUS, m.REG_CREDIT_STATE, m.REG_BIST_RESULT, m.REG_PM_STORE_CYCLES,
              0x0A, 0x3C):
        r.write(a, rng.getrandbits(32))
    r.read(m.REG_CAP, 'cap', m.cap_word(0), 0xFFFFFFF0)
    r.read_eq(m.REG_STATUS)
    r.read_eq(m.REG_CREDIT_STATE)
    r.read_eq(m.REG_BIST_RESULT)
    r.read(m.REG_PM_STORE_CYCLES, 'same')
    r.read(0x0A, 'eq', 0)
    r.read(0x3C, 'eq', 0)
    r.note('CREDIT_DEPTH holds bits 5:0')
    r.write(m.REG_CREDIT_DEPTH, 0xFFFFFFE5)
    r.read_eq(m.REG_CREDIT_DEPTH)
    r.read_eq(m.REG_CREDIT_STATE)
    r.write(m.REG_CREDIT_DEPTH, 16)
    r.note('bad op codes are accepted, ignored and set STATUS.bad_op')
    for op in (0x0, 0x3, 0x7, 0xB, 0xF):
        r.raw(op | rng.getrandbits(124) << 4)
    r.read_eq(m.REG_STATUS)
    r.store(m.StoreOp(indexed=False, nf=3, eew=32, vl=50, base=rand_base(rng), stride=12))
    r.quiesce()
    r.note('beats with a reserved tag, a field past NF, an index on a strided store, '
           'and one beyond its count are dropped')
    op = m.StoreOp(indexed=False, nf=2, eew=32, vl=60, base=rand_base(rng), stride=8)
    r.store(op, order='slot', bad={1: [(7, 0, rng.getrandbits(64))],
                                   2: [(0, 12, rng.getrandbits(64))],
                                   4: [(3, 5, rng.getrandbits(64))],
                                   6: [(2, 8, rng.getrandbits(64))]})
    r.quiesce()
    r.read_eq(m.REG_STATUS)
    r.note('a credit with none outstanding sets STATUS.credit_error')
    r.credits('spurious')
    r.unit.credit(returned=1)
    r.idle(5)
    r.read_eq(m.REG_STATUS)
    r.read_eq(m.REG_CREDIT_STATE)
    r.store(m.StoreOp(indexed=True, nf=1, eew=32, vl=31, base=rand_base(rng), iew=16))
    r.epilogue()


def run_reset(r: Run):
    rng = r.rng
    r.prologue()
    r.write(m.REG_CREDIT_DEPTH, 7)
    r.write(m.REG_PM_LINES, 0)
    r.note('reset in the middle of a drain')
    r.store(contig(rng, off=0))
    r.idle(40)
    r.reset(8)
    r.note('registers at reset values, no line write until a new store')
    r.read_eq(m.REG_STATUS)
    r.read_eq(m.REG_CREDIT_DEPTH)
    r.read_eq(m.REG_CREDIT_STATE)
    r.read_eq(m.REG_BIST_RESULT)
    for a in (m.REG_PM_LAT_MAX, m.REG_PM_STORE_CYCLES, m.REG_PM_LINES, m.REG_PM_BUSY,
              m.REG_PM_CREDIT_STALLS):
        r.read(a, 'eq', 0)
    r.idle(50)
    r.store(m.StoreOp(indexed=False, nf=2, eew=32, vl=100, base=rand_base(rng), stride=8))
    r.quiesce()
    r.read(m.REG_PM_LINES, 'lines', 0, 0xFFFF)
    r.note('reset while lanes stage')
    r.store(m.StoreOp(indexed=False, nf=8, eew=64, vl=64, base=rand_base(rng), stride=64))
    r.idle(10)
    r.reset(8)
    r.read_eq(m.REG_STATUS)
    r.idle(30)
    r.store(m.StoreOp(indexed=True, nf=4, eew=16, vl=50, base=rand_base(rng), iew=32), order='random')
    r.quiesce()
    r.note('reset with credits outstanding')
    r.credits('hold')
    r.store(contig(rng, vl=16, off=0))
    r.quiesce()
    r.reset(8)
    r.read_eq(m.REG_CREDIT_STATE)
    r.credits('imm', 1)
    r.store(contig(rng, vl=96, off=8))
    uop_reset(r)
    r.epilogue()


def run_bist(r: Run):
    rng = r.rng
    r.prologue()
    r.note('BIST_START right behind a 256-element store (DR-8)')
    r.store(contig(rng, off=0))
    r.bist()
    r.read_eq(m.REG_BIST_RESULT)
    r.read_eq(m.REG_STATUS)
    r.store(contig(rng, off=0))
    r.quiesce()
    r.note('BIST from idle (DR-4)')
    r.idle(200)
    r.bist()
    r.read_eq(m.REG_BIST_RESULT)
    r.store(m.StoreOp(indexed=False, nf=8, eew=64, vl=40, base=rand_base(rng), stride=64))
    r.store(m.StoreOp(indexed=True, nf=4, eew=32, vl=64, base=rand_base(rng), iew=32))
    barrier_wake(r)
    r.epilogue()


def run_bist_fault(r: Run):
    rng = r.rng
    r.prologue()
    r.store(m.StoreOp(indexed=False, nf=4, eew=32, vl=64, base=rand_base(rng), stride=16))
    r.quiesce()
    for f in (m.Fault(slice=5, sram=2, addr=37, bit=13, value=1),
              m.Fault(slice=0, sram=3, addr=9, bit=40, value=1),
              m.Fault(slice=7, sram=0, addr=63, bit=0, value=0)):
        r.note(f'stuck-at {f.value}: slice {f.slice} SRAM {f.sram} address {f.addr} bit {f.bit}')
        r.fault(f)
        r.bist()
        r.read_eq(m.REG_BIST_RESULT)
        r.read_eq(m.REG_STATUS)
    r.note('fault removed: BIST passes, stores correct')
    r.fault(None)
    r.bist()
    r.read_eq(m.REG_BIST_RESULT)
    r.read_eq(m.REG_STATUS)
    r.store(m.StoreOp(indexed=True, nf=2, eew=64, vl=48, base=rand_base(rng), iew=16))
    r.epilogue()


def run_cross(r: Run):
    rng = r.rng
    r.prologue()
    r.note('NF 8 EEW 64 segments at offsets 8 and 40 (second review, case 5)')
    r.store(contig(rng, nf=8, eew=64, vl=32, off=8), order='slot')
    r.quiesce()
    r.store(contig(rng, nf=8, eew=64, vl=32, off=40), order='slot')
    r.quiesce()
    r.note('crossing segments on one column (DR-6)')
    r.store(contig(rng, nf=4, eew=32, vl=128, off=8), order='slot')
    r.quiesce()
    r.store(m.StoreOp(indexed=False, nf=1, eew=64, vl=200, base=rand_base(rng, off=4), stride=8))
    r.store(m.StoreOp(indexed=False, nf=2, eew=32, vl=64, base=rand_base(rng, off=60), stride=64 + 8))
    r.quiesce()
    r.note('scattered crossing segments')
    op, idx = scattered(rng, 8, 64, 64, iew=32, cross=True)
    r.store(op, index=idx, order='slot')
    op, idx = scattered(rng, 4, 32, 100, iew=32, cross=True)
    r.store(op, index=idx, order='random')
    r.note('negative and zero stride crossing')
    r.store(m.StoreOp(indexed=False, nf=8, eew=64, vl=40, base=rand_base(rng, off=24), stride=-64))
    r.store(m.StoreOp(indexed=False, nf=8, eew=64, vl=9, base=rand_base(rng, off=8), stride=0))
    r.store(m.StoreOp(indexed=False, nf=6, eew=16, vl=31, base=rand_base(rng, off=57), stride=-52))
    r.epilogue()


# ---- micro-op buffer sections (specification 3.2, 10.2) ------------------------
# Added to the stalls and reset runs, each from its own random stream (Run.own_rng).

def uop_backpressure(r: Run):
    """uop_valid held with uop_ready low while stores drain: back-to-back
    stores with reads, writes and bad op codes between, so that the buffer
    fills behind two open stores, behind a CREDIT_DEPTH barrier and behind a
    store in its wake lead; then a burst of reads, one a cycle (3.2)."""
    with r.own_rng('uop_backpressure') as rng:
        r.quiesce()
        for lane in range(8):
            r.stall(lane, 0)
        r.credits('imm', 1)
        r.note('micro-op back-pressure: stores back to back with reads and writes between; '
               'the buffer fills behind two open stores and the next micro-op waits with '
               'uop_valid high and uop_ready low while they drain (3.2)')
        r.store(contig(rng, vl=128, off=0), order='slot')
        r.read(m.REG_STATUS, 'eq', 1, 0x1)                 # busy: the store before it is open
        r.store(m.StoreOp(indexed=False, nf=2, eew=64, vl=64, base=rand_base(rng), stride=-16))
        r.read(m.REG_CAP, 'cap', m.cap_word(0), 0xFFFFFFF0)
        r.store(m.StoreOp(indexed=True, nf=3, eew=16, vl=90, base=rand_base(rng), iew=16),
                order='random')
        r.raw(0xB | rng.getrandbits(124) << 4)
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.store(contig(rng, nf=2, eew=32, vl=200, off=0), order='slot')
        r.write(m.REG_PM_CREDIT_STALLS, 0)
        r.store(m.StoreOp(indexed=False, nf=1, eew=8, vl=33, base=rand_base(rng), stride=0))
        r.read(m.REG_STATUS, 'eq', 1, 0x1)
        r.note('a CREDIT_DEPTH write behind two open stores, a read and a store behind it (barrier, 3.2)')
        r.store(contig(rng, vl=64, off=0), order='slot')
        r.write(m.REG_CREDIT_DEPTH, 16)
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.store(m.StoreOp(indexed=False, nf=4, eew=16, vl=50, base=rand_base(rng), stride=24))
        r.quiesce()
        r.note('eight reads back to back: one micro-op a cycle, each answered in the cycle after '
               'the one after its acceptance (3.2)')
        for a in (m.REG_CAP, m.REG_CREDIT_DEPTH, m.REG_BIST_RESULT, m.REG_CAP, 0x0A,
                  m.REG_CREDIT_DEPTH, m.REG_BIST_RESULT, 0x3C):
            if a == m.REG_CAP:
                r.read(a, 'cap', m.cap_word(0), 0xFFFFFFF0)
            elif a in (0x0A, 0x3C):
                r.read(a, 'eq', 0)
            else:
                r.read_eq(a)
        r.note('a store after idle with reads right behind it: they wait in the buffer through '
               'its 2-cycle wake lead (7.1)')
        r.idle(50)
        r.store(m.StoreOp(indexed=False, nf=2, eew=16, vl=40, base=rand_base(rng), stride=4))
        r.read(m.REG_STATUS, 'eq', 1, 0x1)
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.read(m.REG_CAP, 'cap', m.cap_word(0), 0xFFFFFFF0)


def reset_held(r: Run, n: int, post: int, hold: bool):
    """A reset whose Z line gives the cycles after the release and whether the
    next micro-op is held on uop_* through it (model/README.md, section 3)."""
    r.reset(n)
    r.lines[-1] = f'Z {n} {post} {int(hold)}'


def uop_reset(r: Run):
    """Resets in mid-traffic and micro-ops in the first cycle after a reset:
    the buffer is empty and uop_ready low until the top has left reset, and
    nothing taken before the reset executes after it (3.2, 10.2)."""
    with r.own_rng('uop_reset') as rng:
        r.quiesce()
        r.credits('imm', 1)
        r.note('reset in mid-traffic: two stores open, a store and a read waiting in the buffer, '
               'the next store held on uop_* through the reset and taken in the first cycle that '
               'uop_ready is high after it')
        r.store(contig(rng, vl=256, off=0), order='slot')
        r.store(contig(rng, vl=256, off=0), order='slot')
        r.store(m.StoreOp(indexed=False, nf=2, eew=32, vl=30, base=rand_base(rng), stride=8))
        r.read(m.REG_CAP, 'info')                          # flushed by the reset: never answered
        reset_held(r, 8, 0, True)
        r.store(m.StoreOp(indexed=False, nf=3, eew=16, vl=45, base=rand_base(rng), stride=6))
        r.read_eq(m.REG_STATUS, 0xFE)
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.quiesce()
        r.read(m.REG_PM_LINES, 'lines', 0, 0xFFFF)
        r.note('a read in the first cycle after a reset from idle: taken when uop_ready rises, '
               'answered in the cycle after the next')
        reset_held(r, 6, 0, False)
        r.read(m.REG_CAP, 'cap', m.cap_word(0), 0xFFFFFFF0)
        r.read_eq(m.REG_STATUS)
        r.read_eq(m.REG_CREDIT_STATE)
        r.note('a store in the first cycle after a reset from idle')
        reset_held(r, 8, 0, False)
        r.store(m.StoreOp(indexed=True, nf=2, eew=32, vl=37, base=rand_base(rng), iew=32),
                order='random')
        r.read(m.REG_STATUS, 'eq', 1, 0x1)
        r.quiesce()
        r.note('reset with the buffer full behind a CREDIT_DEPTH barrier: the write is lost, the '
               'depth stays at its reset value')
        r.store(contig(rng, vl=128, off=0), order='slot')
        r.write(m.REG_CREDIT_DEPTH, 5)
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.idle(20)
        r.reset(8)
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.read_eq(m.REG_STATUS)
        r.credits('imm', 1)


# ---- a store right behind a barrier (specification 8.1, 11.3; design review UB-4) -------
# Added to the bist run, from its own random stream (Run.own_rng).

def barrier_wake(r: Run):
    """A store right behind BIST_START or a CREDIT_DEPTH write reaches the buffer's head
    with ctl_wake low (no store open, none at the head, bist_ctl idle in the cycle before),
    so seq accepts it after the 2-cycle wake lead (7.1, 8.1): 2 cycles after its first head
    cycle. A CFG_READ follows each such store; it executes only after the store has left,
    so the bench's exact st_valid and uop_ready checks fix the store's acceptance cycle,
    which uop_ready and lane_ready alone do not. Each case starts from quiescence and 40
    idle cycles, ctl_wake low."""
    with r.own_rng('barrier_wake') as rng:
        r.quiesce()
        r.credits('imm', 1)
        small = lambda: contig(rng, nf=4, eew=32, vl=16, off=0)   # 16 x 16 bytes: 4 lines
        r.note('BIST_START from idle, a store right behind it, a CFG_READ behind the store')
        r.idle(40)
        r.bist()
        r.store(small())
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.quiesce()
        r.note('BIST_START right behind an open store, a store right behind it, a CFG_READ '
               'behind the store')
        r.idle(40)
        r.store(small())
        r.bist()
        r.store(small())
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.quiesce()
        r.note('CREDIT_DEPTH write right behind an open store, a store right behind it, a '
               'CFG_READ behind the store')
        r.idle(40)
        r.store(small())
        r.write(m.REG_CREDIT_DEPTH, 20)
        r.store(small())
        r.read_eq(m.REG_CREDIT_DEPTH)
        r.quiesce()
        r.note('CREDIT_DEPTH write from idle, a store right behind it, a CFG_READ behind the '
               'store')
        r.idle(40)
        r.write(m.REG_CREDIT_DEPTH, m.CREDIT_DEFAULT)
        r.store(small())
        r.read_eq(m.REG_CREDIT_DEPTH)


BUILDERS = {name: globals()['run_' + name] for name in RUNS}


def generate(name: str) -> str:
    r = Run(name)
    BUILDERS[name](r)
    return r.text()


def main(argv=None) -> int:
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('--out', default=os.path.join('tests', 'cases', 'vectors'))
    ap.add_argument('--only', nargs='*', default=None)
    a = ap.parse_args(argv)
    os.makedirs(a.out, exist_ok=True)
    for name in a.only or RUNS:
        with open(os.path.join(a.out, name + '.txt'), 'w') as f:
            f.write(generate(name))
    return 0


if __name__ == '__main__':
    sys.exit(main())
