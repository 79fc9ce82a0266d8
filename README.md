# Merula-AFS

Merula-AFS is the contrast-detection autofocus statistics engine of a camera SoC's ISP. It takes
the 14-bit luma stream at four pixels a clock, filters it in sixteen tiles (four bands of
symmetric FIR filters, four pixel lanes each), accumulates energy and an over-threshold count for
up to 16 by 16 windows into one SRAM per band, and in the vertical blank streams the records to
the statistics DMA and runs a tracker that fuses the focus value with phase detect into a lens
position. It is hardened in ASAP7 at 1.1 GHz (909 ps) as the filter tile `afs_tile`, placed
sixteen times, and the control top `afs_top` with four `fakeram_256x64` SRAMs.

![routed afs_top](doc/images/afs_top.png)

**Release 1.2 is the commit that holds this README.** Its RTL, constraints, flow and checks are
those of commit 1747f52; the commits after it change only documents, run records, the tools notes
and the way `.ci/run` installs its Python packages. Release 1.1 is commit 9192588 and release 1.0
commit 35455b8, and each builds as before from its commit. Release 1.2 bounds crosstalk, which no
sign-off step times, with an own check of `make signoff` (`make check-crosstalk`: sign-off's
parasitics with each coupling capacitor grounded at factor 2 on late paths and 0 on early paths, in
on-chip variation), and lays out both levels against it with planned repeaters on the top's channel
nets, double spacing on the clock nets and a repair after routing. It changes no function, port,
outline or cycle of latency. The release run of 1747f52 (`make signoff` in a clean clone beside the working copy, run record
Release 1.2) gave SIGNOFF PASS for both levels under the release bars and passed every own check
(`signoff: 13 passed, 0 failed`), and `make handoff` wrote every view, passed its view check and
wrote the manifest. Seven crosstalk bounds are not met and stand in `signoff/pending`, which the
crosstalk check reads, so **release 1.2 does not meet its crosstalk target** (section Closed and
open). Merula-AFS release notes give each target's figure in
releases 1.1 and 1.2, every change and what is open, and Merula-AFS integration notes are the chip
team's manual (both in `doc/`). The tools that run each step, and their versions, are in
`tools/README.rst`; the sign-off command, `signoff`, is a tool that the project needs.

## Targets and results

Every figure below comes from the release run of 1747f52 (run record Release 1.2), with release
1.1's in parentheses where release 1.2 moved it.

| target | limit | afs_tile | afs_top |
|---|---|---|---|
| core clock at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | 909 ps | setup +29.4 ps (+36.3), hold +9.0 ps (+10.0) | setup +29.4 ps (+47.1), hold +12.6 ps (+8.1); flat timing +29.4 ps setup (+36.3), +9.0 ps hold (+4.0) |
| crosstalk, late bound at SS and early bound at FF (`make check-crosstalk`) | 0 ps | +8.2 ps late (-9.0); -0.6 ps early on one end (+0.5), pending | +0.6 ps late (-123.2); -30.1 ps early (-25.0), pending; flat -120.7 ps late (-320.4) and -49.6 ps early (-45.1), pending |
| clock gates, setup and hold of the enables | in the slack figures above | met | met |
| register-port clock, scan shift | 4.0 ns, 10 ns | shift met | met in both modes |
| power, typical corner, workload (goal) | tile 3.70 mW, chip 97 mW | 3.694 mW | 87.6 mW (87.2), with 3.69 mW a tile and the SRAMs' 3 mW each on top of their Liberty power |
| data transitions | 150 ps | 114.3 ps (114.7) | 133.6 ps (122.9) |
| clock transitions at TT | 60 ps | 35.5 ps | 36.7 ps |
| sustained pixel rate | at least 4,000 pixels per kilocycle | | 4,000 (workload run) |
| readout and tracker in the blank | at most 327,680 cycles | | 89 cycles |
| latency, last pixel to record written | at most 24 cycles | | 21 (`make check-latency`) |
| outline at RTL freeze (goal) | tile 2,960 um2, top 90,100 um2 | 2,959.7 um2 | 90,091.4 um2 |
| tile shape and utilization | 3:1 at 58% | 93.69 x 31.59 um, 59.6% (59.7%) | |
| pin sides, M6 third, channels | south; free third; at most 10 um | met (floorplan check) | channels 9.99 um, pins by side, met |
| routing layers | tile M1-M6, top M1-M7, power M8-M9 | met | met |
| SLVT share | at most 32% | 16.4% (16.2) | 5.1% (7.2) |
| static IR drop | 1.0% tile, 2.0% top | 0.30% VDD, 0.29% VSS | 1.67% VDD, 1.47% VSS |
| slice plan on the routed tile | every datapath register in its region | 1,585 of 1,585 | |
| scan chains, shift simulation | four a tile; the top's through each tile row, its own, `reg_clk` apart | 453, 453, 453 and 450 flops | 20 chains shifted 200 bits each, none wrong |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock; LVS passes | 0 beyond stock on 188 of 940 windows; LVS passes |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 26 of 30 and 15 of 20 | lines 99.4%, branches 97.6%; 26 of 30 and 18 of 20 |
| clock insertion (mean arrival at the registers, SS) and skew | none; given to the chip | 251.1 ps (249.5), skew 19.4 ps (16.9) | 506.4 ps (516.9), skew 75.1 ps (30.9); `reg_clk` 82.8 ps (77.7) |
| placed cells (planned) | tile 20,000, top 14,000 | 10,841 (10,884) | 39,994 of its own (32,473) |
| hand-off views | every view, with a manifest | GDS, abstract, Liberty at three corners, netlist, SPEF, constraints | the same; the top's views within 4.3 ps of the routed top's port timing (tolerance 5 ps); manifest written |

