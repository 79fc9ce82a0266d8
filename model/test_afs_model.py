import filecmp
from pathlib import Path

import pytest

import afs_model as model
import gen_cases

COEFS = (model.TAPS + 1) // 2
BIG_PIXEL = (1 << model.PIXEL_BITS) - 1
MAX_SQUARE = 1 << 30


def centre_only(value):
    return [0] * (COEFS - 1) + [value]


def configure(engine, grid=(1, 4, 1, 2, 2, 2), band_enable=0x1, tracker_enable=True,
              bands=None, commit=True):
    x0, wb, y0, h, nx, ny = grid
    engine.write(model.CTRL, band_enable | int(tracker_enable) << 8)
    engine.write(model.GRID_X, (wb - 4) << 16 | x0)
    engine.write(model.GRID_Y, (h - 1) << 16 | y0)
    engine.write(model.GRID_N, (ny - 1) << 8 | (nx - 1))
    for band, (coefs, shift, coring, threshold) in (bands or {0: (centre_only(1), 0, 0, 0)}).items():
        for index, coef in enumerate(coefs):
            engine.write(model.band_coef(band, index), coef & 0xFFF)
        engine.write(model.band_shift(band), shift)
        engine.write(model.band_coring(band), coring)
        engine.write(model.band_threshold(band), threshold)
    engine.write(model.TRK_CTRL, 2)
    engine.write(model.TRK_ROWS, 0xFFFF)
    engine.write(model.TRK_COLS, 0xFFFF)
    engine.write(model.TRK_WEIGHTS, 0x04030201)
    engine.write(model.TRK_STEP, 64)
    engine.write(model.TRK_LIMITS, 4000 << 16 | 100)
    engine.write(model.TRK_HOME, 2000)
    engine.write(model.PD_CTRL, 0x0180 << 16 | 1000)
    if commit:
        engine.write(model.COMMIT, 1)


def flat_frame(lines=5, beats=12, value=1):
    return [[value] * (model.LANES * beats) for _ in range(lines)]


def tracker_settings(**changes):
    values = dict(filter_shift=2, rows=0xFFFF, cols=0xFFFF, weights=(1, 2, 3, 4), step=64,
                  lens_min=100, lens_max=4000, home=2000, conf_min=1000, gain=0x180)
    values.update(changes)
    return model.TrackerSettings(**values)


def pd_word(conf, disparity):
    return conf << 16 | disparity & 0xFFFF


# checks shared with their failure demonstrations

def check_rounding(round_shift):
    assert round_shift(5, 1) == 3
    assert round_shift(-5, 1) == -2
    assert round_shift(6, 2) == 2
    assert round_shift(-6, 2) == -1
    assert round_shift(-7, 2) == -2
    assert round_shift(-9, 0) == -9


def check_packet(beats, expected):
    assert [f"{beat:016x}" for beat in beats] == [f"{beat:016x}" for beat in expected]


def test_rounding_half_up():
    check_rounding(model.round_shift)


def test_rounding_check_rejects_half_down():
    def half_down(value, shift):
        return -((-value + (1 << shift >> 1)) >> shift) if shift else value

    with pytest.raises(AssertionError):
        check_rounding(half_down)


# FIR

def test_fir_small_line():
    energies, overs = model.fir_line([10, 20, 30, 40], [1, 2, 3], 0, 0, 150)
    assert energies == [100 ** 2, 180 ** 2, 220 ** 2, 200 ** 2]
    assert overs == [0, 1, 1, 1]


def test_fir_outer_pair_is_first_coefficient():
    energies, _ = model.fir_line([10, 20, 30, 40], [3, 2, 1], 0, 0, 0)
    assert energies[0] == (10 + 2 * 20 + 3 * 30) ** 2


def test_fir_exact_halves():
    assert model.fir_line([1], [0, 0, 5], 1, 0, 0)[0] == [9]
    assert model.fir_line([1], [0, 0, -5], 1, 0, 0)[0] == [4]
    assert model.fir_line([3], [0, 0, 1], 1, 0, 0)[0] == [4]
    assert model.fir_line([3], [0, 0, -1], 1, 0, 0)[0] == [1]


