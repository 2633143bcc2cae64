# Compensator unit test cases

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import frc_model as fm

WIDTH = 320
HEIGHT = 32


class Settings:

    def __init__(self, phase, sad_shift, div_shift, occ_level):
        self.phase = phase
        self.sad_shift = sad_shift
        self.div_shift = div_shift
        self.occ_level = occ_level


class Reference:

    def __init__(self, luma, cb, cr):
        self.luma = fm.Plane(luma, WIDTH, HEIGHT)
        self.cb = fm.Plane(cb, WIDTH // 2, HEIGHT // 2)
        self.cr = fm.Plane(cr, WIDTH // 2, HEIGHT // 2)


def random_plane(rng, width, height):
    plane = []
    for _ in range(height):
        row = []
        for _ in range(width):
            pick = rng.random()
            if pick < 0.05:
                row.append(0)
            elif pick < 0.10:
                row.append(1023)
            else:
                row.append(rng.randrange(1024))
        plane.append(row)
    return plane


def frame_list(rng):
    # Phases at the ends and at the switch of the nearer frame, then random ones
    frames = [
        Settings(0, rng.randrange(8, 13), rng.randrange(4, 9), 9),
        Settings(127, rng.randrange(8, 13), rng.randrange(4, 9), 0),
        Settings(128, rng.randrange(8, 13), rng.randrange(4, 9), 9),
        Settings(255, rng.randrange(8, 13), rng.randrange(4, 9), rng.randrange(1, 9)),
    ]
    for _ in range(2):
        frames.append(Settings(rng.randrange(256), rng.randrange(16), rng.randrange(16),
                               rng.randrange(16)))
    return frames


def pick_vector(rng, limit_x, limit_y, left):
    pick = rng.random()
    if pick < 0.25:
        return (rng.choice((-limit_x, limit_x)), rng.choice((-limit_y, limit_y)))
    if pick < 0.35:
        return (rng.choice((-limit_x, limit_x)), rng.randint(-limit_y, limit_y))
    if pick < 0.50 and left is not None:
        return left
    if pick < 0.60:
        return (0, 0)
    return (rng.randint(-limit_x, limit_x), rng.randint(-limit_y, limit_y))


def pick_sad(rng):
    pick = rng.random()
    if pick < 0.2:
        return 0
    if pick < 0.5:
        return rng.randrange(4096)
    if pick < 0.8:
        return rng.randrange(65536)
    return 65535


def encode_block(bx, by, flags, frame_index, v, d0, d1, sad, cost):
    value = bx
    value |= by << 9
    value |= flags << 18
    value |= frame_index << 24
    value |= (v[0] & 0x3FF) << 32
    value |= (v[1] & 0xFF) << 42
    value |= (d0[0] & 0x1FF) << 50
    value |= (d0[1] & 0x1FF) << 59
    value |= (d1[0] & 0x1FF) << 68
    value |= (d1[1] & 0x1FF) << 77
    value |= sad << 86
    value |= cost << 102
    return value


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description="Write compensator test cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Draw two random pictures
    planes = []
    for _ in range(2):
        luma = random_plane(rng, WIDTH, HEIGHT)
        cb = random_plane(rng, WIDTH // 2, HEIGHT // 2)
        cr = random_plane(rng, WIDTH // 2, HEIGHT // 2)
        planes.append((luma, cb, cr))
    p0 = Reference(*planes[0])
    p1 = Reference(*planes[1])

    # Build each frame with the model's compensator
    frames = frame_list(rng)
    blocks = []
    expected = []
    blocks_x = WIDTH // fm.BLOCK
    blocks_y = HEIGHT // fm.BLOCK
    order = fm.processing_order(blocks_x, blocks_y)
    for frame_index, settings in enumerate(frames):
        frame = fm.Frame.__new__(fm.Frame)
        frame.settings = settings
        frame.p0 = p0
        frame.p1 = p1
        frame.repaired = {}
        frame.repaired_sad = {}
        frame.weights = {}
        limit_x, limit_y = fm.limits(settings.phase)
        left = None
        for position, (bx, by, first, last) in enumerate(order):
            v = pick_vector(rng, limit_x, limit_y, left if bx != first else None)
            sad = pick_sad(rng)
            frame.repaired[(bx, by)] = v
            frame.repaired_sad[(bx, by)] = sad
            d0, d1 = fm.displacements(v, settings.phase)
            flags = int(bx == first)
            flags |= int(bx == last) << 1
            flags |= int(by == 0) << 2
            flags |= int(by == blocks_y - 1) << 3
            flags |= int(position == len(order) - 1) << 4
            blocks.append(encode_block(bx, by, flags, frame_index, v, d0, d1, sad,
                                       rng.randrange(1 << 18)))
            for word in frame.compensate(bx, by, first):
                expected.append(word & ((1 << 120) - 1))
            left = v
        print("frame %d: phase %d, sad_shift %d, div_shift %d, occ_level %d, %d blocks"
              % (frame_index, settings.phase, settings.sad_shift, settings.div_shift,
                 settings.occ_level, len(order)))

    # Write the case files
    write_lines(os.path.join(args.out, "geometry.hex"),
                [WIDTH, HEIGHT, len(frames), len(blocks)], 8)
    luma_values = []
    chroma_values = []
    for luma, cb, cr in planes:
        for row in luma:
            luma_values.extend(row)
        for plane in (cb, cr):
            for row in plane:
                chroma_values.extend(row)
    write_lines(os.path.join(args.out, "luma.hex"), luma_values, 3)
    write_lines(os.path.join(args.out, "chroma.hex"), chroma_values, 3)
    write_lines(os.path.join(args.out, "frames.hex"),
                [s.phase | (s.sad_shift << 8) | (s.div_shift << 12) | (s.occ_level << 16)
                 for s in frames], 8)
    write_lines(os.path.join(args.out, "blocks.hex"), blocks, 32)
    write_lines(os.path.join(args.out, "expected.hex"), expected, 30)
    print("wrote %d blocks and %d words to %s" % (len(blocks), len(expected), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
