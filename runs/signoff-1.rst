First full sign-off of the partition
====================================

``signoff run signoff/stub_finder.toml -j 6`` ran every check on the routed
partition twice: first on the database of commit 21ecd06, then on the one
rebuilt after the routing fixes of commit 734b04f (see ``route-1.rst``).

Passed on both: lock, design, size, placement, crossings, equiv, grid,
macros, routing, antenna, parasitics, corners, coverage, power, ir, gatesim,
lvs, mutants, drc, bench, exceptions, constrained and sdc. The static IR drop
passes the 1.5% limit of the level, DRC and LVS are clean with the kit's
decks, and the gate-level runs pass on the synthesised and the final
netlists.

The first run also failed two configuration items, which were fixed in
commit a3bc859::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": margin_west_i[13]
    fail sync/rst_ni: the design's JSON says "sync": true, but rst_ni resets registers only asynchronously

Seed strip -3 (``margin_west_i[13]``) can change no seed centre that the
partition owns, so it is allowed as unread with that reason, and the design
description now states the reset as asynchronous.

.. list-table::
   :header-rows: 1

   * - check
     - first run (21ecd06)
     - second run (734b04f)
   * - setup, slow corner
     - -1.003 ns, 5 endpoints
     - -0.494 ns, 4 endpoints
   * - hold, fast corner
     - -0.189 ns, 14 endpoints
     - -0.066 ns, 4 endpoints
   * - clock-pin slew, typical corner
     - 164 ps on 4 pins
     - 164 ps on 4 pins
   * - capacitance, slow corner
     - 3 pins, 373 fF
     - 3 pins, 374 fF
   * - cell area
     - 249,870 um2
     - 250,370 um2
   * - power (workload)
     - 19.82 mW
     - 19.81 mW

The remaining setup misses are the read byte select::

    fail setup/func/slow_1p08V_125C: -0.4938 ns (at least 0), u_hits.read_byte_q[0]$_DFF_PN0_/Q to u_hits.read_data_o[1]$_DFF_PN0_/D; 4 of 3270 endpoints miss

The corr SRAM's hold register sits at that SRAM's south pins, in the middle
of the partition, and the selected byte must cross the stack to the output
register at the north pins within one cycle. A second register stage in the
byte path, or the byte select split by SRAM with the final choice at the
north edge, would remove it; both change the read timing at the partition's
port and the top's readout with it.

The hold misses are on the corr SRAM's data inputs, whose library hold time
is about 1 ns. The clock-slew and capacitance misses are on four clock pins
behind the read-data clock gate and on two fanouts of seed cluster centres.
All of these stand in signoff/pending with their figures. The check
``record`` waits until they are closed.