def test_fir_saturation():
    assert model.fir_line([BIG_PIXEL], [0, 2047], 0, 0, 0)[0] == [32767 ** 2]
    assert model.fir_line([BIG_PIXEL], [0, -2048], 0, 0, 0)[0] == [MAX_SQUARE]
    assert model.fir_line([8192], [0, 4], 0, 0, 0)[0] == [32767 ** 2]
    assert model.fir_line([8192], [0, -4], 0, 0, 0)[0] == [MAX_SQUARE]
    assert model.fir_line([8193], [0, -4], 0, 0, 0)[0] == [MAX_SQUARE]


def test_coring_boundary():
    assert model.fir_line([100], [0, 1], 0, 100, 0) == ([0], [0])
    assert model.fir_line([100], [0, -1], 0, 100, 0) == ([0], [0])
    assert model.fir_line([100], [0, 1], 0, 99, 0) == ([10000], [1])
    assert model.fir_line([100], [0, -1], 0, 99, 0) == ([10000], [1])


def test_coring_at_maximum_keeps_negative_full_scale():
    assert model.fir_line([8192], [0, 4], 0, 32767, 0)[0] == [0]
    assert model.fir_line([8192], [0, -4], 0, 32767, 0)[0] == [MAX_SQUARE]


def test_threshold_boundary():
    assert model.fir_line([100], [0, 1], 0, 0, 100)[1] == [0]
    assert model.fir_line([100], [0, -1], 0, 0, 100)[1] == [0]
    assert model.fir_line([100], [0, 1], 0, 0, 99)[1] == [1]
    assert model.fir_line([100], [0, -1], 0, 0, 99)[1] == [1]


def test_coefficient_range_enforced():
    with pytest.raises(ValueError):
        model.fir_line([1], [0, 2048], 0, 0, 0)


# span sums and records

def test_full_width_span_fits():
    beats = 2051
    energies = [MAX_SQUARE] * (model.LANES * beats)
    overs = [1] * (model.LANES * beats)
    energy, count = model.span_sum(energies, overs, 0, beats - 1)
    assert (energy, count) == (model.LANES * beats * MAX_SQUARE, model.LANES * beats)
    assert beats * MAX_SQUARE < 1 << model.TILE_ENERGY_BITS
    assert energy < 1 << model.SUM_ENERGY_BITS


def test_span_width_check_fails_past_limit():
    beats = 4096
    energies = [MAX_SQUARE] * (model.LANES * beats)
    with pytest.raises(OverflowError):
        model.span_sum(energies, [1] * len(energies), 0, beats - 1)


def test_widest_grid_decodes_to_2051_beats():
    engine = model.Engine()
    engine.write(model.GRID_X, 0xFFFFFFFF)
    assert model.decode_bank(engine.pending).grid.wb == 2051
    assert model.decode_bank(engine.pending).grid.x0 == 2047


def test_record_update():
    assert model.record_update((100, 5), (7, 1), False) == (107, 6)
    assert model.record_update((100, 5), (7, 1), True) == (7, 1)
    assert model.record_update((model.ENERGY_MAX - 10, 3), (10, 1), False) == (model.ENERGY_MAX, 4)
    assert model.record_update((model.ENERGY_MAX - 5, model.COUNT_MAX - 1), (10, 3), False) == \
        (model.ENERGY_MAX, model.COUNT_MAX)


def full_scale_frame(lines):
    engine = model.Engine()
    configure(engine, grid=(0, 2051, 0, lines, 1, 1), bands={0: (centre_only(-2048), 0, 0, 0)},
              tracker_enable=False)
    return engine.frame([[BIG_PIXEL] * (model.LANES * 2051)] * lines)


def test_full_scale_record():
    result = full_scale_frame(1)
    assert result.records[0][(0, 0)] == (8204 * MAX_SQUARE, 8204)


def test_record_energy_saturates():
    result = full_scale_frame(5)
    assert result.records[0][(0, 0)] == (model.ENERGY_MAX, 5 * 8204)
    assert result.stream[1] == model.ENERGY_MAX | 5 * 8204 << 45


# window grid

def test_grid_rows_and_spans():
    grid = model.Grid(x0=3, wb=5, y0=2, h=3, nx=3, ny=2)
    assert [grid.row_of(y) for y in range(9)] == [None, None, 0, 0, 0, 1, 1, 1, None]
    assert grid.span(0) == (3, 7)
    assert grid.span(2) == (13, 17)
    assert grid.end_beat() == 18


