Merula-AFS specification
========================

Merula-AFS computes contrast-detection autofocus statistics on the luma stream of a camera ISP and
turns them, once a frame, into a lens position. Sixteen identical filter tiles run a symmetric
horizontal FIR on the stream and accumulate the filtered energy and an over-threshold count over each
window's span of the line. The top sums the lanes of each band and keeps one record per window in an
SRAM per band. In the vertical blank the top streams the records to the statistics DMA and runs the
tracker, which takes a hill-climb step on a smoothed focus value and fuses it with phase-detect
disparity into a 16-bit lens position. All arithmetic is fixed-point and bit-exact against the model.

The engine is hardened in ASAP7 at 1.1 GHz in two levels. The filter tile ``afs_tile`` is hardened
once and placed sixteen times. The control top ``afs_top`` holds the 4x4 tile array, four record SRAMs
(``fakeram_256x64``) and all control. Ports and registers are given in Merula-AFS interface.

The pixel source is an 8K path at 119.88 fps with 8,192 by 4,480 total timing. A line takes 2,048
cycles at four pixels a cycle, a frame takes 9,175,040 cycles, and the vertical blank of 160 lines
takes 327,680 cycles.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 54 20

   * - Unit
     - Level
     - Function
     - Planned cells
   * - ``afs_tile``
     - tile
     - FIR, square, span accumulator, lane-sum stage, band settings, clock gate
     - 20,000 each
   * - pixel input
     - top
     - input register, zeroing of idle beats, stream checks
     - 300
   * - span controller
     - top
     - line and beat counters, window grid, span flags, address FIFOs, window map
     - 1,200
   * - broadcast
     - top
     - beat, span flag and tile reset registers, one copy per pin channel
     - 500
   * - record unit (4)
     - top
     - read-modify-write with saturation, SRAM wrapper
     - 1,000 each
   * - readout
     - top
     - header, records and trailer, overrun and drop handling
     - 600
   * - tracker
     - top
     - focus value, filter, hill climb, phase-detect fusion, lens port
     - 3,000
   * - register file
     - top
     - registers, pending, active and readout banks, status, configuration loader
     - 3,500
   * - register bridge
     - top
     - ``reg_clk`` side, request and acknowledge synchronizers
     - 300
   * - reset and test control
     - top
     - reset synchronizers, scan bypass
     - 100

The top's own logic was estimated at 14,000 cells and the whole design at 16 x 20,000 + 14,000 =
334,000 placed cells. The per-tile estimate was high. With the tile as placed at 19 taps (section Tap
count) and the top's own logic at about 21,600 cells at trial synthesis, the design comes to about
196,000 placed cells, and no logic is added to reach the estimate. SRAMs, clock gates and
synchronizers are placed behind the wrappers ``afs_sram``, ``afs_clock_gate`` and ``afs_sync``.


Data flow
---------

A beat carries four 14-bit pixels. Pixel 4b+k of a line is in ``pix_data[14k+13:14k]`` of beat b.
Within a line ``pix_valid`` is high on every cycle, and at least 8 idle cycles separate two lines.
``pix_sof``, ``pix_sol``, ``pix_eol`` and ``pix_eof`` count only with ``pix_valid``.
The top registers each beat at the west edge, forces its data to zero on idle cycles and outside a
line, and broadcasts it with the span flags to all sixteen tiles.

Array rows are bands (band 0 south) and columns are lanes (lane 0 west). The tile in lane k filters
pixel 4b+k of each beat b with the coefficients of its band, so the four lanes of a band cover all
pixels of the line. Each tile receives the whole beat and selects its lane by the static input
``lane_index``. A band's four tiles close a span in the same cycle.

At a span end the tiles of a band pass their span sums from west to east as a chained lane sum. Tile k
adds its own held span sum to the sum arriving from tile k-1 and registers the result on its outputs.
The output of lane 3 is the band span sum, which leaves the array at the east end of the row.

Each band has a record unit and a 256x64 single-port SRAM at the east edge. The record unit reads the
window's record, adds the band span sum with saturation and writes the record back. On the first line
of a window row the read value is replaced by zero, so the records need no clearing pass. An
address FIFO per band carries the record address and the first-line flag from the span controller to
the record unit. An entry is written two cycles after the span's last beat enters the input register
and read 16 cycles later, when the record unit presents the read address. Span ends of a band are at
least 4 cycles apart, so at most 5 entries are held, and the FIFO has 8. Spans of a disabled band are
not queued.


Filter arithmetic
-----------------

``TAPS`` is 19, half = (TAPS-1)/2 = 9, and the band has half+1 = 10 signed 12-bit coefficients c[0] to
c[half].
c[0] weights the outermost pair of pixels and c[half] the centre pixel. With x[n] the 14-bit unsigned
pixel n of the line, s the band's shift (0 to 15), and coring and threshold the band's levels, a tile
computes for each of its pixels::

    y[n] = c[half]*x[n] + sum for i = 0 .. half-1 of c[i]*(x[n-half+i] + x[n+half-i])
    r    = (y + 2^(s-1)) >>> s          if s > 0
    r    = y                            if s = 0
    v    = min(max(r, -32768), 32767)
    vc   = 0 if |v| <= coring, else v
    over = 1 if |vc| > threshold, else 0
    e    = vc * vc

The shift ``>>>`` is arithmetic, so r is y/2^s rounded half up. Pixels outside the line
(n < 0 or n at or beyond the line length) are zero. The idle beats between lines supply them, because
the filter reaches at most 3 beats ahead and 3 beats back and a line is followed by at least 8 idle
beats. The magnitude of y is at most 2,048 x 16,383 x 19, which is below 2^30, so the tree cannot
overflow. The square e is at most 2^30 (31 bits unsigned), because the coring level
has 15 bits and v = -32768 is not cored.

