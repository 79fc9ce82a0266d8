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
     - Estimated cells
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

The top's own logic is estimated at 14,000 cells and the whole design at 16 x 20,000 + 14,000 =
334,000 placed cells. SRAMs, clock gates and synchronizers are placed behind the wrappers
``afs_sram``, ``afs_clock_gate`` and ``afs_sync``.


Data flow
---------

A beat carries four 14-bit pixels. Pixel 4b+k of a line is in ``pix_data[14k+13:14k]`` of beat b.
Within a line ``pix_valid`` is high on every cycle, and at least 8 idle cycles separate two lines.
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
the record unit. An entry lives from the span's last beat at the span controller to the read request
of the record unit, at most 17 cycles, and span ends of a band are at least 4 cycles apart, so at most
5 entries are held. The FIFO has 6 entries.


Filter arithmetic
-----------------

``TAPS`` is odd, half = (TAPS-1)/2, and the band has half+1 signed 12-bit coefficients c[0] to c[half].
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
beats. The magnitude of y is at most 2,048 x 16,383 x TAPS, which is below 2^30 for TAPS up to 19, so
the tree cannot overflow. The square e is at most 2^30 (31 bits unsigned), because the coring level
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
writes its record. A span cut by a line end is abandoned and sets the stream error.

The window map holds one bit per record address. It is cleared when a measured frame starts, and bit
16r + c is set when the span of window (r, c) on the window row's first line completes. The map is
shared by the four bands.


Pipeline and latency
--------------------

The latency bound is 24 cycles from the beat holding a span's last pixel at the input port to the
clock edge that writes its record. Edge 0 captures that beat in the input register. The table is for
15 taps.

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
   * - 4
     - beat b+2 reaches the tile input register, so the span's last pixel has all its taps
   * - 5
     - pre-add
   * - 6, 7
     - products, compressed to carry-save
   * - 8, 9
     - adder tree and final carry-propagate add
   * - 10
     - shift with rounding, saturation
   * - 11
     - coring and threshold compare
   * - 12, 13
     - square
   * - 14
     - span accumulator (held span sum)
   * - 15
     - lane 0 ``sum_out``
   * - 16, 17, 18
     - lanes 1, 2 and 3 ``sum_out``
   * - 17
     - record unit presents the read address
   * - 18
     - SRAM read, band span sum arrives
   * - 19
     - saturating add into the write-data register
   * - 20
     - SRAM write, record written

The filter looks ahead floor((3 + half)/4) beats and back ceil(half/4) beats. The lookahead is 2 beats
for 11 to 17 taps and 3 beats for 19 taps, so the latency is 20 cycles for 11 to 17 taps and 21 for 19.
The 3 spare cycles of the bound allow a second broadcast stage or a third product stage if placed
timing needs one. The read and write of one span are 2 cycles apart, less than the 4-cycle span
spacing, so the single SRAM port does not see two accesses in one cycle. The tile holds its span sum
until its next span end, which is always later than the lane sum's pass.

``TAPS`` is odd, 11 to 19, and planned at 15 (8 products). It is set once, from the first placed run,
to the value that brings the placed tile nearest 20,000 cells and the whole design nearest 334,000
placed cells. Throughput does not depend on it.


Frames
------

A frame starts when ``pix_sof`` is taken (``pix_valid`` and ``pix_sof`` high at an edge where the core
is out of reset). The frame is measured if, in that cycle, no frame is in progress and the
configuration loader is not busy. A frame that is not measured opens no spans and writes no records,
but it ends and receives a packet like any other. A frame is in progress from its start to its
frame-end event.

The frame-end event is a single cycle. For a measured frame it is the first cycle in which its
``pix_eof`` has been taken, every address FIFO is empty and the last record write is done. For a frame
that is not measured it comes a fixed number of cycles after its ``pix_eof``, and after any earlier
frame's event. In both cases it comes at most 24 cycles after the edge that takes ``pix_eof``.
Nothing that reads the SRAMs or writes the tiles starts before the event. At the event's edge the
settings banks are copied, the phase-detect sample is latched and the readout starts.

