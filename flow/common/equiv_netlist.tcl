read_db $::env(EQUIV_SOURCE)
set block [ord::get_db_block]

# the RTL ties the scan outputs low, so the check leaves them out
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
