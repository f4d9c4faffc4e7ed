Gourami-SBR plan
================

Gourami-SBR is the stub finder and inter-chip boundary router of a
strip-tracker front-end ASIC. It reads 256 strips in each of two sensor
layers, finds stubs (a seed-layer cluster with a matching cluster in the
correlation layer) and sends up to eight of them per bunch crossing on a
36-bit port. It also exchanges the strips on its two edges with its
neighbours in a row of eight chips, and keeps every crossing for 512
crossings in SRAM so that triggered crossings can be read out.

The design is built in IHP SG13G2 on one clock, ``core_clk``, at 120.24 MHz
(8.316 ns), three times the 40.08 MHz bunch clock, so a crossing arrives every
third cycle. It has two levels: the top ``gourami_sbr`` and four copies of the
hardened partition ``stub_finder``. This page is the specification of the
design's structure, sizes and clocking. What is seen at the ports, cycle by
cycle, is in the interface page, and the verification plan is in the
verification page.

Function
--------

The function is defined once for the whole chip over strips -8 to 263, where
strips -8 to -1 and 256 to 263 are the outermost strips of the two
neighbours. A cluster is a run of adjacent masked hits; its centre is its
first strip plus floor((width - 1) / 2), so that two neighbouring chips and
two neighbouring partitions always agree on it. Clusters wider than the cut
(1 to 4 strips) are dropped. A seed centre ``s`` pairs with the correlation
centre nearest to ``s + offset`` within plus or minus W strips, and the bend
is their difference. W is ``WINDOW_HALF_WIDTH``, 7, and the offset runs from
-4 to +3. The exact rule, with its tie-break, is in the interface page.

Each partition owns the seed centres of its 64 strips and reports its three
best stubs, smallest absolute bend first and then lowest position. Two edge
windows in the top own the seed centres near the chip ends, where the
neighbour's strips are needed. The top merges the 18 candidates, sorts the
best eight into a frame, and counts all stubs found in the frame's header.

Margins and edge ownership
--------------------------

A partition or edge window must see every strip that can change the stub of a
seed it owns.

Correlation strips. The window of seed ``s`` spans ``s + offset - W`` to
``s + offset + W``. A cluster whose centre falls in the window can start one
strip below its centre, and you must see the strip below its start to know
where it starts, so the lowest strip needed is ``s + offset - W - 2``. At the
top of the window, a run that starts one strip below the window's top edge has
its centre inside the window for widths up to 4, and you need three more
strips to tell a width of 4 from a width of 5, so the highest strip needed is
``s + offset + W + 3``. With the offset from -4 to +3 and W = 7, the seeds of
strips 0 to 63 need correlation strips -13 to 76.

Seed strips. A seed centre lies at most one strip above the first strip of a
cluster that passes the cut, so the seeds of strips 0 to 63 need seed strips
-2 to 66, for the same reasons.

Each partition therefore receives 13 correlation strips (W + 6) and 3 seed
strips from each neighbour partition, at C2.

Edge ownership. At the chip's ends the neighbour's strips arrive over the link
three cycles after a partition needs its margins, so the end partitions can't
use them. A seed ``s`` needs the west neighbour when ``s - 4 - 7 - 2 < 0``,
that is for ``s`` up to 12, and the east neighbour when ``s + 3 + 7 + 3 > 255``,
that is from 243 up. The west edge window thus owns 13 seed centres, 0 to
W + 5, and the east edge window 13 centres, 250 - W to 255. Each needs the
correlation strips up to 12 + 3 + 7 + 3 = 25 (26 strips) and the seed strips up
to 12 + 3 = 15 (16 strips) from its end partition. That is the 42-bit margin
output on each side of a partition, of which the next partition reads the 13
and 3 strips nearest the edge.

A seed centre that needs the neighbour is skipped by the end partition only
while that edge is enabled. A chip at the end of a row has the edge disabled;
its partition then keeps those seeds and sees an empty neighbour, as the
function defines.

Pipeline
--------

Cycle numbers count from the capture edge of a crossing (C0). Every row is one
register stage and every stage is a single-cycle path.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - cycle
     - unit
     - level
     - registered at the end of the cycle
   * - C0
     - ``strip_input``
     - partition
     - the 64 + 64 hits, once per crossing (clock-gated register)
   * - C1
     - ``strip_input``
     - partition
     - masked hits, margin outputs, SRAM write data
   * - C2
     - ``cluster_finder``
     - partition
     - the neighbours' margins beside the partition's own hits; SRAM write
   * - C3
     - ``cluster_finder``
     - partition
     - cluster centres of both layers after the cut
   * - C4 to C5
     - ``window_search``
     - partition
     - offset shift; nearest correlation centre and bend of every seed
   * - C6 to C8
     - ``stub_encoder``
     - partition
     - three stubs, one a cycle, in key order, and the count
   * - C7 to C9
     - ``stub_merge``
     - top
     - the partitions' stubs in the band at each partition's north edge
   * - C10
     - ``stub_merge``
     - top
     - all candidates at the centre, edge stubs included
   * - C11
     - ``stub_sort``
     - top
     - the eight best candidates and the header
   * - C12 to C14
     - ``stub_sort``
     - top
     - the three frame words in the output register

