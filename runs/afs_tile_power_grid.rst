afs_tile power grid
===================

The filter tile failed its static drop check after the first sign-off, with 4.18% on VDD and 4.22% on
VSS against 1.0%. The tile grid was rebuilt with wider M5 straps, the drop is now measured from the
points where the top feeds the tile, and the routed tile passes the check with 0.34% and 0.28%.

Cause
-----

The first runs fed each rail at the SoC's bumps, 50 um apart, which left two points per rail on the
tile's four M6 straps of 0.288 um. Most of the drop was the lateral spread along those straps, and
the rest was the M5 straps (0.12 um every 5.4 um) that carry the current down to the southern third,
which has no M6::

    fail drop/VDD: 4.1794 % (at most 1), 29.3 mV at _17843_ (10.179, 2.43)
    fail drop/VSS: 4.2184 % (at most 1), 29.5 mV at _17827_ (10.179, 2.16)

The bumps do not touch the tile. The top's M7 straps (0.544 um, every 10.8 um on each rail, VDD and
VSS 5.4 um apart) cross every M6 strap of the tile and are its only feed. The drop from the bumps
down to M7 is part of the top's 2%, and the two add to at most 3%.

Source model
------------

The tile's sources in ``signoff/afs_tile.toml`` are the crossings of the top's M7 straps with the
tile's M6 straps, written by ``scripts/tile_supply_sources.py`` from the tile's abstract. The
crossings move by 1.296 um from one tile column to the next, because the column pitch (95.904 um) is
not a multiple of 10.8 um. The west column (tile origin at x = 23.328 um in the top, M7 power strap at
x = 9.1 um) is used, because it gave the highest drop of the four columns in a trial of the new grid
with the sign-off drop script. It has 32 points on VDD and 36 on VSS.

On the old grid, sources at crossings of the same pitch read 1.07% on VDD and 1.03% on VSS in an
earlier trial, which is still above the limit, so the grid had to change as well.

Grid change
-----------

The M5 straps in ``flow/scripts/tile_pdn.tcl`` are now 0.312 um wide every 2.7 um on each rail (23%
of M5 for both rails), instead of 0.12 um every 5.4 um. The M6 straps are unchanged, and the southern
third of M6 stays free for the top. The tile was rebuilt from the PDN stage with ``make
afs_tile-final-def afs_tile-gds afs_tile-views afs_tile-picture``. The router finished with no
violation after five iterations, and the abstract's supply pins are the same as before.

A first rebuild placed the M5 straps with an offset of 0.144 um. Its westmost VSS strap reached 12 nm
past the core edge and pulled the VSS pins out with it, so the offset was set back to 0.3 um and the
tile rebuilt again. Only the second layout was signed off.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Command
     - Verdict
   * - ``build/signoff/afs_tile.ir``
     - first layout, ``--only`` every layout, timing, logic and testbench check except drc, gatesim,
       coverage and mutants, ``-j 6 --record``
     - drop 0.31% and 0.29%, ir FAIL only because the pending row was still listed
   * - ``build/signoff/afs_tile.ir3``
     - second layout, the same checks, pending row removed
     - SIGNOFF PARTIAL, 20 checks PASS, none failed

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - static drop, VDD
     - 4.18% (bumps)
     - 0.343% (2.40 mV)
   * - static drop, VSS
     - 4.22% (bumps)
     - 0.276% (1.94 mV)
   * - setup slack, func, SS
     - +30.4 ps
     - +26.8 ps
   * - hold slack, func, FF
     - +7.6 ps
     - +6.4 ps
   * - flow's final report, worst setup slack
     - +24.4 ps
     - +22.2 ps
   * - global router overflow
     - 13
     - 44
   * - router violations
     - 0
     - 0
   * - placed cells, cell area, utilization
     - 10,545, 1,604 um2, 57.9%
     - 10,590, 1,605 um2, 57.9%
   * - signal wire length
     - 53,121 um
     - 53,795 um
   * - power, typical corner
     - 4.93 mW
     - 4.93 mW

The worst setup path is still from a coefficient register to a product register
(``u_config.coefficient[87]`` to ``u_fir.gen_coef[7].product_low[20]``), and the worst hold path is
still a beat input (``beat_data[37]``). The worst drop is near the south-west corner, at the far end
of the M5 straps from the M6 pins::

    pass drop/VDD: 0.34329 % (at most 1), 2.4 mV at _17823_ (9.747, 2.43)
    pass drop/VSS: 0.27643 % (at most 1), 1.94 mV at clkbuf_leaf_8__01803_ (9.774, 2.16)

Not checked
-----------

The drc, gatesim, coverage and mutants checks were not run on the new layout, so drc last ran on the
old grid. The tile's drop was checked with the west column's crossings only. The top's own drop from
the bumps to M7 is judged in the top's sign-off run.
