First flat timing across the levels
===================================

Run ``flat-1`` read the final netlists and extracted parasitics of the top
from ``top-route-2`` and of the partition from ``route-3`` (one SPEF read
four times with ``read_spef -path``), and timed both modes at the slow and
fast corners with ``scripts/flat_timing.sh`` (OpenSTA, 2 threads, about
three minutes a session).

First readings
--------------

The first version of the script failed every session for reasons of its own,
and each was fixed before the figures below were taken:

- It held partition inputs to 4.0 ns, the output budget, instead of 4.5 ns,
  and so flagged every strip input at 4.26 ns.
- It counted 717 drivers without parasitics. All were the tree builder's
  dummy loads (``clkload*``), whose outputs drive no net, and the script now
  leaves out a driver whose net reaches no load and names any other.
- It judged the scan ports in ``func`` against the 4.5 ns budget. They carry
  no data there and run up to 2.4 mm from the die's scan pins (6.47 ns at
  ``u_part3/scan_in_i[2]``), so only their slack is judged in ``func``.
- Its list of worst endpoints was ordered by path group and showed recovery
  paths with positive slack first.

Findings
--------

::

    worst setup: -0.440 ns at u_part0/u_hits.read_data_o[6]$_DFF_PN0_/D from u_part0/u_hits.read_byte_q[0]$_DFF_PN0_/Q
    worst hold: -0.096 ns at u_link_rx_west.pin_q[5]$_DFF_PN0_/D from link_west_i[5]
    clock at the flip-flops, mean of early and late: u_part0 3.172 ns (1557), u_part1 3.125 ns (1557),
        u_part2 3.180 ns (1557), u_part3 3.209 ns (1557), top 3.799 ns (3716)

- Setup misses by 0.44 ns inside every partition, on the read byte select
  that ``route-3`` already showed at -0.373 ns. The RTL now selects the byte
  in two registered stages.
- The partitions' flip-flops are clocked 0.6 ns before the top's registers
  at the slow corner and 0.27 ns at the fast corner. The tree builder
  balanced the partitions' clock pins with the insertion delay in their
  Liberty views and added seven ``sg13g2_buf_16`` delay buffers ahead of the
  top's register tree. The flat mean arrival therefore lies before the
  top's own, and the link inputs, timed from it, miss hold by up to
  0.131 ns at the fast corner, although the top's own sign-off passes them.
  After the tree the flow now measures each partition's flops (pin arrival
  plus the middle of the view's insertion) against the top's mean and
  delays the partition's clock pin with ``sg13g2_buf_8`` until they are
  within 0.05 ns at the slow corner. On the placed top of ``top-route-2``
  this took 1 to 4 buffers a partition and left the partitions within
  0.033 ns at slow and 0.082 ns at fast.
- In ``shift`` the reset reaches ``u_part3/rst_ni`` 15.86 ns after the mean
  arrival, over the partition's 12 ns input budget, and ``scan_in_i`` 12.27
  ns, although slack is 16.7 ns. In test mode both cross up to 2.4 mm of the
  die from the centre of the north edge, so the partition's shift budgets
  were too tight and become 20 ns in and out.
- At the fast corner the strip inputs reach the partitions 0.017 ns before
  the partitions' mean clock, under the 0 ns minimum, with 0.229 ns of hold
  slack. The top now buffers every strip port in two rows under the
  partitions, which adds delay there.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - checks over their bound
   * - func, slow
     - -0.440
     - -0.096
     - 0
   * - func, fast
     - 
     - -0.131
     - 128 (strip inputs at -0.017 ns)
   * - shift, slow
     - 16.718
     - -0.096
     - 10 (reset and scan inputs)
   * - shift, fast
     - 
     - -0.131
     - 128 (strip inputs)
