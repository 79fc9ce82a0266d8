Merula-AFS release notes
========================

Merula-AFS is the contrast-detection autofocus statistics engine hardened in ASAP7 at 1.1 GHz
(909 ps): the filter tile ``afs_tile``, placed sixteen times, and the control top ``afs_top`` with
four ``fakeram_256x64`` record SRAMs.


Release 1.2
-----------

Release 1.2 bounds crosstalk, which no sign-off step times, with an own check of ``make signoff``,
and lays out both levels against that bound. It changes no function, port, outline or cycle of
latency. Release 1.2 is the commit that holds these notes. Its RTL, constraints, flow and checks
are those of commit 1747f52, and the commits after it change only documents, run records, the
tools notes and the way CI installs its Python packages (``.ci/run``). Release 1.1 is commit
9192588 and release 1.0 commit 35455b8, and both stay buildable from their commits.

Sign-off
~~~~~~~~

The release run built both levels from the RTL to GDS in a clean clone of commit 1747f52, beside
the working copy so that the sign-off command's lock check compared the limits and the locked
testbench, and ran ``make signoff`` under the release bars and then ``make handoff``. The run
record Release 1.2 gives its summary lines, and the three release runs before it, of fd96924,
9f796aa and 0cd9370, with what each found.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile, 28 checks passed, release bars (record 17 of 17)
   * - ``signoff-top``
     - SIGNOFF PASS afs_top, 31 checks passed, release bars (lock, faults 9 of 9, record 18 of 18)
   * - ``check-latency``, ``check-reset-x``, ``check-reference``, ``check-gating``, ``check-slvt``,
       ``check-scan``, ``afs_top-flat-timing``, ``check-clocks``, ``covered-parasitics``,
       ``check-layout``
     - each passed
   * - ``check-crosstalk``
     - passed, ending ``CROSSTALK OPEN: 7 bounds not met, each on the pending list`` (section Open)
   * - ``make handoff``
     - 27 files written, VIEW CHECK PASS (4.3 ps against 5 ps), manifest written

Both levels are signed off under the release bars, and ``make signoff`` ended
``signoff: 13 passed, 0 failed``. The crosstalk check passes only because each unmet bound stands
in ``signoff/pending``: seven bounds are not met.

Targets, release 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 figures come from the release run of 9192588 and release 1.2 figures from the release
run of 1747f52. Crosstalk bounds are of ``make check-crosstalk``; for release 1.1 they were
measured on its release layouts (run record Crosstalk closure).

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Target
     - Limit
     - Release 1.1
     - Release 1.2
   * - ``afs_tile`` timing at SS, every corner and mode
     - 909 ps
     - setup +36.3 ps, hold +10.0 ps
     - setup +29.4 ps, hold +9.0 ps
   * - ``afs_top`` timing, every corner and mode
     - 909 ps
     - setup +47.1 ps, hold +8.1 ps
     - setup +29.4 ps, hold +12.6 ps
   * - flat timing of both levels
     - 909 ps
     - setup +36.3 ps, hold +4.0 ps
     - setup +29.4 ps, hold +9.0 ps
   * - crosstalk, late bound at SS, tile, top and flat (new)
     - 0 ps
     - -9.0, -123.2, -320.4 ps
     - +8.2, +0.6, -120.7 ps
   * - crosstalk, early bound at FF, tile, top and flat (new)
     - 0 ps
     - +0.5, -25.0, -45.1 ps
     - -0.6, -30.1, -49.6 ps
   * - power of a tile, typical corner, workload
     - 3.70 mW
     - 3.694 mW
     - 3.694 mW
   * - power of the chip, typical corner, workload
     - 97 mW
     - 87.2 mW
     - 87.6 mW
   * - worst data transition, tile and top
     - 150 ps
     - 114.7 ps and 122.9 ps
     - 114.3 ps and 133.6 ps
   * - worst clock transition at TT, tile and top
     - 60 ps
     - met
     - 35.5 ps and 36.7 ps
   * - latency, last pixel to record written
     - at most 24 cycles
     - 21
     - 21
   * - outlines at the RTL freeze (goal)
     - tile 2,960 um2, top 90,100 um2
     - 2,959.7 um2, 90,091.4 um2
     - 2,959.7 um2, 90,091.4 um2
   * - tile utilization
     - 54 to 60%
     - 59.7%
     - 59.6%
   * - static IR drop, tile and top
     - 1.0% and 2.0%
     - 0.30%, 1.67%
     - 0.30%, 1.67%
   * - SLVT share, tile and top
     - at most 32%
     - 16.2%, 7.2%
     - 16.4%, 5.1%
   * - coverage, top; mutants, tile and top
     - 90%; 85% and 70%
     - 99.4% and 97.6%; 26 of 30 and 15 of 20, 26 of 30 and 18 of 20
     - 99.4% and 97.6%; 26 of 30 and 15 of 20, 26 of 30 and 18 of 20
   * - clock insertion at SS and skew, tile and top
     - none
     - 249.5 ps (16.9), 516.9 ps (30.9)
     - 251.1 ps (19.4), 506.4 ps (75.1)
   * - hand-off views
     - every view, with its check
     - VIEW CHECK PASS, 1.8 ps
     - every view and the manifest written, VIEW CHECK PASS, 4.3 ps

