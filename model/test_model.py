import random
import unittest

import mme_model as model

DEFAULT_PENALTIES = [0, 2, 8, 2, 3, 4, 6, 8]


def random_pixels(rng, width, height, values=(0, 1, 2, 3)):
    return [[rng.choice(values) for _ in range(width)] for _ in range(height)]


def shifted(pixels, dx, dy, rng, values=(0, 1, 2, 3)):
    """Copy of a pixel array moved right by dx and down by dy, with new
    random content where the move uncovers the edge."""
    height = len(pixels)
    width = len(pixels[0])
    result = []
    for y in range(height):
        line = []
        for x in range(width):
            sx = x - dx
            sy = y - dy
            if 0 <= sx < width and 0 <= sy < height:
                line.append(pixels[sy][sx])
            else:
                line.append(rng.choice(values))
        result.append(line)
    return result


def frame(width, height, pixels):
    return model.Frame.from_pixels(width, height, pixels)


def decode(records):
    return [model.unpack_record(value) for value in records]


def at(records, width, bx, by):
    return records[by * width + bx]


class SettingsTest(unittest.TestCase):
    def test_reset_registers(self):
        settings = model.Settings.from_registers(
            32, model.FRAME_SIZE_RESET, model.PENALTY_LO_RESET,
            model.PENALTY_HI_RESET, model.OCCLUSION_RESET, model.SEED_RESET)
        self.assertEqual((settings.width, settings.height), (320, 200))
        self.assertEqual(settings.penalties, DEFAULT_PENALTIES)
        self.assertEqual(settings.threshold, 16)
        self.assertEqual(settings.seed, 0xACE1)
        self.assertEqual(settings.registers()["PENALTY_LO"], 0x02080200)
        self.assertEqual(settings.registers()["PENALTY_HI"], 0x08060403)
        self.assertEqual(settings.registers()["FRAME_SIZE"], 0x00C80140)

    def test_reserved_register_bits(self):
        settings = model.Settings.from_registers(
            40, 0xFF05FE07, 0xC0C1C2C3, 0xFF3EBD7C, 0xFFFFFFFF, 0x0001ACE1)
        self.assertEqual((settings.width, settings.height), (7, 5))
        self.assertEqual(settings.penalties, [3, 2, 1, 0, 60, 61, 62, 63])
        self.assertEqual(settings.threshold, 0x1FF)
        self.assertEqual(settings.seed, 0xACE1)

    def test_record_layout(self):
        record = model.Record(vx=-3, vy=16, cost=0xAB, occluded=1, backward=1,
                              candidate=5, bx=300, by=199)
        self.assertEqual(model.pack_record(record), 0x00C7012C17AB10FD)
        self.assertEqual(model.unpack_record(0x00C7012C17AB10FD), record)


class LfsrTest(unittest.TestCase):
    def test_first_states(self):
        self.assertEqual(model.lfsr_states(0xACE1, 7),
                         [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313])
        self.assertEqual(model.lfsr_states(0x0001, 4), [0x0001, 0xB400, 0x5A00, 0x2D00])
        self.assertEqual(model.lfsr_states(0, 3), [0, 0, 0])

    def test_offsets(self):
        self.assertEqual(model.lfsr_offset(0xACE1), (-31, 3))
        self.assertEqual(model.lfsr_offset(0xE270), (-16, 1))
        self.assertEqual(model.lfsr_offset(0x7138), (-8, -4))
        self.assertEqual(model.lfsr_offset(0x05A0), (-32, -2))
        self.assertEqual(model.lfsr_offset(0x001F), (31, 0))
        self.assertEqual(model.lfsr_offset(0x00C0), (0, 3))
        self.assertEqual(model.lfsr_offset(0), (0, 0))

    def test_random_offsets_follow_raster_index(self):
        # Flat scene with only the random-left class free: that class wins at
        # the valid position nearest its centre, and class 0 where it has none.
        width, height = 8, 2
        pixels = [[1] * (8 * width) for _ in range(8 * height)]
        scene = frame(width, height, pixels)
        penalties = [1, 1, 0, 1, 1, 1, 1, 1]
        settings = model.Settings(width, height, 32, penalties, 16, 0x0001)
        records = decode(model.run_pass(settings, False, scene, scene,
                                        [0] * (width * height)))
        expected = [((1, 0), 2), ((1, 0), 2), ((1, 2), 2), ((-24, 0), 2),
                    ((0, 0), 0), ((16, 1), 2), ((0, 0), 0)]
        for bx, (vector, candidate) in enumerate(expected):
            record = at(records, width, bx, 0)
            self.assertEqual(((record.vx, record.vy), record.candidate),
                             (vector, candidate), "block (%d, 0)" % bx)


