Flat timing of the signed-off levels
====================================

Run ``flat-3`` read the final netlists and extracted parasitics of the top
of ``top-route-5`` and the partition of ``route-5`` with
``scripts/flat_timing.sh`` (OpenSTA, 2 threads, commit 066bab1), in both
modes at the slow and fast corners. It is the flat timing report of the
hand-off; the script writes the full reports to ``build/signoff_scripts/flat``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
     - checks over their bound
   * - func, slow
     - -0.114
     - +0.193
     - 254, strip inputs early
   * - func, fast
     -
     - +0.041
     - 384, strip inputs early
   * - shift, slow
     - +16.576
     - +0.193
     - 254, strip inputs early
   * - shift, fast
     -
     - +0.041
     - 384, strip inputs early

Every partition-crossing path has positive slack at both corners and in
both modes, and every partition port but the strip inputs lies within its
budget. Two things fail:

- Setup misses by up to 0.114 ns on 5 paths from ``u_merge.stub_o`` into
  ``u_sort.rank_q``, inside the top. The top's own sign-off
  (``top-signoff-3``) reads these paths met, on its own extraction; the
  flow's extraction that this script reads is the more pessimistic here.
- The strip inputs reach the partitions up to 0.143 ns before the
  partitions' mean clock at the slow corner (0.063 ns at the fast corner),
  under the 0 ns minimum of their budget. Their hold slack is +0.453 and
  +0.148 ns. After routing, the partitions' flops are clocked 0.12 to
  0.31 ns before the top's registers at the slow corner; the balance after
  the tree had left them within 0.065 ns. The next step is to repair hold
  on the strip inputs at the top against the partitions' arrival, or to
  balance the tree again after routing.

::

      worst setup: -0.114 ns at u_sort.rank_q[23]$_DFFE_PN0P_/D from u_merge.stub_o[51]$_DFF_PN0_/Q
      worst setup: -0.076 ns at u_sort.rank_q[24]$_DFFE_PN0P_/D from u_merge.stub_o[51]$_DFF_PN0_/Q
      worst setup: -0.063 ns at u_sort.rank_q[8]$_DFFE_PN0P_/D from u_merge.stub_o[12]$_DFF_PN0_/Q
      worst setup: -0.047 ns at u_sort.rank_q[22]$_DFFE_PN0P_/D from u_merge.stub_o[51]$_DFF_PN0_/Q
      worst setup: -0.046 ns at u_sort.rank_q[13]$_DFFE_PN0P_/D from u_merge.stub_o[24]$_DFF_PN0_/Q
      worst hold: 0.193 ns at u_sort.stub_q[191]$_DFFE_PN0P_/SCD from scan_in_i[2]
      worst hold: 0.207 ns at u_part1/u_hits.u_sram_corr.u_macro/A_DIN[17] from u_part1/u_input.corr_hits_o[17]$_DFF_PN0_/Q
      worst hold: 0.207 ns at u_part0/u_hits.u_sram_corr.u_macro/A_DIN[17] from u_part0/u_input.corr_hits_o[17]$_DFF_PN0_/Q
      worst hold: 0.207 ns at u_part2/u_hits.u_sram_corr.u_macro/A_DIN[17] from u_part2/u_input.corr_hits_o[17]$_DFF_PN0_/Q
      worst hold: 0.207 ns at u_part3/u_hits.u_sram_corr.u_macro/A_DIN[17] from u_part3/u_input.corr_hits_o[17]$_DFF_PN0_/Q
    clock at the flip-flops, mean of early and late: u_part0 3.436 ns (1591), u_part1 3.581 ns (1591), u_part2 3.448 ns (1591), u_part3 3.395 ns (1591), top 3.704 ns (3716)
    bounds at the pin: inputs M to M + 4.500 ns, outputs M to M + 4.316 ns, period 8.316 ns

