source flow/setup.tcl
set start $::env(ECO_START)
set kit_dir $::env(KIT_DIR)

# Estimates on global routes read setup about 7 ps under extraction on this block.
set setup_margin 5

read_db $start
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# late kit release
source $kit_dir/layer_rc.tcl
set_wire_rc -clock -layer M5
set in [open $kit_dir/banned_cells.txt]
set banned [lsearch -all -inline -not [split [read $in] \n] {}]
close $in
set banned_loaded [get_lib_cells -quiet [lmap cell $banned { string cat */ $cell }]]
set_dont_use $banned_loaded

proc banned {master} {
    expr {[lsearch -exact $::banned $master] >= 0}
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

# placement of the start, to tell which cells the ECO changed
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set frozen [snapshot]

remove_fillers
global_route -start_incremental

# drive-1 SLVT cells become the same cell in LVT, whose footprint and pins are identical
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*x1_ASAP7_75t_)SL$} $name -> stem]} continue
    if {![$inst swapMaster [master ${stem}L]]} { error "eco: [$inst getName] refused ${stem}L" }
    incr swapped
}

# Three-group AOI and OAI cells are split into an input stage that merges two groups into one signal
# (mid) and a two-group output stage with the cell's own name. Each pin map takes new pins to old ones.
set splits {
    AOI211 {AOI21x1 {A1 A1 A2 A2 B mid Y Y} OR2x2 {A B B C Y mid}}
    AOI221 {AOI21x1 {A1 A1 A2 A2 B mid Y Y} AO21x1 {A1 B1 A2 B2 B C Y mid}}
    AOI222 {AOI21x1 {A1 A1 A2 A2 B mid Y Y} AO22x1 {A1 B1 A2 B2 B1 C1 B2 C2 Y mid}}
    OAI211 {OAI21x1 {A1 A1 A2 A2 B mid Y Y} AND2x2 {A B B C Y mid}}
    OAI221 {OAI21x1 {A1 A1 A2 A2 B mid Y Y} OA21x2 {A1 B1 A2 B2 B C Y mid}}
    OAI222 {OAI21x1 {A1 A1 A2 A2 B mid Y Y} OA22x2 {A1 B1 A2 B2 B1 C1 B2 C2 Y mid}}
    AOI322 {INVx1 {A mid Y Y} AO322x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2 Y mid}}
    AOI331 {INVx1 {A mid Y Y} AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1 Y mid}}
    AOI332 {INVx1 {A mid Y Y} AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y mid}}
    AOI333 {INVx1 {A mid Y Y} AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y mid}}
    OAI331 {INVx1 {A mid Y Y} OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 Y mid}}
    OAI332 {INVx1 {A mid Y Y} OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y mid}}
    OAI333 {INVx1 {A mid Y Y} OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y mid}}
}

proc split_cell {inst function} {
    set block [ord::get_db_block]
    set name [$inst getName]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    if {$flavour eq "SL"} { set flavour L }
    lassign [$inst getLocation] x y
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    lassign [dict get $::splits $function] output_cell output_pins input_cell input_pins
    odb::dbInst_destroy $inst
    dict set nets mid [odb::dbNet_create $block ${name}_mid]
    foreach {cell pins suffix} [list $output_cell $output_pins "" $input_cell $input_pins _in] {
        set new [odb::dbInst_create $block [master ${cell}_ASAP7_75t_$flavour] $name$suffix]
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        foreach {pin from} $pins {
            [$new findITerm $pin] connect [dict get $nets $from]
        }
    }
}

set split 0
foreach inst [$block getInsts] {
    if {![regexp {^((AOI|OAI)[0-9]{3})} [[$inst getMaster] getName] -> function]} continue
    if {![dict exists $splits $function]} { error "eco: no split for [[$inst getMaster] getName]" }
    split_cell $inst $function
    incr split
}
global_connect
puts "eco: $swapped drive-1 SLVT cells swapped to LVT, $split three-group cells split"

# repair at the new capacitance, on the routed design's global routes
estimate_parasitics -global_routing
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup repair may only size up and buffer. Left free, it also resized about 2,600 cells that met, most of
# them down or to another threshold, for area.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal
unset_dont_use $::hold_cells
repair_timing -hold -hold_margin $::hold_margin

# Cells that a round left alone are locked, so that legalization moves only new and resized ones. A
# master of identical pins in the same place keeps its wires, so the LVT swaps need none. Every other
# changed cell has its nets routed again.
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc settle {before} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement

    set nets [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] old_master x y orient
            if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient] &&
                ($old_master eq $master || [pin_shapes [master $old_master]] eq [pin_shapes [$inst getMaster]])} continue
        }
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $changed cells placed anew or resized, [dict size $nets] nets to route again"
    global_route -end_incremental
}
settle $frozen

estimate_parasitics -global_routing
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_stages [stage_file eco_stages txt]

detailed_route -output_drc [stage_file eco_route_drc rpt] -verbose 0

# further rounds on the routed wires, extracted with the new rules, until they hold every limit there
# Global-route estimates missed three long nets of the key crossbar that extraction put at up to 395 ps of
# slew against the 320 ps limit, and a net routed again in such a round can break a limit anew. Slew is
# repaired to 10 % under its limit, since one repaired without a margin met sign-off's by 0.07 ps. Repair
# here may also swap a cell to a faster threshold, because the entry queue's count path, 26 cells deep,
# stayed 9 ps short with sizing and buffers alone.
proc extract_with_rules {name} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef [stage_file $name spef]
    read_spef [stage_file $name spef]
}

proc violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set count [regexp -all {VIOLATED} $text]
    if {[sta::worst_slack_cmd max] < 0} { incr count }
    if {[sta::worst_slack_cmd min] < 0} { incr count }
    return $count
}

set round 1
while 1 {
    extract_with_rules 8_final
    set open [violations]
    puts "eco: round $round on extracted wires, $open limits broken"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    if {!$open} break
    if {$round == 4} {
        report_checks -path_delay max -fields {slew cap fanout} -digits 1
        report_check_types -max_slew -max_capacitance -violators
        error "eco: $open limits still broken after [expr {$round - 1}] rounds on extracted wires"
    }
    set routed [snapshot]
    global_route -start_incremental
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin 0
    settle $routed
    detailed_route -output_drc [stage_file eco_route_drc rpt] -verbose 0
    incr round
}

# fill and decap without the banned ones
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(FILLER|DECAPx)} $name] && [regsub {^.*_ASAP7_75t_} $name {}] in $::threshold_flavours && ![banned $name]} {
            lappend fillers $name
        }
    }
}
filler_placement $fillers
global_connect
check_placement

save_stage 8_final
write_verilog [stage_file 8_final v]
