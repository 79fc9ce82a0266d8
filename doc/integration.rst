Merula-AFS integration notes
============================

The engine is delivered as the hardened block ``afs_top`` in ASAP7. It contains sixteen placements of
the hardened filter tile ``afs_tile``, four ``fakeram_256x64`` record SRAMs and the control logic. Chip
integration sees only ``afs_top``. The tile views are delivered as well, because the top's netlist
and parasitics refer to them. Ports and registers are given in Merula-AFS interface, and the function,
floorplan and pin sides in Merula-AFS specification.


Views
-----

Each view is built per level by a make target, for example ``make afs_top-gds`` or
``make afs_tile-views``. A target builds whatever it depends on, from synthesis onward.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 14 18

   * - View
     - ``afs_top``
     - ``afs_tile``
     - Target
     - File
   * - GDS
     - merged layout, tiles and SRAMs included
     - layout
     - ``<level>-gds``
     - ``6_final.gds``
   * - DEF
     - routed layout
     - routed layout
     - ``<level>-final-def``
     - ``<level>_final.def``
   * - LEF
     - abstract with pins and blockages
     - abstract on M1 to M6, with M6 below y = 10.53 um left open
     - ``<level>-views``
     - ``<level>.lef``
   * - Liberty
     - slow and fast corner, functional clock
     - slow, typical and fast corner, functional clock
     - ``<level>-views``
     - ``<level>_<corner>.lib``
   * - netlist
     - Verilog, tiles as instances
     - Verilog
     - ``<level>-finish``
     - ``6_final.v``
   * - SPEF
     - extracted from the routed layout
     - extracted from the routed layout
     - ``<level>-finish``
     - ``6_final.spef``
   * - SDC
     - ``func`` and ``shift``, one file each
     - one file, mode chosen by ``TIMING_MODE``
     -
     - ``constraints/``

The DEF is written to ``build/<level>``, the abstract and timing views to ``build/<level>/views`` and
the other results to the stock flow's results folder of the level. The Liberty views are written
from the routed database and its extracted parasitics, without derates, so the level that reads them
applies its own. ``make signoff`` builds every view of the tile and every view of the top but its
abstract and timing views, which come from ``make afs_top-views``. The tool that runs each step is
given in Tools, section Steps.

The SRAM views come from the ASAP7 platform. Its Liberty is typical-only, so the SRAM timing arcs in
the delivered Liberty are estimates.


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
     - asynchronous to ``clk``, enters on the north edge

Both clocks must run while a reset is asserted, because the resets are synchronous inside the block.
In mode ``func`` the chip holds ``scan_en`` and ``test_mode`` at 0, and in mode ``shift`` at 1.


Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. The block synchronizes both edges of each
of them. Each must be held low for the lengths given in Merula-AFS specification, section Minimum
lengths, counted in cycles of both clocks.

The two resets can be asserted and released in any order. A practical sequence at power-up is:

#. Assert ``rst_n`` and ``reg_rst_n`` with both clocks running.
#. Release both after the longer of the minimum lengths.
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


Clock insertion
---------------

