# IHP SG13G2 views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set site_name CoreSite
set row_height 3.78
set site_width 0.48

set capture_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set frame_bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set frame_store_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_masters [list $capture_buffer_master $frame_bank_master]

proc sram_lef {master} {
  return $::sram_dir/lef/$master.lef
}

# Liberty of each timing corner
set corner_conditions {
  slow {cells slow_1p08V_125C sram slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   sram typ_1p20V_25C}
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc cell_lib {corner} {
  set condition [dict get $::corner_conditions $corner cells]
  return $::platform_dir/lib/sg13g2_stdcell_$condition.lib
}

proc sram_lib {master corner} {
  if {[dict exists $::corner_conditions $corner]} {
    set corner [dict get $::corner_conditions $corner sram]
  }
  return $::sram_dir/lib/${master}_$corner.lib
}

# Cells kept out of placement repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Scan twins of the flops, and the lockup latch
set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set lockup_latch_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

# Spare cells of one cluster, with their count. The flops hang on a clock tree
# like any register and sit in reset, every other input is tied low, and each
# cluster also holds a free tie-high cell.
set spare_kinds {
  sg13g2_inv_2      2
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_and2_1     1
  sg13g2_or2_1      1
  sg13g2_xor2_1     1
  sg13g2_mux2_1     1
  sg13g2_buf_2      2
  sg13g2_dlygate4sd3_1 1
  sg13g2_sdfrbpq_1  1
}
set spare_clock_pin CLK
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_sample_step 10.0
set spare_min_row_length 60.0
set spare_place_margin 20.0

# Fill without decap cells, which break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Tracks on the cells' grid, so that every pin sits on a track
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Cells that a clock passes through on its way to a register: input pin and
# inversion. Clock gates are left out, since each gate's output is the root of
# a tree of its own, built apart from the registers ahead of the gate.
set clock_path_cells {
  sg13g2_buf_*       {A 0}
  sg13g2_inv_*       {A 1}
  sg13g2_dlygate4sd* {A 0}
}

# Clock gates below the roots are balanced with the free branches of their tree,
# so a scan chain passes them without a lockup latch. A gate that is the root
# of a tree, as clk_ref's in clock_gen, stays a root: the clock generator's
# registers at the pin are not on its tree.
set clock_gate_pattern sg13g2_slgcp_*
set clock_root_gates {}
