# Disconnects input A of the first group's NAND spare from its tie net. The NAND and the
# net are dont_touch, which forbids the disconnection, and are made so again after it.
read_db $::env(ODB)
set block [ord::get_db_block]
set first ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_nand$} [$inst getName] -> group] && ($first eq "" || $group < $first)} {
    set first $group
  }
}
if {$first eq ""} {
  puts stderr "spares_input_open: the database holds no NAND spare"
  exit 1
}
set nand [$block findInst spare_${first}_nand]
set iterm [$nand findITerm A]
set net [$iterm getNet]
if {$net eq "NULL"} {
  puts stderr "spares_input_open: spare_${first}_nand/A is open already"
  exit 1
}
set nand_touched [$nand isDoNotTouch]
set net_touched [$net isDoNotTouch]
$nand setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$nand setDoNotTouch $nand_touched
$net setDoNotTouch $net_touched
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
puts "spares_input_open: spare_${first}_nand/A left open"
