# ============================================================================
# bdet_model.py
# Bit-exact reference model of the blemish detector
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

LINE_PIXELS = 4096
BEATS_PER_LINE = 1024
ELEMENT_ROWS = 7
HALF_ROWS = 3
RUN_LIST_MAX = 64
USABLE_LABELS = 255
TAGS = 64
COMP_AREA_MAX = (1 << 18) - 1
COUNT_MAX = (1 << 16) - 1
AREA_MAX = (1 << 24) - 1
SEQ_MASK = (1 << 16) - 1
SLEEP_LINES = 13
CLOSING_DELAY = 6

RUN_EMPTY = 1 << 31
RUN_LAST = 1 << 30

# Register offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_WIDTH_LO = 0x010
REG_WIDTH_HI = 0x014
REG_THRESHOLD = 0x018
REG_MIN_AREA = 0x01C
REG_RECORDS = 0x020
REG_LINES = 0x024
REG_ERRORS = 0x028

ID_VALUE = 0x42440001
WIDTH_LO_RESET = 0x03030303
WIDTH_HI_RESET = 0x00030303
RATIO_RESET = 0x20
MIN_AREA_RESET = 1

WRITE_MASKS = {
    REG_WIDTH_LO: 0x3F3F3F3F,
    REG_WIDTH_HI: 0x003F3F3F,
    REG_THRESHOLD: 0x000000FF,
    REG_MIN_AREA: 0x0003FFFF,
}

# Closing lines around an event in which nothing may happen for the
# outcome to be independent of timing inside a line
RESET_WINDOW = (-10, -5)
RATIO_WINDOW = (-9, -4)


class AmbiguousCase(Exception):
    """The outcome depends on timing that the model does not fix."""


# ----------------------------------------------------------------------------
# Run words
# ----------------------------------------------------------------------------

def run_word(first, last, tag, end=False):
    word = (first & 0xFFF) | ((last & 0xFFF) << 12) | ((tag & 0x3F) << 24)
    if end:
        word |= RUN_LAST
    return word


def empty_list_word():
    return RUN_EMPTY | RUN_LAST


def list_words(runs):
    """Camera words for a list of (first, last, tag) runs."""
    if not runs:
        return [empty_list_word()]
    words = [run_word(f, l, t) for f, l, t in runs]
    words[-1] |= RUN_LAST
    return words


def parse_list(words):
    """Masker rules: returns kept runs, cut flag and invalid run count.

    A run is invalid when first > last or first is not beyond the last
    pixel of the previous kept run.  Validity is judged first; a valid
    run beyond the 64th kept one cuts the list.
    """
    kept = []
    cut = False
    invalid = 0
    previous_last = -1
    for word in words:
        if word & RUN_EMPTY:
            break
        first = word & 0xFFF
        last = (word >> 12) & 0xFFF
        tag = (word >> 24) & 0x3F
        if first > last or first <= previous_last:
            invalid += 1
        elif len(kept) == RUN_LIST_MAX:
            cut = True
        else:
            kept.append((first, last, tag))
            previous_last = last
        if word & RUN_LAST:
            break
    return kept, cut, invalid


def mask_line(runs, gray):
    """Masked pixels and the tag of every pixel (-1 outside runs)."""
    pixels = np.zeros(LINE_PIXELS, dtype=np.uint8)
    tags = np.full(LINE_PIXELS, -1, dtype=np.int16)
    for first, last, tag in runs:
        pixels[first:last + 1] = gray[first:last + 1]
        tags[first:last + 1] = tag
    return pixels, tags


# ----------------------------------------------------------------------------
# Morphology
# ----------------------------------------------------------------------------

def radii(widths, max_row_width):
    """Row radii from programmed widths, row -3 first."""
    max_radius = (max_row_width - 1) // 2
    return [min(w >> 1, max_radius) for w in widths]


def running_max(row, radius):
    if radius == 0:
        return row.copy()
    padded = np.concatenate([np.zeros(radius, row.dtype), row,
                             np.zeros(radius, row.dtype)])
    windows = np.lib.stride_tricks.sliding_window_view(padded, 2 * radius + 1)
    return windows.max(axis=1)


