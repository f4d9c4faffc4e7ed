Design review
=============

The plan was reviewed against the statement of work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the levels and corners, the clock and power plans, and the design's own
hazards. Each finding below has a failing case, and the plan carries its fix.
The last column names the bench run (see the verification page) or flow run
that shows the fix. Severity: high breaks a target or the function in normal
use, medium fails at a limit or costs a target's margin, low costs little.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The edge window saw only the 8 outermost strips and owned 8 seeds. A
       seed run on 246 to 249 (centre 247) was reported by partition 3 at 247
       and by the edge window at 248; a seed at 5 with a correlation hit at
       10 was lost; at offset -4 a seed at 10 matching the neighbour's strip
       255 was lost.
     - high
     - The function is defined once over strips -8 to 263. The edge window
       computes its seeds from the end partition's margin strips and the
       neighbour's, and the end partition skips the same seeds.
     - bench run ``chip_edges``
   * - 2
     - Eight margin strips did not complete windows at partition edges. At
       offset 0 a seed at 63 and a correlation run on 70 to 72 gave a false
       stub at bend +7; at offset +3 a hit on 72 to 73 was lost.
     - high
     - Each partition receives 13 correlation and 3 seed strips from each
       neighbour (derived in the plan, Margins and edge ownership).
     - bench run ``partition_edges``
   * - 3
     - BC0 cleared the write address. With BC0 every orbit (3,564 crossings,
       492 modulo 512) and a latency of 400, a trigger 50 crossings after BC0
       read the wrong row without a flag.
     - high
     - The pipeline row runs freely and only reset and resync clear it. BC0
       presets a bunch number that wraps at 3,564. Events of crossings before
       a reset, resync or a BC0 that moved the counter are flagged stale.
     - bench run ``bc0``
   * - 4
     - The link transit lay outside the 14-cycle latency, so the last frame
       word left at C17 with chips in phase.
     - high
     - The edge path is part of the pipeline table, with the link planned at
       two cycles; the programmed delays only absorb skew.
     - ``stub_latency_cycles`` of the workload run (goal 14)
   * - 5
     - Cluster finding shared a cycle with the margin register, so the last
       frame word left at C15.
     - high
     - One register a row: margins at C2, centres at C3, bends at C5, stubs
       at C6 to C8.
     - ``stub_latency_cycles``; placed timing of ``stub_finder``
   * - 6
     - Each partition kept its three lowest positions while the sort ranks by
       bend. Five stubs in partition 1 at 70 (+6), 75 (-7), 80 (+5), 90 (0)
       and 100 (0) lost the two zero-bend stubs with five frame slots empty.
     - medium
     - Every source picks by the sort's key and reports its own count.
     - bench run ``dense``
   * - 7
     - Chip-edge ownership rested on inputs that can disagree. On a tag
       mismatch both chips reported a straddling run; separate enable and skip
       settings left a window where both or neither reported edge seeds.
     - medium
     - A tag mismatch gives no edge stubs and is counted. The skip follows
       the edge enable, sampled once per crossing and carried with it.
     - bench run ``link``
   * - 8
     - Four top chains of 500 could not hold the top's flip-flops (about
       3,400 estimated).
     - medium
     - The top has 8 chains, 24 in all.
     - floorplan and scan check in CI; scan shift simulation
   * - 9
     - A 4.875 mm2 core and a 2,437.5-site partition stride put two partition
       copies 0.24 um off the tracks.
     - low
     - Every region is a whole number of sites and rows.
     - floorplan check in CI
   * - 10
     - An empty frame slot could not be told from a stub. With five stubs in
       one partition the count reads 5 while only slots 0 to 2 hold stubs,
       and a zero slot reads as position 0, bend 0, a legal stub.
     - medium
     - An empty slot holds bend -8, which no window of 7 strips or less
       produces.
     - bench run ``dense``
   * - 11
     - Edge ownership of W + 4 seeds covered the reach of a centre but not the
       strips needed to find it. At W = 7, offset -4, cut 4, with a seed at
       11 and correlation hits on -2 to 1 (centre -1, out of the window),
       partition 0 saw only strips 0 and 1, took centre 0 and reported a false
       stub with bend -7. Seeds 12, 243 and 244 fail alike.
     - high
     - The edge windows own W + 6 = 13 seeds at each end, and the margin
       outputs carry 26 correlation and 16 seed strips.
     - bench run ``chip_edges``
   * - 12
     - Nothing aligned the crossing phase between chips. Two chips whose
       synchronisers release one edge apart keep their phases one cycle
       apart, so link words and frames shift and edge stubs are lost.
     - high
     - BC0 sets the crossing phase as well as the bunch number, and the
       interface page gives the capture edge counted from the BC0 symbol. A
       BC0 that moves the phase counts as one that moved the counter.
     - bench run ``bc0``
   * - 13
     - Fast commands and packet data shared the control symbols with no rule
       to separate them. A mask byte equal to the trigger code started a
       false event, or a trigger due during a packet was sent late and read
       the wrong row.
     - medium
     - Bit 7 separates them: fast commands have it clear and are recognised
       in every cycle, packet symbols have it set, and an open packet
       continues after a fast command.
     - bench run ``config``
   * - 14
     - The interface page did not say what ``rst_ni`` does in test mode, and
       no run raised ``test_mode_i``. A partition that took no reset in test
       mode (mutant 6, ``u_part2``) kept the cut, offset and mask written
       before a tester's reset, and every run passed.
     - medium
     - The Reset section defines the reset in test mode: every flip-flop is
       reset straight from ``rst_ni`` and released together, the reset must
       span a rising edge, and the chip then runs as after a functional
       reset released at R-3.
     - bench run ``resets`` with ``+reset=mixed``
   * - 15
     - A reset pulse that spans no clock edge was neither allowed nor ruled
       out, so nothing showed whether ``crossing_q`` in ``strip_input``
       needs its reset (mutant 95 survived).
     - low
     - The Reset section allows such a pulse in functional mode, where it
       is a full reset with R at the next edge, and requires a reset in test
       mode to span an edge. The mutant then changes no output, proved in
       both modes.
     - bench run ``resets`` with ``+reset=mixed``; proof ``crossing_reset``
   * - 16
     - The position bits of an empty slot in ``stub_merge`` (mutant 8) and
       the load condition of the configuration address register (mutant 93)
       changed nothing in any run, and nothing showed that no run could see
       them.
     - low
     - None in the design. The sort reads only valid candidates, and the
       address register is read only with a write, whose address the decoder
       has held since the edge before.
     - proofs ``empty_slot`` and ``config_address``
   * - 17
     - Inverting ``read_done_q`` in ``hit_pipeline`` (mutant 111) moves the
       load of the held row by one edge and changed nothing in any run.
     - low
     - None in the design. The mutant sits in partition 2, whose bytes the
       readout takes 32 cycles after partition 0's, long after the row is
       held.
     - proofs ``read_window``, ``read_hold`` and ``read_pins``
   * - 18
     - The BC0 that comes once an orbit and changes nothing was checked only
       by the model's own tests. A chip that moved its counter or cleared
       the depth on that BC0 would flag every event after each orbit as
       stale or send wrong tags, and pass the bench.
     - medium
     - A bench run of two orbits with a BC0 on the expected crossing of
       each.
     - bench run ``orbit``
   * - 19
     - Flat timing read the merge to sort paths 0.114 ns short where the
       top's sign-off read them met by 0.035 ns (``flat-3``). The flat script
       read the kit's Liberty from another release than the platform's that
       the flow and sign-off read (every cell 2 to 7% slower), and the flow
       scaled wire resistance by 1.11 at the slow corner, which sign-off
       leaves nominal.
     - medium
     - The flat script reads sign-off's netlists, parasitics and the
       platform's Liberty; the flow extracts as sign-off does (capacitance
       times 1.12 and 0.88, resistance nominal).
     - run ``flat-4`` (equal to sign-off to the picosecond)
   * - 20
     - After detailed routing the top missed setup by 1.15 ns at the band's
       centre although global routing had met it (``top-route-5``). The
       long Metal5 runs from merge to sort were not detoured; the
       estimate gave Metal5 0.086 fF/um where the extraction gives 0.186,
       so a 400 um net read 45 fF for 105.
     - high
     - The top estimates wires with capacitance fitted to its own
       extraction, scaled by corner (``scripts/calibrate_rc.py``); global
       route then reads the worst paths within 0.05 ns of the extraction.
     - run ``flat-4``; the release run
   * - 21
     - After routing the partitions' flops were clocked 0.13 to 0.32 ns
       before the top's registers at the slow corner. The tree's balance
       took the partition's insertion as the middle of its Liberty's clock
       tree paths, 0.11 ns above the mean of its flops, and balanced on
       placement estimates, which the routed clock nets missed by up to
       0.16 ns.
     - medium
     - The partition writes its flops' mean clock arrival from its own
       final layout; the tree balances on it, and the routed ECO balances
       again on extracted wires to within 0.05 ns.
     - the release run's flat timing (skew check)
   * - 22
     - The flat report bounded a hold arrival at a partition pin by the
       mean of the middle clock arrivals, while the partition's constraints
       count from the early arrival, so the strip inputs read 0.143 ns
       under their 0 ns minimum with 0.45 ns of hold slack.
     - low
     - The flat report bounds setup by the mean late arrival and hold by
       the mean early arrival, as the plan's budget section states.
     - run ``flat-4``
   * - 23
     - The flat timing found two partitions' flops 0.054 and 0.055 ns
       before the top's registers, where the routed ECO had read them 0.03
       ns closer on every partition. The partition measured its insertion
       with its SDC's ``sg13g2_buf_4`` on ``clk_i`` (1.746 ns), while the
       top's delay buffer gives the pin a 0.035 ns slew (1.716 ns).
     - medium
     - The partition measures its insertion at five slews and the top
       reads it at the slew of each clock pin, which brings the ECO's gaps
       within 1 ps of the flat report's. The routed ECO then trims the size
       of the last delay buffer to within 0.03 ns.
     - runs ``balance-1`` and ``release-3``

