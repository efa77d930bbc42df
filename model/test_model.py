from collections import Counter, deque
from pathlib import Path

import numpy as np
import pytest

import ccl_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def flood_fill(mask):
    mask = np.asarray(mask) != 0
    height, width = mask.shape
    seen = np.zeros(mask.shape, dtype=bool)
    objects = []
    for y0, x0 in zip(*np.nonzero(mask)):
        if seen[y0, x0]:
            continue
        seen[y0, x0] = True
        queue = deque([(y0, x0)])
        pixels = []
        while queue:
            y, x = queue.popleft()
            pixels.append((y, x))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    ny, nx = y + dy, x + dx
                    if 0 <= ny < height and 0 <= nx < width and mask[ny, nx] and not seen[ny, nx]:
                        seen[ny, nx] = True
                        queue.append((ny, nx))
        objects.append(pixels)
    return objects


def box(pixels):
    ys = [p[0] for p in pixels]
    xs = [p[1] for p in pixels]
    return (len(pixels), min(xs), max(xs), min(ys), max(ys))


def compare_objects(mask, labeling):
    assert not labeling.overflow
    objects = flood_fill(mask)

    # counts and boxes
    expected = Counter(box(pixels) for pixels in objects)
    found = Counter((d.pixels, d.xmin, d.xmax, d.ymin, d.ymax) for d in labeling.descriptors)
    assert found == expected

    # smallest stored label of each object
    labels = {d.label: (d.pixels, d.xmin, d.xmax, d.ymin, d.ymax) for d in labeling.descriptors}
    for pixels in objects:
        smallest = min(int(labeling.stored[y, x]) for y, x in pixels)
        assert smallest >= 0
        assert labels[smallest] == box(pixels)

    # descending order, background where the mask is empty
    order = [d.label for d in labeling.descriptors]
    assert order == sorted(order, reverse=True)
    assert np.array_equal(labeling.stored >= 0, np.asarray(mask) != 0)


def check_against_flood_fill(mask):
    labeling = model.label_plane(mask, record=True)
    compare_objects(mask, labeling)
    check_word_events(mask, labeling)
    return labeling


