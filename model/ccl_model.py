"""Reference model of the Mafikeng-CCL labeling engine, bit exact at its ports."""

from collections import namedtuple

import numpy as np

BACKGROUND = -1
WORD_PIXELS = 32
BEAT_PIXELS = 64
NUM_LABELS = 2048
MAX_WIDTH = 30
MAX_HEIGHT = 1080

SHORT_PLANE = 1
SHORT_LINE = 2
LONG_LINE = 4
DROPPED = 8

Fold = namedtuple("Fold", "label pixels xmin xmax y")
Word = namedtuple("Word", "y w carry labels folds merges")
Descriptor = namedtuple("Descriptor", "label pixels xmin xmax ymin ymax")
Beat = namedtuple("Beat", "tuser tlast data")
Record = namedtuple("Record", "tlast data")


class Labeling:
    """Result of labeling one plane: descriptors, label count, overflow, stored labels and word events."""

    def __init__(self, descriptors, labels_used, overflow, stored, words):
        self.descriptors = descriptors
        self.labels_used = labels_used
        self.overflow = overflow
        self.stored = stored
        self.words = words

    def word(self, y, w):
        """Word record (y, w, carry, 32 stored labels, folds, merge pairs) of line y, word w."""
        return self.words[y][w]


def _find(parent, label):
    root = label
    while parent[root] != root:
        root = parent[root]
    while parent[label] != root:
        parent[label], label = root, parent[label]
    return root


def label_plane(mask, record=False):
    """Label a plane (numpy array of lines by 64W pixels, nonzero is foreground); record=True keeps word events."""
    mask = np.asarray(mask) != 0
    height, pixels = mask.shape
    if pixels % BEAT_PIXELS:
        raise ValueError("line length must be a whole number of beats")
    words_per_line = pixels // WORD_PIXELS

    # index x + 1 holds pixel x, so columns -1 and 64W are background
    previous = [BACKGROUND] * (pixels + 2)
    stored = np.full((height, pixels), BACKGROUND, dtype=np.int16)
    parent = []
    count = []
    xmin = []
    xmax = []
    ymin = []
    ymax = []
    overflow = False
    lines = [] if record else None

    for y in range(height):
        current = [BACKGROUND] * (pixels + 2)
        cells = mask[y].reshape(words_per_line, WORD_PIXELS).astype(np.int8)
        edges = np.diff(np.pad(cells, ((0, 0), (1, 1))), axis=1)
        start_word, start_bit = np.nonzero(edges == 1)
        end_bit = np.nonzero(edges == -1)[1]
        if record:
            events = [([], set()) for _ in range(words_per_line)]

        for w, first, last in zip(start_word.tolist(), start_bit.tolist(), (end_bit - 1).tolist()):
            a = w * WORD_PIXELS + first
            b = w * WORD_PIXELS + last
            touching = {value for value in previous[a:b + 3] if value >= 0}
            if first == 0 and current[a] >= 0:
                touching.add(current[a])

            if touching:
                label = min(touching)
                for other in touching:
                    if other != label:
                        if record:
                            events[w][1].add((other, label))
                        root_other = _find(parent, other)
                        root_label = _find(parent, label)
                        if root_other != root_label:
                            low, high = sorted((root_other, root_label))
                            parent[high] = low
            elif len(parent) < NUM_LABELS:
                label = len(parent)
                parent.append(label)
                count.append(0)
                xmin.append(a)
                xmax.append(b)
                ymin.append(y)
                ymax.append(y)
            else:
                overflow = True
                continue

            current[a + 1:b + 2] = [label] * (b - a + 1)
            count[label] += b - a + 1
            xmin[label] = min(xmin[label], a)
            xmax[label] = max(xmax[label], b)
            ymin[label] = min(ymin[label], y)
            ymax[label] = max(ymax[label], y)
            if record:
                events[w][0].append(Fold(label, b - a + 1, a, b, y))

        stored[y] = current[1:pixels + 1]
        if record:
            line = []
            for w in range(words_per_line):
                labels = tuple(current[w * WORD_PIXELS + 1:(w + 1) * WORD_PIXELS + 1])
                folds, merges = events[w]
                carry = current[w * WORD_PIXELS] if w else BACKGROUND
                line.append(Word(y, w, carry, labels, tuple(folds), frozenset(merges)))
            lines.append(line)
        previous = current

    # fold every label into its root
    totals = {}
    for label in range(len(parent)):
        root = _find(parent, label)
        if root in totals:
            entry = totals[root]
            entry[0] += count[label]
            entry[1] = min(entry[1], xmin[label])
            entry[2] = max(entry[2], xmax[label])
            entry[3] = min(entry[3], ymin[label])
            entry[4] = max(entry[4], ymax[label])
        else:
            totals[root] = [count[label], xmin[label], xmax[label], ymin[label], ymax[label]]

    descriptors = [Descriptor(root, *totals[root]) for root in sorted(totals, reverse=True)]
    return Labeling(descriptors, len(parent), overflow, stored, lines)


def descriptor_word(descriptor, plane_number):
    """128-bit descriptor record data."""
    return (descriptor.label
            | descriptor.pixels << 16
            | descriptor.xmin << 48
            | descriptor.xmax << 64
            | descriptor.ymin << 80
            | descriptor.ymax << 96
            | (plane_number & 0xFF) << 112)


def end_word(objects, labels_used, overflow, errors, plane_number):
    """128-bit end-of-plane record data."""
    return (objects
            | labels_used << 16
            | int(overflow) << 32
            | errors << 33
            | (plane_number & 0xFF) << 112
            | 1 << 127)


