source flow/setup.tcl
load_stage 7_route

# fill and decap cells of the flavours in use; on the late kit release, those of them that it bans are left out
set fillers [concat {*}[lmap flavour $::threshold_flavours { list "FILLER*_ASAP7_75t_$flavour" "DECAPx*_ASAP7_75t_$flavour" }]]
if {[llength $::banned]} {
    set allowed {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            foreach pattern $fillers {
                if {[string match $pattern $name] && ![is_banned $name]} { lappend allowed $name }
            }
        }
    }
    set fillers [lsort -unique $allowed]
}
filler_placement $fillers
global_connect
check_placement

save_stage 8_final
write_verilog [stage_file 8_final v]
