# Run-time copy of a memory's Liberty without its power figures
#
# The kit's values are placeholders, and the specification gives each memory's
# power separately, so internal and leakage power are dropped and all else is kept.
#
#   tclsh flow/channel/macro_liberty.tcl KIT.lib COPY.lib

lassign $argv source target
set in [open $source r]
set text [read $in]
close $in

set out {}
set depth 0
foreach line [split $text \n] {
  if {$depth == 0 && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} continue
  lappend out $line
}

if {$depth != 0} { error "$source: unbalanced group at its end" }
set left [regexp -all -line {^\s*(internal_power\s*\(|leakage_power\s*\(|cell_leakage_power)} [join $out \n]]
if {$left} { error "$source: $left power entries left" }

file mkdir [file dirname $target]
set handle [open $target.tmp w]
puts -nonewline $handle [join $out \n]
close $handle
file rename -force $target.tmp $target
