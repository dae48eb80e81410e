source flow/setup.tcl
read_db $::env(GRID_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set spacing [$m8 getSpacing]
set die [$block getDieArea]

proc boxes_on {net_name layer} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { lappend found $box }
        }
    }
    return $found
}

# rail straps
# Over the logic every rail has an M8 strap of its own net, 0.22 um wide. Each strap position is named by
# its centre, and the straps of that position give the x spans that M8 covers there today.
set rail_width [ord::microns_to_dbu $::m8_width]
set rails [dict create]
foreach net_name {VDD VSS} {
    foreach box [boxes_on $net_name $m8] {
        if {[$box getDY] != $rail_width} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend rails $y [list $net_name [$box xMin] [$box xMax]]
    }
}

# M8 of every net, and the SRAMs, as obstacles to a join
set obstacles {}
foreach net_name {VDD VSS} {
    foreach box [boxes_on $net_name $m8] { lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc clear_of {x0 y0 x1 y1 obstacles} {
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 0 }
    }
    return 1
}

# joins across the SRAM keep-outs
# The rail straps stop at each SRAM's keep-out, so along a bank's inner edge an M9 strap has no via to M8
# for 1.5 um, between the last rail below the keep-out and the first SRAM strap. A rail position that
# crosses the keep-out clear of the SRAM and of its M8 straps gets its strap back across the keep-out, at
# the rail's width and net, so that it joins the rail strap on each side.
set joins {}
dict for {y spans} $rails {
    set net_name [lindex $spans 0 0]
    set spans [lsort -integer -index 1 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
        set left [lindex $spans [expr {$index - 1}] 2]
        set right [lindex $spans $index 1]
        if {$right <= $left || [lindex $spans $index 0] ne $net_name} continue
        set y0 [expr {$y - $rail_width / 2}]
        set y1 [expr {$y + $rail_width / 2}]
        if {![clear_of $left [expr {$y0 - $spacing}] $right [expr {$y1 + $spacing}] $obstacles]} continue
        lappend joins [list $net_name $left $y0 $right $y1]
    }
}

# vias of the joins
# Each M9 strap of the join's net over it takes the via array that the rails use under that strap.
proc rail_via {net_name} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[$box getBlockVia] getBottomLayer] ne $::m8} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[dict exists $::rails $y] && [lindex [dict get $::rails $y] 0 0] eq $net_name} { return [$box getBlockVia] }
        }
    }
    error "grid eco: no rail via to M9 on $net_name"
}
set added 0
set vias 0
foreach net_name {VDD VSS} {
    set via [rail_via $net_name]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set straps [boxes_on $net_name $m9]
    foreach join $joins {
        lassign $join join_net x0 y0 x1 y1
        if {$join_net ne $net_name} continue
        odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
        incr added
        # a strap wholly over the join, which had no via there
        # A strap across the join's meeting with a rail strap keeps the rail's via as it was: a second array there
        # would break the cut spacing, and its landing would stand out of the join's end wherever the rail strap
        # is not in view, which leaves M8 edges of 90 nm beside the rails' 50 nm gaps.
        foreach strap $straps {
            if {[$strap xMin] < $x0 || [$strap xMax] > $x1 || [$strap yMin] > $y0 || [$strap yMax] < $y1} continue
            odb::dbSBox_create $swire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
            incr vias
        }
    }
}
puts "grid eco: $added M8 joins across the SRAM keep-outs, $vias via arrays to M9"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 8_final
write_verilog [stage_file 8_final v]