The tile in lane k computes n = 4b + k for each beat b. Its span sums are the sums of e and of
``over`` over its pixels of the span.


Span sums and record widths
---------------------------

The widths follow from the largest span that the grid registers can describe. The window width field
has 11 bits, so a span covers at most 2,047 + 4 = 2,051 beats, and each pixel adds at most 2^30.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Sum
     - Largest pixel count
     - Energy bits
     - Count bits
     - Saturates
   * - tile span sum
     - 2,051
     - 42
     - 12
     - never
   * - band span sum (lane sum)
     - 8,204
     - 44
     - 14
     - never
   * - window record
     - window area
     - 45
     - 19
     - yes

2,051 x 2^30 exceeds 2^41, so the tile energy needs 42 bits and the count 12. Four lanes give 8,204
pixels, whose energy exceeds 2^43, so the band sum needs 44 bits and 14 for the count. A window can
cover 8,192 lines of such spans, about 2^56 at full scale, so the record saturates instead. The record
fills one 64-bit SRAM word: ``[44:0]`` energy and ``[63:45]`` count. An update is::

    E = min(E_old + E_span, 2^45 - 1)
    C = min(C_old + C_span, 2^19 - 1)

with E_old = C_old = 0 on the first line of the window row.


Window grid
-----------

The active bank defines a grid of nx by ny windows (1 to 16 each) with origin x0 (in beats) and y0 (in
lines), width wb beats and height h lines. Window (r, c) covers beats x0 + c*wb to x0 + (c+1)*wb - 1 of
lines y0 + r*h to y0 + (r+1)*h - 1. The line counter y starts at 0 on the line that carries ``pix_sof``
and the beat counter x starts at 0 on each ``pix_sol``. The record address is 16r + c.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Value
     - Range
     - Rule
   * - x0
     - 0 to 2,047 beats
     - a multiple of 4 pixels by construction
   * - wb
     - 4 to 2,051 beats
     - at least 16 pixels, so two span ends of a band are at least 4 cycles apart
   * - y0
     - 0 to 8,191 lines
     -
   * - h
     - 1 to 8,192 lines
     -
   * - nx, ny
     - 1 to 16
     - record address 16r + c

A span is one window column on one line. It completes at its last beat, and only a completed span
writes its record. The beat counter stops at 4,095, so a span that ends on a later beat never
completes. A span cut by a line end is abandoned and sets the stream error.

The window map holds one bit per record address. It is cleared when a measured frame starts, and bit
16r + c is set when the span of window (r, c) on the window row's first line completes. The map is
shared by the four bands.


Pipeline and latency
--------------------

The latency bound is 24 cycles from the beat holding a span's last pixel at the input port to the
clock edge that writes its record. Edge 0 captures that beat in the input register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - input register (top, west strip)
   * - 1
     - broadcast register (top, west strip, one copy per pin channel)
   * - 2
     - tile input register
   * - 5
     - beat b+3 reaches the tile input register, so the span's last pixel has all its taps
   * - 6
     - pre-add
   * - 7
     - two half products (low 6 coefficient bits unsigned, high 6 bits signed)
   * - 8
     - products combined
   * - 9
     - adder tree, sums of four products
   * - 10
     - adder tree, final sum
   * - 11
     - shift with rounding, saturation
   * - 12
     - coring and threshold compare
   * - 13
     - square, three byte products
   * - 14
     - square, final add
   * - 15
     - span accumulator (held span sum)
   * - 16
     - lane 0 ``sum_out``
   * - 17, 18, 19
     - lanes 1, 2 and 3 ``sum_out``
   * - 18
     - record unit presents the read address
   * - 19
     - SRAM read, band span sum arrives
   * - 20
     - saturating add into the write-data register
   * - 21
     - SRAM write, record written

The filter looks ahead floor((3 + half)/4) = 3 beats and back ceil(half/4) = 3 beats, so the latency
is 21 cycles. The 3 spare cycles of the bound allow a second broadcast stage or a third product stage
if placed timing needs one. The read and write of one span are 2 cycles apart, less than the 4-cycle
span spacing, so the single SRAM port does not see two accesses in one cycle. The tile holds its span
sum until its next span end, which is always later than the lane sum's pass.

The span flags travel beside the data through a delay line of 12 stages between the tile input
register and the span accumulator. A tile reset clears every stage, so no flag is left in the line at
the edge after a reset edge.

Tap count
~~~~~~~~~

``TAPS`` was planned at 15 and set once from the first cell counts of the tile. Trial synthesis gave
8,625 cells at 15 taps and 10,052 at 19, and the first placement 8,915 cells at 15 taps and 10,865 at
19. Of the accepted counts (odd, 11 to 19), 19 brings the placed tile nearest its planned size, so
``TAPS`` is 19. Throughput does not depend on it.


Frames
------

A frame starts when ``pix_sof`` is taken (``pix_valid`` and ``pix_sof`` high at an edge where the core
is out of reset). The frame is measured if, in the cycle after the edge that takes ``pix_sof``, no
frame is in progress and the configuration loader is not busy. A frame that is not measured opens no
spans and writes no records, but it ends and receives a packet like any other. A frame is in progress
from its start to its frame-end event.

The frame-end event is a pulse of one cycle, and frames end in the order in which they started. It
waits until ``pix_eof`` has been taken, every address FIFO is empty and the last record write is done.
Counted from the edge that takes ``pix_eof``, the pulse is raised at edge 4 for a frame that is not
measured. For a measured frame it is raised at edge 4 or at the edge that writes the frame's last
record, whichever is later, which is edge 21 when the grid's last span ends on the ``pix_eof`` beat.
A pulse is never raised before the edge that ends the previous frame's pulse.
Nothing that reads the SRAMs or writes the tiles starts before the event. At the edge that ends the
pulse the settings banks are copied, the phase-detect sample is latched and the readout starts. The
frame is still in progress while the pulse is high, so a ``pix_sof`` taken at the edge that raises it
starts a frame that is not measured.

