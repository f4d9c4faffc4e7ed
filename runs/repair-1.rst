Routed repair without pin swaps
===============================

Run ``repair-1`` ran the top's detailed route stage again on run
``release-7``'s global route (``8_global_route.odb``, release 2.0's top),
8 router threads, with one change: routed repair no longer swaps pins
(``repair_timing -skip_pin_swap`` in ``flow/route_repair.tcl``).

In ``release-6`` and ``release-7`` the stage ran all five rounds. From the
second round on, repair found one endpoint at about -0.01 ns
(``u_sort.stub_o[30]``) and swapped the pins of one gate, which read
+0.150 ns on the estimate. The nets of a swapped pin are timed on their
placement estimate, since their old wires no longer reach the pins, and once
routed again they read -0.004 ns, so the next round swapped again::

    route repair 2: setup -0.011 ns, hold 0.064 ns on extracted wires
           2* |  ... | Pin Swaps 1 | ... |    0.150 | ... u_sort.stub_o\[30\]$_DFF_PN0_/D
    route repair 3: setup -0.004 ns, hold 0.064 ns on extracted wires
    route repair 4: setup -0.020 ns, hold 0.064 ns on extracted wires
    route repair 5: setup -0.008 ns, hold 0.064 ns on extracted wires

Without pin swaps, the first round repaired the same 16 endpoints by sizing
and buffering, and the second round found the target met::

    route repair 1: setup -0.674 ns, hold 0.064 ns on extracted wires
    route repair 1: 35 nets to route again
    route repair 2: setup 0.054 ns, hold 0.064 ns on extracted wires
    detail route: 0 markers left

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - detailed route stage of the top
     - rounds
     - time
     - setup at the end
   * - ``release-7`` (pin swaps)
     - 5
     - 3,151 s
     - -0.008 ns
   * - ``repair-1`` (no pin swaps)
     - 2
     - 2,400 s
     - +0.054 ns

The time of ``repair-1`` was taken with other runs on the machine, so it is
an upper bound. The routed ECO stage after it was not run here. The change
holds for both levels and for the routed ECO, which shares the procedure.
