ECO 1 on release 1.1's routed top: where the new logic reads the old
=====================================================================

Run ``eco-1`` built the ECO level (``flow/eco_patch.py``, ``eco_place.tcl``,
``eco_route.tcl``) six times on the final database of ``release-3``, each
trial to detailed routing, and judged each on the flow's own extraction
(``flow/extract.tcl``, slow corner) against the same extraction of the
release, whose setup slack is +0.344 ns there and at sign-off. 8 threads for
detailed routing, 4 for the rest. Each trial changed one thing in the patch
script, and the last one is the flow that make runs.

Every trial found the same change: 18 ``u_sort.valid_q`` flops with a new
next state, three new flops, 169 new gates from the patched netlist, and 36
swept gates. Every output port and partition input of the patched netlist
equals the start's over the 4,096 random samples. Every trial routed with 0
markers, and the detailed router kept the wires of every unchanged net except
about 270 neighbours, which it moved by up to 13 um.

The first attempt wrapped the edits in the router's incremental mode, as the
release's routed repair does (``global_route -start_incremental``, the edits,
``-end_incremental``). It stopped in pin access with ``Signal 11`` in
``drt::FlexGCWorker::Impl::initDesign``, called from ``drt::FlexPA``, after
the fill and 36 cells had been removed under it. The ECO therefore makes every
edit first and then runs pin access and a whole global route in one session.
The detailed router, in a session of its own, keeps the wires of every net
that the ECO did not touch.

Cause
-----

In the first trial each new gate sat at the median of its nets' pins. A cut
bit's net has 18 comparators on it, so the median pulled comparators away
from the flops that they serve, and the start nets that they read grew from a
few um to a millimetre::

    merge_stub\[48\]     19.9 um -> 1151.9 um
    merge_stub\[60\]      9.4 um -> 1049.3 um
    route repair 1: setup -1.172 ns, hold 0.090 ns on extracted wires

The second trial weighted each net by the inverse of its pin count and read
every start net through one ``sg13g2_buf_1`` beside its driver. The rerouted
start nets then grew by 3% in all (27,593 to 28,306 um), but setup was still
+0.002 ns. The worst path ran through ``_19166_``, which an
``sg13g2_xnor2_1`` drives into 0.07 pF. The new buffer and the rerouted wire
added 20 to 25 fF there and 0.22 ns to its delay::

    _41558_/Y (sg13g2_xnor2_1)  release: 0.078 pF, 0.858 ns   trial 2: 0.103 pF, 1.082 ns

The third trial moved the new flops beside the chain flop that they follow.
Every net that the comparators can read lies on the rank paths, so the fourth
trial also chose, among the start nets with the wanted values, the one with
the strongest driver (a ``wire`` or ``fanout`` buffer of size 8 or 16 where
the release has one), and only then the nearest. Setup came back to
+0.18 ns, but in both trials one new flop's leaf net
(``clknet_leaf_471_clk_i_regs``) gained 114 fF, since no leaf with room lay
near that chain flop.

The fifth trial places each new flop beside a flop of a leaf net that can take
one more, and then picks the chain flop nearest it, matching flops, leaves and
chains for the least wire (the scan wire counted twice). Its reset comes from
the reset net with room nearest to it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup
     - largest growth of a start net
   * - 1
     - median placement
     - -1.172 ns
     - ``merge_stub[48]`` +1,132 um
   * - 2
     - weighted placement, one buffer per start net read
     - +0.002 ns
     - ``clknet_leaf_471_clk_i_regs`` +387 um
   * - 3
     - new flops beside their chain flop
     - not timed
     - ``clknet_leaf_471_clk_i_regs`` +114 fF
   * - 4
     - the strongest driver among equal nets
     - +0.18 ns
     - ``clknet_leaf_471_clk_i_regs`` +114 fF
   * - 5
     - new flops beside a leaf with room, reset nearest
     - +0.17 ns
     - ``net5956`` +50 fF, no clock leaf over +14 fF

The setup column is the worst slack before any routed repair, at the slow
corner on the flow's extraction.

The fifth trial's worst path ends at ``u_sort.rank_q[28]`` with +0.17 ns,
0.17 ns less than the release, and hold stays above +0.3 ns at the slow
corner. It needs no routed repair (the ECO repairs below +0.05 ns). Its
sign-off frozen check passed with the exceptions of
``signoff/gourami_sbr_eco.toml``::

    cells_added 339, cells_removed 36, cells_resized 0, cells_moved 0, nets_rerouted 890

Those figures set the ECO level's targets at twice their size.

The fifth trial, built by ``make gourami_sbr_eco`` with its routed repair,
fill, GDS and views, then ran a whole ``signoff`` run (without ``--record``)
and every project check of the ECO level. All passed except two::

    FAIL  electrical   fanout/func/slow_1p08V_125C: 1 pins over; worst u_merge.stub_o[72]$_DFF_PN0_/Q 9 (at most 8)
    ERROR record       runs/signoff.csv has no row for gourami_sbr-eco: run once with --record, and commit it
    figures: setup_slack_ns=0.17425 hold_slack_ns=0.090606
    FLAT PASS (skew 0.016, 0.019, 0.025, -0.025 ns), LAYOUT PASS, SCAN PASS (24 chains), VIEWS PASS, eco-pins holds

``merge_stub[72]`` already drove eight loads, and its new buffer made nine,
which ``repair_design`` left. The sixth trial, the flow as released, lets
that buffer take over one of the net's loads (its scan input) on every such
net, seven in all. Its sign-off checks of electrical, frozen, slack and
structure passed::

    cells_added 332, cells_removed 36, cells_resized 0, cells_moved 0, nets_rerouted 887
    route repair 1: setup 0.198 ns, hold 0.093 ns on extracted wires
    setup_slack_ns=0.19768 hold_slack_ns=0.089869

The release run ``release-4`` builds and signs it off from a clean checkout.
