Release 1.2
===========

The release run built and judged both levels from a clean clone of commit fd96924 on 2026-12-27,
beside the working copy so that the sign-off command's lock check compared the limits and the
locked testbench, with an empty ``build/``. It ran ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8`` from 02:06 to 04:32 UTC, beside two CI runs for part of the time, and ended
``signoff: 12 passed, 1 failed``. ``make handoff`` was not run. While the tile's sign-off
ran, the clone was moved to commit 3a8fa7c, which adds the six crosstalk rows of
``signoff/pending`` and changes nothing else, so that ``check-crosstalk`` read them. The layouts of
both levels came out as in the working copy's runs, with the same repair figures (top: late bound
-66.6 ps and early bound -26.0 ps in the repair's own view; tile: +3.5 ps late).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile: 28 passed, release bars (record 17 of 17), in 2,044 s with the tile's
       flow
   * - ``signoff-top``
     - SIGNOFF FAIL afs_top: 30 passed, ``electrical`` failed, in 4,006 s with the top's flow
   * - ``check-latency``, ``check-reset-x``, ``check-reference``, ``check-gating``, ``check-slvt``,
       ``check-scan``
     - each passed
   * - ``afs_top-flat-timing``, ``check-clocks``, ``covered-parasitics``, ``check-crosstalk``,
       ``check-layout``
     - each passed; ``check-crosstalk`` ended open with the six pending bounds, at the working
       copy's figures (``CROSSTALK OPEN: 6 bounds not met, each on the pending list``)

The top failed its transition limit at SS in both modes, on 18 pins, and at TT on one::

    FAIL  electrical   9 of 13 items passed, 189 s
            fail slew/func/SS: 18 pins over; worst rebuffer35414/A 0.2385 ns (at most 0.15), hold47633/Y 0.2379 ns (at most 0.15)
            fail slew/func/TT: 1 pins over; worst rebuffer35414/A 0.1503 ns (at most 0.15)
    SIGNOFF FAIL afs_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, rebuilt

The repair after routing (``flow/scripts/bound_eco.tcl``) repaired setup and hold but not the
transition limit, and its hold chains and resized drivers left 18 pins over it. The record runs
that fixed ``runs/signoff.csv`` judged slack, power, size, placement, routing and exceptions, and
not the electrical check, so the miss was first seen here. The repair now ends each round with
``repair_design`` at the flow's slew margin (commit 56567f4). With it the top was built again in the
working copy and judged by ``signoff run signoff/afs_top.toml --only electrical,slack``: both checks
passed, worst transition 114.4 ps, setup +19.5 ps and hold +10.5 ps, and the repair's own view of
the bounds improved to -32.8 ps late and -3.2 ps early. That layout has had no full sign-off, no
record run and no release run, and ``runs/signoff.csv`` still holds the failed run's top figures.
Release 1.2 is therefore not signed off.

From the sign-off logs::

    SIGNOFF PASS afs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    afs_tile setup_slack_ns 0.029427, hold_slack_ns 0.003941, power_mw 3.6938, drop 0.29557% VDD, 0.29329% VSS
    afs_top  setup_slack_ns 0.007716, hold_slack_ns 0.012816, power_mw 87.478, drop 1.669% VDD, 1.467% VSS
    PASS  record       18 of 18 items passed, 0 s
