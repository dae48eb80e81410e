set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "table_xbar"}]
source flow/$block/setup.tcl
set build_dir $::env(BUILD_DIR)
set out_dir $::env(HANDOFF_DIR)
set view $::env(VIEW)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

read_db $build_dir/8_final.odb

proc read_corner {corner} {
    foreach flavour $::threshold_flavours {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
        }
    }
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$::sram_master.lib
}

# Reads an SDC with the files that it sources from the project inlined, and without set_driving_cell.
proc sdc_without_drivers {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            continue
        }
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
            lappend lines [sdc_without_drivers $included]
            continue
        }
        lappend lines $line
    }
    close $file
    return [join $lines \n]
}

set ::clock_tree_built 1
switch $view {
    lef {
        write_abstract_lef $out_dir/$block.lef
    }
    sdc {
        # the written copy resolves the helpers that the project's constraints source
        set mode $::env(MODE)
        read_corner SS
        read_sdc constraints/$block.$mode.sdc
        write_sdc -no_timestamp $out_dir/$block.$mode.sdc
    }
    liberty {
        # One corner is loaded a session, because with several the fast view takes the slow clock-to-output.
        # The ports' driving cell is left out, because write_timing_model would add its delay to every arc.
        set corner $::env(CORNER)
        read_corner $corner
        set sdc $out_dir/liberty_$corner.sdc
        set file [open $sdc w]
        puts $file [sdc_without_drivers constraints/$block.func.sdc]
        close $file
        read_sdc $sdc
        read_spef $out_dir/$block.$corner.spef
        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/$block.$corner.lib
    }
    default {
        error "handoff: unknown view $view"
    }
}
