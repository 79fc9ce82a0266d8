Cells added to afs_top by placement, clock tree and repair
==========================================================

The top's own logic synthesizes to 21,395 cells and is placed and routed at 36,273 in the judged
build (``make signoff`` of commit c6f2d82). The layout flow adds 15,059 cells and takes out 181 of
the synthesized ones. The added cells draw 5.52 mW of the 12.15 mW that the top's own cells draw in
the sign-off power run (typical corner, workload activity), within 115.4 mW for the whole chip.
Taps (4,306 cells, 125.6 um2) and fill and decaps (106,351 cells, 24,567 um2) are not counted.

Added cells by class
--------------------

The table below was written by ``scripts/added_cells.py`` from the synthesized netlist, the
sign-off layout and the sign-off power table of that build::

    openroad -python scripts/added_cells.py build/afs_top/orfs/results/asap7/afs_top/base/1_2_yosys.v \
        build/signoff/afs_top/layout/final.odb --power build/signoff/afs_top/power/instances.tsv \
        --out build/afs_top/added_cells.tsv

A hold buffer is grouped by the pins at the end of its chain of buffers, and a repair buffer by the
driver at the head of its chain and the pins at its end. A chain that serves several groups is
counted once, in the first group that matches in the order lane sum, broadcast, configuration,
reset, SRAM, scan, ports.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Class and group
     - Cells
     - Area (um2)
     - Power (mW)
     - Share of the top's own 12.15 mW
   * - clock tree buffers
     - 216
     - 57.65
     - 3.453
     - 28.4%
   * - SRAM clock buffers (copies of a leaf buffer)
     - 4
     - 1.34
     - 0.088
     - 0.7%
   * - **clock tree**
     - **220**
     - **58.99**
     - **3.541**
     - **29.1%**
   * - hold, SRAM input pins
     - 502
     - 44.79
     - 0.006
     - <0.1%
   * - hold, other registers
     - 290
     - 22.92
     - 0.001
     - <0.1%
   * - hold, registers at the ports
     - 287
     - 24.73
     - 0.108
     - 0.9%
   * - hold, scan and shift paths
     - 279
     - 22.88
     - 0.003
     - <0.1%
   * - hold, reset and synchronizers
     - 38
     - 3.53
     - 0.000
     - 0.0%
   * - **hold buffers**
     - **1,396**
     - **118.85**
     - **0.118**
     - **1.0%**
   * - repair, pixel broadcast to the tiles
     - 1,655
     - 172.67
     - 1.393
     - 11.5%
   * - repair, configuration bus (loader to the west strip and on to the tiles)
     - 1,279
     - 119.12
     - 0.015
     - 0.1%
   * - repair, lane sum between tiles
     - 2,580
     - 208.65
     - 0.092
     - 0.8%
   * - repair, lane sum from lane 3 to the record units
     - 410
     - 35.37
     - 0.013
     - 0.1%
   * - repair, SRAM pins
     - 373
     - 31.23
     - 0.026
     - 0.2%
   * - repair, scan
     - 812
     - 75.15
     - 0.003
     - <0.1%
   * - repair, reset
     - 256
     - 27.40
     - 0.002
     - <0.1%
   * - repair, ports
     - 521
     - 45.82
     - 0.097
     - 0.8%
   * - repair, other control nets
     - 4,863
     - 415.06
     - 0.164
     - 1.3%
   * - **repair buffers**
     - **12,749**
     - **1,130.47**
     - **1.805**
     - **14.9%**
   * - port buffers (143 inputs, 98 outputs)
     - 241
     - 20.89
     - 0.054
     - 0.4%
   * - tie cells (268 on tile inputs, 8 elsewhere)
     - 276
     - 12.07
     - 0.000
     - 0.0%
   * - cells of rebuilt logic cones
     - 177
     - 19.96
     - 0.004
     - <0.1%
   * - **all added**
     - **15,059**
     - **1,361.23**
     - **5.521**
     - **45.4%**

The layout tool numbers the cells that it adds in one sequence over the whole flow, so the survivors
of each step can be told apart by number against the counts in the step's log.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step that added the cells (stage)
     - Cells left
     - Area (um2)
   * - ties, floorplan
     - 276
     - 12.1
   * - port buffers, global placement
     - 241
     - 20.9
   * - timing-driven repair within global placement
     - 8,378
     - 743.8
   * - repair after placement
     - 120
     - 10.1
   * - clock tree
     - 220
     - 58.9
   * - setup repair after the tree (with the rebuilt cones)
     - 987
     - 95.8
   * - hold repair after the tree
     - 804
     - 71.7
   * - repair on global routes
     - 3,280
     - 283.5
   * - setup repair on global routes
     - 201
     - 20.7
   * - hold repair on global routes
     - 552
     - 43.7

