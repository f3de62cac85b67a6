# Disconnects input A of the first group's NAND spare from its tie net.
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
set iterm [[$block findInst spare_${first}_nand] findITerm A]
$iterm disconnect
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
puts "spares_input_open: spare_${first}_nand/A left open"
