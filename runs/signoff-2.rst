Partition sign-off of route-4
=============================

Run ``signoff-2`` was the full ``signoff run signoff/stub_finder.toml`` (4
jobs, 26 minutes) on the routed partition of ``route-4``.

::

    FAIL  electrical   19 of 20 items passed, 220 s
            fail pending/*: nothing fails under the pending row stub_finder:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 220 s
            fail setup/func/slow_1p08V_125C: -0.13059 ns (at least 0), u_hits.read_byte_q[0]$_DFF_PN0_/Q to u_hits.seed_byte_q[5]$_DFF_PN0_/D; 3 of 3305 endpoints miss
    FAIL  clocks       10 of 11 items passed, 265 s
            fail pending/*: nothing fails under the pending row stub_finder:clocks: remove the row
    SIGNOFF FAIL stub_finder (not signed off): 25 passed; failed: clocks, electrical; open: slack, record

The two failures are pending rows that no longer fail. The capacitance
repair to 75% of the limit cleared the three pins of ``signoff-1`` (374 fF
on the seed cluster centres), and a clock gate for each SRAM's hold register
cleared the clock-pin slew (176 ps in ``route-3``). Both rows were removed.
Setup misses by 0.131 ns on three ``seed_byte_q`` bits, the shared byte
decode that ``route-4`` describes, and the next RTL gives each half its own
select.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-1)
     - signoff-2 (route-4)
   * - setup WNS, slow
     - -0.494 ns
     - -0.131 ns
   * - hold WNS
     - -0.066 ns
     - +0.099 ns
   * - capacitance over the limit
     - 3 pins
     - none
   * - clock-pin slew over 150 ps
     - 4 pins
     - none
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - static IR drop
     -
     - 0.048% (0.58 mV)
   * - power on the workload
     -
     - 20.6 mW
   * - standard-cell area
     - 250,370 um2
     - 278,908 um2

Coverage was 100% of lines and 98.6% of branches; mutants 100% and 75% in
control logic at this level.
