Partition with repair on extracted wires
========================================

Run ``route-3`` rebuilt ``stub_finder`` from detailed placement with the
changes that ``route-2`` and ``top-route-1`` called for: wires over 200 um
buffered, the clock port buffered at its pin, hold repaired to 0.1 ns, and
up to two rounds of repair on extracted wires in the detailed-route stage
(4 threads, 8 for nothing).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - time
   * - detailed placement, estimated
     - 0.000
     - 0.000
     - 0.000
     - 28 s
   * - clock tree, estimated
     - -0.017
     - -0.024
     - 0.000
     - 37 s
   * - global route, repaired
     - -0.305
     - -1.849
     - -0.004
     - 355 s
   * - routed, extracted
     - -1.030
     -
     - -0.052
     -
   * - after repair round 1
     - -0.538
     -
     - +0.087
     -
   * - after repair round 2
     - -0.373
     - -1.84
     - +0.088
     - 2,642 s in all

The views read +0.29, +0.17 and +0.10 ns of hold at the slow, typical and
fast corners. Global routing (CUGR) left 633 wire overflows, and detailed
routing ended with no marker after one antenna round. The clock tree puts
every register on a port path within 0.171 ns of the mean at the slow corner
and 0.077 ns at the fast corner.

Cell area grew from 250,374 to 284,424 um2 (19,668 cells, 58.8% of the
core with the SRAMs), mostly in hold buffers for the 0.1 ns margin.

What is left
------------

Setup still fails on the eight read-data bits, from ``u_hits.read_byte_q``
to ``u_hits.read_data_o``, by up to 0.373 ns after extraction. Each round of
repair upsized and buffered the path, but it crosses the SRAM stack twice
and gathers bits from the whole width of the correlation SRAM, so it needs a
change in the RTL (see ``signoff-1``). The detailed-route stage took 44
minutes on 4 threads, most of it in the three routing passes that the two
repair rounds add.
