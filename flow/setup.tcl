set ::block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "table_xbar"}]
set ::build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$::block"}]
set ::platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source flow/$::block/setup.tcl
source flow/$::block/floorplan.tcl
file mkdir $::build_dir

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

proc stage_file {name extension} {
    return [file join $::build_dir $name.$extension]
}

# The flow leaves scan_en free, so that shift paths get hold repair at the functional clock. Its setup
# paths at 1 GHz are not timed, because in shift they have 10 ns and in functional mode scan_en is 0.
proc read_constraints {} {
    set ::scan_en_free 1
    read_sdc constraints/$::design.func.sdc
    set_false_path -setup -from [get_ports $::scan_enable_port]
    source $::platform_dir/setRC.tcl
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
