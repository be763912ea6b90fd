# ============================================================================
# test_lrp_model.py
# Tests of the Kankakee-LRP reference model
# ============================================================================

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lrp_model as lrp  # noqa: E402

CASES_DIR = os.path.join(lrp.MODEL_DIR, "..", "tests", "cases")
CASE_NAMES = ["workload", "stall", "reset_a", "reset_b", "framing", "widths",
              "regs_mid", "dmi_offset", "directed"]


# ============================================================================
# Score code
# ============================================================================

def code_order_misses(encoder, chunk=1 << 22):
    misses = []
    previous = 0
    for start in range(0, 1 << 26, chunk):
        totals = np.arange(start, start + chunk, dtype=np.int64)
        codes = np.asarray(encoder(totals))
        if codes[0] < previous or np.any(np.diff(codes) < 0):
            misses.append(f"order lost in [{start}, {start + chunk})")
        if np.any((codes == 0) & (totals != 0)):
            misses.append(f"zero code for a non-zero sum in [{start}, {start + chunk})")
        if np.any(codes > lrp.CODE_MAX):
            misses.append(f"code above 14 bits in [{start}, {start + chunk})")
        previous = int(codes[-1])
    return misses


def broken_codes(totals):
    codes = lrp.score_codes(totals)
    power = np.frexp(totals.astype(np.float64))[1].astype(np.int64) - 1
    wrong = ((power - 9) << 10) | ((totals >> np.maximum(power - 11, 0)) & 1023)
    return np.where((totals >= 4096) & (totals < lrp.SUM_LIMIT), wrong, codes)


def test_code_keeps_order_over_26_bits():
    assert code_order_misses(lrp.score_codes) == []


def test_code_order_check_catches_broken_encoder():
    assert code_order_misses(broken_codes) != []


def test_code_exact_below_2048_and_saturates():
    totals = np.arange(2048)
    assert np.array_equal(lrp.score_codes(totals), totals)
    assert lrp.score_code(1 << 25) == 0x3FFF
    assert lrp.score_code((1 << 26) - 1) == 0x3FFF
    assert lrp.score_code((1 << 25) - 1) == 0x3FFF
    assert lrp.score_code(2048) == (2 << 10)
    assert lrp.score_code(3071) == (2 << 10) | 511


def test_scalar_and_array_codes_agree():
    samples = sorted({(1 << p) + d for p in range(27) for d in (-1, 0, 1)} | {0, 12345, 9725})
    samples = [s for s in samples if 0 <= s < (1 << 26)]
    assert [lrp.score_code(s) for s in samples] == list(lrp.score_codes(np.array(samples)))


def test_worst_case_sum_fits_26_bits():
    assert lrp.sq(2295) == 1147 ** 2
    assert 37 * 1147 ** 2 == 48_677_533
    assert 48_677_533 < (1 << 26)


# ============================================================================
# Frames
# ============================================================================

def blank_frame(columns):
    return np.zeros((columns, lrp.EVENT_BEATS, lrp.ROWS), dtype=np.uint8)


def set_totals(events, column, row, amb, echo):
    for byte in range(3):
        events[column, byte, row] = (amb >> (8 * byte)) & 0xFF
        events[column, 3 + byte, row] = (echo >> (8 * byte)) & 0xFF


def set_bin(events, column, row, index, count):
    events[column, lrp.HEADER_BEATS + index, row] = count


def invalid_prior(columns):
    return [[lrp.Record() for _ in range(lrp.ROWS)] for _ in range(columns)]


# ============================================================================
# Scores
# ============================================================================

def test_design_review_worked_case():
    events = blank_frame(1)
    for row in range(lrp.ROWS):
        set_totals(events, 0, row, 0 if row == 5 else 1 << 20, 0)
    set_totals(events, 0, 5, 0, 1000)
    set_bin(events, 0, 5, 100, 180)
    set_bin(events, 0, 5, 700, 190)
    set_bin(events, 0, 5, 402, 170)

    settings = lrp.Settings(echo_min=16, amb_tol=0)
    prior = invalid_prior(1)
    prior[0][5] = lrp.Record(valid=1, range_bin=400, intensity=100, code=50)
    frame = lrp.process_frame(events, settings, prior, 4)

    assert list(frame.cands[0, 5, 2]) == [1, 402, 170]
    assert frame.sums[0][5][2] == 85 ** 2 + 2500 == 9725
    assert frame.sums[0][5][1] == 8100
    assert frame.best[0][5] == 2

    record = lrp.Record.unpack(frame.records[0][5])
    assert (record.valid, record.confirmed, record.range_bin, record.motion) == (1, 1, 402, 2)
    assert record.code == lrp.score_code(9725)


