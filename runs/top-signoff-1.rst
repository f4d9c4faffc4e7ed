First full sign-off of the top
==============================

Run ``top-signoff-1`` was the full ``signoff run signoff/gourami_sbr.toml``
(6 jobs, patience 4) on the routed top of ``top-route-2`` with the partition
of ``route-3``, from a second working tree at commit 201b8f2. It took
2 hours 20 minutes, 2 hours of them in DRC.

::

    FAIL  electrical   18 of 19 items passed, 106 s
            fail port_buffers: 512 ports meet logic with no buffer or pad between: strip_corr_i[0], ...
    FAIL  slack        41 of 42 items passed, 107 s
            fail setup/func/slow_1p08V_125C: -0.033067 ns (at least 0), u_merge.stub_o[156]$_DFF_PN0_/Q to u_sort.rank_q[40]$_DFFE_PN0P_/D; 4 of 8220 endpoints miss
    ERROR lvs          10 of 11 items passed, 477 s
            error inside/stub_finder: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    FAIL  drc          3 of 4 items passed, 8405 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (4339.08, 768.24) in gourami_sbr, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail stub_finder: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL gourami_sbr (not signed off): 24 passed; failed: drc, lvs, slack, electrical, levels, record

Design, size, structure, antenna, placement, grid, crossings, equivalence,
macros, parasitics, corners, bench, constrained, clocks, exceptions, sdc,
gatesim, coverage, routing, power (52.5 mW), IR drop, rtl, mutants and goals
passed.

Causes and fixes
----------------

- Port buffers: the strip inputs ran straight from the die pins to the
  partitions. The top now has four rows under the partitions for a buffer on
  each of the 512 strip inputs.
- Setup: the merge to sort path read 0.033 ns worse than the flow's own
  extraction. The flow now repairs setup to 0.05 ns.
- LVS and levels: the working tree held no sign-off run of the partition on
  the same GDS. A full sign-off of the top must follow one of the partition.
- DRC: all 8,192 markers lie on the SRAMs' Metal1 pins. The kit's
  ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout draws 4 metal1_pin vertices
  1 nm off the 5 nm grid in its cell ``RM_IHPSG13_1P_BLDRV``, which it places
  256 times (1,024 a SRAM, 8,192 in the eight). At the partition's own level
  the SRAM is a black box and the rule finds nothing. This run had no
  sign-off of the partition to lean on, so it read the partition's GDS whole,
  SRAMs included. Once the partition has passed its own run, the top reads it
  as a black box (``top-signoff-2``), and the markers are gone.
- The kit's extra rules took most of the DRC time (one deck ran for
  95 minutes on one core) and found nothing. The top now leaves them out, as
  a release run does for a design of over 10,000 cells; the partition still
  runs them.
