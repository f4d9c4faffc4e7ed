ECO scripts on any routed release
=================================

Run ``eco-2`` checked the ECO scripts after they were made general
(``flow/eco.mk``, settings in ``flow/eco.cfg.tcl``, the release's
``flow/eco.tcl`` as the routed repair). It ran them on copies of ``release-4``
with 4 threads.

ECO 1 again. With release 1.1's routed top as the start and the merged
sources (ECO 1 in ``rtl/``), the synthesis netlist, the patch script and the
chain report were byte-identical to the ECO level of ``release-4``. Global
route gave the same 332 added cells, 36 removed and 3 new flops, with the
same names, masters and places, none moved or resized, setup +0.428 ns and
hold +0.088 ns. The detailed route took 693 s with 0 markers, and the routed
repair ended at setup +0.198 ns and hold +0.093 ns with 333 added cells, as in
``release-4``.

No change. Release 1.1's RTL on release 1.1's top, and the merged RTL on the
partition of ``release-4``, found no changed register, and the patch stopped
with nothing to do before any edit.

Spares. ``make eco-spares`` on a top and a partition with spares listed every
module, its free cells, tie nets with room and places, and reported two
spares wired into logic in a scratch copy as used.

A one-line change in the partition's configuration went through the routed
repair on ``release-4``'s partition (15 cells added, 9 removed, 0 markers).
Finish, GDS, views and sign-off were not run on any of these.