The edge path runs beside it. ``link_tx`` sends the seed word from C2, the
correlation word from C3 and the tag word from C4, all taken from the end
partition's C1 margin register. The link between two chips' pin registers is
planned at two cycles, so the neighbour's strips are complete here at C5 and
its tag at C6. ``edge_window`` registers clusters at C6, bends at C7 and its
three stubs at C8, which reach the merge register at C10 after one hop at C9.
The local edge strips reach ``edge_window`` through a fixed pipeline that
meets the neighbour's at C5.

The stub latency, from C0 to the edge that drives the frame's last word, is
14 cycles with the programmed delays at 0. The alignment delay D (0 to 15)
absorbs clock-phase skew between chips and a longer link; it delays the local
edge strips and the partitions' stubs alike, and the latency grows by D.

Readout and trigger latency
---------------------------

An event is 68 bytes: 4 header bytes and the 128 hit bits of each of the four
partitions. One event takes 68 cycles on the 8-bit port. The readout takes a
trigger two edges after it is sampled, or 69 cycles after it took the one
before if that is later, so it serves up to 1.74 MHz sustained, and a
1 MHz average trigger rate (120 cycles a trigger) loads it to about 58%.

The queue holds 8 triggers. A trigger that enters it as the eighth waits for
the event in progress and seven more, at most 8 x 69 = 552 cycles, and its
read comes four or five edges after its take, so within 186 crossings of its
arrival. Its row is written again 512 crossings after its crossing, and the
trigger arrives L crossings after that crossing. No accepted trigger can
therefore lose its event while

    L + 186 < 512, that is L <= 325 crossings.

At a 1 MHz average, a trigger is lost only when nine arrive within about
eight event times (about 600 cycles), which a trigger source with the usual
spacing rule avoids. The bench's workload uses L = 100 and triggers 80 to 160
cycles apart.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 12 52

   * - mode
     - clock
     - port
     - period
     - case analysis
   * - ``func``
     - ``core_clk``
     - ``clk_i``
     - 8.316 ns
     - ``scan_en_i`` = 0, ``test_mode_i`` = 0
   * - ``shift``
     - ``scan_clk``
     - ``clk_i``
     - 40 ns
     - ``scan_en_i`` = 1, ``test_mode_i`` = 1

Uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes. Setup is
timed at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% OCV. There is no other clock: the link words arrive retimed
to ``core_clk``.

The top's tree holds back its own registers and delays each partition's clock
pin so that the mean clock arrival of every partition's flops lies within
0.05 ns of the mean of the top's registers at both corners. The partition
measures its flops' mean arrival after ``clk_i`` on its own final layout at
five slews on the pin, from 0.01 to 0.16 ns, because the slew that the top
gives the pin moves that mean by about 0.6 ns per ns (1.707 ns at 0.02 ns and
1.742 ns at 0.08 ns, slow corner, layout of run ``release-2``). The top
balances at the tree stage on placement estimates and checks the balance
again in the routed ECO on extracted wires (see Clock between the levels).

``rst_ni`` enters ``reset_sync`` in the top (two stages, asynchronous
assertion, synchronous release). The synchronised reset is registered at the
same depth in the band before every partition, and each partition registers it
once more at its boundary, so every partition leaves reset in the same cycle.
In test mode every reset comes straight from ``rst_ni``.

The minimum reset length is two rising edges with ``rst_ni`` low and the
clock running. The synchroniser's output then stays low for at least two cycles, the band and
partition registers pass that pulse on unchanged, and every flip-flop is
cleared asynchronously by the first cycle of its reset. The crossing timer
starts after the partitions are out of reset, at R+8.

The resync command clears the data path, queues and counters as a reset
released four cycles later would, but keeps the configuration. The partitions
have no resync input: their pipelines empty themselves within nine cycles, and
the top discards what they send for crossings captured before the resync.

Full scan replaces every flip-flop. Clock gates are ``sg13g2_slgcp_1`` cells
behind the wrapper ``clock_gate``, with the test enable on ``scan_en_i``. Each
partition has 4 chains and the top 8, each of at most about 500 flip-flops,
on ``scan_in_i[23:0]`` and ``scan_out_o[23:0]``.

