# ============================================================================
# lrp_model.py
# Kankakee-LRP bit-exact functional model
# ============================================================================

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Sizes and layouts
# ============================================================================

ROWS          = 32
BINS          = 1024
HEADER_BEATS  = 6
EVENT_BEATS   = HEADER_BEATS + BINS
INT_MAX       = 2295
SUM_LIMIT     = 1 << 25
CODE_MAX      = 0x3FFF
REC_MASK      = (1 << 46) - 1
DMA_BEATS     = ROWS // 2
DMA_COL_LSB   = 46
DMA_SOF       = 56
DMA_EOF       = 57
DMA_TAG_LSB   = 58
TAGS          = 4

FLAG_LAST     = 1
FLAG_SOF      = 2
FLAG_EOF      = 4

REG_CTRL      = 0x04
REG_ECHO_MIN  = 0x08
REG_AMB_TOL   = 0x0C
REG_PEAK_MIN  = 0x10
REG_RANGE_CFG = 0x14
REG_STATUS    = 0x18

REG_RESET = {
    REG_CTRL:      0x00000000,
    REG_ECHO_MIN:  0x00000100,
    REG_AMB_TOL:   0x00002000,
    REG_PEAK_MIN:  0x00000010,
    REG_RANGE_CFG: 0x00020203,
}

REG_MASK = {
    REG_CTRL:      0x00000001,
    REG_ECHO_MIN:  0x00FFFFFF,
    REG_AMB_TOL:   0x00FFFFFF,
    REG_PEAK_MIN:  0x00000FFF,
    REG_RANGE_CFG: 0x000F3F3F,
}

# Masks and dumps list the 3x3 neighbours by column c-1, c, c+1, each by row r-1, r, r+1
NEIGHBOURS = [(dc, dr) for dc in (-1, 0, 1) for dr in (-1, 0, 1)]

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
PKG_PATH  = os.path.join(MODEL_DIR, "..", "rtl", "lrp_pkg.sv")


def package_candidates(path=PKG_PATH):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no CANDIDATES localparam in {path}")
    value = int(match.group(1))
    if not 3 <= value <= 6:
        raise ValueError(f"CANDIDATES {value} outside 3 to 6")
    return value


# ============================================================================
# Score code and squarer
# ============================================================================

def sq(value):
    return (value >> 1) * (value >> 1)


def score_code(total):
    if total >= SUM_LIMIT:
        return CODE_MAX
    if total < 1024:
        return total
    power = total.bit_length() - 1
    mantissa = (total >> (power - 10)) & 1023
    return ((power - 9) << 10) | mantissa


def score_codes(totals):
    totals = np.asarray(totals, dtype=np.int64)
    power = np.frexp(totals.astype(np.float64))[1].astype(np.int64) - 1
    shift = np.maximum(power - 10, 0)
    mantissa = (totals >> shift) & 1023
    codes = np.where(power >= 10, ((power - 9) << 10) | mantissa, totals)
    return np.where(totals >= SUM_LIMIT, CODE_MAX, codes)


# ============================================================================
# Frame settings
# ============================================================================

@dataclass
class Settings:
    prior_en: int = 0
    echo_min: int = 0x100
    amb_tol: int = 0x2000
    peak_min: int = 0x10
    ks_slope: int = 3
    ks_min: int = 2
    kp_slope: int = 2

    @classmethod
    def from_regs(cls, regs):
        range_cfg = regs[REG_RANGE_CFG]
        return cls(prior_en=regs[REG_CTRL] & 1,
                   echo_min=regs[REG_ECHO_MIN] & 0xFFFFFF,
                   amb_tol=regs[REG_AMB_TOL] & 0xFFFFFF,
                   peak_min=regs[REG_PEAK_MIN] & 0xFFF,
                   ks_slope=range_cfg & 0x3F,
                   ks_min=(range_cfg >> 8) & 0x3F,
                   kp_slope=(range_cfg >> 16) & 0xF)

    def ks(self, range_bin):
        return max((range_bin * self.ks_slope) >> 8, self.ks_min)


