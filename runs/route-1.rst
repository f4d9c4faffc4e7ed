First routing of the partition
==============================

Run ``route-1`` took ``stub_finder`` from the placed database of ``place-2``
through the clock tree to global routing, with the stock router
(FastRoute), the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5, and 50 congestion iterations (4 threads).

Symptom
-------

The clock tree and its repair met timing (WNS 0.000 ns, hold 0.000 ns at
both corners), but global routing did not converge. After 50 extra
iterations and dropping the non-default rule of ``u_hits.hold_clk`` it
stopped with 2,335 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           56179         29750           52.96%             0 /  2 / 414
    Metal3          108938         54433           49.97%             2 /  0 / 410
    Metal4          144951         31739           21.90%             0 /  2 / 1448
    Metal5          179389         26769           14.92%             1 /  0 / 63
    Total           489457        142691           29.15%             3 /  4 / 2335

Of the 2,287 congested gcells in the report, 2,216 had a capacity of 0, and
all lay over the two SRAMs (x 0 to 790 um, y 400 to 830 um). The nets in them
were the seed SRAM's write data, its address and enables, the read-data
byte select and the hold registers' clock.

Cause
-----

The seed SRAM faces its pins north, and its write data comes from the strip
registers along the south edge. ``repair_design`` put its repeaters on the
straight line between the two, and legalization moved them to the stack's
edges, for example::

    net1744: wire1745 (177.0, 425.4) -> u_sram_seed A_DIN[15] (175.9, 830.0)

The SRAMs block Metal1 to Metal4 (Metal4 only leaves narrow gaps between
their supply bars), so such a net can only go round through the column east
of the stack, about 600 um away. FastRoute's maze stage did not find that
detour and left the nets on blocked gcells. The same held for the clock
tree, whose branches also crossed the stack.

Two nets added to the load: the scan enable (1,563 pins on the port) and
the single tie cell of each constant, both unbuffered because they are held
by case analysis or are constants. They also broke the slew limit at 1,865
pins.

Fix
---

- Placement gives every constant load a tie cell of its own, inserts a
  buffer at ``scan_en_i`` and ``test_mode_i`` and lets ``repair_design``
  build their trees with the case analysis lifted. No slew, capacitance or
  fanout violation is left.
- After the first repair, every net that joins pins on both sides of the
  stack is buffered at the stack's south-east and north-east corners, in 16
  lanes 7.2 um apart across the column, and repaired again (93 nets). After
  the clock tree the same is done for the tree's nets (16 nets), so that
  repair sees the skew that the router gives.
- The partition's north band grows from 10 to 20 rows (75.6 um), because
  the seed SRAM's 150 or so input nets reach it from the column along that
  band.
- Global routing uses the CUGR engine of the same command, which routed
  the detours. With adjustments of 0.4 and 0.3 on Metal2 and Metal3 it
  left 113 wire overflows on the old floorplan against 195 with 0.65 and
  0.5, because the column's vertical tracks are the bottleneck.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - global-route overflow
     - note
   * - FastRoute, as placed
     - 2,335
     - 2,216 congested gcells at capacity 0
   * - FastRoute, detours and ties
     - 1,841
     - the router still crossed the stack
   * - CUGR, detours, 20-row band
     - 447
     - in the flow, with the clock nets and the SDC read
   * - detailed route
     - 0 markers
     - 8 minutes on 8 threads, then 3 antenna rounds

The detailed router cleared the remaining overflow, so the global route's
residue was taken as acceptable here. Global routing therefore runs with
``-allow_congestion`` at both levels, and the stage's report keeps the
overflow figure.
