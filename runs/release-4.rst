Release sign-off of ECO 1 beside release 1.1, from a clean checkout
===================================================================

Run ``release-4`` is ``make signoff`` from a fresh clone at commit 52c5975
with ``build/`` a new, empty link: 4 threads a flow stage, 8 for detailed
routing, ``signoff -j 6`` for the partition beside the top's build and
``-j 8`` for the top and the ECO level, each level with a recording run and
then a ``--release`` run. It is the run that release 1.2 rests on. It
rebuilds release 1.1 from its frozen sources and signs it off, then builds
ECO 1 (the bend cut) on the top's routed database while the top is signed
off, and signs off the ECO level ``gourami_sbr-eco`` with the same project
checks.

::

    signoff: stub_finder build passed in 1192 s
    signoff: stub_finder record passed in 442 s
    signoff: stub_finder sign-off passed in 200 s
    signoff: gourami_sbr build passed in 3287 s
    signoff: gourami_sbr record passed in 452 s
    signoff: gourami_sbr sign-off passed in 447 s
    signoff: gourami_sbr_eco build passed in 1046 s
    signoff: flat timing passed in 111 s
    signoff: gourami_sbr-eco record passed in 492 s
    signoff: gourami_sbr-eco sign-off passed in 484 s
    signoff: gourami_sbr_eco flat timing passed in 113 s
    signoff: 110 minutes in all
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: gourami_sbr-eco: SIGNOFF PASS gourami_sbr-eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff: every step passed

Every level passes at the release bars, and every project check passes on
the base and on the ECO level: the scan shifts (4 chains in the partition, 24
through the top of each level), the four-state check (on the frozen RTL and on
the patched copy), the floorplan and scan checks, the pin assignment (the
release's ``doc/pins.rst`` came out unchanged, and the ECO level's page equals
it from its first table on), the hand-off views of both releases with their
checks, the picture, the flat timing and the layout targets of both.

Release 1.1 came out exactly as in ``release-3``: the same stage results
(``route repair 2: setup 0.095 ns`` before the routed ECO), the same sign-off
figures (the recording run left its rows of ``runs/signoff.csv`` unchanged),
and the same pin page and picture. ``lock`` reads N/A in a clone, which has no
locked copy beside it. CI and the main tree compare it.

ECO level
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO level
     - target
   * - cells added
     - 332 (169 gates and 3 flops from the patched netlist, 119 buffers on
       start nets, 41 fanout buffers)
     - at most 680
   * - cells removed
     - 36
     - at most 36
   * - cells resized, moved
     - 0, 0
     - moved: 0
   * - nets rerouted
     - 887
     - at most 1,800
   * - setup, hold (worst of both modes and corners)
     - +0.198 ns, +0.090 ns
     - not negative
   * - flat timing, setup and hold
     - +0.103 ns, +0.067 ns, every port within its budget in both modes at
       both corners
     - 0.05 ns setup margin
   * - partitions' flops from the top's registers, slow corner
     - +0.015, +0.017, +0.024, -0.026 ns
     - within 0.05 ns
   * - the same at the fast corner
     - -0.016, +0.006, -0.006, -0.034 ns
     - within 0.05 ns
   * - scan chains of the top
     - seven of 465 flops, one of 464
     - within one flop
   * - static IR drop, top
     - 0.81% (VSS), 0.74% (VDD)
     - 1.5%
   * - bench mutants, coverage
     - 96.7% and 85%, 100% of lines and branches
     - 85% and 70%, 90%
   * - frozen ports, pins, pin order, outline, placement, clock tree
     - 0 changes beyond the listed ones (3 new flops, 36 swept gates)
     -

The release's own figures for comparison: setup +0.344 ns and hold +0.092 ns
at the top, skew +0.014, +0.016, +0.023, -0.027 ns at the slow corner and
-0.016, +0.005, -0.007, -0.035 ns at the fast corner. The ECO costs the rank
paths 0.15 ns of setup slack, and moves no partition's balance by more than
1 ps at either corner.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage of ``gourami_sbr_eco``
     - time
   * - synthesis of the patched top
     - 15 s
   * - patch script
     - 5 s
   * - edits, placement, repair, global route
     - 130 s
   * - judgement and detailed route
     - 666 s
   * - repair on extracted wires (no round needed)
     - 151 s
   * - fill, GDS, views
     - 68 s

The release's levels took as long as in ``release-3`` (partition 1,192 s,
top 3,287 s). The ECO adds 17 minutes of build beside the top's sign-off and
18 minutes of its own sign-off and checks, so the whole run took 110 minutes
against 93.

Not checked: the kit's extra DRC rules at the top and the ECO level (left out
at the release bars over 10,000 cells, as in ``release-3``). The proofs of the
surviving mutants are not part of the run. ``make proofs`` and ``make
gourami_sbr_eco-proofs`` passed at the commit after it.