def test_grid_register_fields():
    engine = model.Engine()
    engine.write(model.GRID_X, 16 << 16 | 8)
    engine.write(model.GRID_Y, 8 << 16 | 2)
    engine.write(model.GRID_N, 3 << 8 | 2)
    grid = model.decode_bank(engine.pending).grid
    assert grid == model.Grid(x0=8, wb=20, y0=2, h=9, nx=3, ny=4)


def test_flat_frame_packet():
    engine = model.Engine()
    configure(engine)
    result = engine.frame(flat_frame())
    record = model.record_beat(32, 32)
    check_packet(result.port, [0x4800000001110000] + [record] * 4 + [0x5400000000100000])


def test_packet_check_rejects_corrupted_expectation():
    engine = model.Engine()
    configure(engine)
    result = engine.frame(flat_frame())
    expected = [0x4800000001110000] + [model.record_beat(32, 32)] * 4 + [0x5400000000100000]
    expected[3] ^= 1 << 44
    with pytest.raises(AssertionError):
        check_packet(result.port, expected)


def test_single_pixel_lands_in_its_window():
    engine = model.Engine()
    configure(engine)
    lines = flat_frame(value=0)
    lines[3][model.LANES * 6 + 2] = 100
    result = engine.frame(lines)
    assert result.records[0] == {(0, 0): (0, 0), (0, 1): (0, 0), (1, 0): (0, 0), (1, 1): (10000, 1)}
    assert result.stream[4] == model.record_beat(10000, 1)


def test_records_start_afresh_each_frame():
    engine = model.Engine()
    configure(engine)
    first = engine.frame(flat_frame())
    second = engine.frame(flat_frame())
    assert first.stream[1:-1] == second.stream[1:-1]


def test_bands_in_order_and_disabled_bands_absent():
    engine = model.Engine()
    configure(engine, band_enable=0b1010, bands={
        1: (centre_only(1), 0, 0, 0),
        3: (centre_only(2), 0, 0, 0),
    })
    result = engine.frame(flat_frame())
    assert result.stream[0] == 0x48000000011A0000
    assert result.stream[1:5] == [model.record_beat(32, 32)] * 4
    assert result.stream[5:9] == [model.record_beat(128, 32)] * 4
    assert len(result.stream) == 10


def test_short_line_abandons_cut_span():
    engine = model.Engine()
    configure(engine)
    lines = flat_frame()
    lines[3] = [1] * (model.LANES * 6)
    result = engine.frame(lines)
    assert result.records[0][(1, 0)] == (32, 32)
    assert result.records[0][(1, 1)] == (0, 0)
    assert result.stream[-1] == 0x5400000000060000
    assert result.lens is None
    assert engine.status & model.STREAM_ERROR


def test_short_line_flags_an_unmeasured_frame():
    engine = model.Engine()
    configure(engine)
    lines = flat_frame()
    lines[3] = [1] * (model.LANES * 6)
    result = engine.frame(lines, measured=False)
    assert len(result.stream) == 2
    assert result.stream[-1] == 0x54000000000C0000


def test_short_frame_leaves_windows_unopened():
    engine = model.Engine()
    configure(engine)
    result = engine.frame(flat_frame(lines=3))
    assert [result.records[0][window] for window in [(0, 0), (0, 1), (1, 0), (1, 1)]] == \
        [(32, 32), (32, 32), (0, 0), (0, 0)]
    assert result.stream[-1] == 0x5400000000020000
    assert result.lens is None


def test_unopened_counts_only_records_sent():
    engine = model.Engine()
    configure(engine)
    result = engine.frame(flat_frame(lines=3), truncate_after=2)
    assert result.stream[-1] == 0x5400000000010000
    engine.write(model.CTRL, 0x100)
    engine.write(model.COMMIT, 1)
    engine.frame(flat_frame())
    result = engine.frame(flat_frame(lines=3))
    assert len(result.stream) == 2
    assert result.stream[-1] & 0x20000 == 0


def test_partial_last_row_is_opened():
    engine = model.Engine()
    configure(engine)
    result = engine.frame(flat_frame(lines=4))
    assert result.records[0][(1, 0)] == (16, 16)
    assert result.stream[-1] == 0x5400000000100000


# packet encodings

def test_header_encoding():
    assert model.header_beat(0x1234, 0b1010, 16, 1) == 0x4800000000FA1234
    assert model.header_beat(0, 0xF, 4, 4) == 0x48000000033F0000


