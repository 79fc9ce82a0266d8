Causes of the crosstalk deficit
===============================

The crosstalk estimate of release 1.1 (Data transition limit, section Crosstalk estimate) left both
levels short of room at their bounds, and the router's coupling model beyond them. This record finds
the causes on the worst paths before any fix. Every figure below comes from the routed layouts of
the release run of 9192588, timed on 2026-12-26 in a work folder outside the repository with OpenSTA
3.1.0 (one thread) and the router 0.25.0 (one thread), each level alone in mode ``func``. The
crosstalk estimate of that release run had failed at every level and corner because it was pointed
at no sign-off output, so the router's figures were made again here with ``tools/crosstalk.tcl``'s
own settings and agree with the record to 0.1 ps.

``scripts/stage_coupling.py`` reads two OpenSTA or router path reports of the same path, the level's
SPEF and its routed DEF, and prints for every stage the delay change, the driver and its size, the
output net's coupling and total capacitance from sign-off's slow-corner SPEF, its length by layer
and non-default rule from the DEF, and its largest neighbours traced through repeaters to what they
drive. The coupling share is coupling over total capacitance; the SPEF holds no pin capacitance, so
it is the share of wire that the router's model also uses.

Bounds with on-chip variation
-----------------------------

The static bounds of the release record read one Miller copy for both clock paths of a check, so the
capture clock was slowed with the launch clock and part of the clock's crosstalk cancelled. A bound
must take the late copy (factor 2) for the late paths and the early copy (factor 0) for the early
paths of the same check, with reconvergence pessimism removed on the common clock path. That is the
bound used here.

.. list-table:: Worst slack (ps)
   :header-rows: 1
   :widths: 26 12 14 14 14 14

   * - Check
     - Factor 1
     - Record's bound
     - Bound with OCV
     - Router, model off
     - Router, model on
   * - ``afs_top`` setup, SS
     - +47.1
     - -58.4
     - -123.2
     - +48.1
     - -110.6
   * - ``afs_top`` hold, FF, all ends
     - +8.1
     - -0.6
     - -51.8
     - +8.9
     - -28.8
   * - ``afs_top`` hold, FF, worst register pair of the bound
     - +15.5
     - no figure
     - -24.6
     - +15.5
     - +10.2
   * - ``afs_tile`` setup, SS
     - +36.3
     - +1.2
     - -9.0
     - +19.0
     - -23.6
   * - ``afs_tile`` hold, FF
     - +10.0
     - +8.1
     - +0.4
     - +10.0
     - +6.0

The top's worst hold ends at FF are port paths (``pd_data`` to ``u_tracker.sample``), whose input
budgets are referenced to a register's clock pin and get no reconvergence credit. They are left to
the fix of that check. The register-to-register row is ``u_readout.trk_data[17]`` to
``u_tracker.window_energy[17]``.

Top, late paths
---------------

The worst path of the bound runs from ``u_broadcast.channel_data[84]`` to
``u_tile_r0_l3/beat_data[28]``. At factor 1 it keeps +172.1 ps, and the bound takes 295.3 ps::

    factor 1   launch clock 549.5   data 545   required 1266.9   slack +172.1
    bound      launch clock 596.0   data 757   required 1229.8   slack -123.2

The data take 211.6 ps of it on a chain of eleven stages across the channel, 402 um long. Every
stage but the register's own drives 13 to 58 um of M4 and M6, and the neighbours are the other
broadcast nets of the same bus, the configuration nets to the lane-1 tiles and the lane sums that
run between the tiles.

