# Prints one row of runs/runs.csv for a build folder: RUN, COMMIT and BUILD_DIR come from the environment.
# Run by the router. Slack and routing figures come from the route stage's log, areas from the last stage.
source flow/setup.tcl

proc slurp {path} {
    if {![file exists $path]} { return "" }
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

set stage ""
foreach candidate {8_final 7_route 6_cts 5_place 4_global_place} {
    if {[file exists [stage_file $candidate odb]]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} { error "figures: no stage in $::build_dir" }
read_db [stage_file $stage odb]
set block [ord::get_db_block]

set log [slurp [file join $::build_dir route.log]]
set setup ""
set hold ""
set tns ""
set drc ""
set overflow ""
regexp {worst slack max (\S+)} $log -> setup
regexp {worst slack min (\S+)} $log -> hold
regexp {tns max (\S+)} $log -> tns
foreach {-> count} [regexp -all -inline {Number of violations = (\d+)} $log] { set drc $count }
foreach {-> edges} [regexp -all -inline {GRT-9010\] (\d+) gcell edges exceed} $log] { set overflow $edges }
if {$overflow ne "" && [regexp {all have free tracks} [lindex [regexp -all -inline {GRT-9010\][^\n]*} $log] end]]} {
    set overflow 0
}

set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "figures: %s,%s,%s,%s,%s,%s,%s,%s,%.1f,%.1f,%d,%d,%.1f" $::env(RUN) $::env(COMMIT) $stage \
    $setup $tns $hold $overflow $drc $core_area $cell_area $cells $hold_cells $hold_area]