Floorplan
---------

The planned sizes are about 16,000 cells in each partition and about 26,000
in the top. The statement's estimate of 13,000 for the top was low: the first
synthesis at a window half-width of 7 strips gave 26,148 cells, half of them in the
sort (6,671) and the merge (6,261) and a quarter in the two edge windows
(about 3,200 each), and the plan was corrected to it. Synthesis gives 13,881 cells for one partition (run
``signoff-4``).

The first floorplan was sized from the estimates (0.265 mm2 of cells per
partition, 0.31 mm2 in the top, 2.57 mm2 in all), which put the die at
4,776.96 by 1,059.66 um. The top's cells came to 0.52 mm2 after repair, so
the first routed builds needed a taller band. At RTL freeze the outline was
fixed from the measured areas below, and it is now a goal of the top's
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - area
     - measured
     - run
   * - standard cells of one partition
     - 0.2789 mm2 (278,908 um2)
     - ``route-4``
   * - standard cells of the top
     - 0.5196 mm2 (519,572 um2)
     - ``top-route-2``
   * - one SRAM (784.48 by 191.34 um)
     - 0.1501 mm2
     - the kit's LEF
   * - all: 4 partitions, 8 SRAMs and the top
     - 2.8360 mm2
     -

At 52% utilization, counted as every level's standard-cell area plus the
SRAMs over the die's core area, the core must hold 5.454 mm2. With 10.08 um
between core and die for the pins and a 4.5 to 1 die, the core is 1,092.4 um
tall, which rounds to 289 rows (1,092.42 um), and 4,986.45 um wide, which
rounds to 10,388 sites (4,986.24 um). Every region is a whole number of sites
(0.48 um) and rows (3.78 um), so all four partitions sit on the same tracks.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - region
     - size (um)
     - contents
   * - partitions ``u_part0`` to ``u_part3``
     - 1,219.20 by 854.28 each (2,540 sites, 226 rows), on a 1,239.36 stride,
       15.12 above the south core edge
     - stub finding and two SRAMs each
   * - strip buffer rows
     - full width, 15.12 tall (4 rows), under the partitions
     - one port buffer for each of the 512 strip inputs
   * - channels
     - 20.16 between partitions, 24.48 at each chip end, 18.90 under the band
     - routing and buffers only
   * - north band
     - full width, 204.12 tall (54 rows)
     - ``link_rx``, ``link_tx`` and ``edge_window`` at each end; control,
       merge, sort, readout and reset at the centre; band registers at each
       partition's north edge
   * - core
     - 4,986.24 by 1,092.42 (5.447 mm2)
     - 52.1% at the measured areas
   * - die
     - 5,006.40 by 1,112.58 (4.50 to 1)
     - 10.08 um from core to die edge for the pins

The widths add up as 4 x 1,219.20 + 3 x 20.16 + 2 x 24.48 = 4,986.24 um, and
the heights as 15.12 + 854.28 + 18.90 + 204.12 = 1,092.42 um (289 rows). The
strip buffer rows need four rows, because with fewer the grid's TopMetal1
straps find no room to reach their rails.

Inside a partition the strip datapath fills a band along the south edge in
strip order, under the 128 strip pins (9.5 um apart). ``u_sram_corr`` sits
above it in R0 with its pins facing south into the datapath, and
``u_sram_seed`` sits at the north edge mirrored, with its pins facing north
into the partition's north band of 20 rows. A column of about 420 um beside
the SRAMs holds the configuration, mask and read registers and carries the
seed hits north to their SRAM. The SRAMs' Metal4 supply pins run north-south,
so the partition's Metal5 straps cross them.

Pins. Strip hits are on the south edge under each partition in strip order,
the west link on the west edge, the east link on the east edge, and the stub,
readout, control, clock, reset and test ports on the north edge at the
centre. The partition has its strips on the south edge, its margins on the
west and east edges facing the next partition across the channel, and
everything else on its north edge.

RTL freeze
~~~~~~~~~~

The RTL is frozen with the two-stage read byte select that run ``route-4``
called for, and the outline above is frozen with it. After the freeze an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason.

Partition port budgets
----------------------

Every partition port is registered inside the partition within about 50 um of
its pin. Every partner outside is one of that partition's band registers in
the north band, the neighbour partition's margin register across the 20.16 um
channel, or a die pin. The budgets count from the mean clock arrival and split
the period between the two sides. This table is the one statement of the
numbers, and the partition's constraints and sign-off settings must equal it.