def test_trailer_encoding():
    assert model.trailer_beat(0xBEEF) == 0x540000000000BEEF
    assert model.trailer_beat(0xBEEF, truncated=True) == 0x540000000001BEEF
    assert model.trailer_beat(0xBEEF, unopened=True) == 0x540000000002BEEF
    assert model.trailer_beat(0xBEEF, stream_error=True) == 0x540000000004BEEF
    assert model.trailer_beat(0xBEEF, not_measured=True) == 0x540000000008BEEF
    assert model.trailer_beat(0xBEEF, tracker_run=True) == 0x540000000010BEEF


def test_record_encoding():
    assert model.record_beat(model.ENERGY_MAX, model.COUNT_MAX) == (1 << 64) - 1
    assert model.record_beat(1, 1) == 1 << 45 | 1
    assert model.decode_beat(model.record_beat(5, 7)) == {"kind": "record", "energy": 5, "count": 7}


def test_frame_number_counts_every_start():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame(), measured=False)
    engine.frame(flat_frame(), dropped=True)
    result = engine.frame(flat_frame())
    assert result.number == 2
    assert engine.read(model.FRAME_COUNT) == 3
    engine.frame_count = 0xFFFF
    assert engine.frame(flat_frame()).number == 0xFFFF
    assert engine.frame(flat_frame()).number == 0


def test_not_measured_frame():
    engine = model.Engine()
    configure(engine)
    result = engine.frame(flat_frame(), measured=False)
    assert result.stream == [0x4800000001110000, 0x5400000000080000]
    assert result.lens is None
    assert engine.status & model.NOT_MEASURED


def test_truncated_packet():
    engine = model.Engine()
    configure(engine)
    result = engine.frame(flat_frame(), truncate_after=2)
    assert result.stream == [0x4800000001110000] + [model.record_beat(32, 32)] * 2 + \
        [0x5400000000010000]
    assert result.lens is None
    assert engine.status & model.OVERRUN


def test_stat_idle_hides_port_only():
    engine = model.Engine()
    configure(engine)
    engine.write(model.CTRL, 0x1 | 1 << 8 | 1 << 9)
    engine.write(model.COMMIT, 1)
    result = engine.frame(flat_frame())
    assert result.port == []
    assert len(result.stream) == 6
    assert result.lens == 2064


# tracker arithmetic

def test_first_run_starts_from_home():
    state = model.tracker_step(model.TrackerState(), 1000, tracker_settings())
    assert state == model.TrackerState(True, 1000, 2064, False)


def test_filter_floor_on_negative_difference():
    state = model.TrackerState(True, 100, 2000, False)
    down = model.tracker_step(state, 99, tracker_settings())
    assert (down.smooth, down.down, down.position) == (99, True, 1936)
    up = model.tracker_step(state, 103, tracker_settings())
    assert (up.smooth, up.down, up.position) == (100, False, 2064)


def test_reversal_both_ways():
    state = model.TrackerState(True, 1000, 2000, True)
    assert model.tracker_step(state, 1000, tracker_settings()).position == 1936
    turned = model.tracker_step(state, 0, tracker_settings())
    assert (turned.smooth, turned.down, turned.position) == (750, False, 2064)


def test_clamp_at_both_limits():
    settings = tracker_settings()
    assert model.tracker_step(model.TrackerState(True, 0, 3990, False), 0, settings).position == 4000
    assert model.tracker_step(model.TrackerState(True, 0, 110, True), 0, settings).position == 100


def test_clamp_checks_minimum_first():
    settings = tracker_settings(lens_min=500, lens_max=400, step=10)
    assert model.tracker_step(model.TrackerState(True, 0, 480, False), 0, settings).position == 500
    assert model.tracker_step(model.TrackerState(True, 0, 495, False), 0, settings).position == 400


def test_fusion_zero_confidence():
    settings = tracker_settings(conf_min=0)
    state = model.tracker_step(model.TrackerState(), 0, settings, pd_word(0, 1000))
    assert state.position == 2064


def test_fusion_full_confidence():
    settings = tracker_settings()
    up = model.tracker_step(model.TrackerState(), 0, settings, pd_word(65535, 200))
    assert up.position == 2000 + 300 - 1
    down = model.tracker_step(model.TrackerState(), 0, settings, pd_word(65535, -200))
    assert down.position == 2000 - 300


