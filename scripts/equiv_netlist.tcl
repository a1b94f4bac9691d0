# writes the copy of a placed netlist that the equivalence check reads against the synthesized netlist; the check
# holds scan_en low, so the scan path is unread in it, and two parts of that path are changed in the copy alone:
# - the RTL ties the scan outputs low and the chains drive them here, so they leave the ports on both sides
#   (scripts/equiv_golden.py takes them off the synthesized netlist);
# - each lockup latch of the scan stitch (flow/common/scan_stitch.tcl) has no partner in the synthesized netlist, so
#   its loads take its input net and the latch goes; the copy stops with an error unless every load that the latch
#   reaches, through buffers and inverters, is a scan flop's SI pin, which scan_en low leaves unread.
# The chains with their latches are checked on the final netlist by scripts/scan_shift_sim.py.
read_db $::env(EQUIV_SOURCE)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# every end that a net reaches through buffers and inverters, as a list of {instance pin} pairs and port names
proc net_ends {net} {
    set ends {}
    foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set ends [concat $ends [net_ends [$out getNet]]]
                }
            }
        } else {
            lappend ends [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
    return $ends
}

set bypassed 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        puts "ERROR: lockup latch [$inst getName] has an open D or Q"
        exit 1
    }
    foreach end [net_ends $output] {
        lassign $end name pin
        if {$name eq "port" || $pin ne "SI"} {
            puts "ERROR: lockup latch [$inst getName] reaches $name $pin, not a scan flop's SI pin"
            exit 1
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
}
puts "equivalence copy: scan outputs taken off, $bypassed lockup latches bypassed"
write_verilog $::env(EQUIV_NETLIST)
