Release 1.2
===========

Four release runs were made for release 1.2, each ``make signoff FLOW_THREADS=8`` in a clean clone
beside the working copy, so that the sign-off command's lock check compared the limits and the
locked testbench, with an empty ``build/``. The fourth is the release run of record.

Release run of 1747f52
----------------------

The release run of record built and judged both levels from a clean clone of commit 1747f52, on
2026-12-27 from 11:27 to 13:58 UTC, with eight flow and six sign-off threads and a CI run beside it
for part of the time. Commit 1747f52 changes, from the third run's commit, only the flat timing and
the crosstalk check's flat level, which now read the port budgets that sign-off times the top
against (run record Crosstalk closure, section Release layouts), and the figures of the pending
rows of the flat design. It ended ``signoff: 13 passed, 0 failed`` with exit 0. ``make handoff``
then ran in the same clone, wrote the 27 files of the hand-off views, passed its view check and
wrote the manifest ("manifest: 27 files, 3 views listed as not written; commit 1747f52...", exit 0).
The three views listed as not written are those that Merula-AFS integration notes, section Views,
give with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile: 28 passed, release bars (record 17 of 17), in 2,369 s with the tile's
       flow
   * - ``signoff-top``
     - SIGNOFF PASS afs_top: 31 passed, release bars (lock, faults 9 of 9, record 18 of 18), in
       4,353 s with the top's flow
   * - ``check-latency``, ``check-reset-x``, ``check-reference``, ``check-gating``, ``check-slvt``,
       ``check-scan``
     - each passed, as in the run of 0cd9370
   * - ``afs_top-flat-timing``
     - passed in 311 s: setup +29.4 ps at SS and hold +9.0 ps at FF in both modes
   * - ``check-clocks``, ``covered-parasitics``, ``check-layout``
     - each passed
   * - ``check-crosstalk``
     - passed in 753 s, ending ``CROSSTALK OPEN: 7 bounds not met, each on the pending list``; every
       factor 1 run equal to sign-off within 0.001 ps at the tile and the top, and to the flat
       timing within 0.05 ps
   * - ``make handoff``
     - views written (27 files), VIEW CHECK PASS at 4.3 ps, manifest written; exit 0

From the flat timing and the crosstalk check::

    func slow setup 29.4 ps hold 21.6 ps
    func fast setup 225.8 ps hold 9.0 ps
    shift slow setup 430.5 ps hold 21.6 ps
    shift fast setup 686.2 ps hold 9.0 ps
    flat      func   SS     late setup      -120.7   901    29.4275    29.4000    21.5511    21.6000
    flat      func   FF     early hold       -49.6   219   225.8224   225.8000     8.9964     9.0000
    CROSSTALK OPEN: 7 bounds not met, each on the pending list
    signoff: 13 passed, 0 failed

The final DEFs of both levels are byte-identical to those of the runs of 0cd9370 and 9f796aa, and
every figure of both sign-off reports equals that of the run of 0cd9370 but the simulator's run
time. The bounds of the tile and the top are those of that run; the flat bounds and the flat
timing's hold differ because the port budgets now count from the registers that sign-off names.
``make signoff`` passes, but the seven crosstalk bounds of ``signoff/pending`` are not met, so the
release does not meet its crosstalk target.

Release run of 0cd9370
----------------------

