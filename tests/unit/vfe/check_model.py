# Front end trace against the reference model

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import frc_model  # noqa: E402


def frame_settings(blocks_x, blocks_y, phase):
    shadow = {address: 0 for address in frc_model.SHADOW_MASKS}
    shadow[frc_model.REG_PIC_SIZE] = (8 * blocks_y << 16) | (8 * blocks_x)
    shadow[frc_model.REG_PHASE] = phase
    return frc_model.FrameSettings(shadow)


def read_segments(path):
    # A reset ends a segment; its last frame may be cut short
    segments = [{"frames": [], "blocks": [], "reset": False}]
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 2 or fields[0] != "TRACE":
                continue
            values = [int(value) for value in fields[2:]]
            segment = segments[-1]
            if fields[1] == "START":
                segment["frames"].append({"slot": values[0], "size": values[1:4], "vectors": []})
            elif fields[1] == "VEC":
                segment["frames"][-1]["vectors"].append(values)
            elif fields[1] == "BLK":
                segment["blocks"].append(values)
            elif fields[1] == "RESET":
                segment["reset"] = True
                segments.append({"frames": [], "blocks": [], "reset": False})
    return segments


def expected_blocks(segment):
    # Run each frame through the model's front end; None stands for a frame the model leaves undefined
    expected = []
    skipped = 0
    for frame in segment["frames"]:
        blocks_x, blocks_y, phase = frame["size"]
        settings = frame_settings(blocks_x, blocks_y, phase)
        try:
            model = frc_model.Frame(settings, frc_model.STEPPING_A0)
        except ValueError:
            skipped += 1
            expected.extend([None] * blocks_x * blocks_y)
            continue
        for mvx, mvy, refdist, intra in frame["vectors"]:
            model.add_vector(mvx, mvy, refdist, intra)
        for seq, (bx, by, first, last) in enumerate(model.order):
            below = (bx, by + 1) if by + 1 < blocks_y else (bx, by)
            if (bx, by) not in model.front or below not in model.front:
                break
            own = model.front[(bx, by)]
            lower = model.front[below]
            flags = [int(bx == first), int(bx == last), int(by == 0), int(by == blocks_y - 1),
                     int(bx == blocks_x - 1 and by == blocks_y - 1)]
            expected.append([frame["slot"], seq, bx, by, own[0], own[1], lower[0], lower[1]] + flags)
    return expected, skipped


def main():
    parser = argparse.ArgumentParser(description="Check a front end trace against the reference model")
    parser.add_argument("log", help="run log of tb_vfe with +trace")
    args = parser.parse_args()

    frames = 0
    checked = 0
    skipped = 0
    mismatches = 0
    for segment in read_segments(args.log):
        expected, segment_skipped = expected_blocks(segment)
        blocks = segment["blocks"]
        frames += len(segment["frames"])
        skipped += segment_skipped
        if len(blocks) > len(expected) or (not segment["reset"] and len(blocks) != len(expected)):
            print(f"model: {len(expected)} blocks, trace: {len(blocks)}")
            mismatches += 1
        for want, got in zip(expected, blocks):
            if want is None:
                continue
            checked += 1
            if want != got:
                mismatches += 1
                if mismatches <= 10:
                    print(f"block differs: trace {got}, model {want}")

    print(f"model: {frames} frames, {checked} blocks checked, {skipped} frames below 16 samples skipped, "
          f"{mismatches} differ")
    print("MODEL CHECK PASS" if mismatches == 0 else "MODEL CHECK FAIL")
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