class CandidateTest(unittest.TestCase):
    width = 3
    height = 3
    field = [(x, 10 * y) for y in range(3) for x in range(3)]

    def centres(self, bx, by, winners, backward):
        states = model.lfsr_states(0x0001, 2 * self.width * self.height)
        return model.candidate_centres(self.width, self.height, bx, by, winners,
                                       self.field, backward, states)

    def test_inside(self):
        # Block (1, 1) uses states 8 and 9, offsets (-24, -3) and (-12, 2)
        winners = [(1, 2), (3, 4), (5, 6), (7, 8)] + [None] * 5
        self.assertEqual(self.centres(1, 1, winners, False), [
            (0, 0), (7, 8), (-17, 5), (3, 4), (5, 6), (1, 10), (1, 20), (-7, 8)])
        self.assertEqual(self.centres(1, 1, winners, True)[5:7], [(-1, -10), (-1, -20)])

    def test_neighbours_outside(self):
        # Block (0, 0) uses states 0x0001 and 0xB400, block (2, 2) states
        # 0x7C41 and 0x8A20, offsets (1, 1) and (-32, 0)
        self.assertEqual(self.centres(0, 0, [None] * 9, True), [
            (0, 0), (0, 0), (1, 0), (0, 0), (0, 0), (0, 0), (0, -10), (0, 0)])
        winners = [(9, 9)] * 5 + [(4, -2), (9, 9), (-3, 1), None]
        self.assertEqual(self.centres(2, 2, winners, False), [
            (0, 0), (-3, 1), (-2, 2), (4, -2), (0, 0), (2, 20), (0, 0), (-32, 0)])

    def test_temporal_below_in_pass(self):
        # Flat scene with only the temporal-below class free, field (-by, 0)
        width, height = 4, 4
        scene = frame(width, height, [[2] * 32 for _ in range(32)])
        penalties = [1, 1, 1, 1, 1, 1, 0, 1]
        settings = model.Settings(width, height, 32, penalties, 16, 0)
        field = [model.field_record(-by, 0) for by in range(height) for bx in range(width)]
        forward = decode(model.run_pass(settings, False, scene, scene, field))
        backward = decode(model.run_pass(settings, True, scene, scene, field))
        for by in range(height):
            below = by + 1 if by < height - 1 else 0
            for bx in range(1, 3):
                record = at(forward, width, bx, by)
                self.assertEqual((record.vx, record.vy, record.candidate, record.cost),
                                 (-below, 0, 6, 0))
            for bx in range(3):
                record = at(backward, width, bx, by)
                self.assertEqual((record.vx, record.vy, record.candidate, record.cost),
                                 (below, 0, 6, 0))


class CostTest(unittest.TestCase):
    def test_plane_weights(self):
        # A 1 x 1 frame has the single position (0, 0). Against a zero block,
        # 5 pixels differ in plane 9, 7 in plane 8 and 3 in both.
        reference = [[0] * 8 for _ in range(8)]
        for i in range(5):
            reference[0][i] = 2
        for i in range(7):
            reference[3][i] = 1
        for i in range(3):
            reference[7][i + 5] = 3
        current = [[0] * 8 for _ in range(8)]
        settings = model.Settings(1, 1, 32, [7, 9, 9, 9, 9, 9, 9, 9], 16, 0)
        records = decode(model.run_pass(settings, False, frame(1, 1, current),
                                        frame(1, 1, reference), [0]))
        self.assertEqual((records[0].vx, records[0].vy, records[0].candidate, records[0].cost),
                         (0, 0, 0, 2 * (5 + 3) + (7 + 3) + 7))


