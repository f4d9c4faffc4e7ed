Flat timing at the frozen outline
=================================

Run ``flat-2`` read the final netlists and extracted parasitics of the top
of ``top-route-4`` and of the partition of ``route-5`` with
``scripts/flat_timing.sh`` (OpenSTA, 2 threads, commit 56cccc9), in both
modes at the slow and fast corners. It is the flat timing report of this
pass; the script writes the full reports to ``build/signoff_scripts/flat``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - checks over their bound
   * - func, slow
     - -0.508
     - +0.197
     - 253, strip inputs early
   * - func, fast
     -
     - +0.041
     - 384, strip inputs early
   * - shift, slow
     - +16.582
     - +0.197
     - 253, strip inputs early
   * - shift, fast
     -
     - +0.041
     - 384, strip inputs early

Every partition-crossing path has positive slack at both corners in both
modes. Two things fail:

- Setup misses by up to 0.508 ns on 11 paths from ``u_merge.stub_o`` into
  ``u_sort.rank_q``, inside the top (sign-off of the top reads -0.363 ns).
  The routed wires of this rank compare came out about 1.2 ns slower than
  global routing estimated, and three rounds of repair on extracted wires
  brought the flow's figure from -1.149 to -0.332 ns.
- The strip inputs reach the partitions up to 0.143 ns before the
  partitions' mean clock at the slow corner (0.061 ns at the fast corner),
  under the budget's 0 ns minimum. Their hold slack is still +0.454 and
  +0.150 ns, since the partition repairs hold with 0.1 ns of margin. The
  partitions' flops came out 0.12 to 0.31 ns before the top's registers at
  the slow corner after routing, against 0.065 ns at most when the tree was
  balanced.

::

    clock at the flip-flops, mean of early and late: u_part0 3.435 ns (1591), u_part1 3.580 ns (1591),
        u_part2 3.447 ns (1591), u_part3 3.393 ns (1591), top 3.703 ns (3716)
    bounds at the pin: inputs M to M + 4.500 ns, outputs M to M + 4.316 ns, period 8.316 ns

