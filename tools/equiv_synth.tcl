# Synthesis with stages for the equivalence check

# Run the flow's synthesis script unchanged, with -stages added to its
# synthesize call, so that the stages describe the netlist that the flow took.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
