# Merula-AFS

Merula-AFS is the contrast-detection autofocus statistics engine of a camera SoC's ISP. It takes
the 14-bit luma stream at four pixels a clock, filters it in sixteen tiles (four bands of
symmetric FIR filters, four pixel lanes each), accumulates energy and an over-threshold count for
up to 16 by 16 windows into one SRAM per band, and in the vertical blank streams the records to
the statistics DMA and runs a tracker that fuses the focus value with phase detect into a lens
position. It is hardened in ASAP7 at 1.1 GHz (909 ps) as the filter tile `afs_tile`, placed
sixteen times, and the control top `afs_top` with four `fakeram_256x64` SRAMs.

![routed afs_top](doc/images/afs_top.png)

**Release 1.0 is the commit that holds this README.** Its RTL, constraints, flow and checks are
those of commit b4e3a4e, and the commits after that one change only documents and run records. The
release run, `make signoff` and then `make handoff` in a clean clone of b4e3a4e beside the working
copy (so that the sign-off command's lock check compared the limits), gave SIGNOFF PASS under the
release bars for `afs_tile` (28 checks) and `afs_top` (31 checks), passed the project's own checks
and wrote every hand-off view with its manifest. `make signoff` took 47 minutes with 8 flow and 10
sign-off threads, and `make handoff` 1.7 minutes (run record Release 1.0). Nothing stands in
`signoff/pending`. Merula-AFS 1.0 release notes give what was signed off, what is open and the
changes since the RTL freeze, and Merula-AFS integration notes are the chip team's manual (both in
`doc/`).

## Targets and results

Every figure below comes from the release run.

| target | limit | afs_tile | afs_top |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps | setup +26.8 ps, hold +6.4 ps | setup +43.1 ps, hold +6.0 ps; flat timing +26.7 ps setup, +4.0 ps hold |
| register-port clock, scan shift | 4.0 ns, 10 ns | shift met | met in both modes (in the slack figures above) |
| port budgets, drivers, loads | as the limits give | sdc check passes | sdc check passes |
| sustained pixel rate | at least 4,000 pixels per kilocycle | | 4,000 (workload run) |
| readout and tracker in the blank | at most 327,680 cycles | | 89 cycles |
| latency, last pixel to record written | at most 24 cycles | | 21 (`make check-latency`) |
| outline at RTL freeze (goal) | tile 2,960 um2, top 90,100 um2 | 2,959.7 um2 | 90,091.4 um2 |
| tile shape and utilization | 3:1 at 58% | 93.69 x 31.59 um, 57.9% | |
| pin sides, M6 third, channels | south; free third; at most 10 um | met (floorplan check) | channels 9.99 um, pins by side, met |
| routing layers | tile M1-M6, top M1-M7, power M8-M9 | met | met |
| SLVT share | at most 32% | 14.6% | 7.4% |
| static IR drop | 1.0% tile, 2.0% top | 0.34% VDD, 0.28% VSS | 1.71% VDD, 1.69% VSS |
| slice plan on the routed tile | every datapath register in its region | 1,585 of 1,585 | |
| scan chains, shift simulation | four a tile; the top's through each tile row, its own, `reg_clk` apart | 451, 451, 451 and 449 flops | 20 chains (16 through the tile rows, 3 of its own, 1 on `reg_clk`) shifted 200 bits each, none wrong |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock; LVS passes | 0 beyond stock on 188 of 940 windows; LVS passes |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 27 of 30 and 17 of 20 | lines 99.4%, branches 98.7%; 26 of 30 and 19 of 20 |
| clock insertion (mean arrival at the registers, SS) and skew | none; given to the chip | 182.4 ps, skew 9.2 ps | 425.7 ps, skew 22.7 ps; `reg_clk` 71.3 ps |
| placed cells (planned) | tile 20,000, top 14,000 | 10,590 | 26,750 of its own (fill and taps aside) |
| power, typical corner, workload | | 4.93 mW | 114.3 mW, with 4.93 mW a tile and the SRAMs' 3 mW each on top of their Liberty power |
| hand-off views | every view, with a manifest | GDS, abstract, Liberty at three corners, netlist, SPEF, constraints | the same; the timing views within 4.3 ps of the routed top's port timing |

