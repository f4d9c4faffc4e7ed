First routing of the top
========================

Run ``top-route-1`` took ``gourami_sbr`` from synthesis through the clock
tree to global routing, with the partition's views from ``route-1``
(4 threads). The stub_sort change of commit 31a2ead had already removed the
-1.41 ns sort path, and the top placed at -0.016 ns.

Clock tree
----------

The tree reached the four partitions' clock pins with the insertion delay of
their Liberty views (2.33 ns at the slow corner) and balanced the top's
3,716 registers within -0.10 to +0.15 ns of their mean. Hold then failed at
the fast corner on the strips of ``u_part3``, which run straight from the die
pins to the partition and take no buffer::

    0.75    1.41 ^ u_part3/clk_i (stub_finder)
    0.39    1.84   library hold time
           -0.09   slack (VIOLATED)

The last wire of the top's tree took 0.75 ns, because the partition's clock
pin carried 0.328 pF, the wire from its pin to the tree's root inside the
partition. The next run buffers the partition's clock port at the pin, so
that the top drives one ``sg13g2_buf_16``, and repairs the partition's hold
to 0.1 ns instead of 0.03 ns, so that its inputs keep that much over the
minimum delay. Neither change is in the flow yet.

Global routing
--------------

With the band at the planned 40 rows and the partition's layer adjustments,
global routing failed at the centre of the band, where merge, sort and
readout sit:

.. list-table::
   :header-rows: 1

   * - band, adjustments, router
     - overflow
     - setup after routing (ns)
   * - 40 rows, 0.65/0.5/0.15, CUGR
     - 11,151
     - -6.588
   * - 40 rows, 0.65/0.5/0.15, FastRoute (5 iterations)
     - 12,648
     -
   * - 40 rows, 0.3/0.2/0.1, FastRoute (10 iterations)
     - 719
     -
   * - 56 rows, 0.3/0.2/0.1, FastRoute
     - 0
     -

The Metal3 demand stood at 70% of its derated resource over the whole top,
and the overflow gathered between x = 2,000 and 2,250 um. The top's cells
came to 0.48 mm2 after repair against the plan's estimate of 0.31 mm2, 66%
of the 40-row band. The next run gives the band 56 rows (211.68 um), which
grows the die by 60.48 um to 1,120.14 um, with lighter layer adjustments.
That change is not in the flow yet: the plan's floorplan table still gives
40 rows, and ``scripts/check_floorplan.py`` holds the band to that. It
belongs with the outline that RTL freeze sets from the measured areas.
