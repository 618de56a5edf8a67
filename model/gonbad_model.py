import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

SIZE = 256
BEATS = 4096
BEAT_PIXELS = 16
BANKS = 16
TEMPLATE_ORIGIN = 112
TEMPLATE_SIZE = 32
N = TEMPLATE_SIZE * TEMPLATE_SIZE
LAG_FIRST = 8
LAG_LAST = 47
GRID = 32
GRID_OFFSET = 16
SHORT_VECTOR = 8
DIFF_FIRST = 64
DIFF_LAST = 191
BLOCK = 8
BLOCKS = (DIFF_LAST - DIFF_FIRST + 1) // BLOCK
TOP = 8
LANES = 8
RESULT_BEATS = 9


# frame encoding

def frame_from_beats(beats):
    frame = [[0] * SIZE for _ in range(SIZE)]
    for n, word in enumerate(beats):
        row = n >> 4
        column = BEAT_PIXELS * (n & 15)
        for k in range(BEAT_PIXELS):
            frame[row][column + k] = (word >> (8 * k)) & 0xFF
    return frame


def beats_from_frame(frame):
    beats = []
    for n in range(BEATS):
        row = n >> 4
        column = BEAT_PIXELS * (n & 15)
        word = 0
        for k in range(BEAT_PIXELS):
            word |= frame[row][column + k] << (8 * k)
        beats.append(word)
    return beats


def as_lists(frame):
    if isinstance(frame, np.ndarray):
        return [[int(value) for value in row] for row in frame]
    return [list(row) for row in frame]


def as_array(frame):
    array = np.array(frame, dtype=np.int64)
    if array.shape != (SIZE, SIZE) or array.min() < 0 or array.max() > 255:
        raise ValueError("frame must be 256 x 256 pixels of 0..255")
    return array


# memory images

