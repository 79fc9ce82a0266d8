import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "afs_pkg.sv"


def read_taps(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise ValueError(f"no TAPS in {path}")
    taps = int(match.group(1))
    if taps % 2 == 0 or not 11 <= taps <= 19:
        raise ValueError(f"TAPS {taps} is not odd in 11..19")
    return taps


TAPS = read_taps()

PIXEL_BITS = 14
LANES = 4
BANDS = 4
COEF_BITS = 12
TILE_ENERGY_BITS = 42
TILE_COUNT_BITS = 12
SUM_ENERGY_BITS = 44
SUM_COUNT_BITS = 14
RECORD_ENERGY_BITS = 45
RECORD_COUNT_BITS = 19
ENERGY_MAX = (1 << RECORD_ENERGY_BITS) - 1
COUNT_MAX = (1 << RECORD_COUNT_BITS) - 1
GRID_SIZE = 16

HEADER_TAG = 0x48
TRAILER_TAG = 0x54
ID_VALUE = 0x41465301

# register map
ID = 0x000
CTRL = 0x004
COMMIT = 0x008
STATUS = 0x00C
IRQ_ENABLE = 0x010
FRAME_COUNT = 0x014
PD_SAMPLE = 0x018
GRID_X = 0x020
GRID_Y = 0x024
GRID_N = 0x028
TRK_CTRL = 0x200
TRK_ROWS = 0x204
TRK_COLS = 0x208
TRK_WEIGHTS = 0x20C
TRK_STEP = 0x210
TRK_LIMITS = 0x214
TRK_HOME = 0x218
PD_CTRL = 0x21C
FOCUS_LO = 0x240
FOCUS_HI = 0x244
SMOOTH_LO = 0x248
SMOOTH_HI = 0x24C
LENS_STATE = 0x250


def band_coef(band, index):
    return 0x100 + 0x40 * band + 4 * index


def band_shift(band):
    return 0x100 + 0x40 * band + 0x28


def band_coring(band):
    return 0x100 + 0x40 * band + 0x2C


def band_threshold(band):
    return 0x100 + 0x40 * band + 0x30


# status bits
FRAME_DONE = 1 << 0
COMMIT_TAKEN = 1 << 1
OVERRUN = 1 << 2
DROPPED = 1 << 3
NOT_MEASURED = 1 << 4
STREAM_ERROR = 1 << 5
LENS_SKIP = 1 << 6
LENS_UPDATE = 1 << 7


def banked_masks(taps=TAPS):
    masks = {
        CTRL: 0x30F,
        GRID_X: 0x07FF07FF,
        GRID_Y: 0x1FFF1FFF,
        GRID_N: 0xF0F,
        TRK_CTRL: 0x7,
        TRK_ROWS: 0xFFFF,
        TRK_COLS: 0xFFFF,
        TRK_WEIGHTS: 0xFFFFFFFF,
        TRK_STEP: 0xFFFF,
        TRK_LIMITS: 0xFFFFFFFF,
        TRK_HOME: 0xFFFF,
        PD_CTRL: 0xFFFFFFFF,
    }
    for band in range(BANDS):
        for index in range((taps + 1) // 2):
            masks[band_coef(band, index)] = 0xFFF
        masks[band_shift(band)] = 0xF
        masks[band_coring(band)] = 0x7FFF
        masks[band_threshold(band)] = 0x7FFF
    return masks


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


# tile datapath

def round_shift(value, shift):
    bias = 1 << (shift - 1) if shift > 0 else 0
    return (value + bias) >> shift


def fir_line(pixels, coefs, shift, coring, threshold):
    half = len(coefs) - 1
    for coef in coefs:
        if not -(1 << (COEF_BITS - 1)) <= coef < 1 << (COEF_BITS - 1):
            raise ValueError(f"coefficient {coef} out of range")
    padded = [0] * half + list(pixels) + [0] * half
    energies = []
    overs = []
    for n in range(len(pixels)):
        acc = coefs[half] * padded[n + half]
        for i in range(half):
            acc += coefs[i] * (padded[n + i] + padded[n + 2 * half - i])
        value = clamp(round_shift(acc, shift), -32768, 32767)
        if abs(value) <= coring:
            value = 0
        overs.append(1 if abs(value) > threshold else 0)
        energies.append(value * value)
    return energies, overs


def span_sum(energies, overs, first_beat, last_beat):
    band_energy = 0
    band_count = 0
    for lane in range(LANES):
        pixels = range(LANES * first_beat + lane, LANES * last_beat + LANES, LANES)
        lane_energy = sum(energies[n] for n in pixels)
        lane_count = sum(overs[n] for n in pixels)
        if lane_energy >> TILE_ENERGY_BITS or lane_count >> TILE_COUNT_BITS:
            raise OverflowError("tile span sum exceeds its width")
        band_energy += lane_energy
        band_count += lane_count
    if band_energy >> SUM_ENERGY_BITS or band_count >> SUM_COUNT_BITS:
        raise OverflowError("band span sum exceeds its width")
    return band_energy, band_count


def record_update(old, span, first_line):
    old_energy, old_count = (0, 0) if first_line else old
    return (min(old_energy + span[0], ENERGY_MAX),
            min(old_count + span[1], COUNT_MAX))


# settings bank

@dataclass(frozen=True)
class Grid:
    x0: int
    wb: int
    y0: int
    h: int
    nx: int
    ny: int

    def row_of(self, line):
        if line < self.y0 or line >= self.y0 + self.ny * self.h:
            return None
        return (line - self.y0) // self.h

    def span(self, column):
        first = self.x0 + column * self.wb
        return first, first + self.wb - 1

    def end_beat(self):
        return self.x0 + self.nx * self.wb


@dataclass(frozen=True)
class BandSettings:
    coefs: tuple
    shift: int
    coring: int
    threshold: int


@dataclass(frozen=True)
class TrackerSettings:
    filter_shift: int
    rows: int
    cols: int
    weights: tuple
    step: int
    lens_min: int
    lens_max: int
    home: int
    conf_min: int
    gain: int


@dataclass(frozen=True)
class Settings:
    band_enable: int
    tracker_enable: bool
    stat_idle: bool
    grid: Grid
    bands: tuple
    tracker: TrackerSettings


def decode_bank(bank, taps=TAPS):
    ctrl = bank[CTRL]
    grid_x = bank[GRID_X]
    grid_y = bank[GRID_Y]
    grid_n = bank[GRID_N]
    grid = Grid(
        x0=grid_x & 0x7FF,
        wb=((grid_x >> 16) & 0x7FF) + 4,
        y0=grid_y & 0x1FFF,
        h=((grid_y >> 16) & 0x1FFF) + 1,
        nx=(grid_n & 0xF) + 1,
        ny=((grid_n >> 8) & 0xF) + 1,
    )

    bands = []
    for band in range(BANDS):
        coefs = tuple(to_signed(bank[band_coef(band, i)], COEF_BITS)
                      for i in range((taps + 1) // 2))
        bands.append(BandSettings(coefs, bank[band_shift(band)],
                                  bank[band_coring(band)], bank[band_threshold(band)]))

    limits = bank[TRK_LIMITS]
    pd_ctrl = bank[PD_CTRL]
    weights = bank[TRK_WEIGHTS]
    tracker = TrackerSettings(
        filter_shift=bank[TRK_CTRL] & 0x7,
        rows=bank[TRK_ROWS],
        cols=bank[TRK_COLS],
        weights=tuple((weights >> (8 * band)) & 0xFF for band in range(BANDS)),
        step=bank[TRK_STEP],
        lens_min=limits & 0xFFFF,
        lens_max=limits >> 16,
        home=bank[TRK_HOME],
        conf_min=pd_ctrl & 0xFFFF,
        gain=to_signed(pd_ctrl >> 16, 16),
    )
    return Settings(ctrl & 0xF, bool(ctrl >> 8 & 1), bool(ctrl >> 9 & 1),
                    grid, tuple(bands), tracker)


# frame measurement

@dataclass
class Measurement:
    records: dict
    opened: set
    short_line: bool


def measure_frame(lines, settings):
    grid = settings.grid
    records = {band: {} for band in range(BANDS) if settings.band_enable >> band & 1}
    opened = set()
    short_line = False

    for y, pixels in enumerate(lines):
        if len(pixels) % LANES:
            raise ValueError(f"line {y} is not a whole number of beats")
        row = grid.row_of(y)
        if row is None:
            continue
        beats = len(pixels) // LANES
        if beats < grid.end_beat():
            short_line = True
        first_line = y == grid.y0 + row * grid.h

        # spans cut by the line end are never written
        columns = [c for c in range(grid.nx) if grid.span(c)[1] < beats]
        if first_line:
            opened.update(GRID_SIZE * row + c for c in columns)

        for band, table in records.items():
            band_settings = settings.bands[band]
            energies, overs = fir_line(pixels, list(band_settings.coefs), band_settings.shift,
                                       band_settings.coring, band_settings.threshold)
            for c in columns:
                address = GRID_SIZE * row + c
                span = span_sum(energies, overs, *grid.span(c))
                table[address] = record_update(table.get(address, (0, 0)), span, first_line)

    return Measurement(records, opened, short_line)


# packet beats

def header_beat(number, band_enable, nx, ny):
    return (HEADER_TAG << 56) | ((ny - 1) << 24) | ((nx - 1) << 20) | (band_enable << 16) | number


def record_beat(energy, count):
    return (count << RECORD_ENERGY_BITS) | energy


def trailer_beat(number, truncated=False, unopened=False, stream_error=False,
                 not_measured=False, tracker_run=False):
    flags = (int(truncated) | int(unopened) << 1 | int(stream_error) << 2
             | int(not_measured) << 3 | int(tracker_run) << 4)
    return (TRAILER_TAG << 56) | (flags << 16) | number


def decode_beat(beat):
    tag = beat >> 56
    if tag == HEADER_TAG and not (beat >> 28) & ((1 << 28) - 1):
        return {"kind": "header", "number": beat & 0xFFFF, "band_enable": beat >> 16 & 0xF,
                "nx": (beat >> 20 & 0xF) + 1, "ny": (beat >> 24 & 0xF) + 1}
    if tag == TRAILER_TAG and not (beat >> 21) & ((1 << 35) - 1):
        return {"kind": "trailer", "number": beat & 0xFFFF, "truncated": beat >> 16 & 1,
                "unopened": beat >> 17 & 1, "stream_error": beat >> 18 & 1,
                "not_measured": beat >> 19 & 1, "tracker_run": beat >> 20 & 1}
    return {"kind": "record", "energy": beat & ENERGY_MAX, "count": beat >> RECORD_ENERGY_BITS}


# tracker

@dataclass
class TrackerState:
    valid: bool = False
    smooth: int = 0
    position: int = 0
    down: bool = False


def focus_value(records, settings):
    trk = settings.tracker
    total = 0
    for band, table in records.items():
        for (row, col), (energy, _) in table.items():
            if trk.rows >> row & 1 and trk.cols >> col & 1:
                total += trk.weights[band] * energy
    if total >> 64:
        raise OverflowError("focus value exceeds 64 bits")
    return total


def tracker_step(state, focus, trk, pd=None):
    if state.valid:
        smooth = state.smooth + ((focus - state.smooth) >> trk.filter_shift)
        base = state.position
        down = state.down
    else:
        smooth = focus
        base = trk.home
        down = False

    reverse = state.valid and smooth < state.smooth
    down = down != reverse
    climb = clamp(base + (-trk.step if down else trk.step), trk.lens_min, trk.lens_max)

    position = climb
    if pd is not None:
        conf = pd >> 16
        disparity = to_signed(pd, 16)
        if conf >= trk.conf_min:
            target = clamp(base + ((disparity * trk.gain) >> 8), trk.lens_min, trk.lens_max)
            position = climb + (((target - climb) * conf) >> 16)

    if not 0 <= position <= 0xFFFF:
        raise OverflowError("lens position exceeds 16 bits")
    return TrackerState(True, smooth, position, down)


# stream checks on the control signals

@dataclass
class StreamCheck:
    frame_errors: list = field(default_factory=list)


def check_stream(cycles, end_delay=0):
    # A frame stays in progress for end_delay cycles after its eof, because its end event
    # waits for the drain, whose length the caller knows.
    result = StreamCheck()
    in_line = False
    frame = None
    frame_end = None

    for cycle, (valid, sof, sol, eol, eof) in enumerate(cycles):
        errors = []
        in_progress = frame is not None and (frame_end is None or cycle <= frame_end)

        if not valid:
            if in_line:
                errors.append("valid low inside a line")
        else:
            if sof:
                # a frame still without its eof is closed here and flagged, and a start before
                # the previous frame's end flags the new frame
                if frame is not None and frame_end is None:
                    result.frame_errors[frame].append((cycle, "sof while a frame is in progress"))
                if in_progress:
                    errors.append("sof while a frame is in progress")
                result.frame_errors.append([])
                frame = len(result.frame_errors) - 1
                frame_end = None
                in_progress = True
            if sol:
                if in_line:
                    errors.append("sol inside a line")
                in_line = True
            elif not in_line:
                errors.append("valid beat outside a line without sol")
            if eof and not eol:
                errors.append("eof without eol")
            if eol or eof:
                in_line = False
            if eof and frame is not None and frame_end is None:
                frame_end = cycle + end_delay

        # beats outside every frame are ignored
        if errors and in_progress:
            result.frame_errors[frame].extend((cycle, error) for error in errors)

    return result


# engine

@dataclass
class FrameResult:
    number: int
    measured: bool
    dropped: bool
    stream: list
    port: list
    records: dict
    truncated: bool
    unopened: bool
    stream_error: bool
    tracker_run: bool
    focus: int | None
    lens: int | None


class Engine:

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.masks = banked_masks(taps)
        self.reset()

    def reset(self):
        self.pending = {address: 0 for address in self.masks}
        self.active = dict(self.pending)
        self.readout = dict(self.pending)
        self.commit_pending = False
        self.started = False
        self.frame_count = 0
        self.status = 0
        self.irq_enable = 0
        self.pd_register = 0
        self.pd_latched = 0
        self.pd_latched_fresh = False
        self.tracker = TrackerState()
        self.focus = 0
        self.smooth = 0

    @property
    def irq(self):
        return bool(self.status & self.irq_enable & 0xFF)

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address in self.masks:
            self.pending[address] = data & self.masks[address]
        elif address == COMMIT:
            if data & 1:
                self.commit_pending = True
                if not self.started:
                    self._copy()
        elif address == STATUS:
            self.status &= ~(data & 0xFF)
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xFF

    def read(self, address):
        address &= 0xFFFC
        if address in self.masks:
            return self.pending[address]
        tracker = self.tracker
        values = {
            ID: ID_VALUE,
            COMMIT: int(self.commit_pending),
            STATUS: self.status | int(self.commit_pending) << 16,
            IRQ_ENABLE: self.irq_enable,
            FRAME_COUNT: self.frame_count,
            PD_SAMPLE: self.pd_latched if self.pd_latched_fresh else 0,
            FOCUS_LO: self.focus & 0xFFFFFFFF,
            FOCUS_HI: self.focus >> 32,
            SMOOTH_LO: self.smooth & 0xFFFFFFFF,
            SMOOTH_HI: self.smooth >> 32,
            LENS_STATE: tracker.position | int(tracker.down) << 16 | int(tracker.valid) << 17,
        }
        return values.get(address, 0)

    def _copy(self):
        self.active = dict(self.pending)
        self.commit_pending = False
        self.status |= COMMIT_TAKEN

    def frame(self, lines, pd=None, measured=True, stream_error=False,
              truncate_after=None, dropped=False, lens_skip=False):
        # Outcomes that depend on timing are given by the caller: measured=False when the loader
        # was busy at the sof, truncate_after=k when the next sof stopped the readout after k
        # records, dropped when the previous packet was unfinished at the frame end, and
        # lens_skip when the lens port still held a position.

        # frame start
        number = self.frame_count
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.started = True
        settings = decode_bank(self.active, self.taps)
        if not measured:
            self.status |= NOT_MEASURED

        # measurement
        # the short-line check runs in every frame, measured or not
        measurement = measure_frame(lines, settings)
        stream_error = stream_error or measurement.short_line
        if stream_error:
            self.status |= STREAM_ERROR

        # frame end
        if pd is not None:
            self.pd_register = pd & 0xFFFFFFFF
        self.pd_latched = self.pd_register
        self.pd_latched_fresh = pd is not None
        if not dropped:
            self.readout = self.active
        if self.commit_pending:
            self._copy()
        if dropped:
            self.status |= DROPPED
            return FrameResult(number, measured, True, [], [], {}, False, False,
                               stream_error, False, None, None)

        # readout
        grid = settings.grid
        windows = [(r, c) for r in range(grid.ny) for c in range(grid.nx)]
        records = {}
        if measured:
            for band, table in measurement.records.items():
                records[band] = {
                    (r, c): table[GRID_SIZE * r + c]
                    if GRID_SIZE * r + c in measurement.opened else (0, 0)
                    for r, c in windows
                }

        stream = [header_beat(number, settings.band_enable, grid.nx, grid.ny)]
        opened = []
        for band in sorted(records):
            stream.extend(record_beat(*records[band][window]) for window in windows)
            opened.extend(GRID_SIZE * r + c in measurement.opened for r, c in windows)
        truncated = truncate_after is not None
        if truncated:
            del stream[1 + truncate_after:]
            del opened[truncate_after:]
            self.status |= OVERRUN
        unopened = not all(opened)
        clean = measured and not (truncated or unopened or stream_error)
        tracker_run = clean and settings.tracker_enable
        stream.append(trailer_beat(number, truncated, unopened, stream_error,
                                   not measured, tracker_run))
        self.status |= FRAME_DONE
        port = [] if settings.stat_idle else list(stream)

        # tracker
        focus = None
        lens = None
        if not settings.tracker_enable:
            self.tracker = TrackerState()
            self.smooth = 0
        elif tracker_run and lens_skip:
            self.status |= LENS_SKIP
        elif tracker_run:
            focus = focus_value(records, settings)
            sample = self.pd_latched if self.pd_latched_fresh else None
            self.tracker = tracker_step(self.tracker, focus, settings.tracker, sample)
            self.focus = focus
            self.smooth = self.tracker.smooth
            lens = self.tracker.position
            self.status |= LENS_UPDATE

        return FrameResult(number, measured, False, stream, port, records, truncated,
                           unopened, stream_error, tracker_run, focus, lens)


# beat packing

def pack_beat(pixels):
    word = 0
    for lane, pixel in enumerate(pixels):
        if not 0 <= pixel < 1 << PIXEL_BITS:
            raise ValueError(f"pixel {pixel} out of range")
        word |= pixel << (PIXEL_BITS * lane)
    return word

