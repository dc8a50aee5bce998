# Top steps after global placement

# Keep port registers beside their pins
source [file join [file dirname [info script]] port_registers.tcl]

# Stitch the top's own chains on the final places
source [file join [file dirname [info script]] scan_stitch.tcl]