The distances are measured on the final layout of run ``release-3`` (the
clean-checkout ``make signoff`` of release 1.1, commit ff395bf), from the
partition pin to its partner's pin through buffers and inverters in the top,
in um along x plus y. The median is given as the typical distance. You can
find every port's figures, with the pin that is farthest from its partner, in
the Gourami-SBR pin assignment (section Partner distances), which
``make pins`` writes from the final databases.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 7 7 7 20 25

   * - ports
     - func input
     - func output
     - shift input
     - shift output
     - minimum
     - partner and distance
     - reason
   * - strips: ``strip_seed_i``, ``strip_corr_i``
     - 4.5 ns
     - none
     - 20 ns
     - none
     - 0 ns
     - the strip's die pin on the south edge, through one port buffer in the
       four rows under the partition, 25.2 um for every strip
     - they arrive with the chip's 3.75 ns budget and the port buffer's delay,
       and 3.57 ns is left inside for about 50 um of wire
   * - band ports: ``crossing_i``, ``write_addr_i``, ``edge_skip_west_i``,
       ``edge_skip_east_i``, ``cfg_we_i``, ``cfg_addr_i``, ``cfg_data_i``,
       ``read_req_i``, ``read_addr_i``, ``read_byte_i``, ``rst_ni``,
       ``stub_valid_o``, ``stub_o``, ``stub_count_o``, ``read_data_o``
     - 4.5 ns
     - 4.0 ns
     - 20 ns
     - 20 ns
     - 0 ns
     - the partition's band register in the north band, 38 um (median) and
       up to 3,251 um (``read_data_o[3]`` of ``u_part3``). The placer puts
       some band registers beside the top logic that they serve, and 65 of
       the 292 pins are more than 200 um from theirs
     - at the slow corner the latest arrival of each band input lies 0.49 to
       1.27 ns after the mean clock, and later only from the farthest
       register (Flat margins), so the rest is margin for the wire and for
       clock skew between the levels
   * - margins: ``margin_west_i``, ``margin_east_i``, ``margin_west_o``,
       ``margin_east_o``
     - 4.5 ns
     - 4.0 ns
     - 20 ns
     - 20 ns
     - 0 ns
     - the neighbour partition's pin across the 20.16 um channel, 21.2 um
       for every pair. At the chip's ends each outer output reaches six
       registers of the edge window through one gate, up to 1,374 um away,
       and the outer inputs are tied to 0
     - the sender leaves by 4.07 ns, which leaves 0.43 ns for the channel
       inside the receiver's 4.5 ns; hold is fixed inside the receiving
       partition
   * - scan and test: ``scan_in_i``, ``scan_out_o``, ``scan_en_i``,
       ``test_mode_i``
     - 4.5 ns
     - 4.0 ns
     - 20 ns
     - 20 ns
     - 0 ns
     - the die's scan and test pins at the centre of the north edge,
       1,488 um (median) and up to 2,531 um (``scan_out_o[3]`` of
       ``u_part3``)
     - they carry no data in ``func``, where ``scan_en_i`` and
       ``test_mode_i`` are held at 0; the partition times its own paths with
       these budgets, and flat timing judges only the slack of the paths from
       the die's pins

``clk_i`` has no budget. In ``shift`` every port gets 20 ns in each direction,
because the top's ports get 10 ns outside the chip and the top's wiring takes
up to 10 ns more, since in test mode the reset and the scan inputs come from
the die's pins at the centre of the north edge, as far as the scan and test
row gives. Each port is driven by ``sg13g2_buf_4`` and loaded with 10 fF in
the partition's own constraints. A margin that leaves one partition within its
output budget reaches the next within its input budget as long as the channel
adds less than 0.43 ns, and the flat timing report checks every such path.

Flat margins
~~~~~~~~~~~~

The flat timing of the final netlists of both levels measures every
partition-crossing path against the budget of its group. The partition's
constraints count each delay from a reference register's clock, its late
arrival for setup and its early arrival for hold, so the flat report bounds an
arrival at the pin by the mean late arrival of the partition's flops in the
setup check and by their mean early arrival in the hold check. It also holds
the mean clock arrival of each partition's flops within 0.05 ns of the top's
registers at the slow corner, and setup to a margin of 0.05 ns. The table
holds each group's worst margin at the slow and fast corners. Setup is checked
at the slow corner only.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ports
     - setup, slow, ``func``
     - setup, slow, ``shift``
     - hold, slow
     - hold, fast
     - run
   * - strips
     - +0.609 ns
     - +9.859 ns
     - +0.068 ns
     - +0.016 ns
     - ``release-3``
   * - band ports
     - +2.466 ns
     - +4.569 ns
     - +0.297 ns
     - +0.098 ns
     - ``release-3``
   * - margins
     - +3.461 ns
     - +19.145 ns
     - +0.384 ns
     - +0.154 ns
     - ``release-3``
   * - scan and test
     - not judged (no data in ``func``)
     - +8.435 ns
     - +0.496 ns
     - +0.189 ns
     - ``release-3``