Changes
~~~~~~~

- The crosstalk bound is an own check of ``make signoff`` (``make check-crosstalk``), with the
  covered extractions of ``make covered-parasitics`` for the flat design. Sign-off has no
  crosstalk step, and release 1.1 had no room for crosstalk at the top (run record Causes of the
  crosstalk deficit).
- The top's channel nets are rebuilt after the tree with one stage at each driver and a BUFx10 at
  each group of tile pins, in place of the repair's chains of small inverters, which took the
  channel paths out of the late bound's worst paths.
- Every clock net without the tree builder's rule is routed at double spacing, at both levels,
  because a clock net's coupling moves launch and capture apart.
- Both levels are repaired after detailed routing against the bound, from an extraction as
  sign-off's, for setup at the late bound and, at the top, hold at the early bound. Each round of
  that repair ends with a repair of transitions, because the first release run failed the 150 ps
  limit on 18 pins left by the repair's hold chains. At the top the repair routes again only the
  nets whose pins changed, because routing a clock leaf anew after a threshold swap of two of its
  registers took its sinks to 70.9 ps against the 60 ps clock limit. The tile's hold margin in the
  flow is 5 ps (10 ps in 1.1), because 10 ps with the clock spacing brought 281 setup buffers at
  global route and took the tile over its utilization bound.
- The tile's timing views are written with inputs on one signal timed one by one, as the top's
  hand-off views already were.
- The flat timing and the crosstalk check's flat level read the port budgets that sign-off times
  the top against, as numbers on ideal clocks, one mode and corner a session, and the clock gate
  models without the enable condition that leaves registers behind a gate untimed in mode
  ``shift``. The flat timing had read the budgets as reference pins, which the router's timer reads
  at the register's early arrival and sign-off's timer at its late one, so that the check's flat
  comparison failed by 26.6 ps in the third release run. The flat hold now reads +9.0 ps (+4.3 ps
  with the earlier form) and the flat early bound -49.6 ps (-61.0 ps).
- CI installs pytest in a virtual environment, because the system's Python refuses packages
  beside its own. It no longer installs docutils, which no test imports.

Open
~~~~

- Seven crosstalk bounds stand in ``signoff/pending``: the tile's early bound in both modes
  (-0.6 ps on one end), the top's early bound in both modes (-30.1 ps on 104 ends), and the flat
  design's late bound in mode ``func`` (-120.7 ps on 901 ends) and early bound in both modes
  (-49.6 ps on 219 ends). The top's late bound is met (+0.6 ps). What limits each is in the run
  record Crosstalk closure, section Release layouts. The release therefore does not meet its
  crosstalk target.
