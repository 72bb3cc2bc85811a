"""Symbol classifier reference model"""

import numpy as np

SLOTS = 64
LABELS = 256
RUNS_PER_LINE = 512
SYMBOLS = 512
BANKS = 16
COUNT_MAX = 2047

FLAG_PAGE = 1 << 0
FLAG_DROP = 1 << 1
FLAG_FRAME = 1 << 2
FLAG_OVERFLOW = 1 << 3
FLAG_SPILL = 1 << 4
FLAG_FULL = 1 << 5

# Causes of IRQ_STATUS.ERROR, a live OR of these flags
ERROR_FLAGS = FLAG_DROP | FLAG_FRAME | FLAG_OVERFLOW | FLAG_SPILL

# The low byte of the version counts metal revisions
ID_VALUE = 0x4A420101

KIND_INSTANCE = 0
KIND_REFINEMENT = 1
KIND_NEW_SYMBOL = 2
KIND_GENERIC = 3

RESET_WIDTH = 32
RESET_HEIGHT = 64
RESET_TOLERANCE = 64 | (8 << 10) | (2 << 16)
RESET_THRESHOLD = 40 | (120 << 16)


def pack_tolerance(count, centroid, size):
    return (count & 0x3FF) | ((centroid & 0x3F) << 10) | ((size & 0x1F) << 16)


def pack_threshold(match, refine):
    return (match & 0x3FFF) | ((refine & 0x3FFF) << 16)


def unpack_tolerance(value):
    return value & 0x3FF, (value >> 10) & 0x3F, (value >> 16) & 0x1F


def unpack_threshold(value):
    return value & 0x3FFF, (value >> 16) & 0x3FFF


def row_words(bitmap):
    weights = (1 << np.arange(32, dtype=np.uint64)).astype(np.uint64)
    return (np.asarray(bitmap, dtype=np.uint64) * weights).sum(axis=-1).astype(np.uint64)


def scores(component_rows, symbol_rows):
    """Weighted XOR and Hamming distance of a component against each symbol, from rows."""
    # A mismatch pair inside a 3 x 3 window counts once for each of its two pixels.
    mismatch = np.asarray(symbol_rows, dtype=np.uint64) ^ np.asarray(component_rows, dtype=np.uint64)
    below = np.zeros_like(mismatch)
    below[..., :-1] = mismatch[..., 1:]
    pairs = (np.bitwise_count(mismatch & (mismatch >> np.uint64(1)))
             + np.bitwise_count(mismatch & below)
             + np.bitwise_count(mismatch & (below >> np.uint64(1)))
             + np.bitwise_count(mismatch & ((below << np.uint64(1)) & np.uint64(0xFFFFFFFF))))
    hamming = np.bitwise_count(mismatch).sum(axis=-1).astype(np.int64)
    return hamming + 2 * pairs.sum(axis=-1).astype(np.int64), hamming


def bitmap_words(bitmap):
    """Sixteen 64-bit words of a 32 x 32 bitmap, two rows a word."""
    rows = row_words(bitmap)
    return [int(rows[2 * k]) | (int(rows[2 * k + 1]) << 32) for k in range(16)]


def features(bitmap, w, h):
    ys, xs = np.nonzero(bitmap)
    n = len(xs)
    cx = (2 * int(xs.sum())) // n
    cy = (2 * int(ys.sum())) // n
    return w - 1, h - 1, n - 1, cx, cy


def feature_word(entry):
    w, h, n, cx, cy = entry
    return w | (h << 5) | (n << 10) | (cx << 20) | (cy << 26)


class Component:
    __slots__ = ("left", "right", "top", "bottom", "count", "slot", "runs",
                 "merged_into", "last_line", "closed")

    def __init__(self, y, start, end, slot):
        self.left = start
        self.right = end
        self.top = y
        self.bottom = y
        self.count = 0
        self.slot = slot
        self.runs = []
        self.merged_into = None
        self.last_line = y
        self.closed = False

    def root(self):
        comp = self
        while comp.merged_into is not None:
            comp = comp.merged_into
        return comp

    def fits(self):
        return self.right - self.left < 32 and self.bottom - self.top < 32


