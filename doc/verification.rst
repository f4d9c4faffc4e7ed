Gourami-SBR verification
========================

The chip is verified against a Python reference model. The model reads the
inputs of a run edge by edge, as the chip samples them, and writes what the
chip must show at its outputs. The testbench ``tb/gourami_sbr_tb.sv`` drives
the same inputs into ``gourami_sbr`` and compares the outputs with the
model's lists. The model is written from the page Gourami-SBR interface
alone, called the interface page below.

Reference model
---------------

``model/gourami_model.py`` holds the whole chip in two parts. The chip-wide
function takes the hits of one crossing over strips -8 to 263, with the
settings and the neighbours' words that meet it, and returns the six
sources' stubs, the count and the three frame words. The timing model
follows ``rst_ni`` and ``ctrl_i``. It keeps the crossing timer, the control
decoder, the configuration registers and the trigger queue, and from them it
lists the frames, link words and events of a run.

The model needs only the standard library. You can import it without side
effects and call ``crossing_frame`` for a single crossing, or build a
``ChipModel`` from a run's inputs.

The interface page gives some timings only as bounds, for example the first
byte of an event and the SRAM read. The model then takes both ends of the
bound. Where the expected value would depend on where inside the bound the
chip acts, the value is left out of the check, and where even the number of
frames or events would depend on it, the model refuses the stimulus with a
``StimulusError``. The generator is written so that this happens rarely.

Readings
~~~~~~~~

Where the interface page leaves room, the model takes the readings below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - reading
   * - trigger number
     - The first trigger after a reset or resync carries number 0.
   * - event timing
     - The overwritten flag and the data bytes follow the first-byte edges
       of the interface page exactly. To list an event before a reset or
       resync, the model bounds its first byte more loosely, from one edge
       after the trigger to 16 cycles after the trigger or the event
       before, and lists it only when it surely ends in time.
   * - BC0 sampled at B
     - Triggers sampled from B+1 to B+7 have their stale flag and data bytes
       unchecked. Their tag is checked.
   * - BC0 that moves the phase
     - Crossings captured from B-15 to B-1 have quiet frames, unchecked link
       words and an unknown mismatch contribution.
   * - mask, cut or offset written at E
     - Crossings captured from E-15 to E+7 have quiet frames, unchecked link
       words and unchecked event data. A write that keeps the old value
       changes nothing.
   * - delays written at E
     - Crossings captured from E-32 to E+32 have quiet frames over both
       delays, unchecked link words and an unknown mismatch contribution on
       an enabled side.
   * - resync at S
     - Outputs of earlier crossings are quiet at S+1 to S+3. An event is
       listed only when its last byte leaves by edge S, and an event that
       cannot end by S+3 is left out.
   * - reset falling before edge A
     - Frames and link words from A-1 on are not checked. An event is listed
       only when its last byte leaves by A-2.
   * - stale event
     - The data bytes are not checked. The overwritten flag is not checked
       when the crossing was captured before the last reset or resync.

An unknown mismatch contribution widens that side's count to a range, and
the nibble is checked only while the range holds one value.

Vector sets
-----------

``model/generate_cases.py`` writes one folder per bench run under
``tests/cases/``. The files are hex text for ``$readmemh``, one value per
line, with no comments and no addresses. Edges are numbered from 0, the first
rising edge of ``clk_i``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - file
     - one line per
     - bits
     - fields, most significant first
   * - ``counts.hex``
     - 7 lines
     - 32
     - lines in ``cycles``, ``crossings``, ``links``, ``frames``, ``quiet``
       and ``events``, and the number of trigger symbols in ``ctrl_i``
   * - ``cycles.hex``
     - edge
     - 25
     - [24] ``rst_ni``, [23:16] ``ctrl_i``, [15:8] ``link_west_i``, [7:0]
       ``link_east_i``, as sampled at that edge
   * - ``crossings.hex``
     - capture edge
     - 532
     - [531:512] capture edge T0, [511:256] ``strip_seed_i``, [255:0]
       ``strip_corr_i``, sampled at T0
   * - ``links.hex``
     - checked crossing
     - 68
     - [67:48] T0, then the seed, correlation and tag words of
       ``link_west_o`` and of ``link_east_o``, driven from T0+2, T0+3 and
       T0+4
   * - ``frames.hex``
     - expected frame
     - 148
     - [147:128] edge E0 that drives word 0, [127:108] T0, [107:72] word 0,
       [71:36] word 1, [35:0] word 2
   * - ``quiet.hex``
     - window
     - 40
     - [39:20] first and [19:0] last edge not checked on the stub port
   * - ``events.hex``
     - expected event
     - 1108
     - [1107:1088] trigger edge, [1087:544] the 68 bytes with byte 0 on top,
       [543:0] care mask of the same layout (1 = checked)

Every quiet window covers whole frames, so a listed frame never lies partly
in one. Outside the windows the stub port must be 0 in every cycle that holds
no listed frame word.

The neighbours are played by the generator. Each has its own strips near the
shared edge, drawn with the chip's own hits as one row, and the same bunch
numbers. Its three words for a crossing captured at T0 are sampled here at
T0+4+x to T0+6+x, where x is its lateness (0 when in phase on the planned
2-cycle link). The link inputs carry random bytes in every other cycle, and
the bench drives random hits at every edge that is not a capture edge.

Every run starts with ``rst_ni`` low for four edges (except
``random_start``) and ends with it low for its last four edges. A bench that
holds the last line after the vectors therefore keeps the chip in reset.

