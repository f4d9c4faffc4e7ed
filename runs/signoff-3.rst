Partition sign-off of route-5
=============================

Run ``signoff-3`` was the full ``signoff run signoff/stub_finder.toml`` (4
jobs) on the routed partition of ``route-5``, at the frozen outline. Its
first pass failed only on the pending rows that no longer failed::

    FAIL  electrical   19 of 20 items passed, 122 s
            fail pending/*: nothing fails under the pending row stub_finder:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 122 s
            fail pending/setup/*: nothing fails under the pending row stub_finder:slack:setup/*: remove the row
    FAIL  clocks       10 of 11 items passed, 444 s
            fail pending/*: nothing fails under the pending row stub_finder:clocks: remove the row

With the rows removed, the run with ``--record`` wrote ``runs/signoff.csv``::

    SIGNOFF PASS stub_finder: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

``lock`` read as not applicable because that run was made from a second
working tree of the repository, beside which the locked limits do not lie.
Run ``signoff-4`` repeated the full run on the same database from the main
working tree, where the lock is compared and the record is read back::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stub_finder: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-4)
     - signoff-3 (route-5)
   * - setup WNS, slow, extracted
     - -0.131 ns
     - +0.103 ns
   * - hold WNS
     - +0.099 ns
     - +0.067 ns
   * - DRC markers (main and extra rules), LVS
     - 0, clean
     - 0, clean
   * - power on the workload
     - 20.6 mW
     - 21.7 mW
   * - standard-cell area
     - 278,908 um2
     - 278,260 um2
   * - cells after synthesis
     - 14,004
     - 13,881
