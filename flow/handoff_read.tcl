# Hand-off LEF and Liberty read back

set failures 0

proc report {status item text} {
  puts [format "%-7s %-8s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc library_names {} {
  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    lappend names [[$libraries next] name]
  }
  $libraries finish
  return $names
}

# Read the technology and the abstracts
foreach lef $::env(LEF_FILES) {
  if {[catch {read_lef $lef} error]} {
    report FAIL lef "$lef cannot be read: $error"
  }
}

# Check each cell's outline and pins
set signal_pins {}
set supply_pins {}
foreach cell $::env(CELLS) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    report FAIL lef "no macro $cell in [lrange $::env(LEF_FILES) 1 end]"
    continue
  }
  set names {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } elseif {[llength [$term getMPins]] == 0} {
      report FAIL lef "$cell pin [$term getName] has no shape"
    } else {
      lappend names [$term getName]
    }
  }
  dict set signal_pins $cell [lsort $names]
  dict set supply_pins $cell $supplies
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  if {$width <= 0 || $height <= 0 || [llength $names] == 0 || [llength $supplies] == 0} {
    report FAIL lef "$cell is $width x $height um with [llength $names] signal and [llength $supplies] supply pins"
  } else {
    report PASS lef "$cell $width x $height um, [llength $names] signal pins, supplies [lsort $supplies]"
  }
}

# Read each timing view and compare its pins with the abstract
# Files are read one at a time, so that each library can be told from the file it came from.
# write_timing_model lists the supply pins as plain inputs, so a timing view may hold them or not.
foreach lib_file $::env(LIB_FILES) {
  set before [library_names]
  if {[catch {read_liberty $lib_file} error]} {
    report FAIL liberty "$lib_file cannot be read: $error"
    continue
  }
  set added [lmap name [library_names] {expr {$name in $before ? [continue] : $name}}]
  if {[llength $added] != 1} {
    report FAIL liberty "$lib_file gave the libraries {$added}, not one new library"
    continue
  }
  set library [sta::find_liberty $added]
  set found 0
  foreach cell [dict keys $signal_pins] {
    set lib_cell [$library find_liberty_cell $cell]
    if {$lib_cell eq "NULL"} {
      continue
    }
    set found 1
    set names {}
    foreach pin [get_lib_pins $added/$cell/*] {
      if {![$pin is_bus] && ![$pin is_bundle]} {
        lappend names [get_name $pin]
      }
    }
    set lef_names [dict get $signal_pins $cell]
    set missing [lmap name $lef_names {expr {$name in $names ? [continue] : $name}}]
    set extra [lmap name $names {expr {$name in $lef_names || $name in [dict get $supply_pins $cell] ? [continue] : $name}}]
    if {[llength $missing] == 0 && [llength $extra] == 0} {
      report PASS liberty "$lib_file: $added/$cell, [llength $names] pins as in the LEF"
    } else {
      report FAIL liberty "$lib_file: $added/$cell lacks {[lrange $missing 0 7]} and adds {[lrange $extra 0 7]} against the LEF"
    }
  }
  if {!$found} {
    report FAIL liberty "$lib_file holds none of the cells $::env(CELLS) with a LEF macro"
  }
}

puts "handoff_read: $failures failures"
exit [expr {$failures > 0}]
