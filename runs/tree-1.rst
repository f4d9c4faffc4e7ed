Clock tree buffers and utilization
==================================

Run ``release-12`` missed the layout check's utilization, 53.3% of the core
against 52% within 1 point. The tree stage added 4.5 points, and 3.5 of them
were ``sg13g2_buf_16`` cells: the tree builder took the largest buffer of
its list for every level of the tree, including the hops of 100 um between
branch points, where a buffer drives only 30 to 50 fF. This run tried three
causes of that area on release-12's placed databases (commit 106f2d3), each
from the stage that it changes, with 3 or 4 threads a stage.

Trials
------

Each partition trial starts from release-12's ``6_detail_place``. Part-3
redoes that stage too, since placement repairs hold with the same margin. The
top trials ``top-1`` and ``top-2`` read release-12's partition views.
Cell area is the layout check's count (fill and decap left out).

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - trial
     - change
     - cell area after the tree
     - ``buf_16`` / ``buf_8``
     - mean clock arrival, slow
     - setup WNS after the tree
   * - release-12, partition
     - none
     - 284,046 um2
     - 703 / 47
     - 2.427 ns
     - +0.046 ns
   * - part-1
     - tree levels of ``buf_8`` (``-tree_buf``)
     - 277,786 um2
     - 349 / 402
     - 2.732 ns
     - +0.013 ns
   * - part-2
     - buffers 200 um apart
     - 278,487 um2
     - 595 / 42
     - 2.193 ns
     - +0.031 ns
   * - part-3
     - hold repaired to 0.03 ns instead of 0.1 ns
     - 280,929 um2
     - 703 / 47
     - 2.424 ns
     - +0.047 ns
   * - release-12, top
     - none
     - 530,289 um2
     - 1,380 / 1,551
     - 4.790 ns
     - -0.018 ns
   * - top-1
     - tree levels of ``buf_8``
     - 517,763 um2
     - 783 / 2,145
     - 4.961 ns
     - +0.041 ns
   * - top-2
     - buffers 200 um apart
     - 521,961 um2
     - 1,181 / 1,552
     - 4.633 ns
     - +0.050 ns

The root and the leaf buffers stay ``sg13g2_buf_16`` in every trial, and so
do the tree builder's own delay buffers (``delaybuf_*``), which hold the
register tree back to the macro tree.

The partition's limiting path is the encoder's one-cycle pick from
``stage_q[5]`` to ``u_encoder.remaining_q``. Its launch flop hangs on a
level of the register tree that drives 0.111 pF, where ``buf_8`` slows the
edge from 0.063 to 0.105 ns, so the launch comes 0.026 ns later against the
capture than in release-12. After global routing the partition trials read::

    release-12  setup WNS -0.012 ns
    part-1      setup WNS -0.075 ns
    part-2      setup WNS -0.046 ns

Part-1 was then routed. The routed repair took it back, in two rounds as in
release-12, and the routed ECO ended above release-12's figure::

    route repair 1: setup -0.113 ns, hold 0.044 ns on extracted wires
    route repair 2: setup 0.015 ns, hold 0.074 ns on extracted wires
    route repair 3: setup 0.030 ns, hold 0.074 ns on extracted wires
    route repair 2: setup 0.061 ns, hold 0.074 ns on extracted wires   (routed ECO)

Part-2 and part-3 were not routed. Part-2 saves less area than part-1 and
loses setup as well. Part-3 saves 3,117 um2 a partition, but the 0.1 ns hold
margin protects the strip inputs at the top, where no buffer can stand
between the die pin and the partition, and one repair margin cannot tell
those paths from the scan hops that take most of the hold cells. Top-1
gains setup after global routing too (+0.023 ns against -0.012 ns).

Chain
-----

With ``buf_8`` levels at both levels (commit f77899b), part-1's partition
was taken to its views and the top was built on them from synthesis. The
partition's flops now arrive 0.3 ns later, so the top's tree holds its own
registers back further (mean 5.432 ns at slow) with 251 delay buffers
against 212, and saves 7,878 um2 instead of top-1's 12,526 um2. The tree
stage still balanced every partition within 0.015 ns at slow and 0.018 ns at
fast. The top's detailed route took two repair rounds::

    route repair 1: setup -0.077 ns, hold -0.081 ns on extracted wires
    route repair 2: setup 0.045 ns, hold -0.038 ns on extracted wires
    route repair 3: setup 0.080 ns, hold 0.012 ns on extracted wires

Its routed ECO ended at +0.383 ns and +0.012 ns, after one trim at the
clock pin of each of the four partitions (0.036 to 0.063 ns early at slow
once routed). The layout check's count on these routed databases is 52.84%
(release-12 53.32%). The change was kept, and run ``release-13`` rebuilds it
from a clean clone.

What was not checked
--------------------

- Part-2, part-3, top-1 and top-2 were judged after the tree or global
  routing only, and none of the trials was signed off.
- A tree of ``buf_8`` levels with ``buf_8`` leaves, and smaller delay
  buffers for the tree builder's register-tree delay, were not tried.
