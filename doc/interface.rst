Gourami-SBR interface
=====================

Gourami-SBR reads the strip hits of two sensor layers, finds stubs, exchanges
the strips on the chip's edges with its two row neighbours and reads triggered
crossings out of a 512-crossing pipeline. This page specifies everything that
can be seen at the ports of the chip (``gourami_sbr``) and of its hardened
partition (``stub_finder``), cycle by cycle, so that you can verify the design
from it. The reasons behind the numbers are derived in the plan.

The chip has one clock, ``clk_i``, at 120.24 MHz (8.316 ns). Every input is
sampled at the rising edge and every output changes only after a rising edge,
so there are no transfers between clocks. ``rst_ni`` is the only
asynchronous input.

Conventions
-----------

Edges are rising edges of ``clk_i``. "Sampled at edge E" means the value that
the port holds just before edge E. "Driven from edge E" means the value that
an output register takes at edge E and holds until the next change.

Strips are numbered chip-wide from 0 (west end) to 255 (east end). The seed
layer is called ``seed`` and the correlation layer ``corr``. The eight
outermost strips of the west neighbour are strips -8 to -1, those of the east
neighbour 256 to 263. Partition ``u_part<k>`` (k = 0 to 3, west to east) owns
strips 64k to 64k+63. A bit vector that carries strips holds the lowest strip
number in bit 0.

A crossing is the set of hits of one bunch crossing. It is captured at one
edge, its capture edge, written ``T0`` below, and every third edge is a
capture edge in normal operation. ``W`` is the window half-width, the RTL
parameter ``WINDOW_HALF_WIDTH`` (7).

Chip ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk_i``
     - in
     - core clock, 8.316 ns (``core_clk``); 40 ns in scan shift (``scan_clk``)
   * - ``rst_ni``
     - in
     - asynchronous reset, active low
   * - ``strip_seed_i[255:0]``
     - in
     - seed-layer hits, bit n = strip n, sampled at each capture edge
   * - ``strip_corr_i[255:0]``
     - in
     - correlation-layer hits, sampled at each capture edge
   * - ``ctrl_i[7:0]``
     - in
     - control stream, one symbol sampled at every edge
   * - ``link_west_i[7:0]``
     - in
     - link words from the west neighbour's ``link_east_o``
   * - ``link_east_i[7:0]``
     - in
     - link words from the east neighbour's ``link_west_o``
   * - ``link_west_o[7:0]``
     - out
     - link words to the west neighbour
   * - ``link_east_o[7:0]``
     - out
     - link words to the east neighbour
   * - ``stub_o[35:0]``
     - out
     - stub frame words, one a cycle
   * - ``stub_frame_o``
     - out
     - high with word 0 of each frame
   * - ``readout_o[7:0]``
     - out
     - event bytes
   * - ``readout_valid_o``
     - out
     - high with every event byte
   * - ``scan_en_i``
     - in
     - scan enable; 0 in functional mode
   * - ``test_mode_i``
     - in
     - test mode; 0 in functional mode
   * - ``scan_in_i[23:0]``
     - in
     - scan chain inputs
   * - ``scan_out_o[23:0]``
     - out
     - scan chain outputs

Reset
-----

``rst_ni`` is asserted asynchronously and released synchronously. While it is
low, every output is 0. The release edge ``R`` is the first edge at which
``rst_ni`` is sampled high. After the release:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - what happens
   * - R to R+3
     - control symbols are ignored, and no strip input is used; link words
       sampled before R+3 read as 0
   * - R+4
     - the first control symbol that is decoded
   * - R+8
     - the first capture edge: bunch number 0, pipeline row 0
   * - R+8+3n
     - the following capture edges
   * - R+10
     - the first link word leaves (``link_*_o``)
   * - R+20
     - word 0 of the first frame, with all programmed delays at 0

A reset clears every register except the SRAM contents: the configuration
returns to its reset values, the trigger queue, counters and pipelines are
empty, and the stub and readout ports are idle (all 0) until the first frame
and the first event.

In functional mode (``test_mode_i`` low), ``rst_ni`` reaches only the two
flip-flops of the reset synchroniser, and they hold every other flip-flop of
both levels in reset until they release it. A reset in functional mode must
hold ``rst_ni`` low for two rising edges with the clock running. ``R`` is
then the first edge at which ``rst_ni`` is sampled high, and the table above
applies unchanged.

