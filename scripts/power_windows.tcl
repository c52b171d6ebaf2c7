# Standard-cell power of a final layout in the windows of a workload, and their ratios
#
#   LIBERTY=... NETLISTS=... TOP=... SDC=... SPEFS="[PATH=]FILE ..." \
#   ACTIVITY="full=F.saif idle=I.saif ..." ACTIVITY_SCOPE=power_harness/bench/dut \
#   MACRO_MW="master=mW ..." MIN_ANNOTATED_PCT=95 POWER_REPORT=out.rpt \
#   [ACTIVITY_COPIES="u_chan0 ..."] [PARTITIONS="u_chan0 ..."] sta -no_splash -exit scripts/power_windows.tcl
#
# Power is read at one corner (the Liberty given). Memories are read through Liberty copies
# without power and count at their specified figures, so the macro group must come out
# with no internal or leakage power. With ACTIVITY_COPIES, the linked design is one
# partition and each named instance below the scope gives it its activity in turn; the
# figures are the sum over the copies. With PARTITIONS, the standard cells inside those
# hierarchical instances are also summed as the partitions' share. POWER_REPORT gets one
# figures line a window, and report_power's table of each window (and copy) goes beside it
# as WINDOW[.COPY].rpt.

source [file dirname [info script]]/levels.tcl
source [file dirname [info script]]/saif_activity.tcl

proc key_values {text} {
  set result [dict create]
  foreach item $text {
    if {![regexp {^([^=]+)=(.+)$} $item -> key value]} { error "'$item' is not KEY=VALUE" }
    dict set result $key $value
  }
  return $result
}

proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

