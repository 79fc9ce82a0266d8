Crosstalk closure
=================

Release 1.1 left the top with no room for crosstalk (run record Causes of the crosstalk deficit).
Release 1.2 bounds it with ``make check-crosstalk``: sign-off's parasitics with every coupling
capacitor grounded at factor 2 for late paths and factor 0 for early paths, in on-chip variation
with reconvergence pessimism removed, setup at SS and hold at FF, at the tile, the top and the flat
design, in modes ``func`` and ``shift``. The flat bound reads the covered extractions of
``make covered-parasitics``, so that the coupling between the top's buses and the tile nets under
them gets its factors too. Port budgets count from the reference register's arrival at factor 1,
because the chip's registers lie outside the block's tree.

Before
------

The check on the routed layouts and sign-off outputs of the release run of 9192588 (release 1.1),
with the covered extractions of those layouts:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 12 38

   * - Level
     - Mode
     - Bound
     - Slack (ps)
     - Ends below 0
     - Worst path
   * - ``afs_tile``
     - func
     - late, SS
     - -9.0
     - 6
     - ``lane_q[0]`` to ``u_fir.gen_coef[0].preadd_sum[13]``
   * - ``afs_tile``
     - func, shift
     - early, FF
     - +0.5
     - 0
     -
   * - ``afs_top``
     - func
     - late, SS
     - -123.2
     - 102
     - ``u_broadcast.channel_data[84]`` to ``u_tile_r0_l3/beat_data[28]``
   * - ``afs_top``
     - func, shift
     - early, FF
     - -25.0
     - 227, 228
     - ``pd_data[5]`` to ``u_tracker.sample[5]``
   * - flat
     - func
     - late, SS
     - -320.4
     - 1,432
     - ``u_broadcast.tile_cfg_address[1]`` to ``u_tile_r3_l3/cfg_address_q[1]``
   * - flat
     - func, shift
     - early, FF
     - -45.1
     - 1,075, 1,076
     - ``u_readout.trk_data[17]`` to ``u_tracker.window_energy[17]``

Shift-mode setup met at every level (+542 ps and more). The flat bound is far below the top's,
because in the flat design the tiles' own trees, some 250 ps at SS, take their factors too, and the
covered top parasitics hold the couplings that sign-off's 0.1 fF threshold drops (3.6% of the top's
capacitance).

Fixes and trials
----------------

Each candidate was judged on a routed trial of the top, or of the tile, extracted as sign-off
extracts it and timed at the bound, before any sign-off run. The trials ran on tile views of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - Top late (ps)
     - Top early (ps)
     - Note
   * - release 1.1 layout, router's extraction
     - -103.4
     - -13.0
     -
   * - double spacing on every clock net and every net that reaches a tile pin through repeaters
     -
     -
     - 6,989 tracks of global-route overflow; not routed further
   * - planned channel repeaters only
     - -63.7
     -
     - router's extraction
   * - planned channel repeaters and double spacing on the clock nets
     - -29.4
     - -20.1
     - sign-off's extraction; 4 late and 98 early ends below 0
   * - the same, with the repair after routing
     - -2.9
     - -23.8
     - input paths into the readout registers left short of hold
   * - trunk nets at twice the width and four spacings
     - -17.0
     - -65.9
     - the tree's insertion grew by some 35 ps; rejected
   * - repair after routing with setup taken 40 ps past the bound
     - -10.5
     - -10.1
     - kept

The channel nets were rebuilt after the tree (``flow/scripts/top_channel_repeaters.tcl``): 928 net
trees, 1,597 repeaters taken out and 1,693 put in, one stage at each driver and a BUFx10 at each
group of tile pins at the tile pitch. The worst channel path of release 1.1 went from ten stages of
sizes 1 to 5 and 757 ps at factor 2 to four stages. Every clock net without the tree builder's rule
(213 at the top, 176 in the tile) is routed at double spacing (``flow/scripts/clock_spacing.tcl``).
Double spacing on the channel buses did not fit with the repair's chains of small inverters, and
the planned repeaters made it unnecessary for the channel paths, so no bus carries a rule.

