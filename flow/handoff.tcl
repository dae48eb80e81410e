set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "table_xbar"}]
source flow/$block/setup.tcl
# the views carry the design's name, whatever the configuration that built it
set design $::design
set sdc_files [dict create \
    func [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/$design.func.sdc"}] \
    shift [expr {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne "" ? $::env(SHIFT_SDC) : "constraints/$design.shift.sdc"}]]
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
        # Every layer in use is blocked over the whole die, so that chip wiring keeps off the block, as the
        # integration notes require; shape by shape, a quarter of M5 and a third of M7 stayed open. The block
        # may be mirrored about either axis, never rotated.
        write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
        set file [open $out_dir/$design.lef]
        set text [read $file]
        close $file
        if {![regsub {\n(\s*)(SIZE [^\n]*;)\n} $text "\n\\1ORIGIN 0 0 ;\n\\1\\2\n\\1SYMMETRY X Y ;\n" text]} {
            error "handoff: no SIZE line in the LEF"
        }
        set file [open $out_dir/$design.lef w]
        puts -nonewline $file $text
        close $file
    }
    sdc {
        # the written copy resolves the helpers that the project's constraints source
        set mode $::env(MODE)
        read_corner SS
        read_sdc [dict get $sdc_files $mode]
        write_sdc -no_timestamp $out_dir/$design.$mode.sdc
    }
    liberty {
        # One corner is loaded a session, because with several the fast view takes the slow clock-to-output.
        # The ports' driving cell is left out, because write_timing_model would add its delay to every arc.
        set corner $::env(CORNER)
        read_corner $corner
        set sdc $out_dir/liberty_$corner.sdc
        set file [open $sdc w]
        puts $file [sdc_without_drivers [dict get $sdc_files func]]
        close $file
        read_sdc $sdc
        read_spef $out_dir/$design.$corner.spef
        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name ${block}_$corner -cell_name $design $out_dir/$design.$corner.lib

        # the model's area is the sum of its cells; the chip needs the die's
        set die [[ord::get_db_block] getDieArea]
        set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
        set file [open $out_dir/$design.$corner.lib]
        set text [read $file]
        close $file
        if {[regsub -all {(\n\s*area\s*:\s*)[0-9.]+;} $text "\\1$area;" text] != 1} {
            error "handoff: the timing model has no single area line"
        }
        set file [open $out_dir/$design.$corner.lib w]
        puts -nonewline $file $text
        close $file
    }
    default {
        error "handoff: unknown view $view"
    }
}