def apply_writes(regs, writes):
    regs = dict(regs)
    for addr, data in writes:
        if addr in REG_MASK:
            regs[addr] = data & REG_MASK[addr]
    return regs


# ============================================================================
# Records, windows and formats
# ============================================================================

@dataclass
class Record:
    valid: int = 0
    confirmed: int = 0
    range_bin: int = 0
    motion: int = 0
    intensity: int = 0
    code: int = 0

    @classmethod
    def unpack(cls, word):
        motion = (word >> 26) & 0xFF
        if motion >= 128:
            motion -= 256
        return cls(valid=(word >> 45) & 1,
                   confirmed=(word >> 44) & 1,
                   range_bin=(word >> 34) & 1023,
                   motion=motion,
                   intensity=(word >> 14) & 0xFFF,
                   code=word & 0x3FFF)

    def pack(self):
        if not self.valid:
            return 0
        return ((1 << 45) | (self.confirmed << 44) | (self.range_bin << 34) |
                ((self.motion & 0xFF) << 26) | (self.intensity << 14) | self.code)


INVALID_WINDOW = (0, 0, 0)


def record_window(record, settings, motion=True):
    if not record.valid:
        return INVALID_WINDOW
    half = settings.ks(record.range_bin)
    centre = record.range_bin
    if motion:
        half += (settings.kp_slope * abs(record.motion)) >> 2
        centre += record.motion
    low = centre - half
    high = centre + half
    if high < 0 or low > BINS - 1:
        return INVALID_WINDOW
    return (1, max(low, 0), min(high, BINS - 1))


def window_holds(window, range_bin):
    return window[0] == 1 and window[1] <= range_bin <= window[2]


def pixel_windows(records, column, row, settings, windows):
    own = records[column][row]
    up = records[column][row - 1] if row > 0 else Record()
    down = records[column][row + 1] if row < ROWS - 1 else Record()

    if up.valid and (not down.valid or up.code >= down.code):
        reliable, other = up, down
    else:
        reliable, other = down, up

    entries = [record_window(own, settings),
               record_window(reliable, settings),
               record_window(other, settings),
               record_window(own, settings, motion=False)]
    return entries[:windows]


def point_word(column, row, choice=None, code=0, intensity=0, range_bin=0):
    word = ((column & 1023) << 5) | row
    if choice is not None:
        word |= (1 << 54) | (choice << 51) | (code << 37) | (intensity << 25) | (range_bin << 15)
    return word


def frame_tag(number):
    """Tag of the records that frame `number` after rst_n writes. The frame
    reads the records tagged frame_tag(number - 1)."""
    return number % TAGS


def dma_beats(words, column, tag, last=False):
    index = column & 1023
    header = ((index << DMA_COL_LSB) | (int(index == 0) << DMA_SOF) | (int(last) << DMA_EOF) |
              ((tag % TAGS) << DMA_TAG_LSB))
    beats = []
    for beat in range(DMA_BEATS):
        data = words[2 * beat] | header | (words[2 * beat + 1] << 64)
        beats.append((data, 1 if beat == DMA_BEATS - 1 else 0))
    return beats


# ============================================================================
# Event stream parsing and framing errors
# ============================================================================

@dataclass
class ParsedStream:
    frames: list = field(default_factory=list)
    frame_err: int = 0
    discarded: int = 0
    unfinished: int = 0


