# Brackley-FRC reference model

import argparse
import collections
import sys

# Vector stream word types
WORD_VECTOR = 0x1
WORD_WRITE = 0x2
WORD_READ = 0x3
WORD_FRAME_START = 0x4

# Pixel stream tags
TAG_BLOCK = 0x10
TAG_REPLY = 0x20
TAG_FRAME_END = 0x30

# Register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_CLIP = 0x03
REG_PIC_SIZE = 0x04
REG_PHASE = 0x05
REG_LAMBDA = 0x06
REG_BLEND = 0x07
REG_P0_LUMA_LO = 0x08
REG_P0_LUMA_HI = 0x09
REG_P1_LUMA_LO = 0x0A
REG_P1_LUMA_HI = 0x0B
REG_P0_CHROMA_LO = 0x0C
REG_P0_CHROMA_HI = 0x0D
REG_P1_CHROMA_LO = 0x0E
REG_P1_CHROMA_HI = 0x0F
REG_STRIDE = 0x10

ID_VALUE = 0x46524301

# Writable bits of the shadow registers
SHADOW_MASKS = {
    REG_PIC_SIZE: 0x0FFF0FFF,
    REG_PHASE: 0x000000FF,
    REG_LAMBDA: 0x000000FF,
    REG_BLEND: 0x00000FFF,
    REG_P0_LUMA_LO: 0xFFFFFFF0,
    REG_P0_LUMA_HI: 0x000000FF,
    REG_P1_LUMA_LO: 0xFFFFFFF0,
    REG_P1_LUMA_HI: 0x000000FF,
    REG_P0_CHROMA_LO: 0xFFFFFFF0,
    REG_P0_CHROMA_HI: 0x000000FF,
    REG_P1_CHROMA_LO: 0xFFFFFFF0,
    REG_P1_CHROMA_HI: 0x000000FF,
    REG_STRIDE: 0x0000FFF0,
}

# Geometry
BLOCK = 8
STRIPE_BLOCKS = 32
REACH_X = 128
REACH_Y = 48

# Respin switches of stepping A1, each of which can ship alone
Stepping = collections.namedtuple("Stepping", ["tie_keep_last", "clip_flag"])

STEPPING_A0 = Stepping(False, False)
STEPPING_A1 = Stepping(True, True)
VARIANTS = {
    "a0": STEPPING_A0,
    "tie": Stepping(True, False),
    "clip": Stepping(False, True),
    "both": STEPPING_A1,
}

# Full care mask of a reply
REPLY_CARE = (1 << 40) - 1
STATUS_AXI_IDLE = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(a, lo, hi):
    return min(max(a, lo), hi)


