# Gourami-SBR

Gourami-SBR is the stub finder and inter-chip boundary router of a
strip-tracker front-end ASIC, in IHP SG13G2 at 120.24 MHz. It reads 256 strips
in each of two sensor layers every third cycle, finds up to eight stubs per
bunch crossing and sends them on a 36-bit port, exchanges its edge strips
with its two row neighbours, and keeps 512 crossings in eight 512x64 SRAMs for
triggered readout. The top level `gourami_sbr` holds four copies of the
hardened partition `stub_finder`.

![Top level gourami_sbr from run release-6: the four partitions with their SRAMs, and the north band's units by colour](runs/gourami_sbr_floorplan.png)

Release 2.0, the respin, is signed off on run `release-6` (`make signoff`
from a fresh clone at commit 9398565, 117 minutes, `runs/release-6.rst`):
`SIGNOFF PASS` with `--release` at `stub_finder` and `gourami_sbr`, and every
project script passed (scan shift through all 24 chains, four-state reset,
floorplan and scan checks, pin page, hand-off views, layout picture, flat
timing with the budgets, the skew limit and the setup margin at both corners
in both modes, and the layout targets with the spare figures). The bend cut
of ECO 1 (register `BEND` at `0x04`, see the interface page) is part of the
RTL, the bench, the model and the proofs, and both levels carry spare cells
for a later change on the metal and via layers only
(`runs/gourami_sbr_spares.png` marks them). The tree stage balances the
partitions' clocks on a clock wire estimate fitted to extraction, at both
corners. The commits after 9398565 add only `make clock-figures` and
documents, so main builds the same layout. One target of the respin is not met and is listed in
`signoff/pending`: the routed balance still edits after routing (see Open).

Release 1.2 (release 1.1 with ECO 1 on its routed top) stays signed off on
run `release-4` (commit 52c5975). Releases 1.1 and 1.2 are reproducible from
commit 92e1480, where `make signoff` rebuilds release 1.1 from its frozen
sources, makes ECO 1 on its routed top and signs off all three levels.

## Targets and results

The release 2.0 column comes from run `release-6` (commit 9398565) and the
release 1.2 column from run `release-4` (commit 52c5975), unless a row names
another source.

| target | specification | release 2.0 (`release-6`) | release 1.2 (`release-4`) |
|---|---|---|---|
| clock, partition | 8.316 ns at the slow corner, 5% OCV, 0.25 ns setup uncertainty, extracted wires | WNS +0.188 ns | +0.103 ns |
| hold, partition | met at slow and fast | +0.092 ns | +0.067 ns |
| clock, top | as above | WNS +0.353 ns | +0.198 ns (ECO level) |
| hold, top | met at slow and fast | +0.062 ns | +0.090 ns |
| flat timing, both levels | every partition-crossing path within its budget at both corners, 0.05 ns setup margin | setup +0.188 ns, hold +0.062 ns, every port within its budget in both modes at both corners | setup +0.103 ns, hold +0.067 ns, every port within its budget |
| skew between the levels | each partition's flops within 0.05 ns of the top's registers | +0.010, -0.014, +0.021, +0.025 ns slow; +0.008, -0.015, +0.004, +0.010 ns fast | +0.015, +0.017, +0.024, -0.026 ns slow; -0.016, +0.006, -0.006, -0.034 ns fast |
| routed balance | no edit after routing | missed: added 1 buffer at `u_part0`, 4 resizes at `u_part0` and `u_part1` (pending) | added 5 buffers, removed 1, 3 resizes (release 1.1's top) |
| stub latency | at most 14 cycles | 14 cycles | 14 cycles |
| crossing rate | one crossing per 3 cycles | 3.0 cycles | 3.0 cycles |
| trigger rate | 1 MHz sustained, no event lost | 1.0088 MHz, 0 lost | 1.0088 MHz, 0 lost |
| size | about 77,000 cells | 4 x 13,881 + 26,579 = 82,103 after synthesis | the same RTL |
| spare cells | every cell of the partition and of the top's band within 250 um of a module, at most 0.4 point of utilization | partition 17 modules (232.9 um), top 30 (238.0 um), 0.35 point | none |
| utilization | 52% at the start, within 1 point | 52.9% | 52.5% |
| outline | about 4.5:1, fixed at RTL freeze | 5,006.40 x 1,112.58 um (4.50:1) | the same |
| channels | at most 25 um | 20.16 between partitions, 24.48 at the ends, 18.90 under the band | the same |
| scan | 4 chains a partition, 8 in the top, within one flop | 4 x 402, 8 x 468 to 469; all 24 shift | 4 x 397 to 398, 7 x 465 and 1 x 464; all 24 shift |
| static IR drop | 1.5% in each level, 3% in all | partition 0.07%, top 0.87% | 0.074%, 0.81% |
| DRC and LVS | clean with the kit's decks | both levels clean (without the kit's extra rules at the top) | the same |
| routing, antennas | no router violation | 0 markers at both levels | 0 markers |
| clock-pin slew | 150 ps at the typical corner | 110 ps partition, 64 ps top | 98 ps, 89 ps |
| bench mutants | 85% of 30, and 70% of 20 in control logic | top 96.7% and 85%, partition 100% and 75%; each of the four survivors at the top has a decided proof (`make proofs`) | the same |
| coverage | 90% of lines and branches | top 100% and 100%, partition 100% and 98.7% | the same |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/verification.rst`), the pin assignment
(`doc/pins.rst`, generated, with the partner distances measured on the
layout of `release-6`) and the partition's port budgets in the plan, the
integration notes (`doc/integration.rst`), the Python reference model and its
vector sets, the RTL of both levels with the bend cut, the self-checking
testbench with its twelve runs, four of which play a bend cut set after their
own, the proofs of the four top-level mutants that no bench run can show
(`make proofs`), the constraints of both modes, and the flow of both levels
from synthesis to GDS with spare cells, the routed ECO stage and the hand-off
views with a spare table per level. The review rows R1 to R5 of the respin
are in the review page with their covering runs. Release 2.0's
clean-checkout `make signoff` (run `release-6`) passed at both levels with
every project script, so the flat skew limit that `release-5` missed at
`u_part0` is met. The top's clock figures for the integration notes come
from `make clock-figures` on that run. The ECO scripts (`flow/eco.mk`) run on any routed
release of either level and list its spares (`make eco-spares`); on release
1.1's top with the merged sources they made ECO 1 again with the same cells
and slack (run `eco-2`).

Open:

- The routed balance still edits. In `release-6` the tree stage's balance
  moved by up to 0.076 ns at the slow corner once routed (`u_part0`), against
  0.30 ns in release 1.2, and the routed balance added one buffer and made
  four resizes at two partitions. Three trials of the clock fix (run
  `clock-1`) left 0.028 to 0.034 ns; the causes left are coupling on single
  hops and Metal5 on some clock wires. Listed in `signoff/pending`.
- The metal-only change's own flow (mapping a change onto spares only, judged
  by a `[frozen]` table that keeps `base_layers`) is planned and not built.

Known weaknesses:

- Mutant 111 (`read_done_q` in `hit_pipeline` inverted, in `u_part2`) is
  covered by three proofs that meet at the hit pipeline. The step that joins
  them (the held rows reach the pins only through band 2 and the readout) is
  read from the RTL, not proved, and nothing is checked before the first
  reset or through the scan chains. Its earlier whole-path proof
  (`make proof-read_done`) stays undecided after an hour. Mutant 95 is
  proved in both modes under two rules of the interface's Reset section (a
  test-mode reset spans a clock edge, `test_mode_i` changes only in reset or
  after R+1), with `scan_en_i` held at 0.
- The proofs cover the part of the chip that each mutant can reach, not the
  whole chip, and they are not part of `make signoff`; `make proofs` passed on
  the merged sources.
- Yosys (`read_slang`) reads a part-select write with a variable base into
  wrong logic; the RTL avoids that form (see `runs/sign-off-yosys-reading.rst`).
- The top's DRC runs without the kit's extra rules, as `signoff` does at a
  release for any design over 10,000 cells; on the top they ran for over
  75 minutes a deck in `top-signoff-1` and found nothing. The partition's
  recording run has them.
- The top's supply feeds assume that the chip's ring meets each TopMetal2
  strap at both ends of the core and nowhere else.
- The top's signal wire estimate uses capacitance fitted to the extraction of
  run `top-route-5` (`flow/gourami_sbr.rc.tcl`), and its clock wire estimate
  a resistance fitted to `release-4`'s routed tree (`cts(wire_rc)`).
- The band registers of some partition ports lie far from their partition
  (up to 2.9 mm for `u_part3`'s `edge_skip_east_i`). The pin page gives the
  distances measured on the layout of `release-6`.
- The lock compare reads N/A in the clean clones of the release runs, which
  have no locked copy beside them; CI compares it on main.
- The spare flops are not don't-touch, because the tree builder stops on a
  don't-touch sink and hold repair on a chain net into one (RSZ-3009); their
  fixed place holds them, and the layout check fails on any change of master,
  place or tie. Repair may still buffer the chain nets into and out of them.
- The spare tie nets and gates are don't-touch, so a metal-only change must
  clear that flag before it rewires a spare (ODB-0370 and ODB-0372 otherwise).
- The top's detailed route took 53 minutes in `release-6`: its routed
  repair ran all five rounds, each swapping the pins of one gate on the path
  into `u_sort.stub_o[30]`, which the estimate read at +0.09 to +0.15 ns and
  the extraction after rerouting at -0.020 to -0.004 ns, so the stop after a
  round that changes nothing never applied (in run `respin-3`, from
  `release-5`'s global route, the stage met its target in three rounds and
  37 minutes). Leaving pin swaps out after the first round was not tried.
- The top's typical Liberty view gives `clk_i` a minimum clock tree path
  (rise 1.955 ns) above its maximum (0.953 ns): `write_timing_model` takes
  the partitions' clock pins as sinks for some figures and a top register for
  that one. The view's setup, hold and clock-to-output arcs are traced from
  `clk_i` on their own and do not read these attributes, but they were not
  compared with flat timing; the integration notes give the mean clock
  arrival to balance on.
- The routed ECO stopped once in a trial (run `respin-1`) with `GRT-0703`
  while the old routed balance took a delay buffer off a partition's pin; the
  balance now removes one only when the flops lie half a buffer late, and the
  step was not traced further.
- ECO 1 as made on release 1.1 cost that top 0.15 ns of setup slack, and the
  ECO scripts route globally in full after their edits, because the router's
  incremental mode crashed in pin access (`runs/eco-1.rst`).

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with its
OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

The test command is `make ci`. It runs the model's tests, the flow of
`stub_finder` through global placement with the floorplan and scan check,
`signoff run --only lock,design,bench` at both levels with coverage and
mutants at the top, the early sign-off of both levels, and the four-state
reset check. `.ci/run` installs pytest and calls it.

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
| `make pins` | regenerates `doc/pins.rst` from the final databases, checks the pins and the partition's budgets against the plan, and fails if a pin moved from the committed page |
| `make check-views` | checks the hand-off views in `build/views`, their spare tables, and reads both LEFs back |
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
| `proofs/` | equivalence proofs of mutants, with the script that writes the mutated copies |
| `runs/` | the run table, run records and layout pictures |
