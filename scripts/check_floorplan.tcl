# Holds a layout and the flow's settings to the floorplan and scan targets. Run by the router with
# CHECK_STAGE=1_floorplan (utilization as synthesized) or a placed stage (the rest, scan chains included).
source flow/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_global_place"}]
read_db [stage_file $stage odb]
set block [ord::get_db_block]
set failures 0

proc fail {what} {
    puts "check: FAIL $what"
    incr ::failures
}

proc um {value} { ord::dbu_to_microns $value }

proc overlap {a b} {
    set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
    }
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "check: outline %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 2.38 || $aspect > 2.42} { fail "outline: aspect $aspect outside 2.38 to 2.42" }

# utilization as synthesized, at the floorplan
if {$stage eq "1_floorplan"} {
    set area 0.0
    foreach inst [concat $srams $cells] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set measured [expr {$area / ([$core dx] * double([$core dy]))}]
    puts [format "check: utilization %.2f%%" [expr {100 * $measured}]]
    if {abs($measured - $::utilization) > 0.005} { fail "utilization: [format %.4f $measured] against $::utilization" }
}

# SRAMs: unrotated, flush with a long core edge, pins facing a channel, with a keep-out
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set halo [ord::microns_to_dbu $::sram_halo]
if {[llength $srams] != [llength [concat $::north_banks $::south_banks]]} { fail "sram: [llength $srams] placed" }
foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    set orientation [$sram getOrient]
    if {$orientation ni {R0 MY MX R180}} { fail "sram: $name turned to $orientation" }
    set flush [ord::microns_to_dbu $::pin_pitch]
    if {[$core yMax] - [$box yMax] >= $flush && [$box yMin] != [$core yMin]} { fail "sram: $name is not flush with a long core edge" }
    regexp $::bank_pattern $name -> bank
    if {$bank in $::north_banks && [$core yMax] - [$box yMax] >= $flush} { fail "sram: bank $bank is not in the north row" }
    if {$bank in $::south_banks && [$box yMin] != [$core yMin]} { fail "sram: bank $bank is not in the south row" }

    # the pin edge is west for R0 and MX, east for MY and R180
    if {$orientation in {R0 MX}} {
        set reach [expr {[$box xMin] - [$core xMin]}]
        foreach other $srams {
            set other_box [$other getBBox]
            if {$other ne $sram && [$other_box yMin] == [$box yMin] && [$other_box xMax] <= [$box xMin]} {
                set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
            }
        }
    } else {
        set reach [expr {[$core xMax] - [$box xMax]}]
        foreach other $srams {
            set other_box [$other getBBox]
            if {$other ne $sram && [$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax]} {
                set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
            }
        }
    }
    if {[um $reach] < 0.9 * $::pin_channel} { fail "sram: pins of $name face [um $reach] um of channel" }

    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage $blockages {
        if {[$blockage xMin] <= [$keep_out xMin] && [$blockage yMin] <= [$keep_out yMin] && [$blockage xMax] >= [$keep_out xMax] && [$blockage yMax] >= [$keep_out yMax]} {
            set covered 1
        }
    }
    if {!$covered} { fail "sram: $name has no keep-out of $::sram_halo um" }
    foreach cell $cells {
        if {[$cell isPlaced] && [overlap [$cell getBBox] $keep_out] > 0} {
            fail "sram: [$cell getName] lies in the keep-out of $name"
            break
        }
    }
}

# ports on the west and east edges, on M4 and M6
set west {}
foreach pattern $::west_ports { foreach port [get_ports $pattern] { lappend west [get_full_name $port] } }
set east {}
foreach pattern $::east_ports { foreach port [get_ports $pattern] { lappend east [get_full_name $port] } }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
            if {[$shape xMin] == [$die xMin]} { set side west } elseif {[$shape xMax] == [$die xMax]} { set side east } else { set side other }
        }
    }
    if {![llength $layers]} { fail "ports: $name has no pin"; continue }
    foreach layer $layers {
        if {$layer ni $::pin_layers} { fail "ports: $name on $layer" }
    }
    if {$name in $west && $side ne "west"} { fail "ports: $name is on the $side edge, not west" }
    if {$name in $east && $side ne "east"} { fail "ports: $name is on the $side edge, not east" }
    if {$name ni $west && $name ni $east} { fail "ports: $name has no side in the settings" }
}