With ``test_mode_i`` high, ``rst_ni`` resets every flip-flop of both levels
directly, without the synchroniser, and releases all of them together, so
that a tester can bring the whole chip to its reset state. A reset in test
mode must be low at one rising edge at least, because the clock-gate latches
are not reset and may pass one more edge after a shorter pulse. Once
``test_mode_i`` is low again, the chip runs as after a functional reset
released at R-3: the first symbol that is decoded is the one sampled at R+1,
the first capture edge is R+5, and every other edge of the table moves three
edges earlier as well.

``test_mode_i`` may change while ``rst_ni`` is low, and after edge R+1 of
the last reset as long as no resync is being acted on (edges S+1 to S+6 of a
resync sampled at S). At other times the switch can cut the synchroniser's
release or the restart short.

Crossing timing
---------------

The crossing timer keeps the crossing phase, a 12-bit bunch number and a 9-bit
pipeline row. The bunch number counts captures from 0 to 3,563 and wraps to 0.
Its low 8 bits are the crossing tag. The pipeline row counts captures modulo
512 and is cleared only by a reset and by the resync command.

BC0 presets the phase and the bunch number. For a BC0 sampled at edge B, the
capture at edge B+8 gets bunch number 0 and the captures continue every third
edge from there. The pipeline row is not touched.

- If B+8 is already a capture edge of the current phase and its bunch number
  would be 0 anyway, the BC0 changes nothing. A BC0 every orbit (every 3,564
  crossings, sent 8 edges before the capture of bunch 0) is such a case.
- If B+8 is a capture edge of the current phase but the bunch number moves,
  captures go on as before with the new numbers. This BC0 has moved the
  counter.
- If B+8 is not a capture edge of the current phase, the phase restarts at
  B+8, and hits sampled at edges B+1 to B+7 are dropped: they give no frame
  and no link words, and they advance neither the bunch number nor the row.
  The partitions may still write such hits into the next row, which the
  capture at B+8 writes again. This BC0 has moved the phase and the counter.
  Crossings captured in the 15 edges before B may give wrong or missing
  frames, and their events are flagged as stale anyway. The crossing
  captured at B itself keeps its own number in its frame, its tag check and
  its link words.

From B+1 the bunch number counts toward the 0 at B+8. It reads 3,563 until
B+8 after a BC0 that moves the phase, and the captures at B+2 and B+5 after
one that moves only the counter get 3,562 and 3,563. After a reset it reads
3,563 until R+8. A trigger sampled in these edges takes its tag from this
number.

Of two BC0s sampled less than 8 edges apart, the later one sets the phase and
the bunch number, and crossings captured from the earlier one up to B+8 of
the later one are not defined.

Control stream
--------------

One 8-bit symbol is sampled from ``ctrl_i`` at every edge. Bit 7 tells the
two kinds apart, so that fast commands can be sent in every cycle, also in the
middle of a configuration packet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - symbol
     - meaning
   * - ``0x00``
     - idle
   * - ``0x01``
     - trigger
   * - ``0x02``
     - BC0
   * - ``0x03``
     - resync
   * - ``0x04`` to ``0x7F``
     - reserved, ignored
   * - ``0b11aaaaaa``
     - packet start, address bits 7:2
   * - ``0b10xxxxxx``
     - packet continuation, six payload bits

A configuration packet is four symbols with bit 7 set. Fast commands, idle
and reserved symbols may stand between them and do not disturb the packet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - symbol
     - bits 5:0
   * - S0 (bit 6 = 1)
     - address[7:2]
   * - S1 (bit 6 = 0)
     - bits 5:4 address[1:0], bits 3:0 data[15:12]
   * - S2 (bit 6 = 0)
     - data[11:6]
   * - S3 (bit 6 = 0)
     - data[5:0]

The register is written when S3 is sampled. A start symbol while a packet is
open abandons the open packet and begins a new one. A continuation symbol with
no open packet is ignored. A write to an address that is not in the map is
ignored.

