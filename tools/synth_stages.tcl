# A synthesis script run with its inner stages written out, for the equivalence check
# Words: STAGES_DIR SCRIPT [words of the script]

# The flow's stamp asks for a version, which a script cannot read. Any answer will do,
# because the equivalence rules start this run whenever the flow's netlist changes.
set stages [lindex $argv 0]
set script [lindex $argv 1]
if {$script eq "--version"} {
    puts "with stages"
    exit
}
set argv [lrange $argv 2 end]

# Stages of an older run would be read as hints too
file delete -force $stages

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages
}

source $script
