proc fail {message} {
  puts stderr "vt_share: FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  fail "ODB is not set"
}
if {![file exists $::env(ODB)]} {
  fail "database missing: $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}

# standard cells by threshold voltage
# The ASAP7 cell name ends in its flavor. Fill cells are not counted.
set count(SLVT) 0
set count(LVT) 0
set count(RVT) 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { incr count(SLVT) }
    {_ASAP7_75t_L$} { incr count(LVT) }
    {_ASAP7_75t_R$} { incr count(RVT) }
    default { fail "[$inst getName] ([$master getName]) has no known flavor" }
  }
  incr total
}
if {$total == 0} {
  fail "the database holds no standard cells"
}

set limit 32.0
puts "database: $::env(ODB)"
puts [format "%-6s %8s %8s" flavor cells share]
foreach flavor {SLVT LVT RVT} {
  puts [format "%-6s %8d %7.1f%%" $flavor $count($flavor) [expr {100.0 * $count($flavor) / $total}]]
}
puts [format "%-6s %8d" total $total]
set share [expr {100.0 * $count(SLVT) / $total}]
if {$share > $limit} {
  puts [format "vt_share: FAIL: SLVT is %.1f%% of the standard cells, above %.0f%%" $share $limit]
  exit 1
}
puts [format "vt_share: PASS (SLVT %.1f%%, limit %.0f%%)" $share $limit]
