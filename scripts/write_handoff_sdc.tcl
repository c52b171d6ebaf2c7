# Hand-off SDC of one level and mode, with the port budgets resolved on the routed layout
#
#   LEFS=... LIBERTY=... LAYOUT_DEF=final.def SPEF=level.spef SDC=constraints/x.sdc \
#   SIGNOFF_MODE=func VIEW_CORNER=SS SDC_OUT=x.sdc openroad -exit -no_init -threads 1 scripts/write_handoff_sdc.tcl

source [file dirname [info script]]/levels.tcl

run_check handoff_sdc {
  set mode [require_env SIGNOFF_MODE]
  set corner [require_env VIEW_CORNER]
  set source_sdc [require_file [require_env SDC]]
  set out [require_env SDC_OUT]

  foreach lef [require_env LEFS] { read_lef [require_file $lef] }
  foreach lib [require_env LIBERTY] { read_liberty [require_file $lib] }
  read_def [require_file [require_env LAYOUT_DEF]]
  read_spef [require_file [require_env SPEF]]
  set design [get_name [sta::top_instance]]
  set ::clock_tree_built 1

  # Each whole command of the SDC runs as read_sdc would run it, in order, so that the
  # budgets are measured exactly where the SDC asks for them. The text is written back
  # with the helper's calls replaced by what they returned, and the blocks that hold only
  # for sign-off opened, since SIGNOFF_MODE is set here.
  set budgets {}
  set written {}
  set command ""
  set handle [open $source_sdc r]
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

  foreach line $lines {
    append command $line \n
    if {![info complete $command]} continue
    set text [string trimright $command \n]
    set command ""

    if {[regexp {^\s*(#.*)?$} $text]} {
      lappend written $text
      continue
    }

    if {[regexp {^\s*source\s+(\S+)\s*$} $text -> helper]} {
      uplevel #0 [list source $helper]
      continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> name clock]} {
      set words [uplevel #0 [list at_mean_arrival $clock]]
      set budget [list -clock [lindex $words 1]]
      if {[llength $words] == 4} {
        append budget " -reference_pin \[get_pins {[get_full_name [lindex $words 3]]}\]"
      } elseif {[llength $words] != 2} {
        error "at_mean_arrival $clock gave '$words'"
      }
      dict set budgets $name $budget
      uplevel #0 [list set $name $words]
      puts "budget $name ($clock): $budget"
      continue
    }

    if {[regexp {^\s*if\s+\{\[info exists ::env\(SIGNOFF_MODE\)\]\}\s+\{\n(.*)\n\s*\}\s*$} $text -> body]} {
      uplevel #0 $body
      regexp {^(\s*)} $body -> indent
      foreach inner [split $body \n] {
        if {[string first $indent $inner] == 0} { set inner [string range $inner [string length $indent] end] }
        lappend written $inner
      }
      continue
    }

    uplevel #0 $text
    dict for {name budget} $budgets {
      regsub -all "\\{\\*\\}\\\$$name\\M" $text [string map {\\ \\\\ & \\&} $budget] text
    }
    lappend written $text
  }

  if {[string trim $command] ne ""} { error "$source_sdc ends inside a command" }

  # Nothing of the helper or of the environment may be left in the text
  set body [join $written \n]
  foreach word {at_mean_arrival mean_clock_arrival {{*}} ::env /opt/signoff} {
    if {[string first $word $body] >= 0} { error "$word is left in the written constraints" }
  }
  if {![dict size $budgets]} { error "$source_sdc asks for no port budget" }

  set header "# $design in mode $mode as sign-off times it, with the port budgets counted from the\
register nearest the mean clock arrival at $corner"
  file mkdir [file dirname $out]
  set handle [open $out.tmp w]
  puts $handle $header
  puts $handle $body
  close $handle
  file rename -force $out.tmp $out
  puts "wrote $out from $source_sdc with [dict size $budgets] budgets"
}