- The bound takes sign-off's parasitics, whose 0.1 fF coupling threshold books small couplings as
  ground; with no threshold the top's capacitance is 3.6% higher. Only the flat bound's covered
  extractions use no threshold.
- Thin margins: the tile's power goal (0.006 mW to spare) and the top's late crosstalk bound
  (+0.6 ps).
- The top's clock skew at SS rose from 30.9 ps in release 1.1 to 75.1 ps; the clock checks pass, and
  the paths behind the rise were not read.
- The items of release 1.1 that are not named here stay open as listed below.


Release 1.1
-----------

Release 1.1 cuts the power of release 1.0 by a quarter with enable-driven clock gates in the tile
and in the top, and changes no function, no port and no cycle of latency. It also holds every data
transition of both levels to 150 ps. Its RTL,
constraints, flow and checks are those of commit 9192588. The commits after that one change only
documents, run records, the layout pictures and three record targets that neither ``make signoff``
nor ``make ci`` runs: the probe of the top's gates in ``make gating-shares``,
``make crosstalk-estimate`` and ``make crosstalk-bounds``. Release 1.0 is commit 35455b8, and stays buildable
from it.

Sign-off
~~~~~~~~

The release run built both levels from the RTL to GDS in a clean clone of commit 9192588, beside the
working copy so that the sign-off command's lock check compared the limits and the locked testbench.
It ran ``make signoff`` under the release bars and then ``make handoff``. The run record Release 1.1
gives its summary lines and times.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile, 28 checks passed, release bars (record 17 of 17)
   * - ``signoff-top``
     - SIGNOFF PASS afs_top, 31 checks passed, release bars (lock, faults 9 of 9, record 18 of 18)
   * - ``check-latency``
     - LATENCY PASS, 21 cycles against 24
   * - ``check-reset-x``
     - RESET_X PASS on the routed netlists of both levels
   * - ``check-reference``, ``check-gating``
     - the reference RTL equals its generator's output; GATING PASS, 9 runs against release 1.0
   * - ``check-slvt``
     - 16.2% in the tile, 7.2% in the top, against 32%
   * - ``check-scan``
     - SCAN PASS, 20 chains, none wrong
   * - ``afs_top-flat-timing``
     - setup +36.3 ps, hold +4.0 ps over both modes and corners
   * - ``check-clocks``
     - every register and macro clock pin clocked at every level, corner and mode
   * - ``check-layout``
     - FLOORPLAN PASS (tile 59.7%), slice report 1,585 of 1,585
   * - ``make handoff``
     - every view written, manifest of 27 files and 3 views not written; VIEW CHECK PASS, the top's
       views within 1.8 ps of the routed top's port timing

Nothing stands in the pending list of either level. The run took 83 minutes with 8 flow and 10
sign-off threads, and ``make handoff`` 2.2 minutes. A first release run, of commit f913c3c, gave
the same layouts and sign-off figures, but its view check failed by up to 9.0 ps (item Hand-off views
below).

