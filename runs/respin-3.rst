Routed repair that reroutes swapped pins and stops when nothing changes
=======================================================================

Run ``respin-3`` repeated the top's detailed route and routed ECO stages from
a copy of ``release-5``'s global route (its ``8_global_route`` database and
partition), with the routed repair of commit c591a8b and the routed balance
of commit bed39b3, at 8 threads for routing.

In ``release-5`` the detailed route stage read -0.702 ns after its first
route, rerouted 23 nets, and then ran four more rounds between -0.024 and
+0.002 ns with nothing to route, because repair swapped pins on cells that
neither moved nor changed size, so those nets were never counted. With the
swapped cells' nets counted, the same start gave::

    route repair 1: setup -0.702 ns, hold 0.064 ns on extracted wires
    route repair 1: 55 nets to route again
    route repair 2: setup -0.000 ns, hold 0.063 ns on extracted wires
    route repair 2: 5 nets to route again
    route repair 3: setup 0.079 ns, hold 0.063 ns on extracted wires
    detail route: 0 markers left

The stage took 2,236 s against 2,860 s. The routed ECO that followed balanced
``u_part0`` with one added buffer, as in run ``respin-2``, and ended in three
rounds (843 s against 1,122 s)::

    route repair 3: setup 0.419 ns, hold 0.064 ns on extracted wires
    route repair 3: u_part0 flops 0.010 ns before the top's mean at slow
    route repair 3: u_part1 flops -0.014 ns before the top's mean at slow
    route repair 3: u_part2 flops 0.021 ns before the top's mean at slow
    route repair 3: u_part3 flops 0.024 ns before the top's mean at slow
    detail route: 0 markers left

The new stop, after a round that changes no cell, place or pin, did not come
into play here, since the third round met the target. No finish, sign-off or
flat timing was run on these databases.
