# Reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frc_model as fm  # noqa: E402


def flat_memory(width, height, stride, bases, values):
    memory = fm.Memory()
    for (luma_base, chroma_base), (luma, cb, cr) in zip(bases, values):
        for y in range(height):
            for x in range(width):
                memory.write16(luma_base + y * stride + 2 * x, luma)
        for y in range(height // 2):
            for x in range(width // 2):
                memory.write16(chroma_base + y * stride + 4 * x, cb)
                memory.write16(chroma_base + y * stride + 4 * x + 2, cr)
    return memory


def write(address, data):
    return (fm.WORD_WRITE << 60) | (address << 32) | data


def read(address):
    return (fm.WORD_READ << 60) | (address << 32)


def vector(mvx, mvy, refdist=1, intra=0):
    return ((fm.WORD_VECTOR << 60) | (intra << 36) | (refdist << 32)
            | ((mvy & 0xFFFF) << 16) | (mvx & 0xFFFF))


FRAME_START = fm.WORD_FRAME_START << 60


def settings_words(width, height, phase, lambda_weight, blend, stride):
    return [write(fm.REG_PIC_SIZE, (height << 16) | width),
            write(fm.REG_PHASE, phase),
            write(fm.REG_LAMBDA, lambda_weight),
            write(fm.REG_BLEND, blend),
            write(fm.REG_P0_LUMA_LO, 0x1000),
            write(fm.REG_P0_CHROMA_LO, 0x2000),
            write(fm.REG_P1_LUMA_LO, 0x3000),
            write(fm.REG_P1_CHROMA_LO, 0x4000),
            write(fm.REG_STRIDE, stride)]


class FrontEnd(unittest.TestCase):

    def test_recip_table(self):
        table = [65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192,
                 7282, 6554, 5958, 5461, 5041, 4681, 4369]
        self.assertEqual([fm.recip(r) for r in range(1, 16)], table)

    def test_scale(self):
        self.assertEqual(fm.scale(64, 1), 64)
        self.assertEqual(fm.scale(64, 3), 21)
        self.assertEqual(fm.scale(-64, 3), -21)
        self.assertEqual(fm.scale(3, 2), 2)
        self.assertEqual(fm.scale(-3, 2), -1)
        self.assertEqual(fm.scale(5, 0), 5)
        self.assertEqual(fm.scale(-32768, 1), -32768)
        self.assertEqual(fm.scale(32767, 1), 32767)
        self.assertEqual(fm.scale(-32768, 15), -2184)

    def test_limits(self):
        self.assertEqual(fm.limits(0), (128, 48))
        self.assertEqual(fm.limits(1), (128, 48))
        self.assertEqual(fm.limits(64), (170, 64))
        self.assertEqual(fm.limits(127), (254, 95))
        self.assertEqual(fm.limits(128), (256, 96))
        self.assertEqual(fm.limits(129), (254, 95))
        self.assertEqual(fm.limits(255), (128, 48))

    def test_displacements(self):
        v = (100, -37)
        self.assertEqual(fm.displacements(v, 0), ((0, 0), (100, -37)))
        self.assertEqual(fm.displacements(v, 1), ((0, 0), (100, -37)))
        self.assertEqual(fm.displacements(v, 127), ((-50, 18), (50, -19)))
        self.assertEqual(fm.displacements(v, 128), ((-50, 18), (50, -19)))
        self.assertEqual(fm.displacements(v, 255), ((-100, 37), (0, 0)))
        self.assertEqual(fm.displacements((128, 1), 1), ((-1, 0), (127, 1)))
        self.assertEqual(fm.displacements((1, -1), 128), ((-1, 0), (0, -1)))

    def test_displacements_within_reach(self):
        for t in range(256):
            limit_x, limit_y = fm.limits(t)
            for c in range(-limit_x, limit_x + 1):
                d0, d1 = fm.displacement_component(c, t)
                self.assertLessEqual(abs(d0), fm.REACH_X)
                self.assertLessEqual(abs(d1), fm.REACH_X)
            for c in range(-limit_y, limit_y + 1):
                d0, d1 = fm.displacement_component(c, t)
                self.assertLessEqual(abs(d0), fm.REACH_Y)
                self.assertLessEqual(abs(d1), fm.REACH_Y)

    def test_median(self):
        self.assertEqual(fm.median3(1, 2, 3), 2)
        self.assertEqual(fm.median3(3, 1, 2), 2)
        self.assertEqual(fm.median3(5, 5, 1), 5)
        self.assertEqual(fm.median3(-4, 7, 0), 0)
        self.assertEqual(fm.median3_vector((1, 9), (5, -2), (3, 4)), (3, 4))


class Sampling(unittest.TestCase):

    def setUp(self):
        self.plane = fm.Plane([[100, 200], [300, 500]], 2, 2)

    def test_luma_integer(self):
        self.assertEqual(fm.luma_sample(self.plane, 0, 0, (0, 0)), 100)
        self.assertEqual(fm.luma_sample(self.plane, 0, 0, (4, 4)), 500)
        self.assertEqual(fm.luma_sample(self.plane, 1, 1, (-4, 0)), 300)

    def test_luma_quarter(self):
        self.assertEqual(fm.luma_sample(self.plane, 0, 0, (1, 0)), 125)
        self.assertEqual(fm.luma_sample(self.plane, 0, 0, (2, 2)), 275)
        self.assertEqual(fm.luma_sample(self.plane, 1, 0, (-1, 0)), 175)

    def test_luma_clamped(self):
        self.assertEqual(fm.luma_sample(self.plane, 0, 0, (-8, 0)), 100)
        self.assertEqual(fm.luma_sample(self.plane, 1, 0, (3, 0)), 200)
        self.assertEqual(fm.luma_sample(self.plane, 0, 1, (0, 40)), 300)

    def test_chroma_eighth(self):
        self.assertEqual(fm.chroma_sample(self.plane, 0, 0, (4, 0)), 150)
        self.assertEqual(fm.chroma_sample(self.plane, 0, 0, (1, 1)), 139)
        self.assertEqual(fm.chroma_sample(self.plane, 0, 0, (8, 8)), 500)


class Compensator(unittest.TestCase):

    def test_level(self):
        self.assertEqual(fm.mismatch_level(100, 12, 6, 3), 2)
        self.assertEqual(fm.mismatch_level(5000, 0, 4, 0), 8)

    def test_weight(self):
        self.assertEqual(fm.blend_weight(100, 3, 9), 62)
        self.assertEqual(fm.blend_weight(200, 3, 9), 221)
        self.assertEqual(fm.blend_weight(100, 0, 9), 100)
        self.assertEqual(fm.blend_weight(100, 3, 3), 0)
        self.assertEqual(fm.blend_weight(128, 8, 9), 256)
        self.assertEqual(fm.blend_weight(127, 8, 9), 0)

    def test_blend(self):
        self.assertEqual(fm.blend(0, 300, 700), 300)
        self.assertEqual(fm.blend(256, 300, 700), 700)
        self.assertEqual(fm.blend(128, 300, 701), 501)


class Order(unittest.TestCase):

    def test_stripes(self):
        order = fm.processing_order(40, 2)
        self.assertEqual(order[0], (0, 0, 0, 31))
        self.assertEqual(order[31], (31, 0, 0, 31))
        self.assertEqual(order[32], (0, 1, 0, 31))
        self.assertEqual(order[64], (32, 0, 32, 39))
        self.assertEqual(order[-1], (39, 1, 32, 39))
        self.assertEqual(len(order), 80)


class Stream(unittest.TestCase):

    bases = [(0x1000, 0x2000), (0x3000, 0x4000)]

    def run_model(self, words, stepping=fm.STEPPING_A0, values=None):
        if values is None:
            values = [(300, 200, 400), (300, 200, 400)]
        memory = flat_memory(16, 16, 48, self.bases, values)
        model = fm.Model(memory, stepping)
        pixels, replies = model.run(words)
        return model, pixels, replies

    def test_flat_frame_words(self):
        words = settings_words(16, 16, 128, 0, 0x0900, 48) + [FRAME_START]
        words += [vector(4, 0), vector(0, 8, 2), vector(-4, 4, 0, 1), vector(1, 1)]
        model, pixels, replies = self.run_model(words)
        self.assertEqual(len(pixels), 33)
        luma = sum(300 << (10 * j) for j in range(8))
        cb = sum(200 << (10 * j) for j in range(4))
        cr = sum(400 << (10 * j) for j in range(4))
        for k in range(8):
            chroma = cb if k < 4 else cr
            self.assertEqual(pixels[k], ((0x10 + k) << 120) | (chroma << 80) | luma)
        self.assertEqual(pixels[-1], (0x30 << 120) | 4)
        self.assertEqual(replies, [])

    def test_intra_median(self):
        words = settings_words(16, 16, 128, 0, 0x0900, 48) + [FRAME_START]
        words += [vector(40, -8), vector(12, 20), vector(999, 999, 1, 1), vector(0, 0, 1, 1)]
        model, pixels, replies = self.run_model(words)
        front = model.frames[0].front
        self.assertEqual(front[(0, 1)], (12, 0))
        self.assertEqual(front[(1, 1)], (12, 0))
        self.assertFalse(model.frames[0].clip)

    def test_tie_order(self):
        words = settings_words(16, 16, 128, 0, 0x090C, 48) + [FRAME_START]
        words += [vector(8, 4), vector(-8, 4), vector(4, -4), vector(-4, -4)]
        values = [(300, 200, 400), (340, 200, 400)]
        runs = {name: self.run_model(words, stepping, values)
                for name, stepping in fm.VARIANTS.items()}
        self.assertEqual(runs["a0"][0].frames[0].repaired[(0, 0)], (8, 4))
        self.assertEqual(runs["tie"][0].frames[0].repaired[(0, 0)], (0, 1))
        self.assertEqual(runs["tie"][0].frames[0].repaired[(1, 0)], (0, -1))
        self.assertNotEqual(runs["a0"][1], runs["tie"][1])

        # The clip switch leaves the pixels alone
        self.assertEqual(runs["clip"][1], runs["a0"][1])
        self.assertEqual(runs["both"][1], runs["tie"][1])

    def test_registers(self):
        words = [read(fm.REG_ID), write(fm.REG_ID, 5), read(fm.REG_ID),
                 write(fm.REG_PIC_SIZE, 0xFFFFFFFF), read(fm.REG_PIC_SIZE),
                 write(fm.REG_P0_LUMA_LO, 0xFFFFFFFF), read(fm.REG_P0_LUMA_LO),
                 write(fm.REG_P0_LUMA_HI, 0xFFFFFFFF), read(fm.REG_P0_LUMA_HI),
                 write(fm.REG_STRIDE, 0xFFFFFFFF), read(fm.REG_STRIDE),
                 write(fm.REG_BLEND, 0xFFFFFFFF), read(fm.REG_BLEND),
                 read(0x42), 0x7 << 60, read(fm.REG_STATUS),
                 write(fm.REG_CONTROL, 3), read(fm.REG_STATUS), read(fm.REG_CONTROL),
                 write(fm.REG_STATUS, 4), read(fm.REG_STATUS)]
        model, pixels, replies = self.run_model(words)
        full = (1 << 40) - 1
        expected = [((0x00 << 32) | 0x46524301, full), ((0x00 << 32) | 0x46524301, full),
                    ((0x04 << 32) | 0x0FFF0FFF, full), ((0x08 << 32) | 0xFFFFFFF0, full),
                    ((0x09 << 32) | 0xFF, full), ((0x10 << 32) | 0xFFF0, full),
                    ((0x07 << 32) | 0xFFF, full), ((0x42 << 32), full),
                    ((0x02 << 32) | 4, full), ((0x02 << 32) | 4, full - 1),
                    ((0x01 << 32) | 1, full), ((0x02 << 32), full - 1)]
        self.assertEqual(replies, expected)
        self.assertEqual(pixels, [])

    def test_clip_flag_and_bad_words(self):
        words = [vector(1, 1)] + settings_words(16, 16, 64, 0, 0x0900, 48)
        words += [FRAME_START, vector(171, 0), FRAME_START, read(fm.REG_STATUS),
                  vector(0, 0), vector(0, 0), vector(0, 0), read(fm.REG_CLIP),
                  vector(0, 0), read(fm.REG_CLIP), FRAME_START, read(fm.REG_CLIP)]
        runs = {name: self.run_model(words, stepping)
                for name, stepping in fm.VARIANTS.items()}
        _, pixels_a0, replies_a0 = runs["a0"]
        self.assertEqual(replies_a0[0][0], (0x02 << 32) | 4)
        self.assertEqual([value & 1 for value, _ in replies_a0[1:]], [0, 0, 0])
        self.assertEqual(len(pixels_a0), 33)
        for name, expected in (("tie", [0, 0, 0]), ("clip", [1, 1, 0]), ("both", [1, 1, 0])):
            _, pixels, replies = runs[name]
            self.assertEqual([value & 1 for value, _ in replies[1:]], expected, name)
            self.assertEqual(pixels, pixels_a0, name)

    def test_clip_in_last_vector(self):
        words = settings_words(16, 16, 128, 0, 0x0900, 48)
        words += [read(fm.REG_CLIP), FRAME_START, vector(0, 0), vector(4, 4), vector(-4, 0),
                  read(fm.REG_CLIP), vector(0, -97), read(fm.REG_CLIP), FRAME_START,
                  read(fm.REG_CLIP), vector(256, 96), vector(-256, -96), vector(0, 0),
                  vector(0, 0), read(fm.REG_CLIP)]
        _, _, replies = self.run_model(words, fm.VARIANTS["clip"])
        self.assertEqual([value & 1 for value, _ in replies], [0, 0, 1, 0, 0])
        _, _, replies = self.run_model(words, fm.STEPPING_A0)
        self.assertEqual([value & 1 for value, _ in replies], [0, 0, 0, 0, 0])


if __name__ == "__main__":
    unittest.main()
