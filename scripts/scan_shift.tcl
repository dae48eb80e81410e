# tclsh scripts/scan_shift.tcl NETLIST CHAIN_LOG OUT_DIR TOP
# Writes the file list of the scan shift simulation: the kit's combinational models and the project's
# sequential ones in each threshold flavour, the SRAM model, the netlist and the testbench, with the chain
# lengths that the layout check printed.
lassign $argv netlist chain_log out top
if {$top eq ""} { error "scan shift: no top module given" }
set platform $env(PLATFORM_DIR)
file mkdir $out

proc slurp {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

proc spill {path text} {
    set out [open $path w]
    puts -nonewline $out $text
    close $out
}

# chain lengths, in chain order
set lengths {}
foreach line [split [slurp $chain_log] "\n"] {
    if {[regexp {^check: chain (\d+) has (\d+) flops} $line -> chain count]} {
        if {$chain != [llength $lengths]} { error "scan shift: chain $chain out of order in $chain_log" }
        lappend lengths $count
    }
}
if {![llength $lengths]} { error "scan shift: no chain lengths in $chain_log" }
spill $out/scan_lengths.svh "localparam int CHAINS = [llength $lengths];\nlocalparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};\n"

# The kit's sequential models are left out, and its physical cells come from its empty modules.
set models {}
foreach pattern {asap7sc7p5t_AO_RVT_*.v asap7sc7p5t_INVBUF_RVT_*.v asap7sc7p5t_OA_RVT_*.v asap7sc7p5t_SIMPLE_RVT_*.v empty.v} {
    set found [glob -nocomplain $platform/verilog/stdcell/$pattern]
    if {[llength $found] != 1} { error "scan shift: [llength $found] files match $pattern" }
    lappend models {*}$found
}
lappend models scripts/scan_cells.v
set text [join [lmap path $models { slurp $path }] "\n"]
set files {}
foreach flavour {R L SL} {
    spill $out/cells_$flavour.v [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
    lappend files $out/cells_$flavour.v
}

lappend files $platform/verilog/fakeram_256x64.v $netlist scripts/scan_shift_tb.sv
spill $out/files.f "+incdir+$out\n+define+DUT_TOP=$top\n[join $files \n]\n"
puts "scan shift: [llength $lengths] chains of [join $lengths { }] flops"