Hold margins are the same in both modes. In ``func`` the scan inputs arrive
1.27 ns after their budget, which is not judged because they carry no data
there; their worst flat slack is +0.806 ns.

The band ports' setup margin in ``func`` is that of ``edge_skip_east_i`` on
``u_part3``, whose band register sits 2,819 um away beside the configuration
registers at the centre of the band. The bit arrives 2.034 ns after the
partition's mean clock, where ``edge_skip_west_i`` arrives after 0.534 ns from
registers within 111 um, so the long wire costs about 1.5 ns of the budget.
The far band outputs, ``read_data_o`` and ``stub_count_o`` (up to 2,508 um),
spend their wire in the top's share of the period, which the margin column
does not count. Their worst flat slack at the slow corner in ``func`` is
+4.443 ns and +4.389 ns.

Layers and power
----------------

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with their supply pins on TopMetal1. The top routes signals up
to TopMetal1, and TopMetal2 carries power only, crossing the partitions'
TopMetal1 straps. TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2
line that runs beside them for over 50 um (rule TM2.bR), in straps and rings
too. The static IR-drop limit of 3% per rail is shared out as 1.5% in the
partition and 1.5% in the top. The chip's supply ring meets every TopMetal2
strap of the top at the west and east ends of its core, so the top's
sign-off feeds each strap at both ends and nowhere else.

Known risks
-----------

- The neighbour link leaves 35% of the period. ``link_rx`` registers each word
  at the pin, and the register's clock arrival is held near the mean.
- Stubs from the end partitions and the edge windows travel about 2.3 mm to
  the centre. They get one registered cycle of flight in the band.
- Margin strips cross every channel each crossing, register to register.
- The read address reaches all eight SRAMs along the die. It is registered at
  each partition's north edge and again inside the partition.
- The SRAM read data arrives 6.4 ns after the clock and is captured at the
  pins of the SRAM.

ECO 1, the bend cut
-------------------

Release 1.2 added the ``BEND`` register and its cut (interface page,
Configuration registers and Stub frame) as an ECO on the routed top of release
1.1 (run ``release-4``). Release 2.0 carries it in the RTL. Releases 1.1 and
1.2 are rebuilt and signed off by ``make signoff`` at commit 92e1480.

Cone and timing of a write
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stub above the cut is removed by clearing its valid bit where the merge
register is loaded into ``stub_sort``. The sort ranks by absolute bend first,
so a cut stub never outranks a kept one, and the kept stubs' ranks are the
same whether or not the cut ones take part. The ranks, the slot select and the
count therefore stay as they are, and the change is the next state of the 18
``u_sort.valid_q`` flops, the three flops of ``BEND`` and their write decode.

``BEND`` is written from the registered write, like ``CLUSTER``, so it holds a
new value from edge E+2. The sort loads its register at T0+11+D, one edge
before word 0 leaves, and sees the new cut when T0+11+D is E+3 or later. Every
crossing captured at E-8-D or later therefore uses the new cut, and every
earlier one the old.

Changes on a routed release
---------------------------

A later change is made on the routed database of one level by the scripts of
``flow/eco.mk``: ``make eco ECO_LEVEL=LEVEL ECO_START=FOLDER
ECO_SOURCES=TREE ECO_PREFIX=PREFIX``. ``ECO_START`` holds the release's
``final.odb``, its extracted SPEF and its chain report, and ``ECO_SOURCES``
the changed sources. For a change in the partition the top is not rebuilt,
and ``ECO_BLOCK_DIR`` names the partition views that a top change was built
on. Every object is found by query: changed registers by simulation, chains
from the scan pins, clock leaves from the tree, and the spares by their
prefix (``make eco-spares`` lists them).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - stage
     - script
     - what it does
   * - ``1_synth.v``
     - ``flow/synth.tcl``, the release's
     - synthesises the changed level, which is the netlist for equivalence
   * - ``2_patch.tcl``
     - ``flow/eco_patch.py``
     - finds the flops whose next state changed, copies their fan-in cones
       into the released database, sweeps the gates that fed only the old
       next states, and puts new flops on the scan chains and the clock tree
   * - ``4_global_route.odb``
     - ``flow/eco_place.tcl``
     - removes the fill, applies the edits, places the new cells with every
       start cell locked, repairs the new and changed nets, and routes
       globally
   * - ``5_detail_route.odb``
     - ``flow/eco_route.tcl``
     - stops unless setup at global route (the release's extracted wires on
       every unchanged net) is above -0.3 ns, then routes the changed nets
   * - ``9_eco.odb``
     - ``flow/eco.tcl``, the release's
     - repairs on extracted wires as the release does, without the clock
       balance step, and gives new cells the prefix
   * - ``final``, GDS, views
     - the release's ``finish.tcl``, ``gds.tcl`` and ``views.tcl``
     - fill, GDS, LEF, Liberty at three corners, netlist, SPEF and SDC

