Merula-AFS integration notes
============================

The engine is delivered as the hardened block ``afs_top`` in ASAP7. It contains sixteen placements of
the hardened filter tile ``afs_tile``, four ``fakeram_256x64`` record SRAMs and the control logic. Chip
integration sees only ``afs_top``. The tile views are delivered as well, because the top's netlist
and parasitics refer to them. Ports and registers are given in Merula-AFS interface, and the function,
floorplan and pin sides in Merula-AFS specification.


Views
-----

``make handoff`` writes the views of both levels to ``build/handoff`` once ``make signoff`` has
passed, from the layouts that it judged. The layout streams, netlists and tile views are copies of
the files that the sign-off command read, and the manifest (``manifest.tsv``) checks them against
the checksums in its reports. The manifest gives each file's level, corner or mode, the commit,
the run that made it and its SHA-256, and lists the views that are not written, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``afs_top.gds``
     - layout of the block, with the sixteen tiles merged and each SRAM as an empty cell
       ``fakeram_256x64``
   * - ``afs_top.lef``
     - abstract: signal pins at the die edges, the supply mesh as pins, and obstructions that cover
       every layer from M1 to M9 whole
   * - ``afs_top_slow.lib``, ``afs_top_typical.lib``, ``afs_top_fast.lib``
     - timing views in mode ``func``, each written in its own session
   * - ``afs_top.v``
     - routed netlist with scan, the tiles and SRAMs as instances
   * - ``afs_top.spef``
     - parasitics of the routed top, as the sign-off command extracted them
   * - ``afs_top_func.sdc``, ``afs_top_shift.sdc``
     - constraints of each mode as committed
   * - ``afs_top_func.resolved.sdc``, ``afs_top_shift.resolved.sdc``
     - the same constraints as read on the routed top at the slow corner, with the reference
       registers of the port budgets named as pins
   * - ``afs_top_pins.tsv``
     - signal pins with direction, edge, order along the edge, layer and centre
   * - ``afs_top_scan_chains.txt``
     - the twenty chains traced through both routed netlists, with ports, length, inversion and each
       flop in shift order
   * - ``afs_top_flow_scan_chains.txt``
     - the layout flow's list of the top's own chains (16 to 19)
   * - ``afs_top_view_check.txt``
     - the timing views against the routed top's port timing (section Timing views)
   * - ``afs_tile.gds``, ``afs_tile.lef``, ``afs_tile.v``, ``afs_tile.spef``
     - layout, abstract, routed netlist and parasitics of the tile
   * - ``afs_tile_slow.lib``, ``afs_tile_typical.lib``, ``afs_tile_fast.lib``
     - the tile's timing views, as the top was built and signed off with
   * - ``afs_tile.sdc``, ``afs_tile_func.resolved.sdc``, ``afs_tile_shift.resolved.sdc``
     - the tile's constraints (``TIMING_MODE`` chooses the mode) and both modes as read on the routed
       tile
   * - ``afs_tile_pins.tsv``, ``afs_tile_flow_scan_chains.txt``
     - the tile's pins and the flow's list of its four chains

Three views are not written. The timing views model mode ``func`` only, because shift runs at 10 ns
and its constraints are given. One SPEF serves every corner, because the kit gives one extraction
rule set. The kit gives ``fakeram_256x64`` no layout, so the chip merges its own SRAM layout into the
empty cells of that name.

The committed constraints read the procedure ``at_mean_arrival`` from the sign-off command's
``sdc.tcl``, which picks the reference register of the port budgets on the layout. The resolved
files need no such procedure.

The abstract of the tile leaves M6 open below y = 10.53 um for the top's routing and gives the
routed shapes of the other layers. Each level's build folder also holds the routed DEF
(``build/<level>/<level>_final.def``).

Timing views
~~~~~~~~~~~~

The top's timing views are written from the sign-off command's parasitics of the routed top, with
the constraints of mode ``func`` and no driving cells on the inputs. Their setup and hold arcs hold
the block's own variation, 5% early and late (10% at the SRAMs), as sign-off times it. Their
clock-to-output arcs are nominal. The chip therefore times the block's cell with its usual 5% early
and late derates on cell delays, which act on the clock-to-output arcs, and gives it no
``-cell_check`` derate. ``rst_n`` and ``reg_rst_n`` have no arcs, because the chip drives them
asynchronously. The block meets its own bound from each reset pin to its synchronizer (one core
cycle) in sign-off.

