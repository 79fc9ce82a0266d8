Release 1.1
===========

The release run built, judged and handed off both levels from a clean clone of commit 9192588 on
2026-12-26, beside the working copy so that the sign-off command's lock check compared the limits
and the locked testbench, with an empty ``build/``. It ran ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=10`` (83 minutes, from 18:48 to 20:11 UTC), beside a CI run for part of the time,
and then ``make handoff`` (2.2 minutes). Both levels' final DEFs are byte-identical to those of the
first release run of commit f913c3c (below), and every figure of the sign-off reports is the same.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile: 28 passed, release bars, in 1,386 s with the tile's flow
   * - ``signoff-top``
     - SIGNOFF PASS afs_top: 31 passed, release bars, in 2,396 s with the top's flow
   * - own checks
     - latency, reset-x, reference, gating, SLVT, scan, flat timing, clocks, layout all passed;
       ``signoff: 11 passed, 0 failed``
   * - ``make handoff``
     - 27 files and the manifest, 3 views listed as not written; view check passed, largest
       difference 1.8 ps against a tolerance of 5 ps

From the sign-off logs::

    PASS  mutants      2 of 2 items passed, 1985 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 232 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS afs_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS afs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    afs_top  setup_slack_ns 0.047141, hold_slack_ns 0.008058, power_mw 87.242, drop 1.6681% VDD, 1.4669% VSS
    afs_tile setup_slack_ns 0.036314, hold_slack_ns 0.010021, power_mw 3.6943, drop 0.29643% VDD, 0.29429% VSS

From flat timing::

    func slow setup 36.3 ps hold 19.8 ps
    func fast setup 223.9 ps hold 8.1 ps
    shift slow setup 548.3 ps hold 19.8 ps
    shift fast setup 742.7 ps hold 4.0 ps

From the hand-off's view check (``afs_top_view_check.txt``; view and layout slack in ps)::

    SS
      group          dir    check ports    layout      view view-layout  sign-off
      pd_valid       input  hold      1      73.8      72.8        -1.0      77.9
      reg_addr       input  hold     16      38.5      38.1        -0.4      38.5
      reg_req        input  hold      1      48.8      48.4        -0.4      48.8
    largest difference between view and layout: 1.8 ps (tolerance 5 ps)
    VIEW CHECK PASS

    manifest: 27 files, 3 views listed as not written; commit 9192588c6a1145b6ebcbee63634b6597895825d3

Recorded figures
----------------

``runs/signoff.csv`` took the top's power from ``signoff run signoff/afs_top.toml --record --only
power`` in the same clone after the release run (``power_mw=87.242``). The value before it, 87.26 mW,
had been entered from a record run on the layouts before the last change of the tile abstract,
because a later record run had read the tiles at 0 W: the flow's finish step had merged the tile's
GDS again after the tile's sign-off, so the top's power found no report of that stream. Every other
figure in the file was written by record runs, and the release run's record check compared all of
them (18 of 18 and 17 of 17).

More drc draws
--------------

After the release run, ``signoff run signoff/afs_top.toml -j 5 --only drc --seed N`` ran with N = 2,
3 and 4 side by side on the release layout of the top, each with its own ``--out``, in about 35
minutes::

    PASS  drc          3 of 3 items passed, 2073 s
    PASS  drc          3 of 3 items passed, 2079 s
    PASS  drc          3 of 3 items passed, 2110 s
            note: the deck ran on 188 of the die's 940 windows; --seed draws others

The command names no window, so the windows were located from the cell shapes in each window's
stream, on a grid of 47 by 20 windows over the die. By that estimate the release sample and the three
draws covered about 373 distinct windows of 940, and any two draws shared 99 to 114 windows, more than
independent draws of 188 would. The windows that no draw took were not checked.

First release run, and the view check
-------------------------------------

The first release run, of commit f913c3c on the same day (79 minutes), gave the same sign-off results
and layouts, but its view check failed on three input groups at SS::

    VIEW CHECK FAIL: SS pd_valid input hold: view 67.0 ps, layout 73.8 ps
    VIEW CHECK FAIL: SS reg_addr input hold: view 33.3 ps, layout 38.5 ps
    VIEW CHECK FAIL: SS reg_req input hold: view 39.8 ps, layout 48.8 ps

and ``make handoff`` ended with exit 0, because its recipe piped the check through ``tail``.

Cause. The views are written by the router's timer, and the routed top is timed by OpenSTA, as the
sign-off command times it. For ``reg_req`` the worst hold path runs through ``input386`` to an OA331
whose inputs B2 and B3 are both on ``net386``. The router's timer takes two inputs of a gate that
carry one signal as switching together: its path report gives the rise through B2 and B3 20.8 ps,
where OpenSTA gives 31.0 ps at about the same input slew (21 ps) and load (0.4 fF), and so its model
of the port asks 10.6 ps more hold on a rising ``reg_req`` at each pair of slews tried (14.0 against
3.4 ps with both slews at 0, 18.1 against 7.6 ps at a clock slew of 20 ps and a data slew of 10 ps).
Falling edges, and ports without such gates in their paths, agreed within 2 ps. Case analysis was
not the cause (timed in OpenSTA without it, the figures did not move), nor were several corners in
one session, since each view is written in a session of its own.

Fix. ``make handoff`` now writes the top's views with the router's joint timing of such inputs off
(``HANDOFF_VIEW_TIMING``; Tools, section Files), and the view check's status ends the recipe.
With those views the largest difference was 1.8 ps on the layouts of f913c3c, and with a tolerance
of 1 ps the recipe failed with exit 2 (``make handoff VIEW_CHECK_TOLERANCE=1``), as a failed check
must. The tile's views stay those that the top was laid out and signed off with: the router's timer
wrote them with joint inputs, which asks up to 14 ps more hold at table corners on some lane-sum
inputs (``sum_in_energy``, ``sum_in_count``) than the same view written without them. Those views
are pessimistic, and flat timing, which reads the tile netlists, judges the paths into the tiles.

CI
--

CI on a clean clone of 01a9aad (the release commit and the two commits of the probe of the top's
gate shares) with an empty home folder and ``SIGNOFF_THREADS=4`` printed ``ci: 10 passed, 0 failed``
in 32 minutes, from 18:50 to 19:21 UTC, beside the release run. CI on a clean clone of 0085cd3, after
the crosstalk estimate, printed the same in 30 minutes (20:59 to 21:29 UTC), and so did CI on a clean
clone of 5f22370, after the crosstalk bounds (21:36 to 22:06 UTC).
