# CI gate after global placement: constraints that match nothing, unconstrained endpoints, illegal macros
# and unconnected supply pins. Run by the router: BUILD_DIR=... router -exit scripts/check_placed.tcl
source flow/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_global_place"}]
read_db [stage_file $stage odb]
set block [ord::get_db_block]
set failures 0

proc fail {what} {
    puts "check: FAIL $what"
    incr ::failures
}

# constraints that match nothing
set ::scan_en_free 0
set messages ""
with_output_to_variable messages {
    read_sdc $::func_sdc
}
source $::layer_rc
foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no such|\[ERROR} $line]} {
        fail "sdc: $line"
    }
}

# unconstrained endpoints and unclocked registers
# The asynchronous resets of design.json have no input delay, because a set_max_delay bounds them.
set resets $::env(RESETS)
estimate_parasitics -placement
set report ""
with_output_to_variable report {
    check_setup -verbose
}
set count 0
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in $resets} continue
    if {[regexp {There are (\d+) input ports missing set_input_delay} $line -> missing] && $missing <= [llength $resets]} continue
    if {$count < 20} { fail "constrained: $line" } else { incr ::failures }
    incr count
}

# macros: inside the core, on the manufacturing grid, not overlapping, not rotated, fixed
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { fail "macro: $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro: $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro: $name is turned to [$inst getOrient]" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} { fail "macro: none found" }

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 20} { fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr unconnected
        }
    }
}
if {$unconnected} { fail "supply: $unconnected supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "supply: $net grid: $message" }
}

if {$failures} {
    puts "check: FAIL ($failures)"
} else {
    puts "check: PASS"
}