``make handoff`` checks the views once against the routed top. It times each view as one cell in a
wrapper, with the committed constraints of mode ``func`` and each budget moved from the reference
register to the clock port, and compares each port group's worst setup and hold slack with those of
the routed top at the slow and fast corners. The largest difference must stay within 5 ps, and
``make handoff`` fails otherwise. In the release run it was 1.8 ps (run record Release 1.1).

The router's timer writes the views, and by default it times the inputs of a gate that carry one
signal as switching together, which the sign-off timer does not. The top's views are written with
that timing off, as sign-off times such gates. With it on, the views of the same layouts asked up to
10.6 ps more hold on a rising ``reg_req``, gave 9.0, 6.8 and 5.2 ps less hold slack than the routed
top on ``reg_req``, ``pd_valid`` and ``reg_addr`` at SS, and failed the check in the first release
run of release 1.1. The routed top's figures in the check agreed with the sign-off command's within
4.1 ps wherever its timing table names the port group. In the release run of release 1.0 the largest
difference was 4.3 ps (run record Release 1.0). The check's report is ``afs_top_view_check.txt`` in
the views.

The tile's views are written without derates and from the layout flow's parasitics, as the top was
built with them. Their check arcs are nominal, so timing by the views leaves out the tile's own
variation on the paths into a tile. Flat timing of the top with the tile netlists covers it. They
were written with the router's joint timing of inputs on one signal, and ask up to 14 ps more hold
than the same views without it, at table corners on some lane-sum inputs (``sum_in_energy``,
``sum_in_count``), so they are pessimistic there.

The tile's views carry the transition limit of section Port timing as ``max_transition``, 150 ps on
every output and 125.4 to 149.9 ps on every input that the tile reads, over the three corners.
``cfg_data[15]``, which the tile does not read, keeps the library's 320 ps. These values are those
of the release run (run record Release 1.1).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - enters on the west edge
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - asynchronous to ``clk`` and below 1/1.5 of its frequency, enters on the north edge

Both clocks must run while a reset is asserted, because the resets are synchronous inside the block.
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low and ``reg_rst_n`` is high. Merula-AFS
specification, section What each reset does, gives the reason for the clock ratio.
In mode ``func`` the chip holds ``scan_en`` and ``test_mode`` at 0, and in mode ``shift`` at 1.


Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. The block synchronizes both edges of each
of them. Each must be held low, with both clocks running, for at least the cycles below (Merula-AFS
specification, section Minimum lengths, derives them).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - ``clk`` cycles
     - ``reg_clk`` cycles
   * - ``rst_n``
     - 32
     - 8
   * - ``reg_rst_n``
     - 36
     - 8

The two resets can be asserted and released in any order. A practical sequence at power-up is:

#. Assert ``rst_n`` and ``reg_rst_n`` with both clocks running.
#. Release both after 36 ``clk`` cycles and 8 ``reg_clk`` cycles, whichever is longer.
#. Wait until ``STATUS.loader_busy`` reads 0 before the pixel source sends its first frame. A frame
   that starts while the loader runs is not measured.

The statistics DMA must be reset together with the core. A packet cut by a core reset has no trailer,
and a beat taken at the edge where the reset takes effect is not counted by the engine. A register
access in flight at a register-port reset can be performed once or twice, so software repeats it
after that reset.


Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pix_*``
     - ``clk``
     - 365 ps
     -
   * - ``pd_valid``, ``pd_data``, ``pd_ready``
     - ``clk``
     - 410 ps
     - 455 ps
   * - ``stat_*``, ``lens_*``
     - ``clk``
     - 455 ps
     - 455 ps
   * - ``irq``
     - ``clk``
     -
     - 455 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_*``, ``test_mode``, in ``shift``
     - ``clk``, ``reg_clk``
     - 25% of 10 ns
     - 25% of 10 ns

The delays are the external share of the period, so the block meets the rest. The pixel budget
assumes the front end sits next to the west edge. Each input is modelled as driven by
``BUFx4_ASAP7_75t_R`` and each output as loaded with 5 fF. ``rst_n`` and ``reg_rst_n`` are
asynchronous and carry no input delay. ``scan_en`` and ``test_mode`` are static in ``func``.

The constraints of both levels limit the transition at every pin to 150 ps, ports included, in both
modes, and sign-off holds the same limit. The chip must therefore drive every input port, the clocks,
resets, ``scan_en`` and ``test_mode`` included, with a transition of at most 150 ps at the pin. The
block meets 150 ps at each output into the 5 fF load.


