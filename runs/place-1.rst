First placement of both levels
==============================

Run ``place-1`` took both levels through synthesis, floorplan, scan
replacement, power grid, global placement, scan stitching and detailed
placement with timing repair, at 8.316 ns with 5% OCV and 0.25 ns of setup
uncertainty, ideal clocks and estimated wires (commit 64613ac, 4 threads).

Partition
---------

``stub_finder`` placed at 51% of its core and repaired to a WNS of
-0.013 ns. The report's worst endpoints were all in the stub encoder::

    -0.013    32  stage_q[5]$_DFF_PN0_/Q   u_encoder.remaining_q[18]$_DFF_PN0_/D

This figure was optimistic. A loop variable in the kit settings gave every
corner the fast SRAM view, so the slow corner timed the SRAM with fast delays.
The settings now give each corner its own view (commit 20c20bb), and the
partition reads -0.076 ns in ``place-2``.

Top
---

``gourami_sbr`` placed with the partition's abstract. Before repair the
worst path read -8.23 ns, and repair stopped at -1.41 ns, TNS -49.2 ns, with
every one of the 30 worst endpoints in the sort::

    -1.413    36  u_merge.stub_o[2]$_DFF_PN0_/Q   u_sort.sorted_q[67]$_DFFE_PN0P_/D
    -1.311    46  u_merge.stub_o[3]$_DFF_PN0_/Q   u_sort.sorted_q[36]$_DFFE_PN0P_/D

The path runs from the merge register through the bend compare, the sum of
each candidate's rank and the slot select into the sorted register, 36 to 46
cells deep, and fans each candidate out to all eight slots across the centre
of the band.

Fix
---

``stub_sort`` now registers the ranks and the candidates at C11 and fills
the slots of each frame word in the cycle before that word's output edge
(commit 31a2ead). The sum and the select fall in different cycles, and the
frame still leaves at C12 to C14, so the stub latency stays at 14 cycles.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - ``stub_finder``
     - ``place-1``
     - -0.013 (fast SRAM view)
     - -0.013
     - 0.000
   * - ``stub_finder``
     - ``place-2``
     - -0.076
     - -0.785
     - 0.000
   * - ``gourami_sbr``
     - ``place-1``
     - -1.413
     - -49.174
     - 0.000
   * - ``gourami_sbr``
     - ``place-2``
     - -0.068
     - -0.068
     - 0.000

Both levels are now within 5% of the period at placement. The partition's
remaining misses are in the stub encoder's first pick, where the start
select and the 64-seed search share one cycle. Clock skew and routing are not
in these figures.