# routing layers of the settings, supply straps on M8 and M9 above the rails
foreach setting [list $::signal_layers $::clock_layers] {
    if {![regexp {^M(\d)-M(\d)$} $setting -> low high] || $low < 1 || $high > 7} {
        fail "layers: routing range $setting outside M1 to M7"
    }
}
foreach net_name [expr {$stage eq "1_floorplan" ? {} : {VDD VSS}}] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "supply: no net $net_name"; continue }
    set straps 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer in {M8 M9}} {
                incr straps
            } elseif {$layer in {M1 M2} && min([$shape dx], [$shape dy]) <= [ord::microns_to_dbu 0.02]} {
                continue
            } elseif {max([$shape dx], [$shape dy]) > [ord::microns_to_dbu 2.0]} {
                fail "supply: $net_name has a strap on $layer at [um [$shape xMin]] [um [$shape yMin]]"
            }
        }
    }
    if {!$straps} { fail "supply: $net_name has no M8 or M9 strap" }
    foreach sram $srams {
        set box [$sram getBBox]
        set across 0
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9" && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
                    set across 1
                }
            }
        }
        if {!$across} { fail "supply: no $net_name M9 strap across [$sram getName]" }
    }
}

# cell density in bins of about 10 um, over the room that SRAMs and keep-outs leave, up to detailed placement;
# later stages hold clock, repair and filler cells
if {$stage in {4_global_place 5_place}} {
    set bin [ord::microns_to_dbu 10.8]
    set worst 0.0
    set worst_at {}
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $bin} {
        for {set y [$core yMin]} {$y < [$core yMax]} {incr y $bin} {
            set box [odb::Rect]
            $box init $x $y [expr {min($x + $bin, [$core xMax])}] [expr {min($y + $bin, [$core yMax])}]
            set room [expr {double([$box dx]) * [$box dy]}]
            foreach blockage $blockages { set room [expr {$room - [overlap $box $blockage]}] }
            if {$room < 0.5 * $bin * $bin} continue
            set used 0.0
            foreach cell [$block getInsts] {
                if {![[$cell getMaster] isBlock]} { set used [expr {$used + [overlap $box [$cell getBBox]]}] }
            }
            if {$used / $room > $worst} {
                set worst [expr {$used / $room}]
                set worst_at [list [um $x] [um $y]]
            }
        }
    }
    puts [format "check: densest bin %.1f%% at %s" [expr {100 * $worst}] $worst_at]
    if {$worst > 0.55} { fail "density: [format %.3f $worst] at $worst_at over 0.55" }
}

if {$stage ne "1_floorplan"} {
    # scan chains, each link traced back through buffers to a scan_in port or a flop's QN
    proc source_of {net {inversions_name ""}} {
        if {$inversions_name ne ""} { upvar $inversions_name inversions }
        set inversions 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} { return "" }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return $inst }
            if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
            set net [[$inst findITerm A] getNet]
        }
        return ""
    }
    set next {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        set enable [source_of [[$inst findITerm SE] getNet] inversions]
        if {$enable ne $::scan_enable_port || $inversions % 2} { fail "scan: [$inst getName] SE comes from '$enable'" }
        set from [source_of [[$inst findITerm SI] getNet]]
        if {$from eq ""} { fail "scan: [$inst getName] SI has no source"; continue }
        if {[dict exists $next $from]} { fail "scan: [$inst getName] and another flop follow the same link" }
        dict set next $from $inst
    }
    set ends {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            dict set ends [source_of [$bterm getNet]] [$bterm getName]
        }
    }
    set chains {}
    set seen {}
    for {set index 0} {$index < $::core_chains + $::register_chains} {incr index} {
        set link "scan_in\[$index\]"
        set chain {}
        while {[dict exists $next $link] && [llength $chain] <= [llength $flops]} {
            set link [dict get $next $link]
            lappend chain $link
        }
        set end [expr {[dict exists $ends $link] ? [dict get $ends $link] : ""}]
        if {$end ne "scan_out\[$index\]"} { fail "scan: chain $index from scan_in\[$index\] ends at '$end'" }
        foreach flop $chain {
            dict incr seen [$flop getName]
            foreach pattern $::scan_exclude {
                if {[string match $pattern [$flop getName]]} { fail "scan: chain $index holds [$flop getName]" }
            }
        }
        lappend chains [llength $chain]
        puts "check: chain $index has [llength $chain] flops"
    }
    set core_lengths [lrange $chains 0 [expr {$::core_chains - 1}]]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$longest == 0 || ($longest - $shortest) > 0.05 * $longest} { fail "scan: core chains range from $shortest to $longest flops" }
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
            fail "scan: [$inst getName] is in no chain"
        }
        if {[dict exists $seen [$inst getName]] && [dict get $seen [$inst getName]] > 1} {
            fail "scan: [$inst getName] is in several chains"
        }
        if {[string match DFFHQN* [[$inst getMaster] getName]]} {
            set excluded 0
            foreach pattern $::scan_exclude {
                if {[string match $pattern [$inst getName]]} { set excluded 1 }
            }
            if {!$excluded} { fail "scan: [$inst getName] is not a scan flop" }
        }
    }
}

if {$failures} {
    puts "check: FAIL ($failures)"
} else {
    puts "check: PASS"
}