def parse_events(data, flags):
    data = np.asarray(data, dtype=np.uint8).reshape(-1, ROWS)
    flags = np.asarray(flags, dtype=np.int64)
    parsed = ParsedStream()
    frame = None
    taken = 0
    start = 0

    def event_array(first, count):
        event = np.zeros((EVENT_BEATS, ROWS), dtype=np.uint8)
        event[:count] = data[first:first + count]
        return event

    def close():
        parsed.frames.append(np.stack(frame))

    for index in range(len(flags)):
        last = flags[index] & FLAG_LAST
        sof = flags[index] & FLAG_SOF
        eof = flags[index] & FLAG_EOF

        if frame is None:
            if not sof:
                parsed.discarded += 1
                continue
            frame = []
            taken = 0
        elif sof:
            parsed.frame_err = 1
            if taken > 0:
                frame.append(event_array(start, taken))
            close()
            frame = []
            taken = 0

        if taken == 0:
            start = index
        taken += 1

        if last:
            frame.append(event_array(start, taken))
            if taken < EVENT_BEATS:
                parsed.frame_err = 1
                close()
                frame = None
            elif eof:
                close()
                frame = None
            taken = 0
        elif taken == EVENT_BEATS:
            parsed.frame_err = 1
            frame.append(event_array(start, taken))
            close()
            frame = None
            taken = 0

    if frame is not None:
        parsed.unfinished = 1
    return parsed


# ============================================================================
# DMA-in column reads
# ============================================================================

@dataclass
class ColumnRead:
    records: list
    position: int
    error: int = 0
    clamped: int = 0
    frame_end: int = 0
    discarded: int = 0
    newer: int = 0
    taken: int = 0


def invalid_column():
    return [Record() for _ in range(ROWS)]


def read_prior_column(beats, position, column, tag):
    """One column read of the records tagged `tag`, from beat `position` on."""
    index = column & 1023
    flag = 1 if index == 0 else 0
    words = [0] * ROWS
    error = 0
    clamped = 0
    count = 0
    discarded = 0

    while True:
        if position >= len(beats):
            raise ValueError(f"DMA-in stream ends inside the read of column {column}")
        data, tlast = beats[position]

        # Age 0 is the frame's own tag, 1 and 2 an older frame's, 3 the next frame's
        age = (tag - ((data >> DMA_TAG_LSB) & (TAGS - 1))) % TAGS
        if age == TAGS - 1:
            return ColumnRead(invalid_column(), position, int(count > 0), 0, 0, discarded, 1, count)
        position += 1
        if age:
            discarded += 1
            continue

        if ((data >> DMA_COL_LSB) & 1023) != index or ((data >> DMA_SOF) & 1) != flag:
            error = 1
        if count < DMA_BEATS:
            words[2 * count] = data & REC_MASK
            words[2 * count + 1] = (data >> 64) & REC_MASK
        count += 1
        if tlast:
            if count != DMA_BEATS:
                error = 1
            break
        if count == DMA_BEATS:
            error = 1

    frame_end = (data >> DMA_EOF) & 1
    if error:
        return ColumnRead(invalid_column(), position, error, 0, frame_end, discarded, 0, count)

    records = []
    for word in words:
        record = Record.unpack(word)
        if record.intensity > INT_MAX:
            record.intensity = INT_MAX
            clamped += record.valid
        records.append(record)
    return ColumnRead(records, position, error, clamped, frame_end, discarded, 0, count)


@dataclass
class PriorFrame:
    records: list
    error: int = 0
    errors: int = 0
    clamped: int = 0
    skipped: int = 0
    discarded: int = 0


class PriorReader:
    """DMA-in reads of successive frames, frame 0 being the first after rst_n."""

    def __init__(self, beats, frame=0):
        self.beats = beats
        self.position = 0
        self.frame = frame

    def read_frame(self, columns, prior_en=1):
        tag = frame_tag(self.frame - 1)
        self.frame += 1
        frame = PriorFrame(records=[])
        if not prior_en:
            frame.records = [invalid_column() for _ in range(columns)]
            return frame

        ended = False
        for c in range(columns):
            if ended:
                frame.records.append(invalid_column())
                frame.skipped += 1
                continue
            read = read_prior_column(self.beats, self.position, c, tag)
            self.position = read.position
            ended = read.frame_end or read.newer
            frame.records.append(read.records)
            frame.error |= read.error
            frame.errors += read.error
            frame.clamped += read.clamped
            frame.discarded += read.discarded
            frame.skipped += read.taken == 0
        return frame


