afs_top first route
===================

The control top was rebuilt from synthesis on the current RTL (registered tracker window selection,
reset bypass as one kit cell) and the tile views written from the routed tile, then routed and judged
by the sign-off command. Synthesis gave 20,896 cells with 4,976 registers. The stock flow took the
netlist to GDS in about five minutes with ``make afs_top-final-def``. Every check below was run at
``-j 4``, and the drc deck was left for last.

Placement
---------

Placement met the target of -45 ps with room to spare. With ideal clocks and placement parasitics at
the slow corner, detailed placement (``3_5_place_dp``) had a worst setup slack of +31.4 ps and the
flow's post-placement repair (``3_6_place_repair_timing``) +45.7 ps, both with no failing endpoint.
The clock tree starts from ``3_place``, which is the first of the two.

Clock tree
----------

The tree builder balances each tile clock pin by the insertion delay in the tile's Liberty view
(183 to 263 ps at the slow corner), so the tile pins are reached about 170 ps before the top's own
registers. The record SRAMs are taken off the clock net before the tree is built. Afterwards each SRAM
gets its own copy of the leaf buffer nearest its clock pin, on that buffer's input net, so it is
clocked at the depth of the register leaves. On the routed top, with both levels' parasitics, the
mean clock arrival is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - Slow (ps)
     - Fast (ps)
   * - top (4,895)
     - 429.7
     - 240.8
   * - tiles (28,832)
     - 437.4
     - 244.4
   * - SRAM clock pins
     - 437 to 445
     - 245 to 250

Hold at the SRAM inputs needs 50 ps at every corner, and the repair after the tree meets it with the
flow's hold margin of 10 ps.

First sign-off run
------------------

The first route met timing in the flow's own report (setup +20.2 ps, hold +8.6 ps) with no router
violation and no global-route overflow. The sign-off run without the testbench checks and drc failed
four checks::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
    fail hold/shift/SS: -0.37704 ns (at least 0), reg_rst_n to u_reset_control.u_bridge_core_rst_sync.stage1_q$_DFF_P_/D; 84 of 12316 endpoints miss
    fail slew/func/TT: 63.101 ps (at most 60), u_record_b3.memory_write_data[43]$_DFFE_PP_/CLK; 24 of 4976 pins over
    fail afs_tile: build/signoff/afs_tile/report.json says FAIL, but changed since: rtl/afs_tracker.sv

``reg_addr`` is a byte address of 32-bit registers, and the interface specification has bits 1:0
ignored. They are listed under ``[[allow]]`` in the top's configuration with that reason.

The shift hold miss was never seen by the flow, which timed the functional mode alone. In shift mode
``reg_rst_n`` is timed against ``reg_clk`` as well, and the reset bypass takes it to the synchronizer
and the core-side registers of the register bridge, whose ``clk`` tree arrives about 380 ps after
``reg_clk``'s. The shift constraints are now loaded as a second mode after the tree and before global
routing (``top_modes.tcl``), so both repairs see both modes. The repair put about 770 ps of buffers
on that input, which leaves 60 ps of the 909 ps bound in the functional mode.

The clock slew miss was on the register leaf that had been given SRAM 3's clock pin, 25 fF at some
20 um. The SRAMs now get a leaf buffer of their own, as described above.

The levels check waits for a passing run of the tile, which is being closed separately.

Second sign-off run
-------------------

The second route, with both fixes, met every timing item in both modes at all three corners, and the
drc deck found nothing beyond the rules that stock blocks break (188 of the die's 940 windows, 69,520
markers in those rules). The SRAMs' M4 signal pins stand 24 nm from their own M4 supply rails in the
kit's abstract, which the deck marks as M4.S.2 inside the SRAM outline. Sign-off did not count them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First route
     - Second route
   * - worst setup (ps)
     - +31.8
     - +55.9 (func SS)
   * - worst hold (ps)
     - -377.0 (shift SS)
     - +7.5 (shift FF)
   * - clock slew at TT (ps)
     - 63.1
     - 41.2
   * - port skew (ps)
     - within the limit
     - 10.5 (limit 45.5)
   * - cell area (um2)
     - 4,663
     - 4,711
   * - failing checks, testbench group left out
     - structure, slack, clocks, levels
     - levels

The second route holds 35,560 placed cells besides fill, decap and taps, 11.7% of them SLVT.

The tile's views and GDS were written again from a new tile layout at the end of this work. The top
was then placed and routed again from the floorplan on them (third route), which the flow's report
puts at +11.0 ps of setup slack and the flat timing below at +5.6 ps. Sign-off passed slack, clocks,
electrical, routing and macros on it, with +25.7 ps of setup and +7.0 ps of hold slack.

Flat timing
-----------

``make afs_top-flat-timing`` links the routed netlists of both levels, reads the top's extracted
parasitics and the tile's for each of the sixteen instances, and times both modes at both corners.
It fails on any negative slack (checked once with the clock cut to 700 ps, which gave -184.6 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Mode
     - Corner
     - Setup, second route (ps)
     - Hold, second route (ps)
     - Setup, third route (ps)
     - Hold, third route (ps)
   * - func
     - slow
     - +24.4
     - +28.0
     - +5.6
     - +24.7
   * - func
     - fast
     - +214.2
     - +7.4
     - +207.7
     - +9.5
   * - shift
     - slow
     - +637.6
     - +28.0
     - +648.4
     - +24.7
   * - shift
     - fast
     - +778.9
     - +7.4
     - +787.4
     - +9.5

On the second route the worst setup and hold paths of the flat run lay inside the tiles. On the third
the worst setup path is the lane sum from ``u_tile_r2_l1`` into the adder of ``u_tile_r2_l2``, which
crosses the boundary and has the least margin of the design.

Not checked
-----------

The testbench group (bench, coverage, mutants, gate simulation), power and the static drop, which
needs the workload's power, were not judged on this layout. The run that held them was stopped after
an hour of netlist simulation builds, so that drc could run in the time left. The third route was
judged for slack, clocks, electrical, routing and macros only.
