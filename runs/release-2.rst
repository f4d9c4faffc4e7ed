Release sign-off from a clean checkout
======================================

Run ``release-2`` is ``make signoff`` from a fresh clone at commit 66b1125
with ``build/`` a new, empty link: 4 threads a flow stage, 8 for detailed
routing, ``signoff -j 6`` for the partition beside the top's build and
``-j 8`` for the top. Each level had a recording ``signoff`` run and then a
``--release`` run, since a release compares its figures with the record. It
is the run that release 1.0 rests on. It differs from ``release-1`` in the
routed ECO only: repair runs on until setup has 0.05 ns, and the balance may
take a late partition's delay buffers off.

::

    signoff: stub_finder build passed in 1281 s
    signoff: stub_finder record passed in 451 s
    signoff: stub_finder sign-off passed in 201 s
    signoff: gourami_sbr build passed in 3967 s
    signoff: gourami_sbr record passed in 449 s
    signoff: gourami_sbr sign-off passed in 469 s
    signoff: flat timing FAILED in 110 s, see build/signoff_all/flat_timing.log
    signoff: 104 minutes in all
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels pass at the release bars. ``lock`` reads N/A in a clone, which
has no locked copy beside it; CI and the main tree compare it. Every project
check passed but flat timing: both scan shifts (4 and 24 chains), the
four-state check, both floorplan checks, the pin assignment with the budget
check, the hand-off views with their check, the picture and the layout
targets.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ``stub_finder``
     - ``gourami_sbr``
   * - synthesis, to database
     - 14 s
     - 18 s
   * - floorplan, scan, grid
     - 2 s
     - 4 s
   * - global placement, stitching, checks
     - 21 s
     - 58 s
   * - detailed placement
     - 28 s
     - 59 s
   * - clock tree
     - 35 s
     - 111 s
   * - global route
     - 147 s
     - 179 s
   * - detailed route with repair
     - 895 s
     - 2,552 s
   * - routed ECO
     - 95 s
     - 915 s
   * - finish, GDS, views
     - 34 s
     - 67 s
   * - sign-off, recording and release runs
     - 652 s
     - 918 s

The partition's sign-off runs while the top builds, so the whole takes 104
minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``stub_finder``
     - ``gourami_sbr``
   * - setup WNS, slow corner
     - +0.103 ns
     - +0.123 ns
   * - hold WNS (fast corner)
     - +0.067 ns
     - +0.091 ns
   * - cell area
     - 278,260 um2
     - 543,618 um2
   * - static IR drop
     - 0.074%
     - 0.81%
   * - mean clock arrival at the registers, slow
     - 1.746 ns
     - 3.589 ns
   * - clock-pin slew, typical
     - 98 ps
     - 88 ps
   * - DRC, LVS
     - clean
     - clean
   * - mutants caught (all, control)
     - 100%, 75%
     - 96.7%, 85%
   * - coverage (lines, branches)
     - 100%, 98.7%
     - 100%, 100%

The top's routed ECO closed in three rounds::

    route repair 1: setup -0.035 ns, hold 0.094 ns on extracted wires
    route repair 1: u_part1 flops -0.074 ns before the top's mean at slow
    balance: u_part0 was 0.170 ns early, 2 buffers added, 0 removed, -0.025 ns left
    balance: u_part1 was -0.074 ns early, 0 buffers added, 1 removed, 0.025 ns left
    balance: u_part3 was 0.187 ns early, 2 buffers added, 0 removed, -0.011 ns left
    route repair 2: setup 0.020 ns, hold 0.094 ns on extracted wires
    route repair 3: setup 0.123 ns, hold 0.094 ns on extracted wires
    detail route: 0 markers left

Flat timing
-----------

