import heapq
from bisect import bisect_left
from dataclasses import dataclass, replace

LANES = 4
LABELS = 512
OVERFLOW_LABEL = 511
RUN_ENTRIES = 512
MAX_LINES = 4096
MAX_PADS = 1024

BLOB_AREA_MAX = (1 << 24) - 1
MOMENT_EAST_MAX = (1 << 32) - 1
VOL_MAX = (1 << 32) - 1
AREA_MAX = (1 << 22) - 1
SIGNED_MIN = -(1 << 31)
SIGNED_MAX = (1 << 31) - 1

ADDRESS_ID = 0x0000
ADDRESS_GEOMETRY = 0x0010
ADDRESS_THRESHOLD = 0x0014
ADDRESS_REJECT = 0x0018
ADDRESS_INIT_HEIGHT = 0x001C
ADDRESS_PADS = 0x0020
ADDRESS_TABLE_STAGE = 0x0024
ADDRESS_NOMINAL = 0x8000

ID_VALUE = 0x5350_0002


@dataclass(frozen=True)
class Config:
    tiles_x: int = 16
    tile_shift: int = 6
    band_shift: int = 3
    lines: int = 16
    threshold: int = 0
    reject: int = 0
    init_height: int = 0
    pads: int = 0

    @property
    def tile_width(self):
        return 1 << (self.tile_shift + 2)

    @property
    def band_lines(self):
        return 1 << self.band_shift

    @property
    def line_beats(self):
        return self.tiles_x << self.tile_shift

    @property
    def line_width(self):
        return LANES * self.line_beats


@dataclass(frozen=True)
class NominalEntry:
    cx: int = 0
    cy: int = 0
    na: int = 0
    nv: int = 0

    def encode(self):
        _check_field("cx", self.cx, 12)
        _check_field("cy", self.cy, 12)
        _check_field("na", self.na, 16)
        _check_field("nv", self.nv, 24)
        return self.cx | self.cy << 12 | self.na << 24 | self.nv << 40


class FieldResult:
    def __init__(self):
        self.records = []
        self.flags = {"bridge": False, "overflow": False, "saturated": False, "format": False,
                      "line_overflow": False, "label_overflow": False}
        self.line_segments = []
        self.segments = []
        self.reference = []
        self.accumulators = {}
        self.largest_blob = 0
        self.partner_updates = []


def _check_field(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value} does not fit {bits} bits")