The port delays of section Port timing count from the mean arrival of their clock at the block's
registers. The chip's clock tree must therefore drive each clock port ahead of the chip's own
registers by that mean, the insertion delay of the block. The table gives the rise arrival of each
clock at the register and macro clock pins with propagated clocks, counted from the clock edge at
the input of the ``BUFx4_ASAP7_75t_R`` that drives the port in the constraints. The arrival at a pin
is taken midway between its early and late arrival, which the derates of the constraints set about
5% to either side, as for the port budgets. The skew is the latest arrival less the earliest.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 8 12 12 12 12

   * - Level
     - Clock
     - Clock pins
     - Corner
     - Earliest
     - Mean
     - Latest
     - Skew
   * - ``afs_tile``
     - ``clk``
     - 1,802 registers
     - SS
     - 179.6 ps
     - 183.5 ps
     - 187.8 ps
     - 8.2 ps
   * - ``afs_tile``
     - ``clk``
     - 1,802 registers
     - TT
     - 124.5 ps
     - 129.1 ps
     - 133.2 ps
     - 8.7 ps
   * - ``afs_tile``
     - ``clk``
     - 1,802 registers
     - FF
     - 93.7 ps
     - 98.7 ps
     - 102.9 ps
     - 9.2 ps
   * - ``afs_top``
     - ``clk``
     - 4,891 registers
     - SS
     - 407.6 ps
     - 418.6 ps
     - 436.0 ps
     - 28.5 ps
   * - ``afs_top``
     - ``clk``
     - 16 tile clock pins
     - SS
     - 246.9 ps
     - 262.0 ps
     - 274.5 ps
     - 27.5 ps
   * - ``afs_top``
     - ``clk``
     - 4 SRAM clock pins
     - SS
     - 427.9 ps
     - 433.6 ps
     - 441.5 ps
     - 13.6 ps
   * - ``afs_top``
     - ``reg_clk``
     - 85 registers
     - SS
     - 70.9 ps
     - 71.7 ps
     - 72.6 ps
     - 1.7 ps
   * - ``afs_top``
     - ``clk``
     - 4,891 registers
     - TT
     - 290.8 ps
     - 299.6 ps
     - 310.5 ps
     - 19.7 ps
   * - ``afs_top``
     - ``clk``
     - 16 tile clock pins
     - TT
     - 175.4 ps
     - 189.5 ps
     - 198.8 ps
     - 23.5 ps
   * - ``afs_top``
     - ``clk``
     - 4 SRAM clock pins
     - TT
     - 306.4 ps
     - 311.2 ps
     - 317.6 ps
     - 11.2 ps
   * - ``afs_top``
     - ``reg_clk``
     - 85 registers
     - TT
     - 49.6 ps
     - 50.5 ps
     - 51.5 ps
     - 1.9 ps
   * - ``afs_top``
     - ``clk``
     - 4,891 registers
     - FF
     - 221.9 ps
     - 232.2 ps
     - 240.7 ps
     - 18.8 ps
   * - ``afs_top``
     - ``clk``
     - 16 tile clock pins
     - FF
     - 135.7 ps
     - 148.6 ps
     - 156.2 ps
     - 20.5 ps
   * - ``afs_top``
     - ``clk``
     - 4 SRAM clock pins
     - FF
     - 237.7 ps
     - 242.0 ps
     - 247.4 ps
     - 9.7 ps
   * - ``afs_top``
     - ``reg_clk``
     - 85 registers
     - FF
     - 37.9 ps
     - 38.9 ps
     - 40.0 ps
     - 2.0 ps
   * - flat
     - ``clk``
     - 33,723 registers
     - SS
     - 407.6 ps
     - 435.2 ps
     - 454.6 ps
     - 47.0 ps
   * - flat
     - ``clk``
     - 4 SRAM clock pins
     - SS
     - 427.9 ps
     - 433.6 ps
     - 441.5 ps
     - 13.6 ps
   * - flat
     - ``reg_clk``
     - 85 registers
     - SS
     - 70.9 ps
     - 71.7 ps
     - 72.6 ps
     - 1.7 ps
   * - flat
     - ``clk``
     - 33,723 registers
     - TT
     - 290.8 ps
     - 311.8 ps
     - 327.4 ps
     - 36.6 ps
   * - flat
     - ``clk``
     - 4 SRAM clock pins
     - TT
     - 306.4 ps
     - 311.2 ps
     - 317.6 ps
     - 11.2 ps
   * - flat
     - ``reg_clk``
     - 85 registers
     - TT
     - 49.6 ps
     - 50.5 ps
     - 51.5 ps
     - 1.9 ps
   * - flat
     - ``clk``
     - 33,723 registers
     - FF
     - 221.9 ps
     - 242.3 ps
     - 255.8 ps
     - 34.0 ps
   * - flat
     - ``clk``
     - 4 SRAM clock pins
     - FF
     - 237.7 ps
     - 242.0 ps
     - 247.4 ps
     - 9.7 ps
   * - flat
     - ``reg_clk``
     - 85 registers
     - FF
     - 37.9 ps
     - 38.9 ps
     - 40.0 ps
     - 2.0 ps