def check_word_events(mask, labeling):
    height, pixels = np.asarray(mask).shape
    totals = Counter()
    first_seen = []
    for y in range(height):
        for w in range(pixels // 32):
            word = labeling.word(y, w)
            assert word.y == y and word.w == w
            assert list(word.labels) == labeling.stored[y, 32 * w:32 * w + 32].tolist()
            if w:
                assert word.carry == labeling.stored[y, 32 * w - 1]
            else:
                assert word.carry == model.BACKGROUND
            for fold in word.folds:
                assert 32 * w <= fold.xmin <= fold.xmax < 32 * w + 32
                assert fold.pixels == fold.xmax - fold.xmin + 1
                assert set(word.labels[fold.xmin - 32 * w:fold.xmax - 32 * w + 1]) == {fold.label}
                totals[fold.label] += fold.pixels
                if fold.label not in first_seen:
                    first_seen.append(fold.label)
            for touching, run in word.merges:
                assert touching > run
                assert run in {fold.label for fold in word.folds}
    assert first_seen == list(range(len(first_seen)))
    assert sum(totals.values()) == sum(d.pixels for d in labeling.descriptors)


def spiral(size):
    mask = np.zeros((size, size), dtype=np.uint8)
    lengths = [size - 1] * 3
    for length in range(size - 3, 0, -2):
        lengths += [length, length]
    y, x = 0, 0
    dy, dx = 0, 1
    mask[y, x] = 1
    for length in lengths:
        for _ in range(length):
            y, x = y + dy, x + dx
            mask[y, x] = 1
        dy, dx = dx, -dy
    return mask


def pad(mask, width):
    out = np.zeros((mask.shape[0], 64 * width), dtype=np.uint8)
    out[:, :mask.shape[1]] = mask
    return out


@pytest.mark.parametrize("seed", range(40))
def test_random_planes(seed):
    rng = np.random.default_rng(seed)
    width = 1 + seed % 3
    height = 1 + int(rng.integers(1, 40))
    density = [0.05, 0.2, 0.4, 0.55, 0.7, 0.9][seed % 6]
    mask = rng.random((height, 64 * width)) < density
    check_against_flood_fill(mask)


@pytest.mark.parametrize("seed", range(10))
def test_random_blobs(seed):
    rng = np.random.default_rng(100 + seed)
    mask = np.zeros((60, 192), dtype=np.uint8)
    for _ in range(25):
        y, x = rng.integers(0, 60), rng.integers(0, 192)
        h, w = rng.integers(1, 12), rng.integers(1, 40)
        mask[y:y + h, x:x + w] = 1
        mask[rng.integers(0, 60, 10), rng.integers(0, 192, 10)] ^= 1
    check_against_flood_fill(mask)


def test_structured_planes():
    check_against_flood_fill(pad(spiral(61), 1))
    check_against_flood_fill(pad(spiral(120), 2))
    checker = (np.add.outer(np.arange(16), np.arange(128)) % 2).astype(np.uint8)
    labeling = check_against_flood_fill(checker)
    assert len(labeling.descriptors) == 1
    check_against_flood_fill(np.ones((8, 128), dtype=np.uint8))
    stripes = np.zeros((12, 192), dtype=np.uint8)
    stripes[::2, :] = 1
    stripes[:, ::2] = 1
    check_against_flood_fill(stripes)
    diagonals = np.zeros((64, 128), dtype=np.uint8)
    for i in range(64):
        diagonals[i, i] = diagonals[i, 127 - i] = diagonals[i, (i * 2) % 128] = 1
    check_against_flood_fill(diagonals)


def test_u_shape_folds():
    mask = np.zeros((11, 64), dtype=np.uint8)
    mask[0:10, 0] = 1
    mask[0:10, 33] = 1
    mask[10, 0:34] = 1
    labeling = check_against_flood_fill(mask)
    assert labeling.descriptors == [model.Descriptor(0, 54, 0, 33, 0, 10)]
    folds = Counter()
    for line in labeling.words:
        for word in line:
            for fold in word.folds:
                folds[fold.label] += fold.pixels
    assert folds == {0: 44, 1: 10}
    assert labeling.word(10, 1).merges == {(1, 0)}


def test_word_edge_label_change():
    mask = np.zeros((9, 64), dtype=np.uint8)
    mask[0, [0, 2, 4]] = 1
    mask[1:7, 56] = 1
    mask[2:7, 20] = 1
    mask[3:7, 44] = 1
    mask[4, 10] = 1
    mask[5:7, 36] = 1
    mask[7, 20:64] = 1
    mask[8, 30:34] = 1
    labeling = check_against_flood_fill(mask)
    above = labeling.stored[6]
    assert (above[36], above[44], above[56]) == (7, 5, 3)
    word = labeling.word(7, 1)
    assert word.carry == 4
    assert set(word.labels) == {3}
    assert word.merges == {(7, 3), (5, 3), (4, 3)}
    assert labeling.word(8, 1).carry == 3


def test_line_start_cuts_carry():
    for width in (1, 2, 30):
        last = 64 * width - 1
        mask = np.zeros((5, 64 * width), dtype=np.uint8)
        mask[1, last] = 1
        mask[2, last - 1:last + 1] = 1
        mask[3, 0] = 1
        mask[4, 0:2] = 1
        labeling = check_against_flood_fill(mask)
        assert len(labeling.descriptors) == 2
        assert labeling.word(3, 0).merges == frozenset()


def test_overflow():
    mask = np.zeros((9, 1920), dtype=np.uint8)
    mask[0:5:2, ::2] = 1
    mask[5, :] = 1
    mask[6, ::2] = 1
    mask[8, 1000:1101] = 1
    labeling = model.label_plane(mask, record=True)
    assert labeling.overflow
    assert labeling.labels_used == 2048
    assert len(labeling.descriptors) == 1921
    big = labeling.descriptors[0]
    assert big == model.Descriptor(1920, 128 + 1920 + 960, 0, 1919, 4, 6)

    # unlabeled runs are stored as background and give no carry
    assert (labeling.stored[4, 256:] == model.BACKGROUND).all()
    assert (labeling.stored[8] == model.BACKGROUND).all()
    assert labeling.word(8, 32).carry == model.BACKGROUND
    assert labeling.word(8, 32).folds == ()

    # a run touching a labeled pixel is still labeled
    assert (labeling.stored[5] == 1920).all()


def test_labels_exhausted_without_overflow():
    mask = np.zeros((5, 1920), dtype=np.uint8)
    mask[0:3:2, ::2] = 1
    mask[4, 0:256:2] = 1
    labeling = model.label_plane(mask)
    assert labeling.labels_used == 2048
    assert not labeling.overflow
    mask[4, 300] = 1
    labeling = model.label_plane(mask)
    assert labeling.labels_used == 2048
    assert labeling.overflow
    assert len(labeling.descriptors) == 2048


def stream(mask, width):
    return [tuple(beat) for beat in model.plane_beats(mask, width)]


def fields(records):
    return [model.decode_record(*record) for record in records]


def sample(height, width, seed):
    rng = np.random.default_rng(seed)
    return (rng.random((height, 64 * width)) < 0.3).astype(np.uint8)


def test_well_formed_stream_matches_labeling():
    mask = sample(6, 2, 1)
    ccl = model.CclModel(2, 6)
    records = ccl.run(stream(mask, 2))
    labeling = model.label_plane(mask)
    assert len(records) == len(labeling.descriptors) + 1
    for record, descriptor in zip(records, labeling.descriptors):
        assert record.tlast == 0
        assert record.data == model.descriptor_word(descriptor, 0)
    end = fields(records)[-1]
    assert end["tlast"] == 1 and end["type"] == 1
    assert end["objects"] == len(labeling.descriptors)
    assert end["labels"] == labeling.labels_used
    assert end["errors"] == 0 and end["overflow"] == 0
    assert ccl.waiting


def test_record_encoding():
    data = model.descriptor_word(model.Descriptor(2047, 2073600, 1, 1919, 2, 1079), 300)
    assert data & 0x7FF == 2047
    assert data >> 16 & 0x1FFFFF == 2073600
    assert data >> 48 & 0x7FF == 1 and data >> 64 & 0x7FF == 1919
    assert data >> 80 & 0x7FF == 2 and data >> 96 & 0x7FF == 1079
    assert data >> 112 == 300 & 0xFF
    end = model.end_word(2048, 2048, True, 0xF, 255)
    assert end == (2048 | 2048 << 16 | 1 << 32 | 0xF << 33 | 255 << 112 | 1 << 127)
    assert model.record_hex((1, end))[0] == "1"
    assert len(model.record_hex((1, end))) == 33
    assert model.beat_hex((1, 1, (1 << 64) - 1)) == "3" + "f" * 16


def test_dropped_before_tuser():
    mask = sample(3, 1, 2)
    ccl = model.CclModel(1, 3)
    beats = [(0, 0, 0xFFFF), (0, 1, 1)] + stream(mask, 1) + stream(mask, 1)
    records = fields(ccl.run(beats))
    ends = [r for r in records if r["tlast"]]
    assert [e["errors"] for e in ends] == [model.DROPPED, 0]
    assert [e["plane"] for e in ends] == [0, 1]


def test_dropped_after_complete_plane():
    mask = sample(3, 1, 3)
    ccl = model.CclModel(1, 3)
    lost = stream(mask, 1)
    lost[0] = (0,) + lost[0][1:]
    ends = [r for r in fields(ccl.run(stream(mask, 1) + lost + stream(mask, 1))) if r["tlast"]]
    assert [e["errors"] for e in ends] == [0, model.DROPPED]
    assert [e["plane"] for e in ends] == [0, 1]


def test_extra_tuser_closes_plane():
    mask = sample(6, 2, 4)
    ccl = model.CclModel(2, 6)
    beats = stream(mask, 2)
    cut = beats[:7]
    records = ccl.run(cut + beats)
    truncated = mask.copy()
    truncated[3, 64:] = 0
    truncated[4:] = 0
    first = model.label_plane(truncated)
    assert len(ccl.planes) == 2
    assert ccl.planes[0].errors == model.SHORT_PLANE
    assert ccl.planes[1].errors == 0
    assert ccl.planes[0].labeling.descriptors == first.descriptors
    assert records[len(first.descriptors)].tlast == 1


def test_short_line():
    mask = sample(4, 3, 5)
    ccl = model.CclModel(3, 4)
    beats = stream(mask, 3)
    early = beats[:3] + [(0, 1, beats[3][2])] + beats[6:]
    ccl.run(early)
    padded = mask.copy()
    padded[1, 64:] = 0
    assert ccl.planes[0].errors == model.SHORT_LINE
    assert ccl.planes[0].labeling.descriptors == model.label_plane(padded).descriptors
    assert ccl.waiting


def test_long_line():
    mask = sample(4, 2, 6)
    ccl = model.CclModel(2, 4)
    beats = stream(mask, 2)
    late = beats[:2] + [(0, 0, beats[2][2]), (0, 0, beats[3][2]), (0, 0, (1 << 64) - 1), (0, 1, (1 << 64) - 1)] + beats[4:]
    ccl.run(late)
    assert ccl.planes[0].errors == model.LONG_LINE
    assert ccl.planes[0].labeling.descriptors == model.label_plane(mask).descriptors


def test_plane_number_wraps():
    mask = np.zeros((1, 64), dtype=np.uint8)
    mask[0, 5] = 1
    ccl = model.CclModel(1, 1)
    records = fields(ccl.run(stream(mask, 1) * 258))
    assert [r["plane"] for r in records if r["tlast"]][-3:] == [255, 0, 1]
    assert records[0] == {"tlast": 0, "plane": 0, "type": 0, "label": 0, "pixels": 1,
                          "xmin": 5, "xmax": 5, "ymin": 0, "ymax": 0}


def test_geometry_latched_at_plane_start():
    mask = sample(4, 2, 7)
    ccl = model.CclModel(2, 4)
    beats = stream(mask, 2)
    ccl.run(beats[:3])
    ccl.set_geometry(1, 2)
    ccl.run(beats[3:])
    assert ccl.planes[0].errors == 0 and ccl.planes[0].width == 2
    ccl.run(stream(mask[:2, :64], 1))
    assert (ccl.planes[1].width, ccl.planes[1].height, ccl.planes[1].errors) == (1, 2, 0)
    with pytest.raises(ValueError):
        ccl.set_geometry(31, 10)
    with pytest.raises(ValueError):
        ccl.set_geometry(1, 1081)


def test_unfinished_plane_gives_no_records():
    mask = sample(4, 1, 8)
    ccl = model.CclModel(1, 4)
    assert ccl.run(stream(mask, 1)[:3]) == []
    assert not ccl.waiting


def case_names():
    return sorted(path.name[:-len(".meta.hex")] for path in CASES.glob("*.meta.hex"))


def test_cases_present():
    assert len(case_names()) > 0, f"no case files under {CASES}"


@pytest.mark.parametrize("name", case_names())
def test_case_files(name):
    meta = model.read_hex(CASES / f"{name}.meta.hex")
    beats = model.read_beats(CASES / f"{name}.beats.hex")
    expect = model.read_records(CASES / f"{name}.expect.hex")
    assert meta[0] == len(beats)
    assert meta[1] == len(expect)
    ccl = model.CclModel(meta[2], meta[3])
    assert ccl.run(beats) == expect
    assert ccl.waiting
    assert meta[4] == len(ccl.planes) == sum(record.tlast for record in expect)
    for plane in ccl.planes:
        if not plane.labeling.overflow:
            compare_objects(plane.mask, plane.labeling)
    for path in (CASES / f"{name}.{kind}.hex" for kind in ("beats", "expect", "meta")):
        assert path.read_text().startswith("// generated by tests/cases/generate.py, do not edit\n")


def test_pixel_order_in_beat():
    ccl = model.CclModel(2, 1)
    records = fields(ccl.run([(1, 0, 1 << 40), (0, 1, 1 << 63 | 1)]))
    assert [(r["xmin"], r["xmax"]) for r in records[:-1]] == [(127, 127), (64, 64), (40, 40)]


@pytest.mark.parametrize("seed", range(20))
def test_random_streams(seed):
    rng = np.random.default_rng(500 + seed)
    width, height = int(rng.integers(1, 4)), int(rng.integers(1, 6))
    ccl = model.CclModel(width, height, record=True)
    beats = []
    for _ in range(200):
        tuser = int(rng.random() < 0.05)
        tlast = int(rng.random() < 1 / width)
        beats.append((tuser, tlast, int(rng.integers(0, 1 << 63)) << 1 | int(rng.integers(0, 2))))
    records = fields(ccl.run(beats))

    # one end record per closed plane, numbered in order
    ends = [r for r in records if r["tlast"]]
    assert [e["plane"] for e in ends] == [plane.number for plane in ccl.planes] == list(range(len(ends)))
    position = 0
    for plane, end in zip(ccl.planes, ends):
        objects = len(plane.labeling.descriptors)
        assert end["objects"] == objects
        assert end["errors"] == plane.errors
        assert all(r["plane"] == plane.number and r["type"] == 0 for r in records[position:position + objects])
        position += objects + 1
        compare_objects(plane.mask, plane.labeling)
        check_word_events(plane.mask, plane.labeling)
