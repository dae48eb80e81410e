# Counts the cells of the super-low threshold flavour in a layout. Taps, fillers and decaps carry no logic
# and are left out of both counts. A configuration on the late kit release also has every instance of a
# banned cell counted, fill and decaps included, and none may stand. Run by the router with CHECK_STAGE set
# to a stage name.
source flow/setup.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_final"}]
read_db [stage_file $stage odb]

set limit 0.32
set cells 0
set slvt 0
set banned_found 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_banned [$master getName]]} { incr banned_found }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

if {!$cells} {
    puts "check: FAIL no cells in $stage"
    exit 1
}
set share [expr {double($slvt) / $cells}]
set failed 0
puts [format "check: SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $share}]]
if {$share > $limit} {
    puts [format "check: FAIL SLVT share over %.0f%%" [expr {100 * $limit}]]
    set failed 1
}
if {[llength $::banned]} {
    puts "check: banned instances $banned_found, of [llength $::banned] banned cells"
    if {$banned_found} {
        puts "check: FAIL $banned_found instances of banned cells"
        set failed 1
    }
}
if {!$failed} {
    puts "check: PASS"
}
