Release 1.1 power
=================

Release 1.0 drew 114.3 mW on the workload at the typical corner, of which the sixteen tiles drew
78.8 mW (4.93 mW each). No register below a tile's band gate, and none in the top, was gated by
function. Release 1.1 puts the register groups of both levels behind enable-driven clock gates
(Merula-AFS specification, section Clock gating), with no change of function, port or latency. The
goals are at most 3.70 mW a tile and at most 97 mW for the chip, judged by the sign-off command's
power check on the workload.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (typical corner, workload)
     - Release 1.0
     - Release 1.1
     - Goal
   * - ``afs_tile``
     - 4.93 mW
     - 3.69 mW
     - at most 3.70 mW
   * - ``afs_top``, tiles and SRAMs included
     - 114.3 mW
     - 87.3 mW
     - at most 97 mW
   * - ``afs_top``'s own cells, SRAMs aside
     - 11.07 mW
     - 3.74 mW
     -

Release 1.0 figures come from its release run (run record Release 1.0) and release 1.1 figures from
its release run (run record Release 1.1). Each SRAM
counts at its Liberty power and the 3 mW that the specification adds, 6.1 mW in all, in both.

By kind of cell
---------------

``make power-groups`` divides the sign-off command's ``power/instances.tsv`` by kind of cell. Its
clock tree is every buffer and gate on a clock path, and equals the command's clock power.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - Tile 1.0 (mW)
     - Tile 1.1 (mW)
     - Top 1.0 (mW)
     - Top 1.1 (mW)
   * - flip-flops
     - 2.781
     - 1.791
     - 6.576
     - 0.986
   * - clock tree
     - 0.912
     - 0.841
     - 3.134
     - 0.908
   * - combinational
     - 1.234
     - 1.062
     - 1.361
     - 1.847
   * - SRAMs, Liberty power
     -
     -
     - 12.391
     - 12.391
   * - total
     - 4.927
     - 3.694
     - 23.462
     - 16.133

The top's totals are its own instances. The tiles, at their own runs' power, and the 3 mW added to
each SRAM make up the rest of the chip's figure.

Tile by register group
----------------------

A cell counts for the register groups that it feeds, up to the next register, so a clock buffer
counts for the group of the registers below it and the band clock's tree above the gates is shared.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Group
     - 1.0 (mW)
     - 1.1 (mW)
     - Gate
   * - filter stages
     - 2.869
     - 2.437
     - nine stages, open for the span flag of the value loaded
   * - history
     - 0.508
     - 0.584
     - valid beats, three idle beats after them, reset, wake
   * - accumulator
     - 0.170
     - 0.097
     - span, span end
   * - lane sum
     - 0.078
     - 0.024
     - a sum arriving or cleared, reset
   * - settings
     - 0.194
     - 0.045
     - a write to the setting's address, reset
   * - input register, captures and flags
     - 0.248
     - 0.307
     - band clock
   * - shared (band clock tree, logic feeding several groups)
     - 0.857
     - 0.196
     -
   * - logic feeding only ports
     - 0.004
     - 0.005
     -

The filter stages' flip-flops fell from 1.711 to 1.092 mW and their logic from 1.079 to 0.921 mW, while
their own branches of the tree, below the gates, took 0.424 mW. The history gate saves nothing: it is
open 76% of the time, and its own branch of the tree (0.127 mW) outweighs the flip-flop power that it
saves. It pays only where the band idles for long stretches with its clock running, such as a long
vertical blank.

Top by unit
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - 1.0 (mW)
     - 1.1 (mW)
   * - register file
     - 3.016
     - 0.048
   * - tracker
     - 1.330
     - 0.110
   * - span controller
     - 1.248
     - 0.244
   * - readout
     - 0.816
     - 0.086
   * - broadcast
     - 0.461
     - 0.454
   * - record units (four)
     - 0.643
     - 0.171
   * - pixel input
     - 0.289
     - 0.347
   * - register bridge, loader, reset control
     - 0.207
     - 0.252
   * - shared (clock tree above the gates, logic feeding several units)
     - 1.996
     - 0.652
   * - logic feeding only ports and macros
     - 1.065
     - 1.377