def _max_tile_shift(tiles_x):
    return (1024 // tiles_x).bit_length() - 1


def clamp_config(cfg):
    if cfg.tiles_x not in (8, 16, 32):
        raise ValueError(f"tiles_x {cfg.tiles_x} is not a power of two from 8 to 32")
    _check_field("tile_shift", cfg.tile_shift, 3)
    _check_field("band_shift", cfg.band_shift, 3)
    _check_field("lines - 1", cfg.lines - 1, 12)
    _check_field("threshold", cfg.threshold, 12)
    _check_field("reject", cfg.reject, 12)
    _check_field("init_height", cfg.init_height, 12)
    _check_field("pads", cfg.pads, 10)
    tile_shift = min(max(cfg.tile_shift, 1), _max_tile_shift(cfg.tiles_x))
    band_shift = min(cfg.band_shift, 5)
    return replace(cfg, tile_shift=tile_shift, band_shift=band_shift)


def encode_beat(sof, eol, lanes):
    # sof and eol are separate pins, so only the lanes go into hgt_data
    if len(lanes) != LANES:
        raise ValueError("a beat has four lanes")
    data = 0
    for lane, (pad, height) in enumerate(lanes):
        _check_field("pad", pad, 10)
        _check_field("height", height, 12)
        data |= (pad << 12 | height) << (22 * lane)
    return data


def make_beats(cfg, rows):
    cfg = clamp_config(cfg)
    width = cfg.line_width
    beats = []
    for y, row in enumerate(rows):
        if len(row) != width:
            raise ValueError(f"line {y} has {len(row)} heights, not {width}")
        for b in range(cfg.line_beats):
            lanes = [tuple(lane) for lane in row[LANES * b:LANES * b + LANES]]
            beats.append((y == 0 and b == 0, b == cfg.line_beats - 1, lanes))
    return beats


def register_writes(cfg, nominal, all_pads=False):
    geometry = cfg.tile_shift | cfg.band_shift << 4 | (cfg.lines - 1) << 16
    writes = [
        (ADDRESS_GEOMETRY, geometry),
        (ADDRESS_THRESHOLD, cfg.threshold),
        (ADDRESS_REJECT, cfg.reject),
        (ADDRESS_INIT_HEIGHT, cfg.init_height),
        (ADDRESS_PADS, cfg.pads),
    ]
    pads = range(MAX_PADS) if all_pads else sorted(nominal)
    for pad in pads:
        _check_field("pad", pad, 10)
        entry = nominal.get(pad, NominalEntry()).encode()
        address = ADDRESS_NOMINAL + 8 * pad
        writes.append((address, entry & 0xFFFFFFFF))
        writes.append((address + 4, entry >> 32))
    return writes


# an add saturates only when its exact sum lies outside the word, so landing on the limit sets no flag
def saturating_add(value, addend, low, high):
    total = value + addend
    if total > high:
        return high, True
    if total < low:
        return low, True
    return total, False


def clamp_signed(value):
    return min(max(value, SIGNED_MIN), SIGNED_MAX)


class BoardReference:
    def __init__(self, cfg):
        self.tiles = cfg.tiles_x
        self.tile_width = cfg.tile_width
        self.band_lines = cfg.band_lines
        self.width = cfg.line_width
        self.older = [cfg.init_height] * self.tiles
        self.newer = [cfg.init_height] * self.tiles
        self.sums = [0] * self.tiles
        self.counts = [0] * self.tiles

        # tile pair and weight per x
        self.columns = []
        half = self.tile_width // 2
        for x in range(self.width):
            u = x - half
            if u < 0:
                t0 = t1 = 0
                nx = 0
            else:
                t0 = u // self.tile_width
                nx = u % self.tile_width
                if t0 >= self.tiles - 1:
                    t0 = t1 = self.tiles - 1
                    nx = 0
                else:
                    t1 = t0 + 1
            self.columns.append((t0, t1, nx))

    def line(self, y):
        band = self.band_lines
        ny = min(y % band + band // 2, band)
        rows = [p * (band - ny) + q * ny for p, q in zip(self.older, self.newer)]
        scale = self.tile_width * band
        wt = self.tile_width
        return [(rows[t0] * (wt - nx) + rows[t1] * nx + scale // 2) // scale for t0, t1, nx in self.columns]

    # sums and counts stay exact, because 8 tiles of 512 heights over 32 lines overflow a 14-bit count
    def accept(self, x, height):
        tile = x // self.tile_width
        self.sums[tile] += height
        self.counts[tile] += 1

    def end_of_line(self, y):
        if y % self.band_lines != self.band_lines - 1:
            return
        for t in range(self.tiles):
            count = self.counts[t]
            estimate = (2 * self.sums[t] + count) // (2 * count) if count else self.newer[t]
            self.older[t] = self.newer[t]
            self.newer[t] = estimate
            self.sums[t] = 0
            self.counts[t] = 0


@dataclass
class Segment:
    y: int
    xs: int
    xe: int
    pad: int
    cont: int
    volume: int
    moment_east: int

    @property
    def area(self):
        return self.xe - self.xs + 1


def encode_line(y, pads, heights, reference, threshold):
    segments = []
    start = None
    previous_paste = False
    for x, (pad, height, ref) in enumerate(zip(pads, heights, reference)):
        paste = height - ref
        if paste >= threshold:
            if start is not None and pad != segment_pad:
                segments.append(Segment(y, start, x - 1, segment_pad, cont, volume, min(moment, MOMENT_EAST_MAX)))
                start = None
            if start is None:
                start = x
                segment_pad = pad
                cont = int(previous_paste)
                volume = 0
                moment = 0
            moment += volume
            volume += paste
            previous_paste = True
        else:
            if start is not None:
                segments.append(Segment(y, start, x - 1, segment_pad, cont, volume, min(moment, MOMENT_EAST_MAX)))
                start = None
            previous_paste = False
    if start is not None:
        segments.append(Segment(y, start, len(pads) - 1, segment_pad, cont, volume, min(moment, MOMENT_EAST_MAX)))
    return segments


class Labeler:
    def __init__(self):
        self.parent = list(range(LABELS))
        self.rank = [0] * LABELS
        self.first = [0] * LABELS
        self.second = [0] * LABELS
        self.area = [0] * LABELS
        self.free = list(range(OVERFLOW_LABEL))
        self.is_free = [True] * OVERFLOW_LABEL
        self.in_use = [False] * OVERFLOW_LABEL
        self.previous_runs = []
        self.previous_ends = []
        self.current_runs = []
        self.last_label = None
        self.bridge = False
        self.line_overflow = False
        self.label_overflow = False
        self.largest = 0
        self.partner_updates = []

    @property
    def overflow(self):
        return self.line_overflow or self.label_overflow

    def root(self, label):
        steps = 0
        while self.parent[label] != label:
            label = self.parent[label]
            steps += 1
            if steps > LABELS:
                raise RuntimeError("parent chain has a loop")
        return label

    def meet(self, first, second, pad):
        if pad == 0:
            return first, second
        if first == 0:
            return pad, second
        if pad == first or pad == second:
            return first, second
        self.bridge = True
        if second == 0:
            self.partner_updates.append((first, pad))
            self.partner_updates.append((pad, first))
            return first, pad
        self.partner_updates.append((pad, first))
        return first, second

    def allocate(self):
        if not self.free:
            return OVERFLOW_LABEL
        label = heapq.heappop(self.free)
        self.is_free[label] = False
        self.parent[label] = label
        self.rank[label] = 0
        self.first[label] = 0
        self.second[label] = 0
        self.area[label] = 0
        return label

    def segment(self, seg):
        # join list
        candidates = []
        # the segment before joins even when its run was not kept
        if seg.cont:
            candidates.append(self.last_label)
        i = bisect_left(self.previous_ends, seg.xs)
        runs = self.previous_runs
        while i < len(runs) and runs[i][0] <= seg.xe:
            candidates.append(runs[i][2])
            i += 1
        join = []
        for label in candidates:
            if label == OVERFLOW_LABEL:
                continue
            root = self.root(label)
            if root not in join:
                join.append(root)

        # new blob
        if join:
            label = join[0]
        else:
            label = self.allocate()
            if label == OVERFLOW_LABEL:
                self.label_overflow = True

        if label != OVERFLOW_LABEL:
            first, second = self.meet(self.first[label], self.second[label], seg.pad)
            self.first[label] = first
            self.second[label] = second
            self.area[label] = min(self.area[label] + seg.area, BLOB_AREA_MAX)
            self.largest = max(self.largest, self.area[label])

            # unions in list order
            for other in join[1:]:
                first, second = self.meet(self.first[label], self.second[label], self.first[other])
                first, second = self.meet(first, second, self.second[other])
                area = min(self.area[label] + self.area[other], BLOB_AREA_MAX)
                if self.rank[other] > self.rank[label]:
                    child, label = label, other
                else:
                    child = other
                    if self.rank[other] == self.rank[label]:
                        self.rank[label] += 1
                self.parent[child] = label
                self.in_use[child] = True
                self.first[label] = first
                self.second[label] = second
                self.area[label] = area
                self.largest = max(self.largest, area)

        # keep the run
        kept = len(self.current_runs) < RUN_ENTRIES
        if kept:
            self.current_runs.append((seg.xs, seg.xe, label))
        else:
            self.line_overflow = True

        # A segment that is not kept still marks the root it joined, because its unions can leave kept runs under
        # that root. A label that it allocated stays unmarked, since no run holds it.
        if label != OVERFLOW_LABEL and (kept or join):
            self.in_use[label] = True
        self.last_label = label
        return label

    def end_of_line(self):
        # a free label stays free even when a stale run reached it on this line
        for label in range(OVERFLOW_LABEL):
            if not self.is_free[label] and not self.in_use[label]:
                self.is_free[label] = True
                heapq.heappush(self.free, label)
            self.in_use[label] = False
        self.previous_runs = self.current_runs
        self.previous_ends = [run[1] for run in self.current_runs]
        self.current_runs = []
        self.last_label = None


class PadBanks:
    def __init__(self, nominal):
        self.nominal = nominal
        self.words = {}
        self.saturated = False

    def entry(self, pad):
        if pad not in self.words:
            self.words[pad] = [0, 0, 0, 0, 0]
        return self.words[pad]

    def segment(self, seg):
        nominal = self.nominal.get(seg.pad, NominalEntry())
        words = self.entry(seg.pad)
        mx = clamp_signed((seg.xe - nominal.cx) * seg.volume - seg.moment_east)
        my = clamp_signed((seg.y - nominal.cy) * seg.volume)
        words[0], vol_saturated = saturating_add(words[0], seg.volume, 0, VOL_MAX)
        words[1], area_saturated = saturating_add(words[1], seg.area, 0, AREA_MAX)
        words[3], mx_saturated = saturating_add(words[3], mx, SIGNED_MIN, SIGNED_MAX)
        words[4], my_saturated = saturating_add(words[4], my, SIGNED_MIN, SIGNED_MAX)
        if vol_saturated or area_saturated or mx_saturated or my_saturated:
            self.saturated = True

    def partner(self, pad, partner):
        words = self.entry(pad)
        if words[2] == 0:
            words[2] = partner


def _offset(moment, volume):
    if volume == 0:
        return 0
    magnitude = min(511, 4 * abs(moment) // volume)
    return -magnitude if moment < 0 else magnitude


def pad_record(pad, words, nominal):
    vol, area, partner, mx, my = words
    volume_percent = min(255, 100 * vol // nominal.nv) if nominal.nv else 0
    area_percent = min(255, 100 * area // nominal.na) if nominal.na else 0
    saturated = vol == VOL_MAX or area == AREA_MAX or mx in (SIGNED_MIN, SIGNED_MAX) or my in (SIGNED_MIN, SIGNED_MAX)
    data = pad
    data |= partner << 10
    data |= volume_percent << 20
    data |= area_percent << 28
    data |= (_offset(mx, vol) & 0x3FF) << 36
    data |= (_offset(my, vol) & 0x3FF) << 46
    data |= int(partner != 0) << 56
    data |= int(saturated) << 57
    data |= int(nominal.nv == 0 or nominal.na == 0) << 58
    return data


def summary_record(flags, field_number, largest_blob):
    data = int(flags["bridge"])
    data |= int(flags["overflow"]) << 1
    data |= int(flags["saturated"]) << 2
    data |= int(flags["format"]) << 3
    data |= int(flags["line_overflow"]) << 4
    data |= int(flags["label_overflow"]) << 5
    data |= (field_number & 0xFFFF) << 16
    data |= min(largest_blob, BLOB_AREA_MAX) << 32
    return data


def run_field(cfg, nominal, beats, field_number=0):
    cfg = clamp_config(cfg)
    for pad in nominal:
        _check_field("pad", pad, 10)
    line_beats = cfg.line_beats
    expected = cfg.lines * line_beats
    if len(beats) > expected:
        raise ValueError(f"{len(beats)} beats given, the field ends after {expected}")
    if len(beats) < expected:
        raise ValueError(f"{len(beats)} beats given, the field needs {expected}")
    if not beats[0][0]:
        raise ValueError("the first beat of a field must have sof")

    result = FieldResult()
    reference = BoardReference(cfg)
    labeler = Labeler()
    banks = PadBanks(nominal)
    format_error = False

    for y in range(cfg.lines):
        pads = []
        heights = []
        for b in range(line_beats):
            index = y * line_beats + b
            sof, eol, lanes = beats[index]
            if sof and index != 0:
                format_error = True
            if bool(eol) != (b == line_beats - 1):
                format_error = True
            if len(lanes) != LANES:
                raise ValueError(f"beat {index} does not have four lanes")
            for pad, height in lanes:
                _check_field("pad", pad, 10)
                _check_field("height", height, 12)
                pads.append(pad)
                heights.append(height)

        # board reference
        line_reference = reference.line(y)
        result.reference.append(line_reference)
        reject = cfg.reject
        for x, (pad, height, ref) in enumerate(zip(pads, heights, line_reference)):
            if pad == 0 and abs(height - ref) <= reject:
                reference.accept(x, height)
        reference.end_of_line(y)

        # segments, labels and sums
        segments = encode_line(y, pads, heights, line_reference, cfg.threshold)
        result.line_segments.append(len(segments))
        for seg in segments:
            label = labeler.segment(seg)
            if seg.pad:
                banks.segment(seg)
            result.segments.append({
                "y": seg.y, "xs": seg.xs, "xe": seg.xe, "pad": seg.pad, "cont": seg.cont,
                "volume": seg.volume, "moment_east": seg.moment_east, "label": label,
            })
        labeler.end_of_line()

    # partner updates reach a word after its segments, which never touch the partner
    for pad, partner in labeler.partner_updates:
        banks.partner(pad, partner)

    result.flags = {
        "bridge": labeler.bridge,
        "overflow": labeler.overflow,
        "saturated": banks.saturated,
        "format": format_error,
        "line_overflow": labeler.line_overflow,
        "label_overflow": labeler.label_overflow,
    }
    result.largest_blob = labeler.largest
    result.partner_updates = list(labeler.partner_updates)
    result.accumulators = {pad: tuple(words) for pad, words in sorted(banks.words.items())}

    # records
    result.records.append((1, int(cfg.pads == 0), summary_record(result.flags, field_number, labeler.largest)))
    # pads above the count still sum and can set the saturated flag
    for pad in range(1, cfg.pads + 1):
        words = banks.words.get(pad, [0, 0, 0, 0, 0])
        last = int(pad == cfg.pads)
        result.records.append((0, last, pad_record(pad, words, nominal.get(pad, NominalEntry()))))
    return result
