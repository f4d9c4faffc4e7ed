ECO 2 on release 2.0's routed top: mapping the tag check switch onto spares
==========================================================================

Run ``link-1`` built ECO 2 three times on a copy of run ``release-6``'s
build, with ``flow/link_map.py`` and ``flow/link_route.tcl`` (4 threads for
the mapping and views, 8 for routing), and judged each trial with the
project's layout check and with ``signoff run signoff/gourami_sbr_eco.toml``.
The partition's views were rebuilt by the current views stage and came out
byte-identical to ``release-6``'s. Each trial changed one thing, and the
last one is the flow that make runs.

Every trial found the same change. The write to ``0x05`` is decoded by two
spare gates on three start nets, found by simulating the 51 nets that depend
only on ``write_q`` and ``addr_q``::

    link map: write to 0x05 decoded by sg13g2_nor2_1 on _00087_ and sg13g2_nand2_1 on
              _00163_, u_config.addr_q\[0\], on link_address_match, high on a match

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - function
     - spare cells
     - module
   * - write decode
     - NAND2, NOR2
     - ``spare_09``, beside ``u_config``
   * - ``LINK`` bit 0 (west), bit 1 (east)
     - flop and MUX2 each
     - ``spare_09``, ``spare_10``
   * - west window mismatch
     - flop, inverter, NOR2
     - ``spare_05``, 668 um west of ``spare_09``
   * - east window mismatch
     - flop, inverter, NOR2
     - ``spare_25``, 2,380 um east of ``spare_10``
   * - repeaters
     - four ``sg13g2_buf_4``
     - ``spare_09`` (west); ``spare_10``, ``spare_15``, ``spare_20`` (east,
       spans of 787, 826 and 767 um)

The edge window's loads of each ``mismatch_q`` are two of its four, found by
the registers that they reach; the other two (the counter and the scan chain)
stay. 16 spare cells, 12 new nets, 44 pin edits.

Trials
------

The first trial connected each used flop's output to a new net. The layout
check with the used list caught it, since each flop's output lost its scan
chain load::

    FAIL  spares kept top  ... 16 used, 4 faults against the start
          spare_09_sdfrbpq_1_0/Q gained spare_09_buf_4_0/A spare_09_mux2_1_0/A0 and lost
          u_config.cfg_data_o\[7\]$_DFFE_PN0P_/SCD against the start

The second keeps each flop's output on its chain net, which gains the new
loads. Sign-off then failed the fanout limit on two branches of the reset
trees that the new flops' resets had joined::

    FAIL  electrical   13 of 19 items passed
          fail fanout/func/slow_1p08V_125C: 2 pins over; worst fanout2316/X 9 (at most 8), fanout2741/X 9 (at most 8)

The third taps only nets below the kit's fanout of 8 and reads a data bit
through its buffered copy where the bit itself is full (``cfg_data[1]``
through ``net5419``). Its sign-off is in the table below.

Results
-------

The router's incremental mode routed 43 nets again (12 new, 13 spare tie
nets, 18 start nets) in 277 s with 0 markers and 0 antenna violations, and
the whole change from mapping to views took under 7 minutes. The masks that
change, from ``make gourami_sbr_link-masks``::

    mask changes: 52 nets with changed wires
    mask changes:   Metal1: 43 nets    Via1: 43 nets
    mask changes:   Metal2: 46 nets    Via2: 44 nets
    mask changes:   Metal3: 45 nets    Via3: 15 nets
    mask changes:   Metal4: 19 nets    Via4: 12 nets
    mask changes:   Metal5: 13 nets
    mask changes: masks changed: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4;
                  kept: TopMetal1, TopMetal2, TopVia1, TopVia2

Metal1 and Via1 change at every used spare, whose pins are on Metal1 and
whose tie wires are removed. Metal2 and Metal3 carry the short local wires,
and Metal4, Metal5, Via3 and Via4 the band's long east-west runs and their
jogs (the west bit runs 300 um on Metal5). The 52 nets are the 43 that the
change routes again and 9 neighbours whose wires the detailed router changed
in a few places beside the new routes (``net5050``, for one, has one Metal5
jog moved by 1.7 um). One of them is a leaf clock net,
``clknet_7_121_0_clk_i_regs``. Two further trials marked every other net's
wire ``FIXED`` and then don't-touch for the detailed route and changed the
same 9 nets in the same places, so the router's repair of the regions that it
opens does not follow either flag. Sign-off's frozen clock tree (its cells,
places and sinks) and the flat skew judge the clock net.

The change's paths on extracted wires (``make gourami_sbr_link-paths``, func
mode, both corners, worst of each):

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

The edge window's path lost 0.204 ns in the west, where the new flop sits in
``spare_05`` about 95 um from ``mismatch_q``, and 0.009 ns in the east. The
tag compare into ``mismatch_q`` lost 0.28 ns on each side from the new
inverter's pin and wire on its D net. None of these limits the top.

Sign-off of the ECO level on the third trial (``signoff run
signoff/gourami_sbr_eco.toml``, without ``--record``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - design, size, structure, crossings, placement, grid, antenna, bench,
       parasitics, electrical, slack, corners, macros, clocks, constrained,
       exceptions, sdc, gatesim, power, coverage, routing, lvs, ir, drc,
       equiv, rtl, mutants, levels, goals
     - pass
   * - frozen
     - pass: base layers, ports, pins, pin order, outline, clock tree and
       TopMetal1, TopMetal2, TopVia1, TopVia2 unchanged; 0 cells added,
       removed, resized or moved; 52 nets rerouted (bound 100)
   * - figures
     - setup +0.353 ns, hold +0.063 ns, IR drop 0.865%, clock slew 64 ps,
       power 141.07 mW, mutants 96.7% and 85% in control, coverage 100% of
       lines and branches
   * - record
     - error, since the run was not recorded; ``make signoff`` records the
       level before its release run

The project's own checks passed on the third trial: scan shift through all 24
chains, the four-state reset check on the patched copy, the floorplan and
scan check, the pin page (every pin table as committed), the hand-off views
with the spare table marking 16 used spares, the layout check's spare figures
against the start, the mask list and the picture, and the 23 mutants of the
tag check switch.

The run's sign-off read the partition's sign-off from ``release-6``, so that
DRC and LVS treat it as a checked black box. The first full sign-off of the
second trial was stopped in DRC, because without that report it checked the
partitions flat. Flat timing and the layout targets other than the spare
figures were not run on this build; ``make signoff`` runs them.
