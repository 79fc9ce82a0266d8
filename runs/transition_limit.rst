Data transition limit
=====================

Release 1.0 set no data transition limit in either level's constraints, so repair held slews only to
the library's 320 ps. The worst slew of the routed top was 312.7 ps, and the top's crosstalk
buffering is off while no step estimates crosstalk. Both levels' constraints now set
``set_max_transition 150 [current_design]``, and both sign-off configurations hold it as
``max_slew_ns = 0.15``.

The value is a sixth of the 909 ps period. At the slow corner the cell tables are indexed at input
transitions of 5, 10, 20, 40, 80, 160 and 320 ps, so 150 ps keeps every lookup below the coarse last
step and leaves about half the library's range for crosstalk. The limit is set on the design, not per
clock: with ``-data_path [all_clocks]`` synthesis and OpenROAD's own repair ignored it, and the clock
tree, held to 60 ps at the typical corner by sign-off, lies far inside 150 ps anyway.

Release 1.0 against the new limit
---------------------------------

The routed layouts of release 1.0 (release run of b4e3a4e) were timed in OpenSTA with the new
constraints and sign-off's parasitics at the slow corner. Sign-off's electrical check on the same
layouts counted the same pins.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Data nets over
     - Pins over
     - Worst
   * - ``afs_tile``
     - 38
     - 147
     - 181.2 ps, an INVxp33 output
   * - ``afs_top``
     - 507
     - 3,586
     - 312.7 ps in the ``scan_en`` tree

Of the top's nets, 159 belonged to the ``scan_en`` tree, 2 to the ``test_mode`` tree, 204 ended at tile
inputs and 142 were other logic.

Repair to the limit
-------------------

The tile met the limit at its first layout. The top did not, in three steps of trial layouts, each
judged with ``signoff run --only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Top flow
     - Pins over at SS
     - Setup (ps)
     - Worst pin
   * - limit in the constraints only
     - 15
     - +3.7
     - 189.9 ps, ``scan_en`` tree
   * - repair aims 20% inside the limit, setup repair aims at +15 ps
     - 45
     - +28.6
     - 250.7 ps, ``scan_en`` tree
   * - design repair once more after the hold trim, with the case analysis on ``scan_en`` and
       ``test_mode`` lifted
     - 0
     - +30.1
     - 120.9 ps

Case analysis holds ``scan_en`` and ``test_mode`` in both modes, so the flow's estimates gave their trees
no wire and repair never saw them, while sign-off still holds every pin to the limit. In the second
layout one inverter of the ``scan_en`` tree drove 78 um at 250 ps. With the case analysis lifted for
the last design repair, 47 violations were found and mended, and sign-off's electrical check passed at
every corner and mode.

On the final layouts the worst slew is 122.9 ps in the top and 114.7 ps in the tile, both at SS
(sign-off's electrical check).

Coupling on the channel nets
----------------------------

A channel net is a signal net of the top that reaches a tile pin, clock and supply nets aside.
``make coupling-ratio`` takes the ten longest by routed length from the top's final DEF, and divides the
coupling capacitance of each by its wire capacitance in sign-off's slow-corner parasitics (pin
capacitance left out). This is a record, not a check.

Release 1.0 (release run of b4e3a4e), 2,626 channel nets:

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 14 14 14 12

   * - Net
     - Length (um)
     - Tiles
     - Ground (fF)
     - Coupling (fF)
     - Total (fF)
     - Ratio
   * - ``_06602_``
     - 132.3
     - 2
     - 7.74
     - 17.35
     - 25.09
     - 0.69
   * - ``net12091``
     - 129.5
     - 4
     - 7.78
     - 13.84
     - 21.62
     - 0.64
   * - ``net12303``
     - 129.0
     - 4
     - 7.09
     - 20.63
     - 27.72
     - 0.74
   * - ``net12346``
     - 128.5
     - 4
     - 6.97
     - 18.96
     - 25.93
     - 0.73
   * - ``net12311``
     - 127.1
     - 4
     - 8.51
     - 16.65
     - 25.16
     - 0.66
   * - ``net12093``
     - 126.9
     - 4
     - 8.32
     - 13.77
     - 22.09
     - 0.62
   * - ``net12307``
     - 125.3
     - 2
     - 10.63
     - 9.09
     - 19.72
     - 0.46
   * - ``net12348``
     - 124.2
     - 4
     - 6.24
     - 21.38
     - 27.62
     - 0.77
   * - ``net12089``
     - 123.9
     - 4
     - 6.52
     - 16.67
     - 23.20
     - 0.72
   * - ``net12101``
     - 123.7
     - 4
     - 8.42
     - 13.90
     - 22.32
     - 0.62

