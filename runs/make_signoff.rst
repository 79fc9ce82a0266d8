make signoff on a clean checkout
================================

``make signoff FLOW_THREADS=4 SIGNOFF_THREADS=5`` ran in a fresh clone of commit 1302ad3 with an
empty ``build/``, placed beside the working copy so that the sign-off command's ``lock`` check had
the locked limits to compare. ``make signoff`` runs the sign-off command with ``--release``. It
synthesized and laid out both levels, wrote the tile's views, judged the tile and then the top, and
ran the project's own checks. Every step passed, in 95 minutes, beside a CI run and four runs of the
drc check alone. The top's final DEF is byte-identical to that of the working copy's build of
530f3c2, whose whole ``--release`` run also passed (``build/signoff/afs_top.release``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile: 28 passed (release)
   * - ``signoff-top``
     - SIGNOFF PASS afs_top: 31 passed (release)
   * - ``check-latency``
     - LATENCY PASS, 21 cycles against 24
   * - ``check-reset-x``
     - RESET_X PASS on the routed netlists of both levels, with a frame and the tiles' lane sums
       watched
   * - ``check-slvt``
     - 14.6% in the tile, 7.4% in the top, against 32%
   * - ``check-scan``
     - SCAN PASS, 20 chains, 200 bits each, none wrong
   * - ``afs_top-flat-timing``
     - setup +22.2 ps, hold +4.8 ps over both modes and corners
   * - ``check-clocks``
     - every register and macro clock pin clocked at every level, corner and mode
   * - ``check-layout``
     - FLOORPLAN PASS, slice report 1,585 of 1,585

From the top's sign-off log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  ir           2 of 2 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 2999 s
    PASS  drc          3 of 3 items passed, 3400 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 126 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS afs_top: 31 passed; not applicable: frozen, antenna, rebuilt

    pass drop/VDD: 1.7133 % (at most 2), 12 mV at u_sram_b0.u_memory (453.644, 25.488)
    pass drop/VSS: 1.688 % (at most 2), 11.8 mV at u_tile_r0_l3 (357.885, 15.16)

From the flat timing of both levels::

    func slow setup 22.2 ps hold 21.6 ps
    func fast setup 212.7 ps hold 4.8 ps
    shift slow setup 661.1 ps hold 21.6 ps
    shift fast setup 791.9 ps hold 4.8 ps

The worst flat setup path lies inside every tile (``u_fir.gen_coef[7].product_low[20]``, the tile's
own worst path), and the worst hold path runs from ``scan_in[1]`` into tile r0_l0 at the fast
corner.

The release bars compare each level's figures with ``runs/signoff.csv`` and do not write it. The
top's figures moved with its new layout, so they were written first by a run of the sign-off command
with ``--record`` and ``--only slack,power,size,placement,routing`` on the same layout. The drc deck
ran on 188 of the top's 940 windows, the sign-off command's default sample. Runs of the drc check
alone with ``--seed 2`` to ``--seed 5`` on the working copy's build of the same layout passed on four
other draws of 188 windows (``build/signoff/afs_top.drc2`` to ``afs_top.drc5``). The draws may
overlap, and windows that no draw took were not run.
