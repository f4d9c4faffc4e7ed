# Gourami-SBR

Gourami-SBR is the stub finder and inter-chip boundary router of a
strip-tracker front-end ASIC, in IHP SG13G2 at 120.24 MHz. It reads 256 strips
in each of two sensor layers every third cycle, finds up to eight stubs per
bunch crossing and sends them on a 36-bit port, exchanges its edge strips
with its two row neighbours, and keeps 512 crossings in eight 512x64 SRAMs for
triggered readout. The top level `gourami_sbr` holds four copies of the
hardened partition `stub_finder`.

![Routed top level gourami_sbr with its four partitions and the north band](runs/gourami_sbr.png)

## Targets and results

Placement figures come from commit 31a2ead, the routed figures from runs
`route-3` (partition) and `top-route-2` (top) of commit 17b211c, the
partition's sign-off run from commit 734b04f, and the bench and mutant
figures from CI. The routed timing is the flow's own, on wires extracted with
the kit's rules; the top's full sign-off has not been run.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 8.316 ns, slow corner, 5% OCV, 0.25 ns setup uncertainty, extracted wires | WNS -0.373 ns on the read byte select | `route-3` |
| hold, partition | met at slow and fast | met (+0.10 ns at fast) | `route-3` |
| clock, top | as above | WNS -0.001 ns | `top-route-2` |
| hold, top | met at slow and fast | met (+0.06 ns at fast) | `top-route-2` |
| stub latency | at most 14 cycles | 14 cycles | bench `workload` |
| crossing rate | one crossing per 3 cycles | 3.0 cycles | bench `workload` |
| trigger rate | 1 MHz sustained, no event lost | 1.0088 MHz, 0 lost | bench `workload` |
| size | about 77,000 cells | 4 x 13,921 + 26,125 = 81,809 after synthesis (75,189 without ABC buffers) | `place-2` |
| starting utilization | 52% | 49.9% at placement | `place-2` |
| outline | about 4.5:1 | planned die 4,776.96 x 1,059.66 um; routed with a 56-row band, 4,776.96 x 1,120.14 um (4.26:1) | `top-route-2` |
| channels | at most 25 um | 20.16 between partitions, 24.96 at the ends, 18.90 under the band | `place-2` |
| scan | 4 chains a partition, 8 in the top, about 500 flops each | 4 x 389 to 390, 8 x 464 to 465; all 24 shift | `place-2` |
| static IR drop | 1.5% in each level, 3% in all | partition passes its 1.5%; top not measured | `signoff-1` |
| DRC and LVS | clean with the kit's decks | partition clean; top not run | `signoff-1` |
| routing | no router violation, antennas clean | 0 markers at both levels; placement, macros, grid, routing and antenna checks pass at both | `route-3`, `top-route-2` |
| clock-pin slew | 150 ps at the typical corner | partition 176 ps on 8 pins | `route-3` |
| bench mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 17 of 20 | CI |
| coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | CI |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/verification.rst`), the Python reference model
and its vector sets, the full RTL of both levels at W = 7, the self-checking
testbench with its ten runs, the constraints of both modes, and the flow of
both levels through clock tree, routing, GDS and views.

Open, and listed in `signoff/pending`: the partition's read byte select
(-0.373 ns) and clock-pin slew; the full sign-off of the top; flat timing
across the levels with extracted parasitics; the layout targets on the routed
top; and RTL freeze with the outline from the measured areas, since the top's
band had to grow from 40 to 56 rows. The design is not signed off.

Known weaknesses:

- The partition's read byte select crosses the SRAM stack in one cycle and
  misses by 0.37 ns after routing; it needs a second register stage.
- The top meets setup with no margin, and the scan inputs of the end
  partitions run about 2 mm from the scan pins at the centre.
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
- The scan shift simulation ran on the placed netlists, before the clock tree.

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
| `make stub_finder-abstract` | the partition's LEF and one Liberty view per corner |
| `make gourami_sbr-detail_place` | the top, placed with the partition's abstract |
| `make LEVEL-check` | the floorplan and scan check of a placed level |
| `bash scripts/xcheck.sh` | the four-state reset check in Icarus |
| `bash scripts/signoff_all.sh` | the full sign-off: both levels to GDS, `signoff` at both levels and the project's own checks |
| `python3 scripts/scan_shift.py LEVEL NETLIST [PARTITION_NETLIST]` | the scan shift simulation through every chain |
| `bash scripts/flat_timing.sh` | flat timing across both levels from final netlists and SPEF |
| `openroad -python scripts/check_layout.py` | utilization, channels, pins, IR split and TM2.bR on the final layout |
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
| `doc/` | plan, interface, review and verification pages |
| `runs/` | the run table, run records and layout pictures |
