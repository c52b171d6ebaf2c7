# Signal pins of a speed grade at the positions of the 2,000 MT/s grade

# Each signal pin of the released floorplan's DEF is laid again with the same layer, shape and
# position, so that the faster grade drops into the same chip floorplan.
proc copy_released_pins {block def_file} {
  set source [open $def_file r]
  set text [read $source]
  close $source
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_text]} { error "no PINS in $def_file" }
  set tech [$block getTech]
  set copied 0
  foreach entry [regexp -all -inline {\- [^;]*?;} $pins_text] {
    if {![string match "*USE SIGNAL*" $entry]} continue
    if {![regexp {^- (\S+) \+ NET \S+ .*?\+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
          $entry -> name layer_name x1 y1 x2 y2 status x y]} {
      error "pin entry of $def_file not read: $entry"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $def_file is not a port here" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$copied != $ports} { error "$copied pins copied from $def_file, $ports signal ports here" }
  puts "pins: $copied signal pins at the positions of the 2,000 MT/s grade"
}
