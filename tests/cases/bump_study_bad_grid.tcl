# A bad input for the bump shift study: bank 0's VSS stacks from its M4 stripes kept on the lowest stripe only,
# so that the bank's whole ground current crosses a few single cuts. Run by the router with BUILD_DIR at a copy's
# folder and GRID_START at a released final database.
source flow/setup.tcl
read_db $::env(GRID_START)
set block [ord::get_db_block]
set bank [$block findInst {gen_bank[0].u_bank.u_sram.u_ram}]
if {$bank eq "NULL"} { error "bad grid: no bank 0" }
set box [$bank getBBox]

set stacks {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach via [$swire getWires] {
        if {![$via isVia] || [$via getTechVia] eq "NULL" || [[$via getTechVia] getName] ne "VIA45"} continue
        if {[$via xMin] < [$box xMin] || [$via xMax] > [$box xMax] || [$via yMin] < [$box yMin] || [$via yMax] > [$box yMax]} continue
        lappend stacks [list [$via yMin] $via]
    }
}
set lowest [lindex [lsort -integer -index 0 $stacks] 0 0]
set removed 0
foreach stack $stacks {
    if {[lindex $stack 0] == $lowest} continue
    odb::dbSBox_destroy [lindex $stack 1]
    incr removed
}
puts "bad grid: $removed of [llength $stacks] VSS cuts from bank 0's M4 stripes removed"
write_def [file join $::build_dir 8_final.def]
