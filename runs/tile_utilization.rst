Tile utilization with the clock gates
=====================================

The floorplan check holds the tile's standard cells, taps included, to 54 to 60% of its core
around the planned 58% (Merula-AFS specification, section Tile). Release 1.0 held 57.9%. The first
routed tile of release 1.1, with the clock gates and the 150 ps transition limit, held about 60.7%,
and CI's placed tile 60.8% (CI run on a clean clone of 56eb2b2, ``ci-floorplan``)::

    afs_tile: utilization 60.8% against the planned 58% (54.0 to 60.0 accepted)
    MISS afs_tile: utilization: 60.8%, outside 54.0 to 60.0

The synthesized netlist was no larger than release 1.0's (1,432 against 1,425 um2 at the
floorplan). The area came in two steps of the layout flow:

* Timing-driven global placement sized and buffered for the new transition limit and the clock
  ahead of every repair, 100.7 um2 (10.1%) of the placed area against 28.5 um2 in release 1.0.
  Later repair took back only part of it.
* The repair after the clock tree started from a tile that met setup (+5.7 ps on the estimate),
  traded sizes for area, which left 27 endpoints failing, and then buffered them: 567 buffers and
  1.0% of the area.

Each change was tried on a copy of the tile's build and checked with ``scripts/check_floorplan.py``
on the routed DEF. The areas are the flow's design area after global placement and after routing.
The last row is the layout of commit efd25b7, judged with ``signoff run --only
slack,electrical,clocks,power``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Tile flow
     - Placed (um2)
     - Routed (um2)
     - Check
     - Power (mW)
     - Setup, hold (ps)
   * - release 1.0
     - 1,615
     - 1,616
     - 57.9%
     - 4.93
     - +26.8, +6.4
   * - release 1.1, timing-driven placement, setup repair after the tree
     - 1,697
     - 1,707
     - 60.7%
     - 3.60
     - +20.8, +8.4
   * - placement driven by routability only
     - 1,593
     - 1,684
     - 60.3%
     -
     -
   * - and setup repaired after the tree only where the tree broke it
     - 1,593
     - 1,668
     - 59.7%
     - 3.69
     - +36.3, +10.0

The tile now meets the floorplan check with 0.3 points to spare and its power goal of 3.70 mW with
0.006 mW to spare. Its power rose by 0.09 mW with the placement that follows routability alone,
whose wires and tree are longer. Both margins are thin, and a change that adds cells or activity to
the tile will break one of them.