Pins
----

The signal pins lie on the west, east and north edges of the die (464.724 x 193.86 um), each at the
edge on the layer below. ``afs_top_pins.tsv`` in the views gives every pin's centre and its order
along its edge, counted from the south on the west and east edges and from the west on the north
edge. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Edge
     - Layers
     - Span
     - Pins, in order along the edge
   * - west
     - M4, M6
     - y = 34.1 to 151.2 um
     - ``scan_in[18:0]`` and ``pix_data`` (y = 34.1 to 119.8 um, interleaved), ``clk``, ``scan_en``,
       ``pix_sof``, ``pix_sol``, ``pix_valid``, ``pd_valid``, ``pd_ready``, ``pix_eol``, ``pd_data``
       and ``pix_eof`` (interleaved), ``rst_n``, ``test_mode`` (118 pins)
   * - east
     - M4, M6
     - y = 52.5 to 149.0 um
     - ``stat_valid``, ``stat_ready``, ``stat_last``, ``stat_data`` (y = 52.5 to 56.1 um), then
       ``scan_out[18:0]``, ``lens_valid``, ``lens_ready``, ``lens_position`` (y = 141.4 to 149.0 um)
       (104 pins)
   * - north
     - M5
     - x = 119.2 to 283.8 um
     - ``reg_addr``, ``reg_rst_n``, ``reg_rdata``, ``scan_in[19]``, ``reg_wdata``, ``reg_ack``,
       ``reg_req``, ``reg_write``, ``reg_clk``, ``irq``, ``scan_out[19]``, interleaved (88 pins)

The supply pins are the straps of the M8 and M9 mesh (section Power).

Clock insertion
---------------

The port delays of section Port timing count from the mean arrival of their clock at the block's
registers. The chip's clock tree must therefore drive each clock port ahead of the chip's own
registers by that mean, the insertion delay of the block. For ``clk`` that is the mean of the top's
own registers (``afs_top`` rows below, 506.4 ps at SS), and for ``reg_clk`` the mean of its 85
registers (82.8 ps at SS). The chip's registers that talk to the block's ports are then clocked
with the block's port registers, and the skews below lie inside the port budgets. A chip tree
built to the timing views needs no figure from the table, because each view gives the insertion
as its clock pins' minimum and maximum clock tree path, derated early and late and measured from the
pin without a driver. The table gives the rise arrival of each clock at the register and macro clock
pins with propagated clocks, counted from the clock edge at the input of the ``BUFx4_ASAP7_75t_R``
that drives the port in the constraints. The arrival at a pin is taken midway between its early and
late arrival, which the derates of the constraints set about 5% to either side, as for the port
budgets. The skew is the latest arrival less the earliest.