# ============================================================================
# Admission, sums and candidates (partition)
# ============================================================================

def split_events(events):
    beats = events.astype(np.int64)
    amb = beats[:, 0, :] | (beats[:, 1, :] << 8) | (beats[:, 2, :] << 16)
    echo = beats[:, 3, :] | (beats[:, 4, :] << 8) | (beats[:, 5, :] << 16)
    bins = np.ascontiguousarray(beats[:, HEADER_BEATS:, :].transpose(0, 2, 1))
    return amb, echo, bins


def neighbour_sums(amb, echo, bins, settings):
    columns = amb.shape[0]
    inside = np.zeros((columns + 2, ROWS + 2), dtype=bool)
    inside[1:-1, 1:-1] = True
    amb_pad = np.zeros((columns + 2, ROWS + 2), dtype=np.int64)
    amb_pad[1:-1, 1:-1] = amb
    echo_pad = np.zeros((columns + 2, ROWS + 2), dtype=np.int64)
    echo_pad[1:-1, 1:-1] = echo
    bins_pad = np.zeros((columns + 2, ROWS + 2, BINS), dtype=np.int64)
    bins_pad[1:-1, 1:-1] = bins

    admitted = np.zeros((columns, ROWS, len(NEIGHBOURS)), dtype=bool)
    sums = np.zeros((columns, ROWS, BINS), dtype=np.int64)
    amb_sum = np.zeros((columns, ROWS), dtype=np.int64)

    for slot, (dc, dr) in enumerate(NEIGHBOURS):
        cols = slice(1 + dc, 1 + dc + columns)
        rows = slice(1 + dr, 1 + dr + ROWS)
        admit = (inside[cols, rows]
                 & (echo_pad[cols, rows] >= settings.echo_min)
                 & (np.abs(amb_pad[cols, rows] - amb) <= settings.amb_tol))
        admitted[:, :, slot] = admit
        sums += np.where(admit[:, :, None], bins_pad[cols, rows], 0)
        amb_sum += np.where(admit, amb_pad[cols, rows], 0)

    level = amb_sum >> 10
    above = np.where(sums > level[:, :, None], sums - level[:, :, None], 0)
    return admitted, level, above


def peak_keys(above, peak_min):
    padded = np.zeros(above.shape[:-1] + (BINS + 2,), dtype=np.int64)
    padded[..., 1:-1] = above
    peak = (padded[..., :-2] < above) & (above >= padded[..., 2:]) & (above >= peak_min)
    order = BINS - 1 - np.arange(BINS)
    return np.where(peak, above * BINS + order, -1)


def strongest(keys):
    index = np.argmax(keys, axis=-1)
    best = np.take_along_axis(keys, index[..., None], axis=-1)[..., 0]
    return best >= 0, index, np.where(best >= 0, best >> 10, 0)


def find_candidates(above, windows, peak_min, candidates):
    """Candidates of every pixel as (valid, range, intensity), last axis of 3.

    windows holds (valid, lo, hi) for windows 1 to candidates-2."""
    keys = peak_keys(above, peak_min)
    result = np.zeros(above.shape[:-1] + (candidates, 3), dtype=np.int64)

    valid, index, level = strongest(keys)
    result[..., 0, :] = np.stack([valid, np.where(valid, index, 0), level], axis=-1)

    second = keys.copy()
    np.put_along_axis(second, index[..., None], -1, axis=-1)
    valid, index, level = strongest(second)
    result[..., 1, :] = np.stack([valid, np.where(valid, index, 0), level], axis=-1)

    bins = np.arange(BINS)
    for slot in range(candidates - 2):
        win = windows[..., slot, :]
        inside = ((win[..., 0:1] == 1) & (bins >= win[..., 1:2]) & (bins <= win[..., 2:3]))
        valid, index, level = strongest(np.where(inside, keys, -1))
        result[..., 2 + slot, :] = np.stack([valid, np.where(valid, index, 0), level], axis=-1)
    return result


