"""Reference model self-checks"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cls_model as model  # noqa: E402

failures = []


def check(name, condition, detail=""):
    print(f"  {'ok  ' if condition else 'FAIL'} {name}{': ' + detail if detail and not condition else ''}")
    if not condition:
        failures.append(name)


def window_score(mismatch):
    """Weighted XOR straight from its definition, one 3 x 3 window per mismatch."""
    total = 0
    for y, x in zip(*np.nonzero(mismatch)):
        total += int(mismatch[max(y - 1, 0):y + 2, max(x - 1, 0):x + 2].sum())
    return total


def run(image, width, height):
    classifier = model.Classifier()
    classifier.width = width
    classifier.height = height
    classifier.raster(model.raster_beats(image, width))
    return classifier


def test_scores():
    print("weighted XOR against the window definition")
    rng = np.random.default_rng(5)
    worst = 0
    for trial in range(300):
        density = rng.choice([0.02, 0.1, 0.5, 0.9])
        first = (rng.random((32, 32)) < density).astype(np.uint8)
        second = (rng.random((32, 32)) < density).astype(np.uint8)
        if trial == 0:
            first[:] = 1
            second[:] = 0
        x, h = model.scores(model.row_words(first), model.row_words(second)[None])
        expected = window_score(first ^ second)
        worst = max(worst, abs(int(x[0]) - expected))
        if int(x[0]) != expected or int(h[0]) != int((first ^ second).sum()):
            break
    check("300 random pairs, full frame included", worst == 0, f"off by {worst}")
    x, h = model.scores(model.row_words(np.ones((32, 32))), model.row_words(np.zeros((32, 32)))[None])
    check("all-mismatch frame", int(x[0]) == 900 * 9 + 120 * 6 + 4 * 4,
          f"got {int(x[0])}")


def test_tiny_raster():
    print("tiny raster with hand-computed records")
    image = np.zeros((4, 64), dtype=np.uint8)
    image[0:2, 1:3] = 1
    image[0:2, 20:22] = 1
    image[3, 0:34] = 1
    classifier = run(image, 2, 4)
    expected = [(2, 0, 0x0000300042000001), (2, 0, 0x0000000300000003)]
    expected += [(2, 0, 0)] * 14 + [(2, 1, 0)]
    expected += [(0, 1, 0x0000000042000014)]
    expected += [(3, 1, 0x0110006042003000)]
    check("record words", classifier.records == expected,
          f"got {[(k, l, hex(w)) for k, l, w in classifier.records[:2]]} ...")
    check("counters", (classifier.components, classifier.matches, classifier.new_symbols,
                       classifier.generic_regions) == (3, 1, 1, 1))
    check("flags and dictionary", classifier.flags == model.FLAG_PAGE and classifier.dictionary == 1)


def test_closing_order():
    print("closing order")
    image = np.zeros((8, 32), dtype=np.uint8)
    # a hook that starts left of the block below it but ends right of it
    image[1, 2:15] = 1
    image[1:5, 14] = 1
    image[3:5, 6:8] = 1
    image[0:5, 20] = 1
    # page end: the walk closes line 6 first, then what line 7 still holds
    image[6:8, 3] = 1
    image[5:7, 12] = 1
    classifier = run(image, 1, 8)
    order = [(entry["left"], entry["top"]) for entry in classifier.log]
    check("queue by leftmost pixel of the bottom line", order[:3] == [(6, 3), (2, 1), (20, 0)], str(order))
    check("page end after the walk", order[3:] == [(12, 5), (3, 6)], str(order))


def test_frames():
    print("frame rules")
    classifier = model.Classifier()
    classifier.width = 2
    classifier.height = 2
    classifier.beat(1, 1, 0)
    check("beat without a page is dropped", classifier.flags == model.FLAG_DROP and not classifier.page_open)
    classifier.beat(0, 0, 1)
    classifier.beat(0, 0, 0)
    classifier.beat(0xF, 1, 0)
    check("extra beat sets FRAME", classifier.flags & model.FLAG_FRAME)
    classifier.beat(0x3, 1, 0)
    check("short line closes the page", classifier.pages == 1 and len(classifier.records) == 17)
    check("extra beat is dropped", classifier.log[0]["top"] == 1)


def test_merge_and_slots():
    print("merges and slots")
    image = np.zeros((40, 64), dtype=np.uint8)
    image[0:3, 0] = 1
    image[0:3, 4] = 1
    image[3, 0:5] = 1
    image[0:36, 40] = 1
    image[35, 10:40] = 1
    classifier = run(image, 2, 40)
    kinds = [entry["kind"] for entry in classifier.log]
    check("U shape merges into one symbol",
          kinds[0] == model.KIND_NEW_SYMBOL and classifier.log[0]["left"] == 0)
    check("tall component is a generic region of cause 0",
          kinds[1] == model.KIND_GENERIC and classifier.log[1]["cause"] == 0)


def block_page(classifier, size):
    image = np.zeros((classifier.height, 32), dtype=np.uint8)
    image[0:size, 0:size] = 1
    classifier.raster(model.raster_beats(image, classifier.width))


def test_registers():
    print("register view: ID, ERROR and FULL")
    check("ID of metal revision 1", model.ID_VALUE == 0x4A420101)

    # every flag of bits 4:1 raises ERROR, PAGE and FULL do not
    classifier = model.Classifier()
    for flag in (model.FLAG_DROP, model.FLAG_FRAME, model.FLAG_OVERFLOW, model.FLAG_SPILL):
        classifier.flags = flag
        check(f"ERROR from flag 0x{flag:02x}", classifier.error and classifier.irq_status == 4)
    classifier.flags = model.FLAG_PAGE | model.FLAG_FULL
    check("no ERROR from PAGE and FULL", not classifier.error and classifier.irq_status == 2)

    # a spill through the raster, and ERROR gone once SPILL is cleared
    classifier = model.Classifier()
    classifier.width = 32
    classifier.height = 4
    image = np.zeros((4, 1024), dtype=np.uint8)
    image[0:3, 0:1024:8] = 1
    classifier.raster(model.raster_beats(image))
    check("65th component spills", classifier.flags == model.FLAG_PAGE | model.FLAG_SPILL and classifier.error)
    classifier.write_flags(model.FLAG_SPILL)
    check("ERROR follows SPILL", classifier.flags == model.FLAG_PAGE and not classifier.error)

    # FULL at symbol 511, kept by writes to other bits, cleared by its own
    classifier = model.Classifier()
    classifier.width = 1
    classifier.height = 4
    classifier.tolerance = model.pack_tolerance(0, 0, 0)
    classifier.next_symbol = model.SYMBOLS - 2
    block_page(classifier, 1)
    check("FULL clear before symbol 511", not classifier.flags & model.FLAG_FULL and classifier.dictionary == 511)
    block_page(classifier, 2)
    check("FULL set with DICTIONARY.full", classifier.flags == model.FLAG_PAGE | model.FLAG_FULL
          and classifier.dictionary == 1 << 9)
    classifier.write_flags(0x1F)
    check("writes of 1 to bits 4:0 keep FULL", classifier.flags == model.FLAG_FULL)
    classifier.write_flags(0)
    check("a write of 0 keeps FULL", classifier.flags == model.FLAG_FULL)
    classifier.flags |= model.FLAG_PAGE
    classifier.write_flags(model.FLAG_FULL)
    check("a write of 1 to bit 5 clears FULL alone", classifier.flags == model.FLAG_PAGE)

    # the numbering passes symbol 511 again without setting FULL
    classifier.next_symbol = model.SYMBOLS - 1
    block_page(classifier, 3)
    check("FULL set once after each reset", not classifier.flags & model.FLAG_FULL
          and classifier.dictionary == 1 << 9 and classifier.new_symbols == 3)
    classifier.reset()
    check("reset clears FULL", classifier.flags == 0 and classifier.dictionary == 0)


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith("//")]


def test_cases():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    print(f"replay of {len(names)} generated case(s)")
    for name in names:
        setup = read_hex(os.path.join(folder, name, "setup.hex"))
        beats = read_hex(os.path.join(folder, name, "raster.hex"))
        words = read_hex(os.path.join(folder, name, "records.hex"))
        classifier = model.Classifier()

        # words 18 to 21 hold the warm-up's registers when the measured part changes them
        classifier.width, classifier.height, classifier.tolerance, classifier.threshold = setup[18:22] or setup[:4]
        decoded = [(beat & 0xFFFFFFFF, beat >> 32 & 1, beat >> 33 & 1) for beat in beats]
        classifier.raster(decoded[:setup[14]])
        check(f"{name} warm-up words", len(classifier.records) == setup[15])
        classifier.width, classifier.height, classifier.tolerance, classifier.threshold = setup[:4]
        classifier.clear_counters()
        classifier.raster(decoded[setup[14]:])
        replayed = [(kind << 65) | (last << 64) | word for kind, last, word in classifier.records]
        counters = [classifier.components, classifier.matches, classifier.refinements,
                    classifier.new_symbols, classifier.generic_regions, classifier.flags,
                    classifier.dictionary, classifier.comparisons]
        check(f"{name} sizes", setup[4:6] == [len(beats), len(words)])
        check(f"{name} records", replayed == words)
        check(f"{name} counters", counters == setup[6:14] and classifier.pages == setup[16])


def main():
    test_scores()
    test_tiny_raster()
    test_closing_order()
    test_frames()
    test_merge_and_slots()
    test_registers()
    test_cases()
    if failures:
        print(f"{len(failures)} check(s) failed: {', '.join(failures)}")
        return 1
    print("all model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