``pix_sof`` taken while a frame is in progress starts a new frame, which counts in ``FRAME_COUNT``, is
not measured and has the stream error. If the frame in progress had not yet had its ``pix_eof``, it is
closed at that beat and has the stream error too, and its end event is counted as if ``pix_eof`` had
been taken at the edge before. The stream checks apply from ``pix_sof`` to ``pix_eof``. Beats after
``pix_eof`` and before the next ``pix_sof`` are ignored and are not errors.

Stream checks
~~~~~~~~~~~~~

Each of these events sets the frame's stream error, which is flagged in its trailer and in
``STATUS.stream_error``:

* ``pix_valid`` low inside a line,
* ``pix_sol`` inside a line,
* a valid beat outside a line without ``pix_sol``,
* ``pix_eof`` without ``pix_eol``,
* a line within the grid's rows (y0 to y0 + ny*h - 1) with fewer than x0 + nx*wb beats, or any such
  line if x0 + nx*wb is above 4,096, checked against the active grid in every frame, measured or not,
* ``pix_sof`` while a frame is in progress.

A frame that ends before the grid's last line is not a stream error. The windows that were opened
hold partial sums, and those never opened are sent as zero records with the unopened flag. The
records of a frame in which ``pix_valid`` falls inside a line, ``pix_sol`` comes inside a line or
``pix_eof`` comes without ``pix_eol`` are not specified.


Settings banks
--------------

The settings that shape a frame are held in three banks. The register port writes the pending bank.
The active bank serves the frame in progress and the configuration loader. The readout bank holds the
settings that measured the frame being read out, so a commit cannot change the grid or the enables
under a readout. The readout bank holds the grid, ``band_enable``, ``tracker_enable``, ``stat_idle``
and all tracker settings. Band filter settings need no readout copy.

Writing 1 to ``COMMIT`` bit 0 sets the commit request. A copy from pending to active is taken:

* at a frame-end event, if the request was set before that edge,
* at the next edge after the request is set, if no ``pix_sof`` has been taken since reset, at that
  edge included.

After the first ``pix_sof`` copies are taken only at frame ends. A copy clears the request, sets
``STATUS.commit_taken`` and starts the loader, which is busy from the edge of the copy. At every
frame-end event that is not dropped the readout bank is loaded from the active bank, and at the same
edge the active bank is loaded from pending if the copy is taken. The same-cycle rules are given in
Merula-AFS interface, section Where requests meet.

Configuration loader
~~~~~~~~~~~~~~~~~~~~

After each copy, and once after a core reset, the loader writes the active filter settings of every
band, enabled or not, into its tiles. The bands share ``cfg_address`` and ``cfg_data``, so they are
written one after another, band 0 first. A band takes 13 writes, one a cycle: the coefficients at
``cfg_address`` 0 to 9, then the shift at 10, coring at 11 and the threshold at 12, each zero-extended
to 16 bits. That is 52 writes in all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - First write registered
     - ``loader_busy`` falls
   * - after a copy
     - 1 edge after the copy
     - 57 edges after the copy
   * - after a core reset
     - 9th normal edge
     - 65th normal edge

``loader_busy`` falls 5 cycles after the last write, when every tile holds it. The 8 cycles of wait
after a reset let the tiles' own reset pipeline release first. A copy while the loader is busy
restarts it from band 0. Settings act at once on data in flight, so the loader writes only while the
band pipelines are idle, which holds because a copy comes only at a frame-end event or before the first
frame, and a frame that starts while the loader is busy is not measured.

A tile setting changes only at an edge where the band's ``cfg_write`` is high and ``cfg_address``
names that setting, or at a tile reset. The addresses and data of the other bands' writes pass it by.


Statistics stream
-----------------

Each frame that is not dropped sends one packet on the statistics port: a header, the records of each
band enabled in the readout bank (band 0 first, windows in raster order r = 0 to ny-1, c = 0 to nx-1),
and a trailer with ``stat_last``. A measured packet has 2 + (enabled bands) x nx x ny beats, at most
1,026. The frame number is ``FRAME_COUNT`` before the frame's ``pix_sof`` was taken, so the first
frame after reset is frame 0. The header gives the readout bank's ``band_enable``, nx and ny. With
``stat_ready`` high, the header is transferred at the fifth edge after the edge that ends the
frame-end pulse, and each later beat of a packet that is not truncated at the next edge.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - frame number
   * - [19:16]
     - ``band_enable``
   * - [23:20]
     - nx - 1
   * - [27:24]
     - ny - 1
   * - [55:28]
     - 0
   * - [63:56]
     - 8'h48

.. list-table:: Record beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [44:0]
     - energy
   * - [63:45]
     - count

.. list-table:: Trailer beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - frame number
   * - [16]
     - truncated
   * - [17]
     - unopened: a record of this packet was sent as zero because its window was not opened
   * - [18]
     - stream error
   * - [19]
     - not measured
   * - [20]
     - tracker will run: bits 16 to 19 are 0 and ``tracker_enable`` is set
   * - [55:21]
     - 0
   * - [63:56]
     - 8'h54

A window whose map bit is clear is sent as a zero record. A frame that is not measured sends its
header and trailer only, with the not-measured flag. ``STATUS.frame_done`` is set when the trailer is
transferred.

With ``stat_idle`` set in the readout bank, ``stat_valid`` stays low for the whole packet and the
readout advances one beat a cycle as if ``stat_ready`` were high, at the same edges. The tracker still
sees each beat and ``frame_done`` is set as the trailer passes. The lens loop then does not depend on
the DMA. Where a figure counts from a beat's transfer, such a packet counts from the edge at which the
beat passes.

