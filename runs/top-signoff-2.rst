Top sign-off at the frozen outline
==================================

Run ``top-signoff-2`` was the full ``signoff run signoff/gourami_sbr.toml``
(6 jobs) on the routed top of ``top-route-4``, after the partition's own
run ``signoff-3`` had passed on the same partition GDS. It took about
9 minutes, since the partition is now read as a black box and the kit's
extra rules are left out at this level.

::

    PASS  electrical   19 of 19 items passed, 102 s
    FAIL  slack        41 of 42 items passed, 103 s
            fail setup/func/slow_1p08V_125C: -0.36278 ns (at least 0), u_merge.stub_o[51]$_DFF_PN0_/Q to u_sort.rank_q[23]$_DFFE_PN0P_/D; 11 of 8220 endpoints miss, by 2.147 ns in all
    PASS  lvs          10 of 10 items passed, 488 s
            note: black boxes, not checked inside: stub_finder (passed in build/signoff/stub_finder/report.json)
    PASS  drc          3 of 3 items passed, 494 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  ir           0 of 2 items passed, 512 s
            fail drop/VSS: 1.653 % (at most 1.5), 19.8 mV at clkbuf_7_21_0_clk_i_regs (2148.72, 1000.05)
            fail drop/VDD: 1.6519 % (at most 1.5), 19.8 mV at clkbuf_leaf_195_clk_i_regs (2434.8, 1080.33)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL gourami_sbr (not signed off): 27 passed; failed: ir, slack, record

The strip port buffers cleared ``port_buffers``, and the outline goals
(die width and height) hold. Power on the workload is 137.0 mW, 86.6 mW of it
in the four partitions.

IR drop
-------

The grid is fed only where the chip's ring meets the TopMetal2 straps, at
the two ends of the core. The drop along the band rises from 8 mV at the
ends to 19.8 mV at the centre, where the merge, sort and readout draw most
of the top's current, while the strip rows at the south edge, fed by the
same straps, drop 2.5 mV at most. The straps' own resistance over 2.5 mm
is the cause, so the next build puts a strap of each supply every 25.2 um
instead of every 50.4 um, 4.8 um wide (under the 5 um at which rule TM2.bR
begins).

Setup
-----

The 11 failing endpoints are the merge to sort paths of ``top-route-4``
(-0.332 ns in the flow, -0.363 ns here). The next build allows four repair
rounds in detailed routing and adds a routed ECO stage.
