set ccl_mode func
source [file join [file dirname [file normalize [info script]]] ccl.sdc]
