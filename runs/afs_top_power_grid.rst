afs_top power grid
==================

The first routed top read 5.1% of static drop on VDD and 7.4% on VSS against its 2.0%
(``build/signoff/afs_top.final``). That run also took every tile at 0 W: the tile's own sign-off
report had no power figure yet when the top was judged, and the drop check takes a hardened block's
power from it. Judged again with the tiles at their 4.93 mW, the grid's faults were plain:

* The strips' M5 straps (0.12 um every 10.8 um) met M6 only in the pin channels, the gap between
  the row pairs and the north strip, about 38 um apart, so the east strip's cells south of channel A
  hung on up to 36 um of thin M5.
* The M8 and M9 straps were 1.6 um wide every 24 um, on layers that carry no signals. The current of
  a bump spread along one strap to the next M8 crossing, and the SRAM column's ground current
  crossed the east strip on those straps.

Each candidate grid was laid in place of the old one on the routed top (the signal wires left as they
were, which the drop check does not read) and judged with ``signoff run --only ir``. The first four
fed each bump at one point, as the first run did.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid and sources
     - VDD
     - VSS
     - Worst
   * - old grid, tiles at 0 W (``afs_top.final``)
     - 5.11%
     - 7.35%
     - u_sram_b0
   * - M8 and M9 1.8 um every 8 um
     - 2.56%
     - 4.16%
     - SRAM clock buffer
   * - as above, and M6 pairs every 10.8 um outside the tiles
     - 1.63%
     - 3.50%
     - u_sram_b0
   * - as above, and SRAM straps M5 0.216 um, M6 0.576 um every 2.7 um
     - 1.63%
     - 3.19%
     - u_sram_b0
   * - as above, and M7 straps over the SRAMs
     - 1.63%
     - 3.09%
     - u_sram_b0
   * - SRAM straps without M7, each bump a 16 um pad on its strap
     - 1.34%
     - 2.09%
     - u_sram_b0
   * - as above, with the VSS strap in the east margin and a bump column over it (48 um columns)
     - 1.34%
     - 1.57%
     - u_tile_r0_l3
   * - the same grid routed again, bumps every 50 um as the specification gives
     - 1.71%
     - 1.69%
     - u_sram_b0, u_tile_r0_l3

The M7 straps over the SRAMs gained 0.1% and were left out. The bump pad matters most: a bump of the
SoC lands on a pad, not on a point, and the 16 um pad feeds about 14 um of its strap. The map with
columns every 48 um was a little denser than the specification's 50 um, so the sources were written
again at 50 um (``scripts/bump_sources.py``). The grid is in ``flow/scripts/top_pdn.tcl``, and the
margin strap and the removal of the M6 obstructions over the tiles in ``top_post_pdn.tcl``.