.. list-table:: Data stages of ``channel_data[84]`` to ``u_tile_r0_l3/beat_data[28]`` (SS)
   :header-rows: 1
   :widths: 17 15 10 13 9 9 27

   * - Driver
     - Cell
     - Net (um)
     - Coupling of total (fF)
     - Share
     - Delta (ps)
     - Largest neighbours (fF)
   * - register ``QN``
     - SDFHx1
     - 9.0 M3
     - 0.42 of 1.05
     - 0.40
     - +4.9
     - logic in the broadcast unit
   * - ``rebuffer31563``
     - INVx2
     - 39.7 M5, M7
     - 3.03 of 5.87
     - 0.52
     - +10.9
     - scan hop 0.42, ``beat_data`` to r0_l0 0.37
   * - ``load_slew28626``
     - BUFx2
     - 37.4 M4, M5
     - 4.83 of 6.78
     - 0.71
     - +23.1
     - ``channel_data[73]`` 1.31, ``[108]`` 1.02, ``[74]`` 0.92
   * - ``rebuffer31564``
     - INVx2
     - 29.2 M4
     - 5.76 of 6.96
     - 0.83
     - +24.0
     - ``beat_valid`` to r1_l1 1.73, ``beat_data`` 1.34
   * - ``rebuffer31565``
     - INVx3
     - 42.0 M6
     - 7.51 of 9.55
     - 0.79
     - +25.8
     - ``beat_data`` 2.01 and 1.46, ``cfg_data`` 0.76
   * - ``_23767_``
     - INVx1
     - 13.5 M2, M4
     - 2.26 of 3.14
     - 0.72
     - +20.2
     - ``cfg_data`` to r1_l1 1.06, 0.48
   * - ``rebuffer31566``
     - INVx3
     - 52.5 M4, M6
     - 8.78 of 11.90
     - 0.74
     - +23.8
     - lane sum r1_l0 to r1_l1 1.87, ``beat_data`` 1.16
   * - ``rebuffer31567``
     - INVx5
     - 57.9 M2, M4, M6
     - 3.68 of 9.10
     - 0.40
     - +11.4
     - ``beat_data`` 1.26, 0.65
   * - ``rebuffer31568``
     - INVx4
     - 53.1 M4, M6
     - 8.54 of 11.74
     - 0.73
     - +20.8
     - ``beat_data`` 1.77, lane sum 1.18
   * - ``rebuffer31569``
     - INVx3
     - 43.0 M6
     - 8.03 of 9.60
     - 0.84
     - +22.4
     - ``channel_data[83]`` 2.40, ``[109]`` 1.15, lane sum 1.09
   * - ``rebuffer31570``
     - INVx2
     - 24.4 M4, M5
     - 3.30 of 4.68
     - 0.70
     - +24.3
     - lane sums r1_l2 to r1_l3 1.49 and 1.49

The chain holds 56 fF of coupling. Doubled, each femtofarad costs 8.9 ps behind INVx1, 3.6 to 7.4 ps
behind size 2 and 2.4 to 3.4 ps behind sizes 3 to 5, so sizes 1 to 5 on nets of three quarters
coupling make most stages take 20 to 26 ps.

The clock takes 84.2 ps: the launch clock arrives 46.5 ps later and the capture clock 37.7 ps
earlier, and the reconvergence credit gives back 8.1 ps (15.5 to 23.6 ps). The last 7.6 ps are the
tile pin's setup time, which grows with the slower slew. The two paths part after
``clkbuf_1_0__f_clk``. Every trunk net carries ``CTS_NDR_0`` (default width, double spacing), yet
the long ones still have a third to a half of their capacitance in coupling, to the same broadcast,
configuration and lane-sum buses.

.. list-table:: Clock nets beyond the common point (SS)
   :header-rows: 1
   :widths: 8 24 12 10 8 9 29

   * - Side
     - Net
     - Length (um)
     - Rule
     - Share
     - Delta (ps)
     - Largest neighbours
   * - launch
     - ``clknet_2_0_0_clk``
     - 120.8 M6
     - NDR
     - 0.53
     - +10.7
     - ``channel_data`` nets 1.26, 1.22 fF
   * - launch
     - ``clknet_3_0_0_clk``
     - 21.7 M6
     - NDR
     - 0.47
     - +5.8
     - ``beat_data`` to lane 0
   * - launch
     - ``clknet_4_0_0_clk``
     - 128.1 M7
     - NDR
     - 0.13
     - +3.2
     - configuration loader
   * - launch
     - ``clknet_5_1__f_clk``
     - 12.8 M4
     - NDR
     - 0.48
     - +4.0
     - ``pd_data[19]``, clock gate enable
   * - launch
     - ``clknet_0__06241_``, ``clknet_2_0__f__06241_``
     - 44.2, 79.3 M7
     - NDR
     - 0.39, 0.34
     - +9.8
     - ``tile_cfg_address`` nets 1.18, 0.82 fF
   * - launch
     - ``clknet_leaf_1__06241_``
     - 46.9 M3, M6
     - none
     - 0.38
     - +5.2
     - another gated leaf 0.56 fF
   * - capture
     - ``clknet_2_1_0_clk``
     - 146.5 M6, M7
     - NDR
     - 0.38
     - -15.8
     - lane sum r2_l2 to r2_l3 1.53, ``beat_data`` 0.99
   * - capture
     - ``clknet_3_4__f_clk``
     - 101.3 M7
     - NDR
     - 0.17
     - -7.1
     - lane sums r2_l2 to r2_l3
   * - both
     - ``clknet_1_0__f_clk`` (common driver)
     - 237.5 M6, M7
     - NDR
     - 0.36
     - +4.7, -12.2
     - ``beat_data`` 1.36, ``cfg_data`` 0.86 fF