The partition ports in ``func`` at the slow corner (slack in ns, arrival
after the partition's mean clock M, margin to the budget)::

    port             dir  pins | setup    slack     at-M   margin worst pin                    | hold     slack     at-M   margin worst pin
    cfg_addr_i       in     16 | ok       5.099    1.648    2.852 u_part0/cfg_addr_i[2]        | ok       1.056    0.293    0.293 u_part1/cfg_addr_i[0]
    cfg_data_i       in     64 | ok       5.023    1.622    2.878 u_part3/cfg_data_i[10]       | ok       1.038    0.299    0.299 u_part1/cfg_data_i[15]
    cfg_we_i         in      4 | ok       4.947    1.701    2.799 u_part3/cfg_we_i             | ok       1.502    0.551    0.551 u_part1/cfg_we_i
    crossing_i       in      4 | ok       5.055    1.634    2.866 u_part3/crossing_i           | ok       1.165    0.387    0.387 u_part0/crossing_i
    edge_skip_east_i in      4 | ok       4.096    2.592    1.908 u_part3/edge_skip_east_i     | ok       1.134    0.335    0.335 u_part1/edge_skip_east_i
    edge_skip_west_i in      4 | ok       5.538    1.042    3.458 u_part3/edge_skip_west_i     | ok       1.167    0.344    0.344 u_part0/edge_skip_west_i
    margin_east_i    in     48 | ok       5.926    1.035    3.465 u_part0/margin_east_i[12]    | ok       0.739    0.067    0.067 u_part1/margin_east_i[13]
    margin_east_o    out   168 | ok       3.946    1.079    3.237 u_part3/margin_east_o[0]     | ok       0.841    0.184    0.184 u_part1/margin_east_o[34]
    margin_west_i    in     45 | ok       5.815    1.047    3.453 u_part2/margin_west_i[12]    | ok       0.841    0.070    0.070 u_part1/margin_west_i[15]
    margin_west_o    out   168 | ok       4.225    0.986    3.330 u_part0/margin_west_o[12]    | ok       0.739    0.173    0.173 u_part1/margin_west_o[41]
    read_addr_i      in     36 | ok       5.635    1.043    3.457 u_part3/read_addr_i[7]       | ok       1.007    0.310    0.310 u_part1/read_addr_i[8]
    read_byte_i      in     16 | ok       5.309    1.276    3.224 u_part3/read_byte_i[2]       | ok       1.005    0.310    0.310 u_part1/read_byte_i[0]
    read_data_o      out    32 | ok       4.048    0.990    3.326 u_part3/read_data_o[3]       | ok       1.465    0.200    0.200 u_part3/read_data_o[6]
    read_req_i       in      4 | ok       5.645    1.008    3.492 u_part3/read_req_i           | ok       1.063    0.330    0.330 u_part0/read_req_i
    rst_ni           in      4 | ok       5.671    1.134    3.366 u_part3/rst_ni               | ok       1.123    0.440    0.440 u_part0/rst_ni
    scan_in_i        in     16 | free     0.042    6.645   -2.145 u_part3/scan_in_i[0]         | free     1.133    0.403    0.403 u_part1/scan_in_i[3]
    scan_out_o       out    16 | free     1.248    1.792    2.524 u_part3/scan_out_o[0]        | free     1.954    0.270    0.270 u_part1/scan_out_o[2]
    strip_corr_i     in    256 | ok       2.462    4.242    0.258 u_part3/strip_corr_i[41]     | OVER     0.454   -0.143   -0.143 u_part1/strip_corr_i[0]
    strip_seed_i     in    256 | ok       2.468    4.244    0.256 u_part3/strip_seed_i[23]     | OVER     0.463   -0.144   -0.144 u_part1/strip_seed_i[0]
    stub_count_o     out    24 | ok       4.415    1.109    3.207 u_part0/stub_count_o[0]      | ok       1.442    0.225    0.225 u_part1/stub_count_o[5]
    stub_o           out    40 | ok        4.91    0.878    3.438 u_part1/stub_o[3]            | ok       1.465    0.222    0.222 u_part1/stub_o[4]
    stub_valid_o     out     4 | ok       5.045    0.757    3.559 u_part0/stub_valid_o         | ok       1.567    0.251    0.251 u_part1/stub_valid_o
    write_addr_i     in     36 | ok       4.872    1.797    2.703 u_part3/write_addr_i[4]      | ok       1.001    0.226    0.226 u_part1/write_addr_i[2]

and at the fast corner::

    port             dir  pins | hold     slack     at-M   margin worst pin
    cfg_addr_i       in     16 | ok       0.394    0.121    0.121 u_part1/cfg_addr_i[0]
    cfg_data_i       in     64 | ok       0.393    0.126    0.126 u_part1/cfg_data_i[15]
    cfg_we_i         in      4 | ok       0.532    0.205    0.205 u_part1/cfg_we_i
    crossing_i       in      4 | ok       0.431    0.147    0.147 u_part0/crossing_i
    edge_skip_east_i in      4 | ok       0.412    0.130    0.130 u_part0/edge_skip_east_i
    edge_skip_west_i in      4 | ok       0.418    0.129    0.129 u_part0/edge_skip_west_i
    margin_east_i    in     48 | ok       0.266    0.027    0.027 u_part1/margin_east_i[13]
    margin_east_o    out   168 | ok       0.319    0.071    0.071 u_part1/margin_east_o[34]
    margin_west_i    in     45 | ok       0.319    0.031    0.031 u_part1/margin_west_i[15]
    margin_west_o    out   168 | ok       0.266    0.066    0.066 u_part1/margin_west_o[41]
    read_addr_i      in     36 | ok       0.382    0.127    0.127 u_part0/read_addr_i[6]
    read_byte_i      in     16 | ok        0.38    0.130    0.130 u_part1/read_byte_i[1]
    read_data_o      out    32 | ok       0.588    0.070    0.070 u_part3/read_data_o[6]
    read_req_i       in      4 | ok       0.389    0.127    0.127 u_part0/read_req_i
    rst_ni           in      4 | ok       0.417    0.174    0.174 u_part0/rst_ni
    scan_in_i        in     16 | free     0.386    0.127    0.127 u_part1/scan_in_i[3]
    scan_out_o       out    16 | free     0.711    0.089    0.089 u_part1/scan_out_o[2]
    strip_corr_i     in    256 | OVER      0.15   -0.061   -0.061 u_part1/strip_corr_i[0]
    strip_seed_i     in    256 | OVER     0.153   -0.061   -0.061 u_part1/strip_seed_i[0]
    stub_count_o     out    24 | ok       0.496    0.080    0.080 u_part1/stub_count_o[5]
    stub_o           out    40 | ok       0.586    0.076    0.076 u_part1/stub_o[9]
    stub_valid_o     out     4 | ok       0.619    0.086    0.086 u_part1/stub_valid_o
    write_addr_i     in     36 | ok       0.368    0.090    0.090 u_part1/write_addr_i[2]
