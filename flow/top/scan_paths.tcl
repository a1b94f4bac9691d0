# the flow leaves scan_en free, so a chain that passes from one clock tree to the next through a lock-up latch
# would be timed between asynchronous clocks; in shift mode both trees carry scan_clk, and only that mode times it
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_false_path -through $lockup_outputs
}
