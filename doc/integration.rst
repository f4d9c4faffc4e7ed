Gourami-SBR integration notes
=============================

Gourami-SBR is delivered to the chip as one hard block, ``gourami_sbr``, which
holds four copies of the hardened partition ``stub_finder`` and their eight
512x64 SRAMs. It runs on one clock, ``clk_i``, at 120.24 MHz (8.316 ns) in
IHP SG13G2. This page tells you what the hand-off contains and what the chip
must provide around the block. Every figure names the run it comes from. The
clock and supply figures come from the release run ``release-13`` of release
3.0 (both levels built and signed off from one clean checkout at commit
f77899b), and the clock figures were printed by ``make clock-figures`` on its
final top.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases and
copies them into ``build/views/gourami_sbr/`` and ``build/views/stub_finder/``.
``make check-views`` then checks that every file below exists and is not
empty, and that the pins of both LEF abstracts lie on the edges that the plan
gives them. You integrate the top. The partition's views are included so that
you can run flat timing yourself.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file (``LEVEL`` is ``gourami_sbr`` or ``stub_finder``)
     - contents
   * - ``LEVEL.gds``
     - the layout, with the kit's cells and SRAMs and, for the top, the
       partition's layout merged in
   * - ``LEVEL.lef``
     - abstract with the outline, the signal and supply pins, and an
       obstruction over the whole outline on every layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the boundary at 1.08 V and 125 C, 1.20 V and 25 C, and
       1.32 V and -40 C, in the functional mode
   * - ``LEVEL.v``
     - the final netlist, with the partitions as instances of ``stub_finder``
       in the top
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics at each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of the functional and the scan shift mode
   * - ``LEVEL_slow_clock_tree.rpt``, ``LEVEL_typ_clock_tree.rpt``,
       ``LEVEL_fast_clock_tree.rpt``
     - the flip-flop clock arrivals behind the Liberty's clock tree paths at
       ``clk_i``, and for the top each partition's pin arrival, slew and
       insertion
   * - ``LEVEL_spares.csv``
     - every spare cell of the level: instance, master, lower-left corner in
       um, orientation, the tie nets on its inputs and, for the spare scan
       flop, its clock net, and whether a change has used it

The top's SPEF covers the top's own nets only. For flat timing, read it with
the partition's SPEF once for each instance (``read_spef -path u_part<k>``) on
the two netlists. Note that the SDC files source the sign-off's ``sdc.tcl`` for
``at_mean_arrival``, which gives the mean clock arrival at the level's
registers that every budget counts from. Outside this project you must
provide that file or replace ``{*}$outside`` with the clock and that arrival.

``make views`` built the top's LEF and Liberty in run ``release-13``, and
``make check-views`` read both LEFs back with every pin on its planned edge
and found every clock tree path within 0.01 ns of its report. No sign-off run
and no chip-level timing has read the top's LEF or Liberty yet.

Release 3.0 is a new layout of both levels. Its function is release 2.1's
with release 3.0's two repairs (the overwritten flag and the edge window's
tag), so the configuration software has the ``LINK`` register at ``0x05``
and the ``BEND`` register at ``0x04`` (the interface page), and every
register of the block holds in every cycle what it holds in release 2.1 with
those repairs. Most
registers are behind clock gates, which ``scan_en_i`` opens in scan shift.
Release 2.1's views (the top after ECO 2, made on metal only) rebuild from
commit 81e475f.

Release 2.0 carries the bend cut of release 1.2 (ECO 1) in its RTL, so the
configuration software has the ``BEND`` register at ``0x04`` (reset 7, which
keeps every stub). Both levels also carry spare cells for a later change on
the metal and via layers only (the plan, Spare cells). The spare tables in the
views list them. A spare's inputs are tied and its outputs are open, and each
spare scan flop is clocked from the tree and sits in a scan chain with its D
input tied low.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline (die of the block)
     - 5,006.40 by 1,112.58 um, origin at the lower left corner
   * - core
     - 10.08 um inside the outline on every side (4,986.24 by 1,092.42 um)
   * - obstruction
     - Metal1 to TopMetal2 over the whole outline
   * - signal routing inside the block
     - Metal2 to TopMetal1
   * - supply grid of the top
     - Metal1 rails, TopMetal1 and TopMetal2

