# ===========================================================================
# overflow_units.tcl: the units whose nets use the edges over the reserve
# ===========================================================================
# Reads the global router's congestion report (OVERFLOW_REPORT) and the
# global-route database (OVERFLOW_DB), traces every net of every listed
# edge to the instances that it connects, and writes to OVERFLOW_OUT one
# line an edge and a summary by place. An instance counts for the unit of
# its first name part when that starts with u_; any other instance is a
# cell that the flow inserted or one at the top level, and counts as
# "inserted". A net that the database lacks, an entry that can't be read or
# a missing file stops the script with exit status 1.
#
# Places are boxes in um, {name x1 y1 x2 y2}; an edge belongs to the first
# box that holds its gcell's lower-left corner, else to "elsewhere". They
# may be given in OVERFLOW_PLACES; the default is the grouping of r20.

proc fail {what} {
  puts "overflow_units: FAIL $what"
  exit 1
}

foreach name {OVERFLOW_REPORT OVERFLOW_DB OVERFLOW_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {OVERFLOW_REPORT OVERFLOW_DB} {
  if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}
set places {
  {"vertex state's face"        160 130 300 225.18}
  {"band north of the store"    130  95 175 116}
  {"west, first store pair"       0   0  70 225.18}
  {"east arm"                   200   0 300 112.59}
}
if {[info exists ::env(OVERFLOW_PLACES)]} { set places $::env(OVERFLOW_PLACES) }

read_db $::env(OVERFLOW_DB)
set block [ord::get_db_block]

set channel [open $::env(OVERFLOW_REPORT)]
set text [read $channel]
close $channel

# Each entry: its direction, its nets, capacity and usage, and its box.
set listed [regexp -all -line {^violation type:} $text]
set pattern {violation type: (\w+) congestion\s+srcs:([^\n]*)\n\s*comment: capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\)}
set entries [regexp -all -inline $pattern $text]
if {[llength $entries] / 7 != $listed} {
  fail "$listed entries in $::env(OVERFLOW_REPORT), [expr {[llength $entries] / 7}] read"
}

proc unit_of {inst} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} [$inst getName] -> unit]} { return $unit }
  return inserted
}

set out [open $::env(OVERFLOW_OUT) w]
puts $out "# direction x y capacity usage: for each net, the units that it reaches"
array set edges {}
array set passes {}
array set over {}
foreach {- direction srcs capacity usage x y} $entries {
  set words {}
  set place elsewhere
  foreach entry $places {
    lassign $entry name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set place $name; break }
  }
  incr edges($place)
  if {$usage > $capacity} { incr over($place) [expr {$usage - $capacity}] }
  foreach src $srcs {
    if {![regexp {^net:(.+)$} $src -> name]} { fail "unread source $src" }
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "no net $name in $::env(OVERFLOW_DB)" }
    set units {}
    foreach iterm [$net getITerms] { lappend units [unit_of [$iterm getInst]] }
    if {[llength [$net getBTerms]] > 0} { lappend units port }
    set units [lsort -unique $units]
    lappend words [join $units +]
    foreach unit $units { incr passes($place,$unit) }
    incr passes($place,*)
  }
  puts $out "[string index $direction 0] $x $y $capacity $usage [join $words { }]"
}

puts $out "# place: edges, tracks over, net passes; passes by unit"
set names {}
foreach entry $places { lappend names [lindex $entry 0] }
lappend names elsewhere
foreach place $names {
  if {![info exists edges($place)]} { continue }
  set counts {}
  foreach key [array names passes "$place,*"] {
    set unit [lindex [split $key ,] end]
    if {$unit ne "*"} { lappend counts [list $unit $passes($key)] }
  }
  set counts [lsort -integer -decreasing -index 1 $counts]
  set tracks [expr {[info exists over($place)] ? $over($place) : 0}]
  set line [format "%s: %d edges, %d tracks over, %d net passes;" $place $edges($place) $tracks $passes($place,*)]
  foreach count $counts { append line " [lindex $count 0] [lindex $count 1]" }
  puts $out $line
  puts "overflow_units: $line"
}
close $out
puts "overflow_units: [expr {[llength $entries] / 7}] edges, written to $::env(OVERFLOW_OUT)"
exit 0
