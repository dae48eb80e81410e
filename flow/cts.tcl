source flow/setup.tcl
load_stage 5_place

set block [ord::get_db_block]

# SRAM clock pins leave the tree builder, which would give them a macro tree of their own, and are hung on
# the register tree's nearest leaf net afterwards, so that SRAMs and flops see the same latency.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer -max_skew $::clock_max_skew

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf nets of the SRAMs' own ungated tree: driven by a tree buffer, loading flops, and reached from the
# SRAM's former clock net through buffers alone
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

dict for {sram root} $sram_clocks {
    set best ""
    set best_distance 0
    lassign [centre [[$sram findITerm clk] getBBox]] x y
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
        }
        if {$driver eq "" || !$flops || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[tree_root $net] ne [tree_root $root]} continue
        lassign [centre [$driver getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf of [$root getName] near [$sram getName]" }
    [$sram findITerm clk] connect $best
    puts "cts: [$sram getName] on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_stages [stage_file 6_cts_stages txt]

save_stage 6_cts