The repair after routing (``flow/scripts/bound_eco.tcl``) extracts the layout as sign-off does,
the tile with a wire on every free M6 track of its third and no coupling threshold, and repairs
setup at the late bound and hold at the early bound, for up to four rounds (six at the top). At the
tile its hold repair added some 210 hold buffers, which took the tile to 60.1% utilization against
its bound of 60% and to 3.7011 mW against its goal of 3.70 mW, so the tile keeps the flow's 10 ps
hold margin of release 1.1 and the repair mends setup alone.

Option 3 of the plan, a register copy of each channel at the middle of the array, was not taken.

After
-----

``make check-crosstalk`` on the layouts of commit fd96924, built in the working copy with eight
flow threads and judged with sign-off runs of those layouts (``--record --only`` slack, power,
size, placement, routing and exceptions), then ``make afs_top-flat-timing`` and
``make covered-parasitics``. The factor 1 runs gave sign-off's slack at every level, mode and
corner of the tile and the top within 0.001 ps, and the flat timing's within 4.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 40

   * - Level
     - Mode
     - Bound
     - 1.1 (ps)
     - 1.2 (ps)
     - Worst path in 1.2
   * - ``afs_tile``
     - func
     - late, SS
     - -9.0
     - +8.2
     - ``u_fir.gen_coef[2].product_low[6]`` within the product stage
   * - ``afs_tile``
     - func, shift
     - early, FF
     - +0.5
     - 0.0
     - ``hist_beat[0]`` to ``u_fir.hist_pixels[238]``
   * - ``afs_top``
     - func
     - late, SS
     - -123.2
     - -66.6 (112 ends)
     - ``u_reg_file.act_h[0]`` to ``u_span_control.first_row_end_q[14]``
   * - ``afs_top``
     - func, shift
     - early, FF
     - -25.0
     - -32.1 (60 ends)
     - ``pix_sol`` to ``u_pixel_input.sol_q``
   * - flat
     - func
     - late, SS
     - -320.4
     - -128.8 (664 ends)
     - ``u_broadcast.channel_data[71]`` to ``u_tile_r0_l3/hist_beat[15]``
   * - flat
     - func, shift
     - early, FF
     - -45.1
     - -51.4 (222 ends)
     - ``pix_sol`` to ``u_pixel_input.sol_q``

Shift-mode setup stays far in hand (+7,222.6 ps in the tile, +587.6 ps at the top, +586.5 ps flat).
The tile meets both bounds, with no room on the early one. The channel paths no longer lead the top:
its late bound is now set by paths between the top's own registers whose clocks part near the root
of the tree, and its early bound by input ports into registers whose clocks arrive late, both of
which take the spread of the tree's own coupling. The repair after routing could not pad those
inputs, because their setup at SS leaves no room, and it worsened the top's early bound from
-25.0 to -32.1 ps while it closed 167 other early ends. The flat bound adds the tiles' own trees,
about 250 ps at SS, which neither level's repair sees, and the couplings under sign-off's 0.1 fF
threshold. These six bounds stand in ``signoff/pending``, which the check reads: it ends open
while each unmet bound has a row, and fails on a row whose bound is met.

The covered extractions held 98.9 fF of coupling from 2,172 tile nets to the wires over the tile
(4.0% more capacitance on those nets) and 185.0 fF from 1,691 top nets to the tiles' wires under
them (2.5% more).

The sign-off figures at factor 1 of the same runs: tile setup +29.4 ps and hold +3.9 ps, 3.694 mW,
59.6% utilization; top setup +7.7 ps and hold +12.8 ps; flat setup +8.2 ps and hold +3.9 ps.

Release layouts
---------------

The table above is of the layouts of fd96924, whose top failed its transition limit in the first
release run (run record Release 1.2). Two changes to the repair after routing followed: each round
ends with a repair of transitions (commit 56567f4, at both levels), and the top's repair routes
again only the nets whose pins changed (commit 9f796aa), because routing a clock leaf anew after a
threshold swap of two of its registers had put its far sinks over the clock transition limit. The
first change also runs in the tile, so the tile, its views and the top's synthesis changed with it.

