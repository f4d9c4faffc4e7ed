# IHP SG13G2 kit views

set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
set kit(sram) RM_IHPSG13_1P_512x64_c2_bm_bist
set kit(sram_lef) $kit(platform)/lef/$kit(sram).lef
set kit(site) CoreSite
set kit(site_um) 0.48
set kit(row_um) 3.78

# corners
set kit(corners) {slow typ fast}
set kit(lib,slow) $kit(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit(lib,typ) $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit(lib,fast) $kit(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit(sram_lib,slow) $kit(platform)/lib/$kit(sram)_slow_1p08V_125C.lib
set kit(sram_lib,typ) $kit(platform)/lib/$kit(sram)_typ_1p20V_25C.lib
set kit(sram_lib,fast) $kit(platform)/lib/$kit(sram)_fast_1p32V_m55C.lib
set kit(rc) $kit(platform)/setRC.tcl
set kit(rcx_rules) $kit(platform)/rcx_patterns.rules
# Scale the extracted capacitance by 12% up at the slow corner and down at the fast one, and leave the resistance
# nominal, as sign-off's own extraction does ('signoff help timing', corners and parasitics).
set kit(res_factor,slow) 1.0
set kit(res_factor,typ) 1.0
set kit(res_factor,fast) 1.0
set kit(cap_factor,slow) 1.12
set kit(cap_factor,typ) 1.0
set kit(cap_factor,fast) 0.88

# layout
set kit(lyt) $kit(platform)/sg13g2.lyt
set kit(lyp) $kit(platform)/sg13g2.lyp
set kit(cell_gds) $kit(platform)/gds/sg13g2_stdcell.gds
set kit(sram_gds) $kit(platform)/gds/$kit(sram).gds

# cells
set kit(tie_hi) {sg13g2_tiehi L_HI}
set kit(tie_lo) {sg13g2_tielo L_LO}
set kit(min_buffer) {sg13g2_buf_1 A X}
set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set kit(clock_gate) sg13g2_slgcp_1
set kit(diode) {sg13g2_antennanp A}
# Fill with plain fill cells only, because the decap cells break rule M1.b.
set kit(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit(scan_pairs) {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# routing tracks
# Use a 0.48 um pitch across and 0.42 um along the rows on Metal1 to Metal5, because the stock tracks miss the cells' pin grid.
set kit(tracks) {
    Metal1 0.0 0.48 0.0 0.42
    Metal2 0.0 0.48 0.0 0.42
    Metal3 0.0 0.48 0.0 0.42
    Metal4 0.0 0.48 0.0 0.42
    Metal5 0.0 0.48 0.0 0.42
    TopMetal1 1.46 2.28 1.46 2.28
    TopMetal2 2.0 4.0 2.0 4.0
}

# snap to the site and row grid
proc rows_floor {um} { expr {int(floor($um / $::kit(row_um) + 1e-6))} }
proc um {value} { expr {round($value * 1000.0) / 1000.0} }
