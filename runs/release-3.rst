Release sign-off from a clean checkout, with the clock balance at the pin's slew
================================================================================

Run ``release-3`` is ``make signoff`` from a fresh clone at commit ff395bf
with ``build/`` a new, empty link: 4 threads a flow stage, 8 for detailed
routing, ``signoff -j 6`` for the partition beside the top's build and
``-j 8`` for the top, each level with a recording run and then a
``--release`` run. It is the run that release 1.1 rests on. It differs from
``release-2`` in the clock balance between the levels only: the partition
writes its insertion at five slews on ``clk_i``, the top reads it at each
pin's slew, and the routed ECO trims the size of the last delay buffer
(``balance-1``).

::

    signoff: stub_finder build passed in 1233 s
    signoff: stub_finder record passed in 450 s
    signoff: stub_finder sign-off passed in 204 s
    signoff: gourami_sbr build passed in 3331 s
    signoff: gourami_sbr record passed in 486 s
    signoff: gourami_sbr sign-off passed in 462 s
    signoff: flat timing passed in 107 s
    signoff: layout targets passed in 4 s
    signoff: 93 minutes in all
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: every step passed

Both levels pass at the release bars, and every project check passes: both
scan shifts (4 and 24 chains), the four-state check, both floorplan checks,
the pin assignment with the budget check (``doc/pins.rst`` came out
unchanged), the hand-off views with their check, the picture, the flat
timing and the layout targets. The design is signed off on this run. ``lock``
reads N/A in a clone, which has no locked copy beside it; CI and the main
tree compare it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ``stub_finder``
     - ``gourami_sbr``
   * - synthesis, to database
     - 13 s
     - 18 s
   * - floorplan, scan, grid
     - 2 s
     - 4 s
   * - global placement, stitching, checks
     - 21 s
     - 65 s
   * - detailed placement
     - 25 s
     - 60 s
   * - clock tree
     - 33 s
     - 110 s
   * - global route
     - 134 s
     - 178 s
   * - detailed route with repair
     - 866 s
     - 1,646 s
   * - routed ECO
     - 94 s
     - 1,184 s
   * - finish, GDS, views, clock table
     - 46 s
     - 66 s
   * - sign-off, recording and release runs
     - 654 s
     - 948 s

The partition's build reproduced ``release-2``'s exactly (same figures,
same clock table as ``balance-1``). The top's detailed route reached +0.095 ns
after one repair round, where ``release-2``'s ran all four and ended at
-0.035 ns, which took 15 minutes off the stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``stub_finder``
     - ``gourami_sbr``
   * - setup WNS, slow corner
     - +0.103 ns
     - +0.344 ns
   * - hold WNS (fast corner)
     - +0.067 ns
     - +0.092 ns
   * - cell area
     - 278,260 um2
     - 543,500 um2
   * - static IR drop
     - 0.074%
     - 0.81%
   * - mean clock arrival at the registers, slow
     - 1.746 ns
     - 3.572 ns
   * - clock-pin slew, typical
     - 98 ps
     - 89 ps
   * - DRC, LVS
     - clean
     - clean
   * - mutants caught (all, control)
     - 100%, 75%
     - 96.7%, 85%
   * - coverage (lines, branches)
     - 100%, 98.7%
     - 100%, 100%

The partition's 1.746 ns is its mean arrival with its SDC's driving cell on
``clk_i``. At the top's pins, whose slew is smaller, it is less
(``balance-1``).

The tree's balance on placement estimates again moved once routed
(``u_part3`` from +0.011 to +0.310 ns), and the routed ECO closed it in two
rounds of balance. Setup rose to +0.344 ns because each of those rounds also
repairs setup to its 0.4 ns margin. ``u_part2`` ended its first balance at
0.010 ns and read 0.030 ns after routing, just over the 0.03 ns tolerance,
so the second round trimmed it again::

    route repair 1: setup 0.095 ns, hold 0.095 ns on extracted wires
    balance: u_part0 was 0.109 ns early, 1 buffers added, 0 removed, 0 trims, 0.008 ns left
    balance: u_part1 was -0.039 ns early, 0 buffers added, 1 removed, 1 trims, 0.018 ns left
    balance: u_part2 was 0.052 ns early, 0 buffers added, 0 removed, 1 trims, 0.010 ns left
    balance: u_part3 was 0.310 ns early, 4 buffers added, 0 removed, 0 trims, 0.028 ns left
    route repair 2: setup 0.245 ns, hold 0.095 ns on extracted wires
    route repair 2: u_part2 flops 0.030 ns before the top's mean at slow
    balance: u_part2 was 0.030 ns early, 0 buffers added, 0 removed, 1 trims, 0.024 ns left
    route repair 3: setup 0.344 ns, hold 0.095 ns on extracted wires
    route repair 3: u_part0 flops 0.013 ns before the top's mean at slow
    route repair 3: u_part1 flops 0.015 ns before the top's mean at slow
    route repair 3: u_part2 flops 0.022 ns before the top's mean at slow
    route repair 3: u_part3 flops -0.028 ns before the top's mean at slow
    detail route: 0 markers left

Flat timing
-----------

