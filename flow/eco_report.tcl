# ECO stage on the routed layout, fifth session: extraction of the result
# Reads 5_4_eco.odb back in a session without jemalloc, as the finish stage will, and
# extracts it for the closing summary.

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_4_eco.odb
eco_extract repaired
eco_constrain
eco_summary "after the ECO"
