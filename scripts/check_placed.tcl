# Placed partition check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set ::env(FLOW_DIR) $flow_dir
source $flow_dir/lib/common.tcl
source $flow_dir/rxa_carrier/setup.tcl
set placed_def [flow_env PLACED_DEF]
set sdc_file [flow_env SDC_FILE]
set failures 0

proc verdict {name failed detail} {
  puts [format "  %s  %s: %s" [expr {$failed ? "FAIL" : "PASS"}] $name $detail]
  flush stdout
  if {$failed} {
    incr ::failures
  }
}

# Read the kit's views and the placed DEF
flow_log "reading $placed_def"
read_libraries
read_def $placed_def

# Read the constraints as sign-off does, with scan_en held low, and keep their warnings
flow_log "reading $sdc_file"
set ::env(SIGNOFF_MODE) 1
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc_file} read_error]
set sdc_messages [utl::teeStringEnd]
if {$read_failed} {
  verdict "constraints read" 1 $read_error
}
set sdc_warnings [regexp -all -inline -line {^\[WARNING[^\]]*\].*$} $sdc_messages]
verdict "constraints match the design" [llength $sdc_warnings] \
  [join [linsert [lrange $sdc_warnings 0 9] 0 "[llength $sdc_warnings] warnings"] "; "]

# Scan inputs that the chains drive after stitching
set open_inputs [dict create]
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm getIoType] eq "INPUT"} {
      set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      dict set open_inputs $name 1
    }
  }
}

# Count unconstrained endpoints and the other faults of the timing setup.
# An endpoint on an unconnected pin waits for the scan stitch, so it is counted apart.
flow_log "checking the timing setup"
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set faults {}
set unstitched 0
set heading ""
set expected 0
set listed 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    if {$listed != $expected} {
      lappend faults "$heading lists $listed"
    }
    set heading $kind
    set expected $count
    set listed 0
  } elseif {[regexp {^\s+(\S.*)$} $line -> item] && $heading ne ""} {
    incr listed
    if {[string match "unconstrained endpoint*" $heading] && [dict exists $open_inputs $item]} {
      incr unstitched
    } else {
      lappend faults "$heading: $item"
    }
  } elseif {[string trim $line] ne ""} {
    lappend faults "unread line: $line"
  }
}
if {$listed != $expected} {
  lappend faults "$heading lists $listed"
}
verdict "timing setup" [llength $faults] \
  [join [linsert [lrange $faults 0 9] 0 "[llength $faults] faults, $unstitched unconnected scan inputs apart"] "; "]

# Check that macros are placed, upright or mirrored, inside the core and on the grid
flow_log "checking the macros"
set core [[block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend illegal "[$inst getName] unplaced"
  } elseif {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend illegal "[$inst getName] turned [$inst getOrient]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  } elseif {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
}
verdict "macros legal" [llength $illegal] [join [linsert $illegal 0 "[llength $macros] macros"] "; "]

# Check that no two macros overlap
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
verdict "macros apart" [llength $overlaps] [join [linsert $overlaps 0 "[llength $overlaps] overlaps"] "; "]

# Check that every supply pin is on a supply net of its kind
flow_log "checking the supply pins"
set open_supplies {}
set supply_pins 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins connected" [llength $open_supplies] \
  [join [linsert [lrange $open_supplies 0 9] 0 "[llength $open_supplies] of $supply_pins open"] "; "]

if {$supply_pins == 0 || [llength $macros] == 0} {
  verdict "design read" 1 "$supply_pins supply pins and [llength $macros] macros"
}
if {$failures} {
  flow_log "placed check failed $failures checks"
  exit 1
}
flow_log "placed check passed"
