Partition with the byte select split in two stages
==================================================

Run ``route-4`` rebuilt ``stub_finder`` from synthesis after the changes that
``route-3`` and ``signoff-1`` called for: the read byte select in two
registered stages, one clock gate for each SRAM's hold register, capacitance
repaired to 75% of the limit, setup repaired to 0.05 ns, and global routing
with FastRoute (4 threads, 6 to 8 for detailed routing, commit 795465f).

Two stops on the way
--------------------

The first clock tree put two chain ends 0.32 ns after the mean clock arrival,
over the flow's 0.25 ns bound for registers on port paths::

    +0.323  u_hits.seed_byte_q[0]$_DFF_PN0_                              scan_in_i[1]
    +0.316  u_hits.sram_enable_q$_DFF_PN0_                               scan_out_o[0]
    Error: cts.tcl, 58 a register on a port path lies 0.323 ns from the mean clock arrival, over 0.250 ns

Both sit in the band above the seed SRAM, which the tree reaches round the
stack. Stitching by place cannot see the tree, so after the tree the flow
swaps such a chain end with the nearest flop of the same chain whose clock
lies within 0.031 ns of the mean::

    scan ends: chain 0, u_hits.sram_enable_q$_DFF_PN0_ (0.316 ns off) swapped with u_corr_clusters.centre_o[29]$_DFF_PN0_ (0.014 ns off)
    scan ends: chain 1, u_hits.seed_byte_q[0]$_DFF_PN0_ (0.323 ns off) swapped with u_hits.corr_byte_q[4]$_DFF_PN0_ (0.016 ns off)

Global routing with CUGR left 548 wire overflows again. FastRoute, run on
the same tree database, left none, so the partition now routes globally with
FastRoute and detailed routing starts with no overflow.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - time
   * - global route, before repair
     - -0.616
     - 0.000
     -
   * - global route, repaired
     - -0.057
     - 0.000
     - 168 s
   * - routed, extracted, round 1
     - -0.695
     - -0.035
     -
   * - round 2
     - -0.206
     - +0.095
     -
   * - round 3, final
     - -0.113
     - +0.096
     - 1,989 s in all

The views read -0.11 ns of setup at the slow corner and +0.33, +0.19 and
+0.10 ns of hold at the slow, typical and fast corners. Detailed routing
ended with no marker. Standard cells take 278,908 um2.

Cause of the last miss
----------------------

Every failing endpoint is a ``seed_byte_q`` or ``corr_byte_q`` bit. Synthesis
shared the byte decode between the two halves, so the seed half's select
leaves ``read_byte_q`` at the north pins, goes round the SRAM stack to the
shared decode and comes back::

    u_hits.read_byte_q[0]$_DFF_PN0_/Q        2.231
    _18742_/Y (sg13g2_inv_2)                 5.009
    detour_near3494/X (sg13g2_buf_4)         6.573
    detour_far3493/X (sg13g2_buf_4)          7.040
    u_hits.seed_byte_q[4]$_DFF_PN0_/D       10.062   slack -0.206 (round 2)

The fix registers a one-hot select for each half beside its own row, so no
path crosses the stack more than once. This moves ``read_data_o`` to three
edges after ``read_byte_i``, and the readout selects one step earlier.