run_check power {
  set windows [key_values [require_env ACTIVITY]]
  set macro_mw [key_values [require_env MACRO_MW]]
  set scope [require_env ACTIVITY_SCOPE]
  set report_path [require_env POWER_REPORT]
  set min_annotated [require_env MIN_ANNOTATED_PCT]

  set copies [expr {[info exists ::env(ACTIVITY_COPIES)] ? $::env(ACTIVITY_COPIES) : ""}]
  set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]

  # Parasitics ahead of the constraints, whose port budgets already time the design
  read_levels
  foreach item [require_env SPEFS] {
    if {[regexp {^([^=]+)=(.+)$} $item -> path file]} {
      read_spef -path $path [require_file $file]
    } else {
      read_spef [require_file $item]
    }
  }
  set ::clock_tree_built 1
  foreach sdc [require_env SDC] { read_sdc [require_file $sdc] }
  set_propagated_clock [all_clocks]

  # Memories at their specified power
  set macro_total 0.0
  set macro_counts [dict create]
  foreach inst [sta::network_leaf_instances] {
    set libcell [get_property $inst liberty_cell]
    if {[cell_flavour $libcell] ne ""} continue
    set master [get_name $libcell]
    if {![dict exists $macro_mw $master]} { error "no specified power for $master ([get_full_name $inst])" }
    dict incr macro_counts $master
    set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
  }
  if {[llength $copies]} {
    set macro_total [expr {$macro_total * [llength $copies]}]
    dict for {master count} $macro_counts { dict set macro_counts $master [expr {$count * [llength $copies]}] }
  }

  set map [name_map]
  set report [open $report_path.tmp w]
  dict for {window saif} $windows {
    set sums [dict create]
    set parts [expr {[llength $copies] ? $copies : [list ""]}]
    foreach copy $parts {
      set where [string trimright $scope/$copy /]
      lassign [apply_saif $saif $where $map] annotated all unmatched seconds
      set annotated_pct [expr {100.0 * $annotated / $all}]
      if {[llength $unmatched]} {
        error "$window $where: [llength $unmatched] entries of $saif match no net or pin: [lrange $unmatched 0 4]"
      }
      if {$annotated_pct < $min_annotated} {
        error [format "%s %s: activity for %.1f%% of %d pins, below %s%%" $window $where $annotated_pct $all $min_annotated]
      }
      dict lappend sums annotated_pct $annotated_pct

      set power [sta::design_power [sta::cmd_scene]]
      if {[llength $power] != 24} { error "$window: power result has [llength $power] figures, not 24" }
      foreach value $power {
        if {![string is double -strict $value]} { error "$window: power figure '$value' is not a number" }
      }
      lassign $power total_internal total_switching total_leakage total \
        seq_internal seq_switching seq_leakage seq_total \
        comb_internal comb_switching comb_leakage comb_total \
        clock_internal clock_switching clock_leakage clock_total \
        macro_internal macro_switching macro_leakage macro_total_lib
      if {$macro_internal + $macro_leakage > 1e-6} {
        error "$window: the memories' Liberty still carries [mw [expr {$macro_internal + $macro_leakage}]] mW of power"
      }
      foreach {name value} [list sequential $seq_total combinational $comb_total clock $clock_total \
          internal [expr {$seq_internal + $comb_internal + $clock_internal}] \
          switching [expr {$seq_switching + $comb_switching + $clock_switching}] \
          leakage [expr {$seq_leakage + $comb_leakage + $clock_leakage}] macro_switching $macro_switching] {
        dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0.0) + $value}]
      }
      set label [expr {$copy eq "" ? $window : "$window.$copy"}]
      report_power -digits 4 > [file dirname $report_path]/$label.rpt
    }
    set cells [expr {[dict get $sums sequential] + [dict get $sums combinational] + [dict get $sums clock]}]
    set split [expr {[dict get $sums internal] + [dict get $sums switching] + [dict get $sums leakage]}]
    if {abs($split - $cells) > 1e-6 * $cells + 1e-12} {
      error "$window: internal, switching and leakage add up to [mw $split] mW, the groups to [mw $cells] mW"
    }
    set annotated_pct [tcl::mathfunc::min {*}[dict get $sums annotated_pct]]

    # Partitions' share, summed over their standard cells
    set partition_total 0.0
    set shares {}
    foreach name $partitions {
      set inst [get_cells -quiet $name]
      if {[llength $inst] != 1 || [get_property $inst is_hierarchical] ne "1"} {
        error "$name is not a hierarchical instance of [require_env TOP]"
      }
      set result [sta::instance_power $inst [sta::cmd_scene]]
      if {[llength $result] != 4 || ![string is double -strict [lindex $result 3]]} {
        error "$window: power of $name reads '$result'"
      }
      set partition_total [expr {$partition_total + [lindex $result 3]}]
      lappend shares "$name [mw [lindex $result 3]]"
    }

    set line [format "window %s ns %.1f copies %d standard_cells_mw %s sequential_mw %s combinational_mw %s clock_mw %s leakage_mw %s internal_mw %s switching_mw %s memories_mw %.3f memory_nets_mw %s annotated_pct %.1f" \
      $window [expr {$seconds * 1e9}] [llength $parts] [mw $cells] [mw [dict get $sums sequential]] \
      [mw [dict get $sums combinational]] [mw [dict get $sums clock]] [mw [dict get $sums leakage]] \
      [mw [dict get $sums internal]] [mw [dict get $sums switching]] \
      $macro_total [mw [dict get $sums macro_switching]] $annotated_pct]
    if {[llength $partitions]} {
      append line [format " partitions %d partitions_mw %s" [llength $partitions] [mw $partition_total]]
    }
    puts $report $line
    puts [format "power %s: standard cells %s mW (sequential %s, combinational %s, clock %s; internal %s, switching %s, leakage %s), memories %.3f mW, %.1f ns, activity for %.1f%% of pins%s" \
      $window [mw $cells] [mw [dict get $sums sequential]] [mw [dict get $sums combinational]] \
      [mw [dict get $sums clock]] [mw [dict get $sums internal]] [mw [dict get $sums switching]] \
      [mw [dict get $sums leakage]] $macro_total [expr {$seconds * 1e9}] $annotated_pct \
      [expr {[llength $copies] ? " over [llength $copies] copies" : ""}]]
    if {[llength $partitions]} {
      puts "power $window partitions: [mw $partition_total] mW of standard cells ([join $shares {, }])"
    }
  }

  set counts {}
  dict for {master count} $macro_counts { lappend counts "$count x $master" }
  puts "power memories: [join $counts {, }] = [format %.3f $macro_total] mW"
  close $report
  file rename -force $report_path.tmp $report_path
}
