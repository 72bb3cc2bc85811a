"""Procedural glyphs and text pages"""

import numpy as np

NEIGHBOURS = [(dy, dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx]


def count_components(bitmap):
    black = set(zip(*np.nonzero(bitmap)))
    count = 0
    while black:
        count += 1
        stack = [black.pop()]
        while stack:
            y, x = stack.pop()
            for dy, dx in NEIGHBOURS:
                pixel = (y + dy, x + dx)
                if pixel in black:
                    black.remove(pixel)
                    stack.append(pixel)
    return count


def draw_stroke(canvas, points, thickness):
    height, width = canvas.shape
    for (y0, x0), (y1, x1) in zip(points, points[1:]):
        steps = int(max(abs(y1 - y0), abs(x1 - x0)) * 2) + 1
        for t in np.linspace(0.0, 1.0, steps):
            y = int(round(y0 + (y1 - y0) * t))
            x = int(round(x0 + (x1 - x0) * t))
            canvas[max(y, 0):min(y + thickness, height), max(x, 0):min(x + thickness, width)] = 1


# radicals drawn into a region (top, left, height, width)
def radical_frame(rng, canvas, top, left, height, width, pen):
    bottom, right = top + height - pen, left + width - pen
    draw_stroke(canvas, [(top, left), (top, right), (bottom, right), (bottom, left), (top, left)], pen)
    for _ in range(rng.integers(0, 3)):
        y = int(rng.integers(top + 3, bottom - 2)) if bottom - top > 6 else top
        draw_stroke(canvas, [(y, left), (y, right)], pen)


def radical_cross(rng, canvas, top, left, height, width, pen):
    y = top + int(rng.integers(height // 4, height // 2 + 1))
    x = left + int(rng.integers(width // 3, 2 * width // 3 + 1))
    draw_stroke(canvas, [(y, left), (y, left + width - pen)], pen)
    draw_stroke(canvas, [(top, x), (top + height - pen, x)], pen)
    if rng.random() < 0.6:
        draw_stroke(canvas, [(y + 1, x), (top + height - pen, left)], pen)
    if rng.random() < 0.6:
        draw_stroke(canvas, [(y + 1, x), (top + height - pen, left + width - pen)], pen)


def radical_person(rng, canvas, top, left, height, width, pen):
    peak = left + int(rng.integers(width // 3, 2 * width // 3 + 1))
    draw_stroke(canvas, [(top, peak), (top + height - pen, left)], pen)
    draw_stroke(canvas, [(top + height // 3, peak), (top + height - pen, left + width - pen)], pen)
    if rng.random() < 0.5:
        draw_stroke(canvas, [(top + height // 2, left + 1), (top + height // 2, left + width - pen)], pen)


def radical_hook(rng, canvas, top, left, height, width, pen):
    x = left + int(rng.integers(width // 2, width - pen + 1))
    draw_stroke(canvas, [(top, left), (top, x), (top + height - pen, x), (top + height - 3, x - 3)], pen)
    if rng.random() < 0.7:
        y = top + int(rng.integers(height // 3, 2 * height // 3 + 1))
        draw_stroke(canvas, [(y, left), (y, x)], pen)


def radical_bars(rng, canvas, top, left, height, width, pen):
    bars = int(rng.integers(2, 4))
    gap = max((height - pen) // (bars - 1), pen + 2)
    for index in range(bars):
        y = top + index * gap
        if y + pen > top + height:
            break
        inset = int(rng.integers(0, max(width // 5, 1)))
        draw_stroke(canvas, [(y, left + inset), (y, left + width - pen - inset)], pen)


def radical_dots(rng, canvas, top, left, height, width, pen):
    dots = int(rng.integers(2, 4))
    step = max(height // dots, 4)
    for index in range(dots):
        y = top + index * step + 1
        length = int(rng.integers(2, 5))
        x = left + int(rng.integers(0, max(width - length - pen, 1)))
        draw_stroke(canvas, [(y, x), (min(y + length, top + height - pen), x + length)], pen)


RADICALS = [radical_frame, radical_cross, radical_person, radical_hook, radical_bars, radical_dots]
WEIGHTS = np.array([3, 3, 2, 2, 2, 2], dtype=float) / 14.0


def make_character(rng, size):
    canvas = np.zeros((size, size), dtype=np.uint8)
    pen = 2
    layout = rng.choice(["single", "left_right", "top_bottom"], p=[0.3, 0.45, 0.25])
    if layout == "single":
        regions = [(0, 0, size, size)]
    elif layout == "left_right":
        split = int(size * rng.uniform(0.3, 0.45))
        regions = [(0, 0, size, split), (0, split + 3, size, size - split - 3)]
    else:
        split = int(size * rng.uniform(0.3, 0.45))
        regions = [(0, 0, split, size), (split + 3, 0, size - split - 3, size)]
    for top, left, height, width in regions:
        radical = RADICALS[rng.choice(len(RADICALS), p=WEIGHTS)]
        radical(rng, canvas, top, left, height, width, pen)
    return canvas


def make_font(rng, count, sizes=(24, 28)):
    return [make_character(rng, int(rng.integers(sizes[0], sizes[1] + 1))) for _ in range(count)]


def add_noise(rng, bitmap, flips):
    """Flip a few edge pixels without joining or splitting components."""
    target = count_components(bitmap)
    noisy = bitmap.copy()
    padded = np.pad(noisy, 1)
    black_neighbours = sum(np.roll(np.roll(padded, dy, 0), dx, 1)
                           for dy, dx in NEIGHBOURS)[1:-1, 1:-1]
    edge = np.argwhere((noisy == 1) & (black_neighbours < 8) | (noisy == 0) & (black_neighbours > 0))
    done = 0
    for index in rng.permutation(len(edge)):
        if done == flips:
            break
        y, x = edge[index]
        noisy[y, x] ^= 1
        if count_components(noisy) != target:
            noisy[y, x] ^= 1
            continue
        done += 1
    return noisy


def text_document(rng, font, lines, width_px, pitch, advance, first_top, choose, flips):
    """Image of a text document, characters from choose(rng) with scanning noise."""
    height = first_top + lines * pitch + pitch
    image = np.zeros((height, width_px), dtype=np.uint8)
    columns = (width_px - 4) // advance
    for line in range(lines):
        top = first_top + line * pitch
        for column in range(columns):
            glyph = font[choose(rng)]
            glyph = add_noise(rng, glyph, int(rng.integers(flips[0], flips[1] + 1)))
            size = glyph.shape[0]
            y = top + (30 - size) // 2
            x = 2 + column * advance + (advance - 3 - size) // 2
            if y < 0:
                continue
            image[y:y + size, x:x + size] |= glyph
    return image


def count_runs(bitmap):
    padded = np.pad(np.asarray(bitmap, dtype=np.uint8), ((0, 0), (1, 0)))
    return int(((padded[:, 1:] == 1) & (padded[:, :-1] == 0)).sum())


def compact_strokes(rng, width, height, pen):
    """A stem down the full height, bars across it (one the full width) and one to three strokes from a bar."""
    canvas = np.zeros((height, width), dtype=np.uint8)
    stem = int(rng.integers(width // 4, 3 * width // 4 + 1))
    draw_stroke(canvas, [(0, stem), (height - pen, stem)], pen)
    rows = sorted(rng.choice(np.arange(0, height - pen + 1, pen + 2), size=int(rng.integers(2, 4)), replace=False))
    full = int(rng.integers(len(rows)))
    for index, row in enumerate(rows):
        row = int(row)
        if index == full:
            left, right = 0, width - pen
        else:
            left = int(rng.integers(0, stem + 1))
            right = int(rng.integers(stem, width - pen + 1))
        draw_stroke(canvas, [(row, left), (row, right)], pen)
    for _ in range(int(rng.integers(1, 4))):
        top = int(rows[int(rng.integers(len(rows)))])
        kind = int(rng.integers(3))
        if kind == 0:
            x = int(rng.integers(0, width - pen + 1))
            draw_stroke(canvas, [(top, x), (int(rng.integers(top, height - pen + 1)), x)], pen)
        else:
            bottom = min(int(rng.integers(top + 3, height + 3)), height - pen)
            x = int(rng.integers(0, stem)) if kind == 1 else int(rng.integers(stem + 1, width))
            draw_stroke(canvas, [(top, stem), (bottom, x)], pen)
    return canvas


def make_compact_character(rng, runs=(20, 30)):
    """One 8-connected character of 1 or 2 pixel strokes in a box of 10 to 18 x 13 to 21 pixels."""
    while True:
        width = int(rng.integers(10, 19))
        height = int(rng.integers(13, 22))
        pen = int(rng.integers(1, 3))

        # retry the strokes at this size, so that the sizes stay evenly spread
        for _ in range(50):
            canvas = compact_strokes(rng, width, height, pen)
            if runs[0] <= count_runs(canvas) <= runs[1] and count_components(canvas) == 1:
                return canvas


def add_dots(rng, bitmap, count):
    """Set count white pixels beside the strokes and inside the box, which keeps the box and its corner."""
    dotted = bitmap.copy()
    padded = np.pad(bitmap, 1)
    black_neighbours = sum(np.roll(np.roll(padded, dy, 0), dx, 1) for dy, dx in NEIGHBOURS)[1:-1, 1:-1]
    beside = np.argwhere((bitmap == 0) & (black_neighbours > 0))
    for index in rng.choice(len(beside), size=count, replace=False):
        y, x = beside[index]
        dotted[y, x] = 1
    return dotted


def rising_strokes(rng, width, height, pen):
    """A bar across the full width and a stem down the full height, then straight strokes from drawn pixels."""
    canvas = np.zeros((height, width), dtype=np.uint8)
    bar = int(rng.integers(0, height - pen + 1))
    stem = int(rng.integers(0, width - pen + 1))
    draw_stroke(canvas, [(bar, 0), (bar, width - pen)], pen)
    draw_stroke(canvas, [(0, stem), (height - pen, stem)], pen)

    # A stroke that goes up from the bar makes a part that joins the rest only on the bar's line.
    for _ in range(int(rng.integers(1, (width + height) // 4 + 1))):
        starts = np.argwhere(canvas[:height - pen + 1, :width - pen + 1] == 1)
        y, x = starts[int(rng.integers(len(starts)))]
        dy, dx = NEIGHBOURS[int(rng.integers(len(NEIGHBOURS)))]
        steps = int(rng.integers(2, max(width, height) + 1)) - 1

        # stop at the edge of the box
        if dy:
            steps = min(steps, (height - pen - y) if dy > 0 else y)
        if dx:
            steps = min(steps, (width - pen - x) if dx > 0 else x)
        draw_stroke(canvas, [(int(y), int(x)), (int(y + dy * steps), int(x + dx * steps))], pen)
    return canvas


def make_rising_character(rng, runs=(20, 30)):
    """One 8-connected character of crossing strokes in a box of 10 to 18 x 13 to 21 pixels, 2-pixel pen one in five."""
    while True:
        width = int(rng.integers(10, 19))
        height = int(rng.integers(13, 22))
        pen = 2 if rng.random() < 0.2 else 1

        # retry the strokes at this size, so that the sizes stay evenly spread
        for _ in range(50):
            canvas = rising_strokes(rng, width, height, pen)
            if runs[0] <= count_runs(canvas) <= runs[1] and count_components(canvas) == 1:
                return canvas
