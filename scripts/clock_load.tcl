# ===========================================================================
# clock_load.tcl: tree database with a logic gate on a clock leaf
# ===========================================================================

read_db $::env(CHECKS_DB)
set block [ord::get_db_block]

# Leaf net of the first scan flop, and the first two-input gate
set leaf NULL
set gate NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$leaf eq "NULL" && [regexp {^SDFH} $master]} { set leaf [[$inst findITerm CLK] getNet] }
  if {$gate eq "NULL" && [regexp {^N?AND2x} $master]} { set gate $inst }
  if {$leaf ne "NULL" && $gate ne "NULL"} break
}
if {$leaf eq "NULL" || $gate eq "NULL"} {
  puts "clock_load: FAIL no scan flop or no two-input gate"
  exit 1
}

set term [$gate findITerm A]
if {$term eq "NULL"} {
  puts "clock_load: FAIL [$gate getName] has no pin A"
  exit 1
}
set old [[$term getNet] getName]
$term disconnect
$term connect $leaf
puts "clock_load: [$gate getName]/A ([[$gate getMaster] getName]) moved from $old to clock net [$leaf getName]"
write_db $::env(CHECKS_OUT)
