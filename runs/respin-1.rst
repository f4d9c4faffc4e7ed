First builds with spare cells
=============================

Run ``respin-1`` built both levels with spares from the merged sources before
the clock fix (commits 0500b06 to 8bd4e31, 4 threads, 6 for detailed
routing), to see the spares through placement, the tree, routing and
sign-off.

Partition. ``flow/spares.py`` placed 17 modules (238 cells, 3,331 um2), and
the chains grew to 401 and 402 flops (1,608 flops with the spares). The first
try stopped in the tree stage, where hold repair could not buffer a chain net
into a spare flop marked don't-touch (RSZ-3009), so the spare flops are now
held only by their fixed place. A full ``signoff`` run of the rebuilt
partition passed every item but ``record``, whose power figure (22.254 mW)
differs from the release 1.2 record (21.657 mW)::

    figures: synth_cells=13881 cell_area_um2=2.8303e+05 power_mw=22.254 setup_slack_ns=0.18812
             hold_slack_ns=0.091986 timed_endpoints=10120
    SIGNOFF FAIL stub_finder (not signed off): 27 passed; failed: record

Equivalence, the RTL check and the structure check passed with the spares in
and no setting for them. The mean flop insertion is 1.714 ns at a 0.02 ns
slew (1.707 ns in ``release-4``). Scan shift passed through the four chains
and the floorplan check passed.

Top. 30 modules (420 cells, 5,879 um2) and chains of 468 and 469 flops. Global
routing had no overflow and no setup miss. The detailed route took 2,818 s at
6 threads beside other runs, and its repair rounds ended between +0.010 and
+0.032 ns with nothing left to route. The tree-stage balance read -0.039,
-0.014, -0.026 and +0.001 ns at slow and the routed one +0.020, -0.076, +0.062
and +0.311 ns, the same move as in release 1.2. The routed ECO then stopped in
its balance, while taking a delay buffer off ``u_part1``, with
``GRT-0703 No segment was found in the routing that connects to the pin
position``. The clock fix of run ``clock-1`` keeps the buffer at each pin and
removes one only when the flops lie half a buffer late, so the step was not
traced further.

The spare checks of ``scripts/check_layout.py`` passed on the top's routed
database and the partition::

    pass  spares partition  17 complete modules of 14 cells, 238 spare cells, 3331 um2; farthest of
                            19322 cells from a module (|dx|+|dy|) 232.9 um
    pass  spares top        30 complete modules of 14 cells, 420 spare cells, 5879 um2; farthest of
                            30603 cells from a module (|dx|+|dy|) 238.0 um, north band only
    pass  spare budget      0.35 point of the 5.447 mm2 core, at most 0.4
