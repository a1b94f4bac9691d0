# synth.tcl runs unchanged, so the flow's stamp of it holds; SYNTH_LIKE names the choices of an earlier run
# that its synthesize then follows
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    rename synthesize flow_synthesize
    proc synthesize {args} {
        flow_synthesize {*}$args -like $::env(SYNTH_LIKE)
    }
}
source [file join [file dirname [info script]] synth.tcl]
report_choices > $::env(SYNTH_REPORTS)/synth_choices.txt
