# ============================================================================
# antenna_procs.tcl  procedures of the antenna rounds
# ============================================================================

# repair_antennas names its diodes ANTENNA_<n> upwards from the first free
# number and crashes when a later number is taken (dbInst::create gives no
# instance, and setDiodeLoc reads it: a segmentation fault). The engine's
# ECO swept 14 frozen diodes with their nets, which left ANTENNA_1 to 9 and
# five numbers below ANTENNA_244 free, and both its antenna repairs crashed
# so (Pair Engine ECO, Run 1). The highest-numbered diodes therefore take
# the free numbers first, so that the numbers run without a gap. A design
# whose diodes are numbered without a gap keeps every name.
proc close_diode_numbers {} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      dict set taken $number $inst
    }
  }
  set numbers [lsort -integer [dict keys $taken]]
  set renamed 0
  for {set number 1} {$number <= [llength $numbers]} {incr number} {
    if {[dict exists $taken $number]} {
      continue
    }
    set last [lindex $numbers end]
    set numbers [lrange $numbers 0 end-1]
    puts "antenna: ANTENNA_$last renamed ANTENNA_$number"
    [dict get $taken $last] rename ANTENNA_$number
    incr renamed
  }
  puts "antenna: $renamed diodes renumbered"
}
