#!/usr/bin/env python3
"""Write bands whose every tile the chip's encoder codes in exactly 96 bytes into tests/cases/."""

import argparse
import os
import random

from fbc_model import CHANNEL_BITS, TILE_HEIGHT, TILE_PIXELS, TILE_WIDTH, choose, decode, encode, planes, predict, \
    width, wrap
from make_cases import LINE, PREDICTORS, band_from_tiles, pixel

TARGET_BYTES = 96


def coded_bytes(tile, predictor):
    transformed = planes(tile)
    bits = 3
    for c in range(3):
        plane = transformed[c]
        residuals = [wrap(plane[y][x] - predict(plane, x, y, predictor, c), CHANNEL_BITS[c])
                     for y in range(TILE_HEIGHT) for x in range(TILE_WIDTH)]
        for group in range(TILE_PIXELS // 4):
            bits += 4 + 4 * width(residuals[4 * group:4 * group + 4])
    return (bits + 7) // 8


def shortest(tile, predictors):
    return min(coded_bytes(tile, p) for p in range(predictors))


def offset(base, rng, amplitude):
    r, g, b = (base >> 16) & 255, (base >> 8) & 255, base & 255
    return pixel(r + rng.randint(-amplitude, amplitude), g + rng.randint(-amplitude, amplitude),
                 b + rng.randint(-amplitude, amplitude))


# Each kind gives a start tile and a step that moves one pixel towards more bits (up) or fewer.
# The climb keeps a step that brings the length no further from the target, and now and then one
# that loses a byte or two, so that it does not stall one byte away.

class Noise:
    """low noise spread evenly over a flat color"""

    def __init__(self, rng):
        self.base = rng.getrandbits(24)

    def start(self, rng):
        return [offset(self.base, rng, 2) for _ in range(TILE_PIXELS)]

    def step(self, rng, tile, up):
        i = rng.randrange(TILE_PIXELS)
        tile[i] = offset(self.base, rng, 6) if up else self.base


class Front:
    """noise in the first pixels of line 0, the rest flat, so the bits come early in the stream"""

    def __init__(self, rng):
        self.base = rng.getrandbits(24)

    def start(self, rng):
        return [self.base] * TILE_PIXELS

    def step(self, rng, tile, up):
        noisy = max([i + 1 for i in range(TILE_PIXELS) if tile[i] != self.base] + [0])
        if up and noisy < TILE_PIXELS and rng.random() < 0.5:
            tile[noisy] = rng.getrandbits(24)
        elif not up and noisy > 0 and rng.random() < 0.5:
            tile[noisy - 1] = self.base
        elif noisy > 0:
            i = rng.randrange(noisy)
            tile[i] = rng.getrandbits(24) if up else offset(self.base, rng, 40)


class Back(Front):
    """flat, with noise in the last pixels of line 3, so the bits come late in the stream"""

    def step(self, rng, tile, up):
        mirrored = tile[::-1]
        Front.step(self, rng, mirrored, up)
        tile[:] = mirrored[::-1]


class Marks:
    """marks in eight shades between a paper and an ink color"""

    def __init__(self, rng):
        self.paper = rng.getrandbits(24)
        self.ink = self.paper ^ 0x606060
        self.shades = [self.shade(level) for level in range(9)]

    def shade(self, level):
        return pixel(*(((self.paper >> s & 255) * (8 - level) + (self.ink >> s & 255) * level) // 8
                       for s in (16, 8, 0)))

    def start(self, rng):
        return [self.paper] * TILE_PIXELS

    def step(self, rng, tile, up):
        if up:
            i = rng.randrange(TILE_PIXELS)
            tile[i] = self.shades[rng.randint(1, 8)]
            return
        inked = [i for i in range(TILE_PIXELS) if tile[i] != self.paper]
        if inked:
            i = rng.choice(inked)
            tile[i] = self.shades[self.shades.index(tile[i]) - 1]


class Stripes:
    """vertical stripes with a little noise, which the up predictor codes best"""

    def __init__(self, rng):
        self.colors = [rng.getrandbits(24)]
        for _ in range(TILE_WIDTH - 1):
            self.colors.append(offset(self.colors[-1], rng, 2))

    def start(self, rng):
        return [self.colors[i % TILE_WIDTH] for i in range(TILE_PIXELS)]

    def step(self, rng, tile, up):
        i = rng.randrange(TILE_WIDTH, TILE_PIXELS)
        if up:
            tile[i] = offset(self.colors[i % TILE_WIDTH], rng, 3)
        else:
            tile[i] = self.colors[i % TILE_WIDTH]


class Ramp:
    """gentle luma ramp over a tinted ground, with noise of a few levels"""

    def __init__(self, rng):
        self.tint = [rng.randint(40, 200) for _ in range(3)]
        self.across = rng.randint(-4, 4)
        self.down = rng.randint(-2, 2)

    def clean(self, i):
        x, y = i % TILE_WIDTH, i // TILE_WIDTH
        level = (self.across * x) // 8 + self.down * y
        return pixel(*(value + level for value in self.tint))

    def start(self, rng):
        return [self.clean(i) for i in range(TILE_PIXELS)]

    def step(self, rng, tile, up):
        i = rng.randrange(TILE_PIXELS)
        tile[i] = offset(self.clean(i), rng, 2) if up else self.clean(i)


KINDS = {"noise": Noise, "front": Front, "back": Back, "marks": Marks, "stripes": Stripes, "ramp": Ramp}


def climb(rng, kind_class, predictors):
    for _ in range(50):
        kind = kind_class(rng)
        tile = kind.start(rng)
        length = shortest(tile, predictors)
        best, since = abs(length - TARGET_BYTES), 0
        while since < 300:
            if length == TARGET_BYTES:
                return tile
            trial = list(tile)
            kind.step(rng, trial, length < TARGET_BYTES)
            trial_length = shortest(trial, predictors)
            distance = abs(trial_length - TARGET_BYTES) - abs(length - TARGET_BYTES)
            if distance <= 0 or (distance <= 2 and rng.random() < 0.05):
                tile, length = trial, trial_length
            if abs(length - TARGET_BYTES) < best:
                best, since = abs(length - TARGET_BYTES), 0
            else:
                since += 1
    raise RuntimeError("no %d-byte tile found for %s" % (TARGET_BYTES, kind_class.__name__))


def band(rng, names, predictors):
    return band_from_tiles([climb(rng, KINDS[names[column % len(names)]], predictors) for column in range(32)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=96)
    parser.add_argument("--predictors", type=int, default=2, help="the chip's NUM_PREDICTORS")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    bands = [
        ("low noise over flat colors", ["noise"]),
        ("noise at the end of each tile", ["back"]),
        ("noise at the start of each tile", ["front"]),
        ("shaded marks on a flat ground", ["marks"]),
        ("vertical stripes, coded with the up predictor", ["stripes"]),
        ("luma ramps over tinted grounds with low noise", ["ramp"]),
        ("noise at the end and at the start of tiles in turn", ["back", "front"]),
        ("every kind in turn", ["noise", "back", "marks", "front", "stripes", "ramp"]),
    ]

    header = "// generated by model/make_lane_cases.py --seed %d --predictors %d, do not edit\n" % (
        arguments.seed, arguments.predictors)
    with open(os.path.join(arguments.out, "lane_bands.hex"), "w") as pixels, \
            open(os.path.join(arguments.out, "lane_tiles.hex"), "w") as tiles:
        pixels.write(header + "// pixels RRGGBB, 4096 per band in line order, every tile coded in %d bytes\n"
                     % TARGET_BYTES)
        tiles.write(header + "// per tile: coded length in bytes with predictors 0 to 5, before the raw limit\n")
        for number, (title, names) in enumerate(bands):
            content = band(rng, names, arguments.predictors)
            pixels.write("// band %d: %s\n" % (number, title))
            pixels.writelines("%06x\n" % value for value in content)
            tiles.write("// band %d: %s\n" % (number, title))
            for column in range(32):
                tile = [content[y * LINE + column * TILE_WIDTH + x]
                        for y in range(TILE_HEIGHT) for x in range(TILE_WIDTH)]
                codes = [encode(tile, p) for p in range(PREDICTORS)]
                assert all(decode(code, False) == tile for code in codes)
                _, length, is_raw, _ = choose(tile, arguments.predictors)
                assert length == TARGET_BYTES and not is_raw
                tiles.write(" ".join("%03x" % len(code) for code in codes) + "\n")


if __name__ == "__main__":
    main()
