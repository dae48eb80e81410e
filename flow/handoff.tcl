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

proc lef_microns {dbu} {
    set text [format %.4f [ord::dbu_to_microns $dbu]]
    return [string trimright [string trimright $text 0] .]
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

        # supply pins
        # The chip may land its bumps anywhere over the block, so every M9 strap is a pin of its net over its
        # whole length, and M9 is blocked only between the straps.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set strap_spans {}
        foreach net_name {VDD VSS} {
            set rects {}
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                    if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
                        error "handoff: an M9 shape of $net_name does not run the die's height"
                    }
                    lappend rects [list [$box xMin] "        RECT  [lef_microns [$box xMin]] [lef_microns [$box yMin]] [lef_microns [$box xMax]] [lef_microns [$box yMax]] ;"]
                    lappend strap_spans [list [$box xMin] [$box xMax]]
                }
            }
            if {![llength $rects]} { error "handoff: no M9 strap of $net_name" }
            set port "      LAYER M9 ;\n[join [lmap rect [lsort -integer -index 0 -unique $rects] { lindex $rect 1 }] \n]"
            if {![regsub "(\n  PIN $net_name\n\[^\n\]*\n\[^\n\]*\n    PORT\n).*?(\n    END\n  END $net_name\n)" $text "\\1$port\\2" text]} {
                error "handoff: no port of $net_name in the LEF"
            }
        }
        set openings {}
        set left [$die xMin]
        foreach span [lsort -integer -index 0 [lsort -unique $strap_spans]] {
            lassign $span x0 x1
            if {$x0 > $left} { lappend openings "     RECT  [lef_microns $left] [lef_microns [$die yMin]] [lef_microns $x0] [lef_microns [$die yMax]] ;" }
            set left [expr {max($left, $x1)}]
        }
        if {$left < [$die xMax]} { lappend openings "     RECT  [lef_microns $left] [lef_microns [$die yMin]] [lef_microns [$die xMax]] [lef_microns [$die yMax]] ;" }
        if {![regsub "(\n    LAYER M9 ;\n)     RECT \[^\n\]*;(\n  END\n)" $text "\\1[join $openings \n]\\2" text]} {
            error "handoff: no M9 obstruction in the LEF"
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