def test_worst_case_sum_reached_and_saturated():
    events = blank_frame(5)
    for column in range(5):
        for row in range(10, 15):
            set_totals(events, column, row, 0, 765)
            for index in (400, 402, 404):
                set_bin(events, column, row, index, 255)

    settings = lrp.Settings(echo_min=16, amb_tol=0, peak_min=12, ks_slope=3, ks_min=0, kp_slope=0)
    prior = invalid_prior(5)
    for column in range(5):
        for row in range(10, 15):
            prior[column][row] = lrp.Record(valid=1, confirmed=1, range_bin=300, motion=106,
                                            intensity=lrp.INT_MAX, code=1)
    frame = lrp.process_frame(events, settings, prior, 4)

    assert frame.sums[2][12][2] == 48_677_533
    assert frame.best[2][12] == 2
    point = frame.points[2 * lrp.ROWS + 12]
    assert (point >> 37) & 0x3FFF == 0x3FFF


def test_confirmed_record_counts_twice():
    events = blank_frame(1)
    set_totals(events, 0, 3, 0, 500)
    set_bin(events, 0, 3, 300, 100)
    settings = lrp.Settings(echo_min=16)
    scores = []
    for confirmed in (0, 1):
        prior = invalid_prior(1)
        prior[0][3] = lrp.Record(valid=1, confirmed=confirmed, range_bin=300, intensity=60)
        frame = lrp.process_frame(events, settings, prior, 4)
        scores.append(frame.sums[0][3][0])
    assert scores == [3 * 2500 + 900, 3 * 2500 + 1800]


def test_invalid_point_holds_row_and_column():
    frame = lrp.process_frame(blank_frame(2), lrp.Settings(), invalid_prior(2), 4)
    assert frame.points[lrp.ROWS + 7] == (1 << 5) | 7
    assert frame.records[1][7] == 0
    assert lrp.point_word(1025, 31) == (1 << 5) | 31


def test_admission_and_level():
    events = blank_frame(2)
    for row in range(lrp.ROWS):
        for column in range(2):
            set_totals(events, column, row, 2048, 10)
    set_totals(events, 0, 4, 2048, 300)
    set_totals(events, 0, 5, 2048 + 300, 300)
    set_totals(events, 1, 5, 4096, 300)
    settings = lrp.Settings(echo_min=256, amb_tol=300)
    amb, echo, bins = lrp.split_events(events)
    admitted, level, _ = lrp.neighbour_sums(amb, echo, bins, settings)

    slot = {offset: index for index, offset in enumerate(lrp.NEIGHBOURS)}
    assert admitted[0, 5, slot[(0, 0)]]
    assert admitted[0, 5, slot[(0, -1)]]
    assert not admitted[0, 5, slot[(1, 0)]]
    assert not admitted[0, 5, slot[(-1, 0)]]
    assert level[0, 5] == (2048 + 300 + 2048) // 1024
    assert not admitted[0, 0, slot[(0, -1)]]


# ============================================================================
# Peaks and candidates
# ============================================================================

def candidates_of(levels, windows=((0, 0, 0), (0, 0, 0)), peak_min=16):
    above = np.zeros((1, lrp.BINS), dtype=np.int64)
    for index, value in levels.items():
        above[0, index] = value
    win = np.array([windows], dtype=np.int64)
    return [tuple(int(v) for v in cand) for cand in lrp.find_candidates(above, win, peak_min, 4)[0]]


def test_peak_ties_rank_lower_bin_first():
    cands = candidates_of({10: 50, 20: 50, 30: 40})
    assert cands[0] == (1, 10, 50)
    assert cands[1] == (1, 20, 50)


def test_plateau_edges_and_threshold():
    cands = candidates_of({5: 30, 6: 30, 40: 15})
    assert cands[0] == (1, 5, 30)
    assert cands[1] == (0, 0, 0)

    cands = candidates_of({0: 20, 1: 10, 1022: 10, 1023: 25})
    assert cands[0] == (1, 1023, 25)
    assert cands[1] == (1, 0, 20)


