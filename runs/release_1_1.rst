Release 1.1
===========

The release run built, judged and handed off both levels from a clean clone of commit f913c3c on
2026-12-26, beside the working copy so that the sign-off command's lock check compared the limits
and the locked testbench, with an empty ``build/``. It ran ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=10`` (79 minutes, from 16:22 to 17:41 UTC), beside a CI run, and then ``make handoff
FLOW_THREADS=8`` (2.2 minutes). Both levels' final DEFs are byte-identical to those built in the
working copy from the same commits, whose figures the documents give.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile: 28 passed, release bars, in 1,364 s with the tile's flow
   * - ``signoff-top``
     - SIGNOFF PASS afs_top: 31 passed, release bars, in 2,258 s with the top's flow
   * - own checks
     - latency, reset-x, reference, gating, SLVT, scan, flat timing, clocks, layout all passed;
       ``signoff: 11 passed, 0 failed``
   * - ``make handoff``
     - 27 files and the manifest, 3 views listed as not written; view check failed (below)

From the sign-off logs::

    PASS  mutants      2 of 2 items passed, 1863 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 226 s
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

The hand-off's view check failed on three input groups at SS, where the top's views give less hold
slack than the routed top::

    VIEW CHECK FAIL: SS pd_valid input hold: view 67.0 ps, layout 73.8 ps
    VIEW CHECK FAIL: SS reg_addr input hold: view 33.3 ps, layout 38.5 ps
    VIEW CHECK FAIL: SS reg_req input hold: view 39.8 ps, layout 48.8 ps

The views are pessimistic on these groups, so a chip timed with them loses margin but hides no miss.
The cause was not found. ``make handoff`` pipes the check's output through ``tail`` and did not stop
on the failure, which is a fault of the recipe, left open. The recorded top power in
``runs/signoff.csv`` (87.26 mW) comes from the ``--record`` run before the change of the tile
abstract, and the release run's 87.24 mW lies within its 2%.

CI on a clean clone of f913c3c with an empty home folder and ``SIGNOFF_THREADS=4`` printed
``ci: 10 passed, 0 failed`` in 31 minutes.