Each choice of the top's gates was made from the release 1.0 power of the registers' flip-flops and
the share of cycles in which the gate's enable is high. ``make gating-shares`` gives the shares: it
runs the testbench's workload with a probe on every clock gate of the top and on the ungated column
walk (``tests/gating/afs_top_gate_shares.sv``), over all 20,958 clock edges of the run, reset
included. The figures below are from that target on the release 1.1 RTL (run of 2026-12-26); they equal the
shares that were taken before the gates were chosen, with a probe outside the repository, except the
frame-end FIFO's, which that table had left inside the range of the other FIFOs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 8 30

   * - Registers
     - Flops
     - 1.0 flip-flops (mW)
     - Enable high
     - Gated
     - Reason
   * - register file, pending bank
     - 841
     - 1.114
     - 0.49%
     - yes
     - loads only at register writes
   * - register file, active bank
     - 844
     - 1.115
     - 0.18%
     - yes
     - loads only at a copy
   * - register file, readout bank
     - 177
     - 0.229
     - 0.19%
     - yes
     - loads only at a frame end
   * - tracker, weighted sum, filter, hill climb, fusion, run state
     - 815
     - 1.043
     - 1.70%
     - yes
     - runs once a frame
   * - readout, packet registers without a reset
     - 198
     - 0.263
     - 1.39%
     - yes
     - busy from a frame end to the trailer
   * - FIFO entries (readout queue, address FIFOs, frame-end FIFO)
     - 604
     - 0.773
     - 0.02% to 2.75%
     - yes
     - an entry loads only at a push
   * - span controller, window map
     - 256
     - 0.339
     - 0.50%
     - yes
     - loads only at a map clear or set
   * - span controller, grid terms, line plan, row state
     - 117
     - 0.152
     - 2.28%
     - yes
     - loads at a line start and while the loader runs
   * - broadcast, beat copy of each pin channel
     - 112
     - 0.239
     - 74.2%
     - yes
     - takes valid beats and the zero beat after them only
   * - broadcast, configuration copies
     - 80
     - 0.107
     - 0.75%
     - yes
     - loads only while the loader runs
   * - record units, update registers
     - 360
     - 0.460
     - 8.2%
     - yes
     - loads only for a span sum
   * - span controller, column walk
     - 51
     - 0.070
     - 73%
     - no
     - saves about 20 uW
   * - tracker, phase-detect sample and handshake
     - 51
     - 0.065
     -
     - no
     - loads on the ``pd_valid`` port, which no register holds
   * - pixel input
     - 91
     - 0.189
     -
     - no
     - its only load enable is the ``pix_valid`` port
   * - register file status, bridge, loader, reset synchronizers
     - about 230
     - about 0.2
     -
     - no
     - small or active most cycles, and the bridge's response is on a listed crossing

Workload shares
---------------

``make gating-shares`` runs the testbench's workload with a probe on tile ``u_tile_r0_l0``, from the end
of the tile's reset to the end of the run (20,918 cycles).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cycles
     - Count
     - Share
   * - band clock running
     - 18,661
     - 89.2%
   * - valid beats
     - 15,360
     - 73.4%
   * - beats in a span
     - 11,520
     - 55.1%
   * - idle, band enabled and no valid beat
     - 3,288
     - 15.7%
   * - before the first frame
     - 2,356
     - 11.3%
   * - blank between frames
     - 1,203
     - 5.8%
   * - after the last frame
     - 755
     - 3.6%
   * - history gate open
     - 15,847
     - 75.8%
   * - each filter stage gate and the span sum gate open
     - 11,520
     - 55.1%
   * - held span sum gate open
     - 576
     - 2.8%
   * - lane gate open
     - 2,304
     - 11.0%
   * - each settings gate open
     - 2
     - 0.0%

Estimate for an 8K frame
------------------------

This is an estimate, not a measurement. A full 8K frame is taken as 2,048 by 4,480 cycles: 1,920
valid beats (7,680 pixels) on each of 4,320 lines, the rest blank, with every band enabled throughout.
The window grid is 8 by 8 windows of 192 beats by 432 lines from x0 = 192 beats and y0 = 432 lines,
which covers the central 80% of the picture in each direction. Valid beats are then 90.4% of the
cycles, beats in a span 57.9%, and the history gate is open 90.5%.

Each tile group's workload power was scaled by the share that drives it: the filter stages and the
accumulator by the span share, the history by its gate's share, and the rest by the band clock's
share. For release 1.0 every part was scaled by the band clock's share, except the filter stages'
logic, which was scaled by the valid share. The top's own cells and the SRAMs are kept at their
workload power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate, 8K frame
     - Release 1.0
     - Release 1.1
   * - ``afs_tile``
     - 5.6 mW
     - 4.0 mW
   * - chip
     - 126 mW
     - 92 mW

On such frames the tile would draw more than its 3.70 mW goal, because spans cover more of the
frame than on the workload. The chip stays under 97 mW. The estimate leaves out the data, which
sets the filter logic's toggling, and the SRAMs' and the top's dependence on the frame.

What stays open
---------------

* The tile goal is met with 0.006 mW to spare on the workload, and the 8K estimate exceeds it by
  0.3 mW.
* The history gate costs more in its tree than it saves.
