# tclsh scripts/design_field.tcl DESIGN_JSON KEY
# KEY is a top-level key of design.json, or resets for the ports of reset and more_resets.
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
} else {
    puts [dict get $design $key]
}
