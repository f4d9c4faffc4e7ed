# Gourami-SBR

Gourami-SBR is the stub finder and inter-chip boundary router of a
strip-tracker front-end ASIC, in IHP SG13G2 at 120.24 MHz. It reads 256 strips
in each of two sensor layers every third cycle, finds up to eight stubs per
bunch crossing and sends them on a 36-bit port, exchanges its edge strips
with its two row neighbours, and keeps 512 crossings in eight 512x64 SRAMs for
triggered readout. The top level `gourami_sbr` holds four copies of the
hardened partition `stub_finder`.

![Top level gourami_sbr from run release-13: the four partitions with their SRAMs, and the north band's units by colour](runs/gourami_sbr_floorplan.png)

## Releases

| release | what it is | run | commit | status |
|---|---|---|---|---|
| 3.0 | the power recovery respin: release 2.1's function with ECO 2 folded into the RTL, clock gates on every group of registers that loads at most once a crossing, at both levels, with the overwritten flag, the edge window's tag and the SRAM pin grid repaired | `release-13` | f77899b | signed off at `stub_finder` and `gourami_sbr`, every project check passed |
| 2.1 | release 2.0 with ECO 2, the tag check switch (register `LINK` at `0x05`), made on the metal and via layers of its routed top with 16 spare cells | `release-7` | 81e475f | signed off at `stub_finder`, `gourami_sbr` and `gourami_sbr-eco` |
| 2.0 | the respin with spare cells and the bend cut in the RTL | `release-6` | 9398565 | signed off at `stub_finder` and `gourami_sbr` |
| 1.2 | release 1.1 with ECO 1, the bend cut, on its routed top | `release-4` | 52c5975 | signed off; rebuilt by `make signoff` at 92e1480 |

Run `release-13` is `make signoff` from a fresh clone at f77899b with an
empty build link (`runs/release-13.rst`, 120 minutes). Both levels passed
sign-off at the release bars (SIGNOFF PASS), every project check passed,
and `make signoff` ended with status 0. The top draws 94.51 mW on the
workload against the goal of 126.9 mW (141.07 mW in release 2.1). Run
`release-12` (commit 106f2d3) had signed off both levels but missed the
layout check's utilization at 53.3%, because the clock tree used
`sg13g2_buf_16` on every level. The tree's levels are now `sg13g2_buf_8`
(run record `tree-1`), which brings utilization to 52.8%.

Releases 2.1 and 2.0 rebuild from commit 81e475f: clone the repository,
`git checkout 81e475f`, link `build/` to an empty folder and run
`make signoff`, as run `release-7` did (135 minutes). ECO 1's patches
(`eco/release-1.2`, run at commit 92e1480) and ECO 2's patches with its
metal-only flow (`eco/release-2.1`, run at commit 81e475f) stay in the tree,
outside main's build and CI, each file under the path it has at that
commit; release 3.0 carries ECO 2 in its sources.

## Targets and results

Release 3.0's column comes from run `release-13` (commit f77899b), and
release 2.1's from run `release-7` (commit 81e475f, its ECO level
`gourami_sbr-eco`), unless a row names another source.

