Top with the denser TopMetal2 grid and the routed ECO
=====================================================

Run ``top-route-5`` rebuilt ``gourami_sbr`` from its power grid at the frozen
outline, with the changes that ``top-signoff-2`` called for: a TopMetal2
strap of each supply every 25.2 um (4.8 um wide), four repair rounds on
extracted wires in detailed routing, and the new routed ECO stage, which
sizes, swaps pins and clones on the routed database (commit 6d186a1,
4 threads, 8 for routing). The partition is that of ``route-5``, kept with
``make -o``: since it was built, its detailed-route script changed only in
form (the repair loop moved to ``flow/route_repair.tcl``), and the new ECO
stage passes a level that meets timing through unchanged.

Placement, the tree and global routing came out as in ``top-route-4``; the
grid change touches only TopMetal2, which carries no signal.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - time
   * - global route, repaired
     - 0.000
     - 0.000
     - 188 s
   * - routed, extracted, round 1
     - -1.154
     - +0.080
     -
   * - round 2
     - -1.003
     - +0.079
     -
   * - round 3
     - -0.336
     - +0.079
     -
   * - round 4
     - -0.426
     - +0.078
     -
   * - round 5, end of detailed routing
     - -0.300
     - +0.078
     - 3,788 s in all
   * - ECO round 1, sizing and swaps on 410 nets
     - +0.059
     - +0.079
     - 808 s

Rebuffering rounds did not converge past -0.3 ns: each one's placement
estimate of its new nets promised about +0.05 ns, and the router's detours
through the band's centre took back 0.4 to 1.0 ns. The ECO round resized 111
cells and swapped pins on 83 without new nets, so the extracted wires it
repaired on stayed true, and one round closed setup::

    route repair 1: setup -0.300 ns, hold 0.078 ns on extracted wires
    route repair 1: 410 nets to route again
    route repair 2: setup 0.059 ns, hold 0.079 ns on extracted wires
    detail route: 0 markers left

The views read +0.32, +0.17 and +0.08 ns of hold at the slow, typical and
fast corners and no setup miss. The top's standard cells take 534,569 um2,
so the core is 52.3% full with the partitions and SRAMs.
