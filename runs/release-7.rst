Release run of release 2.1
==========================

Run ``release-7`` is ``make signoff`` from a fresh clone at commit 81e475f
with ``build/`` a new, empty link: 4 threads a flow stage, 8 for detailed
routing, ``signoff -j 6`` for the partition beside the top's build and
``-j 8`` for the top and the ECO level, each level with a recording run and
then a ``--release`` run. It started at 21:23 and took 135 minutes. It
rebuilt release 2.0's two levels, made ECO 2 on the routed top while the
top was signed off, and signed off all three levels. Every step passed, and
release 2.1 rests on this run.

::

    signoff: stub_finder build passed in 1210 s
    signoff: stub_finder scan shift passed in 13 s
    signoff: stub_finder record passed in 438 s
    signoff: stub_finder sign-off passed in 199 s
    signoff: gourami_sbr build passed in 4808 s
    signoff: gourami_sbr scan shift passed in 49 s
    signoff: four-state reset check passed in 7 s
    signoff: stub_finder floorplan passed in 2 s
    signoff: gourami_sbr floorplan passed in 3 s
    signoff: pin assignment passed in 6 s
    signoff: hand-off views passed in 8 s
    signoff: layout picture passed in 10 s
    signoff: gourami_sbr_link build passed in 409 s
    signoff: gourami_sbr record passed in 456 s
    signoff: gourami_sbr sign-off passed in 448 s
    signoff: flat timing passed in 110 s
    signoff: layout targets passed in 6 s
    signoff: gourami_sbr_link scan shift passed in 51 s
    signoff: gourami_sbr_link four-state reset check passed in 8 s
    signoff: gourami_sbr_link tag check switch mutants passed in 313 s
    signoff: gourami_sbr_link floorplan passed in 3 s
    signoff: gourami_sbr_link pin assignment passed in 7 s
    signoff: gourami_sbr_link hand-off views passed in 8 s
    signoff: gourami_sbr_link picture passed in 27 s
    signoff: gourami_sbr-eco record passed in 491 s
    signoff: gourami_sbr-eco sign-off passed in 505 s
    signoff: gourami_sbr_link flat timing passed in 115 s
    signoff: gourami_sbr_link layout targets passed in 7 s
    signoff: 135 minutes in all
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: gourami_sbr-eco: SIGNOFF PASS gourami_sbr-eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff: every step passed

The lock compare reads N/A, because a clean clone has no locked copy beside
it. CI compares it on main.

Release 2.0 rebuilt
-------------------

Both levels' final DEFs are byte for byte those of ``release-6``, and
``strmcmp`` finds both GDS files equal to ``release-6``'s (it fails on the
ECO's GDS against the top's). The top's stage times match ``release-6``
within 1% (tree 221 s, global route 172 s, detailed route 3,151 s with the
same five repair rounds, routed ECO 1,063 s), its sign-off figures are the
same (setup +0.353 ns, hold +0.062 ns), and so is flat timing (skew +0.010,
-0.014, +0.021, +0.025 ns at slow and +0.008, -0.015, +0.004, +0.010 ns at
fast). Only the Liberty views differ: their ``clk_i`` clock tree paths now
come from every flip-flop of the level (the integration notes, What the
top's Liberty models), and the view check passed on them at both levels and
every corner. The partition's Liberty views are identical to ``release-6``'s.

ECO 2
-----

``make gourami_sbr_link`` made the same change as the third trial of run
``link-1``, edit for edit: 16 spare cells (a NAND2 and a NOR2 for the write
decode, a flop and a MUX2 for each ``LINK`` bit, a flop, an inverter and a
NOR2 for each side's window mismatch, four ``sg13g2_buf_4`` repeaters),
12 new nets, 44 pin edits. The build took 409 s, the incremental route 277 s
of it::

    link route: 43 nets to route again
    link route: 0 markers left
    link route: 0 antenna violations

The masks that change (``make gourami_sbr_link-masks``, run by the picture
step)::

    mask changes: 52 nets with changed wires
    mask changes: masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4;
                  kept: TopMetal1, TopMetal2, TopVia1, TopVia2

Metal1 and Via1 change at every used spare, whose pins are on Metal1 and
whose tie wires are removed, Metal2 and Metal3 carry the local wires, and
Metal4, Metal5, Via3 and Via4 the east-west runs along the band and their
jogs. 52 nets changed: the 43 that the change routes again and 9 neighbours
whose wires the detailed router changed in a few places beside the new
routes, one of them the leaf clock net ``clknet_7_121_0_clk_i_regs`` (run
``link-1`` shows that neither a ``FIXED`` wire type nor don't-touch keeps
them).

The change's paths on extracted wires (``make gourami_sbr_link-paths``, func
mode, both corners):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - release 2.0 setup
     - ECO 2 setup
     - ECO 2 hold
   * - top, worst
     - +0.353 ns
     - +0.353 ns
     - +0.063 ns
   * - ``LINK`` next state (decode, MUX2), west and east
     -
     - +4.900, +4.910 ns
     - +0.257, +0.264 ns
   * - ``LINK`` bit to the window flop, west and east
     -
     - +6.726, +5.735 ns
     - +0.293, +0.524 ns
   * - window flop next state (tag compare), west and east
     -
     - +1.676, +1.218 ns
     - +0.293, +0.324 ns
   * - edge window from its mismatch flag, west
     - +0.943 ns
     - +0.739 ns
     -
   * - edge window from its mismatch flag, east
     - +0.645 ns
     - +0.636 ns
     -
   * - ``mismatch_q`` next state, west and east
     - +2.074, +1.705 ns
     - +1.798, +1.425 ns
     - +0.285, +0.327 ns

The edge window's path lost 0.204 ns in the west and 0.009 ns in the east.
None of the change's paths limits the top.

Results of the ECO level
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - ``gourami_sbr-eco``
   * - sign-off
     - SIGNOFF PASS with ``--release``, 31 checks passed
   * - frozen
     - base layers, ports, pins, pin order, outline, clock tree and the
       TopMetal1, TopMetal2, TopVia1 and TopVia2 wires unchanged; 0 cells
       added, removed, resized or moved; 52 nets rerouted (bound 100)
   * - equivalence
     - ``equiv`` and ``rtl`` pass against the patched RTL
   * - setup, hold (sign-off)
     - +0.353 ns, +0.063 ns
   * - flat timing
     - setup +0.188 ns, hold +0.063 ns, every port within its budget in
       both modes; skew +0.010, -0.014, +0.022, +0.026 ns at slow and
       +0.008, -0.014, +0.004, +0.011 ns at fast
   * - static IR drop, power, clock slew
     - 0.865%, 141.07 mW, 64 ps
   * - mutants, coverage (patched copy)
     - 96.7% and 85%, 100% and 100%; the tag check switch's 23 mutants
       all killed
   * - scan chains
     - the release's 8 chains of the top and 4 of each partition; all 24
       shift
   * - DRC, LVS, routing, antennas
     - clean, 0 router violations
   * - layout targets
     - pass (utilization 52.9%, IR drop 0.87% at the top), with 16 used spares
       in 6 modules and no fault against the start

The project's checks on the ECO level all passed: scan shift, the four-state
check on the patched copy, the floorplan and scan check, the pin page (every
pin table as committed), the hand-off views in ``build/views_link`` with the
spare table marking the 16 used spares and the clock tree paths checked,
the picture (``runs/gourami_sbr_link.png``), flat timing and the layout
targets. The flat skew moved by at most 0.001 ns from release 2.0's.
