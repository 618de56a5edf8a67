import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

import gonbad_model as model

# usage: python3 model/make_cases.py [--check]
# --check regenerates every case in memory and fails where tests/cases differs

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/make_cases.py"
SIZE = model.SIZE


# image synthesis

def cells(px, py, rng, background=55.0, contact=160.0, fill=0.55, blur=0.7, edge=30.0):
    offset_x = rng.integers(px)
    offset_y = rng.integers(py)
    u = (np.arange(SIZE)[None, :] - offset_x) % px - (px - 1) / 2
    v = (np.arange(SIZE)[:, None] - offset_y) % py - (py - 1) / 2
    half_x = fill * px / 2
    half_y = fill * py / 2
    corner = 0.4 * min(half_x, half_y)
    qx = np.abs(u) - (half_x - corner)
    qy = np.abs(v) - (half_y - corner)
    distance = np.hypot(np.maximum(qx, 0), np.maximum(qy, 0)) + np.minimum(np.maximum(qx, qy), 0) - corner
    image = background + (contact - background) / (1 + np.exp(distance / blur))
    image += edge * np.exp(-((distance / 1.2) ** 2))
    return image


def add_noise(image, rng, sigma):
    return image + rng.normal(0.0, sigma, image.shape)


def add_blob(image, row, column, radius, amplitude):
    rows = np.arange(SIZE)[:, None]
    columns = np.arange(SIZE)[None, :]
    distance = np.hypot(rows - row, columns - column)
    return image + amplitude / (1 + np.exp((distance - radius) / 0.8))


def line_profile(pitch, offset, background=95.0, line=205.0, fill=0.5, blur=0.7, edge=12.0):
    v = (np.arange(SIZE) - offset) % pitch - (pitch - 1) / 2
    distance = np.abs(v) - fill * pitch / 2
    profile = background + (line - background) / (1 + np.exp(distance / blur))
    profile += edge * np.exp(-((distance / 1.2) ** 2))
    return np.rint(profile).astype(np.int64)


def quantize(image):
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def random_blobs(rng, count):
    blobs = []
    while len(blobs) < count:
        row, column = rng.integers(66, 190, size=2)
        if 100 <= row <= 155 and 100 <= column <= 155:
            continue
        radius = rng.uniform(1.0, 4.0)
        amplitude = rng.choice([-1, 1]) * rng.uniform(50.0, 100.0)
        blobs.append((row, column, radius, amplitude))
    return blobs


def sem_frame(px, py, seed, sigma=5.0, blobs=None, **style):
    rng = np.random.default_rng(seed)
    image = cells(px, py, rng, **style)
    if blobs is None:
        blobs = random_blobs(rng, 3)
    for row, column, radius, amplitude in blobs:
        image = add_blob(image, row, column, radius, amplitude)
    return quantize(add_noise(image, rng, sigma))


def plant(frame, vectors):
    # make the window at each vector an exact copy of the template: every
    # template pixel p is tied to p + v, and each tied group takes one value
    parent = list(range(SIZE * SIZE))

    def root(position):
        while parent[position] != position:
            parent[position] = parent[parent[position]]
            position = parent[position]
        return position

    origin = model.TEMPLATE_ORIGIN
    for dx, dy in vectors:
        for r in range(origin, origin + model.TEMPLATE_SIZE):
            for c in range(origin, origin + model.TEMPLATE_SIZE):
                a = root(r * SIZE + c)
                b = root((r + dy) * SIZE + c + dx)
                if a != b:
                    parent[max(a, b)] = min(a, b)

    flat = frame.reshape(-1).copy()
    roots = np.array([root(position) for position in range(SIZE * SIZE)])
    return flat[roots].reshape(SIZE, SIZE)


# checks

def fail(message):
    raise AssertionError(message)


def expect_pitch(result, px, py):
    if (result.px, result.py) != (px, py):
        fail(f"pitch is ({result.px}, {result.py}), expected ({px}, {py})")


