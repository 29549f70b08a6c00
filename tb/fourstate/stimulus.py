"""Astilbe-SSU four-state benches: stimulus and expected results from the reference model.

Writes, into the folder given, the hex files that tb/fourstate/fourstate_top_tb.sv and
fourstate_slice_tb.sv read with $readmemh. Every entry starts with a flag digit 1, so that a bench
finds the end of a list at the first entry that is not 1. The run's files are outputs, not
committed: each run writes them again.

One store, strided, NF = 2, EEW = 32 (8-byte segments), VL = 16, base 0x1004, stride 8: a
contiguous store over three lines with two crossing segments (elements 7 and 15; specification
1.4), so both sub-lines of a crossing word are written (8.2, 8.4). Data from a fixed seed.

Top (all eight lanes): uops.hex {1, kind, expected status word, micro-op}: CFG_READ CAP, the store,
CFG_READ STATUS (kind 2 a read, 1 a store); beats.hex {1, lane, tag, data}; image.hex {1, byte
address, value}: the model's memory image (model/ssu_model.py, memory_image of store_writes).
Slice (one lane, --lane): desc.hex {1, micro-op}; lane_beats.hex {1, lane, tag, data} of that lane;
entries.hex {1, line address, offset, store parity}: the address entries in slot order (7.2);
words.hex {1, sub_data}: byte i of each segment at byte (offset + i) mod 64, other bytes 0 (6);
bist.hex {1, pass, first-miscompare info}: March C- on good SRAMs (11.2).
"""

from __future__ import annotations

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import ssu_model as m  # noqa: E402

MERGE_PORTS = 4          # MERGE_PORTS of the RTL (the results, 1); CAP reads it back (specification 4)
SEED = 0x4F57A7E


def the_store() -> m.StoreOp:
    return m.StoreOp(indexed=False, nf=2, eew=32, vl=16, base=0x1004, stride=8)


def write(path: str, lines: list[str]) -> None:
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')


def main() -> int:
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('out', help='folder for the hex files')
    ap.add_argument('--lane', type=int, default=3, help='lane of the slice bench (0-7)')
    a = ap.parse_args()
    os.makedirs(a.out, exist_ok=True)
    rng = random.Random(SEED)
    op = the_store()
    fields = [[rng.getrandbits(op.eew) for _ in range(op.nf)] for _ in range(op.vl)]
    words = m.pack_lane_words(op, fields, None)

    # Top: micro-ops, every lane's beats, the memory image, all from the model's run (m.run).
    seq = [m.cfg_read(m.REG_CAP), op.encode(), m.cfg_read(m.REG_STATUS)]
    lane_beats = {lane: [(tag, w) for tag, ws in sorted(words[lane].items()) for w in ws]
                  for lane in range(m.NUM_SLICES)}
    unit, res = m.run(seq, lane_beats, merge_ports=MERGE_PORTS)
    cap, status = res[0], res[2]
    if res[1].writes != m.store_writes(op, fields, None, 0) or res[1].lane_errors:
        raise SystemExit('stimulus: the model does not read back the store from its lane beats')
    uops = [(2, cap, seq[0]), (1, 0, seq[1]), (2, status, seq[2])]
    write(os.path.join(a.out, 'uops.hex'), [f'1{k:x}{e:08x}{u:032x}' for k, e, u in uops])
    beats = [f'1{lane:x}{tag:x}{w:016x}' for lane in range(m.NUM_SLICES) for tag, w in lane_beats[lane]]
    write(os.path.join(a.out, 'beats.hex'), beats)
    image = unit.image
    write(os.path.join(a.out, 'image.hex'), [f'1{ad:012x}{v:02x}' for ad, v in sorted(image.items())])

    # Slice: the descriptor, this lane's beats, its address entries and sub-line words.
    lane = a.lane
    write(os.path.join(a.out, 'desc.hex'), [f'1{op.encode():032x}'])
    lb = [f'1{lane:x}{tag:x}{w:016x}' for tag, w in lane_beats[lane]]
    write(os.path.join(a.out, 'lane_beats.hex'), lb)
    entries, subs = [], []
    for e, ad, seg in m.element_segments(op, fields, None):
        if e % m.NUM_SLICES != lane:
            continue
        off = ad & 63
        entries.append(f'1{ad >> 6:012x}{off:02x}0')   # store parity 0: the first store (5.5)
        word = bytearray(64)
        for i, v in enumerate(seg):
            word[(off + i) % 64] = v
        subs.append('1' + int.from_bytes(bytes(word), 'little').to_bytes(64, 'big').hex())
    write(os.path.join(a.out, 'entries.hex'), entries)
    write(os.path.join(a.out, 'words.hex'), subs)
    # BIST on good SRAMs (11.2): the model's BIST_RESULT pass bit; first-miscompare info 0 on a pass.
    bist = m.bist_result_word([])
    bist_pass = bist >> 9 & 1
    info = 0 if bist_pass else ((bist >> 16) & 3) << 6 | (bist >> 18) & 63   # slice's [7:6] SRAM, [5:0] address
    write(os.path.join(a.out, 'bist.hex'), [f'1{bist_pass:x}{info:02x}'])
    print(f'stimulus: {len(beats)} lane beats, {len(image)} image bytes; lane {lane}: '
          f'{len(lb)} beats, {len(entries)} address entries; CAP {cap:08x}, STATUS {status:08x}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