def test_fusion_half_confidence():
    settings = tracker_settings()
    state = model.tracker_step(model.TrackerState(), 0, settings, pd_word(32768, 100))
    assert state.position == 2064 + (2150 - 2064) // 2


def test_fusion_confidence_minimum():
    settings = tracker_settings()
    assert model.tracker_step(model.TrackerState(), 0, settings, pd_word(999, 100)).position == 2064
    assert model.tracker_step(model.TrackerState(), 0, settings, pd_word(1000, 100)).position == \
        2064 + ((2150 - 2064) * 1000 >> 16)


def test_fusion_negative_gain_floors():
    settings = tracker_settings(gain=-128)
    state = model.tracker_step(model.TrackerState(), 0, settings, pd_word(65535, 3))
    assert state.position == 2064 + ((1998 - 2064) * 65535 >> 16)
    assert state.position == 1998


def test_fusion_target_clamped():
    settings = tracker_settings(gain=0x7FFF)
    state = model.tracker_step(model.TrackerState(), 0, settings, pd_word(65535, 0x7FFF))
    assert state.position == 3999


def test_focus_value_selection():
    settings = model.decode_bank(model.Engine().pending)
    settings = model.Settings(0xF, True, False, settings.grid, settings.bands,
                              tracker_settings(rows=0b01, cols=0b10))
    records = {
        0: {(0, 0): (10, 0), (0, 1): (20, 0), (1, 1): (40, 0)},
        2: {(0, 0): (5, 0), (0, 1): (7, 0)},
    }
    assert model.focus_value(records, settings) == 1 * 20 + 3 * 7


def test_focus_value_fits_64_bits():
    settings = model.decode_bank(model.Engine().pending)
    settings = model.Settings(0xF, True, False, settings.grid, settings.bands,
                              tracker_settings(weights=(255,) * 4))
    records = {band: {(r, c): (model.ENERGY_MAX, 0) for r in range(16) for c in range(16)}
               for band in range(4)}
    assert model.focus_value(records, settings) < 1 << 64


def test_engine_tracker_sequence():
    engine = model.Engine()
    configure(engine)
    assert engine.frame(flat_frame()).lens == 2064
    assert engine.frame(flat_frame(value=2)).lens == 2128
    assert engine.frame(flat_frame()).lens == 2064
    assert engine.read(model.LENS_STATE) == 2064 | 1 << 16 | 1 << 17
    assert engine.read(model.FOCUS_LO) == 4 * 32 * 1
    assert engine.read(model.SMOOTH_LO) == 224 + ((128 - 224) >> 2)


# skip rules

def test_lens_skip_keeps_state():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    before = engine.tracker
    result = engine.frame(flat_frame(value=2), lens_skip=True)
    assert result.lens is None
    assert result.stream[-1] == 0x5400000000100001
    assert engine.tracker == before
    assert engine.status & model.LENS_SKIP


def test_dropped_frame_keeps_state():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    before = engine.tracker
    result = engine.frame(flat_frame(value=2), dropped=True)
    assert (result.stream, result.port, result.lens) == ([], [], None)
    assert engine.tracker == before
    assert engine.status & model.DROPPED


def test_unclean_frames_keep_state():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    before = engine.tracker
    engine.frame(flat_frame(lines=3))
    engine.frame(flat_frame(), truncate_after=0)
    engine.frame(flat_frame(), measured=False)
    engine.frame(flat_frame(), stream_error=True)
    assert engine.tracker == before


def test_tracker_disable_clears_state():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    engine.write(model.CTRL, 0x1)
    engine.write(model.COMMIT, 1)
    engine.frame(flat_frame())
    result = engine.frame(flat_frame())
    assert result.stream[-1] == 0x5400000000000002
    assert result.lens is None
    assert engine.tracker == model.TrackerState()
    assert engine.read(model.SMOOTH_LO) == 0
    assert engine.read(model.FOCUS_LO) == 128


# banks and registers

def test_commit_before_first_frame_is_immediate():
    engine = model.Engine()
    configure(engine)
    assert engine.active[model.CTRL] == 0x101
    assert engine.read(model.COMMIT) == 0
    assert engine.status & model.COMMIT_TAKEN


def test_commit_between_frames_waits_for_frame_end():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    engine.write(model.GRID_N, 0)
    engine.write(model.COMMIT, 1)
    assert engine.read(model.COMMIT) == 1
    assert engine.read(model.STATUS) >> 16 & 1
    assert len(engine.frame(flat_frame()).stream) == 6
    assert engine.read(model.COMMIT) == 0
    assert len(engine.frame(flat_frame()).stream) == 3