No tool computes the patch, so ``eco_patch.py`` compares the two netlists net
by net. It gives every register output and input port of both the same 4,096
random values, simulates each netlist's gates from the Liberty functions, and
takes a patched net whose values equal a start net's as that start net. A
flop whose next state differs has changed. Before any edit the script checks
that every output port and every partition input has equal values in both
netlists, and it stops when no register changed. A cell is a buffer when its
Liberty function passes one input through. The new cones read start nets
wherever the values allow, with the strongest driver first and then the
nearest, each through one ``sg13g2_buf_1`` beside its driver. Where a start
net already drives eight loads, that buffer takes over one of them, so that
the kit's fanout limit of 8 holds. In run ``eco-1`` new pins far along the
merge-to-sort nets took up to 1.2 ns from the rank paths, and a weak driver's
extra load 0.22 ns. New flops are placed beside a leaf of the main tree with
room, and go into the shortest chains ahead of their nearest flop, and the
patch script writes the new chain report.

Made this way on release 1.1, ECO 1 added 332 cells (169 gates and three
flops, 119 buffers on start nets and 41 fanout buffers), removed 36, moved
and resized none, rerouted 887 nets and cost the top 0.15 ns of setup slack
(run ``release-4``). The same scripts on release 1.1's database and the
merged sources give the same cells, places and slack at global route and
after the routed repair.

This flow places new cells and removes fill, so it changes the base layers.
A change on the metal and via layers only, mapped onto the spares below with
no fill removed, no new cell, no resizing and no diode, has flows of its own
(see ECO 2, the tag check switch).

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made on the metal
and via layers alone while every cell keeps its place. A fix inside the
partition changes all four instances, and a fix at the top lands in the
north band. The spares come in modules of 14 cells in three rows, about 20 by
11 um, named ``spare_NN_KIND_K``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cells of a module
     - um2
     - why
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 20.0
     - the gates that both levels use most (4,110 NAND2, 2,743 NOR2 and
       1,820 inverters in the top's netlist) and that ECO 1 used most (63
       NAND2, 11 inverters)
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 18.1
     - compare and select terms (54 in ECO 1, over 2,100 of each in the top)
   * - ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - 32.7
     - an equality compare, and a select or a hold in front of a register
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 23.6
     - ECO 1 needed 160 buffers beside its 172 logic cells: 119 taps beside
       far drivers and 41 for the fanout limit of 8
   * - ``sg13g2_dlygate4sd3_1``
     - 16.3
     - a hold fix, since the partition's hold margin is 0.067 ns
   * - ``sg13g2_sdfrbpq_1``
     - 63.5
     - one register, the scan flop that scan insertion uses everywhere
   * - two ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - 21.8
     - the module's own ties, at most eight loads each
   * - module
     - 196.0
     -

Every logic input is tied and every output is open. The scan flop's D input
is on a low tie and its reset on the high tie, its clock is a leaf of the
tree, counted in the balance between the levels, and it sits in a scan
chain, so that a change that uses it adds no clock sink and keeps every
chain. ``flow/spares.py`` places the modules as fixed cells after scan
insertion and before the grid, global placement and chain stitching, so that
placement, repair and the tree work around them. The gates and ties are
don't-touch from the start. The flop is not, because the tree builder stops
on a don't-touch sink and hold repair on a chain net into a don't-touch pin
(RSZ-3009). Its fixed place holds it, and the layout check fails on any
spare that moved, changed master or lost a tie.

The modules are spread so that every standard cell of the partition, and
every standard cell of the top's north band, lies within 250 um (x plus y) of
a complete module of its own level. ``flow/spares.py`` seeds them on a
diamond lattice, whose cells tile the plane at the reach, then adds modules
where samples are still out of reach and drops any module that the others
make redundant, over every offset of the lattice, and keeps the smallest
set. It aims at 220 um, leaving 30 um for the 20 um sampling grid, and at
170 um in the middle half of the band (control, configuration, merge, sort
and readout). Modules keep 20 um from the core's edge and never enter a
channel, a strip buffer row or an SRAM keep-out. The top's strip buffer rows
and channels hold only port and repair buffers and get no module.

ECO 2, the tag check switch
---------------------------

Release 3.0 carries this change in its RTL, model and bench, and the
patches, the metal-only flow and the ``gourami_sbr-eco`` level described here
are no longer in the repository. Release 2.1 and its ECO level rebuild from
commit 81e475f with ``make signoff``.