The flat report (sign-off's netlists and parasitics of both levels) passes
in both modes at both corners. The skew figures equal the ECO's last ones
within 1 ps::

    skew: u_part0 flops 0.014 ns before the top's registers
    skew: u_part1 flops 0.016 ns before the top's registers
    skew: u_part2 flops 0.023 ns before the top's registers
    skew: u_part3 flops -0.027 ns before the top's registers
    summary func slow: setup WNS 0.103 ns, hold WNS 0.237 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed; left out 39 constant, 4 clock, 4 unconnected
    skew: u_part0 flops -0.016 ns before the top's registers
    skew: u_part1 flops 0.005 ns before the top's registers
    skew: u_part2 flops -0.007 ns before the top's registers
    skew: u_part3 flops -0.035 ns before the top's registers
    summary func fast: hold WNS 0.067 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed; left out 39 constant, 4 clock, 4 unconnected

.. list-table::
   :header-rows: 1

   * - partition flops before the top's registers, slow
     - ``release-2``
     - ``release-3``
   * - ``u_part0``
     - +0.012 ns
     - +0.014 ns
   * - ``u_part1``
     - +0.054 ns
     - +0.016 ns
   * - ``u_part2``
     - +0.055 ns
     - +0.023 ns
   * - ``u_part3``
     - +0.023 ns
     - -0.027 ns

The worst setup path of the flat report is the partition's own (+0.103 ns).
The partition ports in ``func`` at the slow corner (slack in ns, arrival
after the partition's mean clock M, margin to the budget; scan ports carry
no data in ``func`` and only their slack is judged)::

    port             dir  pins | setup    slack     at-M   margin worst pin                    | hold     slack     at-M   margin worst pin
    cfg_addr_i       in     16 | ok       5.486    1.108    3.392 u_part0/cfg_addr_i[2]        | ok       0.997    0.338    0.338 u_part0/cfg_addr_i[0]
    cfg_data_i       in     64 | ok       5.371    1.104    3.396 u_part0/cfg_data_i[14]       | ok       0.922    0.314    0.314 u_part0/cfg_data_i[5]
    cfg_we_i         in      4 | ok       5.247    1.243    3.257 u_part3/cfg_we_i             | ok       1.337    0.584    0.584 u_part2/cfg_we_i
    crossing_i       in      4 | ok       5.366    1.148    3.352 u_part3/crossing_i           | ok       0.999    0.354    0.354 u_part0/crossing_i
    edge_skip_east_i in      4 | ok       4.483    2.034    2.466 u_part3/edge_skip_east_i     | ok        0.97    0.319    0.319 u_part0/edge_skip_east_i
    edge_skip_west_i in      4 | ok       5.851    0.534    3.966 u_part1/edge_skip_west_i     | ok       1.003    0.325    0.325 u_part0/edge_skip_west_i
    margin_east_i    in     48 | ok       6.046    0.717    3.783 u_part2/margin_east_i[12]    | ok       0.943    0.417    0.417 u_part1/margin_east_i[13]
    margin_east_o    out   168 | ok       3.939    0.855    3.461 u_part3/margin_east_o[25]    | ok       0.964    0.406    0.406 u_part2/margin_east_o[34]
    margin_west_i    in     45 | ok       6.006    0.698    3.802 u_part2/margin_west_i[12]    | ok       0.964    0.384    0.384 u_part3/margin_west_i[15]
    margin_west_o    out   168 | ok       4.083    0.763    3.553 u_part0/margin_west_o[29]    | ok       0.943    0.395    0.395 u_part2/margin_west_o[41]
    read_addr_i      in     36 | ok       5.886    0.585    3.915 u_part1/read_addr_i[0]       | ok       0.885    0.309    0.309 u_part0/read_addr_i[6]
    read_byte_i      in     16 | ok       5.628    0.793    3.707 u_part1/read_byte_i[2]       | ok        0.88    0.326    0.326 u_part3/read_byte_i[1]
    read_data_o      out    32 | ok       4.443    0.807    3.509 u_part3/read_data_o[2]       | ok       1.827    0.411    0.411 u_part3/read_data_o[6]
    read_req_i       in      4 | ok       6.011    0.493    4.007 u_part1/read_req_i           | ok       0.911    0.318    0.318 u_part0/read_req_i
    rst_ni           in      4 | ok        5.99    0.662    3.838 u_part2/rst_ni               | ok       0.963    0.423    0.423 u_part0/rst_ni
    scan_in_i        in     16 | free     0.806    5.765   -1.265 u_part0/scan_in_i[0]         | free     1.329    0.741    0.741 u_part1/scan_in_i[1]
    scan_out_o       out    16 | free     1.535    1.535    2.781 u_part3/scan_out_o[0]        | free     1.922    0.496    0.496 u_part1/scan_out_o[2]
    strip_corr_i     in    256 | ok       2.669    3.890    0.610 u_part2/strip_corr_i[47]     | ok       0.532    0.070    0.070 u_part3/strip_corr_i[0]
    strip_seed_i     in    256 | ok       2.675    3.891    0.609 u_part2/strip_seed_i[25]     | ok        0.54    0.068    0.068 u_part3/strip_seed_i[0]
    stub_count_o     out    24 | ok       4.389    0.898    3.418 u_part0/stub_count_o[0]      | ok       1.565    0.444    0.444 u_part1/stub_count_o[5]
    stub_o           out    40 | ok         4.7    0.631    3.685 u_part1/stub_o[0]            | ok       1.827    0.436    0.436 u_part3/stub_o[4]
    stub_valid_o     out     4 | ok       4.884    0.548    3.768 u_part0/stub_valid_o         | ok       1.869    0.471    0.471 u_part1/stub_valid_o
    write_addr_i     in     36 | ok       5.262    1.269    3.231 u_part3/write_addr_i[5]      | ok       0.913    0.297    0.297 u_part0/write_addr_i[7]

The flat margins of every port group are in the plan's budget section.

Not run in this record: ``make proofs`` (run on main at the next commit,
``proofs: PASS``), and the kit's extra DRC rules on the top, which
``signoff`` leaves out at a release of over 10,000 cells.