All ten were beat broadcast nets. Release 1.1 (the final layout, as built in the working copy from
the commits that the release run judged; ``make coupling-ratio`` on the top's ``--record`` run), 2,874
channel nets:

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 14 14 14 12

   * - Net
     - Length (um)
     - Tiles
     - Ground (fF)
     - Coupling (fF)
     - Total (fF)
     - Ratio
   * - ``net28550``
     - 87.5
     - 2
     - 4.77
     - 11.56
     - 16.33
     - 0.71
   * - ``net28548``
     - 87.3
     - 2
     - 5.72
     - 9.08
     - 14.80
     - 0.61
   * - ``_06704_``
     - 86.6
     - 2
     - 5.06
     - 15.20
     - 20.26
     - 0.75
   * - ``net28536``
     - 85.0
     - 2
     - 6.20
     - 7.99
     - 14.18
     - 0.56
   * - ``net28675``
     - 81.2
     - 2
     - 4.92
     - 14.59
     - 19.51
     - 0.75
   * - ``_05908_``
     - 77.5
     - 1
     - 5.36
     - 7.51
     - 12.86
     - 0.58
   * - ``net29014``
     - 77.0
     - 1
     - 7.72
     - 4.56
     - 12.28
     - 0.37
   * - ``net33232``
     - 76.9
     - 2
     - 6.42
     - 7.94
     - 14.36
     - 0.55
   * - ``net28533``
     - 76.8
     - 1
     - 4.36
     - 9.19
     - 13.54
     - 0.68
   * - ``_06052_``
     - 76.3
     - 1
     - 5.18
     - 4.63
     - 9.81
     - 0.47

Repair to the limit broke the long broadcast nets with buffers, so the longest channel net is now
88 um. Coupling is still half to three quarters of the wire capacitance on most of them.

Crosstalk estimate
------------------

Neither sign-off nor OpenSTA times crosstalk. ``make crosstalk-estimate`` (Tools, section Files)
reads both routed levels of the release run of 9192588 with the router's coupling model, which moves
a late edge later and an early edge earlier by the net's share of coupling capacitance and by the
neighbours whose timing windows meet it. Each level is timed alone (the top with its tile views), in
mode ``func``, from the sign-off command's parasitics, with the model off (coupling 1) and on
(coupling 2) and the router's other sign-off factors neutral. Run on 2026-12-26 in the clone of the
release run::

    afs_tile SLOW coupling 1 setup 19.0 ps (0 ends below 0) hold 19.8 ps (0 ends below 0)
    afs_tile SLOW coupling 2 setup -23.6 ps (21 ends below 0) hold -4.4 ps (8 ends below 0)
    afs_tile FAST coupling 1 setup 107.6 ps (0 ends below 0) hold 10.0 ps (0 ends below 0)
    afs_tile FAST coupling 2 setup 89.7 ps (0 ends below 0) hold 6.0 ps (0 ends below 0)
    afs_top SLOW coupling 1 setup 48.1 ps (0 ends below 0) hold 28.3 ps (0 ends below 0)
    afs_top SLOW coupling 2 setup -110.6 ps (316 ends below 0) hold -32.3 ps (35 ends below 0)
    afs_top FAST coupling 1 setup 221.9 ps (0 ends below 0) hold 8.9 ps (0 ends below 0)
    afs_top FAST coupling 2 setup 198.1 ps (0 ends below 0) hold -28.8 ps (133 ends below 0)

Without the model the router's timer agrees with sign-off on the top (+48.1 against +47.1 ps setup,
+8.9 against +8.1 ps hold) and on the tile's hold (+10.0 ps). The tile's setup reads +19.0 ps there
against sign-off's +36.3 ps, on the output budget of ``scan_out[1]`` in mode ``func``; the cause of
that difference was not looked into.