Release 2.1 adds the ``LINK`` register (interface page, Configuration
registers and Link) as a change on the metal and via layers of release 2.0's
routed top. The RTL, model and bench changes are patches in ``eco/``, which
``make gourami_sbr_link-src`` applies to a copy of the sources, and the
change has its own sign-off level, ``gourami_sbr-eco``. The partition does
not change.

In the RTL, ``config_registers`` gains ``link_q``, written from the
registered write like ``BEND``, and each ``link_rx`` a second mismatch
register, ``window_mismatch_q``, loaded with ``check and tag differs and not
check off``. The edge window reads the new register and the counter keeps
``mismatch_q``, so the bit's long wire from ``u_config`` ends at a D pin with
a whole cycle and stays out of the edge window's path.

``flow/link_map.py`` maps this onto the top's spares and finds every object
by query.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - function
     - spare cells
     - how they are found
   * - write decode of ``0x05``
     - two ``sg13g2_nand2_1``, shared by both bits
     - the truth tables of every net that depends only on ``write_q`` and
       ``addr_q`` (51 nets, simulated from the Liberty functions over all
       512 values), searched for the smallest decode
   * - ``LINK`` bit
     - per bit a scan flop and a MUX2 in the module nearest the config
       registers, the flop's reset on a branch of their reset net
     - the modules with a free flop, MUX2 and ``sg13g2_buf_4`` nearest the
       write and address registers
   * - window mismatch
     - per side a scan flop, an inverter and a NOR2 beside the link
       receiver, on the D net of ``mismatch_q`` and the bit
     - the loads of ``mismatch_q`` are split by the registers that they
       reach, so that only those of the edge window move to the new flop
   * - repeaters
     - ``sg13g2_buf_4``, one in the bit's own module and one every 900 um
       or less along the band
     - the modules nearest equal steps between the two ends

A used flop keeps its clock pin and its scan chain net, which gains the new
loads, so the chains and the clock tree stay as released. The used gates and
their tie nets are cleared of don't-touch for the edit and set again after
it. ``flow/link_route.tcl`` makes the edits inside the router's incremental
mode, destroys the wires of every net that gained or lost a pin, routes
those nets globally on Metal2 to Metal5 and then in detail, and stops on any
router marker or antenna, since the change may add no diode. A start net
with wire on TopMetal1, TopMetal2 or their vias is never tapped.

``make gourami_sbr_link`` builds the change, ``make gourami_sbr_link-paths``
reports its paths against the same paths of the start, and ``make
gourami_sbr_link-masks`` lists the masks that differ from the start's DEF
(``scripts/mask_changes.py``) and fails if a kept mask changed.

In run ``release-7`` the change used 16 spare cells in six modules, routed 43
nets again (12 new, 13 spare tie nets and 18 start nets) and changed the
wires of 9 neighbours beside them, and it changed Metal1 to Metal5 and Via1
to Via4 while TopMetal1, TopMetal2 and their vias were kept. The top's
setup and hold slack stayed at +0.353 and +0.063 ns, and the edge window's
path lost 0.204 ns in the west and 0.009 ns in the east.

Clock between the levels
------------------------

Up to release 1.2 the top balanced its partitions at the tree stage at the
slow corner alone, with whole delay buffers of about 0.1 ns, and the balance
moved by up to 0.3 ns once routed (``u_part3`` in run ``release-3``), so that
the routed ECO added up to four buffers a partition. Run ``clock-1`` measured
the cause on release 1.2's databases. The tree stage estimated clock wires at
the platform's 2.49 ohm/um, where extraction gives 0.44 ohm/um on Metal2 to
Metal5 and 20 ohm a via cut, about 1.0 ohm/um over a hop of the tree. That
alone put the top registers' mean 0.16 ns late on the estimate. Most of it
cancelled against the partitions' own trunk, except on the branches into the
partition pins, which the tree builder drove two pins apiece over single
nets of 1.2 and 1.4 mm that the router laid on Metal5. ``u_part3`` hung
straight on such a net, whose estimated 0.52 ns slew at its pin lay far
outside the partition's clock table. The router made no detours (routed
lengths within 2 to 4% of the half perimeter).

