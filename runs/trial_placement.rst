Trial placement and the tap count
=================================

The first complete RTL was synthesized and placed at 909 ps with 15 taps, the planned count. The
tile came out at well under half of its planned 20,000 placed cells, so the tap count was raised to
19, the largest accepted value, and every level was rebuilt from synthesis. The filter keeps its
function at either count. Nothing was added to the design to reach the planned size.

Cell counts
-----------

Counts are standard cells without taps and fill. Synthesis is at the slow corner with the project's
script. Placement is the flow's detailed placement with its post-placement repair.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - 15 taps
     - 19 taps
     - Plan
   * - ``afs_tile``, synthesized
     - 8,625
     - 10,052 (later 9,867)
     - 
   * - ``afs_tile``, placed
     - 8,915
     - 10,376
     - 20,000
   * - ``afs_top`` own cells, synthesized
     - 20,579
     - 20,896
     - 
   * - ``afs_top`` own cells, placed
     - 
     - 31,679
     - 14,000
   * - whole design, placed
     - 
     - about 197,700
     - 334,000

At 11 taps the tile synthesized to 6,976 cells. Nineteen taps gives the placed tile nearest 20,000,
so ``afs_pkg::TAPS`` is 19. The latency is then 21 cycles against the bound of 24. The top's own
logic is larger than planned, mostly because of the three setting banks (about 1,890 flip-flops) and
the buffers that placement adds on the broadcast, configuration and lane-sum nets (about 9,100).

Placed timing
-------------

Slow corner, placement parasitics, scan flops and the clock gate in, 5% derates, 27 ps setup
uncertainty, ideal clocks. The top is timed on the tile's views and a typical-only SRAM view derated
by 10%, so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - ``afs_tile``, 15 taps, 127 by 42.4 um core (25% full)
     - -30
     - -274
     - 
   * - ``afs_tile``, 19 taps, 94.77 by 31.59 um core
     - +16.4
     - 0
     - +12
   * - ``afs_tile``, 19 taps, final 91.53 by 30.51 um core
     - +29.4
     - 0
     - +1.8
   * - ``afs_top``, global placement
     - -71.5
     - -307
     - +17.5
   * - ``afs_top``, after the post-placement repair
     - +59.1
     - 0
     - +17.5

The tile's first worst path was the lane-sum input through the 44-bit adder to ``sum_out``. Its
budgets were set again for the 100 um column pitch of the smaller tile (input 290 ps, output 700 ps),
and a setup repair after detailed placement cleared the multiplier operand nets. The tile outline was
fixed twice from these runs: the planned 127 by 42.4 um core was a quarter full.

At the top, the worst paths before repair ran from the readout's window coordinates through the
tracker's row and column masks into the multiply-accumulate inputs. The mask lookup was registered one
stage earlier in the RTL, which took that path from -315 ps to +92 ps in a trial placement. The raw
reset pins reached 6,290 endpoints through a test-mode mux that synthesis had merged into the reset
logic; the mux is now one kit cell behind a wrapper, and case analysis cuts it.