# ============================================================================
# Frame processing (partition and top)
# ============================================================================

@dataclass
class FrameResult:
    columns: int
    admitted: np.ndarray
    level: np.ndarray
    windows: np.ndarray
    cands: np.ndarray
    sums: list
    best: list
    points: list
    records: list


def process_frame(events, settings, prior, candidates):
    amb, echo, bins = split_events(events)
    columns = events.shape[0]
    admitted, level, above = neighbour_sums(amb, echo, bins, settings)

    windows = np.zeros((columns, ROWS, candidates - 2, 3), dtype=np.int64)
    record_windows = [[record_window(prior[c][r], settings) for r in range(ROWS)]
                      for c in range(columns)]
    for c in range(columns):
        for r in range(ROWS):
            windows[c, r] = pixel_windows(prior, c, r, settings, candidates - 2)

    cands = find_candidates(above, windows, settings.peak_min, candidates)
    pairs = [[[(int(cands[c, r, a, 1]), int(cands[c, r, a, 2]))
               for a in range(2) if cands[c, r, a, 0]]
              for r in range(ROWS)] for c in range(columns)]

    sums = [[None] * ROWS for _ in range(columns)]
    best = [[None] * ROWS for _ in range(columns)]
    points = []
    records = []

    for c in range(columns):
        column_records = []
        for r in range(ROWS):
            neighbours = [(c + dc, r + dr) for dc, dr in NEIGHBOURS
                          if 0 <= c + dc < columns and 0 <= r + dr < ROWS]
            own_ranges = [range_bin for range_bin, _ in pairs[c][r]]
            totals = []
            for a in range(candidates):
                if not cands[c, r, a, 0]:
                    totals.append(None)
                    continue
                range_bin = int(cands[c, r, a, 1])
                intensity = int(cands[c, r, a, 2])
                half = settings.ks(range_bin)
                total = 0

                for nc, nr in neighbours:
                    for peak_rng, peak_int in pairs[nc][nr]:
                        if abs(peak_rng - range_bin) <= half:
                            total += sq(peak_int)
                    record = prior[nc][nr]
                    if window_holds(record_windows[nc][nr], range_bin):
                        total += sq(record.intensity) * (2 if record.confirmed else 1)

                if a >= 2 and range_bin not in own_ranges:
                    total += sq(intensity)
                totals.append(total)

            choice = None
            for a, total in enumerate(totals):
                if total is not None and (choice is None or total > totals[choice]):
                    choice = a
            sums[c][r] = totals
            best[c][r] = choice

            if choice is None:
                points.append(point_word(c, r))
                column_records.append(0)
                continue

            range_bin = int(cands[c, r, choice, 1])
            intensity = int(cands[c, r, choice, 2])
            code = score_code(totals[choice])
            points.append(point_word(c, r, choice, code, intensity, range_bin))

            record = Record(valid=1, range_bin=range_bin, intensity=intensity, code=code)
            own = prior[c][r]
            if window_holds(record_windows[c][r], range_bin):
                record.confirmed = 1
                record.motion = min(max(range_bin - own.range_bin, -128), 127)
            column_records.append(record.pack())
        records.append(column_records)

    return FrameResult(columns, admitted, level, windows, cands, sums, best, points, records)


# ============================================================================
# Whole stream
# ============================================================================

@dataclass
class Result:
    points: list = field(default_factory=list)
    dmo: list = field(default_factory=list)
    status: int = 0
    dmi_used: int = 0
    frames: list = field(default_factory=list)
    settings: list = field(default_factory=list)
    priors: list = field(default_factory=list)
    stats: dict = field(default_factory=dict)


