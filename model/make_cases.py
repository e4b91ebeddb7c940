#!/usr/bin/env python3
"""Write the band library and its expected tile codes into tests/cases/."""

import argparse
import os
import random

from fbc_model import TILE_HEIGHT, TILE_WIDTH, decode, encode, tile_of

LINE = 1024
PREDICTORS = 6
COMPRESSIBLE_BYTES = 96


def pixel(r, g, b):
    return ((r & 255) << 16) | ((g & 255) << 8) | (b & 255)


def noise_tile(rng, amplitude, base=None):
    base = base if base is not None else rng.getrandbits(24)
    return [pixel(((base >> 16) + rng.randint(0, amplitude)),
                  ((base >> 8) + rng.randint(0, amplitude)),
                  (base + rng.randint(0, amplitude))) for _ in range(TILE_WIDTH * TILE_HEIGHT)]


def band_from_tiles(tiles):
    band = [0] * (LINE * TILE_HEIGHT)
    for column, tile in enumerate(tiles):
        for i, value in enumerate(tile):
            band[(i // TILE_WIDTH) * LINE + column * TILE_WIDTH + i % TILE_WIDTH] = value
    return band


def band_from_function(function):
    return [function(x, y) for y in range(TILE_HEIGHT) for x in range(LINE)]


def coded_length(tile, predictors):
    return min(len(encode(tile, p)) for p in range(predictors))


def tile_near(rng, target, predictors):
    """A tile whose shortest code is exactly target bytes: flat, with its first pixels replaced by noise."""
    for _ in range(2000):
        base = rng.getrandbits(24)
        low, high = 0, TILE_WIDTH * TILE_HEIGHT
        while low < high:
            middle = (low + high) // 2
            tile = [rng.getrandbits(24) for _ in range(middle)] + [base] * (TILE_WIDTH * TILE_HEIGHT - middle)
            if coded_length(tile, predictors) < target:
                low = middle + 1
            else:
                high = middle
        for _ in range(40):
            tile = [rng.getrandbits(24) for _ in range(low)] + [base] * (TILE_WIDTH * TILE_HEIGHT - low)
            if coded_length(tile, predictors) == target:
                return tile
    raise RuntimeError("no tile of %d bytes found" % target)


def predictor_tile(rng, winner):
    """A tile that one predictor codes strictly shorter than every other of the six."""
    for attempt in range(20000):
        family = attempt % 4
        values = [[0] * TILE_WIDTH for _ in range(TILE_HEIGHT)]
        for y in range(TILE_HEIGHT):
            for x in range(TILE_WIDTH):
                if family == 0:
                    values[y][x] = 40 * y + x + rng.randint(0, 1)
                elif family == 1:
                    values[y][x] = 7 * x + rng.randint(0, 1)
                elif family == 2:
                    left = values[y][x - 1] if x else 100
                    up = values[y - 1][x] if y else left
                    values[y][x] = (left + up) // 2 + rng.randint(-9, 9)
                else:
                    values[y][x] = 30 if x > 8 * y + rng.randint(0, 3) else 220
        tile = [pixel(v, v // 2 + 30, 255 - v) for row in values for v in row]
        lengths = [len(encode(tile, p)) for p in range(PREDICTORS)]
        if lengths[winner] < min(lengths[p] for p in range(PREDICTORS) if p != winner):
            return tile
    raise RuntimeError("no tile found for predictor %d" % winner)


def library(rng, predictors):
    bands = []
    bands.append(("black, shortest code in every tile", [0] * (LINE * TILE_HEIGHT)))
    colors = [rng.getrandbits(24) for _ in range(32)]
    bands.append(("flat tiles of distinct colors", band_from_function(lambda x, y: colors[x // TILE_WIDTH])))
    bands.append(("horizontal gradient", band_from_function(lambda x, y: pixel(x >> 2, 255 - (x >> 2), 16 * y))))
    bands.append(("smooth two-dimensional ramp", band_from_function(
        lambda x, y: pixel((x + 3 * y) // 3, (x * x >> 12) + y, 128 + ((x // 7) % 16)))))
    bands.append(("noise, every tile raw", [rng.getrandbits(24) for _ in range(LINE * TILE_HEIGHT)]))

    mixed = []
    for column in range(32):
        kind = column % 8
        if kind == 0:
            mixed.append([colors[column]] * 128)
        elif kind == 1:
            mixed.append([pixel(4 * x, 4 * y, 100) for y in range(4) for x in range(32)])
        elif kind in (2, 3, 4, 5):
            mixed.append(noise_tile(rng, (1, 7, 31, 127)[kind - 2]))
        elif kind == 6:
            mixed.append([(0xffffff if (x * 7 + y * 3) % 5 < 2 else 0x000000) for y in range(4) for x in range(32)])
        else:
            mixed.append([rng.getrandbits(24) for _ in range(128)])
    bands.append(("mixed flat, ramp, noise of several amplitudes, text and raw tiles", band_from_tiles(mixed)))

    targets = [380, 381, 382, 383, 384, 385, 386, 383]
    near = [tile_near(rng, targets[column % len(targets)], predictors) for column in range(32)]
    bands.append(("tiles around the raw threshold of 384 bytes", band_from_tiles(near)))

    winners = [predictor_tile(rng, column % PREDICTORS) for column in range(32)]
    bands.append(("tiles that each predictor codes best", band_from_tiles(winners)))

    extremes = [0xff0000, 0x0000ff, 0x00ff00, 0xff00ff, 0xffffff, 0x000000, 0x00ffff, 0xffff00]
    bands.append(("saturated colors at the transform's range", band_from_function(
        lambda x, y: extremes[(x + y * 3) % 8] if (x // 32) % 2 else extremes[((x // 4) + y) % 8])))

    bands.append(("smooth image with low noise", band_from_function(
        lambda x, y: pixel(128 + ((x - 512) * y >> 9) + rng.randint(0, 1), (x >> 3) + rng.randint(0, 1),
                           200 - (x >> 4)))))

    # the lane throughput band: every tile must code in a quarter of raw or less
    gradient = band_from_function(lambda x, y: pixel(16 + x * 40 // LINE + y // 2, 48 + x * 96 // LINE + y // 2,
                                                     96 + x * 64 // LINE + y // 2))
    longest = max(coded_length(tile_of(gradient, column), predictors) for column in range(32))
    if longest > COMPRESSIBLE_BYTES:
        raise RuntimeError("gradient band codes a tile in %d bytes, over %d" % (longest, COMPRESSIBLE_BYTES))
    bands.append(("soft horizontal gradient, compressible: every tile in %d bytes or less" % longest, gradient))
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--predictors", type=int, default=2, help="predictor lanes the threshold tiles aim at")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    bands = library(rng, arguments.predictors)

    header = "// generated by model/make_cases.py --seed %d --predictors %d, do not edit\n" % (
        arguments.seed, arguments.predictors)
    with open(os.path.join(arguments.out, "bands.hex"), "w") as pixels, \
            open(os.path.join(arguments.out, "tiles.hex"), "w") as tiles:
        pixels.write(header + "// pixels RRGGBB, 4096 per band in line order\n")
        tiles.write(header + "// per tile: coded length in bytes with predictors 0 to 5, before the raw limit\n")
        for number, (title, band) in enumerate(bands):
            pixels.write("// band %d: %s\n" % (number, title))
            pixels.writelines("%06x\n" % value for value in band)
            tiles.write("// band %d: %s\n" % (number, title))
            for column in range(32):
                tile = [band[y * LINE + column * TILE_WIDTH + x] for y in range(TILE_HEIGHT) for x in range(TILE_WIDTH)]
                codes = [encode(tile, p) for p in range(PREDICTORS)]
                assert all(decode(code, False) == tile for code in codes)
                tiles.write(" ".join("%03x" % len(code) for code in codes) + "\n")


if __name__ == "__main__":
    main()
