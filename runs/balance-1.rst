Clock balance between the levels at the pin's slew
===================================================

Run ``balance-1`` repeated the top's routed ECO on the routed database of
``release-2`` (stage ``9_detail_route``), with the partition of ``release-2``,
and then its finish, views and flat timing on the flow's own extraction
(commit ff395bf, 8 threads for the ECO, 4 for the rest). It was made to find
why the ECO and the flat timing of ``release-2`` disagreed on the skew between
the levels, and to try the fix before a clean release run.

Cause
-----

The ECO's gaps and the flat report's differed by the same 0.030 to 0.031 ns on
every partition. The top's mean register arrival (3.589 ns) and each
partition pin's arrival were the same in both, so the difference lay in the
partition's insertion. The partition measured it with its SDC's
``sg13g2_buf_4`` on ``clk_i``, as 1.746 ns. The top drives the pin with an
``sg13g2_buf_8`` delay buffer and a 0.035 ns slew, and the partition measured
with a set input slew gives::

    block clock: stub_finder flops 1.7071 ns after clk_i at slow with a 0.020 ns slew, over 1591 flops
    block clock: stub_finder flops 1.7188 ns after clk_i at slow with a 0.040 ns slew, over 1591 flops
    block clock: stub_finder flops 1.7421 ns after clk_i at slow with a 0.080 ns slew, over 1591 flops

At 0.035 ns that is 1.716 ns, which the flat report measured at ``u_part1``
(3.535 - 1.819 ns). The partition now writes its insertion at five slews, and
the top reads it at each pin's slew. On ``release-2``'s final layout the ECO's
gaps then came within 1 ps of the flat report's:

.. list-table::
   :header-rows: 1

   * - partition
     - ECO, one insertion
     - ECO, at the pin's slew
     - flat timing
   * - ``u_part0``
     - -0.019 ns
     - +0.011 ns
     - +0.012 ns
   * - ``u_part1``
     - +0.024 ns
     - +0.054 ns
     - +0.054 ns
   * - ``u_part2``
     - +0.024 ns
     - +0.054 ns
     - +0.055 ns
   * - ``u_part3``
     - -0.008 ns
     - +0.022 ns
     - +0.023 ns

Size trim
---------

One delay buffer moves a partition by about 0.1 ns, so whole buffers leave up
to 0.05 ns, the limit itself. The size of the buffer at the pin moves it by
less. Resized in place on ``release-2``'s ``u_part1`` (gap +0.054 ns with
``sg13g2_buf_8``), the gap became +0.011 ns with ``sg13g2_buf_4``, -0.048 ns
with ``sg13g2_buf_1`` and +0.054 ns with ``sg13g2_buf_16``. The ECO now adds
buffers while a partition is a whole buffer early, removes its own while it is
late, and then steps the pin's buffer through the sizes until the gap is
within 0.03 ns.

The first try removed the buffer and inserted one of the new size at the same
spot. The ECO then stopped in the incremental global route with
``Signal 11 received`` in ``drt::FlexPA::updateDirtyInsts``, the router's pin
access for the changed cells. The trim now resizes the buffer in place
(``replace_cell``), which ran clean.

Result
------

::

    balance: u_part0 was 0.200 ns early, 1 buffers added, 0 removed, 3 trims, -0.001 ns left
    balance: u_part1 was -0.045 ns early, 0 buffers added, 1 removed, 1 trims, 0.013 ns left
    balance: u_part2 was 0.054 ns early, 0 buffers added, 0 removed, 1 trims, 0.012 ns left
    balance: u_part3 was 0.214 ns early, 2 buffers added, 0 removed, 0 trims, 0.020 ns left
    route repair 2: setup 0.056 ns, hold 0.094 ns on extracted wires
    detail route: 0 markers left

The flat timing of the result on the flow's extraction (``func``, both
corners) passed::

    skew: u_part0 flops 0.009 ns before the top's registers
    skew: u_part1 flops 0.011 ns before the top's registers
    skew: u_part2 flops 0.011 ns before the top's registers
    skew: u_part3 flops 0.022 ns before the top's registers
    setup: worst slack 0.056 ns, total negative 0.000 ns
    FLAT PASS

Not run here: the ``shift`` mode's flat timing, sign-off on this layout, and
the tree's own balance with the new insertion, which only a build from the
clock tree on shows. The release run that follows does all three.
