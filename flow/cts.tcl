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

    # A leaf that took SRAM pins as well as its flops rose to 149 ps of slew at SS, so each SRAM gets a
    # buffer of its own beside its pin, fed from the net that feeds the leaf's buffer.
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "[$sram getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$sram getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set pin_box [[$sram findITerm clk] getBBox]
    set clearance [ord::microns_to_dbu [expr {$::sram_halo + 1.0}]]
    set side [expr {[$sram getOrient] in {MY R180} ? 1 : -1}]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $side * $clearance - ($side < 0 ? [[$buffer getMaster] getWidth] : 0)}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "cts: [$sram getName] on its own buffer beside the leaf [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
}
detailed_placement

# scan chains in tree order
# Neighbours in a chain on different leaf buffers saw up to 40 ps of skew and derate between their clocks at
# the fast corner, and most QN to SI links took hold buffers. The flops of each domain are grouped by leaf
# net, the groups cut into bands from south to north by their centres and walked west to east, and the
# sequence is cut into chains of equal length. Only the links between groups then cross leaf buffers.
source flow/scan_chains.tcl
set domains [scan_domains]
set chains {}
foreach {port count} [list $::core_clock_port $::core_chains $::register_clock_port $::register_chains] {
    set groups [dict create]
    foreach flop [dict get $domains $port] {
        dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set total [llength [dict get $domains $port]]
    set centres {}
    dict for {leaf flops} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / [llength $flops]}]
        lappend centres [list $leaf $x $y [llength $flops]]
    }
    set sequence {}
    set band {}
    set taken 0
    set next_band 1
    foreach group [lsort -real -index 2 $centres] {
        lappend band $group
        incr taken [lindex $group 3]
        if {$taken >= $next_band * $total / $count || $taken == $total} {
            foreach member [lsort -real -index 1 $band] {
                foreach flop [lsort -integer -index 1 [dict get $groups [lindex $member 0]]] {
                    lappend sequence [lindex $flop 0]
                }
            }
            set band {}
            while {$next_band * $total / $count <= $taken && $next_band < $count} { incr next_band }
        }
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [lrange $sequence [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    }
    puts "scan: [dict size $groups] leaf nets under $port"
}
stitch_chains $chains
puts "scan: chains stitched again, [remove_idle_cells] idle cells removed"

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin 10
unset_dont_use $::hold_cells
port_hold_delay placement
repair_timing -hold -hold_margin $::hold_margin

# A delay cell on a long wire can exceed the slew limit. The buffers of that repair moved hold by up to
# 26 ps, so hold is repaired once more behind them.
repair_design
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_stages [stage_file 6_cts_stages txt]

save_stage 6_cts