Targets, release 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 figures come from its release run, and release 1.1 figures from the release run of
9192588.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1
   * - ``afs_tile`` timing at SS, every corner and mode
     - 909 ps
     - setup +26.8 ps, hold +6.4 ps
     - setup +36.3 ps, hold +10.0 ps
   * - ``afs_top`` timing, every corner and mode
     - 909 ps
     - setup +43.1 ps, hold +6.0 ps
     - setup +47.1 ps, hold +8.1 ps
   * - flat timing of both levels
     - 909 ps
     - setup +26.7 ps, hold +4.0 ps
     - setup +36.3 ps, hold +4.0 ps
   * - power of a tile, typical corner, workload
     - 3.70 mW (goal of 1.1)
     - 4.93 mW
     - 3.69 mW
   * - power of the chip, typical corner, workload
     - 97 mW (goal of 1.1)
     - 114.3 mW
     - 87.2 mW
   * - worst data transition, tile and top
     - 150 ps (limit of 1.1; the library's 320 ps before)
     - 181.2 ps and 312.7 ps
     - 114.7 ps and 122.9 ps
   * - sustained pixel rate
     - at least 4,000 pixels per kilocycle
     - 4,000
     - 4,000
   * - readout and tracker in the blank
     - at most 327,680 cycles
     - 89 cycles
     - 89 cycles
   * - latency, last pixel to record written
     - at most 24 cycles
     - 21
     - 21
   * - outlines at the RTL freeze (goal)
     - tile 2,960 um2, top 90,100 um2
     - 2,959.7 um2, 90,091.4 um2
     - 2,959.7 um2, 90,091.4 um2
   * - SLVT share, tile and top
     - at most 32%
     - 14.6%, 7.4%
     - 16.2%, 7.2%
   * - static IR drop, tile and top
     - 1.0% and 2.0%
     - 0.34%, 1.71%
     - 0.30%, 1.67%
   * - slice plan
     - every datapath register in its region
     - 1,585 of 1,585
     - 1,585 of 1,585
   * - scan shift
     - every chain shifts
     - 20 chains, none wrong
     - 20 chains, none wrong
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 beyond stock, LVS passes
     - 0 beyond stock, LVS passes
   * - coverage of the top
     - 90% of lines and branches
     - 99.4%, 98.7%
     - 99.4%, 97.6%
   * - mutants, tile and top
     - 85% of 30 and 70% of 20
     - 27 of 30 and 17 of 20; 26 of 30 and 19 of 20
     - 26 of 30 and 15 of 20; 26 of 30 and 18 of 20
   * - clock insertion and skew at SS, tile and top
     - given to the chip
     - 182.4 ps and 9.2 ps; 425.7 ps and 22.7 ps
     - 249.5 ps and 16.9 ps; 516.9 ps and 30.9 ps
   * - placed cells, tile and top's own
     - 20,000 and 14,000 planned
     - 10,590; 26,750
     - 10,884; 32,473

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL freeze was lifted for the clock gating only, for the power that the release 1.0 run
reported: 4.93 mW a tile, 56% of it in scan flip-flops that took every edge, and 114.3 mW for the
chip.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - tile: a clock gate for each setting, the history, each filter stage of each column, the span
       sums and the lane sum, below the band gate (Merula-AFS specification, section Clock gating)
     - the tile's registers took every edge and held through feedback multiplexers
   * - top: clock gates for the register file banks, the tracker, the readout, the FIFO entries, the
       span controller's map and line registers, the broadcast copies and the record units
     - the top's own cells drew 11.1 mW, 6.6 mW of it in flip-flops (run record Release 1.1 power)
   * - tile layout: each gate at the head of its column's slice region
     - each gated branch of the tree starts where its column's data enters
   * - top layout: buffers ahead of the early tile clock branches after the tree
     - the tree builder clocked the lane-0 tiles about 120 ps before the others
   * - both levels: a 150 ps data transition limit in the constraints and in sign-off; the top's
       repair aims 20% inside it, repairs the scan enable and test mode trees, and aims at +15 ps of
       setup
     - the top's worst slew was 312.7 ps against the library's 320 ps (run record Data transition
       limit)
   * - top layout: two buffers ahead of each scan input of the lane-0 tiles
     - flat timing found those inputs 6.3 ps short of hold at the fast corner
   * - flat timing: the port budgets count from the register that sign-off of the top takes as the
       mean arrival
     - read flat in the record run of 2d5b872, the tile flops pulled the mean 35 ps later than the top's own registers, which
       sign-off leaves out as registers of hardened blocks
   * - tile flow: placement driven by routability, setup repaired after the tree only where it broke
     - the tile held 60.7% of its core with the gates and the limit (run record Tile utilization with
       the clock gates)
   * - tile abstract: the tile's own wire on a pin's track joins the pin
     - the router's checker found 32 end-of-line markers at the tile clock pins of the top
   * - tile sign-off bench: all twelve runs of the testbench
     - the workload run alone left too many of the gate logic's mutants alive (24 of 30, 12 of 20)
   * - ``make check-gating``: release 1.1 against release 1.0 on every output in every cycle, with
       internal rules of the gates and planted faults of cases G2 to G4
     - tests that the locked testbench lacks: resets and band enables with grids at x0 = 0 and
       y0 = 0, windows with gaps, and a tile whose gates are held shut
   * - power goals in both sign-off configurations
     - the release's targets, judged by sign-off
   * - ``make power-groups``, ``make coupling-ratio``, ``make gating-shares``,
       ``make crosstalk-estimate``, ``make crosstalk-bounds``
     - the records of power by group, coupling on the channel nets and the workload's shares, with
       the enable share of each of the top's gates, and an estimate of crosstalk, which no step
       had made
   * - hand-off: the top's timing views written with the router's joint timing of inputs on one
       signal off, and the view check's status kept by ``make handoff``
     - the first release run's views asked up to 10.6 ps more hold than sign-off's timer finds, and
       the recipe passed the failed check (run record Release 1.1)

Open and not run
~~~~~~~~~~~~~~~~

- Flat hold is +4.0 ps in mode ``shift`` at the fast corner.
- The tile holds cells on 59.7% of its core, 0.3 points inside the floorplan check's bound (run record
  Tile utilization with the clock gates).