You cannot route anything of the chip over the block. Keep your own cells and
wires outside the outline, since the pins sit on its edge.

Pins and layers
---------------

The page "Gourami-SBR pin assignment" lists every bus with its edge, layer,
pitch, order and end coordinates. In short, the strips are on the south edge
in strip order, the west link on the west edge and the east link on the east
edge at the height of the north band, and every other port at the centre of
the north edge.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - edge
     - layer
     - pins
   * - south
     - Metal4
     - ``strip_seed_i[255:0]``, ``strip_corr_i[255:0]``, seed and corr pin of
       each strip side by side, under the partition that owns the strip
   * - west, east
     - Metal3
     - ``link_west_i``, ``link_west_o`` and ``link_east_i``,
       ``link_east_o``, 6.72 um apart
   * - north
     - Metal4
     - control, stub, readout, clock, reset and scan ports, 3.84 um apart
   * - supply
     - TopMetal2
     - ``VDD`` and ``VSS`` straps across the core

Every signal pin is 0.3 by 1.0 um.

Supply
------

The top's grid ends in horizontal TopMetal2 straps, 4.8 um wide, one of each
supply every 25.2 um, 44 of ``VDD`` and 43 of ``VSS``. They cross the
partitions' TopMetal1 straps and are the block's only supply pins. Each strap
runs from the west edge of the core (x = 10.08 um) to its east edge
(x = 4,996.32 um), except the lowest ``VDD`` strap, 2.4 um wide, which ends
at x = 4,988.18 um. Your ring must meet every strap at both its ends.

The static IR drop of run ``release-13`` assumes exactly that. It puts an
ideal source on each strap 2 um inside each end (88 points of ``VDD`` and 86
of ``VSS``) and no other feed, and takes the activity of the bench's workload
in the functional mode at the typical corner (94.51 mW, each partition
counted with the 14.99 mW of its own run). Any drop in your ring or pads adds to the
figures below, which share the 3% limit of a rail between the two levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - rail
     - static drop
     - run
   * - top
     - ``VSS``
     - 0.648% (7.78 mV)
     - ``release-13``
   * - top
     - ``VDD``
     - 0.595% (7.14 mV)
     - ``release-13``
   * - partition
     - worst rail
     - 0.071% (0.85 mV)
     - ``release-13``

Clock
-----