class ClampTest(unittest.TestCase):
    def test_centre_limits(self):
        self.assertEqual(model.clamp_centre(200, 50, 24), (116, 11))
        self.assertEqual(model.clamp_centre(-200, -50, 24), (-116, -10))
        self.assertEqual(model.clamp_centre(128, 12, 32), (112, 11))
        self.assertEqual(model.clamp_centre(-128, -11, 32), (-112, -10))
        self.assertEqual(model.clamp_centre(127, 127, 40), (108, 11))
        self.assertEqual(model.clamp_centre(-128, -128, 40), (-108, -10))
        self.assertEqual(model.clamp_centre(-107, 10, 40), (-107, 10))

    def test_temporal_centre_is_clamped(self):
        # A temporal vector of 127 is clamped to 128 - LANES/2, whose window
        # reaches the motion below. Unclamped, the window would start above it.
        for lanes, motion in ((24, 110), (32, 100), (40, 90)):
            width, height = 40, 1
            rng = random.Random(lanes)
            current = random_pixels(rng, 8 * width, 8 * height, (1, 2, 3))
            reference = shifted(current, motion, 0, rng, (1, 2, 3))
            penalties = [63, 63, 63, 63, 63, 0, 63, 63]
            settings = model.Settings(width, height, lanes, penalties, 16, 0)
            field = [model.field_record(127, 0)] * (width * height)
            records = decode(model.run_pass(
                settings, False, frame(width, height, current),
                frame(width, height, reference), field))
            for bx in range((8 * width - 8 - motion) // 8 + 1):
                record = at(records, width, bx, 0)
                self.assertEqual((record.vx, record.vy, record.candidate, record.cost),
                                 (motion, 0, 5, 0), "LANES %d block %d" % (lanes, bx))


class FlatSceneTest(unittest.TestCase):
    def test_static_flat_scene(self):
        width, height = 5, 3
        pixels = [[2] * (8 * width) for _ in range(8 * height)]
        scene = frame(width, height, pixels)
        settings = model.Settings(width, height)
        forward = model.run_pass(settings, False, scene, scene, [0] * (width * height))
        backward = model.run_pass(settings, True, scene, scene, forward)
        for direction, records in ((0, forward), (1, backward)):
            for index, record in enumerate(decode(records)):
                self.assertEqual(record, model.Record(
                    vx=0, vy=0, cost=0, occluded=0, backward=direction,
                    candidate=0, bx=index % width, by=index // width))


class PanTest(unittest.TestCase):
    width = 12
    height = 3

    def scenes(self):
        rng = random.Random(7)
        first = random_pixels(rng, 8 * self.width, 8 * self.height)
        second = shifted(first, 24, 0, rng)
        return frame(self.width, self.height, first), frame(self.width, self.height, second)

    def forward(self):
        first, second = self.scenes()
        # Seed 0x0018 gives offset (+24, 0) at state 0, so block (0, 0)
        # finds the pan through its random-left candidate.
        settings = model.Settings(self.width, self.height, 32, DEFAULT_PENALTIES, 16, 0x0018)
        return model.run_pass(settings, False, first, second, [0] * (self.width * self.height))

    def test_forward(self):
        records = decode(self.forward())
        first = at(records, self.width, 0, 0)
        self.assertEqual((first.vx, first.vy, first.candidate, first.cost), (24, 0, 2, 8))
        second = at(records, self.width, 1, 0)
        self.assertEqual((second.vx, second.vy, second.candidate, second.cost), (24, 0, 1, 2))
        for by in range(self.height):
            for bx in range(self.width - 3):
                record = at(records, self.width, bx, by)
                self.assertEqual((record.vx, record.vy), (24, 0))
                self.assertEqual(record.cost, DEFAULT_PENALTIES[record.candidate])
                self.assertEqual(record.occluded, 0)

    def test_backward_through_temporal(self):
        first, second = self.scenes()
        field = self.forward()
        # Only the temporal class is free, so it wins wherever it reaches the
        # pan with cost 0.
        penalties = [8, 8, 8, 8, 8, 0, 8, 8]
        settings = model.Settings(self.width, self.height, 32, penalties, 16, 0)
        records = decode(model.run_pass(settings, True, second, first, field))
        for by in range(self.height):
            for bx in range(3, self.width - 3):
                record = at(records, self.width, bx, by)
                self.assertEqual((record.vx, record.vy, record.candidate, record.cost,
                                  record.occluded, record.backward),
                                 (-24, 0, 5, 0, 0, 1), "block (%d, %d)" % (bx, by))


class TieBreakTest(unittest.TestCase):
    # Checkerboard against its inverse: exactly the positions with vx + vy
    # odd cost 0, and every even one costs 192.
    width = 3
    height = 3

    def run_checkerboard(self, penalties):
        current = [[3 if (x + y) % 2 == 0 else 0 for x in range(8 * self.width)]
                   for y in range(8 * self.height)]
        reference = [[3 - value for value in line] for line in current]
        settings = model.Settings(self.width, self.height, 32, penalties, 16, 0)
        return decode(model.run_pass(settings, False, frame(self.width, self.height, current),
                                     frame(self.width, self.height, reference),
                                     [0] * (self.width * self.height)))

    def check(self, records, expected):
        for by, line in enumerate(expected):
            for bx, (vx, vy, candidate, cost) in enumerate(line):
                record = at(records, self.width, bx, by)
                self.assertEqual((record.vx, record.vy, record.candidate, record.cost),
                                 (vx, vy, candidate, cost), "block (%d, %d)" % (bx, by))

    def test_cost_then_dy_then_dx(self):
        records = self.run_checkerboard(DEFAULT_PENALTIES)
        self.check(records, [
            [(1, 0, 0, 0), (-1, 0, 0, 0), (-1, 0, 0, 0)],
            [(0, -1, 0, 0), (0, -1, 0, 0), (0, -1, 0, 0)],
            [(0, -1, 0, 0), (0, -1, 0, 0), (0, -1, 0, 0)],
        ])

    def test_distance_then_class(self):
        records = self.run_checkerboard([2, 2, 8, 2, 3, 4, 6, 8])
        self.check(records, [
            [(1, 0, 0, 2), (1, 0, 1, 2), (-1, 0, 0, 2)],
            [(1, 0, 3, 2), (1, 0, 1, 2), (-1, 0, 3, 2)],
            [(1, 0, 3, 2), (1, 0, 1, 2), (-1, 0, 3, 2)],
        ])


class ValidityTest(unittest.TestCase):
    def test_position_outside_frame_not_chosen(self):
        # Each current block shows a strip of the reference next to a strip of
        # zeros, which would match exactly at a position half outside the
        # frame. The reference holds no zero pixel, so every valid position
        # costs at least 32.
        rng = random.Random(3)
        nonzero = (1, 2, 3)
        width, height = 2, 1
        reference = random_pixels(rng, 16, 8, nonzero)
        current = [[0] * 4 + reference[y][0:4] + reference[y][12:16] + [0] * 4
                   for y in range(8)]
        records = decode(model.run_pass(
            model.Settings(width, height), False, frame(width, height, current),
            frame(width, height, reference), [0] * 2))
        for record in records:
            self.assertTrue(0 <= 8 * record.bx + record.vx <= 8 * width - 8)
            self.assertEqual(record.vy, 0)
            self.assertGreaterEqual(record.cost, 32)

        width, height = 1, 2
        reference = random_pixels(rng, 8, 16, nonzero)
        current = [[0] * 8] * 4 + reference[0:4] + reference[12:16] + [[0] * 8] * 4
        records = decode(model.run_pass(
            model.Settings(width, height), False, frame(width, height, current),
            frame(width, height, reference), [0] * 2))
        for record in records:
            self.assertTrue(0 <= 8 * record.by + record.vy <= 8 * height - 8)
            self.assertEqual(record.vx, 0)
            self.assertGreaterEqual(record.cost, 32)


class OcclusionTest(unittest.TestCase):
    width = 6
    height = 3

    def run_scene(self, backward):
        rng = random.Random(11)
        current = random_pixels(rng, 8 * self.width, 8 * self.height)
        reference = shifted(current, 12, 4, rng)
        field = [model.field_record(-12, -4)] * (self.width * self.height)
        # The motion (12, 4) is inside the zero candidate's window. Block (0, 0)
        # points to (2, 1) and gets a mismatch of 9 + 8, block (2, 0) points
        # to (4, 1) and gets exactly the threshold.
        field[1 * self.width + 2] = model.field_record(-3, -12)
        field[1 * self.width + 4] = model.field_record(4, -4)
        settings = model.Settings(self.width, self.height)
        return decode(model.run_pass(settings, backward,
                                     frame(self.width, self.height, current),
                                     frame(self.width, self.height, reference), field))

    def test_backward(self):
        records = self.run_scene(True)
        for by in range(2):
            for bx in range(4):
                record = at(records, self.width, bx, by)
                self.assertEqual((record.vx, record.vy, record.cost, record.backward),
                                 (12, 4, 0, 1))
                self.assertEqual(record.occluded, 1 if (bx, by) == (0, 0) else 0,
                                 "block (%d, %d)" % (bx, by))

    def test_forward_never_occluded(self):
        records = self.run_scene(False)
        record = at(records, self.width, 0, 0)
        self.assertEqual((record.vx, record.vy), (12, 4))
        self.assertTrue(all(record.occluded == 0 and record.backward == 0
                            for record in records))


class PlaneGeneratorTest(unittest.TestCase):
    # Luma 0x000, 0x100, 0x200 and 0x300 repeat, so plane 8 is 0110 and
    # plane 9 is 1100 in every group of four pixels, whatever the low bits.
    levels = (0x000, 0x100, 0x200, 0x300)
    full_word = 0xCCCCCCCCCCCCCCCC << 64 | 0x6666666666666666

    def line(self, length, sof=False):
        pixels = []
        for i in range(length):
            data = self.levels[i % 4] | (i * 37) & 0xFF
            pixels.append((data, 1 if sof and i == 0 else 0, 1 if i == length - 1 else 0))
        return pixels

    def test_gray_planes(self):
        self.assertEqual(model.gray_pixel(0x0FF), 0)
        self.assertEqual(model.gray_pixel(0x1FF), 1)
        self.assertEqual(model.gray_pixel(0x3FF), 2)
        self.assertEqual(model.gray_pixel(0x200), 3)

    def test_packing(self):
        stream = [(0x3FF, 0, 0), (0x3FF, 0, 1), (0x2AA, 0, 0)]
        stream += self.line(70, sof=True) + self.line(70)
        stream += self.line(10)[:-1]
        stream += self.line(5, sof=True)
        stream += self.line(64)
        stream += self.line(3)[:-1]
        short6 = 0x0C << 64 | 0x26
        short5 = 0x0C << 64 | 0x06
        self.assertEqual(model.generate_planes(stream), [
            (1, self.full_word), (0, short6),
            (0, self.full_word), (0, short6),
            (1, short5),
            (0, self.full_word),
        ])

    def test_sof_on_last_pixel_of_line(self):
        stream = self.line(3)[:2] + [(0x300, 1, 1)] + self.line(2)
        self.assertEqual(model.generate_planes(stream),
                         [(1, 1 << 64), (0, 0x2)])


class FrameWordsTest(unittest.TestCase):
    def test_pack_and_unpack(self):
        width, height = 9, 1
        pixels = [[(x + y) % 4 for x in range(72)] for y in range(8)]
        words = model.Frame.from_pixels(width, height, pixels).words()
        self.assertEqual(len(words), 16)
        plane8 = sum(1 << i for i in range(64) if (i + 0) % 4 in (1, 3))
        plane9 = sum(1 << i for i in range(64) if (i + 0) % 4 in (2, 3))
        self.assertEqual(words[0], plane9 << 64 | plane8)
        # Pixels 64 to 71 of line 0 are 0, 1, 2, 3, 0, 1, 2, 3 and the rest is 0.
        self.assertEqual(words[1], 0xCC << 64 | 0xAA)
        self.assertEqual(words[3], 0x66 << 64 | 0x55)

        rebuilt = model.Frame.from_words(width, height, words)
        self.assertEqual(rebuilt.words(), words)
        self.assertEqual(rebuilt.pixel(70, 3), (70 + 3) % 4)

        noisy = model.Frame.from_pixels(width, height, pixels).words(tail=lambda x, y: 3)
        self.assertEqual(noisy[1], (0xFFFFFFFFFFFFFF00 | 0xCC) << 64 | 0xFFFFFFFFFFFFFF00 | 0xAA)
        self.assertEqual(model.Frame.from_words(width, height, noisy).words(), words)


if __name__ == "__main__":
    unittest.main()