The review also checked these and found them sound: the SRAM read path
(about 6.4 ns from clock to data at the slow corner, captured at the pins),
the write and read slots of the single-port SRAMs, the 36-bit frame, the
readout load (68 bytes against 120 cycles per trigger), the 3.3 and 5.4 ns
port budgets with a register at the pin, the one-cycle flights of 2.3 mm, the
pin pitch on the south edge, the channel widths, the layer directions of the
grid and the IR-drop split.

ECO 1, the bend cut
-------------------

The plan of ECO 1 (the plan's section ECO 1, the bend cut) was reviewed in the
same way against the statement of work, the released interface page and RTL,
hunting cases where the change gives a wrong result or cannot be signed off.
The bench runs named below are those of the ECO level's testbench, and
``release-4`` is the clean-checkout ``make signoff`` of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Each cut bit feeds the comparators of all 18 candidates, and the
       merge-to-sort load select gains 18 loads. Logic copied from the
       synthesised netlist is buffered only down to 10, and the release's
       routed repair only sizes, swaps, clones and adds hold buffers, so the
       kit's fanout limit of 8 fails at sign-off.
     - high
     - ``repair_design`` runs on the new and changed nets before the route,
       and its buffers count in the cells added.
     - fanout, slew and capacitance in the ECO level's sign-off, run
       ``release-4``
   * - E2
     - Three new flops in the nearest chain make it 467 or 468 long against
       464 and 465 in the others, which fails the floorplan and scan check,
       and the scan shift reads a chain report that the plan did not rewrite.
     - high
     - One new flop goes into each of three 464-flop chains and the patch
       script rewrites the chain report. Seven chains then hold 465 flops and
       one 464, since three flops cannot make all eight equal.
     - the ECO level's scan shift through all 24 chains and its floorplan
       check, run ``release-4``
   * - E3
     - The comparators need the merge register's valid and bend bits.
       Attached at ``u_merge``, each long merge-to-sort net gains a pin and is
       rerouted whole, on the paths that set the top's margin. Resizing for
       repair can move unchanged cells.
     - medium
     - The new logic takes every net that already exists in the released
       database, and reads each through one buffer beside its driver, so a
       changed net gains one pin there only. A start cell is resized only in
       place, and unchanged cells are locked while the new ones are placed.
     - the targets on cells moved and nets rerouted, and setup on the
       merge-to-sort paths in the ECO level's sign-off and flat timing, run
       ``release-4``; run ``eco-1`` shows the cost without the buffers
   * - E4
     - The routed repair rebalances a partition that is more than 0.03 ns
       off, and a reroute near the clock leaf that takes the new flops can
       move a partition by 2 ps. The balance then removes or resizes a
       partition's delay buffer under a name that the frozen exceptions
       cannot list ahead.
     - medium
     - The ECO's repair runs without the balance step, the flat timing's
       0.05 ns skew limit judges the result, and new cells carry the prefix
       ``eco1_``.
     - the frozen clock tree and placement checks and the ECO level's flat
       timing skew, run ``release-4``
   * - E5
     - The plan said that the count shows what the cut removed. With ten
       stubs of small bend the count is 10 and the frame holds eight, which
       the eight-slot limit removed, not the cut, and above 15 the count
       saturates.
     - low
     - The interface page says that the count less the filled slots gives
       the stubs left out by the cut, the three-stub and the eight-slot
       limits together, while the count is below 15.
     - bench run ``dense`` with ``bend_cuts`` (ten stubs of small bend under
       each cut) and the model's own tests

For ECO 1 the review also found these sound: clearing the valid bits at the merge-to-sort
register gives the planned frame and ranks, a tie at the cut is kept, a frame
with every stub cut holds eight empty slots and the full count, a write to
``0x04`` never reaches the partitions, the register keeps its value over a
resync and returns to 7 on reset, and crossings captured at E-8-D or later get
the new cut.

Release 2.0, the respin with spare cells
----------------------------------------

The plan of release 2.0 (the plan's sections Spare cells and Clock between
the levels) was reviewed against the statement of work, the released plan,
flow settings and run records, hunting cases where the respin fails its
sign-off or a target, or where the next metal-only change cannot be made.
``release-6`` is the clean-checkout ``make signoff`` of release 2.0;
``release-5``, an earlier one, failed the flat skew limit at ``u_part0``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 150 um distance from every top cell to a spare module cannot be
       met. Modules stay out of the channels and strip buffer rows, so the
       512 strip port buffers lie about 870 um from the nearest module in the
       band, and one module in the band covers only about 96 um of its length
       in x plus y.
     - high
     - The distance (x plus y) is measured over the partition's standard
       cells and the top's north band, with the strip buffer rows and
       channels left out, and the target is 250 um. The layout check says
       which cells it measured.
     - the layout check's spare figures, run ``release-6``, and its failure
       on the layouts of ``release-4``, which have no spares
   * - R2
     - Release 1.2 is at 52.5% against the layout check's 52% plus or minus
       1 point. Modules of twelve cells with two scan flops and four ties
       (about 261 um2), 25 a partition and 45 in the band, add about 0.7
       point and the check fails at 53.2%.
     - high
     - The spares may raise utilization by at most 0.4 point, partition
       modules counted four times, with one scan flop a module. The module
       holds 14 cells in 196 um2.
     - the layout check's utilization and spare budget, run ``release-6``
   * - R3
     - ECO 1 also needed 160 buffers (119 taps beside drivers and 41 for the
       fanout limit), and the partition's hold margin is 0.067 ns with no
       spare delay cell. The ECO scripts remove fill, place new cells and
       resize, each of which changes the base layers.
     - high
     - Modules carry two buffer sizes and a hold delay cell beside the gates
       and the flop. The next change is planned on the metal and via layers
       only, mapped onto spares with no fill removed, no new cell, no
       resizing and no diode; ``make eco-spares`` lists what it can use.
     - the spare tables in the hand-off views, run ``release-6``; the frozen
       base layers of the next change are not yet checked
   * - R4
     - The tree stage balanced at the slow corner alone with whole buffers of
       about 0.1 ns and never trimmed or removed, and fast differs from slow
       by up to 0.03 ns, so an exact estimate could still leave -0.045 ns at
       slow and -0.075 ns at fast. A target of "the routed balance adds no
       buffer" passes a 0.09 ns gap.
     - medium
     - The tree stage trims and removes as well as adds, reads both corners
       and aims at 0.02 ns, on a clock wire estimate fitted to extraction.
       The target is that the routed balance makes no edit and the flat
       skew is within 0.05 ns at both corners.
     - the balance lines of the tree stage and the routed ECO, and the flat
       skew, run ``release-6`` (flat skew met; the routed balance still
       edited two partitions, listed as open); the cause and three trials
       in run ``clock-1``
   * - R5
     - Modules fixed after global placement land in placed logic. The
       partition had 0.053 ns of headroom over the flat 0.05 ns margin, and
       in ECO 1 20 to 25 fF more on a weak driver cost 0.22 ns.
     - medium
     - Modules are fixed from the floorplan's regions before the grid,
       global placement and chain stitching, so that placement, repair and
       the tree work around them.
     - the partition's setup and the flat setup margin, run ``release-6``

The review also found these sound: chains stay under 500
flops and within one flop of each other with one spare flop a module, clusters
of eight keep the clock fanout limit with the spare flops in the tree, tie
cells marked don't-touch are left alone by tie repair, fill is placed after
the routed repair, outputs left open make no routing opens, and the outline,
pins, limits, IR drop and the folded RTL are unchanged.

Release 2.1, ECO 2 on metal only
--------------------------------

The plan of ECO 2 (the plan's section ECO 2, the tag check switch) was
reviewed against the statement of work, the interface page, the RTL of the
configuration registers, link receiver and edge window, the spare plan and
release 2.0's run records, hunting faults between the parts. The bench runs
named below are those of the ECO level's testbench. ``link-1`` is the
development build of the change on release 2.0's routed top, and
``release-7`` the clean-checkout ``make signoff`` of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With the bit set, the tag check no longer confirms that the
       neighbour's words belong to the crossing. A west neighbour that
       captures one edge late with delays of 0 gives the chip its previous
       tag word as seed strips -8 to -1 and its seed word as correlation
       strips, so one cluster on the shared edge can be reported by both
       chips, and a seed can take a phantom correlation and report a wrong
       bend. This reopens review fault 7.
     - high
     - The bit is specified for a neighbour whose captures line up and whose
       tag numbering differs, and both facing chips set it. The interface
       page says that otherwise stubs with seed centres within 12 strips of
       that edge may be duplicated, misplaced or wrong, and that a
       neighbour whose words cannot be used gets its edge enable cleared.
     - bench run ``chip_edges`` with ``link_pair_west`` and
       ``link_pair_east`` (two facing chips with aligned captures and tags
       one apart, both bits set), and the model's test that every
       straddling cluster is reported exactly once
   * - T2
     - A gate on the bit in front of ``mismatch_i`` lands in the path from
       ``u_link_rx_east.mismatch_o`` into ``u_edge_east`` (23 cells, the
       top's second worst after global route in run ``top-route-2``), and
       the east bit's wire of about 3 mm from ``u_config`` arrives about
       1.6 ns after ``mismatch_q``. A metal-only change cannot resize to win
       it back.
     - high
     - A second mismatch register per side, a spare flop beside the link
       receiver fed by the D net of ``mismatch_q`` gated with the bit, drives
       the edge window, while the counter keeps ``mismatch_q``. The long
       wire ends at a D pin with a whole cycle.
     - the ECO level's sign-off timing and the slack of the new paths in
       the change's path report, runs ``link-1`` and ``release-7``
   * - T3
     - A view check that fails when the minimum clock tree path exceeds the
       maximum would fail release 2.0's typical view (1.955 ns against
       0.953 ns), while release 2.0 is to be rebuilt unchanged, and the
       views stage is shared by both releases.
     - medium
     - The views stage takes the clock tree paths of every level from one
       set of sinks. Release 2.0's databases and GDS are rebuilt unchanged
       and its Liberty views are re-issued with release 2.1.
     - the view check on both releases' views in run ``release-7``, and its
       failure on the views released with ``release-6``
   * - T4
     - Release 2.0's page says that unnamed ``CTRL`` bits are ignored on
       write, so ``CTRL = 0x000F`` is a legal 2.0 setting, which would also
       turn both tag checks off if the bits were in ``CTRL``.
     - medium
     - The bits go into a new register ``LINK`` at ``0x05``, an address that
       release 2.0 ignored, decoded from spare gates.
     - bench run ``bc0`` with ``link_legacy`` (``CTRL = 0x000F``, nothing
       at ``0x05``), which passes on release 2.0's RTL and on the patched one

The review also found these sound: within one chip each frame sees one value
of the bit and the partition's skip never meets an edge window report, the
bits reset to 0 and keep their value over a resync, scan shift, test-mode
reset and capture are unaffected, moving a spare flop's reset changes no
clock-tree keep, two modules with a flop and a MUX2 lie near ``u_config`` and
about 16 modules with ``sg13g2_buf_4`` lie between it and the east edge, the
new paths are long enough for hold, and the equivalence check handles the
renamed registers. Two risks could not be shown without the routed layout:
with Metal5 kept, Metal3 would be the only horizontal layer for the east run
(the plan allows Metal5), and a net that gains a pin may be routed again
whole, on the kept layers too (the plan chooses taps with short local wire).

Release 3.0, the power recovery respin
--------------------------------------

The plan of release 3.0 (the plan's section Clocking and power) was reviewed
against the statement of work, the released RTL, plan, run records, flow,
sign-off configuration and the typical Liberty, for cases in which the
respin misses a target, its sign-off or its function.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A goal of 127.0 mW lets a build at 126.98 mW pass while only 9.99%
       under release 2.1's 141.07 mW. The saving estimate also left out the
       cells that the tree adds to balance ungated sinks against gated ones,
       which toggle with their clock.
     - high
     - The goal is 126.9 mW. The breakdown estimates the balancing cells
       from the first tree with gates.
     - sign-off's power goal at the top, met in run ``release-13``
       (94.51 mW), and run records ``power-1`` (before), ``gate-1``,
       ``release-12`` and ``release-13`` (both levels after, by class, clock
       included)
   * - P2
     - An enable stuck at 1 on a group whose extra loads nothing reads
       behaves as release 2.1 does, so the locked bench cannot catch it,
       and sign-off's proof may not decide it on a large design. The
       partition had one control mutant to spare.
     - medium
     - Enables come from the strobes that travel with the crossing.
       Sign-off's mutants run on the gated RTL of each level, and every
       survivor is listed with its cause. No gate is removed for a mutant.
     - sign-off's mutants: the top at its bar in CI, the partition at its
       bar in run ``release-13`` (15 of 20 control mutants), and the
       register compare (every flip-flop against the ungated RTL in the 12
       bench runs), which fails on a gate shut in a cycle where release
       2.1's register loads, where the bench passes. A gate left open
       changes no register, so nothing but a proof can tell it apart.
   * - P3
     - The flat timing script failed on the skew between the levels at the
       slow corner only, so a partition at +0.06 ns at the fast corner
       would pass.
     - medium
     - The script fails at both corners.
     - flat timing at both corners in run ``release-13`` (within
       0.037 ns), and its failure at the fast corner on release-7's
       netlists with a 0.012 ns limit

The review also found these sound: the flip-flop counts that gating can
reach (about 3,065 in the top and 867 a partition) and a saving of about
13 mW from the Liberty, configuration writes, reset, resync and BC0 phase
moves in traffic, gates open on ``scan_en_i`` in shift, enable setup with
most of a cycle across the die, and utilization within 52% plus or minus 1
point. Late gated clocks against the port-register bounds could not be
shown before the tree was built, because the tree pads to balance them.
