set ccl_mode bist
source [file join [file dirname [file normalize [info script]]] ccl.sdc]
