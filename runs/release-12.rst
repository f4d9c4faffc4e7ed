Release run of release 3.0 after run release-11's three fixes
=============================================================

Run ``release-12`` is ``make signoff`` from a fresh clone at commit 106f2d3
(release-11's tree with the routed repair's extracted hold pass, the repair
of design limits after the tree with the test ports' case analysis lifted,
and firm cells kept firm through the antenna repair) with ``build/`` a new,
empty link: 4 threads a flow stage, 8 for detailed routing, ``signoff -j 6``
for the partition and ``-j 8`` for the top. It took 117 minutes. Both levels
were signed off at the release bars; of the project's checks, all passed but
the layout targets, which failed on utilization::

    signoff: stub_finder build passed in 1896 s
    signoff: stub_finder sign-off passed in 333 s
    signoff: gourami_sbr build passed in 4084 s
    signoff: gourami_sbr sign-off passed in 438 s
    signoff: drawing grid passed in 488 s
    signoff: flat timing passed in 103 s
    signoff: layout targets FAILED in 5 s, see build/signoff_all/layout_targets.log
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults

Figures by level
----------------

Sign-off's figures (``build/signoff/LEVEL/report.json``, copied into
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``stub_finder``
     - ``gourami_sbr``
   * - power on the workload, typical corner
     - 16.09 mW
     - 100.25 mW (goal at most 126.9 mW)
   * - of it: clock, sequential, combinational, macro
     - 8.42, 3.75, 1.58, 2.33 mW
     - 20.23, 10.76, 4.90, 64.37 mW (the macros are the four
       partitions)
   * - setup WNS, functional mode, slow corner
     - +0.052 ns
     - +0.349 ns
   * - hold WNS (worst over corners and modes, at fast)
     - +0.077 ns
     - +0.024 ns
   * - clock slew at the registers
     - 87 ps
     - 89 ps
   * - static IR drop, worst rail
     - 0.067% (0.81 mV, VDD)
     - 0.681% (8.17 mV, VSS; VDD 7.47 mV)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - cells after synthesis, placed cells
     - 13,473; 19,208
     - 19,928; 28,908
   * - cell area
     - 289,916 um2
     - 543,906 um2
   * - lines, branches, mutants, control mutants
     - 100%, 100%, 96.7%, 75%
     - 100%, 100%, 100%, 70%

Power falls from release 2.1's 141.07 mW to 100.25 mW, 28.9% less: the
partitions from 22.25 mW to 16.09 mW each, and the top's own logic from
52.07 mW to 35.88 mW.

Routing and repair
------------------

The partition's detailed route stage took 1,323 s and two repair rounds
(route repair 1: setup -0.056 ns, hold +0.007 ns; after round 2: +0.052 ns,
+0.067 ns), and its routed ECO found nothing to repair.

The top's detailed route stage took 2,160 s and two repair rounds, so the
routed repair's target of two rounds was met at both levels::

    route repair 1: setup 0.055 ns, hold -0.016 ns on extracted wires
    extracted hold: 17 pins miss hold
    route repair 1: 597 nets to route again
    route repair 2: setup 0.054 ns, hold -0.007 ns on extracted wires
    extracted hold: 1 pins miss hold
    route repair 2: 24 nets to route again
    route repair 3: setup 0.054 ns, hold 0.013 ns on extracted wires
    detail route: 0 markers left

The extracted hold pass put 17 delay cells (15 ``sg13g2_buf_1``, 2
``sg13g2_dlygate4sd1_1``) in front of scan and data pins in the first round
and one ``sg13g2_buf_1`` in the second; 17 of the 18 pins were scan inputs
(SCD) of the top's own registers, the other a D pin in ``u_merge``. The routed ECO (502 s) ran the routed balance and one
repair round, and ended at +0.349 ns setup and +0.013 ns hold on its
extracted wires.

The repair of design limits after the tree, now with the test ports' case
analysis lifted, found two slew violations and buffered them; no slew miss
remained at sign-off.

Clock balance
-------------

The tree stage put every partition's flops within 0.019 ns of the top's
registers at slow and 0.026 ns at fast on its estimate. Once routed they
were 0.041 ns (``u_part0``), 0.069, 0.019 and 0.022 ns early at slow, and
the routed balance trimmed one delay buffer at ``u_part0`` and one at
``u_part1``::

    balance: u_part0 was 0.041 ns early, 0 buffers added, 0 removed, 1 trims, -0.013 ns left
    balance: u_part1 was 0.069 ns early, 0 buffers added, 0 removed, 1 trims, 0.014 ns left

So the target of no edit after routing is missed again (listed in
``signoff/pending``). Flat timing then found each partition's flops
-0.011, +0.015, +0.020 and +0.023 ns before the top's registers at slow and
+0.009, +0.026, +0.004 and +0.008 ns at fast, within the 0.05 ns limit.

The project's checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - pass: the top's 8 chains of 477 and the partitions' 16 chains of
       403 and 404 shift; the partition alone its 4 chains
   * - four-state reset check, tag check switch mutants, register compare
     - pass (register compare 12 of 12 runs equal)
   * - floorplan checks, pin assignment, hand-off views, layout picture
     - pass; ``make check-views`` afterwards: VIEWS PASS (0 misses)
   * - drawing grid
     - pass: no off-grid marker in either level's whole GDS
   * - flat timing
     - pass: setup +0.051 ns, hold +0.100 ns at slow and +0.024 ns at
       fast; 1,265 crossing pins, none over its bound, none untimed
   * - layout targets
     - FAIL on utilization: 53.3% of the 5.447 mm2 core against 52%
       within 1 point. Every other figure passed: channels, pins, IR drop
       (0.07% and 0.68%), TM2.bR, spare distances (229.9 um and 235.0 um
       at most), the spare budget (0.35 point) and every spare cell kept
       in place and fixed

Utilization. The layout check counts each level's cell area (fill and
decap out) and the SRAMs over the top's core. Measured on this run's
databases at each stage (same counting)::

    2_floorplan:    top 313448 um2, partition 170686 um2, 40.33%
    6_detail_place: top 448008 um2, partition 243257 um2, 48.13%
    7_cts:          top 530289 um2, partition 284046 um2, 52.64%
    final:          top 543906 um2, partition 289916 um2, 53.32%

The tree stage adds 4.5 points, most of it clock buffers: 703
``sg13g2_buf_16`` in each partition (31,888 um2) and 1,380 in the top
(62,597 um2), 3.5 points in all, with the gate balance's delay chains. The
same counting on run ``release-11``'s cell areas in the run table gives
53.3% too; that run's record did not list it. The check stays as it is and
the miss is listed.

Stage times (s)
---------------

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - tree
     - global route
     - detailed route
     - routed ECO
     - finish to views
   * - ``stub_finder``
     - 16
     - 60
     - 216
     - 130
     - 1,323
     - 90
     - 56
   * - ``gourami_sbr``
     - 17
     - 95
     - 1,030
     - 212
     - 2,160
     - 502
     - 61

What failed or was not checked
------------------------------

- The layout targets, on utilization (53.3%, 0.3 point over the bound).
- The routed balance's target of no edit after routing (two trims).