The router's worst path, ``u_pixel_input.valid_q`` to ``u_span_control.row_q[1]``, holds -9.1 ps at
the bound (+190.3 at factor 1). Its data take 122.1 ps more over 20 stages of 2 to 69 um with shares
of 0.32 to 0.60, and its clocks 95 ps.

Top, early paths
----------------

On ``u_readout.trk_data[17]`` to ``u_tracker.window_energy[17]`` hold falls from +15.5 to -24.6 ps.
The data, two stages on 2 um, move 1.7 ps. The rest is clock: the clock nets beyond the common point
(``clknet_2_1_0_clk``) move the launch 14.7 ps earlier and the capture 15.1 ps later, and of the
trunk's own change the reconvergence credit gives back 29.8 ps. The largest shares there are on the
gated trees of ``u_readout`` and ``u_tracker``: ``clknet_3_0__f__06231_`` (0.51, NDR),
``clknet_leaf_0__06231_`` (0.52, no rule) and ``clknet_leaf_19__06228_`` (0.42, no rule).

On ``u_record_b3.memory_write_data[59]`` to ``u_sram_b3`` ``wd_in[59]`` hold falls from +23.0 to
-5.6 ps. Here the data move 20.6 ps earlier: ``load_slew28500`` (BUFx2, 15.4 um of M5, share 0.81)
and ``rebuffer34099`` (INVx1, 15.8 um of M5, share 0.81) run beside the write-data nets of the next
bit (``wd_in[60]``, 1.50 and 1.35 fF), and take 4.0 and 9.7 ps.

Tile, late paths
----------------

The tile's worst bound path, ``lane_q[0]`` to ``u_fir.gen_coef[0].preadd_sum[13]``, falls from +53.7
to -9.0 ps. The data take 42.9 ps in steps of 1 to 7 ps, the largest on the lane-select fanout
(``load_slew408``, BUFx3, 36.5 um, share 0.50, +5.1 ps; ``_18089_``, OR2x4, 49.5 um of M5, share
0.49, +6.5 ps). The clock beyond the common point (``clknet_leaf_0__01812_``) takes 18.1 ps, on nets
with no rule: ``clknet_5_6__f__01812_`` (BUFx2, 15.2 um, share 0.50, +5.0 ps, next to the
``cfg_data[4]`` input), ``clknet_leaf_30__01812_`` (BUFx3, 20.9 um, 0.48, +6.8 ps) and, on the
capture side, ``clknet_0__01841_`` (0.50, -2.1 ps). Only 12 of the tile's 188 clock nets carry
``CTS_NDR_0``, against 141 of the top's 327, and the tile's ``clk`` input net itself has a share of
0.54 beside the ``beat_span_first`` and ``cfg_data[12]`` inputs.

Tile, early paths
-----------------

The tile meets hold at the bound. Its worst register-to-register end is the scan hop from
``u_config.coefficient[28]`` to ``history_count[0]/SI``, +13.8 ps at factor 1 and +0.5 ps at the
bound, of which 10.7 ps are clock nets beyond the common point (``clknet_5_6__f__01812_``,
``clknet_leaf_31__01812_`` and ``_01845_``, shares 0.41 to 0.55, none with a rule) and 1.1 ps data.