``pix_sof`` taken while a frame is in progress starts a frame that is not measured and has the stream
error. If the frame in progress had not yet had its ``pix_eof``, it is closed at that beat as if
``pix_eof`` had been taken, and it has the stream error too. Beats taken while no frame is in progress,
other than a ``pix_sof``, are ignored and are not errors.

Stream checks
~~~~~~~~~~~~~

Each of these events sets the frame's stream error, which is flagged in its trailer and in
``STATUS.stream_error``:

* ``pix_valid`` low inside a line,
* ``pix_sol`` inside a line,
* a valid beat outside a line without ``pix_sol``,
* ``pix_eof`` without ``pix_eol``,
* a line within the grid's rows (y0 to y0 + ny*h - 1) that ends before beat x0 + nx*wb,
* ``pix_sof`` while a frame is in progress.

A frame that ends before the grid's last line is not a stream error. The windows that were opened
hold partial sums, and those never opened are sent as zero records with the unopened flag.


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

After the first ``pix_sof`` copies are taken only at frame ends. A copy clears the request and sets
``STATUS.commit_taken``. At every frame-end event that is not dropped the readout bank is loaded from
the active bank, and at the same edge the active bank is loaded from pending if the copy is taken. The
same-cycle rules are given in Merula-AFS interface, section Where requests meet.

Configuration loader
~~~~~~~~~~~~~~~~~~~~

After each copy, and once after reset, the loader writes the active filter settings of each band into its
four tiles. All four bands are written in parallel with 13 writes on the configuration bus:
``cfg_address`` 0 to 9 for the coefficients, 10 for the shift, 11 for coring and 12 for the threshold.
Coefficient addresses beyond half may be written or skipped. The loader is busy from the copy (or the
reset release) until the tiles have captured its last write, which is well under 64 cycles. A copy
while the loader is busy keeps it busy until the tiles hold the active bank as it stands after that
copy.


Statistics stream
-----------------

Each frame that is not dropped sends one packet on the statistics port: a header, the records of
each band enabled in the readout bank (band 0 first, windows in raster order r = 0 to ny-1,
c = 0 to nx-1), and a trailer with ``stat_last``. A measured packet has 2 + (enabled bands) x nx x ny
beats, at most 1,026. The frame number is ``FRAME_COUNT`` before the frame's ``pix_sof`` was taken,
so the first frame after reset is frame 0.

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
readout advances one beat a cycle as if ``stat_ready`` were high. The tracker still sees each beat and
``frame_done`` is set as the trailer passes. The lens loop then does not depend on the DMA.

Overrun and dropped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

If ``pix_sof`` is taken while the readout is still sending frame N before its trailer, the readout
fetches no more records. The beat on the port in that cycle, if any, stays until it is taken. The
trailer follows with the truncated flag and ``stat_last``, ``STATUS.overrun`` is set and the tracker
skips frame N. If the trailer is already offered when ``pix_sof`` is taken, the packet is complete and
no overrun is flagged. The readout issues no SRAM read after the edge that takes ``pix_sof``.

If a frame-end event comes while the packet of an earlier frame is still unfinished (the readout or
the tracker is busy), the frame is dropped whole. It gets no packet and no tracker run, the readout
bank and the tracker state are unchanged and ``STATUS.dropped`` is set. Its settings copy and its
phase-detect latch still take place. The earlier packet goes out intact.


Tracker
-------

The tracker runs once per frame when the trailer passes. It runs if ``tracker_enable`` is set in the
readout bank and the frame is clean (trailer bits 16 to 19 all 0). When a frame-end event that is not
dropped loads a readout bank with ``tracker_enable`` clear, ``valid`` is cleared and the other state
keeps its value. Any other skipped frame leaves the state unchanged.

The state is ``valid`` (1 bit), S (64 bits unsigned), P (16 bits unsigned) and ``dir`` (1 bit, 1 =
downward), all 0 after reset. The settings are the band weights w[b] (8 bits unsigned), the row and
column masks, the filter shift k (0 to 7), ``step``, ``lens_min``, ``lens_max`` and ``home`` (16 bits
unsigned each), ``conf_min`` (16 bits unsigned) and ``gain`` (16 bits signed, Q8).