def running_min(row, radius):
    if radius == 0:
        return row.copy()
    pad = np.full(radius, 255, row.dtype)
    padded = np.concatenate([pad, row, pad])
    windows = np.lib.stride_tricks.sliding_window_view(padded, 2 * radius + 1)
    return windows.min(axis=1)


def threshold_flags(closing, pixels, ratio):
    residue = closing.astype(np.int32) - pixels.astype(np.int32)
    return residue * 256 > ratio * closing.astype(np.int32)


class Morphology:
    """Closing of one awake stretch of lines, one element throughout."""

    def __init__(self, widths, max_row_width, mirrored=True):
        self.radius = radii(widths, max_row_width)
        self.mirrored = mirrored
        self.raw = {}
        self.dilated = {}
        self.zero = np.zeros(LINE_PIXELS, dtype=np.uint8)

    def push(self, index, pixels):
        """Take raw line `index`; return the closing of line index-6."""
        self.raw[index] = pixels

        # dilation of line index-3
        centre = index - HALF_ROWS
        rows = []
        for k in range(-HALF_ROWS, HALF_ROWS + 1):
            line = self.raw.get(centre + k, self.zero)
            rows.append(running_max(line, self.radius[k + HALF_ROWS]))
        self.dilated[centre] = np.maximum.reduce(rows)

        # erosion of line index-6, element mirrored
        centre = index - CLOSING_DELAY
        rows = []
        for k in range(-HALF_ROWS, HALF_ROWS + 1):
            line = self.dilated.get(centre + k)
            if line is None:
                line = self.zero
            row = -k if self.mirrored else k
            rows.append(running_min(line, self.radius[row + HALF_ROWS]))
        closing = np.minimum.reduce(rows)

        self.raw.pop(index - 2 * CLOSING_DELAY - 1, None)
        self.dilated.pop(index - 2 * CLOSING_DELAY - 1, None)
        return closing, self.raw.get(centre, self.zero)


# ----------------------------------------------------------------------------
# Labeler
# ----------------------------------------------------------------------------

class Component:
    __slots__ = ("tag", "area", "sat", "labels", "parent")

    def __init__(self, tag, area):
        self.tag = tag
        self.area = min(area, COMP_AREA_MAX)
        self.sat = area >= COMP_AREA_MAX
        self.labels = 1
        self.parent = None


def segments(flags, tags):
    """Maximal horizontal runs of flagged pixels within one tag."""
    inside = flags & (tags >= 0)
    if not inside.any():
        return []
    starts = inside.copy()
    starts[1:] &= ~(inside[:-1] & (tags[:-1] == tags[1:]))
    ends = inside.copy()
    ends[:-1] &= ~(inside[1:] & (tags[1:] == tags[:-1]))
    first = np.flatnonzero(starts)
    last = np.flatnonzero(ends)
    return [(int(a), int(b), int(tags[a])) for a, b in zip(first, last)]


