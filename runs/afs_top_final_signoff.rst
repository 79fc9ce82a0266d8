afs_top sign-off on the final tile
==================================

The top was routed again on the tile views and GDS of the widened M5 grid, from a netlist
synthesized after the register bridge's read-response change. The sign-off command then judged it in
one run without drc, gate-level simulation, coverage, mutants and levels, which were left out for
time (``build/signoff/afs_top.final``). Twenty-three checks passed and ``ir`` failed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - worst setup slack, every mode and corner
     - +25.7 ps
   * - worst hold slack
     - +7.0 ps
   * - clock skew, clock slew at TT
     - 28.6 ps, 45.2 ps
   * - placed cells of the top's own, utilization
     - 37,574, 63.7% (cells, taps and macros)
   * - power at the typical corner, workload run
     - 36.3 mW, of which the macros 24.4 mW
   * - static drop
     - 5.11% on VDD, 7.35% on VSS (limit 2.0%)

The drop fails at the SRAM column::

    fail drop/VDD: 5.1079 % (at most 2), 35.8 mV at u_sram_b0.u_memory (453.644, 25.488)
    fail drop/VSS: 7.3541 % (at most 2), 51.5 mV at u_sram_b0.u_memory (453.644, 25.104)

The drop builds up in the east strip as a whole, not only in the SRAMs: its own cells read 31 to
45 mV on VSS where the tiles read under 9 mV (``ir/VSS.voltage.csv``). Each SRAM adds 3 mW there, as
the limits give, the ground bump columns end 48 um west of the SRAM column, and the current crosses
the strip on M8 and M9 straps of 1.6 um every 24 um. The fix needs a stronger grid in the east strip
and over the SRAMs, then a new route and run. It is not made yet, and the row ``afs_top:ir`` stands
in ``signoff/pending``.

The project's own checks on the same layouts passed: SLVT share 14.6% in the tile and 11.7% in the
top, utilization of the routed tile 57.9%, pin channels of 9.99 um and gaps of 2.21 and 2.16 um, and
all 1,585 datapath registers of the tile in their slice regions.

This run took every tile at 0 W in its power and drop figures: the tile's own sign-off report had
no power figure yet when the top was judged. With the tiles at their 4.93 mW the top draws about
115 mW. The old grid was not judged again at that power; with only its M8 and M9 straps widened it
read 4.16% on VSS. ``afs_top_power_grid.rst`` records the grid that replaced it.
