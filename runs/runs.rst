Runs
====

Each row is one run of a level's layout that decided something. WNS and hold are the worst setup and
hold slack of the sign-off timing with extracted parasitics over every mode and corner, or of the
flow's final report where no sign-off timing was run. Overflow is the global router's final count of
gcell edges over capacity, DRC counts the router's violations and the deck's markers beyond those
that stock blocks show, and area is the placed cell area without fill and taps.

.. list-table::
   :header-rows: 1
   :widths: 28 20 9 9 9 9 7 9

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``afs_tile`` trial, 15 taps (record: trial placement)
     - placed
     - -30
     - -274
     -
     -
     -
     -
   * - ``afs_tile``, 19 taps, final outline (record: trial placement)
     - placed
     - +29.4
     - 0
     - +1.8
     -
     -
     - 1,577
   * - ``afs_top`` trial on the tile's views (record: trial placement)
     - placed, repaired
     - +59.1
     - 0
     - +17.5
     -
     -
     - 4,414
   * - ``afs_tile`` first sign-off (``build/signoff/afs_tile``)
     - routed, GDS, whole sign-off
     - +30.4
     - 0
     - +7.6
     - 13
     - 0
     - 1,604
   * - ``afs_tile`` second sign-off (``build/signoff/afs_tile.final``)
     - routed, GDS, sign-off stopped before bench, gatesim, mutants and drc
     - +30.4
     - 0
     - +7.6
     - 13
     - 0
     - 1,604
   * - ``afs_top`` placement (``build/afs_top``, ideal clocks)
     - placed, before and after the flow's placement repair
     - +31.4 / +45.7
     - 0
     - +23.5
     - n/a
     - n/a
     - 4,310
   * - ``afs_top`` first route (``build/signoff/afs_top``)
     - routed, GDS, sign-off without the testbench group and drc
     - +31.8
     - 0
     - -377.0
     - 0
     - 0
     - 4,663
   * - ``afs_top`` second route (``build/signoff/afs_top``)
     - routed, GDS, sign-off without the testbench group, power and drop
     - +55.9
     - 0
     - +7.5
     - 0
     - 0
     - 4,711
   * - ``afs_top`` third route, new tile views (``build/signoff/afs_top``)
     - routed, GDS, sign-off of slack, clocks, electrical, routing and macros
     - +25.7
     - 0
     - +7.0
     - 0
     - 0
     - n/a
   * - ``afs_tile`` wide M5 straps (``build/signoff/afs_tile.ir3``)
     - routed, GDS, sign-off without drc, gatesim, coverage and mutants
     - +26.8
     - 0
     - +6.4
     - 44
     - 0
     - 1,605
   * - ``afs_top`` third route, final sign-off run (``build/signoff/afs_top.final``)
     - routed, GDS, sign-off without drc, gatesim, coverage, mutants and levels; ir fails
     - +25.7
     - 0
     - +7.0
     - 0
     - 0
     - 4,865
   * - ``afs_top`` fourth route, new supply grid (``build/signoff/afs_top``, local build of 6e4b807)
     - routed, GDS, whole sign-off; only ``record`` failed (no row yet)
     - +21.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,794
   * - ``make signoff``, clean checkout of 5d139c3 (both levels)
     - routed, GDS, whole sign-off of each level, own checks; SIGNOFF PASS twice
     - +21.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,794
   * - ``make signoff``, clean checkout of c6f2d82 (both levels; ``runs/make_signoff.rst``)
     - routed, GDS, whole sign-off of each level, own checks; SIGNOFF PASS twice
     - +21.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,794
   * - ``afs_top``, hold trim after global route (``build/signoff/afs_top.e2``, c166253)
     - routed, GDS, slack, electrical and clocks
     - +46.4
     - 0
     - +10.4
     - 0
     - 0
     -
   * - ``afs_top``, trim, crosstalk buffering off, placement keeps no repair (``afs_top.e3``)
     - routed, GDS, slack, electrical and clocks
     - +43.1
     - 0
     - +6.0
     - 0
     - 0
     - 3,919
   * - ``afs_top``, as ``afs_top.e3`` with a hold margin of 15 ps (``afs_top.e4``)
     - routed, GDS, slack, electrical and clocks; electrical fails (slew 324.1 ps on 8 pins)
     - +38.8
     - 0
     - +7.3
     - 0
     - 0
     -
   * - ``afs_top``, as ``afs_top.e3`` with a 20% slew margin (flat timing only)
     - routed, GDS, flat timing misses setup by 13.7 ps
     - -13.7
     -
     - +8.2
     - 0
     - 0
     -
   * - ``afs_top``, layout of 530f3c2, same as ``afs_top.e3`` (``build/signoff/afs_top.release``)
     - routed, GDS, whole sign-off with ``--release``; SIGNOFF PASS, 31 checks
     - +43.1
     - 0
     - +6.0
     - 0
     - 0
     - 3,919
   * - ``make signoff`` with ``--release``, clean checkout of 1302ad3 (``runs/make_signoff.rst``)
     - routed, GDS, whole sign-off of each level, own checks; SIGNOFF PASS twice
     - +43.1
     - 0
     - +6.0
     - 0
     - 0
     - 3,919
   * - ``make signoff`` with ``--release``, trial release run of c810d07 (run record Release 1.0)
     - routed, GDS, whole sign-off of each level, own checks; SIGNOFF PASS twice; ``make handoff``
       failed on the re-merged top GDS
     - +43.1
     - 0
     - +6.0
     - 0
     - 0
     - 3,919
   * - ``make signoff`` with ``--release`` and ``make handoff``, trial release run of 546e986 (run
       record Release 1.0)
     - routed, GDS, whole sign-off of each level, own checks, hand-off views; SIGNOFF PASS twice
     - +43.1
     - 0
     - +6.0
     - 0
     - 0
     - 3,919
   * - ``make signoff`` with ``--release`` and ``make handoff``, release run of b4e3a4e (run record
       Release 1.0)
     - routed, GDS, whole sign-off of each level, own checks, hand-off views; SIGNOFF PASS twice
     - +43.1
     - 0
     - +6.0
     - 0
     - 0
     - 3,919
   * - ``afs_tile`` with clock gates, gates at the heads of their columns (``build/signoff/afs_tile.try1``)
     - routed; slack, clocks and power judged; 3.54 mW
     - +28.7
     - 0
     - +8.6
     - -
     - -
     - -
   * - ``afs_top`` on the gated tile's views, top not gated (``afs_top.try1``)
     - routed; slack, clocks, power judged; flat hold -2.5 ps with the lane-0 tiles clocked about 120 ps early
     - +16.7
     - 0
     - +10.5
     - -
     - -
     - -
   * - ``afs_top``, tile clock branches evened after the tree (``afs_top.try2``)
     - routed; slack and clocks judged; flat +27.5 ps setup, +8.6 ps hold
     - +27.5
     - 0
     - +9.8
     - -
     - -
     - -
   * - ``afs_tile`` with the 150 ps transition limit (record run of 2d5b872)
     - routed, GDS, whole sign-off; mutants 24 of 30 and 12 of 20 with the workload run alone
     - +20.8
     - 0
     - +8.4
     - -
     - 0
     - 1,695
   * - ``afs_top`` gated, with the 150 ps limit (``afs_top.try3``)
     - routed; electrical check fails, 15 pins over 150 ps
     - +3.7
     - 0
     - +9.5
     - -
     - -
     - -
   * - ``afs_top``, repair margins of 20% and +15 ps (``afs_top.try4``)
     - routed; electrical check fails, 45 pins over 150 ps in the scan enable tree; 85.6 mW
     - +28.6
     - 0
     - +10.3
     - -
     - -
     - -
   * - ``afs_top``, test enable trees repaired after the hold trim (``afs_top.try6``, record run of 2d5b872)
     - routed, GDS, whole sign-off but levels; flat timing misses setup by 17.4 ps against the flat mean
     - +30.1
     - 0
     - +10.6
     - -
     - 0
     - 4,472
   * - ``afs_top``, two buffers ahead of each scan input of the lane-0 tiles (``afs_top.try7``)
     - routed; slack, electrical, clocks, recorded figures; flat +20.7 ps setup, +8.4 ps hold
     - +37.4
     - 0
     - +10.8
     - 1
     - -
     - 4,666
   * - ``make signoff`` with ``--release`` and ``make handoff``, first release run, of f913c3c (run
       record Release 1.1)
     - routed, GDS, whole sign-off of each level, own checks, hand-off views; SIGNOFF PASS twice;
       view check failed
     - +36.3 (tile), +47.1 (top)
     - 0
     - +10.0, +8.1
     - 1
     - 0
     - 1,656 (tile), 4,437 (top)
   * - ``make signoff`` with ``--release`` and ``make handoff``, release run of 9192588 (run record
       Release 1.1)
     - the same, with the hand-off's views written as sign-off times tied inputs; SIGNOFF PASS twice;
       view check passed (1.8 ps); DEFs byte-identical to the first run's
     - +36.3 (tile), +47.1 (top)
     - 0
     - +10.0, +8.1
     - 1
     - 0
     - 1,656 (tile), 4,437 (top)
   * - ``make signoff`` with ``--release``, release run of fd96924 (run record Release 1.2)
     - routed, GDS, whole sign-off of each level; tile SIGNOFF PASS, top SIGNOFF FAIL on its
       transition limit (18 pins, 238.5 ps); own checks passed, crosstalk open
     - +29.4 (tile), +7.7 (top)
     - 0
     - +3.9, +12.8
     -
     - 0
     - 1,654 (tile), 5,002 (top)
   * - ``afs_top`` with the repair after routing ending in a repair of transitions (56567f4),
       working copy (run record Release 1.2)
     - routed; sign-off's electrical and slack checks passed, worst transition 114.4 ps
     - +19.5
     -
     - +10.5
     -
     -
     -
   * - the same layout, whole sign-off with ``--record`` (run record Release 1.2)
     - routed, GDS; SIGNOFF FAIL on the clock transition limit at TT (70.9 ps on one leaf, 60 ps)
     - +19.5
     - 0
     - +10.5
     -
     - 0
     -
   * - ``make signoff`` with ``--release``, release run of 9f796aa (run record Release 1.2)
     - routed, GDS, whole sign-off of each level; tile SIGNOFF PASS, top SIGNOFF FAIL on the record
       check only (setup 21.7 ps from the recorded figure)
     - +29.4 (tile), +29.4 (top)
     - 0
     - +9.0, +12.6
     -
     - 0
     - 1,654 (tile), 5,079 (top)
   * - ``make signoff`` with ``--release`` and ``make handoff``, release run of 0cd9370 (run record
       Release 1.2)
     - routed, GDS, whole sign-off of each level; SIGNOFF PASS twice; own checks passed but
       ``check-crosstalk``; views written, view check passed (4.3 ps), no manifest; DEFs
       byte-identical to the run of 9f796aa
     - +29.4 (tile), +29.4 (top)
     - 0
     - +9.0, +12.6
     -
     - 0
     - 1,654 (tile), 5,079 (top)
   * - ``make signoff`` with ``--release`` and ``make handoff``, release run of 1747f52 (run record
       Release 1.2)
     - routed, GDS, whole sign-off of each level; SIGNOFF PASS twice; every own check passed
       (``check-crosstalk`` open on its seven pending rows); views, view check (4.3 ps) and
       manifest written; DEFs byte-identical to the run of 0cd9370
     - +29.4 (tile), +29.4 (top)
     - 0
     - +9.0, +12.6
     -
     - 0
     - 1,654 (tile), 5,079 (top)
