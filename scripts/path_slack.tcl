# Setup slack at SS of the paths between two groups of cells, on sign-off's extraction of the final layout.
# Run by the router with SIGNOFF_OUT at the sign-off run's folder and PATHS holding name, from and to patterns
# in threes.
source flow/setup.tcl
read_db [stage_file 8_final odb]
set ::clock_tree_built 1
read_constraints
set spef [file join $::env(SIGNOFF_OUT) parasitics SS.spef]
if {![file exists $spef]} { error "path slack: no $spef" }
read_spef -corner SS $spef
set_case_analysis 0 [get_ports $::scan_enable_port]

puts [format "path: %-24s %8.1f ps" worst [expr {[sta::worst_slack_cmd max] * 1e12}]]
foreach {name from to} $::env(PATHS) {
    set sources [get_cells -quiet $from]
    set sinks [get_cells -quiet $to]
    if {![llength $sources] || ![llength $sinks]} { error "path slack: $name matches no cells" }
    set path [lindex [find_timing_paths -path_delay max -corner SS -from $sources -to $sinks -group_path_count 1] 0]
    if {$path eq ""} { error "path slack: no path for $name" }
    puts [format "path: %-24s %8.1f ps  %s -> %s" $name [expr {[$path slack] * 1e12}] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
