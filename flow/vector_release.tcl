# The vector registers were held in their columns for global placement only. Legalization
# and repair may move them from here on.
foreach inst $::vector_registers {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [file normalize [info script]]] spares.tcl]