def bank_words(frame):
    banks = [[0] * 256 for _ in range(BANKS)]
    for row in range(SIZE):
        for group in range(SIZE // BEAT_PIXELS):
            word = 0
            for k in range(BEAT_PIXELS):
                word |= frame[row][BEAT_PIXELS * group + k] << (8 * k)
            banks[row % BANKS][16 * (row >> 4) + group] = word
    return banks


def template(frame):
    return [
        [frame[TEMPLATE_ORIGIN + r][TEMPLATE_ORIGIN + c] for c in range(TEMPLATE_SIZE)]
        for r in range(TEMPLATE_SIZE)
    ]


def template_words(tmpl):
    words = []
    for r in range(TEMPLATE_SIZE):
        for k in range(4):
            word = 0
            for j in range(8):
                word |= tmpl[r][8 * k + j] << (8 * j)
            words.append(word)
    return words


# sums and projections

def row_projection(frame):
    return [sum(frame[r]) for r in range(SIZE)]


def column_projection(frame):
    return [sum(frame[r][c] for r in range(SIZE)) for c in range(SIZE)]


def template_statistics(tmpl):
    total = sum(sum(row) for row in tmpl)
    squares = sum(value * value for row in tmpl for value in row)
    return total, squares, N * squares - total * total


# period estimator

def lag_correlation(projection, pixel_sum):
    mean = pixel_sum >> 8
    d = [value - mean for value in projection]
    return [
        sum(d[k] * d[k - t] for k in range(t, SIZE))
        for t in range(LAG_FIRST, LAG_LAST + 1)
    ]


def pitch(correlation):
    best = 0
    for position in range(1, len(correlation)):
        if correlation[position] > correlation[best]:
            best = position
    return LAG_FIRST + best


# candidates

@dataclass
class Candidate:
    i: int
    j: int
    dx: int
    dy: int
    index: int
    stf: int
    sf: int
    sff: int
    num: int
    df: int
    ranked: bool


def candidate_vector(i, j, px, py):
    return px - GRID_OFFSET + i, py - GRID_OFFSET + j


def make_candidate(i, j, px, py, stf, sf, sff, template_sum, template_dt):
    dx, dy = candidate_vector(i, j, px, py)
    num = N * stf - template_sum * sf
    df = N * sff - sf * sf
    short = abs(dx) < SHORT_VECTOR and abs(dy) < SHORT_VECTOR
    ranked = not short and df != 0 and template_dt != 0
    return Candidate(i, j, dx, dy, GRID * j + i, stf, sf, sff, num, df, ranked)


def window_sums(frame, tmpl, dx, dy):
    stf = sf = sff = 0
    for r in range(TEMPLATE_SIZE):
        line = frame[TEMPLATE_ORIGIN + dy + r]
        for c in range(TEMPLATE_SIZE):
            value = line[TEMPLATE_ORIGIN + dx + c]
            stf += tmpl[r][c] * value
            sf += value
            sff += value * value
    return stf, sf, sff


def candidates(frame, tmpl, px, py, template_sum, template_dt):
    result = []
    for j in range(GRID):
        for i in range(GRID):
            dx, dy = candidate_vector(i, j, px, py)
            stf, sf, sff = window_sums(frame, tmpl, dx, dy)
            result.append(make_candidate(i, j, px, py, stf, sf, sff, template_sum, template_dt))
    return result


def sign(value):
    return (value > 0) - (value < 0)


def better(c, b):
    sign_c = sign(c.num)
    sign_b = sign(b.num)
    if sign_c != sign_b:
        return sign_c > sign_b
    left = c.num * c.num * b.df
    right = b.num * b.num * c.df
    if sign_c > 0 and left != right:
        return left > right
    if sign_c < 0 and left != right:
        return left < right
    return c.index < b.index


def best_candidate(pool):
    best = None
    for candidate in pool:
        if not candidate.ranked:
            continue
        if best is None or better(candidate, best):
            best = candidate
    return best


def schedule(i, j, lanes=LANES):
    # arrival order at the score unit: pass, then i, then lane
    passes = -(-GRID // lanes)
    return {"pass": j // lanes, "lane": j % lanes, "batch": GRID * (j // lanes) + i, "passes": passes}


def hardware_order(pool, lanes=LANES):
    return sorted(pool, key=lambda c: (schedule(c.i, c.j, lanes)["batch"], c.j))


# difference unit

def block_sums(frame, dx, dy, threshold):
    sums = [0] * (BLOCKS * BLOCKS)
    for r in range(DIFF_FIRST, DIFF_LAST + 1):
        for c in range(DIFF_FIRST, DIFF_LAST + 1):
            reference = (frame[r + dy][c + dx] + frame[r - dy][c - dx] + 1) >> 1
            error = abs(frame[r][c] - reference)
            if error > threshold:
                block = BLOCKS * ((r - DIFF_FIRST) // BLOCK) + (c - DIFF_FIRST) // BLOCK
                sums[block] += error
    return sums


def top_blocks(sums):
    order = sorted(range(len(sums)), key=lambda block: (-sums[block], block))
    return [(block, sums[block]) for block in order[:TOP]]


# result stream

def header_beat(dx, dy, px, py, flat_template, none_ranked, frame_number):
    word = dx & 0xFF
    word |= (dy & 0xFF) << 8
    word |= px << 16
    word |= py << 24
    word |= int(flat_template) << 30
    word |= int(none_ranked) << 31
    word |= (frame_number & 0xFFFF) << 32
    word |= 1 << 63
    return word


def block_beat(block, block_sum):
    return block | (block_sum << 8)


# registers and resets, without the timing of the crossings

CTRL_RESET = 0x0000_0000
THRESH_RESET = 0x0000_0010
COUNT_MODULO = 1 << 16
ERROR_COUNT_MAX = 0xFFFF


@dataclass
class Registers:
    enable: int = CTRL_RESET & 1
    threshold: int = THRESH_RESET
    core_word: tuple = None
    results: int = 0
    framing_errors: int = 0

    def send(self):
        self.core_word = (self.enable, self.threshold)

    def fabric_reset(self):
        self.enable = CTRL_RESET & 1
        self.threshold = THRESH_RESET
        self.send()

    def core_reset(self):
        self.results = 0
        self.framing_errors = 0
        self.send()

    def both_resets(self):
        self.core_reset()
        self.fabric_reset()

    def write_ctrl(self, value):
        self.enable = value & 1
        self.send()

    def write_thresh(self, value):
        self.threshold = value & 0xFF
        self.send()

    def input_open(self):
        return self.core_word is not None and self.core_word[0] == 1

    def result(self):
        frame_number = self.results % COUNT_MODULO
        self.results += 1
        return frame_number

    def framing_error(self):
        self.framing_errors = min(self.framing_errors + 1, ERROR_COUNT_MAX)

    def frames(self):
        return (self.framing_errors << 16) | (self.results % COUNT_MODULO)


# numpy paths for the wide sums

def projections_fast(array):
    return [int(v) for v in array.sum(axis=1)], [int(v) for v in array.sum(axis=0)]


def lag_correlation_fast(projection, pixel_sum):
    d = np.array(projection, dtype=np.int64) - (pixel_sum >> 8)
    return [int(np.dot(d[t:], d[:SIZE - t])) for t in range(LAG_FIRST, LAG_LAST + 1)]


def window_sums_fast(array, px, py):
    tmpl = array[TEMPLATE_ORIGIN:TEMPLATE_ORIGIN + TEMPLATE_SIZE, TEMPLATE_ORIGIN:TEMPLATE_ORIGIN + TEMPLATE_SIZE]
    views = np.lib.stride_tricks.sliding_window_view(array, (TEMPLATE_SIZE, TEMPLATE_SIZE))
    rows = TEMPLATE_ORIGIN + py - GRID_OFFSET + np.arange(GRID)
    columns = TEMPLATE_ORIGIN + px - GRID_OFFSET + np.arange(GRID)
    windows = views[rows][:, columns]
    stf = np.einsum("jirc,rc->ji", windows, tmpl)
    sf = windows.sum(axis=(2, 3))
    sff = np.einsum("jirc,jirc->ji", windows, windows)
    return stf, sf, sff


def candidates_fast(array, px, py, template_sum, template_dt):
    stf, sf, sff = window_sums_fast(array, px, py)
    return [
        make_candidate(i, j, px, py, int(stf[j, i]), int(sf[j, i]), int(sff[j, i]), template_sum, template_dt)
        for j in range(GRID)
        for i in range(GRID)
    ]


def block_sums_fast(array, dx, dy, threshold):
    span = slice(DIFF_FIRST, DIFF_LAST + 1)
    ahead = array[DIFF_FIRST + dy:DIFF_LAST + 1 + dy, DIFF_FIRST + dx:DIFF_LAST + 1 + dx]
    behind = array[DIFF_FIRST - dy:DIFF_LAST + 1 - dy, DIFF_FIRST - dx:DIFF_LAST + 1 - dx]
    reference = (ahead + behind + 1) >> 1
    error = np.abs(array[span, span] - reference)
    counted = np.where(error > threshold, error, 0)
    sums = counted.reshape(BLOCKS, BLOCK, BLOCKS, BLOCK).sum(axis=(1, 3))
    return [int(v) for v in sums.reshape(-1)]


# whole frame

@dataclass
class Analysis:
    threshold: int
    frame_number: int
    pixel_sum: int
    row_projection: list
    column_projection: list
    template: list
    template_sum: int
    template_square_sum: int
    template_dt: int
    row_correlation: list
    column_correlation: list
    px: int
    py: int
    candidates: list
    best: Candidate
    dx: int
    dy: int
    none_ranked: bool
    flat_template: bool
    block_sums: list
    top: list
    beats: list

    def candidate(self, i, j):
        return self.candidates[GRID * j + i]


def analyze(frame, threshold, frame_number=0, fast=True):
    if not 0 <= threshold <= 255:
        raise ValueError("threshold must be 0..255")
    array = as_array(frame)
    pixels = as_lists(array)
    tmpl = template(pixels)
    template_sum, template_square_sum, template_dt = template_statistics(tmpl)

    if fast:
        rows, columns = projections_fast(array)
    else:
        rows, columns = row_projection(pixels), column_projection(pixels)
    pixel_sum = sum(rows)

    correlate = lag_correlation_fast if fast else lag_correlation
    row_correlation = correlate(rows, pixel_sum)
    column_correlation = correlate(columns, pixel_sum)
    px = pitch(column_correlation)
    py = pitch(row_correlation)

    if fast:
        pool = candidates_fast(array, px, py, template_sum, template_dt)
    else:
        pool = candidates(pixels, tmpl, px, py, template_sum, template_dt)
    best = best_candidate(pool)
    none_ranked = best is None
    dx, dy = (px, py) if none_ranked else (best.dx, best.dy)

    if fast:
        sums = block_sums_fast(array, dx, dy, threshold)
    else:
        sums = block_sums(pixels, dx, dy, threshold)
    top = top_blocks(sums)

    flat_template = template_dt == 0
    beats = [header_beat(dx, dy, px, py, flat_template, none_ranked, frame_number)]
    beats += [block_beat(block, block_sum) for block, block_sum in top]

    return Analysis(
        threshold, frame_number, pixel_sum, rows, columns, tmpl,
        template_sum, template_square_sum, template_dt,
        row_correlation, column_correlation, px, py,
        pool, best, dx, dy, none_ranked, flat_template, sums, top, beats,
    )


# hex files

def read_hex(path, digits):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits:
            raise ValueError(f"{path}: expected {digits} hex digits, got {text!r}")
        words.append(int(text, 16))
    return words


def read_frame(path):
    beats = read_hex(path, 32)
    if len(beats) != BEATS:
        raise ValueError(f"{path}: expected {BEATS} beats, got {len(beats)}")
    return frame_from_beats(beats)


def write_hex(path, words, digits, generator):
    lines = [f"// generated by {generator}"]
    lines += [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def dump(result, frame, directory):
    generator = "model/gonbad_model.py"
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    pixels = as_lists(frame)

    for number, words in enumerate(bank_words(pixels)):
        write_hex(directory / f"bank{number}.hex", words, 32, generator)
    write_hex(directory / "tbank.hex", template_words(result.template), 16, generator)
    write_hex(directory / "pbuf_row.hex", result.row_projection, 8, generator)
    write_hex(directory / "pbuf_col.hex", result.column_projection, 8, generator)
    write_hex(directory / "expect.hex", result.beats, 16, generator)

    lines = [f"# generated by {generator}", "# lag row column"]
    for t in range(LAG_FIRST, LAG_LAST + 1):
        position = t - LAG_FIRST
        lines.append(f"{t} {result.row_correlation[position]} {result.column_correlation[position]}")
    (directory / "period.txt").write_text("\n".join(lines) + "\n")

    lines = [f"# generated by {generator}", "# index i j dx dy pass lane batch stf sf sff num df ranked"]
    for c in result.candidates:
        slot = schedule(c.i, c.j)
        lines.append(
            f"{c.index} {c.i} {c.j} {c.dx} {c.dy} {slot['pass']} {slot['lane']} {slot['batch']} "
            f"{c.stf} {c.sf} {c.sff} {c.num} {c.df} {int(c.ranked)}"
        )
    (directory / "candidates.txt").write_text("\n".join(lines) + "\n")

    lines = [f"# generated by {generator}", "# block row column sum"]
    for block, block_sum in enumerate(result.block_sums):
        lines.append(f"{block} {block // BLOCKS} {block % BLOCKS} {block_sum}")
    (directory / "blocks.txt").write_text("\n".join(lines) + "\n")


def summary(result):
    lines = [
        f"threshold {result.threshold}",
        f"pixel sum S {result.pixel_sum}",
        f"template sum ST {result.template_sum}",
        f"template square sum STT {result.template_square_sum}",
        f"template DT {result.template_dt}",
        f"px {result.px}",
        f"py {result.py}",
    ]
    if result.best is None:
        lines.append("best none")
    else:
        c = result.best
        slot = schedule(c.i, c.j)
        lines.append(
            f"best i {c.i} j {c.j} dx {c.dx} dy {c.dy} index {c.index} "
            f"pass {slot['pass']} lane {slot['lane']} (at {LANES} lanes) num {c.num} DF {c.df}"
        )
    lines += [
        f"vector dx {result.dx} dy {result.dy}",
        f"none_ranked {int(result.none_ranked)}",
        f"flat_template {int(result.flat_template)}",
        f"ranked candidates {sum(c.ranked for c in result.candidates)}",
        "top 8 (block, block row, block column, sum):",
    ]
    for block, block_sum in result.top:
        lines.append(f"  {block} {block // BLOCKS} {block % BLOCKS} {block_sum}")
    return "\n".join(lines)


def main(arguments):
    if len(arguments) not in (2, 3):
        print("usage: gonbad_model.py FRAME_HEX THRESHOLD [DUMP_DIRECTORY]", file=sys.stderr)
        return 2
    frame = read_frame(arguments[0])
    result = analyze(frame, int(arguments[1]))
    print(summary(result))
    if len(arguments) == 3:
        dump(result, frame, arguments[2])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
