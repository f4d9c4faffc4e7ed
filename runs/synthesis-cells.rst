Cell count at the first synthesis
=================================

Both levels were synthesised by ``make stub_finder-synth`` and
``make gourami_sbr-synth`` (Yosys with ``read_slang``, each unit mapped on its
own before flattening, the kit's slow Liberty), at commit 31a2ead with
``WINDOW_HALF_WIDTH`` = 7. The counts are Yosys's ``stat`` of each unit,
ABC buffers included (build/LEVEL/cells_by_unit.rpt).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - ``window_search``
     - 4,693
     - 462
     - 60,922
   * - ``stub_encoder``
     - 4,980
     - 83
     - 46,083
   * - ``cluster_finder`` (correlation)
     - 1,450
     - 175
     - 19,009
   * - ``cluster_finder`` (seed)
     - 953
     - 133
     - 13,778
   * - ``strip_input``
     - 620
     - 364
     - 20,154
   * - ``partition_config``
     - 642
     - 155
     - 11,830
   * - ``hit_pipeline`` (without its SRAMs)
     - 551
     - 173
     - 12,142
   * - ``stub_finder``, 5 clock gates and the reset register
     - 23
     - 12
     - 797
   * - **stub_finder**
     - **13,921**
     - **1,557**
     - **184,716**
   * - ``stub_merge``
     - 6,261
     - 1,085
     - 97,900
   * - ``stub_sort``
     - 6,671
     - 369
     - 74,507
   * - ``edge_window`` x 2, with its ``window_search``
     - 8,483
     - 1,067
     - 116,198
   * - ``readout``
     - 2,397
     - 403
     - 36,765
   * - ``link_rx`` x 2, with its delay line
     - 942
     - 282
     - 19,301
   * - ``link_tx`` x 2
     - 178
     - 38
     - 3,426
   * - ``partition_band`` x 4
     - 312
     - 292
     - 14,479
   * - ``crossing_timer``, with its alignment delay
     - 496
     - 119
     - 8,994
   * - ``config_registers``
     - 229
     - 66
     - 4,962
   * - ``control_decoder``
     - 127
     - 29
     - 2,235
   * - ``reset_sync`` and the top's own cells
     - 28
     - 6
     - 459
   * - **gourami_sbr** (top level only)
     - **26,125**
     - **3,756**
     - **379,226**

In all, 4 x 13,921 + 26,125 = 81,809 cells, or 75,189 without ABC's
buffers, against the planned 77,000. The partition comes out 13% under its
planned 16,000 cells and the top 2.0 times its planned 13,000, mostly in the
alignment store of ``stub_merge`` and in the sort.

Window half-width. A step of W moves the partition by about 1,000 cells
(11,725 cells at W = 5, 12,626 at 6 and 13,870 at 7, from the unit synthesis
of the partition alone). W = 7 comes nearest to 16,000 cells a partition and
to the planned total, so it stays at 7.

Scan. The top has 3,756 flip-flops after synthesis, 3,720 after placement,
so its 8 chains hold 464 or 465 each, under the 500 planned. The partition's
4 chains hold 389 or 390.