``afs_tile`` is the tile alone, and ``afs_top`` is the top with each tile as its Liberty view, whose
clock pin counts as a macro pin. The flat level is the top with its sixteen tiles as routed
netlists, each with its own parasitics, so its ``clk`` registers include the 28,832 tile flops. Its
SRAM and ``reg_clk`` figures equal those of ``afs_top``. The top's tree reaches the tile clock pins
about 157 ps ahead of its own registers at SS, a little less than the tile's own insertion delay, so
the tile flops lie at the late end of the flat window and move its mean 16.6 ps later than the top's.
The port budgets count from the mean of the top's own registers.

At every corner the latest ``clk`` register of the flat level is ``u_fir.hist_pixels[183]`` of tile
``u_tile_r0_l0``, and in the top alone ``u_broadcast.tile_cfg_data[52]`` (SS, TT) or
``u_record_b3.memory_write_data[43]`` (FF). The earliest is ``u_tracker.smooth[37]`` at SS and
``u_pixel_input.frame_count[0]`` at TT and FF. In the tile alone ``u_fir.gen_coef[5].product_low[14]``
is the earliest, and the latest is ``cfg_data_q[11]`` at SS and ``u_fir.hist_pixels[183]`` at TT and
FF. The ``reg_clk`` registers span from ``u_reg_bridge.reg_rdata[25]`` to the second stage of the
register-side reset synchronizer.

Modes ``func`` and ``shift`` give the same arrival at every pin, because they differ only in case
analysis and clock periods. Both modes define both clocks, and neither ``scan_en`` nor ``test_mode``
stops a clock, so every register and macro clock pin must see its clock in both modes.
``make check-clocks`` fails on a pin that has none, and on a missing input.

The figures come from ``make check-clocks`` in the ``make signoff`` run of commit 1302ad3. It reads
each level's routed netlist and extracted parasitics (``6_final.v`` and ``6_final.spef``) in
OpenSTA, one corner and mode a session, with the libraries of the flow's corners and the tile views
of that run. The sign-off command extracts the parasitics afresh, and its report of that run puts
the top's mean ``clk`` arrival at 425.7 ps at SS, 7.1 ps later than the table, and ``reg_clk``'s
within 0.4 ps.

Scan
----

The block is full scan, with ``scan_en`` as the shift enable and ``test_mode`` bypassing the reset
synchronizers. Both clocks shift at 10 ns. The SRAMs are disabled during shift, so the chip's memory
test reaches them by its own path.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Chain
     - Clock
     - Contents
   * - 4r + c (0 to 15)
     - ``clk``
     - chain c of the four tiles of array row r, west to east
   * - 16, 17, 18
     - ``clk``
     - the top's own ``clk`` registers
   * - 19
     - ``reg_clk``
     - the ``reg_clk`` side of the register bridge

The reset synchronizer flops are on no chain. The layout flow stitches the chains and writes each
level's chain list, one line per scan flop with its chain number and instance name, in shift order.
The tile's list is ``scan_chains.txt`` in the flow's results folder of ``afs_tile``, and the top's,
with chains 16 to 19, is ``scan_chains.txt`` in the flow's reports folder of ``afs_top``.


Power
-----

``afs_top`` has one supply and one ground. Its power grid is a mesh on M8 and M9, and the chip
connects to it there. The static IR drop inside the block is held to 3% of the supply on each rail,
split between the two levels, whose drops add.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Share
     - Sources of the analysis
   * - ``afs_tile``
     - 1.0%
     - the tile's M6 supply straps where the top's M7 straps cross them, every 10.8 um along each
       strap
   * - ``afs_top``
     - 2.0%
     - the SoC's bumps, 50 um apart on each rail, down to the tile supply pins and the top's own cells

Each SRAM is taken at 3 mW. The analysis of the top feeds it from a regular bump array, each rail's
bumps 50 um apart in both directions, each on a 16 um pad (the specification gives the array in its
power section). A chip grid with sparser bumps, smaller pads or another offset against the block
must leave the block its 3%.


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
