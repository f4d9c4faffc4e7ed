Power of release 2.1: breakdown and the clock buffer trial
==========================================================

Run ``power-1`` breaks release 2.1's power down before any change for
release 3.0, from run ``release-7``'s sign-off reports (the ECO level for
the top, since that is release 2.1, and the partition), and then tries the
clock tree's buffer choice on release-7's placed databases with
``make LEVEL-power`` (``flow/power.tcl``).

Sign-off's figures
------------------

Sign-off's power check runs the workload (``+test=workload``, 7,160
cycles, one crossing every three cycles) in the functional mode at the
typical corner. The top counts each partition with its own run, as a macro.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (mW)
     - ``stub_finder``
     - top's own logic
     - ``gourami_sbr``
   * - total
     - 22.25
     - 52.07
     - 141.07
   * - internal
     - 17.74
     - 37.41
     -
   * - switching
     - 4.51
     - 14.65
     -
   * - leakage
     - 0.005
     - 0.008
     -
   * - clock
     - 11.63
     - 25.78
     -
   * - sequential
     - 6.83
     - 20.17
     -
   * - combinational
     - 1.46
     - 6.11
     -
   * - macro
     - 2.33 (two SRAMs)
     - 89.01 (four partitions)
     -

By cell, 595 ``sg13g2_buf_16`` draw 11.06 mW of a partition's 22.25 and
its 1,607 flip-flops 6.82 mW. In the top, 891 ``sg13g2_buf_16`` draw
25.58 mW and 3,694 flip-flops 19.86 mW of 52.07. The clock tree builder
chose ``sg13g2_buf_16`` for every buffer of the tree (``CTS-0051 Sink
buffer is sg13g2_buf_16``), and a ``buf_16`` takes about 0.16 pJ a cycle
against 0.04 pJ for a ``buf_4`` (typical Liberty), so the tree's own
buffers are the largest single item.

By unit
-------

``scripts/power_units.py`` sums sign-off's ``power/instances.tsv`` by unit.
A cell named after a unit belongs to it, and a clock tree buffer is shared
over the registers below it. The level's own registers and the unnamed
logic that reaches no unit (port buffers, margin buffers) count as
``level``.

.. list-table:: Partition (mW)
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - unit
     - clock tree
     - flip-flops
     - logic
     - macros
     - total
   * - ``u_window``
     - 3.53
     - 2.48
     - 0.12
     -
     - 6.13
   * - ``u_hits``
     - 1.21
     - 0.45
     - 0.26
     - 2.33
     - 4.26
   * - ``u_input``
     - 2.22
     - 1.45
     - 0.33
     -
     - 4.01
   * - ``u_config``
     - 1.18
     - 0.81
     - 0.00
     -
     - 2.00
   * - level
     - 0.46
     - 0.07
     - 1.19
     -
     - 1.72
   * - ``u_corr_clusters``
     - 1.02
     - 0.63
     - 0.03
     -
     - 1.69
   * - ``u_seed_clusters``
     - 0.79
     - 0.47
     - 0.03
     -
     - 1.30
   * - ``u_encoder``
     - 0.62
     - 0.46
     - 0.08
     -
     - 1.16

.. list-table:: Top's own logic (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - clock tree
     - flip-flops
     - logic
     - total
   * - ``u_merge``
     - 7.16
     - 5.58
     - 0.80
     - 13.54
   * - ``u_edge_west``, ``u_edge_east``
     - 6.77
     - 5.45
     - 0.60
     - 12.81
   * - ``u_sort``
     - 2.54
     - 2.09
     - 0.95
     - 5.58
   * - ``u_readout``
     - 2.57
     - 1.89
     - 0.10
     - 4.56
   * - level
     - 0.83
     - 0.02
     - 3.69
     - 4.55
   * - ``u_link_rx_west``, ``u_link_rx_east``
     - 1.69
     - 2.02
     - 0.07
     - 3.78
   * - ``u_band0`` to ``u_band3``
     - 1.83
     - 1.58
     - 0.32
     - 3.73
   * - ``u_timer``
     - 0.76
     - 0.75
     - 0.09
     - 1.59
   * - ``u_config``
     - 0.45
     - 0.37
     - 0.00
     - 0.81
   * - ``u_link_tx_west``, ``u_link_tx_east``, ``u_decoder``, ``u_reset``
     - 0.47
     - 0.43
     - 0.20
     - 1.10

How often the flip-flops load
-----------------------------

``scripts/register_trace.py activity --commit b47ca5c`` counts, for every
flip-flop of the ungated release 2.1 RTL on the workload, the cycles in
which its next value differs from its present one. A flip-flop loads every
cycle above 40% of cycles, once a crossing above 2%, and on a write,
trigger or event only at 2% or less.