def expect_vector(result, dx, dy):
    if result.none_ranked or (result.dx, result.dy) != (dx, dy):
        fail(f"vector is ({result.dx}, {result.dy}) none_ranked {result.none_ranked}, expected ({dx}, {dy})")


def expect_textured(result):
    if result.template_dt == 0 or result.none_ranked:
        fail("template is flat or nothing was ranked")


def expect_none_ranked(result, flat_template):
    if not result.none_ranked or result.flat_template != flat_template:
        fail(f"none_ranked {result.none_ranked} flat_template {result.flat_template}")
    if (result.dx, result.dy) != (result.px, result.py):
        fail("vector must be the pitch when nothing is ranked")


def exact_copies(result):
    best = result.best
    return [
        c for c in result.candidates
        if c.ranked and c.num == best.num and c.df == best.df
    ]


def expect_tied(result, positions):
    tied = sorted((c.i, c.j) for c in exact_copies(result))
    if tied != sorted(positions):
        fail(f"tied candidates {tied}, expected {sorted(positions)}")


def outside_candidate(frame, result, i, j):
    dx, dy = model.candidate_vector(i, j, result.px, result.py)
    stf, sf, sff = model.window_sums(model.as_lists(frame), result.template, dx, dy)
    px, py = result.px, result.py
    return model.make_candidate(i, j, px, py, stf, sf, sff, result.template_sum, result.template_dt)


def expect_blocks_zero(result):
    if any(result.block_sums):
        fail("a block sum is not zero")


# cases

@dataclass
class Case:
    name: str
    threshold: int
    purpose: str
    build: object
    check: object


def pitch_case(name, px, py, seed, threshold, purpose, blobs=None, **style):
    def build():
        return sem_frame(px, py, seed, blobs=blobs, **style)

    def check(frame, result, notes):
        expect_pitch(result, px, py)
        expect_textured(result)
        notes.append(f"pitch ({px}, {py}) found")

    return Case(name, threshold, purpose, build, check)


def planted_case(name, px, py, seed, threshold, purpose, vectors, winner=None, extra=None, blobs=None, **style):
    winner = winner or vectors[0]

    def build():
        return plant(sem_frame(px, py, seed, blobs=blobs, **style), vectors)

    def check(frame, result, notes):
        expect_pitch(result, px, py)
        expect_vector(result, *winner)
        if result.best.num != result.template_dt or result.best.df != result.template_dt:
            fail("winner is not an exact copy of the template")
        notes.append(f"window at ({winner[0]}, {winner[1]}) is an exact copy of the template and wins")
        if extra:
            extra(frame, result, notes)

    return Case(name, threshold, purpose, build, check)


def flat_case(name, value, threshold, purpose):
    def build():
        return np.full((SIZE, SIZE), value, dtype=np.int64)

    def check(frame, result, notes):
        expect_pitch(result, 8, 8)
        expect_none_ranked(result, True)
        if any(result.row_correlation) or any(result.column_correlation):
            fail("lag correlation of a flat frame must be zero")
        expect_blocks_zero(result)
        if [block for block, _ in result.top] != list(range(8)):
            fail("top 8 of an all-zero frame must be blocks 0 to 7")
        notes.append("all lag correlations are 0, so both pitches are 8; DT = 0")

    return Case(name, threshold, purpose, build, check)


def flat_template_case(name, value, px, py, seed, threshold, purpose):
    def build():
        frame = sem_frame(px, py, seed)
        origin = model.TEMPLATE_ORIGIN
        frame[origin:origin + 32, origin:origin + 32] = value
        return frame

    def check(frame, result, notes):
        expect_pitch(result, px, py)
        expect_none_ranked(result, True)
        if not any(c.df for c in result.candidates):
            fail("windows should be textured")
        notes.append(f"template is flat at {value}: DT = 0, no candidate ranked, vector = pitch")

    return Case(name, threshold, purpose, build, check)


def check_last_batch(frame, result, notes):
    best = result.best
    slot = model.schedule(best.i, best.j)
    if best.i != 31 or slot["pass"] != slot["passes"] - 1:
        fail(f"winner ({best.i}, {best.j}) is not in the last batch")
    notes.append(
        f"winner is candidate (i {best.i}, j {best.j}), pass {slot['pass']} lane {slot['lane']} at {model.LANES} lanes"
    )


