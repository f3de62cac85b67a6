# ECO stage on the routed layout, first session: extraction
# Extracts the route stage's filled database and reports its timing on those parasitics at
# both corners. The database itself is not written here (see eco_extract in
# flow/eco_procs.tcl).

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]
eco_load 5_3_fillcell.odb
eco_extract routed
eco_constrain
eco_summary "routed"
