# Spare module

# A module holds the gates that ECO 1 used most, two buffer sizes for taps and fanout repair, a hold delay cell and
# one scan flop, with its own ties at the kit's fanout limit of 8.
set spare(cells) {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_mux2_1
    sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1}
set spare(flop) sg13g2_sdfrbpq_1
set spare(high_pins) {RESET_B}
set spare(tie_fanout) 8
set spare(rows) 3
set spare(gap_sites) 1
set spare(grid_um) 20
set spare(clearance_um) 20