Overrun and dropped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``pix_sof`` is taken while the readout sends frame N, and the trailer is not yet offered in the
cycle after the edge that takes ``pix_sof``, the readout fetches no more records. The beat on the port
in that cycle, if any, stays until it is taken. The trailer follows with the truncated flag and
``stat_last``, and with ``stat_ready`` high it is transferred at the sixth edge after the edge that
takes ``pix_sof``, or earlier where the readout had already fetched it. ``STATUS.overrun`` is set and
the tracker skips frame N. If the trailer is already offered in that cycle, the packet is complete and
no overrun is flagged. Records already fetched but not yet offered are dropped. Counted from the edge
that takes ``pix_sof``, the readout's last SRAM read is at edge 2 and the record unit's first read of
the new frame at edge 22 or later, because a span is at least 4 beats long.

If a frame-end event comes while the packet of an earlier frame is still unfinished (the readout or
the tracker is busy), the frame is dropped whole. That is the case if its pulse is raised no later
than one edge after the earlier packet's trailer is transferred, or 13 edges after it if that packet
runs the tracker. The dropped frame gets no packet and no tracker run, the readout bank and the
tracker state are unchanged and ``STATUS.dropped`` is set. Its settings copy and its phase-detect
latch still take place. The earlier packet goes out intact.


Tracker
-------

The tracker acts once per packet, in the cycle after the trailer passes. It runs if ``tracker_enable``
is set in the readout bank and the frame is clean (trailer bits 16 to 19 all 0). If ``tracker_enable``
is clear, the whole state returns to its reset value instead, so ``SMOOTH`` and ``LENS_STATE`` read 0,
while ``FOCUS`` keeps the last run's value. A dropped frame has no trailer and leaves the state
unchanged, as does any other frame that does not run while ``tracker_enable`` is set.

The state is ``valid`` (1 bit), S (64 bits unsigned), P (16 bits unsigned) and ``dir`` (1 bit, 1 =
downward), all 0 after reset. The settings are the band weights w[b] (8 bits unsigned), the row and
column masks, the filter shift k (0 to 7), ``step``, ``lens_min``, ``lens_max`` and ``home`` (16 bits
unsigned each), ``conf_min`` (16 bits unsigned) and ``gain`` (16 bits signed, Q8).

