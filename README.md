# Gourami-SBR

Gourami-SBR is the stub finder and inter-chip boundary router of a
strip-tracker front-end ASIC, in IHP SG13G2 at 120.24 MHz. It reads 256 strips
in each of two sensor layers every third cycle, finds up to eight stubs per
bunch crossing and sends them on a 36-bit port, exchanges its edge strips
with its two row neighbours, and keeps 512 crossings in eight 512x64 SRAMs for
triggered readout. The top level `gourami_sbr` holds four copies of the
hardened partition `stub_finder`.

![Routed top level gourami_sbr with its four partitions and the north band](runs/gourami_sbr.png)

The RTL is frozen, and so is the outline (5,006.40 by 1,112.58 um), as the
plan's floorplan section derives it. Both levels pass `signoff`
(`SIGNOFF PASS` in runs `signoff-4` and `top-signoff-4`). The flat timing
script still fails, so the design as a whole is not signed off; the miss is
listed below and in `signoff/pending`.

## Targets and results

The partition's figures come from run `route-5` and its sign-off
`signoff-4`, the top's from run `top-route-5` and its sign-off `top-signoff-4`,
and the flat figures from `flat-3`. The partition was built at commit
56cccc9 and the top at 6d186a1, both were signed off at 066bab1 and after,
and every run is recorded in `runs/`. The bench, coverage and mutant figures
come from CI on the same RTL.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 8.316 ns at the slow corner, 5% OCV, 0.25 ns setup uncertainty, extracted wires | WNS +0.103 ns | `signoff-4` |
| hold, partition | met at slow and fast | +0.067 ns | `signoff-4` |
| clock, top | as above | WNS +0.035 ns | `top-signoff-4` |
| hold, top | met at slow and fast | +0.074 ns | `top-signoff-4` |
| flat timing, both levels | every partition-crossing path within its budget at both corners | every partition-crossing path has positive slack at both corners; the strip inputs arrive up to 0.143 ns before the partitions' mean clock (minimum 0 ns), and 5 paths inside the top miss setup by up to 0.114 ns | `flat-3` |
| stub latency | at most 14 cycles | 14 cycles | bench `workload` |
| crossing rate | one crossing per 3 cycles | 3.0 cycles | bench `workload` |
| trigger rate | 1 MHz sustained, no event lost | 1.0088 MHz, 0 lost | bench `workload` |
| size | about 77,000 cells | 4 x 13,881 + 26,148 = 81,672 after synthesis | `signoff-4`, `top-signoff-4` |
| utilization | 52% at the start | 52.3% (check_layout) | `top-signoff-3` |
| outline | about 4.5:1, fixed at RTL freeze | 5,006.40 x 1,112.58 um (4.50:1), frozen and built | `top-signoff-4` |
| channels | at most 25 um | 20.16 between partitions, 24.48 at the ends, 18.90 under the band | `top-signoff-3` |
| scan | 4 chains a partition, 8 in the top | 4 x 397 to 398, 8 x 464 to 465; all 24 shift on the final netlists | `top-signoff-3` |
| static IR drop | 1.5% in each level, 3% in all | partition 0.074%, top 0.81% | `signoff-4`, `top-signoff-4` |
| DRC and LVS | clean with the kit's decks | both levels clean (the top without the kit's extra rules) | `signoff-4`, `top-signoff-4` |
| routing, antennas | no router violation | 0 markers at both levels | `route-5`, `top-route-5` |
| clock-pin slew | 150 ps at the typical corner | met at both levels | `signoff-4`, `top-signoff-4` |
| bench mutants | 85% of 30, and 70% of 20 in control logic | 93% (28 of 30), 85% (17 of 20) | CI |
| coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | CI |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/verification.rst`), the Python reference model
and its vector sets, the RTL of both levels at W = 7 (frozen), the
self-checking testbench with its ten runs, the constraints of both modes, and
the flow of both levels from synthesis to GDS and hand-off views under make.
Both levels pass `signoff` (`SIGNOFF PASS`), and the layout-target check,
the scan shift through all 24 chains and the four-state check pass.

Open, and listed in `signoff/pending` with its figures: flat timing across
the levels, which finds 5 paths inside the top 0.114 ns short of setup (the
top's own sign-off reads them met) and the strip inputs reaching the
partitions up to 0.143 ns before their mean clock, under the 0 ns minimum of
the partitions' input budget. Until `make signoff` passes with every project
script, the design as a whole is not signed off.

Known weaknesses:

- Five mutants survive the bench. Two show only in test mode or after a reset
  pulse that spans no clock edge (`stub_finder` reset in test mode,
  `crossing_q` never reset), and three change nothing visible at the pins in
  any run we found (the position bits of an empty slot in `stub_merge`, the
  configuration address register loading outside a write, `read_done_q` in
  `hit_pipeline`). None is proved equivalent.
- The bench checks the BC0 that changes nothing only through the model's own
  tests, since a full orbit of 3,564 crossings is too long for a bench run.
- Yosys (`read_slang`) reads a part-select write with a variable base into
  wrong logic; the RTL avoids that form (see `runs/sign-off-yosys-reading.rst`).
- The top's DRC runs without the kit's extra rules, as `signoff` does at a
  release for any design over 10,000 cells; on the top they ran for over
  75 minutes a deck in `top-signoff-1` and found nothing. The partition runs
  them.
- The top's supply feeds assume that the chip's ring meets each TopMetal2
  strap at both ends of the core and nowhere else.
- `make signoff` has not yet been run end to end from a clean checkout. The
  figures above come from the same stages run one at a time; the
  partition's routed database was kept while the repair loop of its
  detailed-route script moved, unchanged, into `flow/route_repair.tcl`.
- After routing, the partitions' flops are clocked 0.12 to 0.31 ns before
  the top's registers at the slow corner, although the balance after the
  tree left them within 0.065 ns.
- The top's setup rests on the routed ECO stage: the repair rounds in
  detailed routing stop at -0.30 ns, because their placement estimates miss
  the router's detours at the band's centre.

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
| `make signoff` | the full sign-off (`scripts/signoff_all.sh`): both levels to GDS, a recording `signoff` run and a `--release` run at each level, and the project's own checks, with each stage's time |
| `make pins` | regenerates `doc/pins.rst` from the final databases and checks the pins and the partition's budgets against the plan |
| `make check-views` | checks the hand-off views in `build/views` and reads both LEFs back |
| `make picture` | draws `runs/gourami_sbr_floorplan.png` from the top's GDS without its grid |
| `make proofs` | the equivalence proofs of the mutants that no bench run can show (`proofs/`) |
| `openroad -python scripts/calibrate_rc.py DATABASE SPEF OUTPUT` | fits the top's wire capacitance to its extraction (writes `flow/gourami_sbr.rc.tcl`) |
| `bash scripts/xcheck.sh` | the four-state reset check in Icarus |
| `python3 scripts/scan_shift.py LEVEL NETLIST [PARTITION_NETLIST]` | the scan shift simulation through every chain |
| `bash scripts/flat_timing.sh` | flat timing across both levels on sign-off's final netlists and parasitics, with the partitions' port budgets and the skew between the levels |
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
| `designs/`, `signoff/` | the sign-off configuration of both levels |
| `doc/` | plan, interface, pin assignment, integration, review and verification pages |
| `proofs/` | equivalence proofs of mutants, with the script that writes the mutated copies |
| `runs/` | the run table, run records and layout pictures |
