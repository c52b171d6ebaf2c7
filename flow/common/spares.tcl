# Spare cell clusters for metal-only fixes, shared by both levels and both grades
#
# A cluster is a fixed group of tied cells. Its gates, tie cells and tie nets are
# dont_touch; its flops and clock gate are not, since a dont_touch flop stops the tree
# builder. A cell is a spare while its clock pin (flops, clock gates) or every input
# (gates) lies on a net driven by a tie-low cell; scripts test this rule, not the name.

# Cluster contents: name stem, cell, row of the cluster (0 south, 1 north)
set spare_mix {
  flop    SDFHx1       0
  flop    SDFHx1       0
  tielo   TIELOx1      0
  inv     INVx2        0
  inv     INVx2        0
  buf     BUFx4        1
  buf     BUFx4        1
  nand    NAND2x1      1
  nand    NAND2x1      1
  nor     NOR2x1       1
  nor     NOR2x1       1
  aoi     AOI22x1      1
  oai     OAI22x1      1
  xor     XOR2x1       1
  xnor    XNOR2x1      1
}
# Every fourth cluster adds a clock gate
set spare_icg {icg ICGx1 0}
# Beside the TAP and the reset synchronizers one scan flop gives way to an asynchronously
# reset flop, set and reset held high, since a fix there needs a flop that reset clears
set spare_async {aflop DFFASRHQNx1 0 tiehi TIEHIx1 0}
# Sequential cells stay RVT, as the project's flops and clock gates do
set spare_sequential {SDFHx1 ICGx1 DFFASRHQNx1}

# Flavour of the logic around a point, by count of placed combinational cells
proc spare_flavour {x y radius} {
  set counts [dict create R 0 L 0 SL 0]
  set radius2 [expr {double($radius) * $radius}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} continue
    lassign [$inst getLocation] ix iy
    set dx [expr {$ix - $x}]
    set dy [expr {$iy - $y}]
    if {$dx * $dx + $dy * $dy > $radius2} continue
    dict incr counts $vt
  }
  set best R
  foreach vt {R L SL} {
    if {[dict get $counts $vt] > [dict get $counts $best]} { set best $vt }
  }
  return $best
}

# Boxes that a cluster may not overlap near a point: fixed cells (taps, end caps, earlier
# spares), memories and partitions with their halo, and hard placement blockages
proc spare_obstacles {x y reach halo} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set master [$inst getMaster]
    if {![$master isBlock] && $status ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    set grow [expr {[$master isBlock] ? $halo : 0}]
    set x1 [expr {[$box xMin] - $grow}]
    set y1 [expr {[$box yMin] - $grow}]
    set x2 [expr {[$box xMax] + $grow}]
    set y2 [expr {[$box yMax] + $grow}]
    if {$x2 < $x - $reach || $x1 > $x + $reach || $y2 < $y - $reach || $y1 > $y + $reach} continue
    lappend found [list $x1 $y1 $x2 $y2]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $found
}

# Row segments keyed by their lower edge
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

