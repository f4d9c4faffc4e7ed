Clock balance between the levels at its cause
=============================================

Run ``clock-1`` measured why the top's balance of its partitions moved by up
to 0.3 ns from the tree stage to routing in release 1.2, and tried the fix in
three trials on a copy of ``release-4``'s top (from its ``6_detail_place``
database, partition views of ``release-4``, 4 threads). The gap is the top
registers' mean clock arrival less each partition's pin arrival less the
partition's own insertion at the pin's slew, in ns, slow / fast, positive
where the partition's flops are early. Each figure comes from a fresh
OpenROAD session: the placement estimate at ``7_cts``, the global-route
estimate at ``8_global_route``, and ``9_detail_route.unrepaired`` with its
extracted SPEF, which is what the routed ECO's first round reads.

Cause
-----

The move of each gap, split into its parts (release-4, tree stage to routed)::

    partition corner  gap from      to    move =    mean   trunk  branch   chain    ins
    u_part0   slow      -0.067  +0.109  +0.176 =  -0.160  +0.078  +0.163  +0.094 +0.000
    u_part1   slow      -0.011  -0.039  -0.028 =  -0.160  +0.078  +0.039  +0.014 +0.000
    u_part2   slow      -0.018  +0.052  +0.070 =  -0.160  +0.097  +0.078  +0.055 +0.001
    u_part3   slow      +0.010  +0.310  +0.300 =  -0.160  +0.097  +0.191  -0.000 +0.172

The estimate took clock wires at the platform's 2.49 ohm/um. Extraction gave
0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via cut, about 1.0 ohm/um over a
hop, so each of the register tree's 190 um hops read 0.016 ns against 0.007
routed, and the top registers' mean came 0.160 ns earlier once routed. The
partitions' trunk moved by nearly as much, but the branches into the pins did
not: the tree builder drove two pins apiece over nets of 1,243 and 1,435 um,
which the router laid on Metal5. ``u_part3`` hung straight on one, with a
0.524 ns estimated slew at its pin (0.171 routed), so its insertion was read
0.17 ns off the partition's table, which spans 0.01 to 0.16 ns. Routed
lengths were within 2 to 4% of the half perimeter, so the router made no
detours. The slow-only whole-buffer balance also left up to 0.076 ns at fast.

Fix and trials
--------------

Trial 1 estimated clock wires at 1.0 ohm/um (``cts(wire_rc)``), split each
branch every 400 um and balanced at both corners by the pin buffer's size.
Trial 2 legalised before sizing and tried one buffer fewer where the flops
came late. Trial 3 gave the split's cells and nets different names (with one
name, OpenSTA read the net's SPEF nodes as pins of the cell and left the net
without parasitics, STA-1652) and held the clock nets above the leaves to
Metal2 to Metal4 in global routing. Trials 1 and 2 were stopped after the
first detailed route; trial 3 ran the detailed route stage to the end
(1,726 s, 0 markers, setup +0.080 ns and hold +0.052 ns on extracted wires).

.. list-table::
   :header-rows: 1

   * - partition
     - release-4 tree stage
     - release-4 routed
     - trial 1 routed
     - trial 2 routed
     - trial 3 tree stage
     - trial 3 routed
   * - ``u_part0``
     - -0.067 / -0.071
     - +0.109 / +0.022
     - +0.048 / +0.019
     - +0.059 / +0.023
     - +0.002 / -0.005
     - +0.030 / +0.012
   * - ``u_part1``
     - -0.011 / +0.020
     - -0.039 / -0.028
     - -0.028 / -0.029
     - +0.019 / -0.005
     - +0.006 / -0.011
     - +0.023 / -0.004
   * - ``u_part2``
     - -0.018 / -0.037
     - +0.052 / +0.002
     - -0.044 / -0.025
     - +0.010 / +0.001
     - +0.012 / -0.011
     - +0.007 / -0.003
   * - ``u_part3``
     - +0.010 / -0.076
     - +0.310 / +0.105
     - -0.033 / -0.004
     - -0.032 / -0.003
     - -0.009 / -0.015
     - -0.034 / -0.007

The largest move from the tree stage to routing fell from 0.300 to 0.028 ns
at slow and from 0.181 to 0.017 ns at fast. What is left is coupling on single
hops (a 366 um Metal3 branch of ``u_part3`` extracted at 0.28 fF/um against
0.21 estimated) and about 0.3 mm of Metal5 that the global router kept on one
net. The routed ECO on trial 3 resized the pin buffers of ``u_part0`` and
``u_part3`` and added or removed none (release-4: five added, one removed,
three resizes), and its second round read -0.011 to +0.023 ns at slow.

The partition's own tree, judged the same way on ``release-4``: mean flop
insertion 1.767 / 0.916 ns on the placement estimate, 1.719 / 0.784 ns
routed, which equals the clock table that the top reads. The partition's
estimate is high, but the top balances on the routed table, so nothing was
changed there.

Not run: no sign-off or flat timing on any trial, and no trial of a
non-default rule on the clock nets, which would change the load that the
estimate is fitted on. Trial 3's hold after detailed routing was 0.04 ns
lower than release-4's, which was not traced.
