# ===========================================================================
# scan_swap.tcl: swaps every flop that has a scan twin for it
# ===========================================================================
# The platform's scan_replace crashes on this kit, and odb swaps only masters
# with the same pins, so each flop is made again as its twin under its own
# name: DFFHQN becomes SDFH and DFFLQN becomes SDFL of the same size and
# threshold, on the same D, CLK and QN nets. Scan enable goes to scan_en at
# once; the scan inputs are stitched after global placement. Flops with an
# asynchronous clear have no twin and stay out of the chains.

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }
set library [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
  set twin [$library findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan: no twin for $master" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"