.. list-table::
   :header-rows: 1
   :widths: 11 10 20 8 11 10 10 10 10

   * - Level
     - Clock
     - Clock pins
     - Corner
     - Modes
     - Earliest
     - Mean
     - Latest
     - Skew
   * - ``afs_tile``
     - ``clk``
     - 1,809 registers
     - SS
     - ``func``, ``shift``
     - 243.3 ps
     - 251.1 ps
     - 262.7 ps
     - 19.4 ps
   * - ``afs_tile``
     - ``clk``
     - 1,809 registers
     - TT
     - ``func``, ``shift``
     - 167.9 ps
     - 174.7 ps
     - 185.1 ps
     - 17.2 ps
   * - ``afs_tile``
     - ``clk``
     - 1,809 registers
     - FF
     - ``func``, ``shift``
     - 124.7 ps
     - 132.0 ps
     - 141.9 ps
     - 17.2 ps
   * - ``afs_top``
     - ``clk``
     - 4,893 registers
     - SS
     - ``func``, ``shift``
     - 488.9 ps
     - 506.4 ps
     - 564.0 ps
     - 75.1 ps
   * - ``afs_top``
     - ``clk``
     - 16 tile clock pins
     - SS
     - ``func``, ``shift``
     - 280.1 ps
     - 287.1 ps
     - 299.4 ps
     - 19.3 ps
   * - ``afs_top``
     - ``clk``
     - 4 SRAM clock pins
     - SS
     - ``func``, ``shift``
     - 459.7 ps
     - 516.8 ps
     - 573.8 ps
     - 114.2 ps
   * - ``afs_top``
     - ``reg_clk``
     - 85 registers
     - SS
     - ``func``, ``shift``
     - 82.0 ps
     - 82.8 ps
     - 83.4 ps
     - 1.5 ps
   * - ``afs_top``
     - ``clk``
     - 4,893 registers
     - TT
     - ``func``, ``shift``
     - 352.1 ps
     - 367.0 ps
     - 402.0 ps
     - 49.8 ps
   * - ``afs_top``
     - ``clk``
     - 16 tile clock pins
     - TT
     - ``func``, ``shift``
     - 198.6 ps
     - 209.9 ps
     - 226.0 ps
     - 27.4 ps
   * - ``afs_top``
     - ``clk``
     - 4 SRAM clock pins
     - TT
     - ``func``, ``shift``
     - 332.9 ps
     - 372.8 ps
     - 412.5 ps
     - 79.6 ps
   * - ``afs_top``
     - ``reg_clk``
     - 85 registers
     - TT
     - ``func``, ``shift``
     - 57.4 ps
     - 58.3 ps
     - 59.0 ps
     - 1.5 ps
   * - ``afs_top``
     - ``clk``
     - 4,893 registers
     - FF
     - ``func``, ``shift``
     - 272.2 ps
     - 286.8 ps
     - 312.1 ps
     - 39.9 ps
   * - ``afs_top``
     - ``clk``
     - 16 tile clock pins
     - FF
     - ``func``, ``shift``
     - 152.5 ps
     - 165.4 ps
     - 182.3 ps
     - 29.8 ps
   * - ``afs_top``
     - ``clk``
     - 4 SRAM clock pins
     - FF
     - ``func``, ``shift``
     - 259.2 ps
     - 289.2 ps
     - 319.0 ps
     - 59.8 ps
   * - ``afs_top``
     - ``reg_clk``
     - 85 registers
     - FF
     - ``func``, ``shift``
     - 43.7 ps
     - 44.6 ps
     - 45.3 ps
     - 1.6 ps
   * - flat
     - ``clk``
     - 33,837 registers
     - SS
     - ``func``, ``shift``
     - 488.9 ps
     - 527.7 ps
     - 564.0 ps
     - 75.1 ps
   * - flat
     - ``clk``
     - 4 SRAM clock pins
     - SS
     - ``func``, ``shift``
     - 459.7 ps
     - 516.8 ps
     - 573.8 ps
     - 114.2 ps
   * - flat
     - ``reg_clk``
     - 85 registers
     - SS
     - ``func``, ``shift``
     - 82.0 ps
     - 82.8 ps
     - 83.4 ps
     - 1.5 ps
   * - flat
     - ``clk``
     - 33,837 registers
     - TT
     - ``func``, ``shift``
     - 352.1 ps
     - 378.0 ps
     - 405.5 ps
     - 53.4 ps
   * - flat
     - ``clk``
     - 4 SRAM clock pins
     - TT
     - ``func``, ``shift``
     - 332.9 ps
     - 372.8 ps
     - 412.5 ps
     - 79.6 ps
   * - flat
     - ``reg_clk``
     - 85 registers
     - TT
     - ``func``, ``shift``
     - 57.4 ps
     - 58.3 ps
     - 59.0 ps
     - 1.5 ps
   * - flat
     - ``clk``
     - 33,837 registers
     - FF
     - ``func``, ``shift``
     - 272.2 ps
     - 292.7 ps
     - 320.1 ps
     - 47.9 ps
   * - flat
     - ``clk``
     - 4 SRAM clock pins
     - FF
     - ``func``, ``shift``
     - 259.2 ps
     - 289.2 ps
     - 319.0 ps
     - 59.8 ps
   * - flat
     - ``reg_clk``
     - 85 registers
     - FF
     - ``func``, ``shift``
     - 43.7 ps
     - 44.6 ps
     - 45.3 ps
     - 1.6 ps

``afs_tile`` is the tile alone, and ``afs_top`` is the top with each tile as its Liberty view, whose
clock pin counts as a macro pin. The flat level is the top with its sixteen tiles as routed
netlists, each with its own parasitics, so its ``clk`` registers include the 28,944 tile flops. Its
SRAM and ``reg_clk`` figures equal those of ``afs_top``. Release 1.1 adds clock gates to the trees
of both levels (Merula-AFS specification, section Clock gating), and release 1.2 routes every clock
net that the tree builder left without a rule at double spacing (section Crosstalk). Against the
release run of release 1.1 (run record Release 1.1), the tile's insertion at SS moves from 249.5 to
251.1 ps and its skew from 16.9 to 19.4 ps, and the mean of the top's own registers from 516.9 to
506.4 ps, with its skew from 30.9 to 75.1 ps. The latest of the top's registers at SS are the
channel registers of ``u_broadcast``, behind the clock gates of the channels.

