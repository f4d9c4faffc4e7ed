Flat timing on sign-off's parasitics, and where the estimates went wrong
=========================================================================

Run ``flat-4`` repeated the flat timing of ``flat-3`` on the same layouts
(top ``top-route-5``, partition ``route-5``), reading sign-off's own netlists
and parasitics from ``top-signoff-4`` and ``signoff-4`` (``scripts/flat_timing.sh``,
OpenSTA, 4 threads, commit f0b9477). It was made to find out why
``flat-3`` and the top's sign-off disagreed, and it settled three causes.

Liberty, not extraction
-----------------------

``flat-3`` read u_merge to u_sort 0.114 ns short, and sign-off read the same
path +0.035 ns. The two SPEFs of one net on it (``merge_stub[51]``, 6
resistors) hold the same capacitance to 1% and resistance 11% apart: the
flow scaled resistance by 1.11 at the slow corner, where sign-off keeps it
nominal and scales capacitance by 1.12 (``*C_UNIT 1.12 PF``). Read on
sign-off's SPEF, the flat path was still worse, -0.138 ns. The path report
showed the same cells and loads with every cell 2 to 7% slower: the script
read the kit's Liberty from ``libs.ref``, which is another release than the
platform's Liberty that the flow and sign-off read. On the platform's Liberty
the flat slack equals sign-off's to the picosecond::

    flat-3, flow SPEF, libs.ref       worst setup: -0.114 ns at u_sort.rank_q[23]
    sign-off SPEF, libs.ref           worst setup: -0.138 ns at u_sort.rank_q[23]
    sign-off SPEF, platform Liberty   summary func slow: setup WNS 0.035 ns, hold WNS 0.237 ns
    top-signoff-4, setup.rpt          0.0348   slack (MET)

The flat script now reads sign-off's netlists and parasitics and the
platform's Liberty, and the flow extracts as sign-off does.

Strip inputs and the hold bound
-------------------------------

The partition's constraints count their input delays from a reference
register's clock, which is its early arrival in a hold check. ``flat-3`` bound
the hold arrival by the mean of the middle arrivals, 0.17 to 0.19 ns later, so
the strip inputs read 0.143 ns early. Bound by the mean early arrival, as the
plan's budget section now says, they are within budget:

.. list-table::
   :header-rows: 1

   * - strip inputs, worst hold margin at the pin
     - ``flat-3``
     - ``flat-4``
   * - slow corner
     - -0.143 ns
     - +0.071 ns
   * - fast corner
     - -0.063 ns
     - within budget

Skew between the levels
-----------------------

``flat-4`` checks the mean clock arrival of each partition's flops against the
top's registers, and fails there::

    clock at the flip-flops, mean of the middle (of early, of late): u_part0 3.421 (3.250 to 3.592) ns, 1591,
      u_part1 3.571 (3.393 to 3.750) ns, 1591, u_part2 3.433 (3.262 to 3.605) ns, 1591, u_part3 3.376 (3.207 to 3.545) ns, 1591,
      top 3.699 (3.514 to 3.884) ns, 3716
    FAIL: u_part0 flops lie 0.278 ns from the top's registers, over 0.050 ns

Two errors add up. The tree's balance took the partition's insertion as the
middle of its Liberty view's clock tree paths (1.870 ns), while its own final
layout puts the mean of its 1,591 flops 1.757 ns after ``clk_i``. And the
balance ran on placement estimates: on the routed top, the top's mean moved
0.10 ns later and the partitions' clock pins moved by -0.14 to +0.11 ns (the
estimate of one branch net, ``clknet_1_1_6_clk_i``, gave 0.222 ns of wire
delay where the extraction gives 0.062). The partition now writes its mean
flop arrival from its own final layout (``flow/block_clock.tcl``), the tree
balances on it, and the routed ECO balances again on extracted wires.

Band centre
-----------

In ``top-route-5`` global routing left setup met and the first extraction
after detailed routing read -1.154 ns at the band's centre. The nets on the
worst paths are not detoured: routed length is within 2% of the pins'
half-perimeter (``_42156_/Y``: 395 um half-perimeter, 402 um routed, 368 um
of it on Metal5). Their capacitance is what the estimate missed: 45 fF at
global route against 105 fF extracted on that net. A fit over the top's 8,260
routed signal nets of 50 um or more (``scripts/calibrate_rc.py``, median error
9%) gives Metal5 0.186 fF/um, where the platform's estimate has 0.086; the
other layers lie within 5% of the platform's. With the fitted capacitance,
scaled by corner as the extraction is, the global-route estimate of the worst
paths comes within 0.05 ns of the extracted slack:

.. list-table::
   :header-rows: 1

   * - endpoint (from ``u_merge.stub_o``)
     - extracted
     - global route, platform RC
     - global route, fitted RC
   * - ``u_sort.rank_q[23]``
     - +0.035
     - +1.117
     - -0.009
   * - ``u_sort.rank_q[24]``
     - +0.068
     - +1.163
     - +0.047
   * - ``u_sort.rank_q[8]``
     - +0.086
     - +0.941
     - +0.062
   * - ``u_sort.rank_q[22]``
     - +0.096
     - +1.295
     - +0.083

The top's flow now estimates with the fitted capacitance
(``flow/gourami_sbr.rc.tcl``), so that its repair before routing sees what the
extraction will.

Not checked here: setup at the fast corner (the script checks hold only
there), and the shift mode's skew, which the check reports at the slow corner
of ``func`` alone.