Two runs need no files. ``+test=orbit`` builds its inputs and the expected
frames, link words and events in the bench. ``+reset=mixed`` plays a vector
set with its resets applied in two other ways, in turn. Counted from one,
each odd reset becomes a pulse that spans no rising edge, shorter than the
interface page's minimum, which the design also clears on. ``rst_ni`` then stays high at the edges where the
vectors hold it low, and falls for an eighth of a period just before the
release edge R. The chip runs on until the pulse, so the reset check of
those edges is left out. Each even reset is applied in test mode:
``test_mode_i`` rises with the fall of ``rst_ni``, ``rst_ni`` stays low
until R+3 and ``test_mode_i`` falls after edge R+4. Both must then give
exactly the vectors' outputs from R on.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - run
     - cycles
     - stimulus and checks
   * - ``workload``
     - 7,160
     - 56 triggers at 1 MHz (80 to 160 cycles apart, 120 on average),
       latency 100, random hits, both edges enabled, neighbours in phase.
       The bench prints the figures from this run.
   * - ``chip_edges``
     - 1,240
     - Seeds 0 to 12 and 243 to 255, runs across strips 10/11, 12/13,
       242/243 and 244/245, offsets -4, 0 and +3 at cuts 4 and 1, both edges
       enabled. Every third crossing holds one of the review cases: seed 11
       with correlation hits -2 to 1, seed run 246 to 249, seed 5 with a
       correlation hit at 10, and seed 10 with the neighbour's strip 255.
   * - ``dense``
     - 1,000
     - Five stubs in partition 1 alone (66 +6, 81 -7, 95 +5, 110 0, 120 0),
       five with small bends, nine to fourteen in a crossing, four in one
       edge window, crowded crossings whose count saturates at 15, and
       empty crossings.
   * - ``partition_edges``
     - 3,520
     - Seed and correlation clusters at the three inner partition edges,
       with widths at the cut and one over, at offsets -4, 0 and +3 and cuts
       1 to 4. Every fourth crossing at offsets 0 and +3 holds seed 63 with
       correlation hits 70 to 72 or 72 to 73 at each edge. Then 16 blocks,
       one for each offset from -4 to +3 with the east edge disabled and
       enabled, hold one or two seed clusters at local strips 43 to 63 of
       every partition. Each seed has a correlation cluster in its window,
       often at bend -7 or +7, and another 64 strips lower, so a partition
       that reads its upper correlation centres from the wrong place sends
       a wrong frame.
   * - ``link``
     - 1,910
     - Wrong tags on each side, counted and then saturating, edge enables
       changed with captures at E+2 and E+3, wrong tags on a disabled side,
       the east neighbour one cycle late with D = 1 and east link delay 0,
       both neighbours late (west 3, east 2) with D = 15 and link delays 12
       and 13, and the west edge disabled with a silent neighbour. Around the
       enable changes, every crossing holds a seed on each side that pairs
       only with a strip of the neighbour (seed 3 minus the offset with strip
       -3, seed 251 minus the offset with strip 258), so the frames at E+2
       and E+3 show which enable each crossing used.
   * - ``resets``
     - 2,250
     - Triggers and packets at R+3, R+4, S+7 and S+8, a resync while an event
       leaves and eight wait, ``rst_ni`` low for two edges in traffic, BC0
       right after a resync, resync followed by ``rst_ni``, and counters and
       trigger numbers restarting. Delays, cut, offset and a mask word are
       set before the first resync, which keeps them, and the reset after it
       clears them.
   * - ``config``
     - 3,500
     - A packet split by BC0, trigger, idle and reserved symbols, an
       abandoned packet, stray continuations, unknown addresses and
       unnamed bits, mask, cut and offset changes in traffic, a latency
       change between triggers at E+2 and E+3, and all 32 mask words
       written back to back. Then LATENCY, CLUSTER and CTRL packets cut at
       S3 by the start of a MASK write, packets with idle, trigger and
       reserved symbols between S2 and S3 (LATENCY with two triggers among
       them, CTRL with 9 idle symbols, CLUSTER with a trigger among 47), and
       four stray continuations right after a LATENCY and a CTRL packet.
       Each of these would give a visible wrong value if the chip wrote it:
       an event tag, a frame with another cut or offset, or an edge seed of
       the ``link`` kind that loses its stub. Last, all 32 mask words are
       written with random values and then again with every bit that the
       first round left clear set, under crossings where every strip is hit.
       Three events after each round read crossings captured after the
       settle window, so every mask bit is checked under a hit.
   * - ``readout``
     - 2,800
     - A trigger at R+4, latency 2, two triggers in one crossing, two bursts
       that fill the queue (3 and then 14 drops, saturating the count at
       15), latency 511 behind a backlog (overwritten), and latency 300.
   * - ``bc0``
     - 1,400
     - BC0 at the first accepted edge, a BC0 that moves the counter with
       tags near the wrap (3,561 to 1) on both sides, and a BC0 that moves
       the phase, with stale flags and suppressed captures.
   * - ``random_start``
     - 1,500
     - Random control symbols and link words for 300 edges with ``rst_ni``
       high from the start (not checked), then ``rst_ni`` low for two edges
       and checked traffic.
   * - ``resets`` with ``+reset=mixed``
     - 2,250
     - The ``resets`` vectors, with the reset at the start and the one at
       edge 1,502 applied as pulses that span no edge, and the one at edge
       580 in test mode. The reset at edge 580 must clear the delays, cut,
       offset and mask word that the run wrote before it, in the top and in
       every partition.
   * - ``orbit``
     - 22,004
     - Two orbits and 200 crossings more after the reset, with the reset
       settings. A BC0 is sampled at R+10,692 and R+21,384, eight edges
       before bunch 0 of orbits 1 and 2, so it changes nothing. Every frame
       and the link words of every crossing are checked, through both
       wraps. The crossings within 30 bunches before and 110 after a wrap,
       and every 29th, hold one stub. Seven triggers around each wrap read
       crossings from 40 bunches before to 40 after it, and seven more in
       orbit 0, and none of their events may be stale.

The design review's five stubs (70 +6, 75 -7, 80 +5, 90 0, 100 0) cannot
occur in one crossing, because the window of seed 70 also holds the
correlation centre 68 and gives bend -2. The ``dense`` run keeps the point of
that case with the set above.

All twelve runs take about 4 s of simulation together, and the sign-off's
bench check about 20 s with the build.

Surviving mutants
-----------------