| target | specification | release 3.0 | release 2.1 |
|---|---|---|---|
| power | at most 126.9 mW on the bench's workload, functional mode, typical corner (10% under release 2.1) | 94.51 mW (each partition 14.99 mW, the top's own 34.56 mW) | 141.07 mW (22.25 mW, 52.07 mW) |
| clock, partition | 8.316 ns at the slow corner, 5% OCV, 0.25 ns setup uncertainty, extracted wires | WNS +0.059 ns | WNS +0.188 ns |
| hold, partition | met at slow and fast | +0.086 ns | +0.092 ns |
| clock, top | as above | WNS +0.372 ns | WNS +0.353 ns |
| hold, top | met at slow and fast | +0.025 ns (fast) | +0.063 ns |
| flat timing, both levels | every partition-crossing path within its budget at both corners, 0.05 ns setup margin | setup +0.059 ns, hold +0.025 ns, all 1,265 crossing pins within their budgets | setup +0.188 ns, hold +0.063 ns, every port within its budget |
| skew between the levels | each partition's flops within 0.05 ns of the top's registers, at both corners | -0.010, +0.004, +0.015, -0.003 ns slow; +0.025, +0.037, +0.020, +0.027 ns fast | +0.010, -0.014, +0.022, +0.026 ns slow; +0.008, -0.014, +0.004, +0.011 ns fast |
| clock gates | every group of 8 or more flip-flops that loads at most once a crossing | 68 in the top (3,118 of its 3,831 flip-flops), 21 a partition (1,396 of 1,598), open in 27% of cycles on the workload (`register_trace.py activity` at 106f2d3) | 6 a partition, none in the top |
| routed repair | ends within two rounds | two rounds at both levels (the top's detailed routing 2,000 s) | five rounds, 3,151 s of detailed routing at the top |
| routed balance | no edit after routing | one trim at each partition (missed, pending) | not redone by ECO 2 (release 2.0: 1 buffer added, 4 resizes) |
| stub latency | at most 14 cycles | 14 cycles | 14 cycles |
| crossing rate | one crossing per 3 cycles | 3.0 cycles | 3.0 cycles |
| trigger rate | 1 MHz sustained, no event lost | 1.0088 MHz, 0 lost | 1.0088 MHz, 0 lost |
| size | about 77,000 cells | 4 x 13,473 + 19,928 = 73,820 after synthesis; 4 x 19,358 + 29,187 = 106,619 placed | 4 x 13,881 + 26,579 = 82,103 after synthesis |
| spare cells | every cell of the partition and of the top's band within 250 um of a module, at most 0.4 point of utilization | 229.9 um and 235.0 um at most, 0.35 point; every spare cell kept in place and fixed | 16 of the top's 420 used by ECO 2 |
| utilization | 52% at the start, within 1 point | 48.2% after placement, 52.0% after the tree, 52.8% in the final layout | 52.9% |
| outline | about 4.5:1, fixed at RTL freeze | 5,006.40 x 1,112.58 um | 5,006.40 x 1,112.58 um |
| scan | 4 chains a partition, 8 in the top, within one flop | partition chains 403, 404, 403, 404; the top's 8 chains of 477; every chain of both levels shifts | the same chains, all 24 shift |
| static IR drop | 1.5% in each level, 3% in all | partition 0.071%, top 0.65% | top 0.87%, partition 0.07% |
| DRC and LVS | clean with the kit's decks | clean at both levels; the kit's offgrid rules clean on both levels' whole GDS, SRAM layouts included | clean (the top without the kit's extra rules) |
| routing, antennas | no router violation | 0 markers, 0 antenna violations at both levels | 0 markers, 0 antenna violations |
| clock-pin slew | 150 ps at the typical corner | 105 ps top, 102 ps partition | 64 ps top, 110 ps partition |
| bench mutants | 85% of 30, and 70% of 20 in control logic | top 100% and 70%, partition 96.7% and 75% | top 96.7% and 85%, partition 100% and 75% |
| coverage | 90% of lines and branches | top 100% and 100% (CI), partition 100% and 100% | top 100% and 100% |

## Status

Closed: the specification (`doc/plan.rst` with its section on clocking and
power, `doc/interface.rst`, `doc/design_review.rst` with rows P1 to P3 of
release 3.0, `doc/verification.rst`), the pin assignment (`doc/pins.rst`),
the integration notes (`doc/integration.rst`), the reference model and its
vector sets, the RTL of both levels with ECO 2 folded in, its clock gates
and the repairs of the overwritten flag and the edge window's tag, the
testbench, the register compare against release 2.1's RTL, the proofs of
the top-level mutants of release 2.1's draw (`make proofs`), the
constraints of both modes, the flow of both levels from synthesis to GDS and
views with the gated tree's balance and the snapped SRAM pin shapes, the
flat grid check, the ECO scripts, the power breakdown (run records
`power-1`, `gate-1` and `release-12`), the clock tree's buffer sizes (run
record `tree-1`), and release 3.0's sign-off at both levels with the power
goal (94.51 mW against 126.9 mW), flat timing, the skew between the levels,
the routed repair in two rounds and utilization (run `release-13`).

Open:

- The routed balance (pending since release 2.0) still edits after
  routing: in `release-13` one trim at each partition (listed in
  `signoff/pending`), though flat skew is within 0.037 ns at both corners.
- The top's tree stage takes 18 minutes (4 in release 2.1), because the
  gate balance times the design again after every buffer.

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
mutants at the top, the register compare against release 2.1's RTL, the tag
check switch's mutants, the early sign-off of both levels, and the
four-state reset check. `.ci/run` installs pytest and calls it.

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
| `python3 scripts/link_mutants.py` | the mutants of the tag check switch against the bench's LINK runs |
| `python3 scripts/register_trace.py compare` | every flip-flop of the chip at every edge of the 12 bench runs against the ungated RTL of release 2.1 (commit b47ca5c) with release 3.0's two repairs applied (`scripts/register_reference.patch`) |
| `python3 scripts/register_trace.py activity` | how often each flip-flop needs a load on the workload, by unit and class, and each clock gate's enable duty |
| `make LEVEL-power` | the flow's power estimate of a saved stage (`POWER_STAGE`, default `7_cts`), with the clock at full rate |
| `openroad -python scripts/power_units.py DATABASE INSTANCES OUTPUT` | sign-off's instance power table (`power/instances.tsv`) summed by unit and class |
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
| `python3 scripts/grid_check.py [GDS...]` | the kit's offgrid rules on the whole GDS of both levels, SRAM and partition layouts included (flat mode, about a minute for one SRAM) |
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
| `proofs/` | equivalence proofs of mutants, with the script that writes the mutated copies |
| `runs/` | the run table, run records and layout pictures |
| `eco/` | ECO 1's patches (`eco/release-1.2`, run at commit 92e1480) and ECO 2's patches with its metal-only flow (`eco/release-2.1`, run at commit 81e475f), each file under the path it has at that commit; outside main's build and CI |
