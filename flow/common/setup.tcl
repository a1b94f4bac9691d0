set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

proc vt_tag {flavour} {
    return [dict get {LVT L RVT R SLVT SL} $flavour]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc run_hook {name} {
    set hook tools/hooks/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
    read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
}
foreach lef [split [string trim [setting EXTRA_LEFS]]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}

# slow corner for setup, slow and fast for hold; a timing view takes one corner alone
set corners [string tolower [setting VIEW_CORNER {ss ff}]]
define_corners {*}$corners
foreach corner $corners {
    set process [string toupper $corner]
    foreach flavour $::env(VT_FLAVOURS) {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    foreach lib [split [string trim [setting EXTRA_LIBS_$process]]] {
        if {$lib ne ""} {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)

    # the flow times scan paths in the functional mode too, so that shift paths get hold repair
    foreach port [setting FLOW_FREE_PORTS] {
        unset_case_analysis [get_ports $port]
    }

    # shift inputs run at the 10 ns shift clock, so their setup is left to the shift mode of sign-off
    set shift_inputs [string trim [setting FLOW_SHIFT_INPUTS]]
    if {$shift_inputs ne ""} {
        set_false_path -setup -from [get_ports $shift_inputs]
    }
}

proc setup_design {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    run_hook after_constraints
}

proc load_stage {odb} {
    read_db $odb
    read_constraints
    setup_design
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc report_stage {name} {
    set file $::reports/$name.rpt
    report_worst_slack -max -digits 1 > $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
    report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $file
    report_checks -path_delay min -digits 1 >> $file
}
