# run from the project root: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILES..
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# slow corner, three thresholds; the SRAM's view comes last because the first library sets the units
foreach vt {R L SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# DFFHQx4 and the latches have no scan twin, scan flops go in after the floorplan, and clock gates come only
# from the RTL's wrapper. The fractional drives are barred to ease routing, as in the kit's own flow.
# A configuration on the late kit release names the file of its banned cells, which synthesis never uses.
# The command takes one list.
set barred {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
if {[info exists env(BANNED_CELLS)] && $env(BANNED_CELLS) ne ""} {
    set in [open $env(BANNED_CELLS)]
    set banned [lsearch -all -inline -not [split [read $in] \n] {}]
    close $in
    if {![llength $banned]} { error "synthesis: $env(BANNED_CELLS) lists no cell" }
    lappend barred {*}$banned
}
set_dont_use $barred

# Every module keeps its borders, and every cell its module's path in its name, so that the floorplan can
# find a unit's cells by query. Optimising across the borders moved the mapping tables' read mux into the
# register port's logic, which then pulled 1,500 wires across the SRAM field.
set_keep_hierarchy -all
set_flatten_separator .
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$sources
link_design $top

# an instantiated clock gate must survive even where its enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v