The top's tree reaches the tile clock pins about 220 ps ahead of its own registers at SS (287.1
against 506.4 ps), a little less than the tile's own insertion delay (251.1 ps). In the flat level
the tile flops are clocked at a mean of about 531 ps at SS, 25 ps after the top's own registers, so
they move the flat mean 21.3 ps later than the top's. The tree builder leaves the tiles of lane 0,
next to the clock port, on a shorter branch. After the tree the layout flow therefore puts buffers
ahead of each tile branch that arrives more than 25 ps before the latest one, one at a time until
none does. It added none in the release run of release 1.2, and the routed tile clock pins span
19.3 ps at SS. Each SRAM clock pin is driven by a buffer of its own beside a leaf buffer of the
tree. At SS the SRAM clock pins are clocked from 459.7 ps (``u_sram_b1``) to 573.8 ps
(``u_sram_b3``), around the mean of the top's own registers, from which the port budgets count.

In the flat level the earliest ``clk`` register is the top's ``u_readout.trk_data[4]`` at SS and TT
and ``u_pixel_input.end_close_q`` at FF, and the latest ``u_broadcast.channel_data[106]`` at SS and
``u_fir.hist_pixels[140]`` of tile ``u_tile_r0_l3`` at TT and FF. In the top alone the earliest is
``u_readout.trk_data[4]`` at SS and TT and ``u_pixel_input.end_close_q`` at FF, and the latest is
a channel register of ``u_broadcast`` at every corner. In the tile alone the latest is
``u_fir.hist_pixels[140]`` at every corner. The ``reg_clk`` registers span from
``u_reg_bridge.request_wdata_q[24]`` to ``u_reg_bridge.reg_rdata[11]``.

Modes ``func`` and ``shift`` give the same arrival at every pin, because they differ only in case
analysis and clock periods. Both modes define both clocks, and neither ``scan_en`` nor ``test_mode``
stops a clock, so every register and macro clock pin must see its clock in both modes. ``make
check-clocks`` fails on a pin that has none, and on a missing input.

The figures come from ``make check-clocks`` on the layouts of the release run of release 1.2 (run
record Release 1.2). It reads each level's routed netlist (``6_final.v``) and the parasitics that
the sign-off command extracted from it in OpenSTA, one corner and mode a session, with the libraries of the flow's corners and the tile
views of that run. The two modes gave identical figures at every level. The top's mean ``clk`` and
``reg_clk`` arrivals at SS equal those of the sign-off report (506.4 and 82.8 ps).

Scan
----

The block is full scan, with ``scan_en`` as the shift enable and ``test_mode`` bypassing the reset
synchronizers. Both clocks shift at 10 ns. The SRAMs are disabled during shift, so the chip's memory
test reaches them by its own path. The reset synchronizer flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 12 42

   * - Chain
     - Clock
     - Ports
     - Flops
     - Contents
   * - 4r + c (0 to 15)
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,812 (c = 0 to 2), 1,800 (c = 3)
     - chain c of the four tiles of array row r, west to east, each tile's chain 453 flops (450 for
       c = 3)
   * - 16, 17, 18
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,630, 1,630, 1,629
     - the top's own ``clk`` registers
   * - 19
     - ``reg_clk``
     - ``scan_in[19]``, ``scan_out[19]``
     - 83
     - the ``reg_clk`` side of the register bridge

Chains 0 to 17 pass data unchanged from ``scan_in`` to ``scan_out``, and chains 18 and 19 invert it.
The kit's scan flop has only an inverting output, so the inversion follows from each chain's flops
and buffers, as the traced list gives it. Lengths and inversion are those that ``make check-scan``
traced and shifted on the layouts of the record run (section Known limitations and open items), and
the layout flow's chain lists of the release run give the same lengths. ``scan_in[18:0]`` enter on
the west edge and ``scan_out[18:0]`` leave on the east edge, and chain 19's ports are on the north
edge.

A test runs in three steps:

#. Hold ``test_mode`` at 1 for the whole test. ``rst_n`` and ``reg_rst_n`` then drive the internal
   resets directly at the next edge of their clocks, so the tester holds them at 1 except to reset.
