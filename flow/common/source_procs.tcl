# Procedures of another stage's script

# Define only the procedures of a stage script
# The 1.0 stages' scripts hold their procedures beside their own steps; an ECO stage takes the
# procedures from them as they are, without running the steps, so that both use one copy.
proc source_procs {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*proc\s} $command]} {
            uplevel #0 $command
        }
        set command ""
    }
}