If ``lens_valid`` is still high in the cycle after the trailer passes, the run is skipped. The
state, ``FOCUS``, ``lens_valid`` and ``lens_position`` are unchanged and ``STATUS.lens_skip`` is set.
Otherwise the run computes, with signed arithmetic wide enough to be exact::

    F   = sum over enabled bands b and windows with ROWS[r] and COLS[c] of w[b] * energy(b, r, c)
    Pb  = valid ? P : home
    Db  = valid ? dir : 0
    S'  = valid ? S + ((F - S) >>> k) : F
    D'  = Db xor (valid and S' < S)
    Phc = clamp(Pb + (D' ? -step : +step))
    Ppd = clamp(Pb + ((disp * gain) >>> 8))
    Pf  = Phc + (((Ppd - Phc) * conf) >>> 16)   if pd_fresh and conf >= conf_min
    Pf  = Phc                                   otherwise

F is 64 bits unsigned and takes the energies as sent in the records. Its largest value,
255 x (2^45 - 1) x 1,024, is below 2^63. F - S is a signed 65-bit value and each ``>>>`` is an
arithmetic shift, which rounds toward minus infinity. clamp(x) gives ``lens_min`` if x < ``lens_min``,
else ``lens_max`` if x > ``lens_max``, else x. The product disp x gain is 32 bits signed, and
(Ppd - Phc) x conf is a signed difference times the unsigned 16-bit confidence.

The run then sets P = Pf, S = S', ``dir`` = D' and ``valid`` = 1, offers Pf on ``lens_position``
until it is taken, loads ``FOCUS`` with F and sets ``STATUS.lens_update``. ``SMOOTH`` reads S. The
position is offered 14 cycles after the trailer passes, and the tracker counts as busy until then.

Phase-detect fusion
~~~~~~~~~~~~~~~~~~~

``pd_ready`` is high whenever the core is out of reset. Each transfer on the phase-detect port writes
the sample register (disparity and confidence) and sets the fresh flag. At every frame-end event,
dropped or not, the sample register and the fresh flag are latched for the tracker and the fresh flag
is cleared. The tracker takes disp, conf and pd_fresh from that latch as it stands after the edge that
transfers the trailer. ``PD_SAMPLE`` reads the latched sample, or 0 if it was not fresh. The latched
flag holds until the next frame-end event and is 0 after a core reset.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.909 ns
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Mode ``func`` holds ``scan_en``
and ``test_mode`` at 0, and mode ``shift`` holds both at 1. All registers are clocked on the rising
edge. The only crossings are the reset synchronizers and the register bridge. The bridge's request and
acknowledge levels pass an ``afs_sync`` of two flops, and its address and data are held stable while
they cross. For the order of a register-port reset given in section What each reset does, ``clk`` must
run more than 1.5 times as fast as ``reg_clk`` (4.4 times at the rated clocks).

Clock gating
~~~~~~~~~~~~

Every gate is the kit's integrated clock gate behind ``afs_clock_gate``, with ``scan_en`` as its test
enable, so scan shift clocks every flip-flop and capture uses the functional enables. Each gate's
enable is formed from registers inside its own level, never from a port.

The tile has three clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Clock
     - Source
     - Registers
   * - ``clk``
     - tile clock pin, free-running
     - the captures that form the band gate's enable (``rst_q``, ``band_enable_q``,
       ``band_enable_delayed``, ``cfg_write_q``, ``cfg_address_q``, ``cfg_data_q``)
   * - ``tile_clk`` (band clock)
     - band gate ``u_clock_gate``
     - tile input register (``hist_beat``, ``lane_q``, ``beat_valid_q`` and the span flags), the span
       flag delay line, ``history_count``, ``acc_done``, ``done_delay``, ``sum_out_valid``, and the
       clock pins of the group gates
   * - group clocks
     - one gate per register group, on ``tile_clk``
     - the groups of the next table

The band gate's enable is ``band_enable_q | cfg_write_q | rst_q``. The three registers that form it are
clocked ahead of the gate, so the gate stays open until each of them has settled and a gated tile can
always be woken. A band's enable changes only with a copy, and a copy comes only at a frame-end
event, when all spans of the frame have been written, or before the first frame. A gated tile
therefore holds no span flag or sum that its record unit still expects. The loader's writes open the
gate of every band, so a disabled band also takes the active settings, and a band that becomes
enabled holds them before its first measured frame. With ``band_enable_q`` and ``scan_en`` low, the
tile clock pulses only at edges where ``cfg_write_q`` or ``rst_q`` is high.

Below the band gate each register group has its own gate. An enable is sampled by the gate before the
edge that it opens, so each is given for the value that the edge loads. ``in_span_line[k]`` is stage
k of the span flag delay line (``in_span_delay``), which holds the span flag of the beat that entered
the tile input register k + 1 edges earlier.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Group
     - Registers
     - Gates
     - Enable
   * - settings
     - ``coefficient[i]``, ``shift``, ``coring``, ``threshold``
     - one for each address (13)
     - ``rst_q | (cfg_write_q & cfg_address_q == A)``
   * - history
     - ``hist_pixels`` (21 pixels)
     - 1
     - ``history_start | (history_count != 0)``, with ``history_start = rst_q | beat_valid_q |
       band_wake``
   * - pre-add
     - ``preadd_sum``
     - 1
     - ``in_span_line[2]``
   * - products
     - ``product_low``, ``product_high``
     - one for each product column (10)
     - ``in_span_line[3]``
   * - product sums
     - ``product_sum``
     - one for each product column (10)
     - ``in_span_line[4]``
   * - tree
     - ``tree_partial``
     - 1
     - ``in_span_line[5]``
   * - tree sum
     - ``tree_sum``
     - 1
     - ``in_span_line[6]``
   * - shift and saturation
     - ``post_value``
     - 1
     - ``in_span_line[7]``
   * - coring
     - ``post_magnitude``, ``post_over_magnitude``
     - 1
     - ``in_span_line[8]``
   * - square
     - ``post_square_*``, ``post_over_square``
     - 1
     - ``in_span_line[9]``
   * - square sum
     - ``post_energy``, ``post_over_energy``
     - 1
     - ``in_span_line[10]``
   * - span sum
     - ``acc_energy``, ``acc_count``
     - 1
     - ``in_span_aligned`` (``in_span_line[11]``)
   * - held span sum
     - ``held_energy``, ``held_count``
     - 1
     - ``in_span_aligned & span_last_aligned``
   * - lane sum
     - ``sum_out_energy``, ``sum_out_count``
     - 1
     - ``rst_q | sum_out_valid | acc_done | (done_delay != 0)``

``band_wake`` is ``band_enable_q & !band_enable_delayed``, high for the first band-clock edge after the
band enable rises. ``history_count`` is loaded with 3 (the lookahead, 2 at 15 taps) at every edge with
``history_start`` high, and otherwise counts down to 0. The history therefore takes each valid beat and
the three idle beats after it. The tile input register and the lane-sum valid bit stay on the band
clock, as does every register with a reset that is not in its gate's enable.

Each gate keeps an internal rule that verification checks:

* A settings register changes only at a write to its own address or at a reset, as with the clock
  running.
* The history takes every beat that an accumulated output reads. When the tile's reset ends, the
  history holds zeros. While the history's gate is closed with the band enabled, its newest three beats
  hold zeros, which are the pixels that the next line's first outputs read before its first pixel.
  The older pixels that it still holds are never read.
* A filter stage loads at every edge whose value will be accumulated, because its enable is the span
  flag one position upstream of the flag of the value that it holds. Values loaded out of span are
  never accumulated.
* The span sums load exactly when the hold multiplexer of release 1.0 loaded them.
* Every lane of a band sees the same span flags, and spans end at least 4 cycles apart, so the sum from
  the west neighbour arrives 1 to 3 cycles after the tile's own span end (lane 1 after 1, lane 3 after
  3). The lane gate is open at every edge at which a sum arrives and at the edge after a sum, which
  clears the output, so ``sum_out_energy`` and ``sum_out_count`` are zero whenever ``sum_out_valid`` is low.
  ``sum_out_valid`` itself stays on the band clock with its reset.

Each gate sits at the head of its register group's slice region: at the west edge of its column,
half way up the core. The settings gates have no column and are placed with their registers. The
tile's tree is built through the gates.

The top's own registers that hold or idle for long stretches run on gates of the same kind, each
with ``scan_en`` as its test enable. A gate sits high in the top's clock tree, so each enable is
formed from registers with little logic and never from a port. A register with a reset is behind a
gate whose enable includes ``core_rst``. A register without a reset holds, while its gate is
closed, the value that it would load or a value that nothing reads until the gate has opened again.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Unit
     - Registers
     - The clock runs at an edge when
   * - register file
     - pending bank
     - ``core_rst`` or a register write
   * - register file
     - active bank
     - ``core_rst``, or a commit is pending at a frame end or before the first frame
   * - register file
     - readout bank
     - ``core_rst`` or a frame end
   * - tracker
     - weighted sum, filter, hill climb, fusion, run state, phase-detect latch
     - ``core_rst``, a beat of the tracker stream, a run or a frame end
   * - readout
     - registers without a reset: frame context, grid limits, window walk, fetch, output and
       stream data
     - a frame end, or a packet is under way
   * - FIFOs
     - entries of the readout queue, the address FIFOs and the frame-end FIFO
     - a push
   * - span controller
     - window map
     - ``core_rst``, a map clear or a map set
   * - span controller
     - grid terms, line plan, row state
     - ``core_rst``, ``loader_busy``, a line start or the edge after it
   * - broadcast
     - beat copy of each pin channel
     - ``core_rst``, a valid beat or the edge after it
   * - broadcast
     - configuration address and data copies
     - ``core_rst`` or ``loader_busy``
   * - record unit
     - read and add stages, SRAM address, write data
     - the record strobe, or the read or add stage holds a span