The router's coupling model
---------------------------

On the same paths the model moves no clock stage at all: launch and capture clock arrivals, and the
reconvergence credit, read the same with the model on and off. The data stages move more than the
Miller bound gives them.

.. list-table:: The model against the bound on the same path (ps)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Path
     - Bound
     - Model
     - Bound, clocks
     - Model, clocks
     - Bound, data
     - Model, data
   * - ``channel_data[84]`` to ``u_tile_r0_l3/beat_data[28]``
     - -123.2
     - -82.2
     - +84.2
     - 0
     - +211.6
     - +254.5
   * - ``valid_q`` to ``row_q[1]``
     - -9.1
     - -110.6
     - +95.3
     - 0
     - +122.1
     - +312.9
   * - ``hist_pixels[140]`` to ``gen_coef[7].preadd_sum[13]``
     - +4.1
     - -23.6
     - +22.6
     - 0
     - +28.9
     - +65.5
   * - ``lane_q[0]`` to ``gen_coef[0].preadd_sum[13]``
     - -9.0
     - -11.6
     - +32.5
     - 0
     - +42.9
     - +65.2

Clock and data columns are the change from factor 1 (model off), the model's data on ``lane_q[0]``
its whole change of slack, since its last stage differs between the two readings. Stage by stage, on
the same edges as the bound, the model's excess over the bound on ``valid_q`` is 191 ps, and it is
largest where the Miller bound gives least: the register's clock-to-output, 117.0 against 84.7 ps on
a 4 um net with 0.23 fF of coupling, and ``_36286_`` (AND2x2), 62.0 against 32.4 ps on a 0.2 um net
with 0.01 fF. In the tile the register ``hist_pixels[140]`` (0.58 fF of coupling) and the INVx1
after it (1.47 fF) each take 13 ps beyond the bound. The model therefore pushes each late edge by
the net's share of wire and the timing windows of its neighbours, as the router's help describes,
with no regard to how much capacitance that share is. Its coupling setting of 2 is a calibration
against the sign-off it stands for, not a Miller factor, and on short nets of high share it reads
far beyond a doubling of their coupling.

The candidate of clocks thrown 1.25 times as far applies, by the router's help, only to libraries of
1.2 V and more that carry its noise-kick data. The ASAP7 libraries are at 0.63 V at SS and carry
none, and the reports show the clocks not moved at all. So the model reads beyond the bound for its
data pushes on short, high-share nets, while it leaves out the clock crosstalk that the bound holds.
At the top's worst bound path the missing clock term wins (-82.2 against -123.2 ps), at ``valid_q``
and in the tile the data term wins. Neither estimate is sign-off, and the kit has no noise data to
choose between them.

The model's hold figures stay inside the bound (register to register +10.2 against -24.6 ps, and
``wd_in[59]`` -9.8 against -5.6 ps where the data term wins again).

The tile's scan output budget
-----------------------------

Without the model the router reads the tile's setup as +19.0 ps at ``scan_out[1]``, where sign-off
reads that end at +46.5 ps (and its worst end, a register path, at +36.3 ps). The launch clock and
data agree to 0.1 ps (403.3 against 403.2 ps). The required times differ by 27.5 ps::

    sign-off  cfg_data_q[12]/CLK               1176.8  reconvergence  0.0  required 449.8  slack +46.5
    router    gen_coef[4].product_sum[0]/CLK   1131.7  reconvergence 17.6  required 422.3  slack +19.0

The constraint sets ``set_output_delay -max 700`` against ``at_mean_arrival clk``, which names one
register as ``-reference_pin``. Three things differ between the two readings.

* The reference register. The router read the constraints before the sign-off parasitics
  (``tools/crosstalk.tcl`` reads the SDC, then the SPEF), so ``at_mean_arrival`` chose its register
  on the database's own estimate. Read after the SPEF, the router's procedure names
  ``u_fir.gen_group[1].tree_partial[13]`` at a mean of 249.47 ps, as OpenSTA's names
  ``cfg_data_q[12]`` at 249.48 ps. The early arrivals of ``cfg_data_q[12]`` and ``product_sum[0]``
  differ by 8.5 ps.
