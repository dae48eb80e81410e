# port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops of each clock port, as {inst x y}
proc scan_domains {} {
    set domains [dict create $::core_clock_port {} $::register_clock_port {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $port]} {
            error "scan: [$inst getName] is clocked from '$port'"
        }
        dict lappend domains $port [list $inst {*}[centre $inst]]
    }
    return $domains
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Links each chain from its scan_in port through the flops' QN to the buffer before its scan_out port. The
# RTL ties scan_out low, so on the first stitch the tie cell gives way to a buffer.
proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set index 0
    foreach chain $chains {
        set previous [port_net "scan_in\[$index\]"]
        foreach flop $chain {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # walk back from the port through buffers to the cell whose input the chain's last QN feeds
        set net [port_net "scan_out\[$index\]"]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [driver_of $net]
            if {$driver eq ""} { error "scan: scan_out\[$index\] has no driver" }
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                odb::dbInst_destroy $inst
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
                [$inst findITerm Y] connect $net
                set input [$inst findITerm A]
                break
            }
            set upstream [driver_of [$input getNet]]
            if {$upstream eq "" || ![string match {BUF*} [[[$upstream getInst] getMaster] getName]]} break

            # A buffer whose output also feeds other cells serves the function as well, since repair may buffer
            # the last flop's output for both its logic and the chain. The chain joins below it: moving that
            # buffer's input to a new last flop once sent another register's value to reg_rdata[31].
            set shared [$input getNet]
            if {[llength [$shared getITerms]] + [llength [$shared getBTerms]] > 2} break
            set net [$input getNet]
        }
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        incr index
    }
}

# buffers and ties that a new stitch left without loads
proc remove_idle_cells {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} continue
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                incr removed
                set again 1
            }
        }
    }
    return $removed
}
