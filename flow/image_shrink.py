# =============================================================================
# image_shrink.py
# Layout picture scaled down by averaging
# =============================================================================

import argparse
import sys

import klayout.lay as lay
import numpy


# The layout viewer leaves out cells smaller than a few pixels, so a small
# picture is drawn large and averaged down, which keeps the cells visible.
def main():
    parser = argparse.ArgumentParser(description="scale a PNG down by a whole factor")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=3)
    args = parser.parse_args()

    image = lay.PixelBuffer.read_png(args.source)
    width, height = image.width(), image.height()
    # The buffer's bytes begin with its width and height as 32-bit words.
    raw = image.to_bytes()
    header = len(raw) - width * height * 4
    pixels = numpy.frombuffer(raw[header:], dtype=numpy.uint8).reshape(height, width, 4)
    factor = args.factor
    height_out, width_out = height // factor, width // factor
    blocks = pixels[:height_out * factor, :width_out * factor].astype(numpy.float32)
    blocks = blocks.reshape(height_out, factor, width_out, factor, 4).mean(axis=(1, 3))
    small = numpy.ascontiguousarray(blocks.round().astype(numpy.uint8))

    size = numpy.array([width_out, height_out], dtype=numpy.uint32).tobytes()
    result = lay.PixelBuffer.from_bytes(raw[:header - 8] + size + small.tobytes())
    result.write_png(args.target)
    print(f"image_shrink: {args.target}, {width_out} x {height_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
