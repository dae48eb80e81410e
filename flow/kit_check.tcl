# Extracts a routed DEF with the platform's rules and with the kit update's, and checks that nets on M1 to
# M5 gain the update's 10 % of capacitance and nets on M6 and M7 do not. Run by the router with
# PLATFORM_DIR, KIT_DIR, DEF and OUT_DIR set.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set def $::env(DEF)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set scale 1.1

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $def

foreach {name rules} [list platform $platform/rcx_patterns.rules kit $kit_dir/rcx_patterns.rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/$name.spef
}

# total capacitance of each net, by its name in the map
proc net_caps {path} {
    set in [open $path]
    set names [dict create]
    set caps [dict create]
    while {[gets $in line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index $name
        } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key cap]} {
            if {[dict exists $names $key]} { set key [dict get $names $key] }
            dict set caps [string map {\\ {}} $key] $cap
        }
    }
    close $in
    return $caps
}
set before [net_caps $out_dir/platform.spef]
set after [net_caps $out_dir/kit.spef]

# wire length of each net on M6 and M7 and below, from the DEF's routes
set in [open $def]
set lengths [dict create]
set section 0
set name ""
while {[gets $in line] >= 0} {
    if {!$section} {
        set section [regexp {^NETS } $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
        set name [string map {\\ {}} $net]
        dict set lengths $name {0 0}
    }
    if {![regexp {(?:ROUTED|NEW) (M\d) \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> layer x1 y1 x2 y2]} continue
    if {$x2 eq "*"} { set x2 $x1 }
    if {$y2 eq "*"} { set y2 $y1 }
    if {![string is integer -strict $x2] || ![string is integer -strict $y2]} continue
    lassign [dict get $lengths $name] low high
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$layer in {M6 M7}} { incr high $length } else { incr low $length }
    dict set lengths $name [list $low $high]
}
close $in

# ratios of the nets that run on one group of layers alone, or nearly
set failed 0
foreach group {low high} {
    set ratios {}
    dict for {name split} $lengths {
        lassign $split low high
        if {$low + $high == 0} continue
        set share [expr {double($high) / ($low + $high)}]
        if {($group eq "low" && $share > 0) || ($group eq "high" && $share < 0.9)} continue
        if {![dict exists $before $name] || ![dict exists $after $name] || [dict get $before $name] <= 0} continue
        lappend ratios [expr {[dict get $after $name] / [dict get $before $name]}]
    }
    if {[llength $ratios] < 10} {
        puts "check: FAIL only [llength $ratios] nets found on the $group layers"
        set failed 1
        continue
    }
    set ratios [lsort -real $ratios]
    set count [llength $ratios]
    set median [lindex $ratios [expr {$count / 2}]]
    set low_end [lindex $ratios [expr {$count / 100}]]
    set high_end [lindex $ratios [expr {$count - 1 - $count / 100}]]
    puts [format "check: %s nets %d, capacitance ratio median %.4f, 1%% %.4f, 99%% %.4f" \
        [expr {$group eq "low" ? "M1 to M5" : "M6 and M7 (90% or more)"}] $count $median $low_end $high_end]
    if {$group eq "low" && (abs($median - $scale) > 0.005 || $low_end < $scale - 0.02 || $high_end > $scale + 0.02)} {
        puts "check: FAIL nets on M1 to M5 do not gain [expr {round(100 * ($scale - 1))}]%"
        set failed 1
    }
    if {$group eq "high" && $median > 1.0 + ($scale - 1.0) / 4} {
        puts "check: FAIL nets on M6 and M7 gain as much as those below"
        set failed 1
    }
}
puts [expr {$failed ? "check: FAIL" : "check: PASS"}]
