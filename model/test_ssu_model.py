"""Self-test of the reference model on hand-computed cases.

Run from model/: python3 -m unittest (or from the root: python3 -m unittest discover -s model)
Each expected figure below is written out by hand from the specification
(sections 1, 3, 4, 5, 11), not computed by the model's own functions.
"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ssu_model as m  # noqa: E402


def fields8x64():
    # field f of element 0 is the byte 0x11 * (f + 1) repeated: 0x1111..., 0x2222..., ...
    return [[int(f'{0x11 * (f + 1):02x}' * 8, 16) for f in range(8)]]


def beats_of(op, fields, index=None, order='slot'):
    """Lane beats in word order, fields interleaved word by word."""
    words = m.pack_lane_words(op, fields, index)
    out = {}
    for lane, tags in words.items():
        seq = []
        kmax = max((len(v) for v in tags.values()), default=0)
        for k in range(kmax):
            for tag in sorted(tags):
                if k < len(tags[tag]):
                    seq.append((tag, tags[tag][k]))
        out[lane] = seq
    return out


class TestCrossing(unittest.TestCase):
    def test_nf8_eew64_offset8(self):
        # one 64-byte segment at 0x1008: bytes 8-63 of line 0x40, bytes 0-7 of line 0x41
        op = m.StoreOp(indexed=False, nf=8, eew=64, vl=1, base=0x1008, stride=64)
        f = fields8x64()
        self.assertEqual(m.lines_of(op, 0x1008), [0x40, 0x41])
        w = m.store_writes(op, f, None, 3)
        self.assertEqual(len(w), 64)
        self.assertEqual(w[0], (0x1008, 0x11, 0, 3))
        self.assertEqual(w[55], (0x103F, 0x77, 0, 3))   # field 6, byte 7: last byte of line 0x40
        self.assertEqual(w[56], (0x1040, 0x88, 0, 3))   # field 7, byte 0: first byte of line 0x41
        self.assertEqual(w[63], (0x1047, 0x88, 0, 3))
        low = [a for a, *_ in w if a >> 6 == 0x40]
        high = [a for a, *_ in w if a >> 6 == 0x41]
        self.assertEqual((len(low), len(high)), (56, 8))

    def test_nf8_eew64_offset40(self):
        # one 64-byte segment at 0x2028: 24 bytes (fields 0-2) in line 0x80, 40 bytes in 0x81
        op = m.StoreOp(indexed=False, nf=8, eew=64, vl=1, base=0x2028, stride=64)
        w = m.store_writes(op, fields8x64(), None, 0)
        self.assertEqual(m.lines_of(op, 0x2028), [0x80, 0x81])
        self.assertEqual(sum(1 for a, *_ in w if a >> 6 == 0x80), 24)
        self.assertEqual(sum(1 for a, *_ in w if a >> 6 == 0x81), 40)
        self.assertEqual(w[23], (0x203F, 0x33, 0, 0))   # field 2, byte 7
        self.assertEqual(w[24], (0x2040, 0x44, 0, 0))   # field 3, byte 0

    def test_not_crossing_at_end_of_line(self):
        op = m.StoreOp(indexed=False, nf=4, eew=32, vl=1, base=0x30, stride=16)
        self.assertEqual(m.lines_of(op, 0x30), [0])     # 0x30 + 16 = 0x40: fits exactly
        self.assertEqual(m.lines_of(op, 0x31), [0, 1])

    def test_crossing_top_of_address_space(self):
        # a 16-byte segment at 2^48 - 8 wraps: bytes 8-15 land at 0-7 (mod 2^48, spec 1.2)
        op = m.StoreOp(indexed=False, nf=2, eew=64, vl=1, base=(1 << 48) - 8, stride=0)
        f = [[0x0706050403020100, 0x0F0E0D0C0B0A0908]]
        w = m.store_writes(op, f, None, 0)
        self.assertEqual(w[0], ((1 << 48) - 8, 0x00, 0, 0))
        self.assertEqual(w[8], (0, 0x08, 0, 0))
        self.assertEqual(m.lines_of(op, (1 << 48) - 8), [(1 << 42) - 1, 0])


class TestStrides(unittest.TestCase):
    def test_negative_stride(self):
        # 1 x 32 bits, stride -4 from 0x100: elements at 0x100, 0xFC, 0xF8
        op = m.StoreOp(indexed=False, nf=1, eew=32, vl=3, base=0x100, stride=-4)
        f = [[0xA3A2A1A0], [0xB3B2B1B0], [0xC3C2C1C0]]
        w = m.store_writes(op, f, None, 0)
        self.assertEqual([x[0] for x in w[0:12:4]], [0x100, 0xFC, 0xF8])
        img = m.memory_image(w)
        self.assertEqual([img[a] for a in range(0xF8, 0x104)],
                         [0xC0, 0xC1, 0xC2, 0xC3, 0xB0, 0xB1, 0xB2, 0xB3, 0xA0, 0xA1, 0xA2, 0xA3])

    def test_negative_stride_wraps(self):
        op = m.StoreOp(indexed=False, nf=1, eew=8, vl=2, base=0x4, stride=-8)
        self.assertEqual(m.element_address(op, 1, None), (1 << 48) - 4)
        # the stride field carries the 48-bit two's complement
        self.assertEqual((op.encode() >> 68) & m.MASK48, (1 << 48) - 8)
        self.assertEqual(m.decode(op.encode())[1].stride, -8)

    def test_zero_stride(self):
        # 2 x 16 bits, stride 0, VL 3: all three write 0x40-0x43, the last wins
        op = m.StoreOp(indexed=False, nf=2, eew=16, vl=3, base=0x40, stride=0)
        f = [[0x1100, 0x3322], [0x5544, 0x7766], [0x9988, 0xBBAA]]
        w = m.store_writes(op, f, None, 1)
        self.assertEqual(len(w), 12)
        self.assertEqual([x for x in w if x[0] == 0x42],
                         [(0x42, 0x22, 0, 1), (0x42, 0x66, 1, 1), (0x42, 0xAA, 2, 1)])
        img = m.memory_image(w)
        self.assertEqual([img[a] for a in range(0x40, 0x44)], [0x88, 0x99, 0xAA, 0xBB])


class TestIndexed(unittest.TestCase):
    def test_iew8(self):
        # VL 9: lane 0 holds elements 0 and 8, one index beat: idx0 | idx8 << 8
        op = m.StoreOp(indexed=True, nf=1, eew=8, vl=9, base=0x1000, iew=8)
        idx = [0xF0, 1, 2, 3, 4, 5, 6, 7, 0x80]
        f = [[0x10 + e] for e in range(9)]
        words = m.pack_lane_words(op, f, idx)
        self.assertEqual(words[0][8], [0x80F0])
        self.assertEqual(words[0][0], [0x1810])          # field 0: slot 0 = 0x10, slot 1 = 0x18
        self.assertEqual(words[1][8], [0x01])
        self.assertEqual(m.beats_expected(op, 0), {0: 1, 8: 1})
        self.assertEqual(m.element_address(op, 0, idx), 0x10F0)
        self.assertEqual(m.element_address(op, 8, idx), 0x1080)

    def test_iew16_zero_extended(self):
        op = m.StoreOp(indexed=True, nf=2, eew=32, vl=8, base=0xFFFF_FFFF_0000, iew=16)
        idx = [0xFFFF] + [0] * 7
        self.assertEqual(m.element_address(op, 0, idx), 0xFFFF_FFFF_FFFF)
        # index beats: 16 bits a slot, lane 0 has one slot: one beat
        self.assertEqual(m.beats_expected(op, 0), {0: 1, 1: 1, 8: 1})

    def test_iew32_index_beats(self):
        # VL 24: 3 slots a lane; IEW 32 packs 2 a word: 2 index beats
        op = m.StoreOp(indexed=True, nf=1, eew=64, vl=24, base=0, iew=32)
        idx = [0x100 * e for e in range(24)]
        f = [[e] for e in range(24)]
        words = m.pack_lane_words(op, f, idx)
        self.assertEqual(words[3][8], [0x00000B00_00000300, 0x00001300])
        self.assertEqual(words[3][0], [3, 11, 19])      # EEW 64: one slot a word
        self.assertEqual(m.element_address(op, 19, idx), 0x1300)

    def test_stride_ignored_and_iew_code3(self):
        op = m.StoreOp(indexed=True, nf=1, eew=8, vl=2, base=0x10, stride=12345, iew=32, iew_field=3)
        d = m.decode(op.encode())[1]
        self.assertEqual(d.iew, 32)
        self.assertEqual(m.element_address(d, 1, [0, 0x20]), 0x30)


class TestVl(unittest.TestCase):
    def test_vl1(self):
        op = m.StoreOp(indexed=False, nf=3, eew=16, vl=1, base=0x7, stride=0)
        self.assertEqual(m.beats_expected(op, 0), {0: 1, 1: 1, 2: 1})
        for lane in range(1, 8):
            self.assertEqual(m.beats_expected(op, lane), {})
        w = m.store_writes(op, [[0xBBAA, 0xDDCC, 0xFFEE]], None, 0)
        self.assertEqual([(a, v) for a, v, *_ in w],
                         [(7, 0xAA), (8, 0xBB), (9, 0xCC), (10, 0xDD), (11, 0xEE), (12, 0xFF)])

    def test_vl0_is_1_and_256(self):
        op = m.StoreOp(indexed=False, nf=1, eew=8, vl=1, base=0, vl_field=0)
        self.assertEqual((op.encode() >> 11) & 0x1FF, 0)
        self.assertEqual(m.decode(op.encode())[1].vl, 1)
        op = m.StoreOp(indexed=False, nf=4, eew=32, vl=256, base=0, stride=16)
        self.assertEqual((op.encode() >> 11) & 0x1FF, 256)
        self.assertEqual(m.n_slots(256, 7), 32)
        self.assertEqual(m.beats_expected(op, 5), {0: 16, 1: 16, 2: 16, 3: 16})
        self.assertEqual(m.n_slots(255, 7), 31)
        self.assertEqual(m.n_slots(17, 0), 3)
        self.assertEqual(m.n_slots(17, 1), 2)

    def test_encode_fields(self):
        op = m.StoreOp(indexed=False, nf=4, eew=32, vl=256, base=0x123456789ABC, stride=-16)
        w = op.encode()
        self.assertEqual(w & 0xF, 1)
        self.assertEqual((w >> 4) & 7, 3)
        self.assertEqual((w >> 7) & 3, 2)
        self.assertEqual((w >> 20) & m.MASK48, 0x123456789ABC)
        self.assertEqual(w >> 116, 0)
        self.assertEqual(m.cfg_read(0x05), 0x59)
        self.assertEqual(m.cfg_write(0x02, 0x2A), 0x2A028)


class TestLaneStream(unittest.TestCase):
    def test_round_trip_and_bad_beats(self):
        op = m.StoreOp(indexed=True, nf=2, eew=16, vl=13, base=0x40, iew=8)
        f = [[0x100 + e, 0x200 + e] for e in range(13)]
        idx = [3 * e for e in range(13)]
        beats = beats_of(op, f, idx)
        # lane 0: slots 0, 1 (elements 0, 8): one beat each for fields 0, 1 and the index
        self.assertEqual(beats[0], [(0, 0x0108_0100), (1, 0x0208_0200), (8, 0x1800)])
        # a reserved tag and a field past NF are accepted and dropped (spec 5.2)
        bad = {0: [(12, 0xDEAD), beats[0][0], (5, 0xBEEF), beats[0][1], beats[0][2]]}
        u, res = m.run([op.encode()], {**beats, **bad})
        self.assertTrue(u.lane_error)
        self.assertEqual(res[0].lane_errors, 2)
        self.assertEqual(res[0].fields, f)
        self.assertEqual(res[0].index, idx)
        self.assertEqual(u.read(m.REG_STATUS), 0x20)

    def test_beyond_count_dropped(self):
        op = m.StoreOp(indexed=False, nf=1, eew=64, vl=1, base=0)
        u, res = m.run([op.encode()], {0: [(0, 0xAAAA), (0, 0xBBBB)]})
        # the first beat completes the store; the second is left for the next store
        self.assertEqual(res[0].fields, [[0xAAAA]])
        self.assertFalse(u.lane_error)
        self.assertEqual(u._lane_pos[0], 1)
        op2 = m.StoreOp(indexed=False, nf=2, eew=64, vl=1, base=0)
        u, res = m.run([op2.encode()], {0: [(0, 1), (0, 2), (1, 3)]})
        self.assertEqual(res[0].fields, [[1, 3]])
        self.assertEqual(res[0].lane_errors, 1)

    def test_two_stores_in_order(self):
        a = m.StoreOp(indexed=False, nf=1, eew=64, vl=1, base=0x100)
        b = m.StoreOp(indexed=False, nf=1, eew=64, vl=1, base=0x100)
        u, res = m.run([a.encode(), b.encode()], {0: [(0, 0x11), (0, 0x22)]})
        self.assertEqual(u.image[0x100], 0x22)
        self.assertEqual(res[1].writes[0], (0x100, 0x22, 0, 1))


class TestStatusWords(unittest.TestCase):
    def test_cap(self):
        self.assertEqual(m.cap_word(4), 0x01100484)
        self.assertEqual(m.cap_word(2), 0x01100482)

    def test_credit_state(self):
        self.assertEqual(m.credit_state_word(16, 10), 0x060A)   # review case 3: 16 -> 16 with 10 out
        self.assertEqual(m.credit_state_word(4, 10), 0x000A)    # max(D - W, 0)
        self.assertEqual(m.credit_state_word(0, 0), 0x0100)     # D = 0 taken as 1
        self.assertEqual(m.credit_state_word(16, 0), 0x1000)

    def test_unit_registers(self):
        u = m.Unit(merge_ports=3)
        self.assertEqual(u.uop(m.cfg_read(m.REG_CAP)), 0x01100483)
        self.assertEqual(u.uop(m.cfg_read(m.REG_CREDIT_DEPTH)), 16)
        u.uop(m.cfg_write(m.REG_CREDIT_DEPTH, 0xFFFFFFE5))
        self.assertEqual(u.uop(m.cfg_read(m.REG_CREDIT_DEPTH)), 0x25)
        self.assertEqual(u.uop(m.cfg_read(0x0A)), 0)
        self.assertIsNone(u.uop(m.cfg_read(m.REG_PM_LINES)))
        u.uop(0x3)                                              # bad op code
        self.assertEqual(u.uop(m.cfg_read(m.REG_STATUS)), 0x10)
        u.credit(returned=1)                                    # a credit with none outstanding
        self.assertEqual(u.uop(m.cfg_read(m.REG_STATUS)), 0x50)

    def test_bist_pass(self):
        self.assertEqual(m.bist_result_word(), 0x300)

    def test_bist_fault_detected_on_r0(self):
        # bit 13 is 0 in the "0" background 0x5555...: stuck at 1 fails the first r0 at 37
        f = m.Fault(slice=5, sram=2, addr=37, bit=13, value=1)
        self.assertEqual(m.march_fail_step({37: (13, 1)}), (64 + 2 * 37, 37))
        self.assertEqual(m.bist_result_word([f]),
                         0x20 | 0x100 | 2 << 16 | 37 << 18 | 5 << 24)

    def test_bist_fault_detected_on_r1(self):
        # bit 40 is 1 in "0": stuck at 1 passes r0 and fails r1 in up(r1,w0) at address 9
        self.assertEqual(m.march_fail_step({9: (40, 1)}), (64 + 128 + 2 * 9, 9))
        f = m.Fault(slice=0, sram=3, addr=9, bit=40, value=1)
        self.assertEqual(m.bist_result_word([f]), 0x01 | 0x100 | 3 << 16 | 9 << 18)

    def test_bist_duration(self):
        # 11.3: 10 operations a word over 64 words, one a cycle; BIST_START leaves the buffer in cycle 650
        self.assertEqual(m.MARCH_OPS, 640)
        self.assertEqual(m.BIST_CYCLES, 650)

    def test_bist_unit_status(self):
        u = m.Unit()
        u.faults = [m.Fault(1, 0, 0, 0, 0)]
        u.uop(m.bist_start())
        self.assertEqual(u.read(m.REG_STATUS), 0x04)            # done, not pass
        self.assertEqual(u.read(m.REG_BIST_RESULT), 0x02 | 0x100 | 1 << 24)


if __name__ == '__main__':
    unittest.main()