def test_dropped_frame_still_copies():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    engine.write(model.GRID_N, 0)
    engine.write(model.COMMIT, 1)
    engine.frame(flat_frame(), dropped=True)
    assert len(engine.frame(flat_frame()).stream) == 3


def test_register_reads():
    engine = model.Engine()
    assert engine.read(model.ID) == 0x41465301
    engine.write(model.band_coring(2), 0xFFFFFFFF)
    assert engine.read(model.band_coring(2)) == 0x7FFF
    for index in range(COEFS, 10):
        engine.write(model.band_coef(1, index), 0x123)
        assert engine.read(model.band_coef(1, index)) == 0
    engine.write(model.ID, 0)
    assert engine.read(model.ID) == 0x41465301
    assert engine.read(0x3F0) == 0
    engine.write(model.CTRL | 2, 5)
    assert engine.read(model.CTRL | 3) == 5


def test_pending_read_while_active_differs():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    engine.write(model.TRK_STEP, 10)
    assert engine.read(model.TRK_STEP) == 10
    assert engine.active[model.TRK_STEP] == 64


def test_status_clear_and_irq():
    engine = model.Engine()
    configure(engine)
    engine.write(model.IRQ_ENABLE, model.FRAME_DONE)
    assert not engine.irq
    engine.frame(flat_frame())
    assert engine.irq
    engine.write(model.STATUS, model.FRAME_DONE)
    assert not engine.irq
    assert engine.read(model.STATUS) & 0xFF == model.COMMIT_TAKEN | model.LENS_UPDATE


def test_phase_detect_latch():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame(), pd=pd_word(2000, 7))
    assert engine.read(model.PD_SAMPLE) == pd_word(2000, 7)
    engine.frame(flat_frame())
    assert engine.read(model.PD_SAMPLE) == 0


def test_dropped_frame_consumes_sample():
    engine = model.Engine()
    configure(engine)
    engine.frame(flat_frame())
    engine.frame(flat_frame(), pd=pd_word(65535, 100), dropped=True)
    assert engine.frame(flat_frame()).lens == 2128


# stream checks

IDLE = (0, 0, 0, 0, 0)
BEAT = (1, 0, 0, 0, 0)


def line(length, first=False, last=False):
    beats = [BEAT] * length
    beats[0] = (1, int(first), 1, 0, 0)
    end = beats[-1] if length > 1 else beats[0]
    beats[-1] = (1, end[1], end[2], 1, int(last))
    return beats


def test_clean_stream():
    cycles = line(3, first=True) + [IDLE] * 8 + line(3, last=True) + [IDLE] * 8
    result = model.check_stream(cycles)
    assert result.frame_errors == [[]]


def test_stream_errors_attributed():
    cycles = (line(3, first=True) + [IDLE] * 2
              + [BEAT]
              + line(2)[:1] + [IDLE] + line(2)[1:]
              + line(4)[:2] + line(2)
              + [(1, 0, 1, 0, 1)]
              + [IDLE] * 3
              + line(2, first=True, last=True)
              + [IDLE] * 6
              + [BEAT])
    result = model.check_stream(cycles, end_delay=5)
    assert [error for _, error in result.frame_errors[0]] == [
        "valid beat outside a line without sol",
        "valid low inside a line",
        "sol inside a line",
        "eof without eol",
    ]
    assert [error for _, error in result.frame_errors[1]] == ["sof while a frame is in progress"]


# workload vectors

def test_workload_vectors_reproduce(tmp_path):
    committed = Path(gen_cases.OUTPUT)
    gen_cases.main(tmp_path)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["config.hex", "geometry.hex", "lens.hex", "pd.hex", "pixels.hex", "stat.hex"]
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, names, shallow=False)
    assert (mismatch, errors) == ([], [])


def test_sof_without_eof_closes_the_frame():
    cycles = line(3, first=True) + [IDLE] * 8 + line(3, first=True, last=True) + [IDLE] * 8
    result = model.check_stream(cycles)
    assert len(result.frame_errors) == 2
    assert [error for _, error in result.frame_errors[0]] == ["sof while a frame is in progress"]
    assert [error for _, error in result.frame_errors[1]] == ["sof while a frame is in progress"]
