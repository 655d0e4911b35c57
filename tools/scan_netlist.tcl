# Scan netlist copy for eqcheck

# Arguments: netlist, rewritten in place
lassign $argv path
set channel [open $path]
set text [read $channel]
close $channel

# Drop scan_out from the module header, keeping its driver on a plain wire
set end [string first ";" $text]
set header [string range $text 0 $end]
set body [string range $text [expr {$end + 1}] end]
if {![regsub {\s*\mscan_out\M\s*,?} $header "" header]} {
    puts stderr "scan_netlist: no port scan_out in the header of $path"
    exit 1
}
regsub {,\s*\);$} $header ");" header
if {![regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;} $body {\1wire\2 scan_out;} body]} {
    puts stderr "scan_netlist: no output declaration of scan_out in $path"
    exit 1
}

# Before the chains are stitched, the scan flops' SCD pins are open and eqcheck refuses them.
# Drive them from scan_in[0], a free input that the RTL leaves unread, so the proof holds
# whatever they take while scan_en is held at 0.
set opened 0
set pattern {(\n\s*sg13g2_sdf\w+\s+(?:\\\S+|\w+)\s*\()([^;]*;)}
set pieces {}
set start 0
foreach {match head pins} [regexp -all -inline -indices $pattern $body] {
    lassign $head head_start head_end
    set pin_text [string range $body {*}$pins]
    if {[string first ".SCD(" $pin_text] >= 0} {
        continue
    }
    lappend pieces [string range $body $start $head_end] ".SCD(scan_in\[0\]),\n    "
    set start [expr {$head_end + 1}]
    incr opened
}
lappend pieces [string range $body $start end]
set body [join $pieces ""]

set channel [open $path w]
puts -nonewline $channel $header$body
close $channel
puts "scan_netlist: scan_out taken off $path, $opened open SCD pins driven from scan_in\[0\]"
