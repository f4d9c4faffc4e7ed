Top with strip port buffers and balanced partitions, stopped
============================================================

Run ``top-route-3`` rebuilt ``gourami_sbr`` at the old outline with the
views of ``route-4`` (commit 1908f74, 4 threads, 6 for detailed routing). It
was the first run with a port buffer on every strip input, in rows under the
partitions, and with the partitions' clock pins delayed to balance their
flops against the top's registers.

Power grid
----------

With two rows under the partitions the grid stopped::

    [WARNING PDN-0178] Remaining channel (10.0800, 9.8600) - (4766.8800, 14.3600) on TopMetal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

The top's TopMetal1 straps end at the partitions' south edges and found no
room to reach the rails in so low a channel. Three rows failed the same way
and four passed, so the strip buffers get four rows (15.12 um).

Clock balance
-------------

::

    balance: u_part0 delayed by 1 buffers; its flops -0.024 ns before the top's mean at slow, -0.042 ns at fast
    balance: u_part1 delayed by 3 buffers; its flops -0.036 ns before the top's mean at slow, 0.020 ns at fast
    balance: u_part2 delayed by 1 buffers; its flops -0.033 ns before the top's mean at slow, -0.050 ns at fast
    balance: u_part3 delayed by 0 buffers; its flops 0.048 ns before the top's mean at slow, -0.060 ns at fast

Every partition's flops came within 0.06 ns of the top's registers at both
corners, against 0.6 ns at the slow corner in ``top-route-2``.

Why it was stopped
------------------

Global routing ended at -0.836 ns in ``func`` on the scan inputs of the end
partitions::

    -0.836     6  scan_in_i[8]        u_part0/scan_in_i[0]
    -0.660     6  scan_in_i[20]       u_part3/scan_in_i[0]

The scan-end swap of ``route-4`` had moved chain 0's first flop about
600 um from the partition's ``scan_in_i[0]``, so the partition view asks for
the data early, and the top's wire from the centre of the north edge already
takes about 2 ns. The first extraction after detailed routing read -1.299 ns
on the merge to sort paths, mostly small cells driving long wires before
repair::

    u_sort.rank_q[41]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.16   12.46   -1.30 (VIOLATED)
    u_part3/scan_in_i[0] (stub_finder)      7.94    8.83   -0.89 (VIOLATED)

The run was stopped there, since the partition it used was already replaced
by ``route-5``, whose chain ends lie beside the scan ports.