def test_window_maxima():
    levels = {100: 90, 200: 40, 210: 40, 220: 30, 500: 80}
    cands = candidates_of(levels, windows=((1, 195, 225), (1, 300, 400)))
    assert cands[2] == (1, 200, 40)
    assert cands[3] == (0, 0, 0)

    cands = candidates_of(levels, windows=((0, 195, 225), (1, 90, 110)))
    assert cands[2] == (0, 0, 0)
    assert cands[3] == (1, 100, 90)


# ============================================================================
# Windows
# ============================================================================

def test_window_clipping_and_invalid_windows():
    settings = lrp.Settings(ks_slope=3, ks_min=2, kp_slope=2)

    def window(range_bin, motion, valid=1):
        return lrp.record_window(lrp.Record(valid=valid, range_bin=range_bin, motion=motion), settings)

    assert window(400, 0) == (1, 396, 404)
    assert window(400, 8) == (1, 400, 416)
    assert window(400, -3) == (1, 392, 402)
    assert window(3, -4) == (1, 0, 3)
    assert window(1020, 6) == (1, 1012, 1023)
    assert window(0, -5) == (0, 0, 0)
    assert window(1023, 100) == (0, 0, 0)
    assert window(400, 0, valid=0) == (0, 0, 0)
    assert lrp.record_window(lrp.Record(valid=1, range_bin=400, motion=8), settings, motion=False) == (1, 396, 404)


