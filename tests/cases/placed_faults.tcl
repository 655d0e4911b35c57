# Placed check on broken inputs

# Arguments: the placed DEF, the functional SDC and a folder for the broken copies
lassign $argv placed_def sdc_file out_dir
set root [file normalize [file join [file dirname [info script]] .. ..]]
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file mkdir $out_dir

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Make one broken copy by a single substitution, which must match
proc break_copy {source pattern replacement target} {
  set text [read_file $source]
  if {[regsub -line $pattern $text $replacement text] != 1} {
    puts "no single match of '$pattern' in $source"
    exit 1
  }
  write_file $target $text
  puts "wrote $target"
}

# Misspell a receive port
break_copy $sdc_file {^(set receive \[get_ports \{.*)rx_valid} {\1rx_vaild} $out_dir/misspelt_port.sdc

# Drop the receive input delays, leaving the capture registers unconstrained
break_copy $sdc_file {^set_input_delay -clock rx_clk -max .*\$receive$} {} $out_dir/no_receive_delay.sdc
break_copy $out_dir/no_receive_delay.sdc {^set_input_delay -clock rx_clk -min .*\$receive$} {} \
  $out_dir/no_receive_delay.sdc

# Turn the capture buffer by a quarter
break_copy $placed_def {^(\s+- \S*u_capture_buffer\S* RM_IHPSG13_2P_256x32_c2_bm_bist \+ \w+ \( -?\d+ -?\d+ \) )\w+ ;} \
  {\1W ;} $out_dir/turned_macro.def

# Cut the SRAM array supply off VDD
break_copy $placed_def {^(\s+- VDD .*) \( \* VDDARRAY! \)} {\1} $out_dir/cut_supply.def

# Run the check on each, which must fail on exactly the broken item
set cases [list \
  misspelt_port    $placed_def              $out_dir/misspelt_port.sdc    "constraints match the design" \
  no_receive_delay $placed_def              $out_dir/no_receive_delay.sdc "timing setup" \
  turned_macro     $out_dir/turned_macro.def $sdc_file                    "macros legal" \
  cut_supply       $out_dir/cut_supply.def   $sdc_file                    "supply pins connected"]
set missed 0
foreach {name def sdc expected} $cases {
  puts "case $name: expecting FAIL  $expected"
  set log $out_dir/$name.log
  set status [catch {exec env PLACED_DEF=$def SDC_FILE=$sdc $openroad -no_init -no_splash -exit \
    $root/scripts/check_placed.tcl > $log 2>@1}]
  set report [read_file $log]
  set failed [regexp -all -line {^  FAIL  .*$} $report]
  if {$status && [string first "  FAIL  $expected:" $report] >= 0} {
    puts "case $name: the check failed, as it must ($failed failed items)"
  } else {
    puts "case $name: the check did not fail on $expected, see $log"
    incr missed
  }
}
if {$missed} {
  puts "placed check missed $missed broken inputs"
  exit 1
}
puts "placed check failed on every broken input"
