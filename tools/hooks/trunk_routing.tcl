# trunk nets keep to M6 and M7, and each net to a little over its own span, so that no branch detours onto M4
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach name $::trunk_nets {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    set_net_routing -layers M6-M7 -max_length [expr {1.2 * $span + 10.0}] $name
}

# branches of one level match in length
foreach level {l1 l2 l3} {
    set_net_routing -match_length 2 [lsearch -all -inline $::trunk_nets trunk_${level}_*]
}