def decode_record(tlast, data):
    """Fields of an output record as a dict (for messages in tests and benches)."""
    fields = {"tlast": tlast, "plane": (data >> 112) & 0xFF, "type": data >> 127}
    if data >> 127:
        fields.update(objects=data & 0xFFF, labels=(data >> 16) & 0xFFF,
                      overflow=(data >> 32) & 1, errors=(data >> 33) & 0xF)
    else:
        fields.update(label=data & 0x7FF, pixels=(data >> 16) & 0x1FFFFF,
                      xmin=(data >> 48) & 0x7FF, xmax=(data >> 64) & 0x7FF,
                      ymin=(data >> 80) & 0x7FF, ymax=(data >> 96) & 0x7FF)
    return fields


class Plane:
    """A plane as the ingress saw it: number, latched geometry, received pixels, error flags and its labeling."""

    def __init__(self, number, width, height, errors):
        self.number = number
        self.width = width
        self.height = height
        self.errors = errors
        self.mask = np.zeros((height, width * BEAT_PIXELS), dtype=np.uint8)
        self.line = 0
        self.beat = 0
        self.labeling = None

    def records(self):
        """Output records of this plane: descriptors in descending label order, then the end-of-plane record."""
        labeling = self.labeling
        out = [Record(0, descriptor_word(d, self.number)) for d in labeling.descriptors]
        out.append(Record(1, end_word(len(labeling.descriptors), labeling.labels_used,
                                      labeling.overflow, self.errors, self.number)))
        return out


class CclModel:
    """Beat-stream model of the core from a core reset: stream checks, labeling and output records."""

    def __init__(self, width=MAX_WIDTH, height=MAX_HEIGHT, record=False):
        self.record = record
        self.width = None
        self.height = None
        self.set_geometry(width, height)
        self.started = 0
        self.pending_dropped = False
        self.current = None
        self.planes = []
        self.records = []

    def set_geometry(self, width, height):
        """Commit a geometry (beats, lines); it is latched at the next plane start."""
        if not 1 <= width <= MAX_WIDTH or not 1 <= height <= MAX_HEIGHT:
            raise ValueError(f"geometry {width} x {height} out of range")
        self.width = width
        self.height = height

    @property
    def waiting(self):
        """True when no plane is open (beats without TUSER are dropped)."""
        return self.current is None

    def feed(self, tuser, tlast, data):
        """Accept one beat."""
        if tuser:
            if self.current is not None:
                self.current.errors |= SHORT_PLANE
                self._close()
            errors = DROPPED if self.pending_dropped else 0
            self.pending_dropped = False
            self.current = Plane(self.started & 0xFF, self.width, self.height, errors)
            self.started += 1
        elif self.current is None:
            self.pending_dropped = True
            return

        plane = self.current
        if plane.beat < plane.width:
            bits = np.frombuffer(int(data).to_bytes(8, "little"), dtype=np.uint8)
            start = plane.beat * BEAT_PIXELS
            plane.mask[plane.line, start:start + BEAT_PIXELS] = np.unpackbits(bits, bitorder="little")
        else:
            plane.errors |= LONG_LINE
        plane.beat += 1

        if tlast:
            if plane.beat < plane.width:
                plane.errors |= SHORT_LINE
            plane.line += 1
            plane.beat = 0
            if plane.line == plane.height:
                self._close()

    def run(self, beats):
        """Feed a list of (tuser, tlast, data) beats and return the records produced by them."""
        first = len(self.records)
        for tuser, tlast, data in beats:
            self.feed(tuser, tlast, data)
        return self.records[first:]

    def _close(self):
        plane = self.current
        plane.labeling = label_plane(plane.mask, record=self.record)
        self.planes.append(plane)
        self.records.extend(plane.records())
        self.current = None


def plane_beats(mask, width=None):
    """Well-formed beats (TUSER on the first, TLAST at each line end) of a mask of 64W-pixel lines."""
    mask = np.asarray(mask) != 0
    height, pixels = mask.shape
    width = width or pixels // BEAT_PIXELS
    if pixels != width * BEAT_PIXELS:
        raise ValueError("mask width does not match the geometry")
    packed = np.packbits(mask.reshape(height, width, BEAT_PIXELS), axis=2, bitorder="little")
    beats = []
    for y in range(height):
        for b in range(width):
            data = int.from_bytes(packed[y, b].tobytes(), "little")
            beats.append(Beat(int(y == 0 and b == 0), int(b == width - 1), data))
    return beats


def beat_hex(beat):
    """One line of a beats file: 17 hex digits, bit 65 TUSER, bit 64 TLAST, bits 63:0 TDATA."""
    return f"{beat[0] << 65 | beat[1] << 64 | beat[2]:017x}"


def record_hex(record):
    """One line of an expect file: 33 hex digits, bit 128 TLAST, bits 127:0 TDATA."""
    return f"{record[0] << 128 | record[1]:033x}"


def read_hex(path):
    """Values of a hex file, skipping // comments and blank lines."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_beats(path):
    """Beats of a NAME.beats.hex file."""
    return [Beat(value >> 65 & 1, value >> 64 & 1, value & (1 << 64) - 1) for value in read_hex(path)]


def read_records(path):
    """Records of a NAME.expect.hex file."""
    return [Record(value >> 128 & 1, value & (1 << 128) - 1) for value in read_hex(path)]
