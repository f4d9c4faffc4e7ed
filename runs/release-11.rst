Release run of release 3.0 with its repairs
===========================================

Run ``release-11`` is ``make signoff`` from a fresh clone at commit c2e9fb0
(the overwritten flag, the edge window's tag, the snapped SRAM pin shapes
and the flat grid check) with ``build/`` a new, empty link: 4 threads a
flow stage, 8 for detailed routing, ``signoff -j 6`` for the partition and
``-j 8`` for the top. Before the partition's sign-off began, the clone was
moved to d335e9d, whose changes after c2e9fb0 touch only the model, vector
sets, documents, ``eco/`` and ``signoff/pending``, none of them an input of
a flow stage. It took 182 minutes. The partition was signed off; the top
failed on hold at the fast corner and on one scan enable net's slew, so
release 3.0 is not signed off by this run::

    signoff: stub_finder build passed in 2555 s
    signoff: stub_finder sign-off passed in 466 s
    signoff: gourami_sbr build passed in 6895 s
    signoff: gourami_sbr sign-off FAILED in 629 s
    signoff: flat timing FAILED in 169 s
    signoff: layout targets FAILED in 6 s
    signoff: drawing grid passed in 676 s
    signoff: stub_finder: SIGNOFF PASS stub_finder: 28 passed
    signoff: gourami_sbr: SIGNOFF FAIL gourami_sbr (not signed off): 28 passed; failed: slack, electrical

Partition
---------

``stub_finder`` passed every check at the release bars. Its figures equal
run ``release-10``'s (setup +0.080 ns, hold +0.078 ns, 16.10 mW, 93 ps of
clock slew, 0.068% IR drop), since its RTL and flow did not change. The
control mutants now pass with 15 of 20 caught (75%), because the new
``readout_rows`` set catches mutants 97 and 101.

Top
---

Every check of the top passed but two::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst clone_1_u_config.u_setting_gate.u_cell/SCE 3.486 ns (at most 2.507)
    FAIL  slack        40 of 42 items passed
            fail hold/func/fast_1p32V_m40C: -0.004667 ns (at least 0), u_merge.stub_o[206]$_DFF_PN0_/Q to u_edge_east.stub_o[29]$_DFF_PN0_/SCD

The top draws 100.34 mW on the workload against the goal of 126.9 mW, so
the power goal is met with 26.6 mW to spare (141.07 mW in release 2.1).

Slew. The tree builder cloned ``u_config.u_setting_gate``, and the clone's
SCE pin joined the net of the scan enable buffer ``fanout4981``. The repair
after the tree ran with the test ports under case analysis, and
repair_design skips constant nets, so nothing buffered that net again. The
repair after the tree now lifts the case analysis, as the one after
placement already did (commit 05fca8c).

Hold. The detailed route stage ended its three repair rounds at -0.017 ns
on the extracted wires, and the routed ECO's three rounds at -0.018 ns, on
the same scan hop. repair_timing times hold on placement estimates, which
put 0.056 pF on the hop's net where the extraction gives 0.030 pF::

    estimate:   0.056  0.124  0.229  2.422 v u_merge.stub_o[206]$_DFF_PN0_/Q   ...   0.121 slack (MET)
    extracted:  0.030  0.072  0.176  2.142 v u_merge.stub_o[206]$_DFF_PN0_/Q   ...  -0.018 slack (VIOLATED)

so every round found the endpoint, reported it fixed on its estimates and
left it. Each round of the routed repair now times the extracted wires
before repair_timing and puts a delay cell in front of every pin that
misses hold there (commit d30b04d). Replayed on this run's routed top, the
routed ECO's first round fixed four such pins with ``sg13g2_buf_1``
(+0.069 to +0.118 ns), and its second round read +0.031 ns of hold on
the extracted wires.

The project's checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - both levels: every chain shifts (8 top chains, 16 partition chains)
   * - four-state reset check, tag check switch mutants, register compare
     - pass (register compare 12 of 12 runs equal, against release 2.1's
       RTL with the two repairs)
   * - drawing grid
     - pass: no off-grid marker in either level's whole GDS (the top in
       565 s)
   * - flat timing
     - FAIL on the same hold miss (-0.005 ns at fast). Setup +0.080 ns,
       every crossing pin within its budget, and the partitions' flops
       within 0.028 ns of the top's registers at slow and 0.023 ns at fast
   * - layout targets
     - FAIL: four of the partition's spare flops (``spare_00``, ``04``,
       ``05``, ``16``) were PLACED instead of FIRM. Their clock nets got
       antenna diodes in detailed routing, and repair_antennas marks the
       cell beside a diode PLACED. The antenna loop now keeps firm cells
       firm (commit a823176). IR drop 0.07% and 0.68%, TM2.bR and every
       other spare figure passed.

The routed repair took three rounds in the detailed route stage
(2,919 s), against the target of two, and the routed ECO three more
(1,889 s). The routed balance made edits again (one trim at ``u_part1``,
three at ``u_part2``).

What failed or was not checked
------------------------------

- The top's sign-off (hold at fast, slew at one scan enable net), flat
  timing (the same hold) and the layout targets (spare flops not fixed).
  The three fixes went into run ``release-12``.
- The routed repair's two-round target, missed.
- Utilization: the same counting as the layout check's, on this run's cell
  areas in the run table, gives 53.3%, over the bound of 52% within 1
  point, which the layout targets also failed on (see run ``release-12``).
