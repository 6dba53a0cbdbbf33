source [file join [file dirname [info script]] sram_vias.tcl]
source [file join [file dirname [info script]] north_margin.tcl]