The top's drop is measured from the SoC's bumps, taken as a regular array every 50 um on each rail
with a 16 um pad each (the specification's power section gives the array, and
`scripts/bump_sources.py` writes the sources). The clock insertion of every level, corner and mode,
the supply assumptions, the pins, scan and resets are given in the integration notes. Both sign-off
runs matched the figures recorded in `runs/signoff.csv`.

## Open items

Merula-AFS 1.0 release notes list every open item, and the integration notes, section Known
limitations and open items, give each with the run that shows it. In short:

- Margins are thin in three places: the top's hold slack (+6.0 ps in sign-off, +4.0 ps in flat
  timing, on the scan inputs of tile r0_l0), the worst slew (312.7 ps against 320 ps) and the
  top's static drop (1.71% against 2.0%, on the assumed bump array).
- The drc deck ran on 188 of the top's 940 windows, the sign-off command's sample. No step checks
  crosstalk.
- Figures through the SRAMs rest on the kit's typical-only view and are estimates, and the kit
  gives the SRAM no layout.
- Five mutants survive in the sign-off count. Internal rules bound into the testbench catch four,
  and the fifth is argued equivalent for every legal input (design review, cases E1 to E5).
- The design is about 196,200 placed cells (16 tiles of 10,590 and the top's 26,750) against the
  planned 334,000. Nothing was added to reach the plan.

## RTL freeze

The RTL is frozen at commit 3afc9a2. From then on an RTL change needs a reason from a report, a
review or a failing test, and CI holds the testbench's coverage (99.4% of lines and 98.7% of
branches at freeze). The outlines at freeze are: `afs_tile` 93.69 by 31.59 um with standard cells on
57.9% of its core, and `afs_top` 464.724 by 193.86 um with cells, taps and macros on 63.7% of its
core.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, release notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file; `afs_pkg.sv` holds the tap count and widths |
| `model/` | bit-exact Python model, its tests and the generator of the workload vectors |
| `tb/` | self-checking top-level testbench (twelve runs), the internal rules bound into it, a plain SRAM model for runs outside sign-off |
| `tests/` | latency probe, four-state reset run, scan shift bench, the testbench of the current RTL against release 1.0 with the rules of the tile's clock gates (`tests/gating/`), planted faults (`tests/faults/`), test inputs (`tests/cases/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | flow settings of each level and the floorplan, power, scan, clock and repair hooks |
| `signoff/` | sign-off configuration of each level, the locked limits, `pending` |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks (floorplan and scan targets, slice report, SLVT share, scan chains, bump sources, the timing views against the layout, the hand-off manifest), the pin list, the table of added cells and the generator of the release 1.0 reference RTL |
| `runs/` | table of runs, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's tests, the check that
the top's supply sources match the bump array (`make check-bumps`), the testbench with the internal
rules bound in (`make check-rules`), the current RTL against that of release 1.0 with the rules of
the tile's clock gates bound in (`make check-gating`), the testbench with mutants through the
sign-off command, the
tile through global placement with its flow checks and the equivalence proof of the placed netlist,
the top through detailed placement on views of that tile, the floorplan and scan check of both
placed levels, and the early sign-off run of each level. It took 17 minutes on a clean clone of
c810d07 with an empty home folder.

`make signoff` rebuilds both levels to GDS, runs the sign-off command with `--release` on the tile
and then on the top, and then the project's own checks: latency probe, four-state reset run (with a
short frame, on the routed netlists), the comparison with release 1.0 (`make check-gating`), SLVT
share, scan shift through every chain, flat timing across
the hierarchy, clock arrival and skew at every register and macro clock pin (`make check-clocks`),
and the floorplan, scan and slice checks of the routed layouts. Each own check was seen to fail on a
bad input (run record Own checks on bad inputs). The release bars compare the figures with
`runs/signoff.csv`, which a run without `--release` and with `SIGNOFF_FLAGS=--record` writes after
a change that moves them. Single levels and stages are built with `make afs_tile-<stage>` and
`make afs_top-<stage>` (see `tools/README.rst`). After `make signoff`, `make handoff` writes the
hand-off views of both levels to `build/handoff` (GDS, abstracts, Liberty at three corners,
netlists with scan, parasitics, constraints of each mode, scan chain and pin lists), checks the
top's timing views against the routed top's port timing and writes a manifest (Merula-AFS
integration notes, section Views). `make gating-shares` prints the share of the testbench's
workload run in which the band clock and each clock gate of one tile are open. `build/` holds every
result and is never committed.

The project needs the installed `signoff` command (the sign-off judge of this machine, configured
in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator,
KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.
