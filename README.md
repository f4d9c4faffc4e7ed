# Gourami-SBR

Gourami-SBR is the stub finder and inter-chip boundary router of a
strip-tracker front-end ASIC, in IHP SG13G2 at 120.24 MHz. It reads 256 strips
in each of two sensor layers every third cycle, finds up to eight stubs per
bunch crossing and sends them on a 36-bit port, exchanges its edge strips
with its two row neighbours, and keeps 512 crossings in eight 512x64 SRAMs for
triggered readout. The top level `gourami_sbr` holds four copies of the
hardened partition `stub_finder`.

![Top level gourami_sbr from run release-4 (as in release-3): the four partitions with their SRAMs, and the north band's units by colour](runs/gourami_sbr_floorplan.png)

This is release 1.2: release 1.1 with ECO 1, a programmable bend cut
(register `BEND` at `0x04`, see the interface page), made as an ECO on
release 1.1's routed top. Release 1.2 is signed off on run `release-4`:
`make signoff` from a fresh clone at commit 52c5975 with an empty build
folder, recorded in `runs/release-4.rst`. All three levels pass `signoff` at
the release bars (`SIGNOFF PASS`, `--release`): the partition `stub_finder`,
the top of release 1.1 `gourami_sbr`, and the ECO level `gourami_sbr-eco`.
Every project script passes in the same run on the base and on the ECO level:
scan shift, four-state, floorplan, pins, views, flat timing and layout
targets. `signoff/pending` is empty. Commits after 52c5975 add the run's
records, documents and the picture of the ECO's cells, and drop an ECO
setting that repeated the release's value; the design, its flow and their
results are unchanged.

Release 1.1 stays buildable and signed off. Its RTL, bench and constraints are
frozen, and make rebuilds its databases from them as in its release run
(`release-3`, commit ff395bf). ECO 1 exists only as the patches in `eco/`,
which make applies to a copy of the sources, and as the ECO scripts
(`flow/eco_*.tcl`, `flow/eco_patch.py`) on the released database. The ECO
level has its own sign-off configuration (`signoff/gourami_sbr_eco.toml`,
name `gourami_sbr-eco`) with the same locked limits, a `[frozen]` table that
keeps the ports, pins, pin order, outline, placement and clock tree of
release 1.1, and its own targets. `runs/gourami_sbr_eco.png` marks the ECO's
332 new cells on the top's floorplan.

## Targets and results

Every figure comes from run `release-4` at commit 52c5975 unless its row
names another source. Release 1.1's figures are the same as in its own release
run `release-3` (commit ff395bf).

| target | specification | release 1.1 | release 1.2 (ECO level) |
|---|---|---|---|
| clock, partition | 8.316 ns at the slow corner, 5% OCV, 0.25 ns setup uncertainty, extracted wires | WNS +0.103 ns | the same partition |
| hold, partition | met at slow and fast | +0.067 ns | the same partition |
| clock, top | as above | WNS +0.344 ns | WNS +0.198 ns |
| hold, top | met at slow and fast | +0.092 ns | +0.090 ns |
| flat timing, both levels | every partition-crossing path within its budget at both corners, 0.05 ns setup margin | every path met (setup +0.103 ns, hold +0.067 ns), every port within its budget in both modes at both corners | the same figures |
| skew between the levels | each partition's flops within 0.05 ns of the top's registers | +0.014, +0.016, +0.023, -0.027 ns (slow); -0.016, +0.005, -0.007, -0.035 ns (fast) | +0.015, +0.017, +0.024, -0.026 ns (slow); -0.016, +0.006, -0.006, -0.034 ns (fast) |
| stub latency | at most 14 cycles | 14 cycles | 14 cycles |
| crossing rate | one crossing per 3 cycles | 3.0 cycles | 3.0 cycles |
| trigger rate | 1 MHz sustained, no event lost | 1.0088 MHz, 0 lost | 1.0088 MHz, 0 lost |
| size | about 77,000 cells | 4 x 13,881 + 26,148 = 81,672 after synthesis | top 26,579 after synthesis; 332 cells added and 36 removed on the layout |
| ECO targets | no start cell moved, at most 36 removed, 680 added and 1,800 nets rerouted (twice run `eco-1`'s count) | | 0 moved, 0 resized, 36 removed, 332 added, 887 nets rerouted |
| frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.1 | | unchanged beyond the 3 new flops and 36 swept gates |
| utilization | 52% at the start | 52.5% of the core (check_layout) | 52.5% |
| outline | about 4.5:1, fixed at RTL freeze | 5,006.40 x 1,112.58 um (4.50:1) | the same |
| channels | at most 25 um | 20.16 between partitions, 24.48 at the ends, 18.90 under the band | the same |
| scan | 4 chains a partition, 8 in the top, within one flop | 4 x 397 to 398, 8 x 464 to 465; all 24 shift on the final netlists | top 7 x 465 and 1 x 464; all 24 shift |
| static IR drop | 1.5% in each level, 3% in all | partition 0.074%, top 0.81% | top 0.81% |
| DRC and LVS | clean with the kit's decks | both levels clean (at the release bars, without the kit's extra rules at the top) | clean, as the top |
| routing, antennas | no router violation | 0 markers at both levels | 0 markers |
| clock-pin slew | 150 ps at the typical corner | 98 ps partition, 89 ps top | 89 ps |
| bench mutants | 85% of 30, and 70% of 20 in control logic | top 96.7% and 85%, partition 100% and 75%; each of the four survivors at the top has a decided equivalence proof (`make proofs`) | 96.7% and 85%, the same four survivors; mutants 8 and 93 proved again on the patched sources (`make gourami_sbr_eco-proofs`) |
| coverage | 90% of lines and branches | top 100% and 100%, partition 100% and 98.7% | 100% and 100% |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/verification.rst`), the pin assignment
(`doc/pins.rst`, generated, with the partner distances measured on the
release layout) and the partition's port budgets in the plan, the
integration notes (`doc/integration.rst`), the Python reference model and
its vector sets, the RTL of both levels at W = 7 (frozen), the
self-checking testbench with its twelve runs (two orbits with BC0 among
them), the proofs of the four top-level mutants that no bench run can show
(`make proofs`, six SBY proofs, all decided), the constraints of both modes,
and the flow of both levels from synthesis to GDS, the routed ECO and the
hand-off views of both levels under make.

ECO 1 is closed too: `BEND` in the interface page (marked release 1.2), the
plan's ECO section, review rows E1 to E5 with their covering runs, the
patches of the RTL, model, bench and proof harnesses in `eco/`, three new
vector sets played in four of the twelve runs, the ECO scripts on the routed
database under make with a saved database after each stage, the ECO level's
sign-off configuration with its `[frozen]` table and targets, and its views
in `build/views_eco`. The release run signs off all three levels and passes
every project script on both releases.

Nothing is open in `signoff/pending`.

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
  whole chip.
- Yosys (`read_slang`) reads a part-select write with a variable base into
  wrong logic; the RTL avoids that form (see `runs/sign-off-yosys-reading.rst`).
- The top's DRC runs without the kit's extra rules, as `signoff` does at a
  release for any design over 10,000 cells; on the top they ran for over
  75 minutes a deck in `top-signoff-1` and found nothing. The partition's
  recording run has them.
- The top's supply feeds assume that the chip's ring meets each TopMetal2
  strap at both ends of the core and nowhere else.
- The top's wire estimate uses capacitance fitted to the top's own
  extraction of run `top-route-5` (`flow/gourami_sbr.rc.tcl`); a layout
  that moves much from it should be fitted again.
- The tree's balance between the levels, made on placement estimates, moves
  by up to 0.3 ns once routed (`u_part3` in `release-3`), so the skew limit
  rests on the routed ECO's balance, which added up to four delay buffers
  a partition.
- The band registers of some partition ports lie far from their partition
  (up to 2.8 mm for `u_part3`'s `edge_skip_east_i`, 3.3 mm for a
  `read_data_o` bit). The plan's budget table now gives the distances
  measured on the release layout, and their flat margins are 2.4 ns or more.
- The lock compare reads N/A in the clean clones of `release-3` and
  `release-4`, which have no locked copy beside them; CI compares it on main.
- ECO 1 costs the top 0.15 ns of setup slack on the rank paths (+0.344 to
  +0.198 ns). The new logic reads 119 start nets through one buffer each,
  and the detailed router moved about 270 unchanged neighbours by up to
  13 um, which `nets_rerouted` counts.
- The ECO does not use the router's incremental mode, which crashed in pin
  access after the edits (`runs/eco-1.rst`). It routes globally in full after
  the edits and keeps the detailed wires of every untouched net; its judgement
  at global route reads the release's extracted wires for unchanged nets and
  read +0.43 ns where the routed result was +0.198 ns.
- Three new flops cannot fill the eight top chains equally, so seven hold
  465 flops and one 464 (the review's "all eight at 465" is not reachable).
- The survivors' proofs are not part of `make signoff`; `make proofs` and
  `make gourami_sbr_eco-proofs` passed at the commits after `release-4`.
- The ECO's repair stage (`flow/eco_repair.tcl`) repeats most of the
  release's `flow/eco.tcl`, which it could not change without touching
  release 1.1's flow.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with its
OpenROAD platform in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

The test command is `make ci`. It runs the model's tests, the flow of
`stub_finder` through global placement with the floorplan and scan check,
`signoff run --only lock,design,bench` at both levels with coverage and
mutants at the top, the same on the ECO level's patched copy with its model's
tests, the early sign-off of all three levels, and the four-state reset
check. `.ci/run` installs pytest and calls it.

| command | what it does |
|---|---|
| `make stub_finder-detail_place` | partition from synthesis to detailed placement |
| `make stub_finder-views` | the partition to GDS, with its LEF, netlist, SDC, and SPEF and Liberty for each corner |
| `make gourami_sbr-views` | the top to GDS with its views, on the routed partition's views |
| `make views` | the hand-off views of both levels in `build/views` |
| `make LEVEL-check` | the floorplan and scan check of a placed level |
| `make signoff` | the full sign-off (`scripts/signoff_all.sh`): both levels and the ECO level to GDS, a recording `signoff` run and a `--release` run at each level, and the project's own checks on the base and the ECO level, with each stage's time |
| `make gourami_sbr_eco-src` | the patched copy of the sources for ECO 1 in `build/gourami_sbr_eco/src`, with its vector sets |
| `make gourami_sbr_eco` | ECO 1 on the released top: synthesis of the patched top, the patch, placement and global route, detailed route, repair, fill, GDS and views in `build/gourami_sbr_eco` |
| `make eco-pins`, `make eco-views` | the pin page and the hand-off views (`build/views_eco`) checked on the ECO level |
| `make gourami_sbr_eco-proofs` | the proofs of mutants 8 and 93 again on the patched sources |
| `make pins` | regenerates `doc/pins.rst` from the final databases and checks the pins and the partition's budgets against the plan |
| `make check-views` | checks the hand-off views in `build/views` and reads both LEFs back |
| `make picture` | draws `runs/gourami_sbr_floorplan.png` from the top's GDS without its grid |
| `make proofs` | the equivalence proofs of the mutants that no bench run can show (`proofs/`) |
| `openroad -python scripts/calibrate_rc.py DATABASE SPEF OUTPUT` | fits the top's wire capacitance to its extraction (writes `flow/gourami_sbr.rc.tcl`) |
| `bash scripts/xcheck.sh` | the four-state reset check in Icarus |
| `python3 scripts/scan_shift.py LEVEL NETLIST [PARTITION_NETLIST]` | the scan shift simulation through every chain |
| `make flat` | flat timing across both levels on sign-off's final netlists and parasitics, with the partitions' port budgets and the skew between the levels |
| `openroad -python scripts/check_layout.py` | utilization, channels, pins, IR split and TM2.bR on the final layout |
| `$PYTHON_EXE scripts/check_offgrid.py` | the 5 nm drawing grid in the top's GDS, the kit's SRAM left out |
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
| `designs/`, `signoff/` | the sign-off configuration of both levels and the ECO level |
| `eco/` | ECO 1's patches of the RTL, model, bench and proof harnesses |
| `doc/` | plan, interface, pin assignment, integration, review and verification pages |
| `proofs/` | equivalence proofs of mutants, with the script that writes the mutated copies |
| `runs/` | the run table, run records and layout pictures |
