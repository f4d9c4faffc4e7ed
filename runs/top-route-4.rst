Top at the frozen outline
=========================

Run ``top-route-4`` built ``gourami_sbr`` from synthesis at the frozen
outline (5,006.40 by 1,112.58 um, band of 54 rows, four rows of strip port
buffers) with the views of ``route-5`` (commit 56cccc9, 4 threads, 8 for
detailed routing).

::

    port registers: 78 moved to their pins
    stitch: 3716 scan flops into 8 chains, 2 synchroniser stages kept off chain ends
    balance: u_part0 delayed by 2 buffers; its flops -0.030 ns before the top's mean at slow, -0.030 ns at fast
    balance: u_part1 delayed by 4 buffers; its flops -0.017 ns before the top's mean at slow, 0.050 ns at fast
    balance: u_part2 delayed by 2 buffers; its flops -0.015 ns before the top's mean at slow, -0.019 ns at fast
    balance: u_part3 delayed by 1 buffers; its flops -0.065 ns before the top's mean at slow, -0.102 ns at fast
    scan ends: 0 moved

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - time
   * - clock tree, estimated
     - 0.000
     - 0.000
     - 124 s
   * - global route, before and after repair
     - -0.630, then 0.000
     - 0.000
     - 180 s
   * - routed, extracted, round 1
     - -1.149
     - +0.080
     -
   * - round 2
     - -0.998
     - +0.079
     -
   * - round 3, final
     - -0.332
     - +0.079
     - 2,963 s in all

Detailed routing ended with no marker after one antenna round. The views
read +0.31, +0.16 and +0.08 ns of hold at the slow, typical and fast
corners. The top's standard cells take 533,860 um2, so with the partitions
of ``route-5`` and the SRAMs the core is 52.3% full.

What is left
------------

Every failing endpoint is a ``u_sort.rank_q`` bit fed from ``u_merge.stub_o``
(C10 to C11), the all-pairs compare that ranks the 18 candidates. Global
routing saw these paths with slack to spare, and the first extraction after
detailed routing read them 1.2 ns slower: small cells such as
``sg13g2_xnor2_1`` drive 0.08 to 0.11 pF of detoured wire in the band's
centre::

    _41010_/Y (sg13g2_xnor2_1)      fanout 1   0.106 pF   1.172 ns
    _42224_/Y (sg13g2_xnor2_1)      fanout 1   0.084 pF   1.062 ns
    u_sort.rank_q[28]$_DFFE_PN0P_/D                       slack -0.998 ns (round 2)

Each repair round estimates the nets it changes from placement, so it
believes it has closed the paths (0.027 ns after round 1), and the router's
detours then take most of the gain back. The next step is an ECO stage that
repeats the rounds with a larger margin on the routed database, or an RTL
change that registers the compare results ahead of the rank count.
