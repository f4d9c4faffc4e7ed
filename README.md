# Gourami-SBR

Gourami-SBR is the stub finder and inter-chip boundary router of a
strip-tracker front-end ASIC, in IHP SG13G2 at 120.24 MHz. It reads 256 strips
in each of two sensor layers every third cycle, finds up to eight stubs per
bunch crossing and sends them on a 36-bit port, exchanges its edge strips
with its two row neighbours, and keeps 512 crossings in eight 512x64 SRAMs for
triggered readout. The top level `gourami_sbr` holds four copies of the
hardened partition `stub_finder`.

![Top level gourami_sbr from run release-6: the four partitions with their SRAMs, and the north band's units by colour](runs/gourami_sbr_floorplan.png)

## Releases

| release | what it is | run | commit | status |
|---|---|---|---|---|
| 2.1 | release 2.0 with ECO 2, the tag check switch (register `LINK` at `0x05`), made on the metal and via layers of its routed top with 16 spare cells | `release-7` | 81e475f | signed off at `stub_finder`, `gourami_sbr` and `gourami_sbr-eco` |
| 2.0 | the respin with spare cells and the bend cut in the RTL | `release-6` | 9398565 | signed off at `stub_finder` and `gourami_sbr` |
| 1.2 | release 1.1 with ECO 1, the bend cut, on its routed top | `release-4` | 52c5975 | signed off; rebuilt by `make signoff` at 92e1480 |

Run `release-7` is `make signoff` from a fresh clone at 81e475f (135
minutes, `runs/release-7.rst`). It rebuilt release 2.0's two levels with
DEFs and GDS equal to `release-6`'s, made ECO 2 on the routed top, and gave
`SIGNOFF PASS` with `--release` at all three levels, with every project
script passing on both releases. The commits after 81e475f change only
run records, documents and one script's copy of a simulation model, so main
builds the same layouts.
Release 2.0's Liberty views are re-issued with release 2.1, because the
views stage now gives `clk_i` clock tree paths from one set of sinks
(the integration notes, What the top's Liberty models).

![ECO 2 on release 2.0's top from run release-7: the 16 used spare cells in red and the change's new wires in blue](runs/gourami_sbr_link.png)

## Targets and results

Release 2.1's column is the ECO level `gourami_sbr-eco` from run
`release-7` (commit 81e475f), and release 2.0's comes from run `release-6`
(commit 9398565), unless a row names
another source. The partition is the same in both.

| target | specification | release 2.1 | release 2.0 |
|---|---|---|---|
| clock, partition | 8.316 ns at the slow corner, 5% OCV, 0.25 ns setup uncertainty, extracted wires | the same partition | WNS +0.188 ns |
| hold, partition | met at slow and fast | the same partition | +0.092 ns |
| clock, top | as above | WNS +0.353 ns | WNS +0.353 ns |
| hold, top | met at slow and fast | +0.063 ns | +0.062 ns |
| flat timing, both levels | every partition-crossing path within its budget at both corners, 0.05 ns setup margin | setup +0.188 ns, hold +0.063 ns, every port within its budget | setup +0.188 ns, hold +0.062 ns, every port within its budget |
| skew between the levels | each partition's flops within 0.05 ns of the top's registers | +0.010, -0.014, +0.022, +0.026 ns slow; +0.008, -0.014, +0.004, +0.011 ns fast | +0.010, -0.014, +0.021, +0.025 ns slow; +0.008, -0.015, +0.004, +0.010 ns fast |
| metal-only change | no cell added, removed, resized or moved, TopMetal1, TopMetal2 and their vias kept | met: 0 added, removed, resized or moved; 43 nets routed again and 9 neighbours touched, 52 in all (bound 100); masks Metal1 to Metal5 and Via1 to Via4 changed, TopMetal1, TopMetal2, TopVia1, TopVia2 kept | |
| routed balance | no edit after routing | not redone by the change | missed: 1 buffer added, 4 resizes (pending) |
| stub latency | at most 14 cycles | 14 cycles | 14 cycles |
| crossing rate | one crossing per 3 cycles | 3.0 cycles | 3.0 cycles |
| trigger rate | 1 MHz sustained, no event lost | 1.0088 MHz, 0 lost | 1.0088 MHz, 0 lost |
| size | about 77,000 cells | 16 spare cells used | 4 x 13,881 + 26,579 = 82,103 after synthesis |
| spare cells | every cell of the partition and of the top's band within 250 um of a module, at most 0.4 point of utilization | 16 of the top's 420 used | partition 17 modules (232.9 um), top 30 (238.0 um), 0.35 point |
| utilization | 52% at the start, within 1 point | 52.9% | 52.9% |
| outline | about 4.5:1, fixed at RTL freeze | 5,006.40 x 1,112.58 um | 5,006.40 x 1,112.58 um (4.50:1) |
| scan | 4 chains a partition, 8 in the top, within one flop | the same chains, all 24 shift | 4 x 402, 8 x 468 to 469; all 24 shift |
| static IR drop | 1.5% in each level, 3% in all | top 0.87% | partition 0.07%, top 0.87% |
| DRC and LVS | clean with the kit's decks | clean (the top without the kit's extra rules) | both levels clean (the top without the kit's extra rules) |
| routing, antennas | no router violation | 0 markers, 0 antenna violations | 0 markers at both levels |
| clock-pin slew | 150 ps at the typical corner | 64 ps top | 110 ps partition, 64 ps top |
| bench mutants | 85% of 30, and 70% of 20 in control logic | top 96.7% and 85%; the tag check switch's 23 mutants all killed | top 96.7% and 85%, partition 100% and 75% |
| coverage | 90% of lines and branches | top 100% and 100% on the patched copy | top 100% and 100%, partition 100% and 98.7% |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst` with rows T1 to T4 of release 2.1, `doc/verification.rst`),
the pin assignment (`doc/pins.rst`), the integration notes
(`doc/integration.rst`), the reference model and its vector sets, the RTL of
both levels, the testbench, the proofs of the four top-level mutants that no
bench run can show (`make proofs`), the constraints of both modes, the flow of
both levels from synthesis to GDS and views, the ECO scripts, and ECO 2 with
its patches in `eco/` (RTL, model, vector generator, testbench and interface
page, applied to a copy of the sources) and its metal-only flow
(`flow/link_eco.mk`).

Open:

- The routed balance of release 2.0 still edits after routing (listed in
  `signoff/pending`): the tree stage's balance moved by up to 0.076 ns at the
  slow corner once routed (`u_part0`), and the routed balance added one
  buffer and made four resizes. Flat skew is within its limit.
- The top's routed repair in `release-6` ran all five rounds on a toggling
  pin swap (53 minutes of detailed routing). It stays as it is for release
  2.0's rebuild and is listed for the next respin.
- ECO 2's detailed route changed the wires of 9 neighbour nets in a few
  places beside its own 43, one of them a leaf clock net
  (`clknet_7_121_0_clk_i_regs`), whatever their wire type or don't-touch
  flag (run records `link-1` and `release-7`).

Known limits that a user must know are listed in the verification page
(Known limits) and the integration notes (Open points). The run records in
`runs/` give the figures of every run.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with its
OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

The test command is `make ci`. It runs the model's tests, the flow of
`stub_finder` through global placement with the floorplan and scan check,
`signoff run --only lock,design,bench` at both levels with coverage and
mutants at the top, the same on the ECO level's patched copy with its model
tests and the tag check switch's mutants, the early sign-off of all three
levels, and the four-state reset check. `.ci/run` installs pytest and calls
it.

| command | what it does |
|---|---|
| `make stub_finder-detail_place` | partition from synthesis to detailed placement |
| `make stub_finder-views` | the partition to GDS, with its LEF, netlist, SDC, and SPEF and Liberty for each corner |
| `make gourami_sbr-views` | the top to GDS with its views, on the routed partition's views |
| `make views` | the hand-off views of both levels in `build/views` |
| `make LEVEL-check` | the floorplan and scan check of a placed level |
| `make signoff` | the full sign-off (`scripts/signoff_all.sh`): both levels to GDS, a recording `signoff` run and a `--release` run at each level, and the project's own checks, with each stage's time and the clock balance of both levels |
| `make LEVEL-spares` | places the spare modules of a level (`flow/spares.py`, writes `build/LEVEL/spares.rpt`) |
| `make eco ECO_LEVEL=LEVEL ECO_START=FOLDER ECO_SOURCES=TREE ECO_PREFIX=PREFIX` | a change on a routed release of either level (`flow/eco.mk`): synthesis of the changed sources, the patch, placement and global route, detailed route, routed repair, fill, GDS and views in `build/LEVEL_eco` |
| `make eco-spares`, `make eco-pins`, `make eco-handoff`, `make eco-picture` | the spare modules of a release with their free cells and tie nets, and the pin check, hand-off views and picture of an ECO |
| `make gourami_sbr_link` | ECO 2 on metal only on the routed top (`flow/link_eco.mk`): the patched copy of the sources and its synthesis, the mapping onto spares, the routed change, GDS and views in `build/gourami_sbr_link` |
| `make gourami_sbr_link-paths`, `-masks`, `-pins`, `-handoff`, `-picture` | ECO 2's new paths against release 2.0's, the masks that it changes, its pin check, hand-off views (`build/views_link`) and picture (`runs/gourami_sbr_link.png`) |
| `python3 scripts/link_mutants.py` | the mutants of the tag check switch against the bench's LINK runs |
| `make pins` | regenerates `doc/pins.rst` from the final databases, checks the pins and the partition's budgets against the plan, and fails if a pin moved from the committed page |
| `make check-views` | checks the hand-off views in `build/views`, their spare tables and clock tree paths, and reads both LEFs back |
| `make clock-figures` | prints the top's clock figures for the integration notes at each corner from its final database and Liberty (`scripts/clock_figures.tcl`) |
| `make picture` | draws `runs/gourami_sbr_floorplan.png` from the top's GDS without its grid |
| `make spare-picture` | draws both levels with their spare cells marked (`runs/gourami_sbr_spares.png`, `runs/stub_finder_spares.png`) |
| `make proofs` | the equivalence proofs of the mutants that no bench run can show (`proofs/`) |
| `openroad -python scripts/calibrate_rc.py DATABASE SPEF OUTPUT` | fits the top's wire capacitance to its extraction (writes `flow/gourami_sbr.rc.tcl`) |
| `bash scripts/xcheck.sh` | the four-state reset check in Icarus |
| `python3 scripts/scan_shift.py LEVEL NETLIST [PARTITION_NETLIST]` | the scan shift simulation through every chain |
| `make flat` | flat timing across both levels on sign-off's final netlists and parasitics, with the partitions' port budgets and the skew between the levels |
| `openroad -python scripts/check_layout.py` | utilization, channels, pins, IR split, TM2.bR and the spare figures on the final layout |
| `openroad -python scripts/spare_table.py DATABASE OUTPUT` | writes a level's spare table for the hand-off views |
| `openroad -python scripts/supply_feeds.py DATABASE` | prints the top's supply feed points for `signoff/gourami_sbr.toml` |
| `python3 model/generate_cases.py` | regenerates the vector sets in `tests/cases/` |

Results go to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, the four-state check and the scan shift bench |
| `model/` | the reference model and the vector generator |
| `tests/` | the model's tests and the generated vector sets |
| `constraints/` | SDC by level and mode |
| `flow/` | the OpenROAD and Yosys stages and their settings |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | the sign-off configuration of both levels |
| `doc/` | plan, interface, pin assignment, integration, review and verification pages |
| `eco/` | the patches of ECO 2 to the RTL, testbench, model, vector generator and interface page |
| `proofs/` | equivalence proofs of mutants, with the script that writes the mutated copies |
| `runs/` | the run table, run records and layout pictures |
