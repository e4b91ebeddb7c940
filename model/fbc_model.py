"""Bit-exact reference model of the Lindesberg-FBC tile codec and frame store."""

TILE_WIDTH = 32
TILE_HEIGHT = 4
TILE_PIXELS = TILE_WIDTH * TILE_HEIGHT
RAW_BYTES = 384
ROWS = 150
COLUMNS = 32
CHANNEL_BITS = (8, 9, 9)
CHANNEL_RANGE = ((0, 255), (-255, 255), (-255, 255))


# color transform

def forward(pixel):
    r, g, b = (pixel >> 16) & 255, (pixel >> 8) & 255, pixel & 255
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co, cg


def inverse(y, co, cg):
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return (r << 16) | (g << 8) | b


# prediction

def predict(plane, x, y, predictor, channel):
    if x == 0 and y == 0:
        return 0
    if y == 0:
        return plane[y][x - 1]
    if x == 0:
        return plane[y - 1][x]
    left = plane[y][x - 1]
    up = plane[y - 1][x]
    up_left = plane[y - 1][x - 1]
    up_right = plane[y - 1][x + 1] if x < TILE_WIDTH - 1 else up
    if predictor == 0:
        return left
    if predictor == 1:
        return up
    if predictor == 2:
        return (left + up) >> 1
    if predictor == 3:
        if up_left >= max(left, up):
            return min(left, up)
        if up_left <= min(left, up):
            return max(left, up)
        return left + up - up_left
    if predictor == 4:
        low, high = CHANNEL_RANGE[channel]
        return min(max(left + up - up_left, low), high)
    return (up + up_right) >> 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def width(residuals):
    if not any(residuals):
        return 0
    w = 1
    while not all(-(1 << (w - 1)) <= d < (1 << (w - 1)) for d in residuals):
        w += 1
    return w


# bit stream

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, count):
        self.bits += [(value >> k) & 1 for k in range(count)]

    def data(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(sum(padded[i + k] << k for k in range(8)) for i in range(0, len(padded), 8))


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def get(self, count):
        value = 0
        for k in range(count):
            value |= ((self.data[self.position >> 3] >> (self.position & 7)) & 1) << k
            self.position += 1
        return value


# tile codec

def planes(tile):
    channels = [forward(p) for p in tile]
    return [[[channels[y * TILE_WIDTH + x][c] for x in range(TILE_WIDTH)] for y in range(TILE_HEIGHT)]
            for c in range(3)]


def encode(tile, predictor):
    transformed = planes(tile)
    residuals = [[wrap(transformed[c][y][x] - predict(transformed[c], x, y, predictor, c), CHANNEL_BITS[c])
                  for y in range(TILE_HEIGHT) for x in range(TILE_WIDTH)] for c in range(3)]
    stream = BitWriter()
    stream.put(predictor, 3)
    for group in range(TILE_PIXELS // 4):
        pixels = range(4 * group, 4 * group + 4)
        widths = [width([residuals[c][p] for p in pixels]) for c in range(3)]
        for w in widths:
            stream.put(w, 4)
        for p in pixels:
            for c in range(3):
                stream.put(residuals[c][p], widths[c])
    return stream.data()


def raw(tile):
    return bytes(b for p in tile for b in ((p >> 16) & 255, (p >> 8) & 255, p & 255))


def choose(tile, num_predictors=4):
    """Return (predictor, length, is_raw, slot bytes) as the encoder must pick them."""
    codes = [encode(tile, p) for p in range(num_predictors)]
    best = min(range(num_predictors), key=lambda p: (len(codes[p]), p))
    if len(codes[best]) >= RAW_BYTES:
        return best, RAW_BYTES, True, raw(tile)
    return best, len(codes[best]), False, codes[best]


def decode(data, is_raw):
    if is_raw:
        return [(data[3 * i] << 16) | (data[3 * i + 1] << 8) | data[3 * i + 2] for i in range(TILE_PIXELS)]
    stream = BitReader(data)
    predictor = stream.get(3)
    transformed = [[[0] * TILE_WIDTH for _ in range(TILE_HEIGHT)] for _ in range(3)]
    for group in range(TILE_PIXELS // 4):
        widths = [stream.get(4) for _ in range(3)]
        for p in range(4 * group, 4 * group + 4):
            x, y = p % TILE_WIDTH, p // TILE_WIDTH
            for c in range(3):
                residual = wrap(stream.get(widths[c]), widths[c]) if widths[c] else 0
                value = predict(transformed[c], x, y, predictor, c) + residual
                transformed[c][y][x] = wrap(value, CHANNEL_BITS[c]) if c else value & 255
    return [inverse(*(transformed[c][i // TILE_WIDTH][i % TILE_WIDTH] for c in range(3)))
            for i in range(TILE_PIXELS)]


def tile_of(band, column):
    """Pixels of one tile from a band given as 4 lines of 1024 pixels, in raster order."""
    return [band[y * 1024 + column * TILE_WIDTH + x] for y in range(TILE_HEIGHT) for x in range(TILE_WIDTH)]


# frame store addressing

def slot_word_address(copy, row, column):
    return ((copy * 75 + (row >> 1)) * 32 + column) * 192


def length_entry(length, is_raw):
    return (is_raw << 9) | length


def length_table_address(row, copy, word):
    return ((row >> 1) * 2 + copy) * 6 + word


# frame store ownership

class FrameStore:
    """Row owner, pending and valid bits, as the length table keeps them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.owner = [0] * ROWS
        self.pending = [False] * ROWS
        self.valid = [False] * ROWS

    def writer_copy(self, row):
        return self.owner[row] ^ 1

    def may_write(self, row):
        return not self.pending[row]

    def band_done(self, row):
        if self.pending[row]:
            raise ValueError("row %d written again before its swap" % row)
        self.pending[row] = True

    def vertical_blanking(self):
        for row in range(ROWS):
            if self.pending[row]:
                self.owner[row] ^= 1
                self.pending[row] = False
                self.valid[row] = True

    def shown(self, row):
        """Copy that the display fetches, or None for a row shown black."""
        return self.owner[row] if self.valid[row] else None