If the lens port still holds an untaken position when a run would start, the run is skipped. The state,
``lens_valid`` and ``lens_position`` are unchanged and ``STATUS.lens_skip`` is set. Otherwise the run
computes, with signed arithmetic wide enough to be exact::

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
until it is taken, loads ``FOCUS`` with F and ``SMOOTH`` with S', and sets ``STATUS.lens_update``.

Phase-detect fusion
~~~~~~~~~~~~~~~~~~~

``pd_ready`` is high whenever the core is out of reset. Each transfer on the phase-detect port writes
the sample register (disparity and confidence) and sets the fresh flag. At every frame-end event,
dropped or not, the sample register and the fresh flag are latched for the tracker and the fresh flag
is cleared. The tracker uses disp, conf and pd_fresh from that latch. ``PD_SAMPLE`` reads the latched
sample, or 0 if it was not fresh.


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
edge. The only crossings are the reset synchronizers and the register bridge. The bridge's request
and acknowledge levels pass an ``afs_sync`` of two flops, and its address and data are held stable
while they cross.

Clock gating
~~~~~~~~~~~~

Each tile has its own clock gate (an ICG behind ``afs_clock_gate``) at its clock root. Its enable is
``band_enable_q | cfg_write_q | rst_q`` and its test enable is ``scan_en``. The three registers that
form the enable are clocked ahead of the gate, so the gate stays open until each of them has settled
and a gated tile can always be woken. A gate can close only after the loader run that follows a copy,
and a copy comes only at a frame-end event, when all spans of the frame have been written, or before
the first frame. A gated tile therefore holds no span flag or sum that its record unit still expects,
and a band that becomes enabled is clocked by the loader's writes before its first measured frame.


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

In test mode a multiplexer after the last synchronizer stage selects the inverted pin instead. The
synchronizer flops are kept off the scan chains. The tiles receive ``tile_rst``, registered in the
broadcast stage, and register it again as ``rst_q`` ahead of their clock gate.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core state, the register file with all three banks, the window map, the
tracker state and ``FRAME_COUNT``, and it runs the configuration loader once after its release. Frames
in progress are abandoned and the SRAM contents are left as they are, which the first-line rule and the
window map make harmless. The bridge is not reset, so an acknowledge already under way completes, and
a request that arrives during the reset is held and carried out after it.

