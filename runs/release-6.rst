Release run of release 2.0
==========================

Run ``release-6`` is ``make signoff`` from a fresh clone at commit 9398565
with ``build/`` a new, empty link: 4 threads a flow stage, 8 for detailed
routing, ``signoff -j 6`` for the partition beside the top's build and
``-j 8`` for the top, each level with a recording run and then a
``--release`` run. It started at 17:01 and took 117 minutes. Every step
passed, and release 2.0 rests on this run.

::

    signoff: stub_finder build passed in 1197 s
    signoff: stub_finder scan shift passed in 12 s
    signoff: stub_finder record passed in 459 s
    signoff: stub_finder sign-off passed in 215 s
    signoff: gourami_sbr build passed in 4839 s
    signoff: gourami_sbr scan shift passed in 44 s
    signoff: four-state reset check passed in 7 s
    signoff: stub_finder floorplan passed in 2 s
    signoff: gourami_sbr floorplan passed in 3 s
    signoff: pin assignment passed in 7 s
    signoff: hand-off views passed in 7 s
    signoff: layout picture passed in 10 s
    signoff: gourami_sbr record passed in 445 s
    signoff: gourami_sbr sign-off passed in 454 s
    signoff: flat timing passed in 109 s
    signoff: layout targets passed in 5 s
    signoff: 117 minutes in all
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: gourami_sbr: SIGNOFF PASS gourami_sbr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: every step passed

The lock compare reads N/A, because a clean clone has no locked copy beside
it; CI compares it on main.

Stage times, in seconds, with the longest stages of each level:

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - global route
     - detailed route
     - routed ECO
   * - ``stub_finder``
     - 29
     - 132
     - 835
     - 96
   * - ``gourami_sbr``
     - 229
     - 177
     - 3,180
     - 1,056

