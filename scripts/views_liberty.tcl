set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

proc fail {message} {
  puts stderr "views: FAIL: $message"
  exit 1
}

proc flow_setting {name} {
  if {[catch {exec make --no-print-directory -C $::flow_home DESIGN_CONFIG=$::root/flow/config.mk print-$name 2>@1} output]
      || ![regexp -line "^$name: *(.*)$" $output -> value]} {
    fail "the flow's $name could not be read"
  }
  return $value
}

foreach name {ODB VIEWS WORK REVISION CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ODB)]} {
  fail "database missing: $::env(ODB)"
}
set corner $::env(CORNER)
set prefix $::env(VIEWS)/mau_$::env(REVISION)_$corner

# libraries of the corner
# Only this corner's libraries are loaded. With several corners in one session, every
# view would get the slow corner's clock-to-output delays.
switch $corner {
  SS { set libraries [flow_setting SLOW_LIB_FILES] }
  TT { set libraries [concat [flow_setting TC_NLDM_LIB_FILES] [flow_setting ADDITIONAL_LIBS]] }
  FF { set libraries [flow_setting FAST_LIB_FILES] }
  default { fail "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)

# parasitics
# The kit's extraction rules hold one model, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow_setting RCX_RULES]
write_spef $prefix.spef
if {[catch {exec grep -q -m1 {^\*D_NET} $prefix.spef}]} {
  fail "extraction found no routed net in $::env(ODB)"
}
read_spef $prefix.spef

# constraints of mode func without the driving cell
# write_timing_model counts an input's driving cell into every arc from that input, the
# clock port's included, so the model is written from the constraints without it.
set handle [open $root/constraints/mau.sdc]
set sdc [read $handle]
close $handle
if {[regsub -all -line {^\s*set_driving_cell\s.*$} $sdc "" sdc] == 0} {
  fail "constraints/mau.sdc sets no driving cell"
}
file mkdir $::env(WORK)
set model_sdc $::env(WORK)/mau_model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $sdc
close $handle

# The constraints are read before the clocks are propagated, so that port delays count
# from the clock port rather than from the mean register arrival. The model leaves port
# delays out, and the comparison with flat timing reads them the same way.
set ::env(SIGNOFF_MODE) func
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name mau_$::env(REVISION)_$corner -cell_name mau $prefix.lib
if {![file exists $prefix.lib] || [file size $prefix.lib] == 0} {
  fail "write_timing_model wrote no $prefix.lib"
}
puts "views: $corner Liberty and parasitics of $::env(ODB) in $::env(VIEWS)"
