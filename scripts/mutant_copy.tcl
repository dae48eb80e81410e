# tclsh scripts/mutant_copy.tcl OUT_DIR PASS BUS FILES..
# Copies the RTL into OUT_DIR and sticks the late bit of one bus at 0 in one pass of the scheduler's grant loop.
lassign $argv out pass bus
set sources [lrange $argv 3 end]
file delete -force $out
file mkdir $out

set pattern {fits = request[b] & (lookup_late[b] ^ pass[0]) & free[b];}
set stuck "fits = request\[b\] & (((pass == $pass && b == $bus) ? 1'b0 : lookup_late\[b\]) ^ pass\[0\]) & free\[b\];"

set found 0
foreach source $sources {
    set in [open $source]
    set text [read $in]
    close $in
    if {[file tail $source] eq "xbar_scheduler.sv"} {
        set found [expr {[llength [split [string map [list $pattern \x00] $text] \x00]] - 1}]
        set text [string map [list $pattern $stuck] $text]
    }
    set copy [open [file join $out [file tail $source]] w]
    puts -nonewline $copy $text
    close $copy
}

# the grant loop must hold the expression exactly once, or the copy is not the mutant
if {$found != 1} {
    puts "mutant: grant expression found $found times in xbar_scheduler.sv, expected once"
    exit 1
}
puts "mutant: lookup_late\[$bus\] stuck at 0 in pass $pass of the grant loop, copy in $out"
