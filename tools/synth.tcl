# Synthesis of one level

# Arguments: level (rxa_carrier, rxa_top or rxa_top_b1k), output folder, and TAPS, empty for the
# RTL's own value
lassign $argv level out_dir taps
if {$level ni {rxa_carrier rxa_top rxa_top_b1k}} {
    error "synth: level must be rxa_carrier, rxa_top or rxa_top_b1k, not '$level'"
}
puts "synth: $level into $out_dir"
file mkdir $out_dir

# Slow corner, standard cells first since the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
if {$level eq "rxa_top"} {
    lappend macros RM_IHPSG13_1P_256x64_c2_bm_bist
}
if {$level eq "rxa_top_b1k"} {
    lappend macros RM_IHPSG13_1P_1024x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires of the process. Without a LEF the library's wire load model doubles the area.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count 4

# Keep clock gates, three-state, scan and delay cells out of the mapped logic
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# Keep every register under its RTL name and polarity, so that the RTL check at sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units for naming and placement, and the wrappers around kit cells whole.
# Patterns, because a level that is still a skeleton instantiates no wrapper.
set_keep_hierarchy -all -across
set_keep_hierarchy {rxa_clock_* rxa_sync* rxa_reset_sync* rxa_sram_*}

# Read the RTL, with the partition as a black box at the top. The derivative takes the files and
# defines of its design description, and its design module stays rxa_top.
set top $level
if {$level eq "rxa_top_b1k"} {
    set top rxa_top
    set channel [open designs/$level.json]
    set description [read $channel]
    close $channel
    if {![regexp {"files":\s*\[([^]]*)\]} $description -> file_list]
        || ![regexp {"defines":\s*\[([^]]*)\]} $description -> define_list]} {
        error "synth: no files or defines in designs/$level.json"
    }
    set design_files [regexp -all -inline {[^\s",]+} $file_list]
    set defines [regexp -all -inline {[^\s",]+} $define_list]
    puts "synth: $top from [llength $design_files] files of designs/$level.json, defines $defines"
    read_rtl -blackbox rxa_carrier
    foreach define $defines {
        read_rtl -define $define
    }
    read_rtl -top $top {*}$design_files
} else {
    set folders {rtl/lib rtl/carrier}
    if {$level eq "rxa_top"} {
        lappend folders rtl/top
        read_rtl -blackbox rxa_carrier
    }
    if {$level eq "rxa_carrier" && $taps ne ""} {
        puts "synth: TAPS = $taps"
        read_rtl -parameter TAPS=$taps
    }
    # The frame-bank wrapper in rtl/lib belongs to the tops
    foreach folder $folders {
        if {$level eq "rxa_carrier" && $folder eq "rtl/lib"} {
            set lib_files [lsort [glob rtl/lib/*.sv]]
            read_rtl -top $level {*}[lsearch -all -inline -exact -not $lib_files rtl/lib/rxa_sram_1p_256x64.sv]
        } else {
            read_rtl -top $level $folder/*.sv
        }
    }
}
link_design $top

# Hold the kit cells of the clock wrappers. An always-enabled clock gate would otherwise be removed,
# and the two clk_div4 muxes joined.
set clock_cells [get_cells -hierarchical u_cell]
puts "synth: [llength $clock_cells] clock cells held"
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

# Functional constraints, which source the sign-off's port budget procedures
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Keep the inner stages, which guide the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and reports
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