def run_model(data, flags, dmi, regs_before, regs_during, candidates=None, keep=False):
    if candidates is None:
        candidates = package_candidates()
    parsed = parse_events(data, flags)
    result = Result()
    stats = dict(frames=0, columns=0, discarded=parsed.discarded, unfinished=parsed.unfinished,
                 prior_valid=0, clamped=0, dmi_errors=0, dmi_skipped=0, dmi_discarded=0,
                 window_valid=0, window_only=0, window_wins=0, valid_points=0, confirmed=0,
                 moving=0)

    regs = apply_writes(REG_RESET, regs_before)
    reader = PriorReader(dmi)
    frame_err = parsed.frame_err
    dmi_err = 0

    for number, events in enumerate(parsed.frames):
        if number == 1:
            regs = apply_writes(regs, regs_during)
        settings = Settings.from_regs(regs)
        columns = events.shape[0]

        read = reader.read_frame(columns, settings.prior_en)
        prior = read.records
        dmi_err |= read.error
        stats["dmi_errors"] += read.errors
        stats["clamped"] += read.clamped
        stats["dmi_skipped"] += read.skipped
        stats["dmi_discarded"] += read.discarded
        stats["prior_valid"] += sum(record.valid for records in prior for record in records)

        frame = process_frame(events, settings, prior, candidates)
        result.points.extend(frame.points)
        for c in range(columns):
            result.dmo.extend(dma_beats(frame.records[c], c, frame_tag(number),
                                        last=c == columns - 1))

        stats["frames"] += 1
        stats["columns"] += columns
        for c in range(columns):
            for r in range(ROWS):
                ranges = [int(frame.cands[c, r, a, 1]) for a in range(2) if frame.cands[c, r, a, 0]]
                for a in range(2, candidates):
                    if frame.cands[c, r, a, 0]:
                        stats["window_valid"] += 1
                        stats["window_only"] += int(frame.cands[c, r, a, 1]) not in ranges
                choice = frame.best[c][r]
                if choice is not None:
                    stats["valid_points"] += 1
                    if choice >= 2 and int(frame.cands[c, r, choice, 1]) not in ranges:
                        stats["window_wins"] += 1
                record = Record.unpack(frame.records[c][r])
                stats["confirmed"] += record.confirmed
                stats["moving"] += record.motion != 0

        if keep:
            result.frames.append(frame)
            result.settings.append(settings)
            result.priors.append(prior)

    result.status = frame_err | (dmi_err << 1)
    result.dmi_used = reader.position
    result.stats = stats
    return result


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(text)
    return values


def load_case(folder):
    lines = read_hex(os.path.join(folder, "events.hex"))
    flags = np.array([int(line[0], 16) for line in lines], dtype=np.int64)
    packed = bytes.fromhex("".join(line[1:] for line in lines))
    data = np.frombuffer(packed, dtype=np.uint8).reshape(-1, ROWS)[:, ::-1]

    dmi = []
    for line in read_hex(os.path.join(folder, "dmi.hex")):
        value = int(line, 16)
        dmi.append((value & ((1 << 128) - 1), value >> 128))

    def writes(name):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            return []
        return [(int(line, 16) >> 32, int(line, 16) & 0xFFFFFFFF) for line in read_hex(path)]

    return data, flags, dmi, writes("regs.hex"), writes("regs_mid.hex")


def compare_case(folder, result):
    misses = []
    counts = [int(line, 16) for line in read_hex(os.path.join(folder, "counts.hex"))]
    points = [int(line, 16) for line in read_hex(os.path.join(folder, "points.hex"))]
    dmo = [int(line, 16) for line in read_hex(os.path.join(folder, "dmo.hex"))]
    dmo_model = [(tlast << 128) | data for data, tlast in result.dmo]

    if points != result.points:
        misses.append(f"points differ ({len(points)} expected, {len(result.points)} modelled)")
    if dmo != dmo_model:
        misses.append(f"DMA-out differs ({len(dmo)} expected, {len(dmo_model)} modelled)")
    if counts[2] != len(result.points) or counts[3] != len(result.dmo):
        misses.append("counts.hex point or DMA-out count differs")
    if counts[1] != result.dmi_used:
        misses.append(f"DMA-in beats {counts[1]} listed, {result.dmi_used} read")
    if counts[6] != result.status:
        misses.append(f"STATUS {counts[6]} expected, {result.status} modelled")
    return misses


