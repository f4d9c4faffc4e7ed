--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -271,6 +271,11 @@
      - ``0x0007``
      - bits 2:0: bend cut, 0 to 7 (see Stub frame). It keeps its value
        over a resync.
+   * - ``0x05``
+     - ``LINK``
+     - ``0x0000``
+     - bit 0: west tag check off; bit 1: east tag check off (see Link). It
+       keeps its value over a resync.
    * - ``0x10`` + 8k + j
      - ``MASK``
      - ``0x0000``
@@ -301,6 +306,12 @@
      - crossings captured at edge E-8-D or later use the new cut, and earlier
        ones the old, where D is the alignment delay: from E-8 at D = 0 to
        E-23 at D = 15. Every frame uses exactly one cut.
+   * - tag checks off
+     - each crossing uses the ``LINK`` bits held at edge T0+7+D, so
+       crossings captured at edge E-4-D or later use the new bits and
+       crossings captured at edge E-5-D or earlier the old ones: from E-4 at
+       D = 0 to E-19 at D = 15. Every frame uses exactly one value of
+       ``LINK``.
    * - latency
      - triggers sampled at edge E+3 or later use the new value
    * - delays
@@ -315,8 +326,8 @@
 
 1. The masked hits are the hits of strips 0 to 255 with the ``MASK`` bits
    cleared. The neighbours' strips -8 to -1 and 256 to 263 come from the link
-   words (see Link) when that side's edge enable is set and its tag matches,
-   and read as empty when the enable is clear.
+   words (see Link) when that side's edge enable is set and its tag matches
+   or its ``LINK`` bit is set, and read as empty when the enable is clear.
 2. A cluster is a run of adjacent masked hits in one layer, with first strip
    ``f`` and width ``w``. Its centre is ``f + floor((w - 1) / 2)``. Clusters
    with ``w`` greater than the cut are dropped.
@@ -338,7 +349,8 @@
 and partition 3 then skips them. Each source keeps its three stubs with the
 smallest keys and counts every stub it found. An edge window whose neighbour
 tag does not match reports no stub and a count of 0 for that crossing, and its
-partition still skips those centres.
+partition still skips those centres. When that side's ``LINK`` bit is set,
+the window reports its stubs as if the tag had matched.
 
 Stub frame
 ----------
@@ -435,6 +447,25 @@
 enable is set, the crossing's edge window reports nothing and the side's
 mismatch counter counts one. The counter is updated at edge T0+8+D.
 
+The ``LINK`` register (from release 2.1) turns the check off for one side.
+With the side's bit and edge enable set, a tag word that differs from the
+crossing's own tag is still counted by the side's mismatch counter, but the
+edge window reports its stubs as if the tag had matched. With the bit clear,
+or the edge enable clear, the bit changes nothing.
+
+Set the bit for a neighbour whose crossings line up with yours, so that its
+words arrive in the slots that your link delays select, but whose tag
+numbering differs, for example because its BC0 came on another crossing.
+Set it on both facing chips: the west bit on one and the east bit on the
+other. If the captures do not line up, stubs whose seed centres lie within
+12 strips of that edge may be reported by both chips, misplaced or given a
+wrong bend. For example, if your west neighbour captures one edge later than
+your chip and all delays are 0, your chip reads the neighbour's previous tag
+word as seed strips -8 to -1 and its seed word as correlation strips. One
+cluster can then be reported by both chips, and a seed can take a phantom
+correlation and report a wrong bend. For a neighbour whose words you cannot
+use at all, clear the edge enable instead.
+
 Trigger and readout
 -------------------
 
@@ -524,7 +555,9 @@
      - every frame uses either the old or the new cut, as Configuration
        registers states
    * - tag mismatch
-     - no stubs from that edge window, count 0, mismatch counted
+     - no stubs from that edge window, count 0, mismatch counted; with the
+       side's ``LINK`` bit set, stubs as if the tag had matched, mismatch
+       still counted
    * - edge enable changed in traffic
      - each crossing uses the value held at its capture edge, in both the
        partition and the edge window