The sign-off's mutant check draws 50 mutants, 30 over all modules and 20 in
control logic. Five of them outlived the ten runs that came before
``+reset=mixed`` and ``orbit``. One is caught by a run and four are shown by
proofs to change no output.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - answer
   * - 6
     - ``u_part2`` takes no reset in test mode (``rst_ni`` stuck at 1 in
       ``test_mode_i ? rst_ni : reset_q``)
     - Caught by ``resets`` with ``+reset=mixed``. After the reset in test
       mode the partition keeps the old cut, offset and mask, and the first
       frame misses at edge 603.
   * - 8
     - bit 9 of the empty slot ``{6'b000000, NO_BEND}`` in
       ``u_merge.arriving`` inverted
     - Proof ``empty_slot``. The sort reads a candidate only where its
       valid bit is set, and the valid bit looks at the bend alone.
   * - 93
     - ``write_i`` inverted as the condition that loads ``u_config.addr_q``
     - Proof ``config_address`` up to release 2.1. The decoder holds the
       address from S1 to S3 and never writes in two edges in a row, so the
       register loaded at the edge before the write holds the same address,
       and the address is only used with a write. In release 3.0 the
       condition is the enable of a clock gate.
   * - 95
     - ``u_part2.u_input.crossing_q`` never reset
     - Proof ``crossing_reset``, in both modes. A functional reset holds
       ``u_part2`` in reset for edges at which the band's ``crossing_o`` is
       clear, even after a pulse between edges. A reset in test mode must
       span an edge, at which ``crossing_o`` is already clear. Either way
       ``crossing_q`` takes 0 in both designs before the release.
   * - 111
     - ``u_part2.u_hits.read_done_q`` inverted where the two hold gates read
       it
     - Proofs ``read_window``, ``read_hold`` and ``read_pins``. The hold
       registers load one edge later after each read, and before the first
       read after a reset they hold the SRAM's last output instead of 0.
       The readout takes partition 2's bytes (36 to 51) more than 30 edges
       after the event's read, and a take restarts the byte count, so the
       registers have settled whenever one of their bytes is taken. In a
       Verilator build of the testbench (not the sign-off's bench check)
       with the change in ``u_part2`` alone, all twelve runs pass. With the
       change in all four partitions, nine runs fail, first at byte 4,
       because partition 0 selects that byte at the edge after its registers
       load when its read waits for a write.

Survivors on release 3.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates of release 3.0 changed the draw. With the locked bench the
top catches 30 of 30 mutants over all modules and 14 of 20 in control logic,
at its bar, and the partition 29 of 30 and 15 of 20, over its bar of 14.
The partition caught 13 of 20 until the ``readout_rows`` set was added,
which kills mutants 97 and 101. The register compare (see Register trace) was played
on a copy with each change in place wherever it applies, since it sees
changes that leave the pins alone.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mutant
     - change
     - answer
   * - top 90
     - ``u_part1.u_window.load_q`` never reset
     - none. ``load_q`` follows the load strobe, which is high in reset,
       and the stub gate is open in reset, so the registers do not change.
       Sign-off's proof does not decide it in its minute.
   * - top 96
     - ``u_part2.u_input.crossing_q`` never reset
     - proof ``crossing_reset`` (mutant 95 of release 2.1's draw)
   * - top 106
     - the band load enable loses ``!restart_n``
     - register compare: FAIL in 4 of 12 runs. After a resync the bands
       keep their last write row and read address until the next capture
       or read, and nothing reads them before then.
   * - top 107
     - ``corr_moved`` stuck at 0 in ``u_link_rx_east.moved_o``
     - register compare: FAIL in 11 of 12 runs
   * - top 108
     - ``cluster_written_o`` of ``u_part1.u_config`` inverted
     - register compare: FAIL in 4 of 12 runs
   * - top 110
     - ``rewrite_q`` inverted in ``u_edge_east``'s cluster load
     - register compare: FAIL in 2 of 12 runs
   * - partition 14
     - ``u_window.shifted_q`` never reset
     - none. It is read only through the stub registers, which load one
       edge after it.
   * - partition 94
     - ``picks_q != 0`` inverted as the encoder's decrement condition
     - none (release 2.1's logic). With a crossing every third cycle the
       count restarts before it matters.
   * - partition 97, 101
     - ``pending_q``'s condition and ``read_req_q`` stuck at 1
     - caught by ``readout_rows``. They read the held row again, and there
       the row's next crossing is written after the event's read and before
       its data bytes leave.
   * - partition 103
     - ``stage_q[3]`` stuck at 1 in the window search's load strobe
     - none needed: the search loads every cycle as in release 2.1, and the
       register compare passes with it. Sign-off's proof does not decide it
       in its minute.
   * - partition 104
     - the encoder's ``stub_valid_o`` never reset
     - none (release 2.1's logic). It takes the pick at the first edge.
   * - partition 113
     - ``rst_ni`` inverted in the test-mode reset mux
     - none. Test mode only.
   * - partition 121
     - ``cluster_written_q`` inverted
     - register compare: FAIL in 4 of 12 runs. The search misses its load
       one edge after a cut write.

Equivalence proofs
------------------

``make proofs`` runs the SBY proofs ``empty_slot`` and ``crossing_reset``
for mutants 8 and 95, and ``read_window``, ``read_hold`` and ``read_pins``,
which together cover mutant 111. It ends with ``proofs: PASS``. ``make
proof-read_done`` runs an earlier proof of mutant 111 on the whole read
path, which is still undecided after its hour and is no longer needed.
These mutants come from the draw on release 2.1's RTL. Release 3.0's clock
gates changed the harnesses: each module with a gate takes ``scan_en_i``
low, the bands take the load enable that the top derives from the capture,
the configuration write and the read request (``read_window``,
``crossing_reset``, ``read_done``), or a free one (``read_pins``), and the
merge takes free hop and alignment strobes (``empty_slot``), which cover
the top's. The proof of mutant 93 (``config_address``) was retired,
because the line that it changed is now the enable of the configuration
write's clock gate and no longer holds a register.

``proofs/mutate.py`` writes the mutated copy of the one RTL file to
``build/proofs/mutants/`` at run time, and stops when the text that it
changes is not found exactly as often as expected, so ``rtl/`` never holds a
mutant and a moved RTL line fails the target. For ``read_window`` and
``read_pins`` it writes an unchanged copy of ``rtl/readout.sv``, so that a
visible mutant can take its place. Each proof except ``read_window`` reads
the harness twice, once with the copy (``read_pins`` sets the harness
parameter ``SPLIT`` instead), flattens both and joins them in a miter whose
assertion fails when any output differs. Every flip-flop starts at 0 in both
copies, and every input of the harness is free in every cycle, ``rst_ni``
included. Since a reset can be applied in the first cycle, the miters that
start there cover every input sequence after any reset, and more.
``read_done`` holds ``rst_ni`` low in the first step instead, because from
the zero state in test mode the readout would stream bytes that no reset
allows. It also lets ``test_mode_i`` change only in a step where ``rst_ni``
is low, as the Reset section of the interface page allows.
``crossing_reset`` keeps ``rst_ni`` and ``test_mode_i`` to two rules of the
same section, given under Mutant 95 below.

All of them run on abc, which merges the signals that are equal (``scorr``),
in a miter those of both copies, and then proves the rest by
property-directed reachability (``pdr``). SBY's FAIL, UNKNOWN, ERROR or
TIMEOUT (one hour) fails the target.

A harness holds the part of the chip that the mutant can reach, wired as in
``gourami_sbr``, and compares the outputs of that part that leave it. The
inputs that it leaves free can take any value the chip's can, so a pass
holds in the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - proof
     - harness and outputs compared
     - result
   * - ``empty_slot``
     - ``merge_sort.sv``: ``stub_merge`` and ``stub_sort``, every merge
       input free, the hop and alignment strobes included. Compares
       ``stub_o`` and ``stub_frame_o``, which are chip outputs; the merge
       feeds nothing else.
     - PASS, 111 s (20 s before the gates)
   * - ``read_done``
     - ``read_path.sv``: the reset synchroniser, decoder, configuration
       registers, crossing timer, band 2, all of ``u_part2`` and the
       readout. The other partitions' bytes and the mismatch counts are
       free. ``read_clock.v`` drives the clock and the first reset.
       Compares ``readout_o`` and ``readout_valid_o``.
     - undecided: no verdict after one hour, stopped in frame 77 of pdr
   * - ``crossing_reset``
     - ``partition_input.sv``: as ``read_path.sv`` without the readout.
       ``reset_rules.v`` around it keeps ``rst_ni`` and ``test_mode_i`` to
       the rules under Mutant 95. Compares every output of
       ``u_part2.u_input``, the only reader of ``crossing_q``.
     - PASS, 6 s
   * - ``read_window``
     - ``read_window.sv``: the parts of ``read_path.sv``, wired as in
       ``gourami_sbr``, with the clock, ``scan_en_i``, ``test_mode_i`` and
       the margins free as well. No miter. Asserts that ``ready_o`` of
       ``hold_ready`` on ``u_part2.u_hits`` is high at every step where
       ``u_readout.byte_q`` is 35 to 50, from the first reset on.
     - PASS, 22 s
   * - ``read_hold``
     - ``read_hold.sv``: ``hit_pipeline`` with ``hold_ready``, every input
       free. Compares ``read_data_o`` at the steps where the free input
       ``taken_i`` is high, and assumes ``ready_o`` there.
     - PASS, 4 s
   * - ``read_pins``
     - ``read_pins.sv``: band 2 and the readout, every input free. In the
       second copy another free byte replaces partition 2's byte at every
       step where ``byte_q`` is outside 35 to 50. Compares ``readout_o``,
       ``readout_valid_o`` and the read request, address and byte select
       that band 2 sends to ``u_part2``.
     - PASS, 2 s

Every proof runs with SBY's ``multiclock on``, which models the clock gates
and the asynchronous resets step by step. In ``empty_slot``,
``crossing_reset`` and the three proofs of mutant 111 the clock is a free
input, so the edges may come in any pattern and a reset
pulse may lie between two edges. In ``read_done`` the clock toggles at every
step, and ``rst_ni`` may change in either half of a cycle. Where a harness
holds the hit pipeline, the SRAM macro is replaced by a model whose output
changes only at a read (as in the kit's model) and then takes a free value,
the same in both copies, and the kit's clock-gate cell by a latch that is
open while the clock is low. Both models are in ``proofs/sram_model.sv``.

Each proof was seen to fail with a visible mutant of the same file in place
of the copy, again on release 3.0's RTL and harnesses. ``python3 proofs/mutate.py NAME build/proofs/mutants/PROOF``
writes one, and ``cd proofs && sby -f -d ../build/proofs/PROOF PROOF.sby``
runs the proof on it.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - proof
     - visible mutant (``NAME``)
     - result
   * - ``empty_slot``
     - ``empty_slot_bend``: the empty slot's bend is 1001
     - FAIL at step 25 (13 before the gates)
   * - ``read_done``
     - ``read_select``: the byte pick between the two held rows inverted
     - FAIL at step 101
   * - ``crossing_reset``
     - ``captured_reset``: ``captured_o`` resets to 1
     - FAIL at step 0
   * - ``read_window``
     - ``request_late``: the readout sends the read request at step 35 of
       an event instead of at the take
     - FAIL at step 88 to 90
   * - ``read_hold``
     - ``read_early``: the hold gates read ``sram_read_q``, so the hold
       registers load at the read edge
     - FAIL at step 13
   * - ``read_pins``
     - ``byte_early``: the readout takes each partition's bytes one byte
       early
     - FAIL at step 71 (85 before the gates)

The three mutants added for mutant 111 are visible at the pins. Each fails
at least 11 of the twelve bench runs.

Mutant 95
~~~~~~~~~

The design clears ``crossing_q`` while ``u_part2.u_input`` is in reset, and
the mutant samples the band's ``crossing_o`` at every edge. After a release
the two differ only when the mutant still holds a crossing from before the
reset, which needs a reset with no edge while the band's strobe was clear.
In functional mode the synchroniser holds the band and the partition in
reset for at least one edge after any pulse. In test mode ``rst_ni``
releases the partition directly, so a pulse between two edges would leave
the mutant's ``crossing_q`` high, and its ``captured_o`` and capture clock
would fire at the first edge after the release.

``reset_rules.v`` follows ``rst_ni``, ``test_mode_i`` and the clock step by
step in a few monitor registers, as ``read_clock.v`` does, and assumes the
rules below. The zero state at the first step counts as a reset just
released. The clock, every other input and functional resets between edges
stay free as before. ``scan_en_i`` is held at 0, so scan shifting is not
covered.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - assumption
     - rule of the Reset section
   * - ``test_mode_i`` changes only in a step where ``rst_ni`` is low, or
       after edges R and R+1 of the last reset
     - ``test_mode_i`` may change while ``rst_ni`` is low, and after edge
       R+1 while no resync is acted on. The proof does not need the resync
       part, so it assumes less.
   * - a reset that ends with ``test_mode_i`` high holds ``rst_ni`` low at
       a rising edge, not counting an edge in the step where ``rst_ni``
       falls
     - a reset in test mode must be low at one rising edge at least. In the
       step where ``rst_ni`` falls, the flops take the values of the step
       before, as if the edge came first.

``proofs/crossing_rules.sby`` runs two checks on the same miter with the
mutant of ``crossing_reset`` in place, so you run it after
``make proof-crossing_reset``::

    cd proofs && sby -f --prefix ../build/proofs/crossing_rules crossing_rules.sby

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - task
     - check
     - result
   * - ``reach``
     - Cover, 50 steps deep. ``captured_o`` rises after a reset that ends
       in test mode, both in test mode and after ``test_mode_i`` has fallen,
       after a test-mode reset that began with ``crossing_q`` high, and
       after a functional pulse between edges that began with
       ``crossing_q`` high.
     - PASS, 8 s. Reached at steps 13, 13, 25 and 27.
   * - ``unspanned``
     - The proof without the second rule (harness parameter ``SPAN_RULE``
       at 0), which SBY expects to fail.
     - FAIL at step 12, as expected, 5 s. A reset in test mode falls at the
       edge that samples the strobe high and ends before the next edge, and
       the mutant's ``captured_o`` rises at step 12.

Mutant 111
~~~~~~~~~~

The miter of the whole read path (``read_done``) gives no verdict, so mutant
111 is covered by three proofs that meet at ``u_part2.u_hits``.
``read_window`` and ``read_hold`` share the monitor ``proofs/hold_ready.sv``,
which follows ``read_done_q``. Its output ``ready_o`` is high after edge Y
when the SRAM was not read at edge Y-3 and was read at Y-4 or earlier since
the last reset. The byte on ``read_data_o`` after edge Y comes from the hold
registers as they stood after Y-2, and the design loads them at Y-2 only
after a read at Y-3, so with ``ready_o`` high both copies hold the row of
the same read.

The band samples partition 2's byte at the edge where ``byte_q`` is 35 to 50,
and the readout sends it at the next edge as byte 36 to 51. The proofs
split the chip's behaviour after the first reset as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - proof
     - shows
     - assumes
   * - ``read_window``
     - ``ready_o`` is high wherever the band samples a byte that the
       readout sends
     - nothing
   * - ``read_hold``
     - the design and the mutant give the same ``read_data_o`` wherever
       ``ready_o`` is high
     - ``ready_o`` where the byte is compared, which ``read_window`` proves
   * - ``read_pins``
     - partition 2's byte at any other step changes neither the readout
       pins nor the requests that reach ``u_part2``
     - nothing

The mutant changes only the enable of the two hold gates, whose clocks
drive only the hold registers, and these reach nothing but ``read_data_o``.
In ``gourami_sbr`` that byte reaches only band 2 and, through it, the
readout, which is the part that ``read_pins`` holds. This wiring is read
from the RTL, not proved. Nothing is checked before the first reset, and
the scan chains that the flow inserts are outside the RTL.

Checks on netlists and layout
-----------------------------

The sign-off command judges the bench, coverage, mutants, equivalence,
timing, electrical limits, routing, power, IR drop, DRC and LVS of each
level. The project's own scripts cover what it does not, and
``make signoff`` runs them after it. Each prints its progress and ends with
a line of PASS or FAIL, and each fails when a tool, file or report section
it needs is missing.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - script
     - what it checks
   * - ``scripts/xcheck.sh``
     - Icarus runs ``gourami_sbr`` in four-state logic from unknown
       flip-flops. After a reset that is low at two edges, no bit of
       ``stub_o``, ``stub_frame_o``, ``readout_o``, ``readout_valid_o`` or
       the link outputs may be unknown.
   * - ``scripts/scan_shift.py``
     - Verilator shifts a pattern through every chain of a level's final
       netlist, all 24 at the top (8 of its own and 4 in each partition),
       and fails on a chain whose length differs from the chain report or
       that does not shift.
   * - ``scripts/flat_timing.sh``
     - OpenSTA reads the top's and the four partitions' final netlists with
       their extracted parasitics (``read_spef -path`` for each copy), in
       both modes at the slow and fast corners. It reports the flat setup
       and hold slack, the worst endpoints and every partition port against
       the partition's budget, counted from that partition's mean clock
       arrival. It fails on negative slack, a port over its budget, a
       partition whose flops' mean clock arrival lies more than 0.05 ns
       from the top's registers' mean at either corner, or a loaded net
       without parasitics. The skew check at the fast corner was seen
       failing on release 2.1's sign-off netlists with the limit set to
       0.012 ns (``u_part1`` at -0.015 ns); up to release 2.1 only the slow
       corner was judged.
   * - ``scripts/check_layout.py``
     - On the final databases and GDS: utilization over both levels (every
       standard cell of each level and the eight SRAMs over the die's core,
       within a point of the 52% that the frozen outline was sized for),
       channel widths, pin sides and strip order at both levels, the static
       IR drop of each level from the sign-off reports (1.5% each, 3% in
       all), and the TopMetal2 spacing of rule TM2.bR in the top's GDS.
       For the spare cells of each level it counts the complete modules and
       their cells, holds their area to 0.4 point of the core (partition
       modules counted four times), and measures the largest distance (x
       plus y) from a standard cell of the partition, or of the top's north
       band, to a complete module of the same level, at most 250 um. The
       top's strip buffer rows and channels hold no module and are left out
       of that distance. It also fails on a module cell in a channel, a
       strip buffer row, a keep-out or a macro, and on a spare that was
       moved, resized, removed or rewired since ``flow/spares.py`` placed it
       (``spares.rpt`` beside each level's databases). On a metal-only
       change, given the change's list of used spares and its start
       database, it lets a listed spare change its ties and open outputs and
       still fails on any other spare that moved, changed master or
       orientation, or changed a connection. It was seen failing on a copy of
       release 2.0's top with one unused NAND2 rewired.
   * - ``scripts/check_views.py``
     - The hand-off views of both levels in ``build/views``: every file
       present and not empty, the LEF pins on their planned edges, each
       level's spare table (``LEVEL_spares.csv``, written from the final
       database by ``scripts/spare_table.py``, with a column that marks used
       spares) readable with every module complete, and the clock tree paths
       of ``clk_i`` in each Liberty (``scripts/view_clocks.py``): minimum at
       most maximum, and within 0.01 ns of the flip-flop arrivals that the
       views stage lists beside it. It fails on release 2.0's views as
       released with ``release-6`` (typical minimum rise 1.955 ns, maximum
       0.953 ns).
   * - ``scripts/register_trace.py compare``
     - Simulates the 12 bench runs on the ungated release 2.1 RTL and on the
       sources and compares every flip-flop at every edge (see Register
       trace). CI runs it at every landing.
   * - ``scripts/link_mutants.py``
     - Builds 23 mutants of the lines that ECO 2 added to the RTL with
       Verilator and plays the bench's five ``LINK`` runs on each, and fails
       unless every mutant is killed. It was seen failing with only the
       ``link`` run given (19 survivors).
   * - ``make pins``
     - Writes the pin page again from the final databases and fails if any
       pin's position, layer or order differs from the committed page. Only
       the partner distances may change.

Bend cut runs
-------------

The bend cut (``BEND``, added as ECO 1 in release 1.2 and part of the RTL
since release 2.0) has three vector sets of its own. Each is played as a
second set after one of the base runs, so every base run still starts with
``BEND`` at its reset value. ``+then=NAME`` plays the second set after the
first set's checks and report, from the reset that ends the first, and a
``+reset=mixed`` run applies its resets to both sets. ``+cases=DIR`` gives
the folder of the vector sets (``tests/cases/`` by default), since the bench
runs from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - run
     - cycles
     - stimulus and checks
   * - ``dense`` then ``bend_cuts``
     - 1,450
     - The cut at its reset value 7 and then at 3, 0, 5, 1, 6, 2, 4 and 7,
       each for 150 cycles. The crossings hold ten stubs of small bend (count
       10, eight slots filled), ties at the cut and one over, every stub
       over the cut, edge-window stubs, a partition with five stubs, one stub
       at each bend magnitude, and saturated counts.
   * - ``config`` then ``bend_writes``
     - 1,500
     - ``BEND`` written in traffic at D = 0 and D = 15 with S3 at each phase
       of the captures, and two writes four edges apart. Every crossing holds
       one stub at each bend magnitude, so the filled slots show which cut
       each frame used, and every frame on both sides of E-8-D is checked.
       Also a write with every unnamed bit set, an abandoned ``0x04``
       packet, and addresses one bit away from ``0x04``.
   * - ``resets`` then ``bend_resets``, and the same with ``+reset=mixed``
     - 1,500
     - The cut kept through resyncs, a write one edge before a resync,
       packets cut by a resync (S3 after it and inside its ignored edges), a
       packet cut by ``rst_ni``, a write just before ``rst_ni`` falls, and
       the value 7 after every reset.

All twelve runs take about 4.8 s of simulation. The bench reaches 100% of
lines and branches, and the mutant check catches 29 of 30 and 17 of 20, with
the four survivors and proofs listed above (``signoff run --only
lock,design,bench,coverage,mutants`` on the merged sources). No drawn mutant
fell in the bend cut's logic, so each of its single-bit faults (the compare,
each cut bit stuck, the reset value, the write edge and the address decode)
was tried in a scratch copy in run ``eco-1`` and failed the runs above.

Tag check switch runs
---------------------

The tag check switch (``LINK`` at address ``0x05``, ECO 2, release 2.1) has
six vector sets. They are played after base runs, as the bend cut sets are,
because the sign-off allows twelve bench runs. ``+then=`` takes a list of
sets separated by commas and plays them in turn, each from the reset that
ends the one before. With ``+face=NAME`` the set ``NAME`` plays the east
neighbour of the set before it (see Two facing chips below).

Every crossing of ``link_sides``, ``link_writes``, ``link_resets`` and
``link_legacy`` holds seeds 3 and 251, which pair only with the neighbours'
strips -3 and 258, and seeds 10 and 243, which pair only with the chip's own
strips 11 and 242. An edge window that reports nothing drops two stubs, so every checked frame with a
wrong tag on a side shows whether that side's check was on. ``link_sides``,
``link_resets`` and ``link_legacy`` give every fourth crossing a wrong tag on
the west, on both sides or on the east in turn, so that triggers read both
mismatch counters before they saturate.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - run
     - cycles
     - stimulus and checks
   * - ``link`` then ``link_sides`` and ``link_writes``
     - 2,480 and 1,500
     - ``link_sides`` runs ten blocks of 240 cycles: both checks at the
       reset value, the west bit, the east bit and both bits, each after a
       resync that clears the counters and keeps ``LINK`` and ``CTRL``, then
       both bits with the west and then the east edge disabled, ``LINK``
       written as ``0xFFFC`` and ``0xFFFD``, ``0x0003`` (``0x0007`` for
       ``BEND``) written to the eight addresses one bit away from ``0x05``,
       and the east neighbour one cycle late with D = 2 and link delays 2 and
       1. ``link_writes`` gives every crossing a wrong tag on both sides and
       writes ``LINK`` in traffic at D = 0 and D = 15, with S3 at each phase of
       the captures, two writes four edges apart, ``0xFFFF``, and two
       ``LINK`` packets abandoned at S3. At every write, the last crossing
       that must use the old bits and the first that must use the new ones
       are both checked, and each shows the bits that the write changed.
   * - ``chip_edges`` then ``link_pair_west`` and ``link_pair_east``, with
       ``+face=link_pair_east``
     - 1,400 each
     - Two facing chips whose captures line up and whose tags differ by
       one. Every crossing holds a seed cluster of width 2 to 4 over the
       shared edge. The west chip sets its east bit and the east chip its
       west bit. The outer sides keep their checks and see a few wrong tags,
       with seeds 3 and 251 at the outer ends.
   * - ``resets`` then ``bend_resets`` and ``link_resets``, and the same
       with ``+reset=mixed``
     - 1,500
     - ``LINK`` at its reset value, kept through four resyncs (one of them
       right after a write with S3 at S-1), packets cut by a resync with S3
       after it and inside its ignored edges, a packet cut by ``rst_ni``, a
       write just before ``rst_ni`` falls, and 0 after every reset.
   * - ``bc0`` then ``link_legacy`` (and ``bc0_captures``)
     - 1,500
     - A release 2.0 configuration. ``CTRL`` is written as ``0x000F``,
       ``0xFFFF``, ``0x000D``, ``0x000E`` and ``0x000F`` and nothing is
       written at ``0x05``, so both checks stay on throughout.

Five model tests check that the sets still reach what they were written for:

- at every ``LINK`` write of ``link_writes``, both boundary crossings are
  checked and would give other frames with the other bits,
- ``link_sides`` shows each bit set and clear with the other either way and
  both bits with each edge disabled, and its triggers read both counters
  below saturation,
- ``link_resets`` shows the value that each resync keeps and each reset
  clears,
- ``link_legacy`` never turns a check off, and its frames show both checks,
- the two facing chips report every cluster over the shared edge once, and
  their outer sides keep their checks.

With these sets the twelve runs take about 5.5 s of simulation, and they
reach 100% of the lines and branches of the patched sources (``signoff run
--only design,bench,coverage`` on the ECO level).

Two facing chips
~~~~~~~~~~~~~~~~

The sign-off's bench may hold ``gourami_sbr`` only once, so the pair is
played by the one design in turn, first as the west chip and then as the
east chip. Both are released at the same edge. The west chip's BC0 at edge 8
moves its phase to edge 16 and the east chip's BC0 at edge 11 moves its phase
to edge 19, so the captures fall on the same edges and the east chip's bunch
numbers are one lower. The generator draws one row of strips over both chips
and gives each seed cluster over the shared edge a correlation cluster that
the chip owning its centre can see.

A chip's link outputs depend only on its own strips, control stream and
resets. The generator therefore plays each chip through the model to write
the other chip's link inputs, as they arrive over the planned 2-cycle link.
In ``link_pair_east`` the bench drives ``link_west_i`` at edge n with the
word that the design sent on ``link_east_o`` after edge n-2 in
``link_pair_west``, and misses if the vectors hold another word. It also
checks ``link_west_o`` after every edge n against the word that
``link_pair_west`` gave ``link_east_i`` at edge n+2. A pass therefore means
that each chip met exactly the words that the other sent, as two chips wired
link to link would. The frames of both chips are checked against the model,
and a model test checks that every cluster over the shared edge is reported
in exactly one of the two frames of its crossing, with the bend that its
owner sees, and that its owner would lose it with the bit clear. Each chip
reports such a cluster in more than 100 crossings.

Release 2.0 RTL
~~~~~~~~~~~~~~~

The new sets were played on ECO 2's patched sources and on the RTL of
release 2.0, with the patched testbench and vectors (release 2.1, before
the patches were folded into the sources in release 3.0). Release 2.0 has no
``LINK`` register, so a wrong tag always empties the edge window.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - set
     - release 2.0
     - first miss and cause
   * - ``link_sides``
     - FAIL
     - 73 of 754 frames, first at T0 301, the first crossing after the west
       bit is set whose west tag is wrong
   * - ``link_writes``
     - FAIL
     - 300 of 463 frames, first at T0 198, the first crossing that must use
       the first write
   * - ``link_pair_west``, ``link_pair_east``
     - FAIL
     - 365 of 455 and 192 of 454 frames, first at T0 19, the first crossing
       with the edges enabled
   * - ``link_resets``, also with ``+reset=mixed``
     - FAIL
     - 57 of 442 frames, first at T0 108, after ``LINK`` is set to ``0x0003``
   * - ``link_legacy``
     - PASS
     - 490 of 490 frames and 13 of 13 events correct on both

Mutants of the switch
~~~~~~~~~~~~~~~~~~~~~

``scripts/link_mutants.py`` writes 23 mutants of the lines that the change
adds to ``config_registers``, ``link_rx`` and ``gourami_sbr``, and of the
counter's flag beside them, each in a copy under ``build/link_mutants/``. They cover the address and its decode, the
write edge, each data bit, the reset value, the gate of the window's flag
(inverted, dropped, applied one edge late, or the counter's flag used
instead), the counter gated as well, and the bits taken by the wrong side.
The script builds each copy with Verilator (4 jobs at most, one compiler
each) and plays the ``LINK`` sets on it, and it fails unless every mutant
fails a set and the unchanged copy passes them all. It reads the sources
of the repository (``--source`` names another tree). ``--run PLUSARGS`` plays other runs instead, and ``--only NAME`` tries one
mutant. All 23 are killed, in about 5 minutes. Played with the ``link`` run
alone (``--run +test=link``), 19 survive and the script fails.

Three changes were left out because no input can show them. Dropping
``write_q`` from the ``LINK`` write changes nothing, because ``addr_q`` and
``data_q`` load only with a write. The reset value of the window's flag and
the ``check_i`` term in it are both masked by the window, which drops
every stub of a crossing that is not valid or not enabled.

Readout and BC0 runs
--------------------

Two sets of release 3.0 check the overwritten flag against the data that an
event carries and the crossing captured at a BC0's own edge. The model
places each take exactly (E+2, or 69 edges after the take before if that is
later) and the row's next write against it, and it
checks the frame, link words and tag check of the crossing captured at B.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - run
     - cycles
     - stimulus and checks
   * - ``readout`` then ``readout_rows``
     - 2,700
     - Latency 510 with an idle trigger at each phase of a crossing, so that
       the row's next crossing is captured at take+4, take+3 and take+2.
       Then latency 468 with two triggers queued behind one taken at phase
       2, so that the second one's row is written again at its take+2, and
       latency 488 with two triggers in one crossing. Random hits in every
       crossing, so the data bytes show which crossing was read.
   * - ``bc0`` then ``link_legacy`` and ``bc0_captures``
     - 1,200
     - BC0 sampled at a capture edge: at the first capture edge after a
       reset (R+8), in traffic, at R+8 after a resync that keeps both edge
       enables set, and in traffic again. The neighbours send each
       crossing's own tag. Triggers read the mismatch counts after each.

Both sets were played on the RTL before the repairs (commit a3f42eb) and
after them, with the same testbench and vectors:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - set
     - before
     - misses
   * - ``readout_rows``
     - FAIL
     - 2 events: byte 2 reads 0x00 where 0x01 is expected, with the later
       crossing's data (triggers at 1,754 and 1,885, each with the row
       written at take+2)
   * - ``bc0_captures``
     - FAIL
     - 4 frame headers that hold 0xEB (3,563) instead of the crossing's
       tag, one edge stub lost by the tag check, and 2 events whose
       mismatch byte reads 0x11 where 0x00 is expected, after the resync's
       BC0
   * - ``bc0``
     - FAIL
     - 1 frame word, the crossing captured at the BC0 that moves the phase

After the repairs all twelve runs pass.

Register trace
--------------

A clock gate may only be added where it leaves every flip-flop of the chip
unchanged in every cycle, idle and reset values included. A gated register
must therefore hold D equal to Q in every cycle its gate is closed.
``scripts/register_trace.py`` checks this by simulation, and it also counts
how often each flip-flop needs a load, which is the baseline for choosing
where a gate pays off.

Both commands find the flip-flops by structure. Yosys reads the tree's file
list from ``designs/gourami_sbr.json`` with ``read_slang``, runs ``proc``
and flattens ``gourami_sbr``, and every flop cell (``$aldff``, ``$adff``,
``$dff`` and the like) gives a register named by its hierarchical path, for
example ``u_part2.u_window.seed_q``. The SRAM macros and
``sg13g2_slgcp_1`` are read as empty boxes, so the SRAM contents are not
traced, and a flop whose clock comes from a gate's ``GCLK`` is counted as
gated by that ``clock_gate`` instance. A memory cell or a flop without a
name stops the script. Verilator then builds the locked testbench with the
kit's SRAM model, the scan shift script's model of ``sg13g2_slgcp_1`` and a
small bound module that writes every traced flop once per rising edge of
``clk_i``. Line N of a trace holds the values loaded at edge N-1, counted
from the first rising edge.

Register compare
~~~~~~~~~~~~~~~~

Run this from the repository root::

    python3 scripts/register_trace.py compare

The reference is ``rtl/`` and ``designs/`` of a commit (``--reference``,
b47ca5c by default, the ungated release 2.1 RTL), taken with
``git archive`` from ``--repository``. The patch
``scripts/register_reference.patch`` (``--reference-patch``, empty for none)
is then applied to it. It holds release 3.0's two repairs of the overwritten
flag and the edge window's tag (see Readout and BC0 runs), written for the
ungated RTL, so that the compare sees only the clock gating. The candidate is a working tree
(``--candidate``, the repository root by default). Both trees are played
with the testbench, vector sets and bench runs of the repository root,
with ``+period_ns=8.316`` added last as the sign-off does. ``--run`` plays
one run of your choice instead of the bench list and may be repeated.

Registers are matched by name. Every register found in both trees is
compared at every edge of every run, and any difference fails the compare.
The script prints the first differences of each run (``--show``, 10 by
default) with the cycle, the register and both values in hex, then the
registers that differ and in how many cycles. A register found in one tree
only, such as a new load strobe, is listed and not compared. A register
whose flop bits differ between the trees fails the compare. A run also
fails when it does not build, times out, crashes, writes traces of unequal
length, or when the last line of its bench output is not ``BENCH PASS``.
The script ends with ``REGISTER COMPARE PASS`` and status 0, or with
``REGISTER COMPARE FAIL`` and status 1. The twelve runs take about a
minute on four threads from a clean build folder.

Note that the compare cannot see what is not held in a flip-flop:

- the SRAM contents and outputs, except through the flops they load,
- the clock gate latches and enables, which the reference does not have,
- a register renamed in the candidate, which shows up as one register in
  each tree and is not compared,
- any input pattern outside the twelve runs.

Load activity
~~~~~~~~~~~~~

Run this from the repository root, here on the release 2.1 RTL::

    python3 scripts/register_trace.py activity --commit b47ca5c

Without ``--commit`` the tree at ``--tree`` is used, and ``--run`` selects
the run (``+test=workload`` by default). A flop needs a load in a cycle when
its value after the edge differs from its value before. Each flop is placed
in one of three classes by the fraction of cycles in which it needs a load.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - loads needed in
   * - every cycle
     - more than 40% of cycles
   * - once a crossing
     - more than 2% and up to 40% of cycles
   * - event
     - 2% of cycles or less (writes, triggers and other events)

The script prints a table by module instance with the flops of each class,
the gated flops, the number of gates and the range of their enable duty.
The duty is the fraction of rising edges at which the gate's ``GATE`` input
is high, and a tied enable counts at its constant value. The figures per
register and per gate are written as TSV files beside the build output
(``build/register_trace/activity`` by default). Reset cycles are part of
the run, so a gate that is open in every cycle after the reset shows a duty
just below 1.

Known limits
------------

These limits of the verification are known and not yet closed.

- Mutant 111 (``read_done_q`` in ``hit_pipeline`` inverted, in ``u_part2``)
  is covered by three proofs that meet at the hit pipeline. The step that
  joins them (the held rows reach the pins only through band 2 and the
  readout) is read from the RTL, not proved, and nothing is checked before
  the first reset or through the scan chains. The whole-path proof
  (``make proof-read_done``) stays undecided after an hour. Mutant 95 is
  proved in both modes under two rules of the interface's Reset section (a
  test-mode reset spans a clock edge, ``test_mode_i`` changes only in reset
  or after R+1), with ``scan_en_i`` held at 0.
- The proofs cover the part of the chip that each mutant can reach, not the
  whole chip, and they are not part of ``make signoff``.
- Yosys (``read_slang``) reads a part-select write with a variable base into
  wrong logic, so the RTL avoids that form (run record
  ``sign-off-yosys-reading``).
- The lock compare reads N/A in a clean clone that has no locked copy beside
  it. CI compares it on the main checkout.
- The two facing chips of the tag check switch runs are one design played in
  turn, so the arrangement assumes that a chip's link outputs do not depend
  on its link inputs, which is read from the RTL and not proved. The count
  of straddling clusters reported exactly once is checked by a model test on
  the model's frames, and the bench checks both chips against the model.
- Three mutants of the tag check switch are not tried, because no input can
  show them: the write strobe dropped from the ``LINK`` write, the window
  flag's reset value and the ``check_i`` term of that flag.

Regenerating
------------

Run these from the repository root::

    python3 -m pytest tests/test_model.py
    python3 model/generate_cases.py

The model's tests hold it to cases worked by hand from the interface page and
the design review, and compare the chip-wide function with the view of the
strips that each partition and edge window has. Three more tests check that
the vectors still reach what they were written for:

- every mask bit is set under a hit in the data of a checked ``config``
  event,
- the frames captured at E+2 and E+3 after the ``link`` run's CTRL writes
  would differ with the other edge enable,
- in ``partition_edges``, every partition at every offset sends a stub from
  a seed at local strip 43 or above whose correlation centre lies at local
  strip 53 or above.

The generator prints one line per run as it goes and rewrites every folder
and ``tests/cases/README.rst``. The seeds are fixed, so the files only change
when the model or a run changes. One of the tests writes every run to a temporary folder and compares
it with ``tests/cases``, so it fails until you commit the folder together
with the change that moved it.