def outside_lane_note(notes):
    slot = model.schedule(16, 32)
    if slot["pass"] < slot["passes"]:
        notes.append(f"at {model.LANES} lanes j = 32 falls in pass {slot['pass']} lane {slot['lane']}, which must not be scored")
    else:
        notes.append(
            f"at {model.LANES} lanes the last pass ends at j = 31 and no lane holds j = 32; "
            "at lane counts that do not divide 32 a lane of the last pass holds it"
        )


def check_outside_wins(frame, result, notes):
    best = result.best
    outside = outside_candidate(frame, result, 16, 32)
    if not (outside.num == result.template_dt and model.better(outside, best)):
        fail("candidate (16, 32) would not have won")
    notes.append(
        f"candidate (i 16, j 32) = ({outside.dx}, {outside.dy}) is an exact copy and would have won; "
        f"the grid stops at j = 31, so ({best.dx}, {best.dy}) wins"
    )
    outside_lane_note(notes)


def check_outside_ties(frame, result, notes):
    best = result.best
    outside = outside_candidate(frame, result, 16, 32)
    if outside.num != best.num or outside.df != best.df:
        fail("candidate (16, 32) does not tie with the winner")
    if (outside.index & 1023) >= best.index:
        fail("a wrapped index of candidate (16, 32) would not win the tie")
    expect_tied(result, [(16, 16)])
    notes.append(
        f"candidate (i 16, j 32) = ({outside.dx}, {outside.dy}) ties with the winner (index {best.index}); "
        f"with its index wrapped to 10 bits ({outside.index & 1023}) it would have won"
    )
    outside_lane_note(notes)


def tie_check(positions, winner_position):
    def check(frame, result, notes):
        expect_tied(result, positions)
        if (result.best.i, result.best.j) != winner_position:
            fail("lowest index does not win the tie")
        listed = []
        for i, j in sorted(positions, key=lambda p: model.schedule(p[0], p[1])["batch"]):
            slot = model.schedule(i, j)
            listed.append(f"(i {i}, j {j}, index {32 * j + i}, pass {slot['pass']}, lane {slot['lane']})")
        notes.append(f"exact tie, in order of arrival at {model.LANES} lanes: " + ", ".join(listed))
    return check


def dm_case(name, px, py, vector, seed, threshold):
    dx, dy = vector
    purpose = f"vector ({dx}, {dy}) with dy mod 16 = 0 and dx mod 16 = {dx % 16}"

    def extra(frame, result, notes):
        if dy % 16 != 0:
            fail("dy mod 16 is not 0")
        notes.append("rows r, r + dy and r - dy of the difference unit all lie in bank r mod 16")

    return planted_case(name, px, py, seed, threshold, purpose, [vector], extra=extra)


def corner_case(name, px, py, vector, seed, threshold):
    purpose = f"vector ({vector[0]}, {vector[1]}) at the edge of the candidate grid wins"

    def extra(frame, result, notes):
        best = result.best
        if best.i not in (0, 31) or best.j not in (0, 31):
            fail("winner is not a corner of the grid")
        notes.append(f"winner is grid corner (i {best.i}, j {best.j})")

    return planted_case(name, px, py, seed, threshold, purpose, [vector], extra=extra)


def lane_case(lane, px, py, i, j, seed):
    # a fault in one lane's window or sums shows only where that lane holds the winner
    purpose = f"the only exact copy of the template lies in lane {lane} at {model.LANES} lanes (i = {i}, j = {j})"

    def extra(frame, result, notes):
        slot = model.schedule(result.best.i, result.best.j)
        if slot["lane"] != lane:
            fail(f"winner is in lane {slot['lane']}, not in lane {lane}")
        notes.append(f"winner is in pass {slot['pass']} lane {slot['lane']} at {model.LANES} lanes")

    vector = model.candidate_vector(i, j, px, py)
    return planted_case(f"winner_lane{lane}", px, py, seed, 16, purpose, [vector], extra=extra)


