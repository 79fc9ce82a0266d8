afs_tile first sign-off
=======================

The routed filter tile was rebuilt from an empty build folder with ``make afs_tile-final-def
afs_tile-views`` and judged by the sign-off command. The layout is 93.69 by 31.59 um with 10,545
placed cells on 57.9% of the core, routed on M2 to M6 with no router violation. The stock flow's
final report gave a worst setup slack of +24.4 ps at the slow corner. The kit has no antenna rules,
so no antenna repair was needed. Filler cells fill every row, and the kit has no metal fill rules for
the flow. The stock flow streams the ASAP7 pin shapes on datatype 251 with their labels on datatype
2, which is what the sign-off decks read, so the GDS is used as streamed.

The layout did not change between the runs below. Only the sign-off configuration, the pending list
and the testbench did.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Command
     - Verdict
   * - ``build/signoff/afs_tile``
     - whole run, ``-j 4``
     - SIGNOFF FAIL, 19 checks passed
   * - ``build/signoff/afs_tile.bench``
     - ``--only lock,design,bench,structure,macros``
     - bench FAIL on the testbench of that hour, structure PASS
   * - ``build/signoff/afs_tile.drc_seed2``
     - ``--only drc --seed 2``
     - drc PASS on a second draw of windows
   * - ``build/signoff/afs_tile.final``
     - whole run, ``-j 4 --record``
     - stopped after 2 h, every layout, timing and logic check PASS
   * - ``build/signoff/afs_tile.record``
     - ``--only`` layout and timing groups, ``--record``
     - all PASS, figures recorded
   * - ``build/signoff/afs_tile.bench2``
     - ``--only lock,design,bench,power,ir``
     - bench and power PASS, ir FAIL (4.2%)
   * - ``build/signoff/afs_tile.bench3``
     - ``--only lock,design,coverage,gatesim,mutants``
     - coverage, gatesim and mutants PASS
   * - ``build/signoff/afs_tile.power``
     - ``--only lock,power,record --record``
     - power PASS, figure recorded

Failures and fixes
------------------

The first run failed ``structure`` on one input that the tile never reads::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_data[15]

The configuration bus carries 16 bits for every band setting, while the widest tile field (coring and
threshold) has 15. The bit is listed under ``[[allow]]`` in the tile's configuration with that reason.

The testbench checks (bench, coverage, gatesim, mutants) and the power and drop checks failed because
the testbench did not build::

    %Error-MODMISSING: rtl/afs_sram.sv:27:3: Cannot find file containing module: 'fakeram_256x64'
    %Error-MODMISSING: rtl/afs_reset_mux.sv:14:3: Cannot find file containing module: 'AO22x1_ASAP7_75t_R'

The tile is tested inside the top's testbench, so the band SRAM of the top's RTL needs a ``[[macro]]``
entry in the tile's configuration as well. It now has one, which takes the kit's model. The reset
bypass wrapper had been left out of the testbench's file list, and was added with the wrapper itself.

The testbench of that hour then built, but its workload run failed in the top's control logic
(``ERROR lens position 1097 for frame 0, expected 2117``). The second whole run was stopped after two
hours, because each testbench check compiled that testbench for about 20 minutes. The committed
testbench builds in under a minute and passes, and with it bench, coverage, gatesim, mutants and
power pass on the tile (4.93 mW at the typical corner, 4,000 pixels per kilocycle).

The static drop then fails::

    fail drop/VDD: 4.1794 % (at most 1), 29.3 mV at _17843_ (10.179, 2.43)
    fail drop/VSS: 4.2184 % (at most 1), 29.5 mV at _17827_ (10.179, 2.16)

The sources are the SoC's bumps, 50 um apart on each rail, on the tile's M6 straps, so each rail is
fed at two points. The drop is already 14 to 20 mV along the straps in the northern two thirds, which
shows that most of it is the lateral spread of about 3.5 mA from each bump through four M6 straps of
0.288 um per rail. The remaining 9 mV are the M5 straps (0.12 um every 5.4 um) and the rails that carry
the current down to the southern third, which has no M6. Meeting 1.0% needs roughly four times the M6
width per rail and wider M5 straps, which the tile's grid must be rebuilt for. The drop stands in
``signoff/pending`` with its figure until then.

Figures
-------

Slack is from the sign-off timing with extracted parasitics, 5% derates and 27 ps of setup
uncertainty, and is the same in every run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run
     - Last runs
   * - setup slack, func, SS
     - +30.4 ps
     - +30.4 ps
   * - setup slack, func, FF
     - +117.3 ps
     - +117.3 ps
   * - hold slack, func, FF
     - +7.6 ps
     - +7.6 ps
   * - clock latency and skew, SS
     - 182 ps, 10 ps
     - 182 ps, 10 ps
   * - router violations and DRC markers beyond stock
     - 0 and 0
     - 0 and 0
   * - cell area and utilization
     - 1,604 um2, 57.9%
     - 1,604 um2, 57.9%
   * - power, typical corner
     - not run
     - 4.93 mW
   * - static drop, VDD and VSS
     - not run
     - 4.18% and 4.22%
   * - failed checks
     - bench, coverage, mutants, gatesim, structure, power, ir, record
     - ir

The worst setup path runs from a coefficient register (``u_config.coefficient[44]``) to a product
register (``u_fir.gen_coef[3].product_high[20]``). The worst hold path is the beat input
``beat_data[50]`` into ``hist_beat[50]`` against its 20 ps early budget.

Not checked
-----------

No single whole run covers the final state. The checks were last judged in the ``--only`` runs above,
and drc last ran before the testbench changed, on the same GDS. The kit has no antenna rules and no LVS
deck, so LVS traced the GDS's metal to the cells' pins and extracted no device. DRC ran on 36 of the
40 windows of 10 um in each of two draws (seeds 1 and 2), so a few windows may not have been checked.
The ``rtl`` proof left 415 of 5,465 compare points (bits of the products) to 20,000 random cycles.
Equivalence and the ``rtl`` check compared the functional mode only, and the scan chains are covered
by the project's scan shift simulation, not by sign-off. Six mutants survived, within the bar.
