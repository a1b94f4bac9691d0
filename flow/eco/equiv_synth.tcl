source flow/common/setup.tcl

read_verilog $::env(EQUIV_SOURCE)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# the scan outputs are tied low in the RTL and left out of the proof
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