With the model both levels miss setup at SS and the top misses hold at FF:

* The top's worst setup path, from ``u_pixel_input.valid_q`` to ``u_span_control.row_q[1]``, arrives
  at 1,161.3 ps without the model and at 1,471.5 ps with it, 310 ps later over a launch clock path of
  eleven buffers and 20 data stages; its required time moves 12 ps. That path has +187.7 ps without
  the model, so the model's push, not the design's slowest path, sets the figure.
* The top's worst hold paths at SS run from the ``pd_data`` inputs to the tracker's ``sample``
  registers: with the model the four inverters on ``pd_data[3]`` take 2 to 7 ps each.
* In the tile the worst setup path runs from ``u_fir.hist_pixels[140]`` to
  ``u_fir.gen_coef[7].preadd_sum[13]``, and the worst hold from ``beat_data[6]`` to ``hist_beat[6]``
  at SS.

This is one tool's estimate and no sign-off figure: it assumes the neighbours' timing windows from
the router's own analysis, and the kit gives no noise data to check it against.

Static bounds in OpenSTA
~~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk-bounds`` gives bounds that need no crosstalk model: ``scripts/miller_spef.py``
grounds every coupling capacitor of sign-off's parasitics at its own net's node, times a Miller
factor, and OpenSTA times each level alone in mode ``func`` from that copy. Factor 1 is the layout as
extracted, 2 has every neighbour switch against each net at once (the late bound, at SS), and 0 has
every neighbour switch with it (the early bound, at FF). Run on 2026-12-26 on the release run's
layouts, in the clone of that run::

    afs_tile SLOW Miller 1 setup 36.3 ps (0 ends below 0) hold 19.8 ps (0 ends below 0)
    afs_tile SLOW Miller 2 setup 1.2 ps (0 ends below 0) hold 15.1 ps (0 ends below 0)
    afs_tile FAST Miller 1 setup 115.9 ps (0 ends below 0) hold 10.0 ps (0 ends below 0)
    afs_tile FAST Miller 0 setup 118.6 ps (0 ends below 0) hold 8.1 ps (0 ends below 0)
    afs_top SLOW Miller 1 setup 47.1 ps (0 ends below 0) hold 26.1 ps (0 ends below 0)
    afs_top SLOW Miller 2 setup -58.4 ps (20 ends below 0) hold 25.5 ps (0 ends below 0)
    afs_top FAST Miller 1 setup 223.5 ps (0 ends below 0) hold 8.1 ps (0 ends below 0)
    afs_top FAST Miller 0 setup 227.4 ps (0 ends below 0) hold -0.6 ps (1 ends below 0)

Factor 1 gives sign-off's figures at both levels, so the copies lose nothing else. The tile meets
both bounds, setup with 1.2 ps. The top's 20 setup ends below 0 at factor 2 are all inputs of the
lane-3 tiles fed by the broadcast unit across the die (``beat_data``, ``cfg_data``,
``cfg_address``, ``beat_in_span``), the long channel nets of the coupling table above; the worst is
``u_broadcast.channel_data[84]`` to ``u_tile_r0_l3/beat_data[28]`` at -58.4 ps: a chain of ten
inverters and buffers of sizes 1 to 5 across the channel, whose stages take 545 ps at factor 1 and
757 ps at factor 2, while the doubled coupling of the clock nets also moves the launch 46.5 ps later
than the capture's 34.8 ps. Its one hold end at
factor 0 is ``u_record_b3.memory_write_data[59]`` to the SRAM's ``wd_in[59]`` at -0.6 ps.

The bounds take every neighbour as switching at the worst moment, and real crosstalk lies between
factor 1 and them. The router's model reads beyond them (-110.6 against -58.4 ps at the top); why was
not looked into. Both say that the
top's channel nets to the lane-3 tiles hold no room for crosstalk. A release that must hold it would
repair with crosstalk in the timing, or space and shield those nets; neither was run, and the item
stays open.