Resync, sampled at edge S, has the effect of a reset released at edge
R = S+4, except that the configuration registers keep their values. The open
packet is abandoned, the trigger queue is emptied, and the counters, the
trigger number and the pipeline row are cleared. The outputs are not defined
at edges S+1 to S+3 (a frame or event in progress may still show) and are 0
from edge S+4 until the first new frame and event. Symbols sampled at edges
S+1 to S+7 are ignored.

Configuration registers
-----------------------

Addresses are 8 bits and data 16 bits. Bits that the table does not name read
as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - address
     - name
     - reset
     - fields
   * - ``0x00``
     - ``CTRL``
     - ``0x0000``
     - bit 0: west edge enable; bit 1: east edge enable
   * - ``0x01``
     - ``CLUSTER``
     - ``0x0003``
     - bits 1:0: cluster-width cut minus 1 (cut 1 to 4); bits 6:4: offset,
       two's complement (-4 to +3)
   * - ``0x02``
     - ``LATENCY``
     - ``0x0040``
     - bits 8:0: trigger latency L in crossings
   * - ``0x03``
     - ``DELAYS``
     - ``0x0000``
     - bits 3:0: west link delay; bits 7:4: east link delay; bits 11:8:
       alignment delay; each 0 to 15 cycles
   * - ``0x04``
     - ``BEND``
     - ``0x0007``
     - bits 2:0: bend cut, 0 to 7 (see Stub frame). It keeps its value
       over a resync.
   * - ``0x05``
     - ``LINK``
     - ``0x0000``
     - bit 0: west tag check off; bit 1: east tag check off (see Link). It
       keeps its value over a resync.
   * - ``0x10`` + 8k + j
     - ``MASK``
     - ``0x0000``
     - partition k (0 to 3); j = 0 to 3: seed strips 64k+16j to 64k+16j+15;
       j = 4 to 7: correlation strips 64k+16(j-4) to 64k+16(j-4)+15; bit i is
       the strip base+i, and 1 masks the strip (its hit is dropped)

When a packet's S3 is sampled at edge E, the register holds the new value from
edge E+2 on. The settings take effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - setting
     - takes effect
   * - edge enables
     - each crossing uses the values held at its capture edge, so a crossing
       captured at edge E+3 or later uses the new value and an earlier one the
       old. The enable travels with the crossing through the partitions and
       the edge windows.
   * - mask, cut, offset
     - crossings captured at edge E+8 or later use the new values, crossings
       captured at edge E-16 or earlier the old. For crossings captured in
       between, each stage may use either value, so their frames, link words
       and event data are not defined.
   * - bend cut
     - crossings captured at edge E-8-D or later use the new cut, and earlier
       ones the old, where D is the alignment delay: from E-8 at D = 0 to
       E-23 at D = 15. Every frame uses exactly one cut.
   * - tag checks off
     - each crossing uses the ``LINK`` bits held at edge T0+7+D, so
       crossings captured at edge E-4-D or later use the new bits and
       crossings captured at edge E-5-D or earlier the old ones: from E-4 at
       D = 0 to E-19 at D = 15. Every frame uses exactly one value of
       ``LINK``.
   * - latency
     - triggers sampled at edge E+3 or later use the new value
   * - delays
     - frames, link checks and mismatch counts are not defined for crossings
       captured between edges E-32 and E+32

Chip-wide function
------------------

Each crossing is processed as follows. The strips of the chip run from -8 to
263, and any strip outside that range reads as empty.

1. The masked hits are the hits of strips 0 to 255 with the ``MASK`` bits
   cleared. The neighbours' strips -8 to -1 and 256 to 263 come from the link
   words (see Link) when that side's edge enable is set and its tag matches
   or its ``LINK`` bit is set, and read as empty when the enable is clear.
2. A cluster is a run of adjacent masked hits in one layer, with first strip
   ``f`` and width ``w``. Its centre is ``f + floor((w - 1) / 2)``. Clusters
   with ``w`` greater than the cut are dropped.