- The tile meets its power goal with 0.006 mW to spare on the workload. An estimate for a full 8K
  frame, whose spans cover more of the frame, puts a tile at 4.0 mW (run record
  Release 1.1 power).
- The history's gate does not pay for its own branch of the tree on the workload, where it is open
  76% of the time.
- The top's own registers spread over 30.9 ps at SS, against 22.7 ps in release 1.0, since the gates
  at the top add branches of their own. The port budgets and the clocks check hold them (Merula-AFS
  integration notes, section Clock insertion).
- The tile's own mutant check caught 26 of 30 and 15 of 20. The survivors change only when the
  history or lane gate opens, or drop the tile's reset, which ``make check-gating`` catches
  (Merula-AFS design review, cases E6 to E11). The top's check caught 26 of 30 and 18 of 20.
- The drc deck ran on 188 of the top's 940 windows, the sign-off command's sample. Three more draws
  of 188 windows on the release layout (``--seed`` 2, 3 and 4) passed, and the four draws together
  covered about 373 distinct windows (run record Release 1.1); the others were not checked.
- No sign-off step checks crosstalk, and coupling is half to three quarters of the wire capacitance
  on most of the ten longest channel nets. With every coupling capacitor doubled the top misses setup
  at SS by 58.4 ps on 20 inputs of the lane-3 tiles fed by the broadcast unit, and with none hold at
  FF by 0.6 ps at one SRAM input; the tile keeps +1.2 ps of setup (``make crosstalk-bounds``, in
  OpenSTA). The router's coupling model reads -110.6 ps of setup at SS (316 ends) and -28.8 ps of hold
  at FF (133 ends) at the top, and -23.6 ps of setup in the tile (``make crosstalk-estimate``). These
  are bounds and estimates, not sign-off figures; no crosstalk-aware repair, spacing or shielding was
  run (run record Data transition limit).
- Figures through the SRAMs rest on the kit's typical-only view, derated by 10%, and are estimates.
- The tile's timing views, with which the top was laid out and signed off and which the hand-off
  delivers, keep the router's joint timing of inputs on one signal. At table corners they ask up to
  14 ps more hold on some lane-sum inputs than views written without it, so they are pessimistic
  there (Merula-AFS integration notes, section Timing views).
- The hand-off has no timing views in mode ``shift``, one SPEF for all corners and no SRAM layout
  (Merula-AFS integration notes, section Views).
- The design is about 206,600 placed cells against the planned 334,000. Nothing was added to
  reach the plan.