class Labeler:
    """Single-pass 8-connected labelling within one tag.

    Labels are counted, not named.  A label is taken by every new segment
    and given back at the end of the line in which its component closes,
    so the next line can take it.  A label absorbed by a merge may be
    given back earlier, so exhaustion is only judged where no label is
    held by a merge and no segment of the line continues a component.
    """

    def __init__(self):
        self.previous = []
        self.in_use = 0

    @staticmethod
    def root(component):
        while component.parent is not None:
            component = component.parent
        return component

    def line(self, flags, tags):
        """Label one closing line; returns closes and lost segment tags."""
        current = []
        lost = []
        merges = 0
        new_segments = 0
        continuing = 0
        roots_in = {id(self.root(c)) for _, _, _, c in self.previous}
        in_use_min = len(roots_in)
        in_use_max = self.in_use
        pointer = 0
        previous = self.previous
        line_segments = segments(flags, tags)
        free = USABLE_LABELS - self.in_use
        exhaustion_possible = False

        for first, last, tag in line_segments:
            while pointer < len(previous) and previous[pointer][1] < first - 1:
                pointer += 1
            touched = []
            scan = pointer
            while scan < len(previous) and previous[scan][0] <= last + 1:
                if previous[scan][2] == tag:
                    touched.append(previous[scan][3])
                scan += 1
            length = last - first + 1

            if not touched:
                new_segments += 1
                if new_segments > USABLE_LABELS - in_use_max:
                    exhaustion_possible = True
                if free == 0:
                    lost.append(tag)
                    continue
                free -= 1
                self.in_use += 1
                component = Component(tag, length)
                current.append((first, last, tag, component))
                continue

            continuing += 1
            roots = []
            for component in touched:
                component = self.root(component)
                if all(component is not r for r in roots):
                    roots.append(component)
            keeper = roots[0]
            for other in roots[1:]:
                other.parent = keeper
                keeper.labels += other.labels
                keeper.sat |= other.sat
                total = keeper.area + other.area
                keeper.sat |= total >= COMP_AREA_MAX
                keeper.area = min(total, COMP_AREA_MAX)
                merges += 1
            total = keeper.area + length
            keeper.sat |= total >= COMP_AREA_MAX
            keeper.area = min(total, COMP_AREA_MAX)
            current.append((first, last, tag, keeper))

        if exhaustion_possible and (in_use_min != in_use_max or merges
                                    or continuing):
            raise AmbiguousCase("label exhaustion depends on when labels "
                                "are given back")

        # components that reached no pixel of this line close
        alive = {id(self.root(c)) for _, _, _, c in current}
        closes = []
        released = 0
        seen = set()
        for _, _, _, component in previous:
            component = self.root(component)
            key = id(component)
            if key in alive or key in seen:
                continue
            seen.add(key)
            closes.append((component.tag, component.area, component.sat))
            released += component.labels
        self.in_use -= released
        self.previous = current
        return closes, lost, merges


# ----------------------------------------------------------------------------
# Objects and records
# ----------------------------------------------------------------------------

class Record:
    __slots__ = ("tag", "sat", "ovf", "count", "area", "seq", "first_line",
                 "last_line", "finish_line", "flushed")

    def word(self):
        return (self.tag | (self.sat << 6) | (self.ovf << 7)
                | (self.count << 8) | (self.area << 24) | (self.seq << 48))

    def __repr__(self):
        return ("Record(tag=%d count=%d area=%d sat=%d ovf=%d seq=%d "
                "lines=%s..%s)" % (self.tag, self.count, self.area, self.sat,
                                   self.ovf, self.seq, self.first_line,
                                   self.last_line))


class ObjectTotals:
    __slots__ = ("count", "area", "sat", "ovf", "first_line", "last_line",
                 "open")

    def __init__(self):
        self.count = 0
        self.area = 0
        self.sat = False
        self.ovf = False
        self.first_line = None
        self.last_line = None
        self.open = False


class Accumulators:
    def __init__(self):
        self.objects = {}

    def get(self, tag):
        if tag not in self.objects:
            self.objects[tag] = ObjectTotals()
        return self.objects[tag]

    def close(self, tag, area, sat, min_area):
        totals = self.get(tag)
        totals.sat |= sat
        if area >= min_area:
            if totals.count == COUNT_MAX:
                totals.sat = True
            else:
                totals.count += 1
            total = totals.area + area
            if total > AREA_MAX:
                totals.sat = True
                total = AREA_MAX
            totals.area = total
            totals.sat |= totals.count == COUNT_MAX or totals.area == AREA_MAX

    def overflow(self, tag):
        self.get(tag).ovf = True

    def line_done(self, line, present, cut):
        """Finished objects in tag order (none on a cut line)."""
        finished = []
        if not cut:
            for tag in sorted(self.objects):
                totals = self.objects[tag]
                if totals.open and tag not in present:
                    finished.append((tag, totals))
            for tag, _ in finished:
                del self.objects[tag]
        for tag in present:
            totals = self.get(tag)
            if not totals.open:
                totals.open = True
                totals.first_line = line
            totals.last_line = line
        if cut:
            for totals in self.objects.values():
                if totals.open:
                    totals.ovf = True
        return finished

    def flush(self):
        """Every open object, in tag order, with its overflow flag set."""
        finished = []
        for tag in sorted(self.objects):
            totals = self.objects[tag]
            if totals.open:
                totals.ovf = True
                finished.append((tag, totals))
        self.objects = {}
        return finished

    def open_tags(self):
        return sorted(t for t, o in self.objects.items() if o.open)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def widths_from_registers(low, high):
    fields = [(low >> s) & 0x3F for s in (0, 8, 16, 24)]
    fields += [(high >> s) & 0x3F for s in (0, 8, 16)]
    return fields


