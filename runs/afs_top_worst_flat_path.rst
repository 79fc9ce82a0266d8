Worst flat path of afs_top
==========================

In the judged build of commit c6f2d82 the worst setup path of the flat timing ran from the port
``pix_data[45]`` to its input register ``u_pixel_input.data_q[45]`` with +18.4 ps at the slow
corner. The port's budget is 365 ps of the 909 ps period, counted from the mean clock arrival at
the registers, which leaves over 500 ps for a wire and one register. The register stands in the
west strip at (19.8, 88.0) um, 28 um from its pin at (0, 79.6) um, so distance played no part.

Cause
-----

The path held eleven hold buffers and nothing else:

.. code-block:: text

   365.0  828.3 v input external delay
     1.6  829.9 v pix_data[45] (in)
    40.9  870.7 v hold17893/Y (BUFx4_ASAP7_75t_R)
   ...                                          (ten more hold buffers)
    39.0 1265.9 v hold18102/Y (BUFx4_ASAP7_75t_R)
                 1265.9   data arrival time
                   18.4   slack (MET)

They take 437 ps at the slow corner and 176 ps at the fast one, where the same path kept 94.5 ps
of hold slack in the sign-off timing. Two things set the need for them and one made it far too
large.

* The register's clock arrives after the mean arrival that the budget counts from, by 32.7 ps at
  the fast corner (276.8 against 244.1 ps) and 39.7 ps at the slow one (469.5 against 429.8 ps),
  both without derates. Its leaf buffer drives 26 fF over a long leaf (47.4 ps, and 10.8 ps of
  wire to the register at the fast corner), where a typical leaf takes 25 ps.
* The hold budget is 0 ps from the mean arrival. With the 5% derates on launch and capture and
  8 ps of uncertainty, a register that late needs about 80 ps of path at the fast corner.
* After the clock tree, hold repair had met this need exactly, with an input buffer, a repair
  buffer and three hold buffers (+9.9 ps at the flow's estimate against its 10 ps margin). Setup
  repair on the global routes then took four of them out, the input buffer among them, since the
  path met setup by a little. Hold repair that followed started from -142.5 ps at this register
  (its guarded estimate) and added ten buffers, which left +85.5 ps in the flow's own view of the
  routed layout.

Two more pixel input registers had the same history and followed at +21.1 and +21.3 ps
(``data_q[5]``, ``data_q[50]``). Next came a register inside every tile at +22.2 ps, which is the
tile's own worst path and sets the best that flat timing can read without a new tile.

Fix
---

Setup repair on global routes was first kept from removing buffers. That left the pixel paths at
+79 ps of setup at global route, but 1,480 more cells and three readout paths missing setup by up to
9.8 ps, so it was dropped.

The fix kept is a hook after global route (``flow/scripts/top_hold_trim.tcl``). It takes the ends
with less than 100 ps of setup slack and more than 35 ps of hold slack, and removes the hold
buffers on their worst hold path one at a time, each only where it drives a single load and where
the worst hold slack through it, over every path, exceeds the hold margin plus 15 ps by the
buffer's own fast delay. In a top run of c6f2d82 with only this change (judged by the slack,
electrical and clocks checks) it removed 62 buffers. That run took each buffer's fall delay alone;
the hook as committed in c166253 takes the smaller of its rise and fall delays.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - c6f2d82
     - hook alone
   * - ``pix_data[45]`` setup, slow corner, sign-off timing
     - +21.7 ps
     - +100.6 ps
   * - ``pix_data[45]`` hold, fast corner, sign-off timing
     - +94.5 ps
     - +63.5 ps
   * - top setup slack, sign-off (slack check)
     - +21.7 ps
     - +46.4 ps
   * - top hold slack, sign-off (slack check)
     - +10.3 ps
     - +10.4 ps
   * - flat timing, worst setup
     - +18.4 ps (``pix_data[45]``)
     - +22.2 ps (inside a tile)

The hook stayed in the flow that took the top's cells from 36,273 to 26,750 (run record Cells added
to afs_top). On that layout (commit 530f3c2, judged with ``--release`` in
``build/signoff/afs_top.release``) the pixel input register stands at (19.0, 80.7) um and its clock
arrives 11.8 ps after the mean at the fast corner (250.1 against 238.3 ps) and 22.0 ps after it at
the slow one (447.2 against 425.2 ps), both without derates. Its path keeps one hold buffer:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - c6f2d82
     - 530f3c2
   * - ``pix_data[45]`` setup, slow corner, sign-off timing
     - +21.7 ps
     - +273.9 ps
   * - ``pix_data[45]`` hold, fast corner, sign-off timing
     - +94.5 ps
     - +18.2 ps
   * - top setup and hold slack, sign-off
     - +21.7 ps, +10.3 ps
     - +43.1 ps, +6.0 ps
   * - flat timing, worst setup
     - +18.4 ps (``pix_data[45]``)
     - +22.2 ps (inside every tile)
   * - flat timing, worst hold
     - +8.9 ps
     - +4.8 ps (``scan_in[1]`` into tile r0_l0)

Flat timing's worst setup path is now the tile's own (``u_fir.gen_coef[7].product_low[20]``), which
no change at the top can improve. Its worst hold path runs from the port ``scan_in[1]`` into a tile,
4.8 ps in flat timing and 6.0 ps in the top's sign-off on the tile's views.

A hold margin of 15 ps in place of 10 was tried on that layout. It raised the top's sign-off hold
slack only to +7.3 ps, left flat setup at +4.8 ps on a ``stat_ready`` path that gained two hold
buffers, and broke the slew limit on eight pins (324.1 ps against 320), so the margin stayed at 10 ps.
A 20% slew margin on top of it gave a flat setup miss of 13.7 ps on the readout, and was dropped too.

The port registers are still clocked after the mean, and the readout's registers on ``stat_ready``
well before it. In the trial with the slew margin the readout path that missed lost 87 ps to that
and the derates (capture at 381.9 ps against a launch reference at 469.1 ps). Placing the port
registers on leaves at the mean arrival is left for later work on the tree.
