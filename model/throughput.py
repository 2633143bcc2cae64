# Full-frame throughput at 3840x2160

import argparse
import sys

STRIPES = 15
BLOCKS_PER_STRIPE = 32 * 270
LIMIT = 95.0


def frame_cycles_per_block(cycles_per_block, prefill):
    blocks = STRIPES * BLOCKS_PER_STRIPE
    cycles = STRIPES * (prefill + BLOCKS_PER_STRIPE * cycles_per_block)
    return cycles / blocks


def main():
    parser = argparse.ArgumentParser(description="Mean cycles a block over a 3840x2160 frame")
    parser.add_argument("cycles_per_block", type=float,
                        help="steady-state cycles a block measured by the bench")
    parser.add_argument("prefill", type=float, help="stripe prefill cycles measured by the bench")
    args = parser.parse_args()

    mean = frame_cycles_per_block(args.cycles_per_block, args.prefill)
    print("steady state %.2f cycles a block, prefill %.0f cycles a stripe"
          % (args.cycles_per_block, args.prefill))
    print("3840x2160: %d stripes of %d blocks, %.2f cycles a block, limit %.0f"
          % (STRIPES, BLOCKS_PER_STRIPE, mean, LIMIT))
    if mean > LIMIT:
        print("THROUGHPUT FAIL")
        return 1
    print("THROUGHPUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
