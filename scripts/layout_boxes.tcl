read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out [box_line die [$block getDieArea]]

# INSTANCES BY KIND
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match *FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# PINS
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
