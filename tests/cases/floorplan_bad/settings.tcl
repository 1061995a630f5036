# Partition settings with signals routed one layer too high
source [file join [file dirname [info script]] .. .. .. flow settings lra_channel.tcl]
set max_layer M7