* The edge of the reference. OpenSTA checks the output's setup against the late arrival of the
  reference pin (``cfg_data_q[12]``: 231.2 ps early, 267.8 ps late at SS), the router against the
  early one. That is 36.6 ps on the same register.
* Reconvergence. The router credits 17.6 ps for the clock path that the launch register shares with
  the reference register, OpenSTA none.

So 46.5 - 8.5 - 36.6 + 17.6 = 19.0 ps. The budget was derived against the mean clock arrival (249.5
ps). OpenSTA places the outside register 18.3 ps after it, so sign-off's output checks read about 18
ps better than the budget means; the router places it 9.2 ps before it. The constraint's numbers are
right, but its form is not: a register pin as reference makes every port budget depend on which
register is chosen and on the timer's late, early and reconvergence handling of that one clock path.
A budget against ``mean_clock_arrival clk`` added into the delay, or a virtual clock with that
latency, would read the same in both timers. The same holds for the input budgets, where the
reference's late arrival launches setup and its early arrival, with no reconvergence, launches hold.

What each cause calls for
-------------------------

Channel nets of the top. The bus wires run at minimum spacing with shares of 0.7 to 0.84. The
extraction rules give, for a wire between neighbours on M4 (over M3, under M5), 0.093 fF/um of
coupling a side and 0.038 fF/um to ground at 24 nm spacing, and 0.041 and 0.052 fF/um at 48 nm. On
M6 (over M5, under M7) the figures are 0.110 and 0.028 fF/um, then 0.051 and 0.050 fF/um. Double
spacing thus cuts the coupling by 55% and the share to about 0.45 to 0.5, which the clock trunks
that already carry ``CTS_NDR_0`` show (0.36 to 0.53). On the worst channel path that would leave
about 95 of the 212 ps of data delta, and lower the wire capacitance at factor 1 by about a quarter.
Stronger repeaters are needed as well: at about 2.5 ps per femtofarad for size 4 and over, a stage
delta of about 8 ps allows some 3 fF of coupling, which is about 18 um at today's spacing and about
40 um on double-spaced routes. INVx4 or larger at no more than 40 um on double-spaced routes would
give the 402 um chain about 65 to 80 ps of delta in place of 212. These are estimates from the
slopes measured on this path and the rules table; no layout was made to check them.

Clock nets. The top's trunks already have double spacing, and their long runs beside the buses still
move the clocks of the two worst top paths by 84 and 95 ps. They call for a wider rule or shielding
on ``clknet_1_0__f_clk``, ``clknet_2_0_0_clk``, ``clknet_2_1_0_clk``, ``clknet_3_4__f_clk`` and the
gated broadcast tree (``clknet_0__06241_``, ``clknet_2_0__f__06241_``), and at least double spacing
on the 175 top leaf nets and the 10 stubs to the tiles and SRAMs that have none
(``clknet_leaf_1__06241_``, ``clknet_leaf_0__06231_``, ``clknet_leaf_19__06228_``). At triple
spacing the rules give a share of 0.26 on M4 and 0.38 on M6. A shield to ground removes the delta at
the cost of two tracks.

Tile. The tile's setup loss is split between the lane-select fanout (data, 43 ps) and its clock nets
without a rule (18 ps), of which only 12 of 188 have ``CTS_NDR_0``. The rule on the tile's gated
sub-trees and keeping the broadcast inputs (``cfg_data``, ``beat_data``, ``beat_span_first``) off
the clock input's tracks would take most of the clock term. The fanout nets need no more than the
double spacing above.

Constraints. The port budgets of both levels should refer to the mean arrival as a number, not a
register pin, before the router's and sign-off's output checks can be compared.

Unchecked
---------

* The repeater sizes, the pitch and the effect of double spacing were estimated, not laid out.
* The model's excess was compared stage by stage on the same edges only on ``valid_q`` and the two
  tile paths. On ``valid_q`` the bound's worst edge differs from that at factor 1, so its data delta
  of 122.1 ps mixes the two edges.
* The script matches the stages of two reports by pin and prints no delta where a pin is missing
  from the other report. It was seen to fail with a report that holds no path, with the top's DEF
  given for a tile report, with the top's SPEF given for the tile and with two reports of different
  paths.