def median3(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def median3_vector(a, b, c):
    return (median3(a[0], b[0], c[0]), median3(a[1], b[1], c[1]))


def l1(a):
    return abs(a[0]) + abs(a[1])


def subtract(a, b):
    return (a[0] - b[0], a[1] - b[1])


# Vector front end arithmetic

def recip(r):
    return (65536 + r // 2) // r


def scale(mv, refdist):
    r = refdist if refdist != 0 else 1
    return (mv * recip(r) + 32768) >> 16


def limits(t):
    m = max(t, 256 - t)
    return 32768 // m, 12288 // m


def clamp_vector(v, limit_x, limit_y):
    return (clamp(v[0], -limit_x, limit_x), clamp(v[1], -limit_y, limit_y))


def displacement_component(c, t):
    p = t * c
    d0 = -((p + 128) >> 8)
    d1 = c + d0
    return d0, d1


def displacements(v, t):
    d0x, d1x = displacement_component(v[0], t)
    d0y, d1y = displacement_component(v[1], t)
    return (d0x, d0y), (d1x, d1y)


# Compensator arithmetic

def mismatch_level(sad, div, sad_shift, div_shift):
    return min(8, (sad >> sad_shift) + (div >> div_shift))


def blend_weight(t, lvl, occ_level):
    near = 0 if t < 128 else 256
    if lvl >= occ_level:
        return near
    return t + (((near - t) * lvl) >> 3)


def blend(w, sample0, sample1):
    return ((256 - w) * sample0 + w * sample1 + 128) >> 8


# Sampling

class Plane:

    def __init__(self, samples, width, height):
        self.samples = samples
        self.width = width
        self.height = height

    def at(self, x, y):
        x = clamp(x, 0, self.width - 1)
        y = clamp(y, 0, self.height - 1)
        return self.samples[y][x]


def luma_sample(plane, x, y, d):
    ix = x + (d[0] >> 2)
    fx = d[0] & 3
    iy = y + (d[1] >> 2)
    fy = d[1] & 3
    total = ((4 - fx) * (4 - fy) * plane.at(ix, iy)
             + fx * (4 - fy) * plane.at(ix + 1, iy)
             + (4 - fx) * fy * plane.at(ix, iy + 1)
             + fx * fy * plane.at(ix + 1, iy + 1)
             + 8)
    return total >> 4


def chroma_sample(plane, x, y, d):
    ix = x + (d[0] >> 3)
    fx = d[0] & 7
    iy = y + (d[1] >> 3)
    fy = d[1] & 7
    total = ((8 - fx) * (8 - fy) * plane.at(ix, iy)
             + fx * (8 - fy) * plane.at(ix + 1, iy)
             + (8 - fx) * fy * plane.at(ix, iy + 1)
             + fx * fy * plane.at(ix + 1, iy + 1)
             + 32)
    return total >> 6


# Memory image

class Memory:

    def __init__(self):
        self.data = {}

    def write16(self, address, value):
        self.data[address] = value & 0xFF
        self.data[address + 1] = (value >> 8) & 0xFF

    def read16(self, address):
        low = self.data.get(address, 0)
        high = self.data.get(address + 1, 0)
        return low | (high << 8)

    def beats(self):
        numbers = sorted({address >> 4 for address in self.data})
        for number in numbers:
            value = 0
            for offset in range(16):
                value |= self.data.get(16 * number + offset, 0) << (8 * offset)
            yield number, value


class Picture:

    # Only the 10 low bits of each container hold the sample
    def __init__(self, memory, luma_base, chroma_base, stride, width, height):
        luma = []
        for y in range(height):
            row = []
            for x in range(width):
                row.append(memory.read16(luma_base + y * stride + 2 * x) & 0x3FF)
            luma.append(row)
        cb = []
        cr = []
        for y in range(height // 2):
            row_cb = []
            row_cr = []
            for x in range(width // 2):
                address = chroma_base + y * stride + 4 * x
                row_cb.append(memory.read16(address) & 0x3FF)
                row_cr.append(memory.read16(address + 2) & 0x3FF)
            cb.append(row_cb)
            cr.append(row_cr)
        self.luma = Plane(luma, width, height)
        self.cb = Plane(cb, width // 2, height // 2)
        self.cr = Plane(cr, width // 2, height // 2)


# Frame settings copied at FRAME_START

class FrameSettings:

    def __init__(self, shadow):
        pic_size = shadow[REG_PIC_SIZE]
        self.width = pic_size & 0xFF8
        self.height = (pic_size >> 16) & 0xFF8
        self.phase = shadow[REG_PHASE] & 0xFF
        self.lambda_weight = shadow[REG_LAMBDA] & 0xFF
        blend = shadow[REG_BLEND]
        self.sad_shift = blend & 0xF
        self.div_shift = (blend >> 4) & 0xF
        self.occ_level = (blend >> 8) & 0xF
        self.p0_luma = (shadow[REG_P0_LUMA_HI] << 32) | shadow[REG_P0_LUMA_LO]
        self.p1_luma = (shadow[REG_P1_LUMA_HI] << 32) | shadow[REG_P1_LUMA_LO]
        self.p0_chroma = (shadow[REG_P0_CHROMA_HI] << 32) | shadow[REG_P0_CHROMA_LO]
        self.p1_chroma = (shadow[REG_P1_CHROMA_HI] << 32) | shadow[REG_P1_CHROMA_LO]
        self.stride = shadow[REG_STRIDE]
        self.limit_x, self.limit_y = limits(self.phase)
        self.blocks_x = self.width // BLOCK
        self.blocks_y = self.height // BLOCK


def processing_order(blocks_x, blocks_y):
    order = []
    for first in range(0, blocks_x, STRIPE_BLOCKS):
        last = min(first + STRIPE_BLOCKS, blocks_x) - 1
        for by in range(blocks_y):
            for bx in range(first, last + 1):
                order.append((bx, by, first, last))
    return order


# One frame: front end, repair engine and compensator

class Frame:

    def __init__(self, settings, stepping):
        if settings.width < 16 or settings.height < 16:
            raise ValueError("picture size below 16 is undefined")
        self.settings = settings
        self.stepping = stepping
        self.order = processing_order(settings.blocks_x, settings.blocks_y)
        self.front = {}
        self.clip = False
        self.received = 0

    def complete(self):
        return self.received == len(self.order)

    def add_vector(self, mvx, mvy, refdist, intra):
        s = self.settings
        bx, by, first, last = self.order[self.received]
        self.received += 1

        # Take the median of the neighbours for intra blocks
        if intra:
            zero = (0, 0)
            left = self.front[(bx - 1, by)] if bx != first else zero
            upper = self.front[(bx, by - 1)] if by != 0 else zero
            upper_right = self.front[(bx + 1, by - 1)] if by != 0 and bx != last else zero
            self.front[(bx, by)] = median3_vector(left, upper, upper_right)
            return

        # Scale by the reference distance, then clamp to the limits
        scaled = (scale(mvx, refdist), scale(mvy, refdist))
        v = clamp_vector(scaled, s.limit_x, s.limit_y)
        if v != scaled:
            self.clip = True
        self.front[(bx, by)] = v

    def build(self, memory):
        s = self.settings
        self.p0 = Picture(memory, s.p0_luma, s.p0_chroma, s.stride, s.width, s.height)
        self.p1 = Picture(memory, s.p1_luma, s.p1_chroma, s.stride, s.width, s.height)
        self.repaired = {}
        self.repaired_sad = {}
        self.trace = {}
        self.weights = {}
        for bx, by, first, last in self.order:
            self.repair(bx, by, first, last)
        words = []
        for bx, by, first, last in self.order:
            words.extend(self.compensate(bx, by, first))
        words.append((TAG_FRAME_END << 120) | len(self.order))
        return words

    def sad(self, bx, by, v):
        d0, d1 = displacements(v, self.settings.phase)

        # Every candidate stays within the band reach
        for d in (d0, d1):
            if abs(d[0]) > REACH_X or abs(d[1]) > REACH_Y:
                raise ValueError("displacement %s of block (%d, %d) leaves the reach" % (d, bx, by))

        total = 0
        for i in range(BLOCK):
            for j in range(BLOCK):
                x = BLOCK * bx + j
                y = BLOCK * by + i
                total += abs(luma_sample(self.p0.luma, x, y, d0)
                             - luma_sample(self.p1.luma, x, y, d1))
        return total

    # Equal costs keep the first scored, or the last scored under TIE_KEEP_LAST
    def wins(self, cost, best_cost):
        if self.stepping.tie_keep_last:
            return cost <= best_cost
        return cost < best_cost

    def repair(self, bx, by, first, last):
        s = self.settings

        # Gather the neighbours, replacing the missing ones by D
        own = self.front[(bx, by)]
        upper = self.repaired[(bx, by - 1)] if by != 0 else own
        upper_right = self.repaired[(bx + 1, by - 1)] if by != 0 and bx != last else own
        left = self.repaired[(bx - 1, by)] if bx != first else own
        lower = self.front[(bx, by + 1)] if by != s.blocks_y - 1 else own
        predictor = median3_vector(left, upper, upper_right)

        # Score candidates in order, keeping the best
        scored = []
        best = None

        def score(vector):
            nonlocal best
            sad = self.sad(bx, by, vector)
            cost = sad + s.lambda_weight * l1(subtract(vector, predictor))
            scored.append((vector, sad, cost))
            if best is None or self.wins(cost, best[2]):
                best = (vector, sad, cost)

        for vector in (own, upper, upper_right, left, lower, (0, 0)):
            score(vector)

        # Refine the best of the first six by one quarter pel
        b = best[0]
        if (bx + by) % 2 == 0:
            step_y = 1
        else:
            step_y = -1
        refinements = ((b[0] - 1, b[1]), (b[0] + 1, b[1]), (b[0], b[1] + step_y))
        for vector in refinements:
            score(clamp_vector(vector, s.limit_x, s.limit_y))

        self.repaired[(bx, by)] = best[0]
        self.repaired_sad[(bx, by)] = best[1]
        self.trace[(bx, by)] = (predictor, scored, best)

    def compensate(self, bx, by, first):
        s = self.settings
        t = s.phase
        v = self.repaired[(bx, by)]
        sad = self.repaired_sad[(bx, by)]
        d0, d1 = displacements(v, t)

        # Blend weight from cost and divergence
        left = self.repaired[(bx - 1, by)] if bx != first else v
        upper = self.repaired[(bx, by - 1)] if by != 0 else v
        div = l1(subtract(v, left)) + l1(subtract(v, upper))
        lvl = mismatch_level(sad, div, s.sad_shift, s.div_shift)
        w = blend_weight(t, lvl, s.occ_level)
        self.weights[(bx, by)] = (lvl, w)

        # Pack luma rows and chroma rows
        words = []
        for k in range(BLOCK):
            luma = 0
            for j in range(BLOCK):
                x = BLOCK * bx + j
                y = BLOCK * by + k
                value = blend(w, luma_sample(self.p0.luma, x, y, d0),
                              luma_sample(self.p1.luma, x, y, d1))
                luma |= value << (10 * j)
            if k < 4:
                planes = (self.p0.cb, self.p1.cb)
                row = k
            else:
                planes = (self.p0.cr, self.p1.cr)
                row = k - 4
            chroma = 0
            for j in range(4):
                x = 4 * bx + j
                y = 4 * by + row
                value = blend(w, chroma_sample(planes[0], x, y, d0),
                              chroma_sample(planes[1], x, y, d1))
                chroma |= value << (10 * j)
            words.append(((TAG_BLOCK + k) << 120) | (chroma << 80) | luma)
        return words


# Word decoder, registers and replies

class Model:

    def __init__(self, memory, stepping=STEPPING_A0):
        self.memory = memory
        self.stepping = stepping
        self.shadow = {address: 0 for address in SHADOW_MASKS}
        self.quiesce = 0
        self.rresp_error = 0
        self.bad_word = 0
        self.frame = None
        self.frames = []
        self.pixels = []
        self.replies = []

    def run(self, words):
        for word in words:
            self.decode(word)
        return self.pixels, self.replies

    def decode(self, word):
        kind = (word >> 60) & 0xF
        if kind == WORD_VECTOR:
            self.vector(word)
        elif kind == WORD_WRITE:
            self.write((word >> 32) & 0xFF, word & 0xFFFFFFFF)
        elif kind == WORD_READ:
            self.read((word >> 32) & 0xFF)
        elif kind == WORD_FRAME_START:
            self.frame_start()
        else:
            self.bad_word = 1

    def frame_start(self):
        if self.frame is not None and not self.frame.complete():
            self.bad_word = 1
            return
        self.frame = Frame(FrameSettings(self.shadow), self.stepping)
        self.frames.append(self.frame)

    def vector(self, word):
        if self.frame is None or self.frame.complete():
            self.bad_word = 1
            return
        mvx = signed(word, 16)
        mvy = signed(word >> 16, 16)
        refdist = (word >> 32) & 0xF
        intra = (word >> 36) & 1
        self.frame.add_vector(mvx, mvy, refdist, intra)
        if self.frame.complete():
            self.pixels.extend(self.frame.build(self.memory))

    def write(self, address, data):
        if address == REG_CONTROL:
            self.quiesce = data & 1
        elif address == REG_STATUS:
            if data & 2:
                self.rresp_error = 0
            if data & 4:
                self.bad_word = 0
        elif address in SHADOW_MASKS:
            self.shadow[address] = data & SHADOW_MASKS[address]

    def register_value(self, address):
        care = REPLY_CARE
        if address == REG_ID:
            data = ID_VALUE
        elif address == REG_CONTROL:
            data = self.quiesce
        elif address == REG_STATUS:
            # axi_idle reads 0 while quiesce is 0 and depends on timing otherwise
            data = (self.rresp_error << 1) | (self.bad_word << 2)
            if self.quiesce:
                care &= ~STATUS_AXI_IDLE
        elif address == REG_CLIP:
            clip = self.frame is not None and self.frame.clip
            data = int(clip and self.stepping.clip_flag)
        elif address in SHADOW_MASKS:
            data = self.shadow[address]
        else:
            data = 0
        return data, care

    def read(self, address):
        data, care = self.register_value(address)
        self.replies.append(((address << 32) | data, care))


# Case file helpers

def reply_word(value):
    return (TAG_REPLY << 120) | value


def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_memory(path):
    memory = Memory()
    address = 0
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            value = int(line, 16)
            for offset in range(16):
                byte = (value >> (8 * offset)) & 0xFF
                if byte:
                    memory.data[16 * address + offset] = byte
            address += 1
    return memory


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a case folder")
    parser.add_argument("case", help="folder with mem.hex and vec.hex")
    parser.add_argument("--stepping", choices=["a0", "a1"], default="a0",
                        help="a1 sets both respin switches")
    parser.add_argument("--tie-keep-last", action="store_true")
    parser.add_argument("--clip-flag", action="store_true")
    args = parser.parse_args()

    memory = read_memory(args.case + "/mem.hex")
    words = read_hex(args.case + "/vec.hex")
    stepping = Stepping(args.tie_keep_last or args.stepping == "a1",
                        args.clip_flag or args.stepping == "a1")
    model = Model(memory, stepping)
    pixels, replies = model.run(words)
    for word in pixels:
        print("pix   %032x" % word)
    for value, care in replies:
        print("reply %010x care %010x" % (value, care))
    print("%d frames, %d pixel words, %d replies" % (len(model.frames), len(pixels), len(replies)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
