make signoff on a clean checkout
================================

``make signoff FLOW_THREADS=4 SIGNOFF_THREADS=5 CHECKS_THREADS=3 SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit c6f2d82 with an empty ``build/``. It synthesized and laid out both levels,
wrote the tile's views, judged the tile and then the top with the sign-off command, and ran the
project's own checks. Every step passed, in 71 minutes beside a CI run. An earlier run on a clone
of 5d139c3, which differs only in the testbench's check of a late register acknowledge, took 58
minutes and gave the same figures and the same top layout (the final DEF's SHA-256 matched).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile: 25 passed
   * - ``signoff-top``
     - SIGNOFF PASS afs_top: 28 passed
   * - ``check-latency``
     - LATENCY PASS, 21 cycles against 24
   * - ``check-reset-x``
     - RESET_X PASS on the routed netlists of both levels
   * - ``check-slvt``
     - 14.6% in the tile, 12.8% in the top, against 32%
   * - ``check-scan``
     - SCAN PASS, 20 chains, 200 bits each, none wrong
   * - ``afs_top-flat-timing``
     - setup +18.4 ps, hold +8.9 ps over both modes and corners
   * - ``check-layout``
     - FLOORPLAN PASS, slice report 1,585 of 1,585

From the top's sign-off log::

    PASS  slack        36 of 36 items passed, 191 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  mutants      2 of 2 items passed, 2635 s
    PASS  drc          3 of 3 items passed, 2816 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS afs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    pass drop/VDD: 1.7124 % (at most 2), 12 mV at u_sram_b0.u_memory (453.644, 25.488)
    pass drop/VSS: 1.6906 % (at most 2), 11.8 mV at u_tile_r0_l3 (357.885, 15.16)

From the flat timing of both levels::

    func slow setup 18.4 ps hold 24.7 ps
    func fast setup 216.6 ps hold 8.9 ps
    shift slow setup 525.5 ps hold 24.7 ps
    shift fast setup 729.6 ps hold 8.9 ps

The worst flat setup path runs from ``pix_data[45]`` to its input register, and the worst hold
path from ``scan_in[0]`` into the first tile of row 0 at the fast corner.

The ``lock`` check had nothing to compare in the clone, which lies outside the project's own
folder. It passed in the working copy's whole run of the same top layout (``build/signoff/afs_top``,
built from 6e4b807 with an equal final DEF, whose only failure was the then missing
``runs/signoff.csv`` row). The drc deck ran on
188 of the top's 940 windows, the sign-off command's default sample. Each level's figures are in
``runs/signoff.csv``, written by this run.