The partition ports in ``func`` at the slow corner (slack in ns, arrival
after the partition's mean clock M, margin to the budget)::

    port             dir  pins | setup    slack     at-M   margin worst pin                    | hold     slack     at-M   margin worst pin
    cfg_addr_i       in     16 | ok       5.096    1.651    2.849 u_part0/cfg_addr_i[2]        | ok       1.053    0.293    0.293 u_part1/cfg_addr_i[0]
    cfg_data_i       in     64 | ok       5.025    1.621    2.879 u_part3/cfg_data_i[10]       | ok       1.036    0.296    0.296 u_part1/cfg_data_i[15]
    cfg_we_i         in      4 | ok       4.945    1.704    2.796 u_part3/cfg_we_i             | ok       1.503    0.552    0.552 u_part1/cfg_we_i
    crossing_i       in      4 | ok       5.056    1.634    2.866 u_part3/crossing_i           | ok       1.163    0.385    0.385 u_part1/crossing_i
    edge_skip_east_i in      4 | ok       4.096    2.591    1.909 u_part3/edge_skip_east_i     | ok       1.138    0.334    0.334 u_part1/edge_skip_east_i
    edge_skip_west_i in      4 | ok       5.539    1.040    3.460 u_part3/edge_skip_west_i     | ok       1.167    0.344    0.344 u_part0/edge_skip_west_i
    margin_east_i    in     48 | ok       5.926    1.035    3.465 u_part0/margin_east_i[12]    | ok       0.739    0.068    0.068 u_part1/margin_east_i[13]
    margin_east_o    out   168 | ok       3.945    1.079    3.237 u_part3/margin_east_o[0]     | ok       0.841    0.184    0.184 u_part1/margin_east_o[34]
    margin_west_i    in     45 | ok       5.816    1.047    3.453 u_part2/margin_west_i[12]    | ok       0.841    0.070    0.070 u_part1/margin_west_i[15]
    margin_west_o    out   168 | ok       4.223    0.986    3.330 u_part0/margin_west_o[12]    | ok       0.739    0.173    0.173 u_part1/margin_west_o[41]
    read_addr_i      in     36 | ok       5.637    1.041    3.459 u_part3/read_addr_i[7]       | ok       1.004    0.308    0.308 u_part1/read_addr_i[8]
    read_byte_i      in     16 | ok        5.31    1.275    3.225 u_part3/read_byte_i[2]       | ok       1.002    0.307    0.307 u_part1/read_byte_i[0]
    read_data_o      out    32 | ok       4.045    0.990    3.326 u_part3/read_data_o[3]       | ok       1.466    0.200    0.200 u_part3/read_data_o[6]
    read_req_i       in      4 | ok       5.646    1.007    3.493 u_part3/read_req_i           | ok       1.063    0.330    0.330 u_part0/read_req_i
    rst_ni           in      4 | ok       5.673    1.132    3.368 u_part3/rst_ni               | ok       1.122    0.440    0.440 u_part0/rst_ni
    scan_in_i        in     16 | free      0.39    6.309   -1.809 u_part0/scan_in_i[3]         | free     1.137    0.407    0.407 u_part1/scan_in_i[3]
    scan_out_o       out    16 | free     1.241    1.792    2.524 u_part3/scan_out_o[0]        | free     1.919    0.270    0.270 u_part1/scan_out_o[2]
    strip_corr_i     in    256 | ok       2.462    4.242    0.258 u_part3/strip_corr_i[41]     | OVER     0.453   -0.143   -0.143 u_part1/strip_corr_i[0]
    strip_seed_i     in    256 | ok       2.468    4.244    0.256 u_part3/strip_seed_i[23]     | OVER     0.463   -0.144   -0.144 u_part1/strip_seed_i[0]
    stub_count_o     out    24 | ok       4.411    1.109    3.207 u_part0/stub_count_o[0]      | ok       1.443    0.225    0.225 u_part1/stub_count_o[5]
    stub_o           out    40 | ok        4.91    0.879    3.437 u_part1/stub_o[3]            | ok       1.466    0.222    0.222 u_part1/stub_o[4]
    stub_valid_o     out     4 | ok       5.043    0.757    3.559 u_part0/stub_valid_o         | ok       1.568    0.251    0.251 u_part1/stub_valid_o
    write_addr_i     in     36 | ok        4.87    1.799    2.701 u_part3/write_addr_i[4]      | ok         1.0    0.226    0.226 u_part1/write_addr_i[2]

and at the fast corner::

    port             dir  pins | hold     slack     at-M   margin worst pin
    cfg_addr_i       in     16 | ok       0.393    0.121    0.121 u_part1/cfg_addr_i[0]
    cfg_data_i       in     64 | ok       0.392    0.125    0.125 u_part1/cfg_data_i[15]
    cfg_we_i         in      4 | ok       0.532    0.205    0.205 u_part1/cfg_we_i
    crossing_i       in      4 | ok       0.433    0.148    0.148 u_part0/crossing_i
    edge_skip_east_i in      4 | ok       0.413    0.131    0.131 u_part0/edge_skip_east_i
    edge_skip_west_i in      4 | ok       0.418    0.129    0.129 u_part0/edge_skip_west_i
    margin_east_i    in     48 | ok       0.266    0.027    0.027 u_part1/margin_east_i[13]
    margin_east_o    out   168 | ok       0.319    0.071    0.071 u_part1/margin_east_o[34]
    margin_west_i    in     45 | ok       0.319    0.031    0.031 u_part1/margin_west_i[15]
    margin_west_o    out   168 | ok       0.266    0.066    0.066 u_part1/margin_west_o[41]
    read_addr_i      in     36 | ok       0.382    0.127    0.127 u_part1/read_addr_i[1]
    read_byte_i      in     16 | ok       0.379    0.129    0.129 u_part1/read_byte_i[0]
    read_data_o      out    32 | ok       0.587    0.070    0.070 u_part3/read_data_o[6]
    read_req_i       in      4 | ok       0.389    0.127    0.127 u_part0/read_req_i
    rst_ni           in      4 | ok       0.417    0.174    0.174 u_part0/rst_ni
    scan_in_i        in     16 | free     0.385    0.126    0.126 u_part1/scan_in_i[3]
    scan_out_o       out    16 | free     0.709    0.089    0.089 u_part1/scan_out_o[2]
    strip_corr_i     in    256 | OVER     0.148   -0.063   -0.063 u_part1/strip_corr_i[0]
    strip_seed_i     in    256 | OVER     0.151   -0.063   -0.063 u_part1/strip_seed_i[0]
    stub_count_o     out    24 | ok       0.497    0.080    0.080 u_part1/stub_count_o[5]
    stub_o           out    40 | ok       0.587    0.076    0.076 u_part1/stub_o[9]
    stub_valid_o     out     4 | ok       0.619    0.086    0.086 u_part1/stub_valid_o
    write_addr_i     in     36 | ok       0.367    0.090    0.090 u_part1/write_addr_i[2]
