#!/usr/bin/env python3
# ============================================================================
# lvp_model.py : Solano-LVP reference model and fetch sizing
# ============================================================================

import argparse
import json
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# ============================================================================
# Constants
# ============================================================================

ONE            = 1 << 24
BEAMS          = 4
BANKS          = 8
RING_SLOTS     = 12
SLOT_WORDS     = 40
WORD_PIXELS    = 16
PIN_LATENCY    = 5
WRITE_LATENCY  = 4
READ_LATENCY   = 4
PROFILE_MIN    = -(1 << 21)
PROFILE_MAX    = (1 << 21) - 1
OFFSET_MAX     = (1 << 18) - 1
NEVER          = 1 << 62

ERROR_BITS = {
    "STREAM_LONG":   0,
    "STREAM_SHORT":  1,
    "STREAM_TUSER":  2,
    "STREAM_NOPAGE": 3,
    "CLIP":          4,
    "BD_EARLY":      8,
    "BD_TIMEOUT":    12,
    "UNDERRUN":      16,
    "LINE_UNDERRUN": 20,
    "LINE_CUT":      24,
}


def saturate(value, low, high):
    return min(high, max(low, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Settings
# ============================================================================

@dataclass
class Settings:
    run:              int = 1
    facets:           int = 0
    page_lines:       int = 1
    line_pixels:      int = 5120
    nco_increment:    int = ONE
    bd_min:           int = 0
    bd_max:           int = 0xFFFFF
    zone_pixels:      int = 160
    segments:         int = 32
    facet_count:      list = field(default_factory=lambda: [0] * BEAMS)
    beam_constant:    list = field(default_factory=lambda: [0] * BEAMS)
    beam_start_delay: list = field(default_factory=lambda: [0] * BEAMS)
    pulse_code:       list = field(default_factory=lambda: [0] * 64)
    linearity:        list = field(default_factory=lambda: [0] * 32)
    facet_delay:      list = field(default_factory=lambda: [0] * 8)
    facet_trim:       list = field(default_factory=lambda: [0] * 8)
    threshold:        list = field(default_factory=lambda: [[0] * 16 for _ in range(16)])
    profile:          list = field(default_factory=list)

    @classmethod
    def from_dict(cls, values):
        settings = cls()
        for name, value in values.items():
            if not hasattr(settings, name):
                raise KeyError(f"unknown setting {name}")
            setattr(settings, name, value)
        settings.profile = [tuple(entry) for entry in settings.profile]
        return settings

    @classmethod
    def from_registers(cls, words, segments=32):
        """Settings from a map of register offset to 32-bit word."""
        def word(offset, reset=0):
            return words.get(offset, reset)

        settings = cls(segments=segments)
        settings.run = word(0x004) & 1
        settings.facets = (word(0x004) >> 4) & 7
        settings.page_lines = word(0x018, 1) & 0xFFFF
        settings.line_pixels = word(0x01C, 5120) & 0x1FFF
        settings.nco_increment = word(0x020, ONE) & 0x1FFFFFF
        settings.bd_min = word(0x024) & 0xFFFFF
        settings.bd_max = word(0x028, 0xFFFFF) & 0xFFFFF
        settings.zone_pixels = word(0x02C, 160) & 0x1FFF
        settings.facet_count = [word(0x030 + 4 * b) & 7 for b in range(BEAMS)]
        settings.beam_constant = [signed(word(0x080 + 4 * b), 22) for b in range(BEAMS)]
        settings.beam_start_delay = [word(0x090 + 4 * b) & 0xFFFF for b in range(BEAMS)]
        settings.pulse_code = [(word(0x100 + 4 * (i // 4)) >> (8 * (i % 4))) & 0xFF
                               for i in range(64)]
        settings.linearity = [signed(word(0x200 + 4 * (z // 2)) >> (16 * (z % 2)), 16)
                              for z in range(32)]
        settings.facet_delay = [word(0x280 + 8 * i) & 0xFFFF for i in range(8)]
        settings.facet_trim = [signed(word(0x284 + 8 * i), 24) for i in range(8)]
        settings.threshold = [[(word(0x400 + 16 * r + 4 * (c // 4)) >> (8 * (c % 4))) & 0xFF
                               for c in range(16)] for r in range(16)]
        settings.profile = [((word(0x804 + 8 * k) >> 16) & 0x1FFF,
                             signed(word(0x800 + 8 * k), 22),
                             signed(word(0x804 + 8 * k), 16)) for k in range(segments)]
        return settings


# ============================================================================
# Correction: profile, beam offset, dither and pixel value
# ============================================================================

def profile_walk(profile, segments, columns):
    """prof(c) of every column, and the columns where a later entry takes over."""
    entries = list(profile[:segments]) + [(0, 0, 0)] * max(0, segments - len(profile))
    offsets, starts = [], []
    _, value, slope = entries[0] if entries else (0, 0, 0)
    following = 1
    for column in range(columns):
        if column > 0:
            if following < segments and entries[following][0] == column:
                _, value, slope = entries[following]
                following += 1
                starts.append(column)
            else:
                value = saturate(value + slope, PROFILE_MIN, PROFILE_MAX)
        offsets.append(value)
    return offsets, starts


def beam_offset(profile_offsets, constant):
    """Saturated o(c), its line part n(c), fraction f(c), and the clip flag."""
    total = np.asarray(profile_offsets, dtype=np.int64) + constant
    offset = np.clip(total, 0, OFFSET_MAX)
    clipped = bool(np.any(offset != total))
    return offset, offset >> 16, (offset >> 8) & 0xFF, clipped


def line_selects(settings, beam, line, columns):
    """Selects r(c) = n(c) + d(c) of one beam's output line, with the clip flag."""
    offsets, starts = profile_walk(settings.profile, settings.segments, columns)
    _, whole, fraction, clipped = beam_offset(offsets, settings.beam_constant[beam])
    row = np.asarray(settings.threshold[line % 16], dtype=np.int64)
    dither = fraction > np.resize(row, columns)
    return (whole + dither).astype(int).tolist(), starts, clipped


def corrected_pixels(selects, line, page):
    """Pixel c of page line l + r(c), white at or past the page's last line."""
    return [page.pixel(line + select, column) for column, select in enumerate(selects)]


def pulse_codes(pixels, table):
    """Pulse code of every pixel from its {left, centre, right} index."""
    padded = [0] + list(pixels) + [0]
    return [table[(padded[c] << 4) | (padded[c + 1] << 2) | padded[c + 2]]
            for c in range(len(pixels))]


def strobe_codes(pixels, table, words_present):
    """Codes of a line's strobes, given for each strobe how many of the line's
    words have reached the output FIFO. Strobe c takes column c whatever was
    lost before it, and a lost pixel gives 0. The strobe after a lost pixel
    is left undefined (None), as its left neighbour may be white."""
    codes = pulse_codes(pixels, table)
    last = len(pixels) - 1
    result, lost, after_loss = [], 0, False
    for column, present in enumerate(words_present):
        needed = min(column + 1, last) // WORD_PIXELS + 1
        if present < needed:
            result.append(0)
            lost += 1
            after_loss = True
            continue
        result.append(None if after_loss else codes[column])
        after_loss = False
    return result, lost


# ============================================================================
# Beam-detect window and facet counter
# ============================================================================

class BeamDetect:
    def __init__(self, settings, beam):
        self.settings = settings
        self.facet = settings.facet_count[beam]
        self.last = None
        self.credit = 0
        self.early = False
        self.timeout = False

    def step(self, cycle, edge):
        """Events at this edge, each (kind, facet) with kind accept, early or timeout."""
        bd_min, bd_max = self.settings.bd_min, self.settings.bd_max
        since = None if self.last is None else cycle - self.last
        lower = max(0, bd_min - self.credit)
        events = []

        if edge and (since is None or since >= lower):
            self.credit = 0
            return [("accept", self.advance(cycle))]
        if edge:
            self.early = True
            events.append(("early", None))

        # Each timeout widens the window by BD_MAX - BD_MIN, so that after m
        # timeouts it spans (m + 1) x BD_MIN to (m + 1) x BD_MAX from the edge.
        if since is not None and since >= bd_max:
            self.timeout = True
            self.credit += max(0, bd_max - bd_min)
            events.append(("timeout", self.advance(cycle)))
        return events

    def advance(self, cycle):
        facet = self.facet
        self.facet = (facet + 1) % (self.settings.facets + 1)
        self.last = cycle
        return facet


# ============================================================================
# NCO
# ============================================================================

class Nco:
    def __init__(self, settings, facet, count):
        self.base = settings.nco_increment + settings.facet_trim[facet]
        self.linearity = settings.linearity
        self.zone_pixels = settings.zone_pixels
        self.count = count
        self.acc = 0
        self.strobes = 0

    def increment(self):
        zone = min(31, self.strobes // self.zone_pixels)
        return min(ONE, max(0, self.base + self.linearity[zone]))

    def step(self):
        """One running edge. Returns the strobe's phase, or None."""
        total = self.acc + self.increment()
        if total < ONE:
            self.acc = total
            return None
        self.acc = total - ONE
        self.strobes += 1
        return self.acc >> 19

    @property
    def done(self):
        return self.strobes >= self.count


# ============================================================================
# Ring, pages and line writer
# ============================================================================

@dataclass
class Beat:
    pixels:      list
    last:        bool = False
    user:        bool = False
    cycle:       int = 0
    page_lines:  int = None
    line_pixels: int = None


def page_beats(lines, start=0, line_gap=0, page_lines=None, line_pixels=None):
    """Beats of one page, each offered no earlier than its cycle."""
    beats, cycle = [], start
    for number, line in enumerate(lines):
        words = [list(line[i:i + WORD_PIXELS]) for i in range(0, len(line), WORD_PIXELS)]
        for index, word in enumerate(words):
            word += [0] * (WORD_PIXELS - len(word))
            first = number == 0 and index == 0
            beats.append(Beat(word, last=index == len(words) - 1, user=first, cycle=cycle,
                              page_lines=page_lines if first else None,
                              line_pixels=line_pixels if first else None))
            cycle += 1
        cycle += line_gap
    return beats


class Page:
    def __init__(self, lines, pixels):
        self.lines = lines
        self.pixels = pixels
        self.words = pixels // WORD_PIXELS
        self.scans = (lines + 3) // 4
        self.data = {}
        self.complete = {}
        self.decisions = {}
        self.printing = False
        self.open = True

    def shorten(self, lines):
        """The stream ended early: the page keeps the lines started."""
        self.lines = lines
        self.scans = (lines + 3) // 4

    def pixel(self, line, column):
        if line >= self.lines:
            return 0
        return self.data[line][column]

    def lines_complete(self, first, last, cycle):
        return all(self.complete.get(line, NEVER) + WRITE_LATENCY <= cycle
                   for line in range(first, last + 1))

    @property
    def lines_written(self):
        return len(self.complete)


class LineWriter:
    def __init__(self, settings, beats):
        self.settings = settings
        self.beats = list(beats)
        self.next = 0
        self.accepted = []
        self.page = None
        self.pages = []
        self.line = 0
        self.word = 0
        self.words = []
        self.fill = 0
        self.held = None
        self.dropping = False
        self.errors = set()

    def ready(self, beams):
        """tready for this edge, from the state after the previous edge."""
        if not self.settings.run or self.fill or self.held:
            return False
        page = self.page
        if page is None or not page.open or self.word or self.line >= page.lines:
            return True
        if self.line < RING_SLOTS:
            return True
        needed = self.line // 4 - 2
        return all(beam.scans_ended >= needed for beam in beams)

    def step(self, cycle, ready, reopen):
        if self.fill:
            self.write([0] * WORD_PIXELS, cycle)
            self.fill -= 1
            return

        if reopen:
            beat, self.held = self.held, None
            self.open_page(beat, cycle)
            return

        if not ready or self.next >= len(self.beats):
            return
        beat = self.beats[self.next]
        if beat.cycle > cycle:
            return
        self.next += 1
        self.accepted.append(cycle)
        self.accept(beat, cycle)

    def accept(self, beat, cycle):
        page = self.page if self.page is not None and self.page.open else None
        if page is None:
            if beat.user:
                self.open_page(beat, cycle)
            else:
                self.errors.add("STREAM_NOPAGE")
            return

        if beat.user:
            if self.line < page.lines:
                self.errors.add("STREAM_TUSER")
                if self.word:
                    self.fill = page.words - self.word
                page.shorten(self.line + (1 if self.word else 0))
            self.dropping = False
            self.held = beat
            return

        if self.dropping:
            self.errors.add("STREAM_LONG")
            self.dropping = not beat.last
            return

        if self.line >= page.lines:
            self.errors.add("STREAM_NOPAGE")
            return

        self.write(beat.pixels, cycle)
        if self.word == 0 and not beat.last:
            self.dropping = True
        elif self.word and beat.last:
            self.errors.add("STREAM_SHORT")
            self.fill = page.words - self.word

    def open_page(self, beat, cycle):
        lines = beat.page_lines or self.settings.page_lines
        pixels = beat.line_pixels or self.settings.line_pixels
        self.page = Page(lines, pixels)
        self.pages.append(self.page)
        self.line = self.word = 0
        self.words = []
        self.dropping = False
        self.write(beat.pixels, cycle)
        if self.word == 0 and not beat.last:
            self.dropping = True
        elif self.word and beat.last:
            self.errors.add("STREAM_SHORT")
            self.fill = self.page.words - self.word

    def write(self, pixels, cycle):
        self.words.extend(pixels)
        self.word += 1
        if self.word == self.page.words:
            self.page.data[self.line] = self.words
            self.page.complete[self.line] = cycle
            self.line += 1
            self.word = 0
            self.words = []


# ============================================================================
# Beam: scans, pixel timer, pulse codes and line cut
# ============================================================================

@dataclass
class PrintedLine:
    line:   int
    scan:   int
    nco:    Nco
    start:  int
    codes:  list


class Beam:
    def __init__(self, index, settings):
        self.index = index
        self.settings = settings
        self.detect = BeamDetect(settings, index)
        self.scans_started = 0
        self.scans_ended = 0
        self.printed = None
        self.strobes = []
        self.events = []
        self.line_underruns = 0
        self.discarded_pixels = 0
        self.underrun_pixels = 0
        self.errors = set()

    def end_line(self, cycle):
        if self.printed is None:
            return
        left = self.printed.nco.count - self.printed.nco.strobes
        if left:
            self.discarded_pixels += left
            self.errors.add("LINE_CUT")
        self.printed = None
        self.scans_ended += 1

    def start_scan(self, cycle, kind, facet, page):
        scan = self.scans_started
        self.scans_started += 1
        first, last = 4 * scan, min(4 * scan + 7, page.lines - 1)

        # The first beam to start a scan decides for all four.
        if scan not in page.decisions:
            page.decisions[scan] = page.lines_complete(first, last, cycle)

        if kind == "timeout":
            self.scans_ended += 1
            self.events.append((cycle, "timeout", scan))
            return
        if not page.decisions[scan]:
            self.line_underruns += 1
            self.errors.add("LINE_UNDERRUN")
            self.scans_ended += 1
            self.events.append((cycle, "blank", scan))
            return

        line = 4 * scan + self.index
        selects, _, clipped = line_selects(self.settings, self.index, line, page.pixels)
        if clipped:
            self.errors.add("CLIP")
        pixels = corrected_pixels(selects, line, page)
        delay = max(8, self.settings.facet_delay[facet] + self.settings.beam_start_delay[self.index])
        self.printed = PrintedLine(line, scan, Nco(self.settings, facet, page.pixels),
                                   cycle + 1 + delay, pulse_codes(pixels, self.settings.pulse_code))
        self.events.append((cycle, "print", scan))

    def run(self, cycle):
        printed = self.printed
        if printed is None or cycle < printed.start:
            return
        phase = printed.nco.step()
        if phase is None:
            return
        column = printed.nco.strobes - 1
        self.strobes.append((cycle + PIN_LATENCY, phase, printed.codes[column]))
        if printed.nco.done:
            self.printed = None
            self.scans_ended += 1


# ============================================================================
# Block
# ============================================================================

@dataclass
class Result:
    strobes:          list
    events:           list
    line_underruns:   list
    discarded_pixels: list
    underrun_pixels:  list
    errors:           int
    accepted:         list
    pages:            list
    lines_written:    int

    def error_names(self):
        names = []
        for name, base in ERROR_BITS.items():
            if base < 4:
                if self.errors >> base & 1:
                    names.append(name)
            else:
                names += [f"{name}[{b}]" for b in range(BEAMS) if self.errors >> (base + b) & 1]
        return names


class Solano:
    def __init__(self, settings):
        self.settings = settings

    def run(self, beats, edges, cycles):
        """Run for a number of cycles. edges maps a beam to the rising edges
        (E0) at which its beam_detect is first sampled high."""
        beams = [Beam(b, self.settings) for b in range(BEAMS)]
        writer = LineWriter(self.settings, beats)
        seen = [{edge + 2 for edge in edges.get(b, [])} for b in range(BEAMS)]
        pages = []

        for cycle in range(cycles):
            ready = writer.ready(beams)
            reopen = writer.held is not None and (writer.page is None or not writer.page.open)
            page = writer.page if writer.page is not None and writer.page.open else None

            # Beam 0 goes first, so an edge of another beam in the cycle that
            # starts the page already starts that beam's scan 0.
            for beam in beams:
                events = [e for e in beam.detect.step(cycle, cycle in seen[beam.index])
                          if e[0] != "early"]
                beam.run(cycle)
                if not events:
                    continue

                # The line's own decision at this edge stands, and the load
                # replaces the accumulator after it.
                kind, facet = events[0]
                beam.end_line(cycle)
                if page is None or not self.settings.run:
                    continue
                if beam.index == 0 and not page.printing and kind == "accept":
                    if page.lines_complete(0, min(7, page.lines - 1), cycle):
                        page.printing = True
                        pages.append([cycle, None])
                        beam.start_scan(cycle, kind, facet, page)
                elif page.printing and beam.scans_started < page.scans:
                    beam.start_scan(cycle, kind, facet, page)

            # Page end frees every slot
            if page is not None and page.printing \
                    and all(beam.scans_ended >= page.scans for beam in beams):
                page.open = False
                pages[-1][1] = cycle
                for beam in beams:
                    beam.scans_started = beam.scans_ended = 0

            writer.step(cycle, ready, reopen)

        errors = 0
        for name in writer.errors:
            errors |= 1 << ERROR_BITS[name]
        for beam in beams:
            flags = set(beam.errors)
            if beam.detect.early:
                flags.add("BD_EARLY")
            if beam.detect.timeout:
                flags.add("BD_TIMEOUT")
            for name in flags:
                errors |= 1 << (ERROR_BITS[name] + beam.index)

        return Result(strobes=[beam.strobes for beam in beams],
                      events=[beam.events for beam in beams],
                      line_underruns=[beam.line_underruns for beam in beams],
                      discarded_pixels=[beam.discarded_pixels for beam in beams],
                      underrun_pixels=[beam.underrun_pixels for beam in beams],
                      errors=errors,
                      accepted=writer.accepted,
                      pages=pages,
                      lines_written=writer.page.lines_written if writer.page else 0)


# ============================================================================
# Fetch path (cycle-approximate)
# ============================================================================

@dataclass
class Record:
    word:     int
    reads:    list
    issued:   int = 0
    arrivals: list = field(default_factory=list)

    def ready(self, cycle):
        return len(self.arrivals) == len(self.reads) and all(a < cycle for a in self.arrivals)


class FetchBeam:
    def __init__(self, beam, line, selects, starts, page_lines, slots, fifo, delay, load,
                 table_wait):
        self.beam = beam
        self.line = line
        self.selects = selects
        self.starts = set(starts)
        self.page_lines = page_lines
        self.columns = len(selects)
        self.slots = slots
        self.depth = fifo
        self.first_strobe = load + 1 + delay
        self.walk_from = load + table_wait
        self.column = 0
        self.records = deque()
        self.merged = 0
        self.fifo = deque()
        self.retired = 0
        self.pushed = {}
        self.pixel = 0
        self.underruns = 0

    @property
    def done(self):
        return self.pixel >= self.columns

    def strobe(self, cycle):
        if cycle < self.first_strobe or self.done:
            return
        column = self.pixel
        word = column // WORD_PIXELS
        right = (column + 1) // WORD_PIXELS
        present = word in self.fifo and (column + 1 == self.columns or right in self.fifo)
        if not present:
            self.underruns += 1
        if column % WORD_PIXELS == WORD_PIXELS - 1 or column + 1 == self.columns:
            if word in self.fifo:
                self.fifo.remove(word)
            self.retired = word + 1
        self.pixel += 1

    def merge(self, cycle, room):
        if not room or not self.records or not self.records[0].ready(cycle):
            return
        record = self.records.popleft()
        self.merged += 1
        self.pushed[record.word] = cycle
        if record.word >= self.retired:
            self.fifo.append(record.word)

    def request(self):
        for record in self.records:
            if record.issued < len(record.reads):
                select = record.reads[record.issued]
                slot = (self.line + select) % RING_SLOTS
                address = SLOT_WORDS * slot + record.word // BANKS
                return record.word % BANKS, address, record
        return None

    def walk(self, cycle, merged):
        if cycle < self.walk_from:
            return
        for step in range(2):
            column = self.column
            if column >= self.columns or column // WORD_PIXELS >= merged + self.slots:
                return
            if step == 1 and column in self.starts:
                return
            self.column += 1
            if column % WORD_PIXELS == WORD_PIXELS - 1:
                self.close_record(column // WORD_PIXELS)

    def close_record(self, word):
        selects = self.selects[WORD_PIXELS * word:WORD_PIXELS * (word + 1)]
        reads = [r for r in range(min(selects), max(selects) + 1)
                 if self.line + r < self.page_lines]
        self.records.append(Record(word, reads))

    def margin(self):
        """Least cycles by which a word beat the strobe that first needed it."""
        slack = NEVER
        for word, pushed in self.pushed.items():
            need = self.first_strobe + WORD_PIXELS * word - (1 if word else 0)
            slack = min(slack, need - 1 - pushed)
        return slack


class ReadScheduler:
    def __init__(self, share=True):
        self.pointer = [BEAMS - 1] * BANKS
        self.share = share
        self.reads = 0

    def grant(self, requests):
        granted = set()
        for bank in range(BANKS):
            asking = {b: address for b, (k, address, _) in requests.items() if k == bank}
            if not asking:
                continue
            order = [(self.pointer[bank] + 1 + i) % BEAMS for i in range(BEAMS)]
            winner = next(b for b in order if b in asking)
            self.pointer[bank] = winner
            self.reads += 1
            if self.share:
                granted |= {b for b, address in asking.items() if address == asking[winner]}
            else:
                granted.add(winner)
        return granted


def simulate_fetch(settings, slots, fifo, delay, loads, scan=0, table_wait=4, page_lines=1 << 15,
                   share=True):
    """One scan of the four beams. loads gives each beam's load edge."""
    beams = []
    for b in range(BEAMS):
        line = 4 * scan + b
        selects, starts, _ = line_selects(settings, b, line, settings.line_pixels)
        beams.append(FetchBeam(b, line, selects, starts, page_lines, slots, fifo, delay,
                               loads[b], table_wait))
    scheduler = ReadScheduler(share)

    cycle = 0
    while not all(beam.done for beam in beams):
        room = [len(beam.fifo) < beam.depth for beam in beams]
        merged = [beam.merged for beam in beams]

        for beam in beams:
            beam.strobe(cycle)
        for beam, space in zip(beams, room):
            beam.merge(cycle, space)

        requests = {}
        for beam in beams:
            request = beam.request()
            if request is not None:
                requests[beam.beam] = request
        for b in scheduler.grant(requests):
            record = requests[b][2]
            record.issued += 1
            record.arrivals.append(cycle + READ_LATENCY)

        for beam, count in zip(beams, merged):
            beam.walk(cycle, count)
        cycle += 1

    return {
        "underruns": [beam.underruns for beam in beams],
        "pixels_per_cycle": [(beam.columns - beam.underruns) / beam.columns for beam in beams],
        "margin": min(beam.margin() for beam in beams),
        "reads": scheduler.reads,
        "cycles": cycle,
    }


# ============================================================================
# Sizing sweep
# ============================================================================

def bayer(size=16):
    matrix = np.zeros((1, 1), dtype=np.int64)
    while matrix.shape[0] < size:
        matrix = np.block([[4 * matrix, 4 * matrix + 2], [4 * matrix + 3, 4 * matrix + 1]])
    return matrix


def triangle_profile(slope, low, high, columns=5120):
    """Profile entries rising and falling between two offsets at one slope."""
    step = round(slope * 65536)
    low_value, high_value = round(low * 65536), round(high * 65536)
    length = max(1, (high_value - low_value) // step)
    entries = []
    for k, column in enumerate(range(0, columns, length)):
        rising = k % 2 == 0
        entries.append((column, low_value if rising else high_value, step if rising else -step))
    return entries


def step_profile(jump=2.0, length=160, low=0.75, columns=5120):
    """Flat segments alternating between two offsets a jump apart."""
    low_value = round(low * 65536)
    high_value = low_value + round(jump * 65536)
    return [(column, high_value if k % 2 else low_value, 0)
            for k, column in enumerate(range(0, columns, length))]


def sizing_settings(profile, constants=(0, 0, 0, 0)):
    settings = Settings(line_pixels=5120, page_lines=1 << 15)
    settings.threshold = bayer().tolist()
    settings.profile = profile
    settings.segments = len(profile)
    settings.beam_constant = list(constants)
    return settings


@dataclass
class Workload:
    label:    str
    slope:    str
    settings: Settings
    loads:    tuple = (0, 0, 0, 0)
    share:    bool = True


ALIGNED = (0, 0, 0, 0)
APART   = (-32768, -10923, 10923, 32768)
SLOPES  = {"1/64": 1 / 64, "1/32": 1 / 32, "1/16": 1 / 16, "1/8": 1 / 8, "1/4": 1 / 4, "1/2": 1 / 2}


def workloads():
    """Aligned beams sweep the full offset range, beams apart a range that leaves
    room for their constants, so no workload clips."""
    full = {label: triangle_profile(slope, 0.01, 3.99) for label, slope in SLOPES.items()}
    inner = {label: triangle_profile(slope, 0.5, 3.5) for label, slope in SLOPES.items()}
    cases = [Workload("aligned", "1/64", sizing_settings(full["1/64"])),
             Workload("constants apart", "1/64", sizing_settings(inner["1/64"], APART)),
             Workload("edges 0/5/10/15", "1/64", sizing_settings(full["1/64"]), (0, 5, 10, 15)),
             Workload("aligned", "2-line steps", sizing_settings(step_profile()))]
    for label in list(SLOPES)[1:]:
        cases.append(Workload("aligned", label, sizing_settings(full[label])))
        cases.append(Workload("constants apart", label, sizing_settings(inner[label], APART)))
    cases.append(Workload("aligned, unshared", "1/64", sizing_settings(full["1/64"]), share=False))
    cases.append(Workload("aligned, unshared", "1/2", sizing_settings(full["1/2"]), share=False))
    return cases


def fetch(workload, slots, fifo, delay):
    return simulate_fetch(workload.settings, slots, fifo, delay, workload.loads,
                          share=workload.share)


def least_delay(workload, slots, fifo, delay=64):
    """Least start delay without underrun, searched from the margin at the given delay."""
    result = fetch(workload, slots, fifo, delay)
    if sum(result["underruns"]):
        return None
    candidate = max(8, delay - result["margin"])
    while candidate > 8 and not sum(fetch(workload, slots, fifo, candidate - 1)["underruns"]):
        candidate -= 1
    while sum(fetch(workload, slots, fifo, candidate)["underruns"]):
        candidate += 1
    return candidate


def sizing(slots=4, fifo=4, delay=64):
    cases = workloads()
    aligned = cases[0]
    rows = []

    def measure(workload, r, f, d):
        result = fetch(workload, r, f, d)
        columns = workload.settings.line_pixels // WORD_PIXELS
        rows.append((workload.label, workload.slope, r, f, d, sum(result["underruns"]),
                     min(result["pixels_per_cycle"]), result["margin"],
                     result["reads"] / columns))
        return result

    for r in sorted({1, 2, slots, 6}):
        measure(aligned, r, fifo, delay)
    for f in sorted({1, 2, fifo} - {fifo}):
        measure(aligned, slots, f, delay)
    for d in (8, 16, 24):
        measure(aligned, slots, fifo, d)
    for workload in cases[1:]:
        measure(workload, slots, fifo, delay)

    named = {(w.label, w.slope): w for w in cases}
    measure(named["aligned", "1/16"], 1, fifo, delay)
    measure(named["aligned", "1/8"], 1, fifo, delay)
    measure(named["aligned", "1/2"], 2, 2, delay)
    measure(named["constants apart", "1/2"], 2, 2, delay)

    print("Fetch path sweep, one 5,120-pixel scan per beam, NCO increment 1.0")
    print()
    print(f"{'workload':<18} {'slope':<12} {'R':>2} {'F':>2} {'D':>3} "
          f"{'underrun':>8} {'px/cycle':>8} {'margin':>6} {'reads/col':>9}")
    for label, slope, r, f, d, underruns, rate, margin, reads in rows:
        print(f"{label:<18} {slope:<12} {r:>2} {f:>2} {d:>3} {underruns:>8} {rate:>8.4f} "
              f"{margin:>6} {reads:>9.2f}")

    print()
    print(f"Least start delay D with R = {slots}, F = {fifo}")
    print()
    for workload in cases:
        least = least_delay(workload, slots, fifo, delay)
        print(f"{workload.label:<18} {workload.slope:<12} "
              f"{'underrun at ' + str(delay) if least is None else least:>5}")

    chosen = fetch(aligned, slots, fifo, delay)
    underruns = sum(chosen["underruns"])
    print()
    print(f"R = {slots}, F = {fifo}, D = {delay}, slope 1/64 aligned: "
          f"{underruns} underrun pixels, {'FAIL' if underruns else 'PASS'}")
    return 1 if underruns else 0


# ============================================================================
# Self-test
# ============================================================================

def run_case(case):
    unit = case["unit"]
    settings = Settings.from_dict(case.get("settings", {}))
    given = case.get("given", {})

    if unit == "profile":
        offsets, starts = profile_walk(settings.profile, settings.segments, given["columns"])
        return {"prof": offsets, "starts": starts}

    if unit == "offset":
        offset, whole, fraction, clipped = beam_offset(given["prof"], given["constant"])
        return {"o": offset.tolist(), "n": whole.tolist(), "f": fraction.tolist(),
                "clip": clipped}

    if unit == "pixels":
        page = Page(settings.page_lines, settings.line_pixels)
        page.data = {int(line): pixels for line, pixels in given["lines"].items()}
        line = 4 * given["scan"] + given["beam"]
        selects, _, _ = line_selects(settings, given["beam"], line, settings.line_pixels)
        pixels = corrected_pixels(selects, line, page)
        return {"selects": selects, "pixels": pixels,
                "codes": pulse_codes(pixels, settings.pulse_code)}

    if unit == "nco":
        nco = Nco(settings, given.get("facet", 0), given["count"])
        edges, phases = [], []
        for edge in range(given["edges"]):
            if nco.done:
                break
            phase = nco.step()
            if phase is not None:
                edges.append(edge)
                phases.append(phase)
        return {"edges": edges, "phases": phases}

    if unit == "strobes":
        codes, lost = strobe_codes(given["pixels"], settings.pulse_code, given["words_present"])
        return {"codes": codes, "lost": lost}

    if unit == "detect":
        detect = BeamDetect(settings, given.get("beam", 0))
        seen = {edge + 2 for edge in given["edges"]}
        events = []
        for cycle in range(given["cycles"]):
            for kind, facet in detect.step(cycle, cycle in seen):
                events.append([cycle, kind] + ([] if facet is None else [facet]))
        return {"events": events, "facet": detect.facet,
                "early": detect.early, "timeout": detect.timeout}

    if unit == "run":
        beats = []
        for page in given["pages"]:
            beats += page_beats(page["lines"], start=page.get("start", 0),
                                line_gap=page.get("gap", 0))
            if page.get("open_end"):
                beats[-1].last = False
        for index, cycle in given.get("beat_cycles", {}).items():
            beats[int(index)].cycle = cycle
        edges = {int(b): times for b, times in given["edges"].items()}
        result = Solano(settings).run(beats, edges, given["cycles"])
        return {"strobes": {str(b): [list(s) for s in result.strobes[b]] for b in range(BEAMS)},
                "line_underruns": result.line_underruns,
                "discarded_pixels": result.discarded_pixels,
                "accepted": result.accepted,
                "pages": result.pages,
                "errors": result.error_names()}

    raise ValueError(f"unknown unit {unit}")


def compare(expected, actual, path=""):
    if isinstance(expected, dict):
        problems = []
        for key, value in expected.items():
            if key not in actual:
                problems.append(f"{path}{key}: missing")
            else:
                problems += compare(value, actual[key], f"{path}{key}.")
        return problems
    if isinstance(expected, list) and isinstance(actual, list) and len(expected) == len(actual):
        problems = []
        for index, (want, have) in enumerate(zip(expected, actual)):
            problems += compare(want, have, f"{path}{index}.")
        return problems[:4]
    if expected != actual:
        return [f"{path.rstrip('.')}: expected {expected}, model gives {actual}"]
    return []


def selftest(folder):
    files = sorted(Path(folder).glob("*.json"))
    if not files:
        print(f"selftest: no cases in {folder}")
        return 1
    failures = 0
    for path in files:
        case = json.loads(path.read_text())
        try:
            problems = compare(case["expect"], run_case(case))
        except Exception as error:
            problems = [f"{type(error).__name__}: {error}"]
        status = "FAIL" if problems else "pass"
        print(f"{status}  {path.stem:<24} {case.get('title', '')}")
        for problem in problems:
            print(f"      {problem}")
        failures += bool(problems)
    print(f"selftest: {len(files) - failures} of {len(files)} cases pass")
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Solano-LVP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    sizing_command = commands.add_parser("sizing", help="fetch path sweep and size check")
    sizing_command.add_argument("--slots", type=int, default=4)
    sizing_command.add_argument("--fifo", type=int, default=4)
    sizing_command.add_argument("--delay", type=int, default=64)

    test_command = commands.add_parser("selftest", help="hand-worked cases")
    test_command.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent
                                                     / "tests" / "cases"))

    arguments = parser.parse_args()
    if arguments.command == "sizing":
        return sizing(arguments.slots, arguments.fifo, arguments.delay)
    return selftest(arguments.cases)


if __name__ == "__main__":
    sys.exit(main())
