The clock tree with gates
=========================

Run ``gate-1`` built the clock tree of the gated RTL several times on the
partition's placement and once on the top's, and decided how the tree
balances gated registers against ungated ones. Each trial ran the tree stage
(``flow/cts.tcl``, 2 to 4 threads) on a saved placement and was judged on the
stage's own reports: the clock arrivals (``7_clock.rpt``) and the timing
after repair (``7_timing.rpt``).

Where the gated registers land
------------------------------

The tree builder puts the gates' clock pins on the macro tree with the
SRAMs, which has 3 to 4 levels, and the ungated registers on a register tree
of 8 levels over the whole partition. With 1,400 of a partition's 1,615
registers behind gates, the ungated ones were left late::

    [INFO CTS-0011]  Clock net "clk_i" for macros has 25 sinks.
    [INFO CTS-0011]  Clock net "clk_i_regs" for registers has 139 sinks.
    slow: mean 2.151 ns over 1615 registers, from -0.300 to +0.444 ns; 320 on port paths, worst 0.350 ns

The port registers must lie within 0.25 ns of the mean, so the stage failed
(``move_scan_ends``, then the arrival report). ``-balance_levels``,
``-delay_buffer_derate 0``, ``-delay_buffer_derate 0.5`` and
``-dont_use_dummy_load`` left the arrivals unchanged or nearly so, and
``-no_insertion_delay`` spread them to 1.6 ns.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - balance after the tree (partition)
     - port registers, slow / fast
     - setup after the tree
     - buffers
   * - none
     - 0.350 / 0.252 ns
     - not reached
     - 0
   * - each gate's subtree to the ungated registers' mean
     - 0.242 / 0.184 ns, then 0.262 ns in run ``release-8``
     - met
     - 34 to 51
   * - gates and every early ungated leaf to the 90th percentile of the
       ungated registers
     - 0.114 / 0.132 ns
     - -0.461 ns
     - 178
   * - gates, and the early ungated leaves with a port register, to the
       90th percentile of the ungated port registers
     - 0.146 / 0.081 ns
     - -0.112 ns
     - 132
   * - the same without buffering in setup repair
     - 0.146 / 0.081 ns
     - -0.195 ns
     - 132
   * - the same with the encoder ungated and the builder's own buffers
     - 0.130 / 0.182 ns
     - met
     - 74

The register tree itself spreads its remaining sinks over 0.5 ns, so
balancing to the ungated mean left the configuration inputs' registers
0.26 ns early and the strip inputs' write address registers 0.26 ns late.
Run ``release-8`` (``make signoff`` at c965409) stopped there::

    Error: cts.tcl, 80 a register on a port path lies 0.262 ns from the mean clock arrival, over 0.250 ns

Delaying every early ungated leaf also delayed ``stage_q[5]``, the
crossing's start strobe into the encoder, whose one-cycle pick is the
partition's longest path (38 to 56 levels), and setup fell to -0.461 ns.
Taking only leaves with a port register kept it in place, but the gated
encoder still missed by 0.112 ns. Its registers sat on a separate branch
from the root, so the whole clock path to them diverged from the start
strobe's and carried the 5% OCV derate, against a path that shared most of
its tree in release 2.1. Setup repair strung 23 ``sg13g2_buf_1`` on the
path, and dropping buffering only made it worse.

The encoder therefore keeps ``clk_i`` (it was 81 flip-flops, about 0.6 mW a
partition), and the buffers of run ``power-1`` were dropped. The last row is
the flow that make runs (``flow/balance_gates.tcl``): the gates' subtrees
with ``sg13g2_buf_4`` after each gate, and the early ungated leaves that hold
a port register with ``sg13g2_buf_4`` in front of their registers, each to
within 0.03 ns (gates) or 0.05 ns (leaves) of the 90th percentile of the
ungated port registers at slow.

Results
-------

A partition built through to its views with this flow (4 to 8 threads)
closed at +0.052 ns setup and +0.068 ns hold on extracted wires after two
rounds of routed repair, against +0.188 and +0.092 ns in release 2.1. Its
sign-off power check on the workload read 15.97 mW, against 22.25 mW. The
74 balance buffers draw 0.192 mW of it: 57 after gates 0.066 mW, 17 on
ungated leaves 0.126 mW.

On the top, with release-7's partition views, the stage added 174 buffers
after 67 gates and on ungated leaves, took 1,103 s (221 s in release 2.1),
since it times the design again after every buffer, and left::

    slow: mean 4.221 ns over 3800 registers, from -0.338 to +0.204 ns; 89 on port paths, worst 0.163 ns
    fast: mean 1.825 ns over 3800 registers, from -0.138 to +0.218 ns; 89 on port paths, worst 0.100 ns
    balance: u_part0 with 8 buffers, sg13g2_buf_2 at its pin; its flops 0.022 ns before the top's mean at slow, -0.026 ns at fast
    setup slow: WNS -0.020 ns, TNS -0.020 ns

Setup was met after the global route stage. The balance of the partitions
against the top's registers stayed within 0.033 ns at both corners.