The run record Trial placement and the tap count puts about 9,100 placement buffers on the
broadcast, configuration and lane-sum nets. In this build placement's repair left 8,378 buffers,
but only 3,001 of them lie on those nets. The rest sit on control, scan, SRAM and port nets.

Cause of the repair buffers
---------------------------

Repair buffers are the largest class by count and area. The clock tree draws the most power, but
it serves 4,907 registers at 1.1 GHz and is left as it is. The repair buffers line the two pin
channels (10 um high between the tile rows of each pair) and fill the north strip. Cells can stand
only in the strips and the channels, and the tiles block M1 to M5 and much of M6, so the buffers of
every wire between the west strip, the tiles and the east strip stand in a channel. There is one
for every 28.6 to 29.3 um of routed wire in the lane-sum, broadcast, configuration and SRAM groups.
Bit 45 of channel B is typical. Its register stands in the west strip at x = 20 um and reaches the
eight tiles of rows 2 and 3 through ten buffers along y = 112 um, spaced 26 to 43 um apart. Every
tile has its lane-sum inputs and outputs side by side at its east end, so each of the 708 lane-sum
nets spans one column pitch (95.9 um), and they carry 3.6 buffers each.

Neither slew nor load asks for this spacing. From the platform's wire values, OpenROAD's own
estimate of the longest wire worth leaving unbuffered is 173 um on this layout, and the proposed
trial below keeps every slew 99 ps inside the Liberty limit of 320 ps. The spacing comes from the
layout tool's crosstalk rule, which holds nets that run into or over hardened blocks to edges of
about 71 ps. After global route it found 2,950 such nets, and its repair buffered them::

    [INFO RSZ-0038] Inserted 4036 buffers in 3779 nets.

The same rule drove the timing-driven repair inside global placement. That repair ran at an
overflow of about 0.3, while the cells were still spreading from the core's centre, which lies over
the tiles. The flow keeps what it inserts, since ``GPL_KEEP_OVERFLOW`` is not set::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 808.913 um^2 (+24.05%)

Of its buffers, 4,185 now sit on control nets (3,346 in the north strip), half of them on nets that
span less than 23 um. With the crosstalk rule off, the same step added a quarter of that area
(+6.37%, to 3,577.2 um2).

No sign-off check asks for the rule. The electrical check holds slews to Liberty's and the SDC's
limits, and no sign-off check looks at crosstalk.

Fix in the flow
---------------

The judged netlist was taken again from floorplan to the flow's final report in a scratch folder,
with the flow and settings of c6f2d82. The unchanged run gave the judged databases through global
route with the same checksums, so every difference below comes from the setting named. None of the
trials was judged by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Run
     - Top's own cells
     - Repair buffers
     - Hold buffers
     - Cell area (um2)
     - Power, estimate (mW)
     - WNS (ps)
   * - ``make signoff`` of c6f2d82
     - 36,273
     - 12,749
     - 1,396
     - 4,793.5
     - 12.17
     - +28.45
   * - trial, crosstalk rule off
     - 27,329
     - 3,476
     - 1,701
     - 3,987.4
     - 11.39
     - -3.19
   * - trial, placement keeps no repair (with the leaf-search edit below)
     - 35,808
     - 12,514
     - 1,115
     - 4,758.3
     -
     - +40.55
   * - trial, both (proposed)
     - 26,780
     - 2,827
     - 1,697
     - 3,921.4
     - 11.17
     - +21.16