The top's detailed route took longer than in ``release-5`` (2,860 s) and in
run ``respin-3`` (2,236 s from ``release-5``'s global route). Its first
route read -0.674 ns on extracted wires (respin-3: -0.702 ns), and the
routed repair then ran all five rounds, each rerouting five nets, while the
worst slack stayed between -0.020 and -0.004 ns::

    route repair 1: setup -0.674 ns, hold 0.064 ns on extracted wires
    route repair 1: 55 nets to route again
    route repair 2: setup -0.011 ns, hold 0.064 ns on extracted wires
    route repair 2: 5 nets to route again
    route repair 3: setup -0.004 ns, hold 0.064 ns on extracted wires
    route repair 3: 5 nets to route again
    route repair 4: setup -0.020 ns, hold 0.064 ns on extracted wires
    route repair 4: 5 nets to route again
    route repair 5: setup -0.008 ns, hold 0.064 ns on extracted wires

The log shows why. From round 2 on, one endpoint failed
(``u_sort.stub_o[30]``), and each round's repair swapped the pins of one gate
on its path, which read +0.092 to +0.150 ns on the repair's estimate and
-0.004 to -0.020 ns once the five nets were routed again and extracted. Each
round thus changed a pin, so the stop after a round that changes nothing did
not apply, and each cost about six minutes of pin access and routing. The
routed ECO, whose repair aims at 0.4 ns, resized 11 cells and swapped 8 pins
in its first round and read +0.339 ns in its second; it ended at +0.353 ns.
Pin swaps left out after the first round, or a stop when a round repairs the
same endpoint without gain on extracted wires, would have saved about
20 minutes; neither was tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``stub_finder``
     - ``gourami_sbr``
   * - setup, hold (sign-off)
     - +0.188 ns, +0.092 ns
     - +0.353 ns, +0.062 ns
   * - cell area
     - 283,032 um2
     - 548,684 um2
   * - power (typical corner, the bench's workload)
     - 22.25 mW
     - 141.07 mW, each partition counted with its own run
   * - static IR drop
     - 0.073% (worst rail)
     - 0.865% ``VSS``, 0.783% ``VDD``
   * - clock slew at the pins (typical)
     - 110 ps
     - 64 ps
   * - mutants, coverage
     - 100% and 75%, 100% and 98.7%
     - 96.7% and 85%, 100% and 100%
   * - scan chains
     - 4 x 402, shift passes
     - 8 x 468 to 469, shift passes; 24 chains in all

The layout check passed with every spare figure::

    pass  utilization            52.9% of the 5.447 mm2 core, plan 52% within 1 point
    pass  channels               at most 25.0 um: west end 24.48, u_part0-u_part1 20.16, ..., under the band 18.90
    pass  ir drop                partition 0.07%, top 0.87%, sum 0.94%, at most 1.5% a level and 3.0% in all
    pass  spares partition       17 complete modules of 14 cells, 238 spare cells, 3331 um2;
                                 farthest of 19322 cells from a module (|dx|+|dy|) 232.9 um, at most 250
    pass  spares top             30 complete modules of 14 cells, 420 spare cells, 5879 um2;
                                 farthest of 30605 cells from a module 238.0 um, at most 250; north band only
    pass  spare budget           0.35 point of the 5.447 mm2 core, at most 0.4
    pass  spare places partition 238 spare cells clear of 1 hard and 0 soft blockages, 2 macros: 0 faults
    pass  spare places top       420 spare cells clear of 0 hard and 6 soft blockages, 4 macros, the rows below the band: 0 faults
    pass  spares kept partition  238 spare cells against 238 in build/stub_finder/spares.rpt: 0 added,
                                 0 missing, 0 moved, 0 resized, 0 not fixed, 0 wiring faults
    pass  spares kept top        420 spare cells against 420: the same
    LAYOUT PASS

A spare module is 14 cells and 196 um2 (the plan, Spare cells, gives the mix
and its reasons). ``runs/gourami_sbr_spares.png`` marks every spare cell of
this run's layout. The view check passed with both spare tables, and the pin
check found every pin table identical to the committed page; the page that
this run wrote, partner distances included, is the committed one unchanged.
Equivalence and the RTL check passed at both levels with the spares in and no
setting for them. The four-state check and both floorplan checks passed.

Clock between the levels
------------------------

Gaps in ns (top registers' mean less the partition's flops, positive where
the partition is early): the tree stage's estimate, the routed ECO's first
read of extracted wires, the ECO's last read after the routed balance, and
flat timing on sign-off's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - partition
     - tree stage, slow / fast
     - routed, slow
     - routed balance
     - after it, slow
     - flat, slow / fast
   * - ``u_part0``
     - -0.013 / -0.016 (``sg13g2_buf_1`` at the pin)
     - +0.063
     - one ``sg13g2_buf_8`` added at the pin and the old pin buffer behind
       it sized from ``sg13g2_buf_1`` to ``sg13g2_buf_2``; in the second
       round the new buffer sized to ``sg13g2_buf_4``
     - +0.009
     - +0.010 / +0.008
   * - ``u_part1``
     - -0.000 / -0.022
     - +0.051
     - pin buffer sized twice, to ``sg13g2_buf_2`` and ``sg13g2_buf_1``
     - -0.014
     - -0.014 / -0.015
   * - ``u_part2``
     - +0.008 / -0.021
     - +0.021
     - none
     - +0.021
     - +0.021 / +0.004
   * - ``u_part3``
     - +0.025 / -0.014
     - +0.025
     - none
     - +0.025
     - +0.025 / +0.010

The tree stage's figures equal ``release-5``'s, since both runs built the
same tree, and the routed ones are within 0.001 ns of them. Flat timing passed the 0.05 ns skew limit at both
corners, with every path met (setup +0.188 ns, hold +0.062 ns at the fast
corner) and every partition port within its budget in both modes::

    summary func slow: setup WNS 0.188 ns, hold WNS 0.254 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed
    summary func fast: hold WNS 0.062 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed
    summary shift slow: setup WNS 16.661 ns, hold WNS 0.254 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed
    summary shift fast: hold WNS 0.062 ns; 1265 crossing pins, 0 checks over their bound, 0 untimed
    FLAT PASS

The routed balance still edited two partitions: one buffer added and four
resizes, against the target of no edit after routing. ``u_part0`` and
``u_part1`` moved by 0.076 and 0.051 ns from the tree stage at slow. The
record of run ``clock-1`` gives the three attempts and the causes left
(coupling on single hops, clock wire left on Metal5), and ``signoff/pending``
lists the target.

The partition's own tree, judged the same way: the tree stage estimates its
flops' mean arrival at 1.786 ns (slow) and 0.915 ns (fast), spread from
-0.170 to +0.484 ns about the mean; the routed clock table that the top reads
gives 1.714 and 0.785 ns at a 0.02 ns slew on the pin. The estimate is high,
as in ``release-4``, and the top balances on the routed table.

Clock figures for the integration notes
---------------------------------------

``make clock-figures`` on this run's final top (sign-off's mean clock
arrival; register arrivals without the OCV derate; the SDC's
``sg13g2_buf_2`` on ``clk_i``)::

    clock figures slow: mean clock arrival 3.681 ns (sign-off's mean_clock_arrival)
    clock figures slow: 3749 registers, mean 3.681 ns, earliest 3.505, latest 3.769, spread 0.264 ns
    clock figures slow: 86 port registers, largest offset from the mean clock arrival 0.045 ns
    clock figures slow: Liberty min_clock_tree_path rise 1.484 ns, fall 1.535 ns
    clock figures slow: Liberty max_clock_tree_path rise 1.502 ns, fall 1.568 ns
    clock figures typ: mean clock arrival 2.324 ns (sign-off's mean_clock_arrival)
    clock figures typ: 3749 registers, mean 2.324 ns, earliest 2.211, latest 2.391, spread 0.180 ns
    clock figures typ: 86 port registers, largest offset from the mean clock arrival 0.027 ns
    clock figures typ: Liberty min_clock_tree_path rise 1.955 ns, fall 0.992 ns
    clock figures typ: Liberty max_clock_tree_path rise 0.953 ns, fall 1.017 ns
    clock figures fast: mean clock arrival 1.591 ns (sign-off's mean_clock_arrival)
    clock figures fast: 3749 registers, mean 1.591 ns, earliest 1.514, latest 1.644, spread 0.130 ns
    clock figures fast: 86 port registers, largest offset from the mean clock arrival 0.019 ns

The same script on ``release-4``'s top gives the mean arrivals and the slow
spread that the integration notes gave for ``release-3`` (3.572, 2.255 and
1.543 ns; 0.248 ns), and 0.072 ns for the port registers, where those notes
gave 0.135 ns by a method that is not on record.

The top's typical Liberty view is inconsistent at ``clk_i``: its minimum
clock tree path (rise 1.955 ns) exceeds its maximum (0.953 ns). Read against
the arrivals above, ``write_timing_model`` took the partitions' clock pins as
sinks for some figures (about 0.95 ns at typical without the port's driving
cell) and the earliest top register for the typical minimum rise; in
``release-5`` the same view read 0.899 to 1.017 ns. The timing arcs of the
view are not affected. The integration notes tell the chip to balance on
the mean clock arrival instead.
