set ::block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "table_xbar"}]
set ::build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::block"}]
set ::platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source flow/$::block/setup.tcl
source flow/$::block/floorplan.tcl
file mkdir $::build_dir

# the constraints and kit files of the configuration, from its make settings; the defaults are the
# platform's files and the block's own constraints
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set ::func_sdc [setting FUNC_SDC constraints/$::design.func.sdc]
set ::layer_rc [setting LAYER_RC $::platform_dir/setRC.tcl]
set ::banned_cells_file [setting BANNED_CELLS ""]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# technology and cells
read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $::threshold_flavours {
    read_lef [glob $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $::platform_dir/lef/$::sram_master.lef

# slow corner for setup, fast corner for hold; the SRAM has one typical view for both
define_corners SS FF
foreach corner {SS FF} {
    foreach flavour $::threshold_flavours {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
        }
    }
    read_liberty -corner $corner $::platform_dir/lib/NLDM/$::sram_master.lib
}

# cells kept out of repair: no scan twin, fractional drives, the clock gates and scan flops that only
# the netlist and the scan step place, and the clock inverters
# Repair at placement once rebuilt 233 hash cones around CKINVDCx20 inverters on nets of fanout two, which
# took a bin of the west band to 59%.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* CKINVDC*}

# cells that the kit bans are never used, not even by the stages that free some of the barred ones
proc banned_cells {} {
    if {$::banned_cells_file eq ""} { return {} }
    set in [open $::banned_cells_file]
    set cells [lsearch -all -inline -not [split [read $in] \n] {}]
    close $in
    if {![llength $cells]} { error "setup: $::banned_cells_file lists no cell" }
    return $cells
}
set ::banned [banned_cells]
if {[llength $::banned]} {
    set_dont_use [get_lib_cells -quiet [lmap cell $::banned { string cat */ $cell }]]
}
proc is_banned {master} {
    expr {[lsearch -exact $::banned $master] >= 0}
}

proc stage_file {name extension} {
    return [file join $::build_dir $name.$extension]
}

# The flow leaves scan_en free, so that shift paths get hold repair at the functional clock. Its setup
# paths at 1 GHz are not timed, because in shift they have 10 ns and in functional mode scan_en is 0.
proc read_constraints {} {
    set ::scan_en_free 1
    read_sdc $::func_sdc
    set_false_path -setup -from [get_ports $::scan_enable_port]
    source $::layer_rc
    set_wire_rc -clock -layer M5

    # the platform gives the supply straps no resistance; these are the extraction rules' values
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name} {
    read_db [stage_file $name odb]
    read_constraints
}

proc save_stage {name} {
    write_db [stage_file $name odb]
    write_def [stage_file $name def]
}

proc report_stages {file} {
    set_case_analysis 0 [get_ports $::scan_enable_port]
    set out [open $file w]
    foreach {stage patterns} $::stage_endpoints {
        set cells {}
        foreach pattern $patterns { lappend cells {*}[get_cells -quiet $pattern] }
        if {![llength $cells]} {
            puts $out "$stage: no cells match $patterns"
            continue
        }
        set paths [find_timing_paths -path_delay max -to $cells -group_path_count 1]
        foreach path $paths {
            puts $out [format "%-20s %8.1f ps  %s -> %s" $stage [expr {[$path slack] * 1e12}] \
                [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        }
    }
    close $out
    unset_case_analysis [get_ports $::scan_enable_port]
}

# Hold delay for the input ports that a configuration lists in ::port_hold_ports goes on the net behind each
# port's input buffer, ahead of any select that merges the port with a register, so that no hold cell
# stands on the register-to-register branch of that select. Each round puts one delay cell
# (::port_hold_cell) on every listed port whose worst hold slack is under ::port_hold_margin (ps), and
# estimates the parasitics again in the stage's way (placement or global_routing).
proc port_hold_delay {parasitics} {
    if {![info exists ::port_hold_ports]} { return }
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < $::port_hold_rounds} {incr round} {
        set inserted 0
        foreach port [get_ports $::port_hold_ports] {
            set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
            if {![llength $paths] || [[lindex $paths 0] slack] * 1e12 >= $::port_hold_margin} continue
            set name [get_full_name $port]
            set loads {}
            foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            set buffer [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
                error "port hold: $name does not end on a single input buffer"
            }
            set net [[$buffer findITerm Y] getNet]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_hold_cell \
                -buffer_name port_hold -net_name port_hold
            incr inserted
        }
        if {!$inserted} break
        incr added $inserted
        estimate_parasitics -$parasitics
    }
    puts "port hold: $added delay cells behind the input buffers of $::port_hold_ports"
}