``make check-crosstalk`` in the release run of 9f796aa, whose layouts the release run of 0cd9370
repeated byte for byte. The flat rows of the 1.2 release are those of the release run of 1747f52,
on the same layouts, with the port budgets described below; its tile and top rows equal the
ones given:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 28

   * - Level
     - Mode
     - Bound
     - 1.1 (ps)
     - fd96924 (ps)
     - 1.2 release (ps)
     - Worst path in the 1.2 release
   * - ``afs_tile``
     - func
     - late, SS
     - -9.0
     - +8.2
     - +8.2
     - ``u_fir.gen_coef[2].product_low[6]`` within the product stage
   * - ``afs_tile``
     - func, shift
     - early, FF
     - +0.5
     - 0.0
     - -0.6 (1 end)
     - ``hist_beat[42]`` to ``u_fir.hist_pixels[280]``
   * - ``afs_top``
     - func
     - late, SS
     - -123.2
     - -66.6
     - +0.6
     - ``pix_data[15]`` to ``u_pixel_input.data_q[15]``
   * - ``afs_top``
     - func, shift
     - early, FF
     - -25.0
     - -32.1
     - -30.1 (104 ends)
     - ``lens_ready`` to ``u_tracker.lens_valid``
   * - flat
     - func
     - late, SS
     - -320.4
     - -128.8
     - -120.7 (901 ends)
     - ``u_broadcast.channel_last[0]`` to ``u_tile_r1_l3/span_last_q``
   * - flat
     - func, shift
     - early, FF
     - -45.1
     - -51.4
     - -49.6 (219 ends)
     - ``lens_ready`` to ``u_tracker.lens_valid``

The top's late bound is met, with 0.6 ps to spare. The repair's own view of the top read -44.5 ps
late and -37.3 ps early before its first round and -1.1 ps and -27.2 ps after its sixth; the early
bound did not close, for the cause given above (input and register paths into late-clocked
registers, whose setup at SS leaves no room). The tile's early bound fell from 0.0 to -0.6 ps on one
end with the transition repair, and stands in ``signoff/pending`` beside the top's and the flat
design's bounds. The flat bounds follow the tiles' own trees and the couplings that neither level's
repair sees.

The top's worst early end was read stage by stage on the release layouts, in an OpenSTA session of
the top at FF with sign-off's parasitics and the check's budgets of mode ``func`` (a probe, not
part of any check). At factor 1 the input ``lens_ready`` reaches ``u_tracker.lens_valid`` with
+34.7 ps of hold. In the bound its four stages (input buffer, repair buffer, an inverter and an
AO32) take 54.8 ps where they took 85.2 ps, because the input's wires lose their coupling at
factor 0, and the register's clock, 15 stages from the root with a chain of five single-fanout
buffers (a BUFx4 and four BUFx3) near its leaf, arrives at 335.8 ps where it arrived at
302.4 ps, because every stage takes factor 2. The outside clock of the budget is ideal, so no
reconvergence credit offsets the tree's share. Closing such ends needs delay on the short input paths, where setup at SS allows it, or a
shorter tree to the registers that capture the inputs.

The same check failed on one comparison of its own, which is no bound: its factor 1 run of the flat
design in mode ``func`` at FF read setup +234.2 ps, where ``make afs_top-flat-timing`` read
+207.6 ps, both on the output ``scan_out[1]`` from ``u_tile_r0_l3/u_accum.acc_energy[19]``, beyond
the flat tolerance of 6 ps. On the layouts of fd96924 that output was not the worst setup end at
FF, and the two agreed within 0.1 ps. Both name ``u_pixel_input.frame_count[4]`` as the budget's
reference register. The flat timing runs in the layout tool's timer, which took that register's
early arrival (253.2 ps) as the capture edge with 13.6 ps of reconvergence credit; the check moves
the budget onto its virtual clock at the register's late arrival (293.4 ps), as sign-off's timer
reads the budget at each level, where the check's factor 1 runs equal sign-off within 0.001 ps. The
difference, 26.5 ps, is the path's.

Two changes to the flat timing were tried on the release layouts and not kept, because neither
made the comparison pass. Run in OpenSTA with one corner a session, the flat timing gave +234.2 ps
setup at FF in mode ``func``, as the check, but in mode ``shift`` 30.6 and 15.5 ps of hold at SS and
FF against the check's 21.6 and 4.3 ps: OpenSTA resolves the shift-mode budgets to another register
(``u_record_b0.memory_write``). With both runs moved to the register that sign-off's timing of the
top names (``u_reg_file.act_coefficient[248]``), the check's virtual-clock form and its
``-reference_pin`` form of the flat design parted by 9.5 ps of setup and 4.7 ps of hold at FF. The
flat comparison therefore rests on which register the budgets count from and how each timer reads
it. The check was not loosened, and it failed in the release run of 0cd9370.