class Classifier:
    def __init__(self):
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.tolerance = RESET_TOLERANCE
        self.threshold = RESET_THRESHOLD
        self.reset()

    # core reset
    def reset(self):
        self.flags = 0
        self.clear_counters()
        self.valid = np.zeros(SYMBOLS, dtype=bool)
        self.rows = np.zeros((SYMBOLS, 32), dtype=np.uint64)
        self.entries = np.zeros((SYMBOLS, 5), dtype=np.int32)
        self.next_symbol = 0
        self.full = False
        self.page_open = False
        self.pages = 0
        self.records = []
        self.log = []

    def clear_counters(self):
        self.components = 0
        self.matches = 0
        self.refinements = 0
        self.new_symbols = 0
        self.generic_regions = 0
        self.comparisons = 0
        self.peak_open = 0

    @property
    def dictionary(self):
        return self.next_symbol | (int(self.full) << 9)

    # register view
    @property
    def error(self):
        return bool(self.flags & ERROR_FLAGS)

    @property
    def irq_status(self):
        """IRQ_STATUS bits 2:1; bit 0 belongs to the power sequencer."""
        return (int(self.error) << 2) | ((self.flags & FLAG_PAGE) << 1)

    def write_flags(self, value):
        self.flags &= ~value

    # raster input
    def beat(self, data, last, user):
        if not self.page_open:
            if not user:
                self.flags |= FLAG_DROP
                return
            self._open_page()
        elif user:
            self.flags |= FLAG_FRAME

        if self.beat_index < self.page_width:
            base = 32 * self.beat_index
            bits = (data >> np.arange(32, dtype=np.uint64)) & 1
            self.line[base:base + 32] = bits.astype(np.uint8)
        else:
            self.flags |= FLAG_FRAME
        self.beat_index += 1

        if last:
            if self.beat_index < self.page_width:
                self.flags |= FLAG_FRAME
            self._end_line()

    def raster(self, beats):
        for data, last, user in beats:
            self.beat(data, last, user)

    def _open_page(self):
        self.page_open = True
        self.page_width = min(max(self.width, 1), 128)
        self.page_height = max(self.height, 1)
        self.y = 0
        self.beat_index = 0
        self.line = np.zeros(32 * self.page_width, dtype=np.uint8)
        self.prev_runs = []
        self.labels_in_use = 0
        self.label_release = {}
        self.open_with_slot = 0
        self.open_components = 0

    # labelling
    def _line_runs(self):
        padded = np.concatenate(([0], self.line.astype(np.int8), [0]))
        edges = np.diff(padded)
        starts = np.nonzero(edges == 1)[0]
        ends = np.nonzero(edges == -1)[0] - 1
        if len(starts) > RUNS_PER_LINE:
            self.flags |= FLAG_OVERFLOW
            starts = starts[:RUNS_PER_LINE]
            ends = ends[:RUNS_PER_LINE]
        return list(zip(starts.tolist(), ends.tolist()))

    def _free_slot(self, comp):
        if comp.slot:
            comp.slot = False
            self.open_with_slot -= 1

    def _end_line(self):
        y = self.y
        prev = self.prev_runs
        current = []
        first = 0

        for start, end in self._line_runs():
            # previous-line runs that touch this one
            while first < len(prev) and prev[first][1] + 1 < start:
                first += 1
            joined = []
            index = first
            while index < len(prev) and prev[index][0] <= end + 1:
                comp = prev[index][2].root()
                if comp not in joined:
                    joined.append(comp)
                index += 1

            # start a component or merge into the leftmost one
            if not joined:
                if self.labels_in_use >= LABELS:
                    self.flags |= FLAG_OVERFLOW
                    continue
                self.labels_in_use += 1
                comp = Component(y, start, end, self.open_with_slot < SLOTS)
                if comp.slot:
                    self.open_with_slot += 1
                self.open_components += 1
                self.peak_open = max(self.peak_open, self.open_components)
            else:
                comp = joined[0]
                for other in joined[1:]:
                    left = min(comp.left, other.left)
                    right = max(comp.right, other.right)
                    top = min(comp.top, other.top)
                    bottom = max(comp.bottom, other.bottom)
                    fits = right - left < 32 and bottom - top < 32
                    if comp.slot and other.slot and fits:
                        self._free_slot(other)
                    else:
                        self._free_slot(other)
                        self._free_slot(comp)
                    comp.left, comp.right, comp.top, comp.bottom = left, right, top, bottom
                    comp.count += other.count
                    comp.runs.extend(other.runs)
                    other.runs = []
                    other.merged_into = comp
                    self.open_components -= 1
                    # absorbed label stays named by runs of this line until the next one ends
                    self.label_release[y + 1] = self.label_release.get(y + 1, 0) + 1

            # add the run
            comp.left = min(comp.left, start)
            comp.right = max(comp.right, end)
            comp.bottom = y
            comp.count += end - start + 1
            comp.last_line = y
            if comp.slot and not comp.fits():
                self._free_slot(comp)
            comp.runs.append((y, start, end))
            current.append((start, end, comp))

        # close what this line did not continue
        for _, _, comp in prev:
            comp = comp.root()
            if not comp.closed and comp.last_line != y:
                self._close(comp)
        self.labels_in_use -= self.label_release.pop(y, 0)

        self.prev_runs = current
        self.y += 1
        self.beat_index = 0
        self.line[:] = 0

        if self.y == self.page_height:
            for _, _, comp in current:
                comp = comp.root()
                if not comp.closed:
                    self._close(comp)
            self.page_open = False
            self.pages += 1
            self.flags |= FLAG_PAGE

    def _close(self, comp):
        comp.closed = True
        self.labels_in_use -= 1
        self.open_components -= 1
        if comp.slot:
            self.open_with_slot -= 1
        self.components += 1
        if comp.slot:
            self._classify(comp)
        else:
            cause = 0 if not comp.fits() else 1
            if cause:
                self.flags |= FLAG_SPILL
            self._generic(comp, cause)

    # records
    def _emit(self, kind, words):
        for index, word in enumerate(words):
            self.records.append((kind, int(index == len(words) - 1), word))

    def _generic(self, comp, cause):
        word = (comp.left | (comp.top << 12) | (comp.right << 25) | (comp.bottom << 37)
                | (cause << 50) | (min(comp.count, COUNT_MAX) << 51))
        self._emit(KIND_GENERIC, [word])
        self.generic_regions += 1
        self.log.append(dict(kind=KIND_GENERIC, left=comp.left, top=comp.top, bottom=comp.bottom,
                             cause=cause, count=comp.count, candidates=0, busiest=0))

    # classification
    def _classify(self, comp):
        w = comp.right - comp.left + 1
        h = comp.bottom - comp.top + 1
        bitmap = np.zeros((32, 32), dtype=np.uint8)
        for y, start, end in comp.runs:
            bitmap[y - comp.top, start - comp.left:end - comp.left + 1] = 1
        entry = np.array(features(bitmap, w, h), dtype=np.int32)
        rows = row_words(bitmap)

        # candidate screen
        tol_count, tol_centroid, tol_size = unpack_tolerance(self.tolerance)
        diff = np.abs(self.entries - entry)
        mask = (self.valid
                & (diff[:, 0] <= tol_size) & (diff[:, 1] <= tol_size)
                & (diff[:, 2] <= tol_count)
                & (diff[:, 3] <= tol_centroid) & (diff[:, 4] <= tol_centroid))
        candidates = np.nonzero(mask)[0]
        busiest = int(np.bincount(candidates % BANKS, minlength=BANKS).max()) if len(candidates) else 0
        self.comparisons += len(candidates)

        # best by weighted XOR, Hamming distance, symbol number
        best = None
        if len(candidates):
            weighted, hamming = scores(rows, self.rows[candidates])
            order = np.lexsort((candidates, hamming, weighted))[0]
            best = (int(weighted[order]), int(hamming[order]), int(candidates[order]))

        match, refine = unpack_threshold(self.threshold)
        header = comp.left | (comp.top << 12) | ((w - 1) << 25) | ((h - 1) << 30)
        info = dict(left=comp.left, top=comp.top, bottom=comp.bottom,
                    feature=feature_word(entry.tolist()), candidates=len(candidates), busiest=busiest,
                    best=best)
        if best is not None and best[0] <= match:
            self._emit(KIND_INSTANCE, [header | (best[2] << 35) | (best[0] << 44)])
            self.matches += 1
            info["kind"] = KIND_INSTANCE
        elif best is not None and best[0] <= refine:
            words = [header | (best[2] << 35) | (best[0] << 44)] + bitmap_words(bitmap)
            self._emit(KIND_REFINEMENT, words)
            self.refinements += 1
            info["kind"] = KIND_REFINEMENT
        else:
            number = self.next_symbol
            replaced = int(self.valid[number])
            self.rows[number] = rows
            self.entries[number] = entry
            self.valid[number] = True
            self.next_symbol = (number + 1) % SYMBOLS
            if self.next_symbol == 0 and not self.full:
                self.full = True
                self.flags |= FLAG_FULL
            words = [header | (number << 35) | (int(entry[2]) << 44) | (replaced << 54)]
            self._emit(KIND_NEW_SYMBOL, words + bitmap_words(bitmap))
            self.new_symbols += 1
            info["kind"] = KIND_NEW_SYMBOL
            info["number"] = number
        self.log.append(info)


def raster_beats(image, width=None, first_page=True):
    """Beats of one page image (rows of pixels, 1 for black), tuser on the first."""
    image = np.asarray(image, dtype=np.uint8)
    height, pixels = image.shape
    width = width or (pixels + 31) // 32
    padded = np.zeros((height, 32 * width), dtype=np.uint64)
    padded[:, :min(pixels, 32 * width)] = image[:, :32 * width]
    weights = (1 << np.arange(32, dtype=np.uint64)).astype(np.uint64)
    words = (padded.reshape(height, width, 32) * weights).sum(axis=2)
    beats = []
    for y in range(height):
        for b in range(width):
            beats.append((int(words[y, b]), int(b == width - 1), int(first_page and y == 0 and b == 0)))
    return beats