The top's drop is measured from the SoC's bumps, taken as a regular array every 50 um on each rail
with a 16 um pad each (the specification's power section gives the array, and
`scripts/bump_sources.py` writes the sources). The clock insertion of every level, corner and mode,
the supply assumptions, the pins, scan and resets are given in the integration notes. Both sign-off
runs matched the figures recorded in `runs/signoff.csv`.

## Closed and open

Release 1.2 closed: the top's late crosstalk bound (+0.6 ps, from -123.2 ps in release 1.1), the
tile's late bound (+8.2 ps), the own check that measures the bounds at every level, mode and corner
and in the flat design (seen to fail on each bad input), the covered extractions that give the flat
bound the coupling between the top's buses and the tile nets under them, the tile's timing
views, which are now written without the router's joint timing of inputs on one signal, and the
flat timing, which now reads the port budgets that sign-off times the top against and agrees with
the check's flat runs within 0.05 ps. The hand-off views and their manifest are written. Release 1.1
closed the power goals, the clock gates, the data transition limit and the hand-off's view check.
Merula-AFS release notes list every open item, and the integration notes, section Known limitations
and open items, give each with the run that shows it. In short:

- Seven crosstalk bounds are not met and stand in `signoff/pending`: the tile's early bound
  (-0.6 ps on one end, in both modes), the top's early bound (-30.1 ps, both modes), and the flat
  design's late bound (-120.7 ps) and early bound (-49.6 ps, both modes), on the release layouts.
  Planned repeaters, clock spacing, four-spacing trunks and a repair after routing were tried;
  input and register paths into late-clocked registers, whose setup leaves no room for hold
  buffers, and the tiles' trees in the flat design now set them (run record Crosstalk closure).
  Sign-off itself has no crosstalk step.
- The tile meets its power goal with 0.006 mW to spare and its utilization bound with 0.4 points.
  The top's clock skew at SS rose to 75.1 ps (30.9 ps in release 1.1).
- The bound takes sign-off's parasitics, whose 0.1 fF coupling threshold books small couplings as
  ground; only the flat bound's covered extractions use no threshold.
- The tile's own mutant check caught 26 of 30 and 15 of 20, at most one above its bars (design
  review, cases E6 to E11).
- The drc deck ran on the sign-off command's sample of the top's 940 windows; the other windows were
  not checked in this release.
- Figures through the SRAMs rest on the kit's typical-only view and are estimates, and the kit
  gives the SRAM no layout.
- The design is about 213,500 placed cells against the planned 334,000. Nothing was added to
  reach the plan.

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
| `scripts/` | the project's own checks (floorplan and scan targets, slice report, SLVT share, scan chains, bump sources, the timing views against the layout, the hand-off manifest), the pin list, the table of added cells, the Miller copies of a SPEF and the generator of the release 1.0 reference RTL |
| `runs/` | table of runs, run records and the recorded sign-off figures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it installs pytest in a virtual
environment (the system's Python takes no packages beside its own). It runs the model's tests, the check that
the top's supply sources match the bump array (`make check-bumps`), the testbench with the internal
rules bound in (`make check-rules`), the current RTL against that of release 1.0 with the rules of
the tile's clock gates bound in (`make check-gating`), the testbench with mutants through the
sign-off command, the
tile through global placement with its flow checks and the equivalence proof of the placed netlist,
the top through detailed placement on views of that tile, the floorplan and scan check of both
placed levels, and the early sign-off run of each level. It took 29 minutes on a clean clone of
a7041f6 with an empty home folder and `SIGNOFF_THREADS=4` ("ci: 10 passed, 0 failed"), 18 of them
in the testbench's mutants.

`make signoff` rebuilds both levels to GDS, runs the sign-off command with `--release` on the tile
and then on the top, and then the project's own checks: latency probe, four-state reset run (with a
short frame, on the routed netlists), the check of the release 1.0 reference RTL against its
generator (`make check-reference`, which reads the history of a clone), the comparison with
release 1.0 (`make check-gating`), SLVT
share, scan shift through every chain, flat timing across
the hierarchy, clock arrival and skew at every register and macro clock pin (`make check-clocks`),
the covered extractions of both levels (`make covered-parasitics`), the crosstalk bounds of
both levels and the flat design (`make check-crosstalk`, which ends open only on the bounds listed
in `signoff/pending`), and the floorplan, scan and slice checks of the routed layouts. Each own check was seen to fail on a
bad input (run record Own checks on bad inputs). The release bars compare the figures with
`runs/signoff.csv`, which a run without `--release` and with `SIGNOFF_FLAGS=--record` writes after
a change that moves them. Single levels and stages are built with `make afs_tile-<stage>` and
`make afs_top-<stage>` (see `tools/README.rst`). After `make signoff`, `make handoff` writes the
hand-off views of both levels to `build/handoff` (GDS, abstracts, Liberty at three corners,
netlists with scan, parasitics, constraints of each mode, scan chain and pin lists), checks the
top's timing views against the routed top's port timing (failing beyond 5 ps) and writes a manifest (Merula-AFS
integration notes, section Views). `make gating-shares` prints the share of the testbench's
workload run in which the band clock and each clock gate of one tile are open, and in which the
enable of each of the top's clock gates is high, `make power-groups`
splits each level's sign-off power by kind of cell and register group, `make coupling-ratio`
gives the coupling share of the top's ten longest channel nets, `make crosstalk-estimate` times
both routed levels with the router's coupling model on and off, and `make crosstalk-bounds` times
them in OpenSTA with the coupling capacitors grounded at Miller factors 0, 1 and 2. `build/` holds every
result and is never committed.

The project needs the installed `signoff` command (the sign-off judge of this machine, configured
in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator,
KLayout, Python 3 with pytest, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.