A register-port reset alone clears both sides of the bridge. The core state, the registers and the
frames in progress are not touched. An access that the core side has already performed stays done,
and the core side does not see a request that the master did not make.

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
reset (21 edges at 19 taps, from the tile input register through lane 3's lane sum and the history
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
disabled (``ce_in`` low) and the tile clock gates are open. The chain list is given in Merula-AFS
integration notes, section Scan.


Floorplan
---------

Tile
~~~~

The tile is logic only, a 3:1 rectangle with standard cells on 58% of its core in the routed layout.
The core is sized from the routed cell area, not the synthesized one.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - synthesized cell area (first estimate)
     - 2,700 um2
   * - with scan, clock tree and repair (+16%)
     - 3,130 um2
   * - core area at 58%
     - 5,400 um2
   * - core height
     - 157 rows of 0.27 um, 42.39 um
   * - core width (3 x height)
     - 127.17 um, 2,355 sites of 0.054 um

The first placed run fixes the outline, which stays a whole number of rows high.

All pins are on the long south edge. The beat, control and configuration inputs lie toward the west
end and the lane sum pins toward the east end, so a lane sum crosses one tile pitch from ``sum_out`` of
one tile to ``sum_in`` of the next.

The datapath is bit-sliced. Stage columns run west to east in data-flow order: pixel history
(``hist_``), pre-add (``preadd_``), one column per product (``product_``), tree (``tree_``),
post-processing (``post_``, for shift, saturation, coring and square), and accumulator with the
lane-sum stage (``acc_``, ``held_``, ``sum_out_``). Within a column the register bits lie in bands from
the LSB (south) to the MSB (north). These regions are the slice plan. The flow applies it and the
slice script checks the datapath registers of the routed tile against it.

The tile routes on M1 to M6. The third of M6 nearest the pin edge (14.1 um, about 220 horizontal
tracks at the 0.064 um pitch) holds no tile metal and is left to the top, which runs about 120
west-to-east signals over each tile (the beat and its flags and the lane sum). The tile's M6 power
straps lie in the other two thirds, and its power pins are on M6.

Top
~~~

The array is placed with rows 0 and 2 mirrored about the x axis, so rows 0 and 1 face one pin channel
and rows 2 and 3 face another, and each row's free third of M6 lies next to its channel. Each height
is a whole number of rows, and the macros are placed on the placement grid, mirrored copies included.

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
     - 157
     - 42.39 um
   * - pin channel A
     - 37
     - 9.99 um
   * - row 1 (band 1)
     - 157
     - 42.39 um
   * - gap between row pairs
     - 8
     - 2.16 um
   * - row 2 (band 2, mirrored)
     - 157
     - 42.39 um
   * - pin channel B
     - 37
     - 9.99 um
   * - row 3 (band 3)
     - 157
     - 42.39 um
   * - north strip
     - 74
     - 19.98 um
   * - core margin
     - 10
     - 2.70 um

That is 804 rows, 217.1 um. From west to east the die holds a core margin of 2.7 um, a west strip of
about 20 um, four tile columns of 127.17 um with three gaps of 2.16 um (515.2 um), an east strip of
about 28 um, the SRAM column (16.72 um) and a core margin of 2.7 um, so about 585 um. The die estimate
is 585 by 217 um.

The gaps between columns and between the row pairs hold no standard cells, because rows that short get
no tap cells. The west strip holds the pixel and phase-detect inputs, the span controller and the
broadcast registers, one copy per pin channel. The east strip holds the record units, the readout and
the tracker. The SRAMs stand at the east edge of the die, one beside each band row, in orientation R0
so that their pins face west toward their record unit. The north strip holds the register bridge and
the register file.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Die edge
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``pix_*``, ``pd_*``, ``scan_en``, ``test_mode``, ``scan_in[18:0]``
   * - east
     - ``stat_*``, ``lens_*``, ``scan_out[18:0]``, between the SRAMs
   * - north
     - ``reg_*``, ``irq``, ``scan_in[19]``, ``scan_out[19]``
   * - south
     - none

The broadcast and the lane sums run west to east in the pin channels and over the tiles' free third of
M6. North-south buses (configuration, enables, reset and scan) use M7 over the array. The top routes
signals on M1 to M7. The clock enters on the west edge, and its tree treats each tile clock pin as a
sink with the tile's own insertion delay, so the top registers that talk to the tiles are balanced
against the tile registers.

Power
~~~~~

The top's power is a mesh on M8 and M9, fed by the SoC's bumps every 50 um on each rail. It reaches
the tiles' M6 pins through M7 and the SRAMs' M4 pins through M5 straps over each SRAM. The static IR
drop is held to 3% of the supply per rail. The limit is shared between the levels as given under
Budgets, because their drops add. Each SRAM is taken at 3 mW.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Budget
   * - cycle
     - 909 ps, less 27 ps setup uncertainty and 5% OCV on cells and nets
   * - broadcast
     - one cycle from the broadcast register to the farthest tile input, about 410 um of wire (at
       most 500 um)
   * - lane sum
     - one tile pitch (129.3 um) of wire and a 44-bit add in one cycle
   * - SRAM read (estimate)
     - 240 ps clock to output and 55 ps setup, and a 45-bit saturating add, in one cycle
   * - latency
     - 20 of 24 cycles (21 at 19 taps)
   * - cells
     - tile 20,000 and top 14,000 as placed, with the limits' ceiling at twice each figure
   * - SLVT
     - at most 32% of the cells of each level, LVT and RVT first
   * - static IR drop
     - 1.0% in the tile, 2.0% in the top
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
