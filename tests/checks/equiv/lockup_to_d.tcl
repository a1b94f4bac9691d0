# self-test input of scripts/equiv_netlist.tcl: a copy of a placed layout in which the first lockup latch of the scan
# stitch also drives a register's D pin, which the equivalence copy must refuse to bypass
read_db $::env(EQUIV_SOURCE)
set block [ord::get_db_block]
set latch ""
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        set latch $inst
        break
    }
}
if {$latch eq ""} {
    puts "ERROR: no lockup latch in $::env(EQUIV_SOURCE)"
    exit 1
}
set output [[$latch findITerm Q] getNet]
foreach inst [$block getInsts] {
    set d [$inst findITerm D]
    if {$d ne "NULL" && $inst ne $latch && [$inst findITerm SI] ne "NULL"} {
        $d disconnect
        $d connect $output
        puts "lockup self-test: [$latch getName] now drives [$inst getName]/D"
        break
    }
}
write_db $::env(BAD_ODB)