The third change was kept (commit 1747f52). The flat design is now timed against the port budgets
that sign-off times the top against, as numbers rather than as a reference pin for each timer to
read. The factor 1 run of the top in the bound's own script writes them, for each mode and corner,
on ideal outside clocks offset by the arrival of the register that sign-off's timing of the top
names at that corner (the check's top-level runs of the same inputs equal sign-off's slack). The
flat timing reads those files, one mode and corner a session, and reads the clock gate models
without the enable condition that, with ``scan_en`` held at 1, leaves the registers behind a gate
untimed, as sign-off and the check do. The check's flat runs read the same files, fail where they
differ from the top's own run, and compare their factor 1 slack with the flat timing's within
0.1 ps, where the tolerance had been 6 ps. On the outputs of the release run of 0cd9370 the check
then ended ``CROSSTALK OPEN: 7 bounds not met, each on the pending list``, and the release run of
1747f52 gave the same figures, with the flat timing and the flat factor 1 runs within 0.05 ps at
every mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Mode
     - Corner
     - Flat timing setup (ps)
     - Factor 1 setup (ps)
     - Flat timing hold (ps)
     - Factor 1 hold (ps)
   * - func
     - SS
     - +29.4
     - +29.4275
     - +21.6
     - +21.5511
   * - func
     - FF
     - +225.8
     - +225.8224
     - +9.0
     - +8.9964
   * - shift
     - SS
     - +430.5
     - +430.5451
     - +21.6
     - +21.5511
   * - shift
     - FF
     - +686.2
     - +686.1702
     - +9.0
     - +8.9964

With sign-off's reference registers the flat early bound reads -49.6 ps on 219 ends, where the
flat reference of the earlier check gave -61.0 ps on 241, and the flat hold at factor 1 reads
+9.0 ps, where the flat timing had read +4.3 ps on the same layouts. The late bound is unchanged
at -120.7 ps, on 901 ends. The flat figures of release 1.1 and fd96924 in the table above were
taken with the earlier form.

An earlier working-copy build of 9f796aa's top on older tile views gave -51.0 ps late and -7.5 ps
early at the top, and -116.9 and -40.8 ps flat. Between those layouts and the release layouts the
bounds moved by up to 51 ps on an unchanged flow, so a single layout's bound is a loose guide to the
next.

The router's coupling model (``make crosstalk-estimate``, mode ``func``) on the release layouts:
top setup -66.2 ps at SS (55 ends) and hold -20.1 ps at FF (75 ends), -38.4 ps at SS; tile setup
-17.0 ps at SS (24 ends) and hold +0.4 ps at FF. With the model off: top +29.5 ps and +12.6 ps, tile
+18.7 ps and +9.0 ps.

Not done
--------

Option 3 of the plan, a register copy of each channel at the middle of the array, which the late
bound's channel paths no longer call for; a tree for the top built so that its registers share more
of their clock path, which the late and early bounds at the top now call for; and the repair of
the flat design as one, which the flat bound calls for.

Router's coupling model
-----------------------

``make crosstalk-estimate`` (the router's own coupling model, every other factor held neutral) on the
same layouts and sign-off parasitics, in mode ``func``, with one thread a run:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Model off, 1.2
     - Model on, 1.1
     - Model on, 1.2
   * - ``afs_top`` setup, SS
     - -11.6 ps
     - -110.6 ps
     - -75.4 ps (166 ends)
   * - ``afs_top`` hold, FF
     - +12.8 ps
     - -28.8 ps
     - -26.0 ps (40 ends)
   * - ``afs_tile`` setup, SS
     - +18.7 ps
     - -23.6 ps
     - -16.8 ps (24 ends)
   * - ``afs_tile`` hold, FF
     - +3.9 ps
     - +6.0 ps
     - -0.3 ps (1 end)

The model stays negative where the bound is met in the tile, because it pushes each data edge by
its net's share of coupling and its neighbours' timing windows whatever that share's capacitance,
as the run record Causes of the crosstalk deficit found; it moves no clock stage. With the model
off the router's timer reads the top's setup 19.3 ps below sign-off's +7.7 ps and the tile's
10.7 ps below sign-off's +29.4 ps; the paths behind these two differences were not read.
