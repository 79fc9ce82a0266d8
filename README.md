# Merula-AFS

Merula-AFS is the contrast-detection autofocus statistics engine of a camera SoC's ISP. It takes
the 14-bit luma stream at four pixels a clock, filters it in sixteen tiles (four bands of
symmetric FIR filters, four pixel lanes each), accumulates energy and an over-threshold count for
up to 16 by 16 windows into one SRAM per band, and in the vertical blank streams the records to
the statistics DMA and runs a tracker that fuses the focus value with phase detect into a lens
position. It is hardened in ASAP7 at 1.1 GHz (909 ps) as the filter tile `afs_tile`, placed
sixteen times, and the control top `afs_top` with four `fakeram_256x64` SRAMs.

![routed afs_top](doc/images/afs_top.png)

**Status: both levels are signed off.** One `make signoff` in a clean checkout of commit c6f2d82
rebuilt both levels from the RTL to GDS and gave SIGNOFF PASS for `afs_tile` (25 checks) and for
`afs_top` (28 checks), and the project's own checks passed (`build/signoff/afs_tile`,
`build/signoff/afs_top`, `build/checks`, `build/afs_top/flat`). Nothing stands in `signoff/pending`.

## Targets and results

Every figure below comes from that run of `make signoff` (71 minutes with 4 flow and 5 sign-off
threads, `runs/make_signoff.rst`), and the figures of both sign-off runs are recorded in
`runs/signoff.csv`. The sign-off command ran the drc deck on 188 of the top's 940 windows, as it
does by default.

| target | limit | afs_tile | afs_top |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps | setup +26.8 ps, hold +6.4 ps | setup +21.7 ps, hold +10.3 ps; flat timing +18.4 ps setup, +8.9 ps hold |
| register-port clock, scan shift | 4.0 ns, 10 ns | shift met | met in both modes (in the slack figures above) |
| port budgets, drivers, loads | as the limits give | sdc check passes | sdc check passes |
| sustained pixel rate | at least 4,000 pixels per kilocycle | | 4,000 (workload run) |
| readout and tracker in the blank | at most 327,680 cycles | | 89 cycles |
| latency, last pixel to record written | at most 24 cycles | | 21 (`make check-latency`) |
| tile shape and utilization | 3:1 at 58% | 93.69 x 31.59 um, 57.9% | |
| pin sides, M6 third, channels | south; free third; at most 10 um | met (`check_floorplan.py`) | channels 9.99 um, pins by side, met |
| routing layers | tile M1-M6, top M1-M7, power M8-M9 | met | met |
| SLVT share | at most 32% | 14.6% | 12.8% |
| static IR drop | 1.0% tile, 2.0% top | 0.34% VDD, 0.28% VSS | 1.71% VDD, 1.69% VSS |
| slice plan on the routed tile | every datapath register in its region | 1,585 of 1,585 | |
| scan chains, shift simulation | four a tile; the top's through each tile row, its own, `reg_clk` apart | 451, 451, 451 and 449 flops | 20 chains (16 through the tile rows, 3 of its own, 1 on `reg_clk`) shifted 200 bits each, none wrong |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock; LVS passes | 0 beyond stock on 188 of 940 windows; LVS passes |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | | lines 99.4%, branches 98.7%; 26 of 30 and 19 of 20 |
| placed cells (planned) | tile 20,000, top 14,000 | 10,590 | 36,273 of its own (fill and taps aside) |
| power, typical corner, workload | | 4.93 mW | 115.4 mW, with 4.93 mW a tile and the SRAMs' 3 mW each on top of their Liberty power |

The top's drop is measured from the SoC's bumps, taken as a regular array every 50 um on each rail
with a 16 um pad each (the specification's power section gives the array and
`scripts/bump_sources.py` writes the sources). `runs/afs_top_power_grid.rst` records how the top's
grid was rebuilt to meet it.

## Open items

- The top's static drop has 0.29% of margin (1.71% against 2.0%), and depends on the assumed bump
  array. A chip grid with sparser bumps, smaller pads or another offset against the block must be
  judged again.
- The design is about 205,700 placed cells (16 tiles of 10,590 and the top's 36,273) against the
  planned 334,000. At 19 taps, the largest accepted count, a tile places at about 10,600 cells; the
  plan's tile estimate was high, and nothing was added to reach it (`runs/trial_placement.rst`).
- Five mutants survive: three that no port shows (a clock-gate enable term, a reset value of an
  idle span flag, a coring register load while the loader is busy) and two that the specification
  makes invisible at the ports (the readout fetch flag's reset, the latched phase-detect flag).
- The drc deck judges a sample of the top's windows (188 of 940); other windows were not run.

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
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | latency probe, four-state reset run, scan shift bench, test inputs (`tests/cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | flow settings of each level and the floorplan, power, scan, clock and repair hooks |
| `signoff/` | sign-off configuration of each level, the locked limits, `pending` |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks (floorplan and scan targets, slice report, SLVT share, scan chains) |
| `runs/` | table of runs, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's tests, the check that
the top's supply sources match the bump array (`make check-bumps`), the testbench with mutants
through the sign-off command, the tile through global placement with its flow checks and the
equivalence proof of the placed netlist, the top through detailed placement on views of that
tile, the floorplan and scan check of both placed levels, and the early sign-off run of each
level. It took 20 minutes on a clean clone of f7880fa with 4 sign-off threads.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the tile and then on the
top, and then the project's own checks: latency probe, four-state reset run, SLVT share, scan
shift through every chain, flat timing across the hierarchy, and the floorplan, scan and slice
checks of the routed layouts. It takes about an hour, and `SIGNOFF_FLAGS=--record` writes the
figures of both sign-off runs to `runs/signoff.csv`. Single levels and stages are built with
`make afs_tile-<stage>` and `make afs_top-<stage>` (see `tools/README.rst`). `make handoff` collects the hand-off views of both
levels (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC) in `build/handoff`, taking the
streams and the tile's views that `make signoff` judged. `build/` holds
every result and is never committed.

The project needs the installed `signoff` command (the sign-off judge of this machine, configured
in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator,
KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.
