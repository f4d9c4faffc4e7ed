Routed balance with an added buffer, on release-5's routed top
==============================================================

Run ``respin-2`` repeated the top's routed ECO stage on a copy of
``release-5``'s routed top (its ``9_detail_route`` database, the partition of
``release-5``) with the routed balance of commit bed39b3, then the finish and
views, and the flat timing script on the flow's own extraction of the top
and sign-off's of the partition (4 threads).

``u_part0`` read +0.063 ns at the slow corner with ``sg13g2_buf_1`` at its
pin. The balance added one ``sg13g2_buf_8`` and sized the buffer behind it::

    balance: u_part0 with one more sg13g2_buf_8 at its pin, -0.040 ns left
    balance: u_part0 with sg13g2_buf_2 as u_part0_clock_delay6805, 0.011 ns left
    balance: u_part1 with sg13g2_buf_2 as u_part1_clock_delay6810, 0.045 ns left
    balance: u_part1 with sg13g2_buf_1 as u_part1_clock_delay6810, -0.013 ns left
    route repair 2: u_part0 flops 0.040 ns before the top's mean at slow
    balance: u_part0 with sg13g2_buf_4 as u_part0_clock_delay7189, 0.011 ns left
    route repair 3: setup 0.366 ns, hold 0.064 ns on extracted wires
    route repair 3: u_part0 flops 0.012 ns before the top's mean at slow

Once routed, the first estimate of the added buffer was 0.029 ns off, and the
second round sized the new pin buffer. The stage took 861 s and left 0
markers. The flat timing passed::

    summary func slow: setup WNS 0.188 ns, hold WNS 0.255 ns; 1265 crossing pins, 0 checks over their bound
    summary func fast: hold WNS 0.063 ns; 1265 crossing pins, 0 checks over their bound
    skew (slow): u_part0 +0.012, u_part1 -0.014, u_part2 +0.021, u_part3 +0.024 ns
    skew (fast): u_part0 +0.009, u_part1 -0.014, u_part2 +0.004, u_part3 +0.010 ns
    FLAT PASS

A first try with the added buffer alone, without sizing the one behind it,
stopped at -0.036 ns, since the largest size at the new pin buffer could not
bring it closer. No sign-off run was made on these databases, so they stand
for the flow change only, not for a release.
