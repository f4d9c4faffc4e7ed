Top sign-off of top-route-5
===========================

Run ``top-signoff-3`` was the full ``signoff run signoff/gourami_sbr.toml``
(8 jobs, about 8 minutes) from the main working tree at commit 066bab1, on
the top of ``top-route-5`` and the partition of ``route-5``, after the
partition's own run ``signoff-4`` had passed on the same GDS::

    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        42 of 42 items passed, 81 s
    PASS  ir           2 of 2 items passed, 341 s
    PASS  lvs          10 of 10 items passed, 448 s
    PASS  drc          3 of 3 items passed, 474 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN gourami_sbr (not signed off): 30 passed; open: record; not applicable: frozen, rebuilt, faults

Setup slack is +0.035 ns and hold slack +0.074 ns; power on the workload is
137.0 mW. With the pending row for the record removed, run
``top-signoff-4`` repeated the full run with ``--record`` at commit a51a9ce
and wrote the top's row of ``runs/signoff.csv``::

    SIGNOFF PASS gourami_sbr: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on the same databases::

    pass  utilization     52.3% of the 5.447 mm2 core, plan 52% within 1 point: top 0.535, 4 x 0.278 partition, 8 macros 1.201 mm2
    pass  channels        at most 25.0 um: west end 24.48, u_part0-u_part1 20.16, u_part1-u_part2 20.16, u_part2-u_part3 20.16, east end 24.48, under the band 18.90
    pass  pins top        650 signal pins (512 south, 16 west, 16 east, 106 north), 256 strips
    pass  pins partition  328 signal pins (128 south, 58 west, 58 east, 84 north), 64 strips
    pass  ir drop         partition 0.07%, top 0.81%, sum 0.89%, at most 1.5% a level and 3.0% in all
    pass  TM2.bR          gourami_sbr 134/0: 87 shapes, 0 wider than 5.0 um, 0 closer than 5.0 um over more than 50.0 um
    LAYOUT PASS
    scan_shift: stub_finder, 4 chains of 397 to 398 flops: SCAN PASS
    scan_shift: gourami_sbr, 24 chains (8 of 464 to 465, 16 in the partitions): SCAN PASS

The doubled TopMetal2 grid took the top's static drop from 1.65% in
``top-signoff-2`` to 0.81%, and the routed ECO took setup from -0.363 ns to
+0.035 ns. Flat timing (``flat-3``) is the one project check that fails.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-2 (top-route-4)
     - top-signoff-3 (top-route-5)
   * - setup WNS, slow
     - -0.363 ns
     - +0.035 ns
   * - hold WNS
     - +0.074 ns
     - +0.074 ns
   * - static IR drop
     - 1.65%
     - 0.81%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - power on the workload
     - 137.0 mW
     - 137.0 mW
