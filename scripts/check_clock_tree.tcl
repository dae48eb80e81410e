# Insertion delay and skew of each clock at its register and SRAM clock pins, from the final layout, since
# the sign-off command's figures leave the SRAMs out. Run by the router with BUILD_DIR and SIGNOFF_OUT set.
source flow/setup.tcl
read_db [stage_file 8_final odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# parasitics of the sign-off run when it has run, else the placement estimate
set spef [file join $::env(SIGNOFF_OUT) parasitics SS.spef]
if {[file exists $spef]} {
    read_spef -corner SS $spef
    puts "check: parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "check: parasitics estimated from placement"
}

# skew bound: a tenth of the period, which the hold and setup budgets of the SRAM inputs assume
set failed 0
foreach clock_name {clk reg_clk} {
    set clock [get_clocks $clock_name]
    set bound [expr {0.1 * [get_property $clock period]}]
    set head "($clock_name ^) r "
    set arrivals {}
    set missing 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text {report_arrival -scene SS -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            incr missing
            continue
        }
        set kind [expr {[get_property [$pin instance] ref_name] eq $::sram_master ? "sram" : "register"}]
        dict lappend arrivals $kind [expr {($early + $late) / 2}]
    }
    if {$missing} {
        puts "check: $clock_name has $missing clock pins with no propagated arrival"
        set failed 1
    }
    set all {}
    foreach kind [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $kind]
        lappend all {*}$values
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "check: %s %s %d pins, insertion min %.1f mean %.1f max %.1f ps" $clock_name $kind \
            [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    if {$clock_name eq "clk"} {
        set srams [llength [get_cells -filter "ref_name == $::sram_master" *]]
        set clocked [expr {[dict exists $arrivals sram] ? [llength [dict get $arrivals sram]] : 0}]
        if {$clocked != $srams} {
            puts "check: clk reaches $clocked of $srams SRAM clock pins"
            set failed 1
        }
    }
    if {![llength $all]} {
        puts "check: $clock_name reaches no clock pin"
        set failed 1
        continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "check: %s skew over registers and SRAMs %.1f ps (bound %.1f)" $clock_name $skew $bound]
    if {$skew > $bound} { set failed 1 }
}

puts [expr {$failed ? "check: FAIL" : "check: PASS"}]