# ============================================================================
# Debug dump
# ============================================================================

def write_dump(folder, result, candidates):
    os.makedirs(folder, exist_ok=True)
    for number, frame in enumerate(result.frames):
        settings = result.settings[number]
        for c in range(frame.columns):
            path = os.path.join(folder, f"frame{number:02d}_col{c:04d}.txt")
            with open(path, "w") as handle:
                handle.write(f"# frame {number} column {c} candidates {candidates} {settings}\n")
                handle.write("# adm: 3x3 admission, columns c-1,c,c+1 each rows r-1,r,r+1\n")
                handle.write("# candA=valid,range,intensity sumA=26-bit sum (- if invalid)"
                             " winW=valid,lo,hi prior=V,C,D,dD,I,S best=chosen index\n")
                for r in range(ROWS):
                    fields = [f"col={c}", f"row={r}",
                              "adm=" + "".join("1" if bit else "0" for bit in frame.admitted[c, r]),
                              f"level={frame.level[c, r]}"]
                    for a in range(candidates):
                        valid, range_bin, intensity = frame.cands[c, r, a]
                        total = frame.sums[c][r][a]
                        fields.append(f"cand{a}={valid},{range_bin},{intensity}")
                        fields.append(f"sum{a}={'-' if total is None else total}")
                    for w in range(candidates - 2):
                        valid, low, high = frame.windows[c, r, w]
                        fields.append(f"win{w + 1}={valid},{low},{high}")
                    own = result.priors[number][c][r]
                    fields.append(f"prior={own.valid},{own.confirmed},{own.range_bin},{own.motion},"
                                  f"{own.intensity},{own.code}")
                    choice = frame.best[c][r]
                    fields.append(f"best={'-' if choice is None else choice}")
                    fields.append(f"point={frame.points[c * ROWS + r]:016x}")
                    fields.append(f"next={frame.records[c][r]:012x}")
                    handle.write(" ".join(fields) + "\n")


# ============================================================================
# Command line
# ============================================================================

def format_stats(name, beats, result):
    stats = result.stats
    return (f"{name:<11} beats {beats:6d}  frames {stats['frames']}  columns {stats['columns']:3d}  "
            f"points {len(result.points):5d}  valid {stats['valid_points']:5d}  "
            f"prior {stats['prior_valid']:4d}  window {stats['window_valid']:5d}  "
            f"window-only {stats['window_only']:4d}  window wins {stats['window_wins']:3d}  "
            f"confirmed {stats['confirmed']:4d}  moving {stats['moving']:4d}  "
            f"clamped {stats['clamped']:3d}  dmi errors {stats['dmi_errors']:2d}  "
            f"skipped {stats['dmi_skipped']:2d}  discarded {stats['dmi_discarded']:3d}  "
            f"status {result.status}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kankakee-LRP reference model")
    parser.add_argument("--case", required=True, help="case folder")
    parser.add_argument("--dump", help="write per-frame, per-column debug files here")
    parser.add_argument("--candidates", type=int, help="override CANDIDATES of the package")
    parser.add_argument("--no-check", action="store_true", help="skip comparing with the expected files")
    args = parser.parse_args(argv)

    candidates = args.candidates or package_candidates()
    data, flags, dmi, before, during = load_case(args.case)
    result = run_model(data, flags, dmi, before, during, candidates, keep=bool(args.dump))
    print(format_stats(os.path.basename(os.path.normpath(args.case)), len(flags), result))

    if args.dump:
        write_dump(args.dump, result, candidates)

    if args.no_check:
        return 0
    misses = compare_case(args.case, result)
    for miss in misses:
        print(f"MISMATCH: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