The third release run built and judged both levels from a clean clone of commit 0cd9370, which
adds to the second run's commit the renewed ``runs/signoff.csv`` and pending rows taken from an
earlier working-copy layout (commit 77f0f30), neither of which the build reads, on 2026-12-27 from 07:56 to 10:29 UTC, with eight flow and six sign-off threads and other runs
beside it for part of the time. It ended ``signoff: 12 passed, 1 failed``; the failed step is
``check-crosstalk``. ``make handoff`` then ran in the same clone: it wrote the 27 files of the hand-off views to ``build/handoff`` and its view check passed ("largest difference between view and layout: 4.3 ps (tolerance 5 ps)", "VIEW CHECK PASS"), but the manifest refused the failed ``make signoff`` run ("MANIFEST FAIL: the make signoff run did not pass"), and ``make handoff`` ended with exit 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile: 28 passed, release bars (record 17 of 17), in 2,307 s with the tile's
       flow
   * - ``signoff-top``
     - SIGNOFF PASS afs_top: 31 passed, release bars (lock, faults 9 of 9, record 18 of 18), in
       4,528 s with the top's flow
   * - ``check-latency``, ``check-reset-x``, ``check-reference``, ``check-gating``, ``check-slvt``,
       ``check-scan``
     - each passed: LATENCY PASS (21 cycles), RESET_X PASS, GATING PASS, SLVT PASS (16.4% and
       5.1%), SCAN PASS
   * - ``afs_top-flat-timing``, ``check-clocks``, ``covered-parasitics``, ``check-layout``
     - each passed; flat timing setup +29.4 ps and hold +4.3 ps over both modes and corners;
       FLOORPLAN PASS, slice report 1,585 datapath registers, 0 outside their regions
   * - ``check-crosstalk``
     - failed (``CROSSTALK FAIL: 4 failures``): the tile's early bound, -0.6 ps on one end in both modes, had no pending row; the row of the top's late bound stood though the bound is met (+0.6 ps); and its factor 1 run of the flat design read setup at FF 26.6 ps from the flat timing (run record Crosstalk closure, section Release layouts). With the rows of commit cb55e37, the check run again on this run's outputs fails on the last alone.
   * - ``make handoff``
     - views written (27 files), VIEW CHECK PASS at 4.3 ps; MANIFEST FAIL, because ``make signoff`` had failed; exit 2

From the sign-off logs and the own checks::

    SIGNOFF PASS afs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS afs_top: 31 passed; not applicable: frozen, antenna, rebuilt
    afs_tile setup_slack_ns 0.029427, hold_slack_ns 0.008996, power_mw 3.694, drop 0.29614% VDD, 0.294% VSS
    afs_top  setup_slack_ns 0.029433, hold_slack_ns 0.012625, power_mw 87.557, drop 1.6697% VDD, 1.4671% VSS
    afs_top  clock insertion 506.4 ps at SS, skew 75.1 ps; worst data transition 133.6 ps at SS

The run repeated the second run's layouts exactly: the final DEFs of both levels are byte-identical
to those of the run of 9f796aa below, and every sign-off figure but the simulator's run time is
equal.

Release run of 9f796aa
----------------------

