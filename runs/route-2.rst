Timing of the routed partition
==============================

Run ``route-2`` extracted the routed ``stub_finder`` of ``route-1`` with the
kit's extraction rules, scaled by 1.11 at the slow corner and 0.89 at the
fast corner, and timed it one corner a session.

Symptom
-------

Global routing had left setup at -0.099 ns and hold at 0. After extraction
the slow corner read -0.965 ns of setup and -0.227 ns of hold::

    1.124    0.991    7.522 v _18869_/Y (sg13g2_nand3_1)
    0.795    1.062    8.584 ^ _18879_/Y (sg13g2_nand3_1)
                             -0.965   slack (VIOLATED)   u_hits.read_data_o[1]

    0.690    3.576   library hold time
                     -0.227   slack (VIOLATED)   u_sram_seed A_DIN[8]

Cause
-----

The read-data byte select takes ``read_byte_q`` from the north band down
round the stack to the correlation SRAM's hold registers and the selected
bits back up, and within the south band it gathers bits 8 apart from the
whole width of the SRAM. Its ``nand3_1`` cells drove 0.08 to 0.095 pF of
wire that routed at about twice the length of its estimate. The hold misses
were at the seed SRAM, whose 0.69 ns hold time meets a clock that reaches it
through the tree's detour.

Fix
---

- The detailed-route stage now extracts the routed database in a session
  of its own, reads the result at both corners, repairs setup and hold,
  legalizes, and routes again the nets of every cell that was added,
  resized or moved, up to two rounds. Extraction in the same session broke
  the router's wires (DRT-1010, non-orthogonal wires), and estimates from
  global routing read a pin swap as a gain of 0.59 ns that extraction did
  not show, so changed nets are estimated from placement.
- Every wire over 200 um is buffered in the partition.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - hold WNS (ns)
   * - global route, estimated
     - -0.099
     - 0.000
   * - routed, extracted
     - -0.965
     - -0.227
   * - after one repair round
     - -0.457
     - -0.071
   * - after a second round
     - -0.458
     - -0.072

The second round changed nothing, because its estimates of the changed nets
came from global routes that no longer reached their pins.