3. A seed cluster with centre ``s`` makes a stub when a correlation centre
   ``c`` lies within ``s + offset - W`` to ``s + offset + W``. The nearest one
   to ``s + offset`` is taken, and of two at the same distance the one below.
   The stub holds position ``s`` (8 bits) and bend ``c - (s + offset)``
   (4 bits, two's complement, -W to +W).
4. Only seed centres 0 to 255 give stubs. A cluster that straddles a partition
   or chip edge is therefore reported once, by the owner of its centre.

The sort key of a stub is its absolute bend and then its position, smaller
first. Keys are unique, since a position gives at most one stub.

Stubs are reported by six sources. Partition k reports seed centres 64k to
64k+63. The west edge window reports seed centres 0 to W+5 (0 to 12) when the
west edge enable is set, and partition 0 then skips them. The east edge window
reports centres 250-W to 255 (243 to 255) when the east edge enable is set,
and partition 3 then skips them. Each source keeps its three stubs with the
smallest keys and counts every stub it found. An edge window whose neighbour
tag does not match reports no stub and a count of 0 for that crossing, and its
partition still skips those centres. When that side's ``LINK`` bit is set,
the window reports its stubs as if the tag had matched.

Stub frame
----------

Every crossing gives one frame of three 36-bit words. Word 0 is driven from
edge T0+12+D, word 1 from T0+13+D and word 2 from T0+14+D, where D is the
alignment delay. ``stub_frame_o`` is high with word 0 only. The stub latency
is 14 cycles when D is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - word
     - bits 35:24
     - bits 23:12
     - bits 11:0
     -
   * - 0
     - header
     - stub 0
     - stub 1
     -
   * - 1
     - stub 2
     - stub 3
     - stub 4
     -
   * - 2
     - stub 5
     - stub 6
     - stub 7
     -

The header holds the crossing tag in bits 11:4 and the count of stubs found in
bits 3:0. The count adds the counts of the six sources and saturates at 15, so
it includes stubs that the three-stub limit dropped. A stub is its position in
bits 11:4 and its bend in bits 3:0. Stubs 0 to 7 are the (up to) eight stubs
with the smallest keys among the sources' reported stubs, in key order. An
empty slot holds ``0x008`` (position 0, bend -8), a bend that no window
produces. In a cycle that carries no frame word, ``stub_o`` and
``stub_frame_o`` are 0.

The ``BEND`` register sets a bend cut. A reported stub whose
absolute bend is greater than the cut is left out of the frame, and one whose
absolute bend equals the cut is kept. Stubs 0 to 7 are then the (up to) eight
stubs with the smallest keys among the kept ones, in key order, and a frame
whose stubs are all cut holds eight empty slots. The cut does not change the
count. While the count is below 15, the count less the filled slots is the
number of stubs left out by the cut, the three-stub limit and the eight-slot
limit together. The cut's reset value, 7, keeps every stub that the window
can make. Link words, readout events, the
stub latency and the crossing rate do not depend on the cut.

Link
----

``link_tx`` sends three words per crossing to each neighbour, each from an
output register at the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - driven from
     - word
     - ``link_west_o``
     - ``link_east_o``
   * - T0+2
     - seed word
     - masked seed strips 0 to 7
     - masked seed strips 248 to 255
   * - T0+3
     - correlation word
     - masked corr strips 0 to 7
     - masked corr strips 248 to 255
   * - T0+4
     - tag word
     - crossing tag
     - crossing tag

The words are sent whatever the edge enables. In a cycle that carries no
link word, ``link_west_o`` and ``link_east_o`` are 0. Bit i of a strip word is the
lowest strip of its range plus i, so the west neighbour's ``link_east_o``
carries its strips 248+i, which are strips -8+i here.

``link_rx`` takes the neighbour's words from ``link_west_i`` and
``link_east_i``. With link delay ``Lk`` for that side and alignment delay
``D``, the words sampled at edges T0+4+D-Lk, T0+5+D-Lk and T0+6+D-Lk are the
seed word, correlation word and tag word that meet the crossing captured at
T0. Two chips in phase on the planned 2-cycle link therefore work with all
delays at 0. A neighbour that is later by ``x`` cycles needs ``D - Lk = x``.

When the tag word differs from the crossing's own tag and the side's edge
enable is set, the crossing's edge window reports nothing and the side's
mismatch counter counts one. The counter is updated at edge T0+8+D.

The ``LINK`` register (from release 2.1) turns the check off for one side.
With the side's bit and edge enable set, a tag word that differs from the
crossing's own tag is still counted by the side's mismatch counter, but the
edge window reports its stubs as if the tag had matched. With the bit clear,
or the edge enable clear, the bit changes nothing.

Set the bit for a neighbour whose crossings line up with yours, so that its
words arrive in the slots that your link delays select, but whose tag
numbering differs, for example because its BC0 came on another crossing.
Set it on both facing chips: the west bit on one and the east bit on the
other. If the captures do not line up, stubs whose seed centres lie within
12 strips of that edge may be reported by both chips, misplaced or given a
wrong bend. For example, if your west neighbour captures one edge later than
your chip and all delays are 0, your chip reads the neighbour's previous tag
word as seed strips -8 to -1 and its seed word as correlation strips. One
cluster can then be reported by both chips, and a seed can take a phantom
correlation and report a wrong bend. For a neighbour whose words you cannot
use at all, clear the edge enable instead.

Trigger and readout
-------------------

A trigger sampled at edge E selects crossing ``m - L``, where ``m`` is the
last crossing captured at or before edge E and ``L`` the latency. The row and
the tag are taken by subtracting L from the current pipeline row (modulo 512)
and bunch number (modulo 3,564).

The trigger queue holds up to 8 triggers that are waiting for their read. A
trigger sampled while 8 are waiting is dropped and counted. The trigger number
counts every trigger sampled since the last reset or resync, dropped ones
included, modulo 256, and the first trigger after a reset or resync has
number 0. Two triggers in one crossing give two events of the same crossing.

Events leave in trigger order on ``readout_o``, 68 bytes in 68 consecutive
cycles, with ``readout_valid_o`` high on each byte and low for at least one
cycle between events. While ``readout_valid_o`` is low, ``readout_o`` is 0.
The first byte of the event of a trigger sampled at edge E leaves at edge
E+8, or 69 cycles after the first byte of the event before if that is later,
so ``readout_valid_o`` is low for at least one cycle between events.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - byte
     - content
   * - 0
     - trigger number
   * - 1
     - crossing tag of the selected crossing
   * - 2
     - bit 0: overwritten; bit 1: stale; bits 3:2: 0; bits 7:4: dropped
       trigger count
   * - 3
     - bits 3:0: west tag mismatch count; bits 7:4: east tag mismatch count
   * - 4+16k+j
     - j = 0 to 7: masked seed strips 64k+8j to 64k+8j+7 of partition k
   * - 12+16k+j
     - j = 0 to 7: masked corr strips 64k+8j to 64k+8j+7 of partition k

The counters saturate at 15, are cleared by a reset and by resync, and are
read as they stand just after the edge that samples the trigger, so a
mismatch counted at that edge is included.

- Stale is set when the selected crossing was captured before the last reset
  or resync, or before the first capture after the last BC0 that moved the
  counter or the phase. The data bytes of a stale event are not defined.
- Overwritten is set when the row was written again by a later crossing at or
  before the SRAM read of the event, which happens when L plus the wait in
  the queue reaches 512 crossings. The data bytes are then those of the later
  crossing. With F the edge at which the event's first byte leaves, the read
  comes after the write of every crossing captured at or before F-4 and
  before the write of any crossing captured later.

The SRAM is written once per crossing, at edge T0+2, and read in the other two
cycles of the crossing, so a read never meets a write. A read of the row that
is written in the same crossing returns the new data. L must be at least 2;
with L of 0 or 1 the selected crossing may not be written yet, and the event
carries the row's earlier contents without a flag.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two triggers in one crossing
     - two events of that crossing, in order
   * - trigger with 8 waiting
     - dropped, counted, trigger number still advances
   * - trigger within 7 edges after resync
     - ignored, not counted
   * - BC0 or trigger inside a packet
     - acted on; the packet continues
   * - configuration write during traffic
     - see Configuration registers
   * - more than three stubs in a source
     - the three with the smallest keys are reported, all are counted
   * - more than eight stubs in a crossing
     - the eight with the smallest keys are sent, all are counted up to 15
   * - stub above the bend cut
     - left out of the frame and still counted; a stub at the cut is kept
   * - ``BEND`` written during traffic
     - every frame uses either the old or the new cut, as Configuration
       registers states
   * - tag mismatch
     - no stubs from that edge window, count 0, mismatch counted; with the
       side's ``LINK`` bit set, stubs as if the tag had matched, mismatch
       still counted
   * - edge enable changed in traffic
     - each crossing uses the value held at its capture edge, in both the
       partition and the edge window
   * - SRAM read and write of one row in one crossing
     - the write comes first, the read returns the new data

Scan and test
-------------

With ``test_mode_i`` high, every reset comes straight from ``rst_ni`` and
the clock gates are enabled by ``scan_en_i``. With ``scan_en_i`` and
``test_mode_i`` high, every flip-flop is in one of 24 chains. Chain n shifts
from ``scan_in_i[n]`` to ``scan_out_o[n]`` by one flip-flop per rising edge.
Chains 0 to 7 hold the top's flip-flops, and chains 8+4k to 11+4k those of
partition k. No chain crosses between the levels. The functional outputs are
not defined in test mode.

Partition ports
---------------

``stub_finder`` is placed four times. Every input is registered inside the
partition at its boundary and every output comes straight from a register.
``T0`` here is the partition's capture edge, which is the chip's.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - function and timing
   * - ``clk_i``
     - in
     - clock
   * - ``rst_ni``
     - in
     - reset from the top's band register, active low; the partition
       registers it once more and resets its flip-flops from that register,
       or straight from ``rst_ni`` when ``test_mode_i`` is high
   * - ``scan_en_i``, ``test_mode_i``
     - in
     - as at the chip
   * - ``scan_in_i[3:0]``, ``scan_out_o[3:0]``
     - in, out
     - the partition's four chains
   * - ``strip_seed_i[63:0]``, ``strip_corr_i[63:0]``
     - in
     - the partition's strips, sampled at T0 by a clock-gated register
   * - ``crossing_i``
     - in
     - high for one cycle in three; sampled high at edge T0-1
   * - ``write_addr_i[8:0]``
     - in
     - pipeline row of the crossing, sampled at T0-1
   * - ``edge_skip_west_i``, ``edge_skip_east_i``
     - in
     - skip seed centres 0 to W+5, and 58-W to 63, of this crossing; sampled
       at T0-1
   * - ``margin_west_o[41:0]``
     - out
     - from T0+1: bits 25:0 masked corr strips 0 to 25, bits 41:26 masked
       seed strips 0 to 15 (local numbers)
   * - ``margin_east_o[41:0]``
     - out
     - from T0+1: bits 25:0 masked corr strips 38 to 63, bits 41:26 masked
       seed strips 48 to 63
   * - ``margin_west_i[15:0]``
     - in
     - sampled at T0+2: bits 12:0 corr strips -13 to -1, bits 15:13 seed
       strips -3 to -1
   * - ``margin_east_i[15:0]``
     - in
     - sampled at T0+2: bits 12:0 corr strips 64 to 76, bits 15:13 seed
       strips 64 to 66
   * - ``stub_valid_o``, ``stub_o[9:0]``
     - out
     - stub slot j (0 to 2) driven from T0+6+j: local position in bits 9:4,
       bend in bits 3:0, valid high when the slot holds a stub; slots in key
       order
   * - ``stub_count_o[5:0]``
     - out
     - stubs found, driven from T0+6 to T0+8
   * - ``cfg_we_i``, ``cfg_addr_i[3:0]``, ``cfg_data_i[15:0]``
     - in
     - register write sampled at edge t takes effect from t+1; address 0 to 3
       seed mask words, 4 to 7 corr mask words, 8 the ``CLUSTER`` value
   * - ``read_req_i``, ``read_addr_i[8:0]``
     - in
     - a request sampled at edge t reads the row in the next read slot; the
       128 bits are held from edge t+5 at the latest until the next request
   * - ``read_byte_i[3:0]``
     - in
     - byte select sampled at edge t: 0 to 7 seed bytes, 8 to 15 corr bytes
   * - ``read_data_o[7:0]``
     - out
     - the selected byte of the held row, driven from edge t+3

The top wires the margins across each channel with no register:
``u_part<k+1>.margin_west_i`` takes bits 25:13 and 41:39 of
``u_part<k>.margin_east_o``, and ``u_part<k>.margin_east_i`` takes bits 12:0
and 28:26 of ``u_part<k+1>.margin_west_o``. The outer margin inputs of
``u_part0`` and ``u_part3`` are tied to 0. The 42-bit outputs of the end
partitions feed the edge windows and the link transmitters.
