Release run of the respin, with spares and the clock fix
========================================================

Run ``release-5`` is ``make signoff`` from a fresh clone at commit 1176192
with ``build/`` a new, empty link: 4 threads a flow stage, 8 for detailed
routing, ``signoff -j 6`` for the partition beside the top's build and
``-j 8`` for the top, each level with a recording run and then a
``--release`` run. It took 114 minutes. Both levels signed off, and two
project scripts failed, so release 2.0 does not rest on this run.

::

    signoff: stub_finder build passed in 1248 s
    signoff: stub_finder record passed in 462 s
    signoff: stub_finder sign-off passed in 211 s
    signoff: gourami_sbr build passed in 4586 s
    signoff: pin assignment FAILED in 7 s
    signoff: gourami_sbr record passed in 456 s
    signoff: gourami_sbr sign-off passed in 476 s
    signoff: flat timing FAILED in 112 s
    signoff: layout targets passed in 5 s
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults

Stage times, in seconds, with the longest stages of each level:

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - global route
     - detailed route
     - routed ECO
   * - ``stub_finder``
     - 32
     - 141
     - 872
     - 96
   * - ``gourami_sbr``
     - 228
     - 178
     - 2,860
     - 1,122

The top's detailed route took 1,255 s longer than in ``release-4``: its
repair rounds on extracted wires ended between -0.024 and +0.002 ns, under
the 0.05 ns target, and ran all five rounds with nothing left to route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``stub_finder``
     - ``gourami_sbr``
   * - setup, hold (sign-off)
     - +0.188 ns, +0.092 ns
     - +0.418 ns, +0.063 ns
   * - cell area
     - 283,032 um2
     - 548,671 um2
   * - static IR drop
     - 0.07%
     - 0.87%
   * - clock slew at the pins
     - 110 ps
     - 65 ps
   * - mutants, coverage
     - 100% and 75%, 100% and 98.7%
     - 96.7% and 85%, 100% and 100%
   * - scan chains
     - 4 x 401 to 402, shift passes
     - 8 x 468 to 469, shift passes

The layout check passed with every spare figure::

    pass  utilization            52.9% of the 5.447 mm2 core, plan 52% within 1 point
    pass  spares partition       17 complete modules of 14 cells, 238 spare cells, 3331 um2;
                                 farthest of 19322 cells from a module (|dx|+|dy|) 232.9 um, at most 250
    pass  spares top             30 complete modules of 14 cells, 420 spare cells, 5879 um2;
                                 farthest of 30604 cells from a module 238.0 um, at most 250; north band only
    pass  spare budget           0.35 point of the 5.447 mm2 core, at most 0.4
    pass  spares kept partition  238 spare cells against 238 in build/stub_finder/spares.rpt: 0 added,
                                 0 missing, 0 moved, 0 resized, 0 not fixed, 0 wiring faults
    pass  spares kept top        420 spare cells against 420: the same

Equivalence and the RTL check passed at both levels with the spares in and no
setting for them. The four-state check, both floorplan checks and the view
check with both spare tables passed.

Clock between the levels
------------------------

Gaps in ns (top registers' mean less the partition's flops, positive where
the partition is early), from the tree stage's estimate, the routed ECO's
first read of extracted wires, and the flat timing after the ECO:

.. list-table::
   :header-rows: 1

   * - partition
     - tree stage, slow / fast
     - routed, slow
     - after the routed balance, flat, slow / fast
   * - ``u_part0``
     - -0.013 / -0.016 (``sg13g2_buf_1`` at the pin)
     - +0.063
     - +0.063 / +0.030
   * - ``u_part1``
     - -0.000 / -0.022
     - +0.051
     - -0.015 / -0.015 (two resizes)
   * - ``u_part2``
     - +0.008 / -0.021
     - +0.021
     - +0.021 / +0.004
   * - ``u_part3``
     - +0.025 / -0.014
     - +0.024
     - +0.024 / +0.010

``u_part3``, whose gap moved by 0.30 ns in release 1.2, moved by 0.001 ns,
but ``u_part0`` moved by 0.076 ns and ``u_part1`` by 0.051 ns at slow, more
than in trial 3 of run ``clock-1`` (0.028 ns at most). Their causes were not
traced. The tree stage had left the slowest size at ``u_part0``'s pin, so the
routed balance could neither trim it nor add a whole buffer of about 0.1 ns,
and the flat timing failed on the 0.05 ns skew limit::

    skew: u_part0 flops 0.063 ns before the top's registers

Every path met setup (+0.188 ns flat) and hold (+0.063 ns), and every
partition port met its budget. The routed balance now adds one buffer in
that case and sizes the one behind it (commit bed39b3, run ``respin-2``).

Pin check
---------

``make pins`` failed on the placement notes at the head of the page, which
name the clock port's buffers and their distances from the layout. Every pin
table was identical to release 1.2's page. The check now compares the pin
tables only (commit 7d6f25a), and the page in ``doc/pins.rst`` is the one
that this run wrote, with the partner distances measured on its layout.

ECO scripts on this run
-----------------------

``make eco-patch`` with ``ECO_START`` at this run's routed top and, with
``ECO_LEVEL=stub_finder``, at its routed partition, and the merged sources
unchanged, found the spares by query (30 modules and 330 free cells at the
top, 17 and 187 in the partition), found every output port and partition
input equal to the start's and no register with a new next state, and
stopped with nothing to patch::

    eco patch: 30 spare modules, 330 free cells: 30 sg13g2_a21oi_1, 30 sg13g2_buf_2, ...
    eco patch: 3719 flops: 0 with a new next state, 0 new
    eco patch: no flop has a new next state and none is new, so the sources match the start and there is nothing to patch