# Lower-left corner of the nearest legal place for a cluster of two rows, each of the
# given width, around a point; the search stays inside the allowed box
proc spare_site {x y widths rows obstacles allowed} {
  set row_ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set site [lindex [dict get $rows [lindex $row_ys 0]] 0 3]
  set width [tcl::mathfunc::max {*}$widths]
  lassign $allowed ax1 ay1 ax2 ay2
  set candidates {}
  foreach y0 $row_ys {
    set dy [expr {$y0 + $height - $y}]
    if {abs($dy) > $::spare_reach} continue
    if {$y0 < $ay1 || $y0 + 2 * $height > $ay2} continue
    if {![dict exists $rows [expr {$y0 + $height}]]} continue
    foreach segment [dict get $rows $y0] {
      lassign $segment sx1 sx2
      for {set step -$::spare_steps} {$step <= $::spare_steps} {incr step} {
        set x0 [expr {$sx1 + round(double($x - $width / 2 - $sx1) / $site + $step) * $site}]
        if {$x0 < $sx1 || $x0 + $width > $sx2} continue
        if {$x0 < $ax1 || $x0 + $width > $ax2} continue
        set dx [expr {$x0 + $width / 2 - $x}]
        lappend candidates [list [expr {$dx * $dx + $dy * $dy}] $x0 $y0]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x0 y0
    set fits 1
    foreach row {0 1} {
      set ry [expr {$y0 + $row * $height}]
      set rx2 [expr {$x0 + [lindex $widths $row]}]
      set inside 0
      foreach segment [dict get $rows $ry] {
        lassign $segment sx1 sx2
        if {$x0 >= $sx1 && $rx2 <= $sx2} { set inside 1 }
      }
      if {!$inside} { set fits 0; break }
      foreach box $obstacles {
        lassign $box bx1 by1 bx2 by2
        if {$x0 < $bx2 && $rx2 > $bx1 && $ry < $by2 && $ry + $height > $by1} { set fits 0; break }
      }
      if {!$fits} break
    }
    if {$fits} { return [list $x0 $y0] }
  }
  error "no legal place for a spare cluster near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Creates one cluster named spare_<cluster>_ around a point (database units).
# Options: with_icg, with_async, allowed box, halo of blocks (database units).
proc spare_cluster {cluster x y with_icg with_async allowed halo} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vt [spare_flavour $x $y [expr {10 * $dbu}]]
  set cells $::spare_mix
  if {$with_async} {
    set cells [lreplace $cells 0 2 {*}$::spare_async]
  }
  if {$with_icg} {
    lappend cells {*}$::spare_icg
  }

  # Masters and the width of each row
  set widths {0 0}
  set members {}
  set counts [dict create]
  foreach {stem cell row} $cells {
    set flavour [expr {$cell in $::spare_sequential ? "R" : $vt}]
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} { error "no master ${cell}_ASAP7_75t_$flavour" }
    set index [expr {[dict exists $counts $stem] ? [dict get $counts $stem] : 0}]
    dict set counts $stem [expr {$index + 1}]
    lappend members [list spare_${cluster}_$stem$index $master $row]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }

  set rows [spare_rows]
  set ::spare_reach [expr {15 * $dbu}]
  set ::spare_steps [expr {round(12.0 * $dbu / [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3])}]
  set obstacles [spare_obstacles $x $y [expr {2 * $::spare_reach}] $halo]
  lassign [spare_site $x $y $widths $rows $obstacles $allowed] x0 y0
  set height [expr {[lindex [lsort -integer [dict keys $rows]] 1] - [lindex [lsort -integer [dict keys $rows]] 0]}]

  # Tie nets
  set tie_lo [odb::dbNet_create $block spare_${cluster}_tie_lo]
  set tie_hi "NULL"
  if {$with_async} { set tie_hi [odb::dbNet_create $block spare_${cluster}_tie_hi] }

  # Cells in place, west to east in each row
  set cursor [list $x0 $x0]
  set created {}
  foreach member $members {
    lassign $member name master row
    set inst [odb::dbInst_create $block $master $name]
    set ry [expr {$y0 + $row * $height}]
    foreach segment [dict get $rows $ry] {
      lassign $segment sx1 sx2 orient
      if {$x0 >= $sx1 && $x0 < $sx2} { $inst setOrient $orient }
    }
    $inst setLocation [lindex $cursor $row] $ry
    $inst setPlacementStatus FIRM
    lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match TIELO* [$master getName]]} { [$inst findITerm $pin] connect $tie_lo }
        if {[string match TIEHI* [$master getName]]} { [$inst findITerm $pin] connect $tie_hi }
        continue
      }
      if {[string match DFFASRHQN* [$master getName]] && $pin in {SETN RESETN}} {
        [$inst findITerm $pin] connect $tie_hi
      } else {
        [$inst findITerm $pin] connect $tie_lo
      }
    }
    if {[$master getName] ni [lmap cell $::spare_sequential { string cat $cell _ASAP7_75t_R }]} {
      $inst setDoNotTouch 1
    }
    lappend created $inst
  }
  $tie_lo setDoNotTouch 1
  if {$tie_hi ne "NULL"} { $tie_hi setDoNotTouch 1 }
  return $created
}

# Creates every cluster of a list {name x y with_icg with_async} and writes the spare map
proc spare_clusters {anchors allowed halo map_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set map [open $map_file w]
  puts $map "# instance cell x_um y_um cluster"
  set total 0
  foreach anchor $anchors {
    lassign $anchor cluster x y with_icg with_async
    foreach inst [spare_cluster $cluster $x $y $with_icg $with_async $allowed $halo] {
      lassign [$inst getLocation] ix iy
      puts $map [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] $cluster]
      incr total
    }
  }
  close $map
  puts "spares: [llength $anchors] clusters, $total cells"
  return $total
}

# The connection rule: a net driven by a tie-low cell
proc spare_tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# A flop or clock gate whose clock pin, or a gate whose every input, lies on a tie-low net
proc is_spare {inst} {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} { return [spare_tie_net [$clock getNet]] }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    if {![spare_tie_net [$iterm getNet]]} { return 0 }
  }
  return [expr {$inputs > 0}]
}
