# tclsh scripts/design_field.tcl DESIGN_JSON KEY
# KEY is a top-level key of design.json, resets for the ports of reset and more_resets, or bench_defines for
# the bench's defines (none when it has none).
package require json
lassign $argv path key
set in [open $path]
set design [json::json2dict [read $in]]
close $in
if {$key eq "resets"} {
    set ports [list [dict get $design reset port]]
    if {[dict exists $design more_resets]} {
        foreach reset [dict get $design more_resets] { lappend ports [dict get $reset port] }
    }
    puts $ports
} elseif {$key eq "bench_defines"} {
    puts [expr {[dict exists $design bench defines] ? [dict get $design bench defines] : {}}]
} else {
    puts [dict get $design $key]
}