#. Shift with ``scan_en`` at 1 and both clocks at 10 ns. Every clock gate is open.
#. Capture with ``scan_en`` at 0, one or more edges of each clock.

``afs_top_scan_chains.txt`` in the views lists each chain's flops in shift order, traced through the
routed netlists, and the layout flow's lists of each level are given beside it.

Power
-----

``afs_top`` has one supply (``VDD``, 0.7 V) and one ground (``VSS``). Its power grid is a mesh of
M8 and M9 straps of 1.8 um, a pair every 8 um, and the chip connects to it there. M8 and M9 carry no
signals. The static IR drop inside the block is held to 3% of the supply on each rail, split between
the two levels, whose drops add. The drops below are those of the release run.

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 16 16

   * - Level
     - Share
     - Sources of the analysis
     - ``VDD``
     - ``VSS``
   * - ``afs_tile``
     - 1.0%
     - the tile's M6 supply straps where the top's M7 straps cross them, every 10.8 um along each
       strap
     - 0.30%
     - 0.29%
   * - ``afs_top``
     - 2.0%
     - the SoC's bumps, down to the tile supply pins and the top's own cells
     - 1.67%
     - 1.47%

The analysis of the top assumes a regular bump array over the block, each rail's bumps 50 um apart in
x and y: ``VDD`` at x = 18.7 + 50i, y = 25 + 50j and ``VSS`` at x = 30.7 + 50i, y = 50 + 50j (um, from
the die's lower left corner), 36 ``VDD`` and 27 ``VSS`` bumps over the die. Each bump stands on a
16 um pad, which covers an M9 strap of its rail. At the workload power of the release run (87.3 mW
at the typical corner, each tile at 3.69 mW and the SRAMs taken at 3 mW each on top of their Liberty
power) each rail carries about 125 mA at 0.7 V, on average 3.5 mA a ``VDD`` bump and 4.6 mA a ``VSS``
bump. The clock gates of release 1.1 brought the workload power down from 114.3 mW for the block and
4.93 mW a tile in the release run of release 1.0 (run record Release 1.0).

A chip grid with sparser bumps, smaller pads or another offset against the block must be judged
again, with the block's bumps as the sources of the top's analysis, and must leave the block's drops
within their shares. The tile's share does not depend on the bumps.


SRAMs
-----

The four record SRAMs are the kit's ``fakeram_256x64``. Its Liberty has only a typical-corner view,
which sign-off and the flow take at every corner, derated by 10% instead of 5% on the SRAM's delays
and checks. Every figure that rests on an SRAM path (the record read and write paths, the SRAM clock
pins' slack and the timing views' arcs through the SRAMs) is therefore an estimate, to be judged
again with the chip's own SRAM views. The kit gives the SRAM no layout, so the block's GDS holds an
empty cell of its name, and the chip merges its SRAM layout there. Its power is taken at 3 mW each on
top of its Liberty power.

Programming
-----------

Software sets up a frame in four steps:

#. Write the pending settings: ``GRID_X``, ``GRID_Y``, ``GRID_N``, the band registers of each enabled
   band, the tracker settings and ``CTRL``.
#. Write 1 to ``COMMIT``.
#. Wait for ``STATUS.commit_taken`` (polled, or with ``IRQ_ENABLE[1]`` as an interrupt), then clear it
   by writing 1 to it. The new settings apply from the next frame that starts after the copy.
#. Read ``STATUS`` after each frame, and ``FOCUS``, ``SMOOTH`` and ``LENS_STATE`` after
   ``lens_update``. Clear the sticky bits that were read by writing them back.

Before the first frame after a reset the copy is taken at once. Later it is taken at the next frame
end, so settings written during a frame do not mix with those that measure it.

A frame is measured only if its ``pix_sof`` comes after the previous frame's end event and, when that
event took a copy, after the loader's run. Both are given in Merula-AFS specification, sections Frames
and Configuration loader, and the vertical blank leaves far more time than they need.


Crosstalk
---------

No sign-off step times crosstalk. Both levels are bounded statically by ``make check-crosstalk``
from sign-off's parasitics: every coupling capacitor is grounded at twice its value on late paths
(the launch clock and data for setup, the capture clock for hold) and dropped on early paths, in
on-chip variation with reconvergence pessimism removed, setup at SS and hold at FF, in modes
``func`` and ``shift``. The port budgets count from their reference register's arrival as
extracted, so the chip's own registers are taken as free of the block's crosstalk. The flat bound
takes the top's budgets, counted from the registers that sign-off's timing of the top names. The flat bound
reads the tile extracted with a wire on every track of its free third of M6 and the top's wires
over it, and the top extracted with every tile's wires under it, both with no coupling threshold.
A factor of 0 to 2 bounds neighbours whose edges are no faster than the victim's, which the 150 ps
transition limit keeps plausible on every net of the block. The chip's own analysis must add the
coupling between the chip's wires over the block and the block's top layers (M7 and the tiles'
free third of M6), which neither level's parasitics hold.

The bounds of the layouts of the release run of release 1.2 (run record Release 1.2), in ps, with
the number of ends below 0:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Level
     - Late bound, SS, ``func``
     - Late bound, SS, ``shift``
     - Early bound, FF, ``func``
     - Early bound, FF, ``shift``
   * - ``afs_tile``
     - +8.2
     - +7,221.6
     - -0.6 (1)
     - -0.6 (1)
   * - ``afs_top``
     - +0.6
     - +421.6
     - -30.1 (104)
     - -30.1 (104)
   * - flat
     - -120.7 (901)
     - +420.7
     - -49.6 (219)
     - -49.6 (219)

The top's late bound is met. The tile's early bound, the top's early bound and the flat design's
late and early bounds are not, and stand as open items. The worst early end at the top and in the
flat design is the input ``lens_ready`` into ``u_tracker.lens_valid``, and other input and register
paths into registers whose clocks arrive late miss too, so a chip that drives the inputs later than
the budget's minimum of 0 ps gains margin on the first kind only. The worst flat late end runs from
``u_broadcast.channel_last[0]`` into ``u_tile_r1_l3/span_last_q``. The tile's one early end runs from
``hist_beat[42]`` to ``u_fir.hist_pixels[280]``, inside the tile.

The clock nets of both levels that the tree builder left without a rule are routed at twice the
layer's spacing (non-default rule ``clock_spacing``), and the upper levels of each tree keep the
tree builder's ``CTS_NDR_0``, at twice the width and twice the spacing. No signal net carries a
rule, and no net is shielded. The top's channel nets from the broadcast unit and the other nets
that reach tile pins are driven by one stage at their driver and a BUFx10 at each group of tile
pins, at the tile pitch.

Known limitations and open items
--------------------------------

Each item names the run that shows it. The release run is ``make signoff`` of a clean clone under
``--release``, followed by ``make handoff`` (run record Release 1.1). The record run is
``make signoff`` of commit 2d5b872, whose layouts were built before the tile flow of commit efd25b7
and the top flow of commit a80cb06, and only its scan check is cited here. The release run of
release 1.0 is recorded in the run record Release 1.0.

The items below give the figures of the release run of release 1.1, which they name. They were not
measured again item by item on the layouts of release 1.2; release 1.2's figures for each target
are in Merula-AFS release notes, section Release 1.2, and its crosstalk bounds in section Crosstalk
above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Limitation and run
   * - flat timing
     - Flat timing passes in both modes. Mode ``func`` leaves +36.3 ps of setup at the slow corner,
       on a tile's own path from ``u_tile_r1_l3/u_config.coefficient[103]`` to
       ``u_fir.gen_coef[8].product_high[19]``, and +8.1 ps of hold at the fast corner, from
       ``reg_wdata[15]`` to ``u_reg_bridge.request_wdata_q[15]``. Mode ``shift`` leaves +4.0 ps of
       hold at the fast corner, from ``pix_valid`` to ``u_pixel_input.valid_q`` (release run,
       ``afs_top-flat-timing``). The constraints
       are first read on the top with its tile views, as in the top's sign-off, and the resolved
       constraints name the reference registers of the port budgets as pins. The budgets therefore
       count from a register at the mean arrival of the top's own registers, and not from the flat
       level's mean, which counts the tile flops as well (section Clock insertion). The top's
       sign-off leaves +17.3 ps on the path from ``pix_valid`` in mode ``shift`` at the fast corner.
       From release 1.2 the flat timing reads the budgets as the figures that sign-off times the
       top against, at the register that sign-off names for each mode and corner, and leaves
       +29.4 ps of setup and +9.0 ps of hold (release run of 1747f52, run record Release 1.2).
   * - thin hold margin
     - The top's worst hold slack in sign-off is +8.1 ps, from ``reg_wdata[15]`` to
       ``u_reg_bridge.request_wdata_q[15]``, and the tile's is +10.0 ps, on its own scan path from
       ``u_config.coefficient[2]`` to ``u_config.coefficient[1]``, both at the fast corner. Flat
       timing gives +8.1 ps on the same path in mode ``func`` and +4.0 ps from ``pix_valid`` in
       mode ``shift``, both at the fast corner (release run, sign-off of both levels and
       ``afs_top-flat-timing``). The layout flow puts 32 buffers ahead of the scan inputs of the
       lane-0 tiles after the clock tree, and all 32 stay in the routed top. A chip that drives the
       inputs later than the budgets' minimum of 0 ps gains margin.
   * - slew
     - The constraints of both levels hold every pin to 150 ps, and sign-off's electrical check holds
       the same limit at every corner and mode. The worst slew is 122.9 ps in the top and 114.7 ps in
       the tile, both at SS (release run, sign-off of both levels). Release 1.0 set no such limit, and
       its top reached 312.7 ps against the library's 320 ps (release run of release 1.0, sign-off
       of ``afs_top``).
   * - static drop
     - The top's ``VDD`` drop is 1.67% of the supply against its 2.0% share, and rests on the
       bump array of section Power (release run, sign-off of ``afs_top``).
   * - tile area and power
     - The routed tile holds its cells on 59.7% of its core, 0.3 points inside the 54 to 60% that
       the floorplan check accepts, and draws 3.694 mW on the workload against its goal of 3.7 mW,
       0.006 mW to spare (release run, sign-off of ``afs_tile``). Both were reached by placing for
       routability and repairing setup after the tree only where the tree broke it (run record Tile
       utilization with the clock gates).
   * - port registers off the mean arrival
     - The port budgets count from the mean ``clk`` arrival, and the port registers spread around it.
       At SS the pixel input registers are clocked from 7.5 ps before to 15.1 ps after the mean, and
       the readout's ``stat_data`` registers from 3.0 to 7.5 ps after it (release run,
       ``make check-clocks``, pin report of the top). The sign-off command's port skew check found
       ``u_pixel_input.data_q[4]`` furthest from the mean at SS, 15.1 ps after it, and
       ``u_tracker.pd_ready`` at FF, 20.0 ps before it, against a bar of 45.5 ps (release run,
       sign-off of ``afs_top``).
   * - SRAM figures
     - Every figure through an SRAM rests on its typical-only view, derated (section SRAMs).
   * - tile views
     - The tile's timing views hold nominal check arcs, so the top's timing by the views leaves out
       the tile's own variation at the tile inputs. Flat timing with the tile netlists covers it,
       and passes in the release run (item flat timing).
   * - mutants of the tile
     - The tile's mutant check passes with little room. With the twelve runs of the testbench it
       caught 26 of 30 mutants, the fewest that meet its bar of 85%, and 15 of 20 control-logic
       mutants, one more than its bar of 70% needs (release run, sign-off of ``afs_tile``). Each of
       the four other and five control-logic survivors changes only the enable of the history gate
       (through ``beat_valid_q``, ``band_wake``, ``band_enable_delayed`` or ``history_count``) or of
       the lane-sum gate (``lane_enable``), or holds the tile's reset capture ``rst_q`` at 0.
   * - design rule check
     - The drc deck ran on 188 of the top's 940 windows and on 36 of
       the tile's 40, the sign-off command's sample (release run). Three more draws on the top's
       release layout passed, and the four draws together covered about 373 distinct windows (run
       record Release 1.1). Windows that no draw took were not checked.
   * - crosstalk
     - No sign-off step checks crosstalk. The layout tool's buffering against it is switched off at
       the top (run record Cells added to afs_top by placement, clock tree and repair). With every
       coupling capacitor doubled the top misses setup at SS by 58.4 ps on 20 inputs of the lane-3
       tiles fed by the broadcast unit, and with none hold at FF by 0.6 ps at ``u_sram_b3``'s
       ``wd_in[59]``; the tile keeps +1.2 ps (``make crosstalk-bounds``). The router's coupling
       model reads -110.6 ps of setup and -28.8 ps of hold at the top
       (``make crosstalk-estimate``). Neither is a sign-off figure, but the channel nets to the lane-3 tiles
       hold no room for crosstalk (run record Data transition limit, section Crosstalk estimate). A
       chip that routes over the block adds its own coupling to the block's pins.
   * - power
     - The workload power comes from an activity run without cell delays, so glitch power is left
       out (release run, sign-off of both levels, power check).
   * - views not written
     - Timing views in mode ``shift``, a SPEF for each corner and the SRAM layout (section Views).
