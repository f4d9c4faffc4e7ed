Release sign-off from a clean checkout
=====================================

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

The flat margins of every port group are in the plan's budget section.