def defects_case():
    blobs = [
        (80, 90, 6.0, 90.0),
        (170, 100, 4.5, -70.0),
        (150, 180, 3.5, 80.0),
        (100, 170, 2.5, 85.0),
        (180, 160, 1.8, -80.0),
        (70, 140, 1.2, 90.0),
    ]

    def build():
        return sem_frame(24, 20, 301, sigma=4.0, blobs=blobs)

    def check(frame, result, notes):
        expect_pitch(result, 24, 20)
        expect_textured(result)
        row, column = blobs[0][:2]
        largest = 16 * ((row - 64) // 8) + (column - 64) // 8
        if result.top[0][0] != largest:
            fail("largest defect is not rank 0")
        sums = [block_sum for _, block_sum in result.top]
        if len(set(sums)) != 8 or sums[-1] == 0:
            fail("top 8 sums should be distinct and non-zero")
        notes.append(f"largest defect in block {largest} ranks first; the top 8 sums are distinct")

    purpose = "six defects of unequal size and sign in a noisy cell array, so the top 8 has a clear order"
    return Case("defects_top8", 16, purpose, build, check)


def block_ties_case():
    threshold = 20
    lift = 100
    pattern = sem_frame(16, 16, 401, sigma=0.0, blobs=[], background=40.0, contact=130.0, edge=15.0)
    tied = [(0, 3), (0, 9), (2, 5), (2, 11)]
    counted = (4, 2)
    at_threshold = (4, 8)

    def build():
        frame = pattern.copy()
        for br, bc in tied:
            r = 64 + 8 * br + 2
            c = 64 + 8 * bc + 2
            frame[r:r + 4, c:c + 4] += lift
        for (br, bc), step in ((counted, threshold + 1), (at_threshold, threshold)):
            r = 64 + 8 * br
            c = 64 + 8 * bc
            frame[r:r + 8, c:c + 8] += step
        return frame

    def check(frame, result, notes):
        expect_pitch(result, 16, 16)
        expect_vector(result, 16, 0)
        tied_blocks = sorted(16 * br + bc for br, bc in tied)
        ghosts = sorted(16 * br + bc + side for br, bc in tied for side in (-2, 2))
        expected = [(b, 16 * lift) for b in tied_blocks]
        expected += [(16 * counted[0] + counted[1], 64 * (threshold + 1))]
        expected += [(b, 16 * ((lift + 1) >> 1)) for b in ghosts[:3]]
        if result.top != expected:
            fail(f"top 8 {result.top}, expected {expected}")
        if result.block_sums[16 * at_threshold[0] + at_threshold[1]] != 0:
            fail("block with every error equal to the threshold must sum to 0")
        if any(result.block_sums[b] != 16 * ((lift + 1) >> 1) for b in ghosts):
            fail("ghost blocks do not tie")
        notes.append(
            f"four blocks tie at {16 * lift}, eight ghost blocks tie at {16 * ((lift + 1) >> 1)} and only the "
            f"three lowest indices fit; block {16 * at_threshold[0] + at_threshold[1]} has every error equal to "
            f"the threshold and sums to 0, block {16 * counted[0] + counted[1]} has threshold + 1 and sums to "
            f"{64 * (threshold + 1)}"
        )
        notes.append("the cell array has no noise, so lattice vectors tie exactly and (16, 0) wins on its index")

    purpose = "exact block ties in the top 8, cut inside a tie group, and the strict threshold"
    return Case("block_ties", threshold, purpose, build, check)


def negative_case():
    def build():
        frame = np.full((SIZE, SIZE), 30, dtype=np.int64)
        frame[126:129, 127:130] = [[60, 120, 70], [140, 210, 150], [50, 110, 80]]
        return frame

    def check(frame, result, notes):
        expect_pitch(result, 8, 8)
        best = result.best
        if best is None or best.num >= 0:
            fail("best score should be negative")
        flat = [c for c in result.candidates if c.df == 0]
        if not flat or any(c.ranked for c in flat):
            fail("windows with DF = 0 must exist and be unranked")
        if any(c.ranked and c.num >= 0 for c in result.candidates):
            fail("a ranked candidate has num >= 0")
        notes.append(
            f"every ranked candidate has num < 0, best ({best.dx}, {best.dy}) num {best.num}; "
            f"{len(flat)} flat windows have DF = 0 and num = 0 and would win on sign if ranked"
        )

    purpose = "one particle on a flat background without noise: every ranked score is negative"
    return Case("negative_scores", 0, purpose, build, check)


def black_blocks_case():
    def build():
        frame = np.zeros((SIZE, SIZE), dtype=np.int64)
        frame[64:72, 64:72] = 255
        frame[176:184, 96:104] = 255
        frame[80:84, 168:176] = 200
        return frame

    def check(frame, result, notes):
        expect_none_ranked(result, True)
        if result.top[0] != (0, 64 * 255):
            fail("block 0 should hold the largest possible sum")
        notes.append(f"block 0 sums to {64 * 255}, the largest block sum; template is black so DT = 0")

    purpose = "bright blocks on black: the largest block sum (64 x 255), and a flat template in a non-flat frame"
    return Case("black_blocks", 0, purpose, build, check)


def equal_columns_case():
    pitch = 16
    step = 3
    first_step = 117
    defects = [(80, 90, 3.0, 40.0, 185), (90, 170, 2.0, -45.0, 180), (180, 120, 2.5, 40.0, 75)]

    def blob(row, column, radius, amplitude):
        return np.rint(add_blob(np.zeros((SIZE, SIZE)), row, column, radius, amplitude)).astype(np.int64)

    def build():
        # every line period is darker by the same step, so the window one period down is the
        # template minus a constant; the steps start 5 rows into a group of 16 rows, which makes
        # each group sum odd and bit 0 of the running column sums toggle
        profile = line_profile(pitch, 5, background=100.0) - step * ((np.arange(SIZE) - first_step) // pitch)
        frame = np.repeat(profile[:, None], SIZE, axis=1)

        # each defect has a twin of opposite sign in the same columns, so column sums stay equal
        for row, column, radius, amplitude, twin_row in defects:
            frame += blob(row, column, radius, amplitude) - blob(twin_row, column, radius, amplitude)
        return frame

    def check(frame, result, notes):
        expect_pitch(result, 8, pitch)
        if len(set(result.column_projection)) != 1 or any(result.column_correlation):
            fail("column sums are not all equal")

        running = np.cumsum(frame.reshape(16, 16, SIZE).sum(axis=1), axis=0)[:15]
        for bit in range(16):
            seen = (running >> bit) & 1
            if seen.min(axis=0).max() != 0 or seen.max(axis=0).min() != 1:
                fail(f"bit {bit} of the running column sums is not seen at 0 and at 1 in every column")
        for column in range(16):
            changed = list(result.column_projection)
            for position in range(column, SIZE, 16):
                changed[position] -= 2
            if model.pitch(model.lag_correlation(changed, result.pixel_sum)) != 16:
                fail("a change of 2 in every sixteenth column sum does not move px")
        notes.append(
            "every column sum is equal, so all column lag correlations are 0 and px = 8 by the tie rule; "
            "the running column sums over groups of 16 rows set and clear every bit of 16 in every column, "
            "and 2 less in every sixteenth column sum would give px 16"
        )

        expect_vector(result, -8, 0)
        tied = exact_copies(result)
        rows = sorted({c.j for c in tied})
        sums = sorted({c.sf for c in tied})
        if rows != [0, 16] or sums != [sums[0], sums[0] + model.N * step]:
            fail(f"tied rows {rows} with pixel sums {sums}, expected rows 0 and 16 apart by {model.N * step}")
        # the ST x SF multiplier takes SF four bits a cycle, so an error in ST can reach
        # every digit of SF or only alternate ones
        error = (result.template_sum ^ 8) - result.template_sum
        for digits, mask in (("every digit", 0x3FFFF), ("digits 0, 2 and 4", 0x0F0F0F)):
            shifted = [replace(c, num=c.num - error * (c.sf & mask)) for c in result.candidates]
            moved = model.best_candidate(shifted)
            if (moved.i, moved.j) != (0, 16):
                fail(f"bit 3 of ST wrong on {digits} of SF does not move the winner")
        notes.append(
            f"{len(tied)} windows in rows j = 0 and j = 16 tie exactly (same num and DF); their pixel sums differ "
            f"by {model.N * step}, and the lowest index (i 0, j 0) wins"
        )
        notes.append(
            "with bit 3 of ST wrong in the ST x SF product, on every 4-bit digit of SF or on digits 0, 2 and 4 "
            "only, the darker window (i 0, j 16) would win"
        )

    purpose = (
        "horizontal lines darkening by a constant step each period: equal column sums, so px comes from the tie "
        "rule, and an exact score tie between windows that differ by a constant intensity"
    )
    return Case("equal_columns", 16, purpose, build, check)


def outside_wins_case():
    def build():
        return plant(sem_frame(20, 8, 504), [(20, 24)])

    def check(frame, result, notes):
        expect_pitch(result, 20, 8)
        expect_textured(result)
        check_outside_wins(frame, result, notes)

    purpose = "py = 8: the exact repeat at j = 32 (dy = 24) is outside the grid and must not be scored"
    return Case("outside_grid_py8", 16, purpose, build, check)


def all_cases():
    cases = [
        pitch_case(
            "pitch_8_12", 8, 12, 101, 16,
            "cell pitch 8 by 12, with multiples 16 to 40 and 24 to 36 inside the lag range",
            blobs=[(90, 150, 3.0, 80.0), (175, 80, 2.0, -60.0)],
        ),
        pitch_case(
            "pitch_12_16", 12, 16, 102, 0,
            "cell pitch 12 by 16, hard 0/255 contacts without noise (wide sums, many exact ties)",
            sigma=0.0, background=0.0, contact=255.0, blur=0.05, edge=0.0, blobs=[(150, 100, 2.5, 120.0)],
        ),
        pitch_case("pitch_16_30", 16, 30, 103, 16, "cell pitch 16 by 30", blobs=[(70, 70, 4.0, 70.0)]),
        pitch_case("pitch_30_47", 30, 47, 104, 40, "cell pitch 30 by 47, threshold 40", blobs=[(120, 180, 3.0, 90.0)]),
        pitch_case("pitch_47_8", 47, 8, 105, 16, "cell pitch 47 by 8", blobs=[(185, 185, 2.0, 90.0)]),
        flat_case("flat_0", 0, 0, "flat frame at 0, threshold 0"),
        flat_case("flat_128", 128, 16, "flat frame at 128"),
        flat_case("saturated_255", 255, 255, "saturated frame at 255, threshold 255, largest pixel sum"),
        flat_template_case("flat_template_0", 0, 20, 24, 201, 16, "flat template at 0 in a textured frame"),
        flat_template_case("flat_template_128", 128, 30, 30, 202, 16, "flat template at 128 in a frame of pitch 30"),
        flat_template_case("flat_template_255", 255, 18, 14, 203, 0, "flat template at 255 in a textured frame"),
    ]

    positions = [(20, 2), (3, 6), (20, 7)]
    cases.append(planted_case(
        "tie_lanes", 36, 47, 501, 16,
        "exact score tie in one pass: the lowest index wins, although a tied candidate of another lane arrives first",
        [model.candidate_vector(i, j, 36, 47) for i, j in positions],
        extra=tie_check(positions, (20, 2)),
    ))
    positions = [(25, 3), (2, 25)]
    cases.append(planted_case(
        "tie_passes", 30, 40, 502, 16,
        "exact score tie between the first and the last pass: the later, higher index must not replace the winner",
        [model.candidate_vector(i, j, 30, 40) for i, j in positions],
        extra=tie_check(positions, (25, 3)),
    ))
    cases.append(planted_case(
        "last_batch", 15, 10, 503, 16,
        "the winner lies in the last batch of the last pass (i = 31, j = 26), so the score drain decides it",
        [(30, 20)], extra=check_last_batch,
    ))
    cases.append(outside_wins_case())
    cases.append(planted_case(
        "outside_grid_py16", 26, 16, 505, 16,
        "py = 16: the exact repeat at j = 32 (dy = 32) ties with the winner and must not be scored",
        [(26, 16), (26, 32)], winner=(26, 16), extra=check_outside_ties,
    ))

    cases += [
        dm_case("bank_dy16_dx1", 17, 16, (17, 16), 601, 16),
        dm_case("bank_dy0_dx2", 18, 12, (18, 0), 602, 8),
        dm_case("bank_dy48_dx3", 12, 44, (3, 48), 603, 16),
        dm_case("bank_dy32_dx13", 9, 32, (-3, 32), 604, 0),
        dm_case("bank_dy16_dx14", 8, 16, (-2, 16), 605, 24),
        dm_case("bank_dy0_dx15", 40, 14, (47, 0), 606, 16),
        corner_case("corner_low_low", 8, 8, (-8, -8), 701, 16),
        corner_case("corner_high_high", 47, 47, (62, 62), 702, 255),
        corner_case("corner_low_high", 8, 47, (-8, 62), 703, 16),
        corner_case("corner_high_low", 47, 8, (62, -8), 704, 0),
        lane_case(1, 21, 19, 9, 9, 801),
        lane_case(5, 27, 13, 22, 29, 802),
        lane_case(6, 14, 33, 3, 14, 803),
        defects_case(),
        block_ties_case(),
        negative_case(),
        black_blocks_case(),
        equal_columns_case(),
    ]
    return cases


# output

def case_files(case):
    frame = case.build()
    result = model.analyze(frame, case.threshold)
    notes = []
    case.check(frame, result, notes)
    beats = model.beats_from_frame(model.as_lists(frame))

    frame_text = [f"// generated by {GENERATOR}"] + [f"{word:032x}" for word in beats]
    expect_text = [f"// generated by {GENERATOR}"] + [f"{word:016x}" for word in result.beats]
    info_text = [f"# generated by {GENERATOR}", f"case {case.name}", f"purpose: {case.purpose}"]
    info_text += [f"checked: {note}" for note in notes]
    info_text.append(model.summary(result))
    return {
        "frame.hex": "\n".join(frame_text) + "\n",
        "expect.hex": "\n".join(expect_text) + "\n",
        "info.txt": "\n".join(info_text) + "\n",
    }, result


def index_text(cases):
    lines = [f"# generated by {GENERATOR}", "# name threshold"]
    lines += [f"{case.name} {case.threshold}" for case in cases]
    return "\n".join(lines) + "\n"


def main(arguments):
    check_only = arguments == ["--check"]
    if arguments and not check_only:
        print("usage: make_cases.py [--check]", file=sys.stderr)
        return 2

    cases = all_cases()
    names = [case.name for case in cases]
    if len(set(names)) != len(names):
        print("duplicate case names", file=sys.stderr)
        return 1

    wanted = {CASES / "index.txt": index_text(cases)}
    for case in cases:
        try:
            files, result = case_files(case)
        except AssertionError as error:
            print(f"{case.name}: {error}", file=sys.stderr)
            return 1
        for name, text in files.items():
            wanted[CASES / case.name / name] = text
        print(
            f"{case.name:20} thr {case.threshold:3} px {result.px:2} py {result.py:2} "
            f"vector ({result.dx:3}, {result.dy:3}) flat_template {int(result.flat_template)} "
            f"none_ranked {int(result.none_ranked)}"
        )

    if check_only:
        stale = [path for path, text in wanted.items() if not path.exists() or path.read_text() != text]
        present = {path for path in CASES.rglob("*") if path.is_file()}
        extra = sorted(present - set(wanted))
        for path in stale:
            print(f"differs: {path.relative_to(ROOT)}", file=sys.stderr)
        for path in extra:
            print(f"not generated: {path.relative_to(ROOT)}", file=sys.stderr)
        return 1 if stale or extra else 0

    for path, text in wanted.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