class Model:
    """Port-level model.  Raw lines are numbered as the camera sends them."""

    def __init__(self, max_row_width=63, mirrored=True):
        self.max_row_width = max_row_width
        self.mirrored = mirrored
        self.records = []
        self.activity = {}
        self.checks = []
        self.registers = self.register_reset_values()
        self.held = dict(self.registers)
        self.next_line = 0
        self.core_reset_state()

    # --- register file ----------------------------------------------------

    @staticmethod
    def register_reset_values():
        return {
            REG_WIDTH_LO: WIDTH_LO_RESET,
            REG_WIDTH_HI: WIDTH_HI_RESET,
            REG_THRESHOLD: RATIO_RESET,
            REG_MIN_AREA: MIN_AREA_RESET,
        }

    def held_widths(self):
        return widths_from_registers(self.held[REG_WIDTH_LO],
                                     self.held[REG_WIDTH_HI])

    def ahb_write(self, address, data):
        if address == REG_CTRL:
            if data & 1:
                self.commit()
            return
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]

    def commit(self):
        self.held = dict(self.registers)
        self.ratio_pending = True
        self.widths_pending = True
        if self.asleep:
            self.checks.append(("asleep_commit", self.next_line))
            self.load_widths()

    def records_drained(self):
        """The bench saw every record so far arrive before going on."""
        self.checks.append(("drained", self.next_line))

    def widths_confirmed(self):
        """The bench saw the width load finish before going on."""
        self.checks = [c for c in self.checks if c[0] != "asleep_commit"]

    def load_widths(self):
        self.widths = self.held_widths()
        self.widths_pending = False

    def ahb_reset(self):
        """Registers and the held copy return to reset; a pending load is dropped."""
        self.registers = self.register_reset_values()
        self.held = dict(self.registers)
        if self.ratio_pending:
            raise AmbiguousCase("bus reset while the threshold load is pending")
        self.widths_pending = False

    def expected_register(self, address):
        """Value of a settled register read, or None where it is not fixed."""
        if address == REG_ID:
            return ID_VALUE
        if address in WRITE_MASKS:
            return self.registers[address]
        if address == REG_CTRL:
            return 0
        if address == REG_RECORDS:
            return self.records_since_reset & SEQ_MASK
        if address == REG_LINES:
            return self.lines_labelled & 0xFFFFFFFF
        if address == REG_ERRORS:
            return (min(self.lists_cut, 255)
                    | min(self.invalid_runs, 255) << 8
                    | min(self.label_overflows, 255) << 16)
        if address == REG_STATUS:
            return None
        return 0

    # --- resets ------------------------------------------------------------

    def core_reset_state(self):
        self.widths = self.held_widths()
        self.ratio = self.held[REG_THRESHOLD]
        self.min_area = self.held[REG_MIN_AREA]
        self.ratio_pending = False
        self.widths_pending = False
        self.accum = Accumulators()
        self.records_since_reset = 0
        self.lines_labelled = 0
        self.lists_cut = 0
        self.invalid_runs = 0
        self.label_overflows = 0
        self.pixel_side_reset_state()

    def pixel_side_reset_state(self):
        self.asleep = True
        self.empty_run = 0
        self.morphology = None
        self.lists = {}
        self.labeler = Labeler()

    def core_reset(self, line):
        """core_rst_n pulsed while raw line `line` was being sent."""
        self.checks.append(("core_reset", line))
        self.core_reset_state()
        self.next_line = line + 1

    def pix_reset(self, line):
        """pix_rst_n pulsed while raw line `line` was being sent."""
        self.checks.append(("pix_reset", line))
        if self.widths_pending:
            raise AmbiguousCase("pixel-side reset while widths wait to load")
        for tag, totals in self.accum.flush():
            self.emit(tag, totals, line, flushed=True)
        self.pixel_side_reset_state()
        self.next_line = line + 1

    def both_resets(self, line):
        self.core_reset(line)

    # --- lines -------------------------------------------------------------

    def line(self, index, words, gray):
        """One whole line accepted: its list words and 4096 gray values."""
        assert index >= self.next_line, "lines must be given in order"
        self.next_line = index + 1

        # threshold and minimum area load at a line start
        if self.ratio_pending:
            if (self.ratio, self.min_area) != (self.held[REG_THRESHOLD],
                                               self.held[REG_MIN_AREA]):
                self.checks.append(("ratio_load", index))
            self.ratio = self.held[REG_THRESHOLD]
            self.min_area = self.held[REG_MIN_AREA]
            self.ratio_pending = False

        runs, cut, invalid = parse_list(words)
        self.invalid_runs += invalid
        self.lists_cut += int(cut)
        pixels, tags = mask_line(runs, np.asarray(gray, dtype=np.uint8))

        # sleep and wake
        if self.asleep:
            if not runs:
                return
            self.asleep = False
            self.empty_run = 0
            self.morphology = Morphology(self.widths, self.max_row_width,
                                         self.mirrored)
            self.checks.append(("wake", index))
        self.lists[index] = (runs, cut, tags)
        closing, centre = self.morphology.push(index, pixels)
        self.label(index - CLOSING_DELAY, closing, centre)

        self.empty_run = 0 if runs else self.empty_run + 1
        if self.empty_run == SLEEP_LINES:
            self.asleep = True
            self.morphology = None
            self.lists = {}
            self.checks.append(("sleep", index))
            if self.widths_pending:
                self.load_widths()

    def label(self, index, closing, centre):
        entry = self.lists.pop(index, None)
        if entry is None:
            return
        runs, cut, tags = entry
        flags = threshold_flags(closing, centre, self.ratio)
        flags &= tags >= 0
        closes, lost, merges = self.labeler.line(flags, tags)
        self.lines_labelled += 1
        activity = {"flags": int(flags.sum()), "closes": len(closes),
                    "lost": len(lost), "merges": merges, "records": 0,
                    "cut": cut, "present": sorted({t for _, _, t in runs})}
        for tag, area, sat in closes:
            self.accum.close(tag, area, sat, self.min_area)
        for tag in lost:
            self.accum.overflow(tag)
            self.label_overflows += 1
        present = {t for _, _, t in runs}
        before = set(self.accum.open_tags())
        finished = self.accum.line_done(index, present, cut)
        activity["opened"] = sorted(present - before)
        for tag, totals in finished:
            self.emit(tag, totals, index)
        activity["records"] = len(finished)
        self.activity[index] = activity

    def emit(self, tag, totals, line, flushed=False):
        record = Record()
        record.tag = tag
        record.sat = int(totals.sat)
        record.ovf = int(totals.ovf)
        record.count = totals.count
        record.area = totals.area
        record.seq = self.records_since_reset & SEQ_MASK
        record.first_line = totals.first_line
        record.last_line = totals.last_line
        record.finish_line = line
        record.flushed = flushed
        self.records_since_reset += 1
        self.records.append(record)

    # --- timing independence -----------------------------------------------

    def quiet(self, first, last, keys):
        for index in range(first, last + 1):
            activity = self.activity.get(index)
            if activity is None:
                continue
            for key in keys:
                if activity[key]:
                    return False
            if activity["opened"]:
                return False
        return True

    def check_timing(self):
        """Raise AmbiguousCase where the outcome depends on timing in a line."""
        wakes = [line for kind, line in self.checks if kind == "wake"]
        drained = -(1 << 30)
        for kind, line in self.checks:
            if kind == "drained":
                drained = line
            elif kind in ("core_reset", "pix_reset"):
                low, high = RESET_WINDOW
                keys = ("records", "closes", "lost", "cut", "flags")
                low = line + low
                if kind == "core_reset":
                    keys = ("records",)
                    low = max(low, drained - CLOSING_DELAY)
                if not self.quiet(low, line + high, keys):
                    raise AmbiguousCase("%s in line %d meets activity"
                                        % (kind, line))
            elif kind == "ratio_load":
                low, high = RATIO_WINDOW
                if not self.quiet(line + low, line + high,
                                  ("flags", "closes", "lost")):
                    raise AmbiguousCase("threshold load in line %d meets "
                                        "flagged pixels" % line)
            elif kind == "asleep_commit":
                for wake in wakes:
                    if line <= wake <= line + 1:
                        raise AmbiguousCase("commit in line %d too close to "
                                            "a wake" % line)