def test_window_list_order_and_reliability():
    settings = lrp.Settings()
    column = [lrp.Record() for _ in range(lrp.ROWS)]
    column[5] = lrp.Record(valid=1, range_bin=100)
    column[4] = lrp.Record(valid=1, range_bin=300, code=20)
    column[6] = lrp.Record(valid=1, range_bin=600, code=20)
    windows = lrp.pixel_windows([column], 0, 5, settings, 4)
    assert [(low + high) // 2 for _, low, high in windows] == [100, 300, 600, 100]

    column[6].code = 21
    windows = lrp.pixel_windows([column], 0, 5, settings, 4)
    assert [(low + high) // 2 for _, low, high in windows] == [100, 600, 300, 100]

    column[4] = lrp.Record()
    windows = lrp.pixel_windows([column], 0, 5, settings, 4)
    assert windows[1] == (1, 593, 607) and windows[2] == (0, 0, 0)

    windows = lrp.pixel_windows([column], 0, 0, settings, 4)
    assert windows[0] == (0, 0, 0)


# ============================================================================
# Framing
# ============================================================================

def event_beats(fill, columns=1, eof=True, sof=True):
    data = np.full((columns * lrp.EVENT_BEATS, lrp.ROWS), fill, dtype=np.uint8)
    flags = np.zeros(columns * lrp.EVENT_BEATS, dtype=np.int64)
    if sof:
        flags[0] |= lrp.FLAG_SOF
    flags[lrp.EVENT_BEATS - 1::lrp.EVENT_BEATS] |= lrp.FLAG_LAST
    if eof:
        flags[-1] |= lrp.FLAG_EOF
    return data, flags


def parse(*pieces):
    data = np.concatenate([piece[0] for piece in pieces])
    flags = np.concatenate([piece[1] for piece in pieces])
    return lrp.parse_events(data, flags)


def test_good_frames():
    parsed = parse(event_beats(1, 3), event_beats(2, 2))
    assert [frame.shape[0] for frame in parsed.frames] == [3, 2]
    assert parsed.frame_err == 0 and parsed.discarded == 0


def test_beats_before_sof_are_discarded():
    junk = event_beats(9, 1, sof=False)
    parsed = parse((junk[0][:7], junk[1][:7]), event_beats(1, 1))
    assert parsed.discarded == 7
    assert len(parsed.frames) == 1 and parsed.frame_err == 0


def test_short_event():
    data, flags = event_beats(3, 3)
    flags[lrp.EVENT_BEATS + 10] |= lrp.FLAG_LAST
    parsed = lrp.parse_events(data, flags)
    frame = parsed.frames[0]
    assert parsed.frame_err == 1
    assert frame.shape[0] == 2
    assert np.all(frame[1, :11] == 3) and np.all(frame[1, 11:] == 0)
    assert parsed.discarded == 2 * lrp.EVENT_BEATS - 11


def test_long_event():
    data, flags = event_beats(4, 2)
    flags[-1] = 0
    extra = (np.full((3, lrp.ROWS), 7, dtype=np.uint8), np.array([0, 0, lrp.FLAG_LAST | lrp.FLAG_EOF]))
    parsed = parse((data, flags), extra, event_beats(5, 1))
    assert parsed.frame_err == 1
    assert [frame.shape[0] for frame in parsed.frames] == [2, 1]
    assert np.all(parsed.frames[0][1] == 4)
    assert parsed.discarded == 3


def test_sof_inside_event():
    data, flags = event_beats(6, 3)
    cut = lrp.EVENT_BEATS + 500
    parsed = parse((data[:cut], flags[:cut]), event_beats(8, 2))
    assert parsed.frame_err == 1
    assert [frame.shape[0] for frame in parsed.frames] == [2, 2]
    assert np.all(parsed.frames[0][1, :500] == 6) and np.all(parsed.frames[0][1, 500:] == 0)
    assert np.all(parsed.frames[1] == 8)


def test_sof_on_first_beat_of_later_event():
    parsed = parse(event_beats(1, 2, eof=False), event_beats(2, 3))
    assert parsed.frame_err == 1
    assert [frame.shape[0] for frame in parsed.frames] == [2, 3]


def test_one_beat_event_with_sof_and_last():
    one = (np.full((1, lrp.ROWS), 5, dtype=np.uint8), np.array([lrp.FLAG_SOF | lrp.FLAG_LAST]))
    parsed = parse(one, event_beats(2, 1))
    assert parsed.frame_err == 1
    assert [frame.shape[0] for frame in parsed.frames] == [1, 1]
    assert np.all(parsed.frames[0][0, 0] == 5) and np.all(parsed.frames[0][0, 1:] == 0)


def test_eof_read_only_at_event_end():
    data, flags = event_beats(1, 2)
    flags[100] |= lrp.FLAG_EOF
    parsed = lrp.parse_events(data, flags)
    assert parsed.frame_err == 0
    assert [frame.shape[0] for frame in parsed.frames] == [2]


def test_unfinished_frame_gives_no_output():
    data, flags = event_beats(1, 2, eof=False)
    parsed = lrp.parse_events(data, flags)
    assert parsed.frames == [] and parsed.unfinished == 1


# ============================================================================
# DMA-in checks
# ============================================================================

# Records that frame 0 after rst_n reads
FIRST_TAG = 3


def column_words(intensity=100):
    return [lrp.Record(valid=1, range_bin=10 + row, intensity=intensity).pack() for row in range(lrp.ROWS)]


def test_dmi_good_read_and_clamp():
    beats = lrp.dma_beats(column_words(4095), 0, FIRST_TAG)
    read = lrp.read_prior_column(beats, 0, 0, FIRST_TAG)
    assert (read.position, read.error, read.clamped, read.frame_end) == (16, 0, 32, 0)
    assert read.records[31].range_bin == 41 and read.records[31].intensity == lrp.INT_MAX


def test_dmi_wrong_column_and_flag():
    beats = lrp.dma_beats(column_words(), 1, FIRST_TAG)
    read = lrp.read_prior_column(beats, 0, 2, FIRST_TAG)
    assert (read.position, read.error) == (16, 1)
    assert not any(record.valid for record in read.records)

    beats = lrp.dma_beats(column_words(), 3, FIRST_TAG)
    beats[4] = (beats[4][0] | (1 << 56), 0)
    read = lrp.read_prior_column(beats, 0, 3, FIRST_TAG)
    assert read.error == 1 and not any(record.valid for record in read.records)


def test_dmi_early_tlast_then_back_in_step():
    beats = lrp.dma_beats(column_words(), 0, FIRST_TAG)[:10]
    beats[-1] = (beats[-1][0], 1)
    beats += lrp.dma_beats(column_words(), 1, FIRST_TAG)
    read = lrp.read_prior_column(beats, 0, 0, FIRST_TAG)
    assert (read.position, read.error) == (10, 1)
    read = lrp.read_prior_column(beats, read.position, 1, FIRST_TAG)
    assert (read.position, read.error) == (26, 0)
    assert all(record.valid for record in read.records)


def test_dmi_missing_tlast_reads_on():
    beats = lrp.dma_beats(column_words(), 0, FIRST_TAG)
    beats[15] = (beats[15][0], 0)
    beats += lrp.dma_beats(column_words(), 0, FIRST_TAG)[:3]
    beats[-1] = (beats[-1][0], 1)
    read = lrp.read_prior_column(beats, 0, 0, FIRST_TAG)
    assert (read.position, read.error) == (19, 1)
    assert not any(record.valid for record in read.records)


def test_dmi_frame_end_flag_comes_from_the_tlast_beat():
    beats = lrp.dma_beats(column_words(), 2, FIRST_TAG, last=True)
    assert all((data >> 57) & 1 for data, _ in beats)
    beats[15] = (beats[15][0] & ~(1 << 57), 1)
    assert lrp.read_prior_column(beats, 0, 2, FIRST_TAG).frame_end == 0
    beats = lrp.dma_beats(column_words(), 2, FIRST_TAG)
    beats[15] = (beats[15][0] | (1 << 57), 1)
    assert lrp.read_prior_column(beats, 0, 2, FIRST_TAG).frame_end == 1


@pytest.mark.parametrize("tag", range(lrp.TAGS))
def test_dmi_older_tags_dropped_in_mid_read(tag):
    # The older beats carry the column's own index and a tlast, so that taking
    # any of them would fail the read
    own = lrp.dma_beats(column_words(), 2, tag, last=True)
    older = [beat for age in (1, 2) for beat in lrp.dma_beats(column_words(555), 2, tag - age)[-3:]]
    beats = older + own[:6] + older + own[6:]
    read = lrp.read_prior_column(beats, 0, 2, tag)
    assert (read.position, read.error, read.discarded) == (len(beats), 0, 2 * len(older))
    assert (read.frame_end, read.newer, read.taken) == (1, 0, lrp.DMA_BEATS)
    assert [record.intensity for record in read.records] == [100] * lrp.ROWS


@pytest.mark.parametrize("tag", range(lrp.TAGS))
def test_dmi_newer_tag_not_taken(tag):
    newer = lrp.dma_beats(column_words(), 0, tag + 1)
    read = lrp.read_prior_column(newer, 0, 0, tag)
    assert (read.position, read.error, read.newer, read.taken) == (0, 0, 1, 0)
    assert not any(record.valid for record in read.records)

    own = lrp.dma_beats(column_words(), 3, tag)
    read = lrp.read_prior_column(own[:7] + newer, 0, 3, tag)
    assert (read.position, read.error, read.newer, read.taken) == (7, 1, 1, 7)
    assert not any(record.valid for record in read.records)


def test_stream_that_ends_inside_a_read_is_refused():
    older = lrp.dma_beats(column_words(), 0, 1)
    with pytest.raises(ValueError):
        lrp.read_prior_column(older, 0, 0, FIRST_TAG)


def test_dmi_not_read_without_prior_enable():
    data, flags = event_beats(0, 2)
    beats = lrp.dma_beats(column_words(), 0, FIRST_TAG)
    result = lrp.run_model(data, flags, beats, [], [], 4)
    assert result.dmi_used == 0 and result.stats["prior_valid"] == 0
    assert len(result.dmo) == 2 * lrp.DMA_BEATS and result.dmo[15][1] == 1
    assert [(data >> 57) & 1 for data, _ in result.dmo] == [0] * 16 + [1] * 16

    result = lrp.run_model(data, flags, beats + lrp.dma_beats(column_words(), 1, FIRST_TAG),
                           [(lrp.REG_CTRL, 1)], [], 4)
    assert result.dmi_used == 32 and result.stats["prior_valid"] == 64


# ============================================================================
# DMA-in across frames
# ============================================================================

PRIOR_ON = [(lrp.REG_CTRL, 1)]
SPARE_BITS = ((1 << 128) - (1 << 110)) | ((1 << 64) - (1 << 60))


def lit_frame(columns):
    """One peak in every pixel, at bin 100 + 10 x column + row."""
    events = blank_frame(columns)
    for column in range(columns):
        for row in range(lrp.ROWS):
            set_totals(events, column, row, 0, 500)
            set_bin(events, column, row, 100 + 10 * column + row, 100)
    return events


def frame_events(columns, cut=None):
    """Event beats of a frame; a cut ends the frame with a short event at that column."""
    data = lit_frame(columns).reshape(-1, lrp.ROWS)
    flags = np.zeros(len(data), dtype=np.int64)
    flags[0] |= lrp.FLAG_SOF
    flags[lrp.EVENT_BEATS - 1::lrp.EVENT_BEATS] |= lrp.FLAG_LAST
    flags[-1] |= lrp.FLAG_EOF
    if cut is not None:
        end = cut * lrp.EVENT_BEATS + 500
        flags[end] |= lrp.FLAG_LAST
        data, flags = data[:end + 1], flags[:end + 1]
    return data, flags


def column_stream(columns, intensity=100, tag=FIRST_TAG, flagged=True):
    beats = []
    for column in range(columns):
        last = flagged and column == columns - 1
        beats += lrp.dma_beats(column_words(intensity), column, tag, last=last)
    return beats


def run_frames(pieces, stream, before=PRIOR_ON, during=()):
    data = np.concatenate([piece[0] for piece in pieces])
    flags = np.concatenate([piece[1] for piece in pieces])
    return lrp.run_model(data, flags, stream, before, list(during), 4, keep=True)


def chained_frames(pieces, first, damage=None):
    """Frames that each read what the frame before them wrote. damage(number,
    beats) gives the stream that carries frame `number`'s records.

    The host offers a frame's records as they are written, so a read of the
    last frame that runs past the stream meets them. A beat of that tag
    stands in for them while the frame's own records are made."""
    stream = list(first)
    written = 0
    for count in range(1, len(pieces) + 1):
        own = lrp.dma_beats([0] * lrp.ROWS, 0, lrp.frame_tag(count - 1))[:1]
        result = run_frames(pieces[:count], stream + (own if count < len(pieces) else []))
        if count < len(pieces):
            beats = result.dmo[written:]
            stream += damage(count - 1, beats) if damage else beats
            written = len(result.dmo)
    return result, stream


def frame_dmo(result, number):
    """DMA-out beats that frame `number` wrote."""
    start = sum(frame.columns for frame in result.frames[:number]) * lrp.DMA_BEATS
    return result.dmo[start:start + result.frames[number].columns * lrp.DMA_BEATS]


def stream_words(beats):
    words = []
    for data, _ in beats:
        words += [data & lrp.REC_MASK, (data >> 64) & lrp.REC_MASK]
    return [words[32 * c:32 * c + 32] for c in range(len(words) // 32)]


def prior_words(result, number):
    return [[record.pack() for record in column] for column in result.priors[number]]


def prior_count(result, number):
    return sum(record.valid for column in result.priors[number] for record in column)


def frame_end_columns(beats):
    return sorted({(data >> 46) & 1023 for data, _ in beats if (data >> 57) & 1})


def test_dmo_tags_count_frames_from_reset():
    result = run_frames([frame_events(2) for _ in range(6)], [], before=[])
    tags = [(data >> 58) & 3 for data, _ in result.dmo]
    assert tags == [number % 4 for number in range(6) for _ in range(2 * lrp.DMA_BEATS)]
    assert not any(data & SPARE_BITS for data, _ in result.dmo)


def test_frame_zero_reads_tag_three():
    stream = column_stream(2)
    result = run_frames([frame_events(2)], stream)
    assert result.status == 0 and result.dmi_used == len(stream)
    assert prior_count(result, 0) == 2 * lrp.ROWS

    # Records tagged 1 and 2 are older and dropped, those tagged 0 are frame
    # 0's own and left to frame 1
    stream = column_stream(2, 300, tag=1) + column_stream(2, 400, tag=2) + column_stream(2, tag=0)
    result = run_frames([frame_events(2), frame_events(2)], stream)
    assert result.status == 0 and result.dmi_used == len(stream)
    assert result.stats["dmi_discarded"] == 4 * lrp.DMA_BEATS
    assert result.stats["dmi_skipped"] == 2
    assert prior_count(result, 0) == 0 and prior_count(result, 1) == 2 * lrp.ROWS


@pytest.mark.parametrize("cut", [0, 2, 5])
def test_cut_frame_then_longer_frame(cut):
    first = column_stream(6)
    result, stream = chained_frames([frame_events(6, cut), frame_events(8)], first)
    written = stream[len(first):]

    assert len(written) == (cut + 1) * lrp.DMA_BEATS
    assert frame_end_columns(written) == [cut]
    assert all((data >> 57) & 1 for data, _ in written[-lrp.DMA_BEATS:])
    assert frame_end_columns(result.dmo[len(written):]) == [7]

    assert result.status == 1 and result.stats["dmi_errors"] == 0
    assert result.dmi_used == len(stream)
    assert result.stats["dmi_discarded"] == (5 - cut) * lrp.DMA_BEATS
    assert result.stats["dmi_skipped"] == 7 - cut
    read = prior_words(result, 1)
    assert read[:cut + 1] == stream_words(written)
    assert any(word for column in read for word in column)
    assert not any(word for column in read[cut + 1:] for word in column)


@pytest.mark.parametrize("cuts", [(1, 3), (3, 1)])
def test_two_cut_frames_in_a_row(cuts):
    first = column_stream(6)
    pieces = [frame_events(6, cuts[0]), frame_events(6, cuts[1]), frame_events(6)]
    result, stream = chained_frames(pieces, first)

    assert result.status == 1 and result.stats["dmi_errors"] == 0
    assert result.dmi_used == len(stream)
    assert result.stats["dmi_skipped"] == 4
    assert result.stats["dmi_discarded"] == 4 * lrp.DMA_BEATS

    for number in (1, 2):
        written = stream_words(frame_dmo(result, number - 1))
        read = prior_words(result, number)
        shared = min(len(written), len(read))
        assert read[:shared] == written[:shared]
        assert not any(word for column in read[shared:] for word in column)


def test_lost_column_zero_of_cut_frame():
    def lose(number, beats):
        return beats[lrp.DMA_BEATS:] if number == 0 else beats

    pieces = [frame_events(6, 3), frame_events(6), frame_events(6)]
    result, stream = chained_frames(pieces, column_stream(6), lose)
    assert result.status == 3 and result.dmi_used == len(stream)
    assert result.stats["dmi_errors"] == 3 and result.stats["dmi_skipped"] == 3
    assert prior_count(result, 1) == 0
    assert prior_words(result, 2) == stream_words(frame_dmo(result, 1))


def test_lost_flagged_tlast_beat():
    def lose(number, beats):
        return beats[:-1] if number == 0 else beats

    pieces = [frame_events(6, 3), frame_events(6), frame_events(6)]
    result, stream = chained_frames(pieces, column_stream(6), lose)
    assert result.status == 3 and result.dmi_used == len(stream)
    assert result.stats["dmi_errors"] == 1 and result.stats["dmi_skipped"] == 2
    read = prior_words(result, 1)
    assert read[:3] == stream_words(frame_dmo(result, 0))[:3]
    assert not any(word for column in read[3:] for word in column)
    assert prior_words(result, 2) == stream_words(frame_dmo(result, 1))


def test_duplicated_last_beat():
    def repeat(number, beats):
        return beats + beats[-1:] if number == 0 else beats

    pieces = [frame_events(6, 3), frame_events(6), frame_events(6)]
    result, stream = chained_frames(pieces, column_stream(6), repeat)
    assert result.status == 1 and result.dmi_used == len(stream)
    assert result.stats["dmi_errors"] == 0
    assert result.stats["dmi_discarded"] == 2 * lrp.DMA_BEATS + 1
    assert prior_words(result, 1)[:4] == stream_words(frame_dmo(result, 0))
    assert prior_words(result, 2) == stream_words(frame_dmo(result, 1))


def test_records_offered_for_prior_enable_low_frame():
    stream = column_stream(3, 300)
    first = run_frames([frame_events(3)], stream, before=[])
    stream += first.dmo
    result = run_frames([frame_events(3), frame_events(3)], stream, before=[], during=PRIOR_ON)
    assert result.status == 0 and result.dmi_used == len(stream)
    assert result.stats["dmi_discarded"] == 3 * lrp.DMA_BEATS
    assert prior_count(result, 0) == 0
    assert prior_words(result, 1) == stream_words(first.dmo)

    # PRIOR_EN high, low, high: the host offers frame 0's records to frame 1
    stream = column_stream(3) + column_stream(3, tag=0) + column_stream(3, 200, tag=1)
    reader = lrp.PriorReader(stream)
    reader.read_frame(3)
    frame = reader.read_frame(3, prior_en=0)
    assert (reader.position, frame.discarded, frame.skipped) == (3 * lrp.DMA_BEATS, 0, 0)
    frame = reader.read_frame(3)
    assert (reader.position, frame.discarded, frame.errors) == (len(stream), 3 * lrp.DMA_BEATS, 0)
    assert all(record.intensity == 200 for column in frame.records for record in column)


def test_prior_enable_low_between_keeps_the_leftover_records():
    # A frame that reads three of five columns, then a frame with PRIOR_EN
    # low: the next frame still drops the two columns left over
    stream = column_stream(5) + column_stream(3, 200, tag=1)
    reader = lrp.PriorReader(stream)
    reader.read_frame(3)
    reader.read_frame(3, prior_en=0)
    frame = reader.read_frame(3)
    assert (frame.discarded, frame.errors, reader.position) == (32, 0, len(stream))
    assert all(record.intensity == 200 for column in frame.records for record in column)


def test_leftover_records_after_two_prior_enable_low_frames():
    # After two frames with PRIOR_EN low the records left over carry the tag
    # after the one that frame 3 reads. Frame 3 reads nothing, frame 4 reads
    # them with DMI_ERR, and frame 5 drops the rest and reads in step.
    stream = (column_stream(5) + column_stream(3, 200, tag=2) + column_stream(3, 250, tag=3) +
              column_stream(3, 300, tag=0))
    reader = lrp.PriorReader(stream)
    reader.read_frame(3)
    reader.read_frame(3, prior_en=0)
    reader.read_frame(3, prior_en=0)
    frame = reader.read_frame(3)
    assert (reader.position, frame.errors, frame.skipped) == (3 * lrp.DMA_BEATS, 0, 3)
    frame = reader.read_frame(3)
    assert (reader.position, frame.errors, frame.skipped) == (5 * lrp.DMA_BEATS, 2, 1)
    frame = reader.read_frame(3)
    assert (reader.position, frame.errors, frame.discarded) == (len(stream), 0, 6 * lrp.DMA_BEATS)
    assert all(record.intensity == 300 for column in frame.records for record in column)


def test_stream_one_column_ahead_back_in_step():
    stream = (column_stream(3) + column_stream(3, tag=0)[lrp.DMA_BEATS:] +
              column_stream(3, 200, tag=1))
    result = run_frames([frame_events(3), frame_events(3), frame_events(3)], stream)
    assert result.status == 2 and result.dmi_used == len(stream)
    assert result.stats["dmi_errors"] == 2 and result.stats["dmi_skipped"] == 1
    assert prior_count(result, 1) == 0
    assert all(record.valid and record.intensity == 200
               for column in result.priors[2] for record in column)


def test_stream_one_column_behind_back_in_step():
    extra = lrp.dma_beats(column_words(300), 0, 0)
    stream = column_stream(3) + extra + column_stream(3, tag=0) + column_stream(3, 200, tag=1)
    result = run_frames([frame_events(3), frame_events(3), frame_events(3)], stream)
    assert result.status == 2 and result.dmi_used == len(stream)
    assert result.stats["dmi_errors"] == 2
    assert result.stats["dmi_discarded"] == lrp.DMA_BEATS
    assert [record.intensity for record in result.priors[1][0]] == [300] * lrp.ROWS
    assert not any(record.valid for column in result.priors[1][1:] for record in column)
    assert all(record.valid and record.intensity == 200
               for column in result.priors[2] for record in column)


def test_frame_past_1024_columns():
    # Column 1024 of frame 0 has index 0 and the frame-start flag, and frame
    # 2 drops it with the rest of frame 0's records that frame 1 left
    stream = column_stream(1025, tag=0) + column_stream(4, 200, tag=1)
    reader = lrp.PriorReader(stream)
    reader.read_frame(1025, prior_en=0)
    frame = reader.read_frame(4)
    assert (frame.errors, frame.skipped) == (0, 0)
    assert all(record.intensity == 100 for column in frame.records for record in column)
    frame = reader.read_frame(6)
    assert (frame.errors, frame.skipped, frame.discarded) == (0, 2, 1021 * lrp.DMA_BEATS)
    assert all(record.intensity == 200 for column in frame.records[:4] for record in column)
    assert reader.position == len(stream)


def test_one_column_frame_carries_both_flags():
    result = run_frames([frame_events(1)], [], before=[])
    assert all((data >> 56) & 0xF == 3 for data, _ in result.dmo)


# ============================================================================
# Generated cases
# ============================================================================

def test_candidates_read_from_package():
    assert 3 <= lrp.package_candidates() <= 6


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    folder = os.path.join(CASES_DIR, name)
    result = lrp.run_model(*lrp.load_case(folder))
    assert lrp.compare_case(folder, result) == []
