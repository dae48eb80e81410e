# Checks the kit-update ECO against its frozen start: no banned cell, the share of the start's unbanned
# standard cells that the ECO changed, and macros, pins, die and rows in place. Run by the router with
# BUILD_DIR at the ECO's folder, ECO_START at the frozen database (its DEF beside it is read) and KIT_DIR
# at the kit update's folder.
source flow/setup.tcl
set limit 0.08
set eco_def [stage_file 8_final def]
set start_def [file rootname $::env(ECO_START)].def
read_db [stage_file 8_final odb]
set block [ord::get_db_block]

set failed 0
proc fail {message} {
    puts "check: FAIL $message"
    set ::failed 1
}

set in [open $::env(KIT_DIR)/banned_cells.txt]
set banned [dict create]
foreach cell [split [read $in] \n] {
    if {$cell ne ""} { dict set banned $cell 1 }
}
close $in
if {![dict size $banned]} { fail "the banned cell list is empty" }

# banned cells in the ECO database
set found [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} { dict incr found $master }
}
set count [tcl::mathop::+ 0 {*}[dict values $found]]
puts "check: banned instances $count"
dict for {master number} $found { puts "check:   $master $number" }
if {$count} { fail "$count banned instances remain" }

# DEF sections as text: components by name, pins by name, and die and rows
proc read_def {path} {
    if {![file exists $path]} { error "no DEF $path" }
    set in [open $path]
    set text [read $in]
    close $in
    set def [dict create components {} pins {} outline {}]
    foreach {-> body} [regexp -inline {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text] {}
    foreach entry [split $body ";"] {
        set words [regexp -all -inline {\S+} $entry]
        if {[lindex $words 0] ne "-"} continue
        set at [lsearch -regexp $words {^(PLACED|FIXED|COVER|UNPLACED)$}]
        set location [expr {$at < 0 ? "" : [lrange $words $at [expr {$at + 5}]]}]
        dict set def components [lindex $words 1] [list [lindex $words 2] [lrange $location 2 3] [lindex $location 5]]
    }
    if {![dict size [dict get $def components]]} { error "no components in $path" }
    foreach {-> body} [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $text] {}
    foreach entry [split $body ";"] {
        set words [regexp -all -inline {\S+} $entry]
        if {[lindex $words 0] ne "-"} continue
        dict set def pins [lindex $words 1] $words
    }
    if {![dict size [dict get $def pins]]} { error "no pins in $path" }
    dict set def outline [concat [regexp -all -inline -line {^DIEAREA .*$} $text] [lsort [regexp -all -inline -line {^ROW .*$} $text]]]
    return $def
}
set start [read_def $start_def]
set eco [read_def $eco_def]

# classes by master, from the libraries in the database
proc kind {master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    if {[$cell isBlock]} { return macro }
    switch -- [$cell getType] {
        CORE_SPACER { return fill }
        CORE_WELLTAP { return tap }
        default { return logic }
    }
}

# changed cells of the start: removed, resized or moved. Logic cells and taps are matched by name. Fill
# and decap cells carry no name that matters and are matched by master and place.
set totals [dict create logic 0 fill 0 tap 0]
set changes [dict create logic 0 fill 0 tap 0]
set reasons [dict create removed 0 resized 0 moved 0]
set eco_places [dict create]
dict for {name entry} [dict get $eco components] {
    dict set eco_places $entry 1
}
set eco_components [dict get $eco components]
set kinds [dict create]
dict for {name entry} [dict get $start components] {
    lassign $entry master location orient
    if {[dict exists $banned $master]} continue
    if {![dict exists $kinds $master]} { dict set kinds $master [kind $master] }
    set kind [dict get $kinds $master]
    if {$kind eq "macro"} {
        if {![dict exists $eco_components $name] || [dict get $eco_components $name] ne $entry} {
            fail "macro $name moved or changed"
        }
        continue
    }
    dict incr totals $kind
    if {$kind eq "fill"} {
        if {![dict exists $eco_places $entry]} { dict incr changes fill }
        continue
    }
    if {![dict exists $eco_components $name]} {
        set reason removed
    } elseif {[lindex [dict get $eco_components $name] 0] ne $master} {
        set reason resized
    } elseif {[dict get $eco_components $name] ne $entry} {
        set reason moved
    } else {
        continue
    }
    dict incr changes $kind
    if {$kind eq "logic"} { dict incr reasons $reason }
}
foreach kind {logic fill tap} {
    if {![dict get $totals $kind]} {
        fail "no unbanned $kind cells in the start"
        continue
    }
    puts [format "check: %s cells changed %d of %d, %.2f%%" $kind [dict get $changes $kind] [dict get $totals $kind] \
        [expr {100.0 * [dict get $changes $kind] / [dict get $totals $kind]}]]
}
puts "check: logic cells removed [dict get $reasons removed], resized [dict get $reasons resized], moved [dict get $reasons moved]"
set added 0
dict for {name entry} $eco_components {
    if {![dict exists [dict get $start components] $name] && [kind [lindex $entry 0]] eq "logic"} { incr added }
}
puts "check: logic cells added $added"
if {[dict get $totals logic] && [dict get $changes logic] > $limit * [dict get $totals logic]} {
    fail [format "over %.0f%% of the unbanned logic cells changed" [expr {100 * $limit}]]
}
if {[dict get $changes tap]} { fail "[dict get $changes tap] tap cells changed" }

# pins, die and rows
set moved 0
dict for {name entry} [dict get $start pins] {
    if {![dict exists [dict get $eco pins] $name] || [dict get $eco pins $name] ne $entry} {
        if {!$moved} { puts "check: pin $name differs" }
        incr moved
    }
}
if {[dict size [dict get $eco pins]] != [dict size [dict get $start pins]]} {
    fail "[dict size [dict get $start pins]] pins in the start, [dict size [dict get $eco pins]] in the ECO"
}
puts "check: pins moved $moved of [dict size [dict get $start pins]]"
if {$moved} { fail "$moved pins moved" }
if {[dict get $start outline] ne [dict get $eco outline]} { fail "die or rows differ" }

puts [expr {$failed ? "check: FAIL" : "check: PASS"}]
