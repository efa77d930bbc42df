set ccl_mode shift
source [file join [file dirname [file normalize [info script]]] ccl.sdc]