The grid terms, the line plan and the configuration copies follow their sources one edge late. The
sources change only at a reset, a copy or a line start, and the loader is busy from the edge after
a reset or a copy until after its last write. The focus sum advances only on the tracker's open
edges. A record's share may wait there until the trailer but is never lost, and the run clocks
every stage up to the state update. Among others, the pixel input, the sample register of the
phase-detect port, the column walk, the register bridge and the loader keep the free-running clock.


Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain. Both are asynchronous
inputs, but no register sees them directly. ASAP7 scan flops have no asynchronous reset, so every
register has a synchronous reset or none, and each reset reaches its domain through an ``afs_sync``
that passes both the assertion and the release through two flops of the receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Internal reset
     - Source
     - Clock
     - Resets
   * - ``core_rst``
     - ``rst_n``
     - ``clk``
     - core logic, register file, tracker, readout, tile reset pipeline
   * - ``bridge_core_rst``
     - ``reg_rst_n``
     - ``clk``
     - core side of the register bridge only
   * - ``bridge_reg_rst``
     - ``reg_rst_n``
     - ``reg_clk``
     - ``reg_clk`` side of the register bridge

The synchronizer flops are kept off the scan chains. The tiles receive ``tile_rst``, registered in the
broadcast stage, and register it again as ``rst_q`` ahead of their clock gate.

In test mode the inverted pin replaces the synchronizer output of each internal reset. Each of the
three bypasses is one AO22 kit cell behind the wrapper ``afs_reset_mux``, because synthesis merged a
written multiplexer into the reset fan-out, where case analysis on ``test_mode`` no longer cut the pin
off the logic. With ``test_mode`` at 1 and ``scan_en`` at 0, the core reset follows ``rst_n`` at the
first ``clk`` edge after the pin changes, and the bridge resets follow ``reg_rst_n`` at the first edge
of their clocks.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core state, the register file with all three banks, the window map, the
tracker state and ``FRAME_COUNT``, and it runs the configuration loader once after its release. Frames
in progress are abandoned and the SRAM contents are left as they are, which the first-line rule and the
window map make harmless. The bridge is not reset, so an acknowledge already under way completes,
even when the reset then clears the register that was accessed. A request that the core side sees
during the reset waits until the reset ends. If the reset arrives in the cycle in which the core side
performs an access, the access is cancelled and performed again after the reset. Each request is
therefore carried out exactly once, either before the reset or on the state after it.

A register-port reset alone clears both sides of the bridge, except its read response, which has no
reset and is loaded only by an access. The core state, the registers and the frames in progress are
not touched. An access that the core side has already performed stays done, and the core side does not
see a request that the master did not make. The ``reg_clk`` side clears the held request fields at its
third edge after the pin falls, at least two ``reg_clk`` periods later. The last ``clk`` edge at which
the core side can take them is its second after the pin falls, or its third where the pin change meets
its first edge, so at most about two ``clk`` periods after the fall. With ``clk`` the faster clock,
the core side therefore takes the reset first, while the ``reg_clk`` side still runs normally at the
two ``reg_clk`` edges before the reset takes effect there. An acknowledge that rises at one of those
edges carries the data read, because the response is not cleared. With the ratio of more than 1.5 that
section Clocks and modes requires, two ``reg_clk`` periods exceed two ``clk`` periods by more than one
``clk`` period, which leaves room for the difference between the two clock trees' insertion delays and
for the synchronizers' settling.

Both resets together do both of these. The bridge comes out of reset with no request pending and the
core runs its loader once.

Entry and exit timing
~~~~~~~~~~~~~~~~~~~~~

Take the reset pin falling between edges e0 and e1 of the receiving clock. The synchronizer output is
high after e2, and the registers of that domain take their reset values at e3, or at e4 if the pin
changes inside e1's setup and hold window. The tile registers follow two edges later through
``tile_rst`` and ``rst_q``. Release is alike: after the pin rises between e0 and e1, e3 (or e4) is the
first edge at which the domain runs normally. The port view of these edges is given in Merula-AFS
interface, section Resets at the ports.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Reset
     - ``clk`` cycles
     - ``reg_clk`` cycles
     - Governing need
   * - ``rst_n``
     - 32
     - 8
     - synchronizer, tile reset pipeline and flush of the tile pipeline
   * - ``reg_rst_n``
     - 36
     - 8
     - both bridge synchronizers and the request and acknowledge levels

``rst_n`` must be low long enough for the synchronizer to assert (up to 4 edges), for the reset to
reach the tile logic (3 edges) and for idle beats to flush the tile datapath registers that have no
reset (21 edges, from the tile input register through lane 3's lane sum and the history
lookback). That is 28 cycles, and 4 cycles of margin give 32. 32 ``clk`` cycles are 29.1 ns, which is
8 ``reg_clk`` cycles rounded up.

``reg_rst_n`` must be low long enough for the ``reg_clk`` synchronizer to assert (up to 4 edges) and
for the request and acknowledge levels and their two-flop synchronizers on both sides to settle to 0
before either side is released (2 edges), with 2 cycles of margin. That is 8 ``reg_clk`` cycles
(32 ns), which are 35.2 ``clk`` cycles, rounded up to 36.


