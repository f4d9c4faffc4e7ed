Top with the routed partition's views
=====================================

Run ``top-route-2`` rebuilt ``gourami_sbr`` from its synthesised netlist with
the views of the partition of ``route-3`` (clock port buffered, hold to
0.1 ns), the band at 56 rows and FastRoute with adjustments of 0.3, 0.2 and
0.1 (4 threads, 8 for detailed routing).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - time
   * - detailed placement, estimated
     - -0.016
     - -0.016
     - 0.000
     - 56 s
   * - clock tree, estimated
     - 0.000
     - 0.000
     - 0.000
     - 41 s
   * - global route, repaired
     - -0.230
     - -0.230
     - 0.000
     - 190 s
   * - routed, extracted
     - -0.841
     -
     - +0.027
     -
   * - after repair round 1
     - -0.166
     -
     - +0.047
     -
   * - after repair round 2
     - -0.001
     - -0.00
     - +0.047
     - 3,150 s for routing in all

The views read +0.24, +0.13 and +0.06 ns of hold at the slow, typical and
fast corners. Global routing ended with no overflow, and detailed routing
with no marker after two antenna rounds. The top holds 30,849 cells with
519,572 um2 (591 of them the partitions' antenna diodes), 87.1% of the core
with the partitions.

The layout checks of both levels pass (``signoff run ... --only
placement,macros,grid,routing,antenna -j 4``)::

    PASS  placement    3 of 3 items passed, 7 s
    PASS  antenna      1 of 1 items passed, 24 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of stub_finder
    PASS  grid         7 of 7 items passed, 56 s
    PASS  routing      6 of 6 items passed, 87 s
    PASS  macros       7 of 7 items passed, 88 s

The partition's inputs are protected by the 591 diodes beside its pins and
the gates it drives, which the check does not see. The kit's antenna deck,
made stricter so that only a diode counts as protection (the copy that the
closing notes of the sign-off help give), ran on the top's GDS in 13 minutes
and found no marker in any of its 31 rules.
The tree put the top's 3,716 registers within -0.051 to +0.076 ns of their
mean at the slow corner, and the strip inputs of the partitions, which
missed hold by 0.09 ns in ``top-route-1``, now meet it.

What is left
------------

Before repair the worst setup paths ran from the top's scan inputs to the
end partitions' scan inputs. In ``top-route-1`` they read::

    u_part3/scan_in_i[0] (stub_finder)      9.89   10.44   -0.55 (VIOLATED)
    u_part0/scan_in_i[0] (stub_finder)      9.87   10.19   -0.31 (VIOLATED)

The scan pins stand at the centre of the north edge, as the plan places the
test ports. The top gives them 4.2 ns outside the chip, and a partition was
built for 4.5 ns at its own pin, so these paths live on the partition's slack
behind its scan pins and whatever the up to 2 mm of wire from the centre to
``u_part0`` and ``u_part3`` leaves. Repair met them here with no margin
(-0.001 ns). Moving the pins of each partition's chains above that
partition, or changing the budgets, would give the margin back.

The other path near the limit runs from ``u_link_rx_east.mismatch_o`` to
``u_edge_east.stub_o[22]``, 23 cells deep, at -0.230 ns after global
routing.