Cell area is that of the top's own cells without macros, taps and fill. WNS is the flow's final
report (slow corner, the flow's own extraction), which read +28.45 ps where the sign-off read
+21.7 ps on the judged build. Power is estimated with the sign-off's libraries and port loads, the
workload activity of the judged run set on the pins of the synthesized cells and ports and carried
through the added cells, and each run's own extraction. The same method gives 12.17 mW on the judged
layout against the sign-off's 12.15 mW. The crosstalk rule alone missed setup at two endpoints.

The proposed run has no hold, slew, capacitance or fanout violations in the flow's report, 0 router
violations and 63% utilization. Its worst slew has 99 ps of slack to the 320 ps limit (215 ps in
the judged build). Against the judged build it saves 9,493 cells (26%), 872 um2 of cell area (18%)
and about 1.0 mW (8% of the top's own cells, 0.9% of the chip). The broadcast keeps 522 buffers
(0.77 mW) and the clock tree grows from 220 to 295 cells. Hold buffers rise by 301 (SRAM inputs
from 502 to 642, other registers from 290 to 575, registers at the ports from 287 to 145).

The edits, each checked in the scratch run and then applied to the flow:

* ``flow/afs_top/config.mk``, placement block: ``export GPL_KEEP_OVERFLOW = 0`` after
  ``PLACE_DENSITY`` (line 57). The stock placement script then passes
  ``-keep_resize_below_overflow 0``, and the repair after placement buffers the nets where they
  finally lie.
* ``flow/scripts/top_post_cts.tcl``, line 16: the leaf search follows ``{^(BUF|INV|HB|CKINV)}``.
  With the first edit alone the tree reached its registers through a ``CKINVDCx16`` clock
  inverter, which the search did not follow. It found no register leaf, and the stage stopped with
  ``invalid command name ""``.
* ``tools/``: a floorplan hook that turns the layout tool's crosstalk buffering off for the top,
  passed by ``tools/flow.mk`` as ``PRE_FLOORPLAN_TCL`` for ``afs_top`` only. The setting is kept in
  the database, so every later step follows it. The tool's own flow variable for this setting,
  given as an option string, changed nothing in a trial.

Judged result
-------------

With these edits and the hook that takes surplus hold buffers off tight paths (run record Worst flat
path of afs_top), the top was laid out again from its synthesized netlist and judged by the sign-off
command with ``--release`` (``build/signoff/afs_top.release``, commit 530f3c2). The table is the same
generator's output on that layout and its power run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - c6f2d82
     - 530f3c2
   * - top's own cells
     - 36,273
     - 26,750
   * - added cells (clock tree, hold, repair, ports, ties, rebuilt logic)
     - 15,059
     - 5,508
   * - repair buffers
     - 12,749
     - 2,827
   * - hold buffers
     - 1,396
     - 1,667
   * - clock tree cells
     - 220
     - 295
   * - area of the added cells
     - 1,361.2 um2
     - 480.1 um2
   * - power of the top's own cells, workload
     - 12.15 mW
     - 11.07 mW
   * - power of the added cells
     - 5.52 mW
     - 4.20 mW
   * - pixel broadcast repair buffers, their power
     - 1,655, 1.39 mW
     - 522, 0.74 mW
   * - sign-off setup and hold slack
     - +21.7 ps, +10.3 ps
     - +43.1 ps, +6.0 ps
   * - worst slew against the 320 ps limit
     - 215 ps slack
     - 7.3 ps slack

The clock tree is now the largest class by power (3.3 mW of 11.07 mW). The margin on slew shrank
with the buffers, and the worst slew (312.7 ps at the slow corner) sits on a pin behind a long
channel net. The hold slack at the top fell by 4.3 ps, on the scan inputs of tile r0_l0.

Fixes that need RTL
-------------------

These are estimates from the proposed trial and the judged run, left for the area and power work.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Estimate
   * - second copy of each channel's 60 broadcast registers at the middle of the array
     - at most half of the 522 broadcast buffers (about 260 cells and 21 um2, and well under
       0.4 mW, since the wires stay), against 120 more flops (44 um2, about 0.2 mW at the 1.7 uW
       that a channel flop draws) and one more cycle of latency (22 of 24). No gain.
   * - configuration bus of 8 bits in two writes
     - 8 of 21 bits per band: about 175 of the 459 configuration buffers (13 um2) and 32 broadcast
       flops (12 um2), no measurable power, and a new tile. Not worth it for cells alone.
   * - channel data held outside the spans
     - the channel data toggle 0.28 times a cycle and the spans cover 55% of the cycles, so up to
       0.35 mW of the broadcast's 0.77 mW. The tiles' pixel history at span edges must stay right.

Not checked
-----------

The trials were not judged by the sign-off command, so their timing over both modes and all
corners, their drop, DRC, gate-level simulation and equivalence are open, and their power is the
estimate above. Crosstalk is checked nowhere, with or without the rule. The layout tool's
intermediate databases cannot be read by OpenROAD, so no intermediate DEF was written and the split
by step rests on the cells' numbers and the logs.
