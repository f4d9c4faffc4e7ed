First clean-checkout sign-off
=============================

Run ``release-1`` is ``make signoff`` from a fresh clone at commit 2cfabf2
with ``build/`` a new, empty link (4 threads a stage, 8 for detailed routing,
``signoff -j 6`` for the partition and ``-j 8`` for the top). It was the first
build of both levels with the flow's extraction aligned to sign-off's, the
top's wire estimate fitted to its extraction, the partition's measured clock
insertion, and the balance on extracted wires in the routed ECO. Both levels
signed off at the release bars, and the flat timing failed on two figures.

::

    signoff: stub_finder build passed in 1239 s
    signoff: stub_finder record passed in 441 s
    signoff: stub_finder sign-off passed in 221 s
    signoff: gourami_sbr build passed in 3624 s
    signoff: gourami_sbr record passed in 495 s
    signoff: 99 minutes in all
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FAIL: setup slack 0.020 ns, under 0.05 ns
    FAIL: u_part2 flops lie 0.055 ns from the top's registers, over 0.050 ns

``lock`` reads N/A in a clone, which has no locked copy beside it. The
partition rebuilt to the same layout as ``route-5`` (setup +0.103 ns, hold
+0.067 ns, 278,260 um2).

The fitted estimate did what ``flat-4`` promised: the first extraction after
detailed routing read -0.195 ns, against -1.154 ns in ``top-route-5``, and the
flow's last figure equals sign-off's (+0.020 ns).

.. list-table::
   :header-rows: 1

   * - top, slow corner
     - ``top-route-5``
     - ``release-1``
   * - global route, repaired
     - 0.000
     - 0.000 (+0.035 at the worst path)
   * - first extraction after detailed routing
     - -1.154
     - -0.195
   * - end of detailed routing
     - -0.300 (5 rounds)
     - -0.035 (5 rounds)
   * - end of the ECO, flow
     - +0.059
     - +0.020
   * - sign-off
     - +0.035
     - +0.020
   * - detailed routing, time
     - 3,788 s
     - 2,544 s

Two things were wrong, and both are mended in the flow for the next run:

- The routed repair stopped as soon as setup was positive, at +0.020 ns,
  short of the 0.05 ns margin. It now runs on until setup has 0.05 ns on
  extracted wires.
- The ECO's balance could only add delay. After the tree's balance,
  ``u_part1`` came out 0.074 ns late on extracted wires, and adding buffers
  could not mend it. The balance now also takes a late partition's own delay
  buffers off. The partition's own view of its clock (its mean flop arrival
  from its own layout) and the flat measure differ by about 0.03 ns, either
  way, so the 0.05 ns tolerance of the ECO leaves little room: ``u_part2``
  read +0.024 ns in the ECO and +0.055 ns flat.

Every other project check passed: both scan shifts, the four-state check,
both floorplan checks, the pin assignment and budget check, the hand-off
views and their check, and the layout targets. Every partition port is within
its budget at both corners in both modes (strip inputs +0.049 ns of hold
margin at the slow corner).

.. list-table::
   :header-rows: 1

   * - flat, mode and corner
     - setup WNS (ns)
     - hold WNS (ns)
     - skew, partitions against the top (ns)
   * - func, slow
     - +0.020
     - +0.237
     - +0.012, -0.044, +0.055, +0.022
   * - func, fast
     -
     - +0.067
     - -0.018, -0.025, +0.005, -0.019
   * - shift, slow
     - +17.472
     - +0.237
     - as func
   * - shift, fast
     -
     - +0.067
     - as func
