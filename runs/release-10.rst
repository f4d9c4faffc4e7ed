Release run of release 3.0
==========================

Run ``release-10`` is ``make signoff`` from a fresh clone at commit a6344b0
with ``build/`` a new, empty link: 4 threads a flow stage, 8 for detailed
routing, ``signoff -j 6`` for the partition beside the top's build and
``-j 8`` for the top. It started at 03:26. The partition was built and
signed off, and failed only on its control mutants. The top's build
stopped in its detailed route stage after 67 minutes, so the top was not
signed off and the power goal, flat timing and the top's own checks were
not measured. Release 3.0 is therefore not signed off.

::

    signoff: stub_finder build passed in 1932 s
    signoff: stub_finder scan shift passed in 17 s
    signoff: stub_finder record FAILED in 527 s
    signoff: stub_finder sign-off FAILED in 355 s
    signoff: gourami_sbr build FAILED in 4014 s
    signoff: the top's build failed

Partition
---------

Every sign-off check of ``stub_finder`` passed at the release bars except
the mutants::

    FAIL  mutants      1 of 2 items passed, 479 s
            fail control: 65 % (at least 70), 13 of 20 caught (4 others proved equivalent, 8 set aside)
    SIGNOFF FAIL stub_finder (not signed off): 27 passed; failed: mutants

The survivors, their causes and the register compare's verdict on each are
in the verification page (Survivors on release 3.0's RTL), and the item is
listed in ``signoff/pending``. The scan shift through its 4 chains (403,
404, 403 and 404 flip-flops) passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (``release-7``)
     - release 3.0 (``release-10``)
   * - setup, slow, extracted
     - +0.188 ns
     - +0.080 ns
   * - hold, fast
     - +0.092 ns
     - +0.078 ns
   * - cells after synthesis
     - 13,881
     - 13,473
   * - cell area
     - 283,032 um2
     - 289,226 um2
   * - clock gates, flip-flops behind them
     - 6, 511 of 1,592
     - 21, 1,396 of 1,598
   * - clock slew at the clock pins, worst
     - 110 ps
     - 93 ps
   * - static IR drop
     - 0.07%
     - 0.068%
   * - mutants, all and control
     - 100% and 75%
     - 96.7% and 65%

Power on the workload (sign-off's power check, functional mode, typical
corner):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition, mW
     - release 2.1
     - release 3.0
   * - total
     - 22.25
     - 16.10
   * - internal
     - 17.74
     - 12.47
   * - switching
     - 4.51
     - 3.62
   * - leakage
     - 0.005
     - 0.005
   * - clock
     - 11.63
     - 8.44
   * - sequential
     - 6.83
     - 3.75
   * - combinational
     - 1.46
     - 1.57
   * - macro (two SRAMs)
     - 2.33
     - 2.33

The partition draws 27.7% less. The 78 balance buffers draw 0.195 mW of
it: 57 after gates 0.066 mW and 21 in front of ungated leaves 0.129 mW.

.. list-table:: Partition, release 2.1 (release-7) against release 3.0 (release-10), mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - clock tree, 2.1
     - clock tree, 3.0
     - total, 2.1
     - total, 3.0
   * - ``u_window``
     - 3.53
     - 1.38
     - 6.13
     - 2.57
   * - ``u_hits``
     - 1.21
     - 1.60
     - 4.26
     - 4.66
   * - ``u_input``
     - 2.21
     - 1.65
     - 4.00
     - 3.04
   * - ``u_config``
     - 1.18
     - 0.72
     - 2.00
     - 0.91
   * - level
     - 0.46
     - 0.53
     - 1.72
     - 1.45
   * - ``u_corr_clusters``
     - 1.02
     - 0.64
     - 1.69
     - 1.03
   * - ``u_seed_clusters``
     - 0.79
     - 0.70
     - 1.30
     - 1.01
   * - ``u_encoder``
     - 0.62
     - 0.89
     - 1.16
     - 1.43
   * - in all
     -
     -
     - 22.25
     - 16.10


The window search, configuration and strip input lost most; the encoder,
which keeps ``clk_i``, now carries a larger share of the ungated register
tree.

Top
---

The tree stage balanced 67 gates and the ungated port leaves with 182
buffers and left the port registers within 0.111 ns of the mean at slow and
0.060 ns at fast, and each partition within 0.023 ns of the top's registers
at both corners::

    slow: mean 4.617 ns over 3800 registers, from -0.355 to +0.401 ns; 89 on port paths, worst 0.111 ns
    balance: u_part2 with 4 buffers, sg13g2_buf_2 at its pin; its flops 0.023 ns before the top's mean at slow, -0.004 ns at fast

The global route stage ended at -0.007 ns. The detailed route stage then
stopped in its second repair round::

    route repair 1: setup -0.256 ns, hold -0.016 ns on extracted wires
    route repair 1: 288 nets to route again
    route repair 2: setup 0.007 ns, hold 0.020 ns on extracted wires
    route repair 2: 27 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion.

The full global route runs with ``-allow_congestion`` and leaves the last
overflow to the detailed router, but the routed repair's incremental global
route did not, so the first repair round whose 27 nets could not be routed
globally without overflow stopped the stage. Runs ``release-6`` to
``release-9`` never met it. The routed repair now passes the same setting
to its incremental route (``flow/route_repair.tcl``).

Run ``rec-10`` resumed release-10's top from its global route with that fix
(10 router threads; the partition's views and database are release-10's).
The stage then routed to the end with no marker, but in three repair rounds
instead of two, since the second and third ended just under the stage's
0.05 ns target::

    route repair 2: setup 0.007 ns, hold 0.020 ns on extracted wires
    route repair 2: 27 nets to route again
    route repair 3: setup 0.037 ns, hold 0.021 ns on extracted wires
    route repair 3: 2 nets to route again
    route repair 4: setup 0.059 ns, hold 0.021 ns on extracted wires
    detail route: 0 markers left

It took 3,107 s. Its routed ECO, finish, views and sign-off had not ended
when this record was written, so ``rec-10`` gives no power or sign-off
figure of the top either.

What failed or was not checked
------------------------------

- The partition's control mutants: 13 of 20, against 14.
- The top: not built past detailed routing, so its sign-off, the power
  goal (126.9 mW), flat timing at both corners, the skew between the
  levels, the top's scan shift, the layout targets, the views and the pin
  check were not run. The routed repair's round count is known from run
  ``release-9`` (two repair rounds) and ``rec-10`` (three, against the
  target of two).
- The four-state reset check, the register compare and the tag check
  switch's mutants run after the top's build in ``make signoff`` and did
  not run here. The CI command ran them on a clean clone of a6344b0 with an
  empty home, and every step passed in 12 minutes.