The tree stage now estimates clock wires at 1.0 ohm/um (``cts(wire_rc)``),
splits each partition's branch with a buffer every 400 um up the channel and
along the band channel, keeps one delay buffer at each pin, adds or removes
whole buffers on the middle of the slow and fast gaps, and then sizes the
pin's buffer for the smaller of the two, aiming at 0.02 ns. Clock nets above
the leaves are routed on Metal2 to Metal4, where the estimate was fitted. The
routed ECO still reads the balance on extracted wires and sizes a pin's
buffer where a gap exceeds 0.03 ns, and removes a buffer only when the flops
lie over half a buffer late. Where the flops are early and the pin's buffer
is already the slowest size, it adds one buffer and sizes the one behind it,
which then drives only the new buffer (run ``release-5`` left ``u_part0``
0.063 ns early with ``sg13g2_buf_1`` at its pin). A non-default rule on the
clock nets was not tried, since it would change the load that the estimate is
fitted on.

In release 2.0 (run ``release-6``) the tree stage left every partition within
0.025 ns of the top's registers at slow and 0.022 ns at fast on its estimate.
Once routed, ``u_part0`` and ``u_part1`` read 0.063 and 0.051 ns early at slow
and ``u_part2`` and ``u_part3`` moved by at most 0.013 ns. The routed balance
added one buffer at ``u_part0`` and made four resizes, and flat timing then
found every partition within 0.025 ns at both corners. The target of no edit
after routing is not met.

Clocking and power
------------------

Release 3.0 cuts the power on the bench's workload by at least 10% from
release 2.1's 141.07 mW, to 126.9 mW or less, with every other target held.
Run ``power-1`` found the clock to be most of it: the clock tree and the
flip-flops' clock pins drew 18 of a partition's 22 mW and 45 of the top's
own 52 mW, while only 86 of the top's 3,779 flip-flops and 12 of a
partition's 1,592 need a new value in most cycles.

Every group of at least 8 flip-flops that loads at most once a crossing, or
only on a write, trigger, store slot or event, is behind a ``clock_gate``
whose enable is the group's own load condition: the merge's store slots and
hops, the edge windows' slots, tags, records, stubs and searches, the sort's
frame, the readout's trigger, queue and event, the configuration registers
with ``LINK``, the band loads, the timer's count and the link tags in the
top (68 gates, 3,118 of 3,831 flip-flops), and the window search, cluster
strips and centres, captured and masked hits, margins, mask words, hold
registers and SRAM addresses in each partition (21 gates, 1,396 of 1,598
flip-flops). On the workload the gates are open in 27% of cycles, weighted
by their flip-flops. The delay lines, link words, symbol decoder and the
encoder take new data every cycle or sit on the partition's longest path,
and keep ``clk_i``.

Each enable is high in every cycle in which the group's next value can
differ from its present value, and in reset, so every register holds in
every cycle exactly what release 2.1 with release 3.0's two repairs (the
overwritten flag and the edge window's tag) holds, idle values included. Enables
come from registers: the stage's valid or load strobe that travels with the
crossing, the slot's write select, the registered configuration write, or
the readout's state. ``scripts/register_trace.py compare`` checks this by
simulating the 12 bench runs on the ungated RTL (commit b47ca5c, with
``scripts/register_reference.patch`` applied for the two repairs) and on the
gated RTL and comparing every flip-flop at every edge.

The tree builder hangs the gates on the macro tree, which is shallower than
the register tree, so gated registers came up to 0.3 ns early, and the
register tree left with few sinks spreads them over 0.5 ns. The tree stage
therefore takes the 90th percentile of the ungated port registers' clock
arrivals at the slow corner as its target. It delays each gate's subtree
with ``sg13g2_buf_4`` cells after the gate until its registers' mean lies
within 0.03 ns of the target, and each early ungated leaf that holds a port
register with ``sg13g2_buf_4`` cells in front of its buffer until it lies
within 0.05 ns (``flow/balance_gates.tcl``). The buffers after a gate toggle
only while it is open. The stage then buffers clock wires over 600 um, and
balances the partitions against the top's registers as before. Run record
``gate-1`` gives the trials.

The tree's root and leaf buffers are ``sg13g2_buf_16`` and the levels
between them ``sg13g2_buf_8``, since a 100 um hop loads a level buffer with
only 30 to 50 fF. With ``sg13g2_buf_16`` on every level the tree took 3.5
points of the core and the final layout 53.3% (run ``release-12``); with
``sg13g2_buf_8`` levels it is 52.8%, and the clock draws 1.1 mW less in
each partition and 1.3 mW less in the top (runs ``tree-1`` and
``release-13``). The encoder's one-cycle path loses about 0.06 ns to the
slower levels after global routing, and the routed repair wins it back.
On the ungated RTL, ``sg13g2_buf_4`` leaves with ``sg13g2_buf_8`` levels
cost that path 0.26 ns once routed (run ``power-1``), so the leaves stay
``sg13g2_buf_16``.

In scan shift ``scan_en_i`` opens every gate, so the chains shift as in
release 2.1, and the stitching keeps gated flip-flops off the chain ends.
