Partition at the frozen outline
===============================

Run ``route-5`` built ``stub_finder`` from synthesis at the outline frozen at
RTL freeze (2,540 sites by 226 rows, 1,219.20 by 854.28 um), with the
byte select that ``route-4`` called for and the port registers placed at
their pins (4 threads, 6 for detailed routing, commit 56cccc9).

Three stops on the way
----------------------

A one-hot port register for the byte select put its 16 flops beside their
loads, in the band above the seed SRAM. The tree reaches that band round the
stack, 0.42 ns after the mean::

    +0.421  u_hits.byte_select_q[2]$_DFF_PN0_                            read_byte_i[3]
    Error: cts.tcl, 72 a register on a port path lies 0.421 ns from the mean clock arrival, over 0.250 ns

A four-bit port register with a decode into each half's select register
went to the same band. The cause is the placement, not the logic, so the
flow now moves every register on a port's net to its pin after global
placement (315 at this level, 78 at the top), as the plan's port budgets
assume. Every port register then lay within 0.092 ns of the mean.

The scan-end swap of ``route-4`` had moved the heads of chains 0 and 1 to
flops about 600 um from ``scan_in_i``, which left the top's scan paths into
``u_part0`` and ``u_part3`` at -0.84 ns at global route in ``func``. The
stitcher now takes each chain's first and last flop from the flops nearest
its scan ports, and the swap only picks flops within 300 um of the port. It
kept ``skip_q[0]`` (0.166 ns off at the slow corner, within the bound).

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - time
   * - clock tree, estimated
     - 0.000
     - 0.000
     - 56 s
   * - global route, repaired
     - -0.069
     - 0.000
     - 228 s
   * - routed, extracted
     - +0.125
     - +0.046
     - 1,338 s in all

The extracted wires met timing at the first check, so no repair round ran.
Detailed routing started with no global-route overflow (FastRoute) and
ended with no marker. The views read +0.24, +0.14 and +0.06 ns of hold at
the slow, typical and fast corners. The full sign-off of this database is
``signoff-3``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - setup WNS, slow, extracted
     - -0.113 ns
     - +0.125 ns
   * - cells after synthesis
     - 14,004
     - 13,881
   * - standard-cell area
     - 278,908 um2
     - 278,260 um2
   * - detailed routing
     - 1,989 s, 3 rounds
     - 1,338 s, 1 round