``clk_i`` has no port buffer in the top. It drives two ``sg13g2_buf_16``
buffers, the root of the tree to the partitions' clock pins and the first of
a chain of delay buffers ahead of the tree of the top's own registers, so your
clock driver sees the wire to them. The top's Liberty of ``release-13`` gives
``clk_i`` an input capacitance of 0.088 pF at the slow corner (0.084 pF
typical, 0.081 pF fast).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - figure
     - slow
     - typical
     - fast
     - run
   * - mean clock arrival at the top's registers, with the SDC's
       ``sg13g2_buf_2`` driving ``clk_i``
     - 5.485 ns
     - 3.445 ns
     - 2.340 ns
     - ``release-13``
   * - skew between the top's registers (latest less earliest arrival,
       without the OCV derate)
     - 0.807 ns
     - 0.503 ns
     - 0.321 ns
     - ``release-13``
   * - largest offset from the mean arrival of the port registers (the 86
       registers whose D or Q pin is on a pin's net, through buffers)
     - 0.206 ns
     - 0.119 ns
     - 0.066 ns
     - ``release-13``
   * - clock slew at the registers (at most 150 ps)
     -
     - 105 ps
     -
     - ``release-13``
   * - clock tree paths at ``clk_i`` in the top's Liberty (min to max, rise),
       with no driving cell and no derate; see What the top's Liberty models
     - 4.35 to 5.56 ns
     - 2.75 to 3.50 ns
     - 1.87 to 2.39 ns
     - ``release-13``

The chip-level budgets below count from the mean clock arrival at the block's
registers, so your registers that talk to the block must be clocked close to
that arrival. Flat timing in run ``release-13`` finds each partition's flops
within 0.015 ns of the top's registers at the slow corner and within
0.037 ns at the fast one.

The clock tree paths in the top's Liberty span the earliest to the latest
flip-flop clock arrival, the partitions' flip-flops included (see What the
top's Liberty models). Balance your clock tree on the mean clock arrival in
the table above.

Reset
-----

``rst_ni`` is active low. It is asserted asynchronously and released through
the two-stage synchroniser ``reset_sync``. You must hold it low for at least
two rising edges of ``clk_i`` with the clock running. The first crossing is
captured eight edges after the release edge, and the first stub frame leaves
twenty edges after it. The SDC bounds only the wire from the pin to the
synchroniser, at 2.0 ns, and cuts hold on it. In test mode every reset comes
straight from ``rst_ni``.

Test mode and scan
------------------

For functional use you must tie ``scan_en_i`` and ``test_mode_i`` low. With
both high, every flip-flop is in one of 24 chains, and the clock gates are
open. Chain n shifts from ``scan_in_i[n]`` to ``scan_out_o[n]`` by one
flip-flop per rising edge of ``clk_i``, which runs at 40 ns in shift
(``scan_clk``). No chain crosses between the levels.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - flip-flops
     - holds
   * - 0 to 7
     - 477 each
     - the top's 3,816 flip-flops, 30 spare ones among them
   * - 8 + 4k to 11 + 4k
     - 403, 404, 403, 404
     - the 1,614 flip-flops of ``u_part<k>``, k = 0 to 3, 17 spare ones
       among them

The lengths were traced in the final databases of ``release-13`` by the
floorplan check, and all 24 chains shifted on its final netlists.

Chip-level budgets
------------------

The top's SDC assumes these delays outside the block, counted from the mean
clock arrival at its registers, with an ``sg13g2_buf_2`` driving every input
and 20 fF on every output. Minimum delays are 0 ns. Uncertainty is 0.25 ns for
setup and 0.05 ns for hold, and 5% OCV is applied.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - func input
     - func output
     - shift
   * - ``strip_seed_i``, ``strip_corr_i``
     - 3.75 ns
     -
     - 10 ns
   * - ``ctrl_i``
     - 4.2 ns
     -
     - 10 ns
   * - ``link_west_i``, ``link_east_i``, ``link_west_o``, ``link_east_o``
     - 5.4 ns
     - 5.4 ns
     - 10 ns
   * - ``stub_o``, ``stub_frame_o``, ``readout_o``, ``readout_valid_o``
     -
     - 3.3 ns
     - 10 ns
   * - ``scan_in_i``, ``scan_out_o``
     - 4.2 ns
     - 3.3 ns
     - 10 ns
   * - ``rst_ni``
     - 2.0 ns wire, no hold
     -
     - 10 ns

An output budget is the time that the chip may take after the pin, so a stub
word has 3.3 ns for the wire and the setup of the register that captures it.

What the top's Liberty models
-----------------------------

The Liberty of the top is written by ``write_timing_model`` in the functional
mode, one corner a session, from the extracted top with the partitions read as
their own Liberty models. It holds a setup and a hold check against ``clk_i``
for every strip, control, link and scan input, a setup check only for
``rst_ni``, a clock-to-output arc for every output, and the clock insertion
at ``clk_i``. ``scan_en_i`` and ``test_mode_i`` have no arcs, because the
functional mode holds them at 0.

It leaves out every path between registers, inside the top and inside the
partitions, and the scan shift mode. The partitions
reach the model only through their Liberty boundary arcs, so a strip input is
checked against the partition's input register as its model gives it, and a
scan output of a partition through the partition's clock-to-output arc. The
SDC's driving cell on ``clk_i`` is left out of the model, since
``write_timing_model`` would count it into every arc.

The clock insertion at ``clk_i`` is given as a minimum and a maximum clock
tree path for each edge. They are the earliest and the latest clock arrival
over every flip-flop of the block, the top's own and those inside the four
partitions, from an ideal edge at ``clk_i``. A partition's flip-flops count at
the arrival at its clock pin plus the partition's own insertion at that pin's
slew. Like the other arcs of the model, these figures carry no OCV derate, so
you apply your own. The partition's Liberty gives its own flip-flops in the
same way.

The views stage writes the arrivals behind each figure into
``LEVEL_CORNER_clock_tree.rpt`` beside the Liberty. ``make check-views`` fails
when a minimum exceeds its maximum, or when a figure lies more than 0.01 ns
from the arrivals in that report. Flat timing of both netlists on the views'
own parasitics, without the derate and without a driving cell on ``clk_i``,
gives the same figures within 0.004 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - clock tree path at ``clk_i``, min to max
     - slow
     - typical
     - fast
     - run
   * - rising edge
     - 4.345 to 5.557 ns
     - 2.745 to 3.499 ns
     - 1.870 to 2.387 ns
     - ``release-13``
   * - falling edge
     - 4.499 to 5.725 ns
     - 2.896 to 3.665 ns
     - 1.950 to 2.466 ns
     - ``release-13``

These figures come from the layout and views of run ``release-13``. The
views of release 2.1 and 2.0 rebuild from commit 81e475f (the Releases
section of the README); release 2.0's views as first released with run
``release-6`` give the arrivals at the partitions' clock pins instead, and
should not be used.

What the chip must provide
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - requirement
   * - supply feeds
     - your ring meets every TopMetal2 strap at both ends of the core and
       adds no drop that the 3% budget does not cover
   * - TopMetal2 beside the block
     - your TopMetal2 lines wider than 5 um keep 5 um from the block's straps
       wherever they run beside them for over 50 um (rule TM2.bR). The
       block's own straps are 4.8 um wide, so the rule binds only your wide
       lines
   * - routing
     - nothing over the block, on any layer
   * - clock
     - one clock on ``clk_i``, balanced with the block's insertion so that
       the budgets above hold
   * - reset
     - ``rst_ni`` low for at least two rising edges with the clock running,
       and within 2.0 ns of wire
   * - test ports
     - ``scan_en_i`` and ``test_mode_i`` tied low in functional use
   * - neighbour links
     - the neighbour chips' link words arrive retimed to ``core_clk``

Open points
-----------

- No sign-off run has read the top's LEF or Liberty.
- The supply figures hold only for feeds at both ends of every strap, and
  assume that the chip's ring meets each TopMetal2 strap there and nowhere
  else.
- The kit's SRAM layout draws one Metal1 pin polygon of
  ``RM_IHPSG13_1P_BLDRV`` 1 nm off the 5 nm grid, which gives 1,024
  markers of the kit's ``metal1_pin_Offgrid`` rule in each macro and 8,192
  in the top (run ``top-signoff-1``). The delivered GDS of both levels has
  these pin shapes snapped to the grid, so its SRAM cells differ from the
  kit's GDS in that polygon alone. ``make signoff`` runs the kit's offgrid
  rules on the whole GDS of each level (``scripts/grid_check.py``), since
  sign-off reads the SRAM and the partition as black boxes. If you merge
  the kit's own SRAM GDS over these cells, the markers come back.
- The top's DRC runs without the kit's extra rules, as sign-off does at a
  release for any design over 10,000 cells. In run ``top-signoff-1`` they ran
  for over 75 minutes a deck on the top and found nothing. The partition's
  runs have them.
- The band registers of some partition ports lie far from their partition
  (up to 2.8 mm for ``u_part3``'s ``edge_skip_east_i`` in run
  ``release-13``). The pin page gives the distances measured on the layout.
- The top's signal wire estimate uses capacitance fitted to the extraction of
  run ``top-route-5`` (``flow/gourami_sbr.rc.tcl``), and its clock wire
  estimate a resistance fitted to ``release-4``'s routed tree.
- The spare flops are not don't-touch, because the tree builder stops on a
  don't-touch sink and hold repair on a chain net into one (RSZ-3009). Their
  fixed place holds them, and the layout check fails on any change of master,
  place or tie. The spare tie nets and gates are don't-touch, so a
  metal-only change clears that flag for its edit (ODB-0370 and ODB-0372
  otherwise).
- The routed repair no longer swaps pins, since a swapped net timed on its
  placement estimate read 0.15 ns better than routed and the top's repair
  ran all five rounds in ``release-6`` and ``release-7``. In run
  ``release-13`` it ended after two rounds at both levels.
