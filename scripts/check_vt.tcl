# Threshold voltage share

# Run inside the flow's environment (make check-vt). CHECK_DB is any database of the
# block. SLVT_LIMIT is the largest share of SLVT cells in percent.
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
read_db $::env(CHECK_DB)
puts "Threshold voltages in $::env(CHECK_DB)"

# Count the logic cells by flavour
# Taps, fillers and decaps carry no logic and are left out, as are the SRAMs.
set counts [dict create L 0 SL 0 R 0 other 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
if {$cells == 0} {
  puts "  FAIL  no logic cells found"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "  %-5s %7d cells %6.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share <= $limit} {
  puts [format "  ok    SLVT %.2f%% of %d cells, limit %.2f%%" $share $cells $limit]
} else {
  puts [format "  FAIL  SLVT %.2f%% of %d cells, limit %.2f%%" $share $cells $limit]
  exit 1
}