Scan
----

Scan is full scan with ``scan_en`` as shift enable. Each tile has four chains. The top joins the chains
of the four tiles of a row, west to east, and adds three chains of its own ``clk`` registers and one
chain of its ``reg_clk`` registers, 20 chains in all. In shift mode the SRAM wrappers hold the SRAMs
disabled (``ce_in`` low) and every clock gate is open. The chain list is given in Merula-AFS
integration notes, section Scan.


Floorplan
---------

Tile
~~~~

The tile is logic only, with a 3:1 core. The first placed run at 19 taps fixed the outline from its
placed cell area, which already includes scan. The routed tile holds standard cells on 57.9% of its
core.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - placed cell area before the clock tree
     - 1,600 um2
   * - with clock tree and repair (+8%)
     - 1,730 um2
   * - core area at the placement density of 62%
     - 2,790 um2
   * - core height (square root of a third of the area, rounded up to whole rows)
     - 113 rows of 0.27 um, 30.51 um
   * - core width (3 x height)
     - 91.53 um, 1,695 sites of 0.054 um
   * - core origin in the die
     - (1.08, 0.54) um, 20 sites and 2 rows
   * - die
     - 93.69 x 31.59 um, 1,735 sites by 117 rows

All pins are on the long south edge. The beat, control and configuration inputs lie toward the west
end and the lane sum pins toward the east end, so a lane sum crosses one tile pitch from ``sum_out`` of
one tile to ``sum_in`` of the next.

The datapath is bit-sliced. Stage columns run west to east in data-flow order: pixel history
(``hist_``), pre-add (``preadd_``), one column per product (``product_``), tree (``tree_``),
post-processing (``post_``, for shift, saturation, coring and square), and accumulator with the
lane-sum stage (``acc_``, ``held_``, ``sum_out_``). Within a column the register bits lie in bands from
the LSB (south) to the MSB (north). These regions are the slice plan. The flow applies it and the
slice script checks the datapath registers of the routed tile against it.

The tile routes on M1 to M6. M6 holds no tile metal below y = 10.53 um, the third of the die nearest
the pin edge (about 164 horizontal tracks at the 0.064 um pitch). That band is left to the top, which
runs about 120 west-to-east signals over each tile (the beat and its flags and the lane sum).

The tile's supply straps on M6 lie in the northern two thirds and are its power pins. They are four
VSS and VDD pairs of 0.288 um straps, 0.096 um apart, one pair every 5.4 um with the lowest VSS strap
at y = 11.03 um. M5 straps of 0.312 um, one per rail every 2.7 um, run the full height of the core and
carry the supply from the M6 straps down to the M2 rails, over the southern third as well. M1 and M2
follow the cell rows.

Top
~~~

The array is placed with rows 0 and 2 mirrored about the x axis (orientation MX), so rows 0 and 1
face pin channel A and rows 2 and 3 face pin channel B, and each row's free third of M6 lies next to
its channel. Every height is a whole number of rows. A tile's x lies on the 0.432 um grid that the
sites share with the M5 tracks, so the tile pins meet the top's tracks. An SRAM's y lies on the
2.16 um grid that the rows share with the M4 tracks, which its pins use.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region (south to north)
     - Rows
     - Height
   * - core margin
     - 10
     - 2.70 um
   * - row 0 (band 0, mirrored)
     - 117
     - 31.59 um
   * - pin channel A
     - 37
     - 9.99 um
   * - row 1 (band 1)
     - 117
     - 31.59 um
   * - gap between row pairs
     - 8
     - 2.16 um
   * - row 2 (band 2, mirrored)
     - 117
     - 31.59 um
   * - pin channel B
     - 37
     - 9.99 um
   * - row 3 (band 3)
     - 117
     - 31.59 um
   * - north strip
     - 148
     - 39.96 um
   * - core margin
     - 10
     - 2.70 um
   * - die
     - 718
     - 193.86 um

The array is 550 rows (148.50 um) high, but the SRAM column sets the core height. The four SRAMs
(16.72 by 42 um each) are stacked against the east edge of the core in orientation R0, so that their
pins face west toward the record units. Each SRAM stands at the foot of its band row, or higher where
the SRAM below is in the way. At least 8 um is kept free above SRAM 0 for the statistics pins, 0.5 um
above SRAM 1 and 6 um above SRAM 2 for the lens and scan outputs, each rounded up to the 2.16 um grid.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - SRAM
     - Foot (y)
     - Top (y)
     - Gap above
   * - 0
     - 4.32 um
     - 46.32 um
     - 9.84 um
   * - 1
     - 56.16 um
     - 98.16 um
     - 1.20 um
   * - 2
     - 99.36 um
     - 141.36 um
     - 7.68 um
   * - 3
     - 149.04 um
     - 191.04 um
     - 0.12 um to the core edge

SRAM 0 stands at 4.32 um, the first grid point above the core edge at 2.70 um. The column ends at
191.04 um, so the core needs 188.34 um above its edge, which rounds up to 698 rows (188.46 um) and
gives the die 718 rows (193.86 um). The north strip takes the 148 rows left above the array.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region (west to east)
     - Sites
     - Width
   * - core margin
     - 50
     - 2.70 um
   * - west strip (380 sites, rounded up to the 0.432 um grid)
     - 382
     - 20.628 um
   * - four tile columns with three gaps
     - 7,063
     - 381.402 um
   * - east strip
     - 751
     - 40.554 um
   * - SRAM column (16.72 um on whole sites)
     - 310
     - 16.74 um
   * - core margin
     - 50
     - 2.70 um
   * - die
     - 8,606
     - 464.724 um