Release 1.0
-----------

Release 1.0 is commit 35455b8. Its RTL,
constraints, flow and checks are those of commit b4e3a4e, and the commits after that one change only
documents and run records. Its deliverables are
the RTL, the model, the testbench, the flow and slice scripts, the tile's abstract and the top's GDS,
and the hand-off views of Merula-AFS integration notes, section Views.


Sign-off
~~~~~~~~

The release run built both levels from the RTL to GDS in a clean clone of commit b4e3a4e, placed
beside the working copy so that the sign-off command's lock check compared the limits. It ran
``make signoff``, which applies the sign-off command's release bars, and then ``make handoff``. The
run record Release 1.0 gives its summary lines, times and logs' excerpts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ``signoff-tile``
     - SIGNOFF PASS afs_tile, 28 checks passed, release bars
   * - ``signoff-top``
     - SIGNOFF PASS afs_top, 31 checks passed, release bars (lock, faults 5 of 5, record 18
       of 18)
   * - ``check-latency``
     - LATENCY PASS, 21 cycles against 24
   * - ``check-reset-x``
     - RESET_X PASS on the routed netlists of both levels
   * - ``check-slvt``
     - 14.6% in the tile, 7.4% in the top, against 32%
   * - ``check-scan``
     - SCAN PASS, 20 chains, 200 bits each, none wrong
   * - ``afs_top-flat-timing``
     - setup +26.7 ps, hold +4.0 ps over both modes and corners
   * - ``check-clocks``
     - every register and macro clock pin clocked at every level, corner and mode
   * - ``check-layout``
     - FLOORPLAN PASS, slice report 1,585 of 1,585
   * - ``make handoff``
     - every view written; view check within 4.3 ps; manifest of 27 files and 3 views not written

Nothing stands in the pending list of either level. The run took 79 minutes with 8 flow and 10
sign-off threads, and ``make handoff`` 2.2 minutes. The lock, faults and record checks are judged
under the release bars: the lock of the limits, five planted faults each caught, and every main
figure within 2% of the recorded figures.


Measured figures
~~~~~~~~~~~~~~~~

Every figure comes from the release run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit
     - ``afs_tile``
     - ``afs_top``
   * - core clock at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty
     - 909 ps
     - setup +26.8 ps, hold +6.4 ps
     - setup +43.1 ps, hold +6.0 ps; flat timing +26.7 ps and +4.0 ps
   * - register-port clock, scan shift
     - 4.0 ns, 10 ns
     - shift met
     - met in both modes
   * - sustained pixel rate
     - at least 4,000 pixels per kilocycle
     -
     - 4,000
   * - readout and tracker in the blank
     - at most 327,680 cycles
     -
     - 89 cycles
   * - latency, last pixel to record written
     - at most 24 cycles
     -
     - 21
   * - outline at the RTL freeze (goal)
     - tile 2,960 um2, top 90,100 um2
     - 2,959.7 um2
     - 90,091.4 um2
   * - tile shape and utilization
     - 3:1 at 58%
     - 93.69 x 31.59 um, 57.9%
     -
   * - pin sides, free M6 third, channels
     - south; free third; at most 10 um
     - met
     - channels 9.99 um, pins by side
   * - SLVT share
     - at most 32%
     - 14.6%
     - 7.4%
   * - static IR drop
     - 1.0% tile, 2.0% top
     - 0.34% VDD, 0.28% VSS
     - 1.71% VDD, 1.69% VSS
   * - slice plan
     - every datapath register in its region
     - 1,585 of 1,585
     -
   * - DRC, LVS
     - no error beyond a stock block's
     - 0 beyond stock; LVS passes
     - 0 beyond stock on 188 of 940 windows; LVS passes
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 100%, 100%; 27 of 30, 17 of 20
     - 99.4%, 98.7%; 26 of 30, 19 of 20
   * - worst slew
     - 320 ps
     - 181.2 ps
     - 312.7 ps
   * - clock insertion at SS (mean arrival at the registers) and skew
     - given to the chip
     - 182.4 ps, 9.2 ps
     - 425.7 ps, 22.7 ps; ``reg_clk`` 71.3 ps
   * - placed cells (planned)
     - tile 20,000, top 14,000
     - 10,590
     - 26,750 of its own
   * - power, typical corner, workload
     -
     - 4.93 mW
     - 114.3 mW