.. list-table:: Flip-flops by load class
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - unit
     - flip-flops
     - every cycle
     - once a crossing
     - event only
     - gated in 2.1
   * - ``u_merge``
     - 1,085
     - 11
     - 312
     - 762
     - 0
   * - ``u_edge_west`` with its search
     - 548
     - 13
     - 162
     - 373
     - 0
   * - ``u_edge_east`` with its search
     - 519
     - 10
     - 145
     - 364
     - 0
   * - ``u_readout``
     - 412
     - 3
     - 19
     - 390
     - 0
   * - ``u_sort``
     - 376
     - 13
     - 193
     - 170
     - 0
   * - ``u_link_rx_west``, ``u_link_rx_east`` with delays
     - 284
     - 0
     - 272
     - 12
     - 0
   * - ``u_timer`` with its delay
     - 119
     - 22
     - 72
     - 25
     - 0
   * - ``u_band0`` to ``u_band3``
     - 292
     - 8
     - 116
     - 168
     - 0
   * - ``u_config``, ``u_decoder``, ``u_link_tx_*``, ``u_reset``
     - 144
     - 6
     - 26
     - 112
     - 0
   * - top, in all
     - 3,779
     - 86
     - 1,317
     - 2,376
     - 0
   * - partition ``u_window``
     - 462
     - 0
     - 254
     - 208
     - 0
   * - partition ``u_input``
     - 364
     - 2
     - 350
     - 12
     - 223
   * - partition ``u_hits``
     - 207
     - 3
     - 46
     - 158
     - 128
   * - partition ``u_corr_clusters``, ``u_seed_clusters``
     - 309
     - 0
     - 145
     - 164
     - 160
   * - partition ``u_config``
     - 155
     - 0
     - 0
     - 155
     - 0
   * - partition ``u_encoder`` and level
     - 95
     - 7
     - 13
     - 75
     - 0
   * - partition, in all (``u_part0``)
     - 1,592
     - 12
     - 808
     - 772
     - 511

Only 86 of the top's flip-flops and 12 of a partition's need a load in
most cycles, yet all but 511 of a partition's are clocked every cycle. The
link delay lines shift every cycle and keep their clock.

Planned changes and their expected saving
-----------------------------------------

The savings below are estimates from the tables above. A gated group saves
its clock tree share and about two thirds of its flip-flops' power, less
its enable duty (one third for once a crossing, near zero for event only).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - change
     - basis
     - expected saving
   * - leaves on ``sg13g2_buf_4``, tree on ``sg13g2_buf_8``, both levels
       (tried, not taken, see below)
     - trial below
     - 6 mW a partition, 12 mW at the top, 36 mW in all
   * - top: merge store slots, edge windows, sort frame, readout queue,
       configuration, crossing records gated
     - 3,000 flip-flops, 31 mW of clock and flip-flops
     - about 20 mW before the buffer change, 12 mW after
   * - partition: window search, centres, masked hits, configuration,
       encoder gated
     - 950 flip-flops, 9 mW of clock and flip-flops
     - about 5 mW a partition before, 3 mW after, 12 mW in all

Gating alone puts the release at about 95 to 110 mW against the goal of
126.9 mW, so the delay lines, the symbol decoder and the data path stay as
they are.

Clock buffer trial
------------------

``flow/power.tcl`` loads a stage at the typical corner, propagates the
clock, estimates the wires from placement and reports power with the
tool's default data activity. Its clock group compares with sign-off's
clock figure (12.6 mW against 11.63 mW in a partition, 25.7 mW against
25.78 mW at the top); its other groups do not, since the data activity is
not the workload's. The tree was rebuilt from release-7's placed
partition (``6_detail_place``) with one change each:

.. list-table:: Partition, release-7 placement, clock tree stage
   :header-rows: 1
   :widths: 34 16 16 34

   * - sink buffer, tree buffer
     - clock (mW)
     - insertion, slow
     - port registers, worst (limit 0.25 ns)
   * - ``buf_16``, ``buf_16`` (release 2.1)
     - 12.6
     - 1.786 ns
     - 0.138 ns
   * - ``buf_4``, ``buf_16``
     - 9.2
     - 1.804 ns
     - 0.169 ns
   * - ``buf_4``, ``buf_8``
     - 6.9
     - 1.855 ns
     - 0.183 ns
   * - ``buf_2``, ``buf_8``
     - 6.4
     - 1.859 ns
     - 0.187 ns

The top's tree with ``buf_4`` leaves and a ``buf_8`` tree, rebuilt from
release-7's placement against release-7's partition views, drew 14.0 mW
of clock against 25.7 mW, with setup and hold met after the tree and the
port registers at 0.119 ns. With the old partition views, though, the
top's balance left the partitions' flops 0.04 to 0.07 ns early at the slow
corner and 0.04 to 0.06 ns late at the fast one, because the two trees
scale differently between the corners, against the flat limit of 0.05 ns.

The smaller buffers were then carried through a whole partition build on
the ungated RTL (``buf_4`` leaves, ``buf_8`` tree). The encoder's one-cycle
pick from the crossing's start strobe (``stage_q[5]`` to
``u_encoder.remaining_q``, 38 to 45 levels), which release 2.1 closes at
+0.188 ns once routed, ended at -0.077 ns after the routed repair and the
routed ECO, neither of which could move it::

    route repair 1: setup -0.077 ns, hold 0.080 ns on extracted wires
    route repair 3: setup -0.077 ns, hold 0.077 ns on extracted wires

The buffer change was therefore not taken, and both levels keep the tree
builder's own buffers. The power goal rests on clock gating alone, which
the table above puts at about 20 mW in the top and 5 mW a partition.

``buf_2`` leaves saved only 0.5 mW more than ``buf_4`` ones, with less slew
margin at the slow corner.