The column pitch is the tile width and at least 40 sites (2.16 um), rounded up to the 0.432 um grid.
93.69 + 2.16 = 95.85 um rounds up to 95.904 um, which leaves gaps of 41 sites (2.214 um) between
columns. Column 0 starts at x = 23.328 um and column 3 ends at 404.73 um. The east strip, which holds
the record units, the readout and the tracker, must be at least 20 um wide and is 40.554 um. The north
strip must be at least 15 um high. The core is 8,506 sites by 698 rows (459.324 x 188.46 um) with its
origin at (2.70, 2.70) um.

The gaps between columns and between the row pairs hold no standard cells, because rows that short get
no tap cells. The west strip holds the pixel and phase-detect inputs, the span controller and the
broadcast registers, one copy per pin channel. The pixel input and broadcast registers are kept there
by a placement region. The east strip holds the record units, the readout and the tracker. The north
strip holds the register bridge and the register file.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Die edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``pix_*``, ``pd_*``, ``scan_en``, ``test_mode`` and ``scan_in[18:0]``, over
       the height of the array (y = 2.70 to 151.20 um)
   * - east
     - ``stat_*`` in the gap above SRAM 0 (y = 46.32 to 56.16 um), and ``lens_*`` and
       ``scan_out[18:0]`` in the gap above SRAM 2 (y = 141.36 to 149.04 um)
   * - north
     - ``reg_*`` (``reg_clk`` and ``reg_rst_n`` included), ``irq``, ``scan_in[19]`` and
       ``scan_out[19]``, between the west edges of columns 1 and 3 (x = 119.232 to 311.04 um)
   * - south
     - none

The broadcast and the lane sums run west to east in the pin channels and over the tiles' free third of
M6. North-south buses (configuration, enables, reset and scan) use M7 over the array. The top routes
signals on M2 to M7. The clock enters on the west edge, and its tree treats each tile clock pin as a
sink with the tile's own insertion delay, so the top registers that talk to the tiles are balanced
against the tile registers.

Power
~~~~~

The top's supply is a mesh of M8 and M9 straps of 1.8 um, a pair every 8 um, fed by the SoC's
bumps. M8 and M9 carry no signals. M7 straps of 0.544 um, one per rail every 10.8 um, run over the
whole die and cross the tiles' M6 supply straps, which they feed through vias at every crossing.
Outside the tiles, M6 strap pairs of 0.288 um repeat every 10.8 um (one pair in each pin channel),
so the free third of M6 over each tile stays clear, and M5 straps of 0.12 um every 10.8 um reach the
M2 rails. Over each SRAM, M5 straps of 0.216 um every 2.16 um and M6 straps of 0.576 um every 2.7 um
carry the supply from M7 to the SRAM's M4 pins. Each SRAM is taken at 3 mW on top of its Liberty
power, and each tile at the power of its own sign-off run.

The SoC's bump map is given only by its pitch, so the analysis takes a regular array: VDD bumps at
x = 18.7 + 50i, y = 25 + 50j and VSS bumps at x = 30.7 + 50i, y = 50 + 50j (um, from the die's lower
left corner). Every bump whose centre lies over the die counts. Each stands on a 16 um pad, which
always covers a whole M9 strap of its rail, and feeds that strap over the pad's length. The M9
straps stop at the core, 2.7 um inside the die, except one VSS strap at x = 462.7 um in the east
margin, with the VSS M8 straps carried out to it, so that a VSS bump column over the die's east edge
would still reach the grid.

The static IR drop is held to 3% of the supply on each rail. The drops of the two levels add, so the
limit is split between them, and each level measures its own share from where the supply enters it.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Share
     - Measured
   * - ``afs_tile``
     - 1.0%
     - from its M6 supply straps as the top feeds them, at the crossings with the M7 straps every
       10.8 um along each M6 strap, to its cells
   * - ``afs_top``
     - 2.0%
     - from the bumps, 50 um apart on each rail, to the tile supply pins and to its own cells

The two shares add to at most 3%.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Budget
   * - cycle
     - 909 ps, less 27 ps setup uncertainty and 5% OCV on cells and nets
   * - data transition
     - 150 ps on every data pin of both levels, a sixth of the period, below the library's last
       table step of 160 to 320 ps and with room for crosstalk, which no step estimates
   * - broadcast
     - one cycle from the broadcast register to the farthest tile input, about 320 um of wire (at
       most 500 um)
   * - lane sum
     - one column pitch (95.904 um) of wire and a 44-bit add in one cycle
   * - SRAM read (estimate)
     - 240 ps clock to output and 55 ps setup, and a 45-bit saturating add, in one cycle
   * - latency
     - 21 of 24 cycles
   * - cells
     - tile 20,000 and top 14,000 as placed (planned), with the limits' ceiling at twice each figure
   * - SLVT
     - at most 32% of the cells of each level, LVT and RVT first
   * - static IR drop
     - 1.0% in the tile and 2.0% in the top, 3% in all (section Power)
   * - channels
     - at most 10 um between tiles

The SRAM has only a typical-corner view. Its figures are that view derated by 10%, so the SRAM read
budget and the timing figures that rest on it are estimates. The ceiling on cells is twice each
estimate because synthesis settings alone move the count by half.

Throughput figures
~~~~~~~~~~~~~~~~~~

The sustained workload of the testbench reports two figures. ``pixels_per_kilocycle`` is 1,000 times
the pixels of the frames whose statistics stream and lens position matched the model, over the cycles
in which ``pix_valid`` was high in those frames. It must be at least 4,000, which means no beat was
lost. ``blank_work_cycles`` is the largest count, over the frames, of cycles from ``pix_eof`` to the
later of the trailer's transfer and the lens position's transfer, with both ports ready. It must be at
most 327,680, the vertical blank.