The second run, of commit 9f796aa, on 2026-12-27 from 05:44 UTC, with six sign-off threads. It
built both levels with the two fixes that the first run called for (below) and gave SIGNOFF PASS
for ``afs_tile`` (28 passed, record 17 of 17, in 2,410 s with the tile's flow), and for
``afs_top`` 30 passed and one failed, the record check::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.029433, recorded as 0.007716 (within 0.0182)
    SIGNOFF FAIL afs_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The top's setup slack, +29.4 ps, lay 21.7 ps from the +7.7 ps that ``runs/signoff.csv`` held from
the first run's layout, beyond the check's 2% of the period. The record had not been renewed,
because the working copy's own build of the fixed top was not that of the clean clone: the working
copy had rebuilt only the top's routing stage on a top synthesized against the tile views of
fd96924, whereas the repair's new transition repair (commit 56567f4) also runs in the tile's repair
after routing and changed the tile (its second round routed 103 nets again, not 101), and with it
the tile views and the top's synthesis (21,248 cells, not 21,019). The routing stage of the tile,
run again from the clone's global route in a scratch folder with the same script and eight
threads, gave a byte-identical database, so the flow repeats; the working copy was simply built
from older inputs.

Two ``--record --only design,size,slack,power,placement,routing,exceptions`` runs on the clone's
layouts, one for each level, after the release run's sign-off, renewed ``runs/signoff.csv``
(commit 0cd9370): top setup +29.4 ps, hold +12.6 ps, 87.557 mW, 5,079.06 um2 of cells, 393,874 um
of wire, 21,248 synthesized cells; tile hold +9.0 ps, 3.694 mW, 52,376 um of wire. The top's run
counted the tiles at their own run's power, because the tile's GDS was the one that its own run in
the same build had judged.

The run's own checks, which went on after the failed step, gave the figures of the layouts that the
third run repeated (section Release run of 0cd9370).

Release run of fd96924
----------------------

The first run built and judged both levels from a clean clone of commit fd96924 on 2026-12-27,
from 02:06 to 04:32 UTC, beside two CI runs for part of the time, and ended
``signoff: 12 passed, 1 failed``. ``make handoff`` was not run. While the tile's sign-off ran, the
clone was moved to commit 3a8fa7c, which adds the six crosstalk rows of ``signoff/pending`` and
changes nothing else, so that ``check-crosstalk`` read them.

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
     - each passed; ``check-crosstalk`` ended open with the six pending bounds
       (``CROSSTALK OPEN: 6 bounds not met, each on the pending list``)

The top failed its transition limit at SS in both modes, on 18 pins, and at TT on one::

    FAIL  electrical   9 of 13 items passed, 189 s
            fail slew/func/SS: 18 pins over; worst rebuffer35414/A 0.2385 ns (at most 0.15), hold47633/Y 0.2379 ns (at most 0.15)
            fail slew/func/TT: 1 pins over; worst rebuffer35414/A 0.1503 ns (at most 0.15)
    SIGNOFF FAIL afs_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, rebuilt

The repair after routing (``flow/scripts/bound_eco.tcl``) repaired setup and hold but not the
transition limit, and its hold chains and resized drivers left 18 pins over it. The record runs
that had renewed ``runs/signoff.csv`` judged slack, power, size, placement, routing and exceptions,
and not the electrical check, so the miss was first seen here. From commit 56567f4 the repair ends
each round with ``repair_design`` at the flow's slew margin.

The top built again with it in the working copy passed sign-off's electrical and slack checks
(worst transition 114.4 ps, setup +19.5 ps, hold +10.5 ps). Its whole sign-off run with
``--record`` then failed the clock transition limit at TT, 70.9 ps against 60 ps on 31 pins, all
sinks of one leaf net, ``clknet_leaf_0__06243_``, which clocks 56 channel registers of
``u_broadcast`` from a BUFx24. Timed with sign-off's parasitics, the leaf's driver gave 30.0 ps at
its output, as before, but the far sinks 70.9 ps, where the first run's layout gave 59.4 ps: the
leaf had been routed anew, with the same driver and sinks and 12.8 fF of wire against 13.2 fF, in
another topology that put more resistance ahead of the far sinks. The repair had swapped two of
the leaf's registers to another threshold voltage and then destroyed the wires of every net of
each changed cell, clock nets included. From commit 9f796aa the top's repair routes again only the
nets whose pins changed, by position, size or connection (``BOUND_REROUTE_PINS = 1``); a threshold
swap keeps every pin shape. The tile keeps the earlier rule. The working copy's top, routed again
with it, passed every check of a whole sign-off run but ``levels`` (the tile's GDS had been written
again since the tile's own run, which also left the tiles out of the top's power), with the clock
transition at 59.5 ps; ``make check-crosstalk`` on it gave the figures of the pending rows of commit
77f0f30. Neither is used further, since that top was built from older inputs (section Release run
of 9f796aa).

From the first run's sign-off logs::

    SIGNOFF PASS afs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    afs_tile setup_slack_ns 0.029427, hold_slack_ns 0.003941, power_mw 3.6938, drop 0.29557% VDD, 0.29329% VSS
    afs_top  setup_slack_ns 0.007716, hold_slack_ns 0.012816, power_mw 87.478, drop 1.669% VDD, 1.467% VSS
    PASS  record       18 of 18 items passed, 0 s