The flat report (sign-off's netlists and parasitics of both levels) meets
every path and every partition budget in both modes at both corners, and
misses the skew limit on two partitions by 4 and 5 ps::

    skew: u_part0 flops 0.012 ns before the top's registers
    skew: u_part1 flops 0.054 ns before the top's registers
    FAIL: u_part1 flops lie 0.054 ns from the top's registers, over 0.050 ns
    skew: u_part2 flops 0.055 ns before the top's registers
    FAIL: u_part2 flops lie 0.055 ns from the top's registers, over 0.050 ns
    skew: u_part3 flops 0.023 ns before the top's registers
    summary func slow: setup WNS 0.103 ns, hold WNS 0.237 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed
    summary func fast: hold WNS 0.067 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed

The ECO read the same partitions at +0.024 and +0.024 ns. Its view adds the
partition's own mean flop arrival to the clock pin's arrival, and the
partition measures that mean with its SDC's ``sg13g2_buf_4`` driving
``clk_i`` (1.746 ns). Measured again with ``sg13g2_buf_8``, the top's delay
buffer, it is 1.724 ns, and the flat figure lies 0.03 ns above the ECO's on
every partition in ``release-1`` and here. With one delay buffer worth about
0.1 ns, the balance leaves up to 0.05 ns, so the offset pushes two partitions
just over. The mend is to measure the partition's insertion with the top's
buffer on its clock pin; it has not been run, and the miss stands in
``signoff/pending``. The worst setup path of the flat report is the
partition's own (+0.103 ns); the top's is +0.123 ns.

The partition ports in ``func`` at the slow corner (``make flat``; slack in
ns, arrival after the partition's mean clock M, margin to the budget; scan
ports carry no data in ``func`` and only their slack is judged)::

    port             dir  pins | setup    slack     at-M   margin worst pin                    | hold     slack     at-M   margin worst pin
    cfg_addr_i       in     16 | ok       5.493    1.099    3.401 u_part0/cfg_addr_i[2]        | ok       0.992    0.334    0.334 u_part0/cfg_addr_i[0]
    cfg_data_i       in     64 | ok       5.377    1.118    3.382 u_part0/cfg_data_i[14]       | ok       0.916    0.310    0.310 u_part0/cfg_data_i[5]
    cfg_we_i         in      4 | ok       5.217    1.268    3.232 u_part3/cfg_we_i             | ok       1.328    0.589    0.589 u_part2/cfg_we_i
    crossing_i       in      4 | ok       5.388    1.140    3.360 u_part3/crossing_i           | ok       0.973    0.335    0.335 u_part0/crossing_i
    edge_skip_east_i in      4 | ok        4.45    2.073    2.427 u_part3/edge_skip_east_i     | ok       0.949    0.306    0.306 u_part0/edge_skip_east_i
    edge_skip_west_i in      4 | ok        5.83    0.561    3.939 u_part1/edge_skip_west_i     | ok       0.993    0.318    0.318 u_part0/edge_skip_west_i
    margin_east_i    in     48 | ok       6.045    0.699    3.801 u_part2/margin_east_i[12]    | ok       0.953    0.383    0.383 u_part0/margin_east_i[13]
    margin_east_o    out   168 | ok       3.973    0.861    3.455 u_part3/margin_east_o[25]    | ok       0.962    0.406    0.406 u_part2/margin_east_o[34]
    margin_west_i    in     45 | ok       6.015    0.736    3.764 u_part1/margin_west_i[12]    | ok       0.962    0.401    0.401 u_part3/margin_west_i[15]
    margin_west_o    out   168 | ok       4.048    0.766    3.550 u_part0/margin_west_o[13]    | ok       0.953    0.395    0.395 u_part2/margin_west_o[41]
    read_addr_i      in     36 | ok       5.838    0.634    3.866 u_part1/read_addr_i[0]       | ok       0.876    0.304    0.304 u_part0/read_addr_i[6]
    read_byte_i      in     16 | ok       5.588    0.836    3.664 u_part1/read_byte_i[2]       | ok       0.932    0.373    0.373 u_part3/read_byte_i[1]
    read_data_o      out    32 | ok       4.459    0.762    3.554 u_part3/read_data_o[2]       | ok       1.798    0.411    0.411 u_part3/read_data_o[6]
    read_req_i       in      4 | ok       5.973    0.534    3.966 u_part1/read_req_i           | ok       0.897    0.310    0.310 u_part0/read_req_i
    rst_ni           in      4 | ok       5.972    0.681    3.819 u_part2/rst_ni               | ok       0.958    0.420    0.420 u_part0/rst_ni
    scan_in_i        in     16 | free     0.846    5.748   -1.248 u_part0/scan_in_i[3]         | free     1.337    0.751    0.751 u_part2/scan_in_i[1]
    scan_out_o       out    16 | free     1.591    1.543    2.773 u_part3/scan_out_o[0]        | free     1.829    0.493    0.493 u_part1/scan_out_o[2]
    strip_corr_i     in    256 | ok       2.656    3.905    0.595 u_part2/strip_corr_i[47]     | ok       0.553    0.090    0.090 u_part0/strip_corr_i[0]
    strip_seed_i     in    256 | ok       2.662    3.906    0.594 u_part2/strip_seed_i[25]     | ok       0.562    0.088    0.088 u_part0/strip_seed_i[0]
    stub_count_o     out    24 | ok       4.444    0.903    3.413 u_part0/stub_count_o[0]      | ok       1.559    0.444    0.444 u_part1/stub_count_o[5]
    stub_o           out    40 | ok        4.69    0.628    3.688 u_part1/stub_o[0]            | ok       1.783    0.436    0.436 u_part3/stub_o[4]
    stub_valid_o     out     4 | ok       4.893    0.547    3.769 u_part0/stub_valid_o         | ok       1.827    0.471    0.471 u_part1/stub_valid_o
    write_addr_i     in     36 | ok        5.24    1.295    3.205 u_part3/write_addr_i[5]      | ok       0.907    0.293    0.293 u_part0/write_addr_i[7]

and at the fast corner::

    port             dir  pins | hold     slack     at-M   margin worst pin
    cfg_addr_i       in     16 | ok       0.328    0.110    0.110 u_part0/cfg_addr_i[0]
    cfg_data_i       in     64 | ok       0.306    0.100    0.100 u_part0/cfg_data_i[5]
    cfg_we_i         in      4 | ok       0.465    0.218    0.218 u_part2/cfg_we_i
    crossing_i       in      4 | ok       0.328    0.110    0.110 u_part0/crossing_i
    edge_skip_east_i in      4 | ok       0.319    0.100    0.100 u_part0/edge_skip_east_i
    edge_skip_west_i in      4 | ok       0.328    0.101    0.101 u_part0/edge_skip_west_i
    margin_east_i    in     48 | ok       0.354    0.142    0.142 u_part0/margin_east_i[13]
    margin_east_o    out   168 | ok       0.354    0.172    0.172 u_part2/margin_east_o[34]
    margin_west_i    in     45 | ok       0.354    0.158    0.158 u_part3/margin_west_i[15]
    margin_west_o    out   168 | ok       0.354    0.166    0.166 u_part2/margin_west_o[41]
    read_addr_i      in     36 | ok       0.293    0.097    0.097 u_part0/read_addr_i[6]
    read_byte_i      in     16 | ok       0.314    0.122    0.122 u_part3/read_byte_i[1]
    read_data_o      out    32 | ok       0.739    0.168    0.168 u_part3/read_data_o[6]
    read_req_i       in      4 | ok       0.302    0.101    0.101 u_part0/read_req_i
    rst_ni           in      4 | ok       0.332    0.148    0.148 u_part0/rst_ni
    scan_in_i        in     16 | free     0.475    0.273    0.273 u_part2/scan_in_i[1]
    scan_out_o       out    16 | free     0.703    0.188    0.188 u_part1/scan_out_o[2]
    strip_corr_i     in    256 | ok       0.181    0.026    0.026 u_part3/strip_corr_i[0]
    strip_seed_i     in    256 | ok       0.184    0.025    0.025 u_part3/strip_seed_i[0]
    stub_count_o     out    24 | ok       0.583    0.181    0.181 u_part1/stub_count_o[5]
    stub_o           out    40 | ok       0.664    0.177    0.177 u_part3/stub_o[4]
    stub_valid_o     out     4 | ok       0.733    0.187    0.187 u_part1/stub_valid_o
    write_addr_i     in     36 | ok       0.306    0.094    0.094 u_part0/write_addr_i[7]

The flat margins of every port group are in the plan's budget section.