Open and not run
~~~~~~~~~~~~~~~~

- The top's hold slack is +6.0 ps in sign-off and +4.0 ps in flat timing, on
  ``scan_in[1]`` into tile r0_l0. The worst slew is 312.7 ps against 320 ps, and the top's static
  drop leaves 0.29% of the supply below its share. The drop rests on the bump array that
  Merula-AFS integration notes, section Power gives.
- The drc deck ran on 188 of the top's 940 windows, the sign-off command's sample. Earlier runs of
  the drc check alone on a byte-identical top layout passed four other draws of 188 windows (run
  record make signoff on a clean checkout). Draws may overlap, and windows that no draw took were
  not checked.
- No step checks crosstalk.
- Figures through the SRAMs rest on the kit's typical-only view, derated by 10%, and are estimates.
- Five mutants survive in the sign-off command's count (26 of 30 and 19 of 20). Internal rules bound
  into the testbench catch four of them, which five planted faults show, and the fifth (the readout
  fetch flag's reset) is argued equivalent for every legal input (Merula-AFS design review, cases E1
  to E5).
- The scan chain trace passed a netlist with a cut scan enable, which only the shift simulation
  caught (run record Own checks on bad inputs).
- The hand-off has no timing views in mode ``shift``, one SPEF for all corners and no SRAM layout
  (Merula-AFS integration notes, section Views).
- The design is about 196,200 placed cells (10,590 a tile and 26,750 of the top's own)
  against the planned 334,000. Nothing was added to reach the plan.


Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL has not changed since the freeze at commit 3afc9a2. The changes lie in the layout, the
constraints and the checks.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Change
     - Reason
   * - tile power grid: wider M5 straps, supply fed where the top's M7 straps cross the tile's M6
       straps
     - the tile's drop share of 1.0%
   * - top power grid: M6 pairs every 10.8 um in the strips, 1.8 um M8 and M9 straps every 8 um,
       wider straps over the SRAMs; bump sources at the specification's array
     - the top's drop share of 2.0%, which the first grid missed at the SRAM column (run record
       afs_top power grid)
   * - testbench: the data of a read acknowledged after a register-port reset begins
     - a case that the testbench checked only in part
   * - internal rules bound into the testbench, with a planted fault for each
     - the five mutant survivors, which no port test shows
   * - outline goals at the RTL freeze in the limits
     - the limits' goals for both outlines
   * - top flow: crosstalk buffering of the layout tool off, placement keeps no early repair
       buffers, clock leaf search follows inverters
     - most of the cells that the flow added to the top were repair buffers that no limit asked for
       (run record Cells added to afs_top by placement, clock tree and repair)
   * - top flow: surplus hold buffers taken off tight paths after global route
     - hold padding had cost the pixel input paths much of their setup slack (run record Worst flat
       path of afs_top)
   * - clock arrival and skew check at every register and macro clock pin
     - the chip's tree balances to the block's insertion, which the integration notes now give
   * - top constraints: no driving cells and no reset arcs in the block's timing views; timing views
       keep the block's derates and are written from the sign-off command's parasitics
     - the top's Liberty must time its ports as sign-off does (Merula-AFS integration notes, section
       Timing views)
   * - flat timing and clock arrivals read the sign-off command's parasitics
     - the layout flow's own extraction differs from the sign-off command's by up to 22 ps on the
       top's port paths (run record Release 1.0)
   * - hand-off: every view of both levels with a manifest, and the check of the top's views; each
       level's stream kept as sign-off judged it
     - integration from one commit
