# Merula-AFS

Merula-AFS is the contrast-detection autofocus statistics engine of a camera SoC's ISP. It takes
the 14-bit luma stream at four pixels a clock, filters it in sixteen tiles (four bands of
symmetric FIR filters, four pixel lanes each), accumulates energy and an over-threshold count for
up to 16 by 16 windows into one SRAM per band, and in the vertical blank streams the records to
the statistics DMA and runs a tracker that fuses the focus value with phase detect into a lens
position. It is hardened in ASAP7 at 1.1 GHz (909 ps) as the filter tile `afs_tile`, placed
sixteen times, and the control top `afs_top` with four `fakeram_256x64` SRAMs.

![routed afs_top](doc/images/afs_top.png)

**Status: both levels are signed off at the release bars.** One `make signoff` in a clean checkout
of commit 1302ad3, beside the working copy so that the lock is judged, rebuilt both levels from the
RTL to GDS and gave SIGNOFF PASS with `--release` for `afs_tile` (28 checks) and for
`afs_top` (31 checks), and the project's own checks passed (`build/signoff/afs_tile`,
`build/signoff/afs_top`, `build/checks`, `build/afs_top/flat`). Nothing stands in `signoff/pending`.

## Targets and results

Every figure below comes from that run of `make signoff` (95 minutes with 4 flow and 5
sign-off threads, `runs/make_signoff.rst`), and both sign-off runs matched the figures recorded in
`runs/signoff.csv`. The sign-off command ran the drc deck on 188 of the top's 940 windows, as it
does by default. Runs of the drc check alone with `--seed 2` to `--seed 5` on the same top
layout (a build of the working copy whose final DEF is byte-identical to the clean run's) passed
too, each on another draw of 188 windows.

| target | limit | afs_tile | afs_top |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps | setup +26.8 ps, hold +6.4 ps | setup +43.1 ps, hold +6.0 ps; flat timing +22.2 ps setup, +4.8 ps hold |
| register-port clock, scan shift | 4.0 ns, 10 ns | shift met | met in both modes (in the slack figures above) |
| port budgets, drivers, loads | as the limits give | sdc check passes | sdc check passes |
| sustained pixel rate | at least 4,000 pixels per kilocycle | | 4,000 (workload run) |
| readout and tracker in the blank | at most 327,680 cycles | | 89 cycles |
| latency, last pixel to record written | at most 24 cycles | | 21 (`make check-latency`) |
| outline at RTL freeze (goal) | tile 2,960 um2, top 90,100 um2 | 2,959.7 um2 | 90,091.4 um2 |
| tile shape and utilization | 3:1 at 58% | 93.69 x 31.59 um, 57.9% | |
| pin sides, M6 third, channels | south; free third; at most 10 um | met (`check_floorplan.py`) | channels 9.99 um, pins by side, met |
| routing layers | tile M1-M6, top M1-M7, power M8-M9 | met | met |
| SLVT share | at most 32% | 14.6% | 7.4% |
| static IR drop | 1.0% tile, 2.0% top | 0.34% VDD, 0.28% VSS | 1.71% VDD, 1.69% VSS |
| slice plan on the routed tile | every datapath register in its region | 1,585 of 1,585 | |
| scan chains, shift simulation | four a tile; the top's through each tile row, its own, `reg_clk` apart | 451, 451, 451 and 449 flops | 20 chains (16 through the tile rows, 3 of its own, 1 on `reg_clk`) shifted 200 bits each, none wrong |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock; LVS passes | 0 beyond stock on 188 of 940 windows; LVS passes |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | | lines 99.4%, branches 98.7%; 26 of 30 and 19 of 20 |
| clock insertion (mean arrival at the registers, SS) and skew | none; given to the chip | 183.5 ps, skew 8.2 ps | 418.6 ps, skew 28.5 ps; `reg_clk` 71.7 ps |
| placed cells (planned) | tile 20,000, top 14,000 | 10,590 | 26,750 of its own (fill and taps aside) |
| power, typical corner, workload | | 4.93 mW | 114.3 mW, with 4.93 mW a tile and the SRAMs' 3 mW each on top of their Liberty power |

The top's drop is measured from the SoC's bumps, taken as a regular array every 50 um on each rail
with a 16 um pad each (the specification's power section gives the array and
`scripts/bump_sources.py` writes the sources). `runs/afs_top_power_grid.rst` records how the top's
grid was rebuilt to meet it. The clock insertion of every level, corner and mode is given in the
integration notes, section Clock insertion, from `make check-clocks`.

The top's own cells fell from 36,273 to 26,750 once the layout tool's crosstalk buffering, which no
limit asks for, was turned off and placement stopped keeping the buffers of its early repair
(`runs/afs_top_added_cells.rst`). A hook after global route takes surplus hold buffers off tight
paths, which had cost the pixel input paths about 200 ps of setup (`runs/afs_top_worst_flat_path.rst`).

## Open items

- Margins are thin in three places. The top's hold slack is +6.0 ps in sign-off and +4.8 ps in flat
  timing, on the scan inputs of tile r0_l0. The worst slew is 312.7 ps against 320 ps, on a pin
  behind a long channel net. The top's static drop has 0.29% of margin (1.71% against 2.0%), and
  depends on the assumed bump array: a chip grid with sparser bumps, smaller pads or another offset
  against the block must be judged again.
- The top's port registers are not placed on leaves at the mean clock arrival. The pixel input
  registers are clocked about 22 ps after it at SS and the readout's registers well before it, which
  the port paths pay for with hold padding or setup (`runs/afs_top_worst_flat_path.rst`).
- The design is about 196,200 placed cells (16 tiles of 10,590 and the top's 26,750) against the
  planned 334,000. At 19 taps, the largest accepted count, a tile places at about 10,600 cells; the
  plan's tile estimate was high, and nothing was added to reach it (`runs/trial_placement.rst`).
- Five mutants survive in the sign-off count (26 of 30, 19 of 20). No input within the interface
  shows them at a port (design review, cases E1 to E5). Four break internal rules that the
  specification states; `make check-rules` runs the testbench with those rules bound into the tiles
  and the tracker, and five planted faults, judged by the sign-off command, show that the rules
  catch them. The fifth, the readout fetch flag's reset, is argued equivalent for every legal input.
- The drc deck ran on five draws of 188 of the top's 940 windows (the default and seeds 2 to 5).
  The draws may overlap, and windows that no draw took were not run.
- No step checks crosstalk, with or without the layout tool's buffering against it.
- The scan chain trace in `scripts/scan_chains.py` passed a netlist with a cut scan enable; only the
  shift simulation of `make check-scan` caught it (`runs/own_checks_bad_inputs.rst`).

## RTL freeze

The RTL is frozen at commit 3afc9a2. From then on an RTL change needs a reason from a report, a
review or a failing test, and CI holds the testbench's coverage (99.4% of lines and 98.7% of
branches at freeze). The outlines at freeze are: `afs_tile` 93.69 by 31.59 um with standard cells on
57.9% of its core, and `afs_top` 464.724 by 193.86 um with cells, taps and macros on 63.7% of its
core.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file; `afs_pkg.sv` holds the tap count and widths |
| `model/` | bit-exact Python model, its tests and the generator of the workload vectors |
| `tb/` | self-checking top-level testbench (twelve runs), the internal rules bound into it, a plain SRAM model for runs outside sign-off |
| `tests/` | latency probe, four-state reset run, scan shift bench, planted faults (`tests/faults/`), test inputs (`tests/cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | flow settings of each level and the floorplan, power, scan, clock and repair hooks |
| `signoff/` | sign-off configuration of each level, the locked limits, `pending` |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks (floorplan and scan targets, slice report, SLVT share, scan chains, bump sources) and the table of added cells |
| `runs/` | table of runs, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's tests, the check that
the top's supply sources match the bump array (`make check-bumps`), the testbench with the internal
rules bound in (`make check-rules`), the testbench with mutants through the sign-off command, the
tile through global placement with its flow checks and the equivalence proof of the placed netlist,
the top through detailed placement on views of that tile, the floorplan and scan check of both
placed levels, and the early sign-off run of each level. It took 17 minutes on a clean clone of
1302ad3 with an empty home folder.

`make signoff` rebuilds both levels to GDS, runs the sign-off command with `--release` on the tile
and then on the top, and then the project's own checks: latency probe, four-state reset run (with a
short frame, on the routed netlists), SLVT share, scan shift through every chain, flat timing across
the hierarchy, clock arrival and skew at every register and macro clock pin (`make check-clocks`),
and the floorplan, scan and slice checks of the routed layouts. Each own check was seen to fail on a
bad input (`runs/own_checks_bad_inputs.rst`). The release bars compare the figures with
`runs/signoff.csv`, which a run without `--release` and with `SIGNOFF_FLAGS=--record` writes after
a change that moves them. Single levels and stages are built with `make afs_tile-<stage>` and
`make afs_top-<stage>` (see `tools/README.rst`). `make handoff` collects the hand-off views of both
levels (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) in `build/handoff`, taking the
streams and the tile's views that `make signoff` judged. `build/` holds every result and is never
committed.

The project needs the installed `signoff` command (the sign-off judge of this machine, configured
in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator,
KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.
