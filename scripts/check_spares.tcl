# Spare clusters of a level, held against its placed or routed DEF
#
#   SPARES_LEVEL=channel SPARES_DEF=build/channel/place.def openroad -exit -no_init scripts/check_spares.tcl
#   SPARES_LEVEL=top CHANNEL_LEF=... SPARES_DEF=... openroad -exit -no_init scripts/check_spares.tcl
#
# Clusters are found by connection, not by name: each net driven by a tie-low cell that holds
# spares (a flop or clock gate whose clock pin, or a gate whose every input, is on it) is a
# cluster, with its tie cell and any TIEHI that holds a member's pins. Rules: each cluster
# holds the whole mix; the level has its count of clusters, a clock gate in every fourth and
# the asynchronously reset flop where reset or the TAP needs it; no spare stands in a block's
# halo, the top's keep-out or its edge strips; and every free site of a row is near a complete
# cluster. Limits come from the level's flow settings. Each rule prints PASS or FAIL; any FAIL,
# or a rule that cannot be checked, ends the run with an error.

set level [expr {[info exists ::env(SPARES_LEVEL)] ? $::env(SPARES_LEVEL) : ""}]
if {$level ni {channel top}} {
  puts "FAIL inputs: SPARES_LEVEL must be channel or top, not '$level'"
  exit 1
}
set failures 0
proc verdict {rule ok text} {
  if {$ok} { puts "PASS $rule: $text" } else { puts "FAIL $rule: $text"; incr ::failures }
}

if {[catch {
  if {$level eq "channel"} {
    source flow/channel/settings.tcl
    set halo_um $macro_halo
  } else {
    source flow/top/settings.tcl
    set platform $::env(FLOW_HOME)/platforms/asap7
    set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} { lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    lappend lef_files $::env(CHANNEL_LEF)
    set halo_um $spare_halo
  }
  foreach lef $lef_files { read_lef $lef }
  if {![file isfile $::env(SPARES_DEF)]} { error "$::env(SPARES_DEF) is missing" }
  read_def $::env(SPARES_DEF)
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}
# The connection rule (spare_tie_net, is_spare), as the flow applies it
source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc fmt {value} { return [format %.2f $value] }
set halo [expr {round($halo_um * $dbu)}]

# The mix of every cluster, by cell without its flavour; the flops are either two scan flops,
# or one scan flop and one asynchronously reset flop with set and reset on a TIEHI net
set base_mix {INVx2 2 BUFx4 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 XNOR2x1 1 TIELOx1 1}
proc cell_of {inst} { regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} }

if {[catch {
  # Clusters: the spares on each tie-low net, with their tie cells
  set clusters {}
  set claimed {}
  set used_ties 0
  foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
    if {$net eq "NULL"} continue
    set members [list $inst]
    set others {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [lsearch -exact $members $other] >= 0} continue
      if {[is_spare $other]} { lappend members $other } else { lappend others [$other getName] }
    }
    if {[llength $members] == 1} { incr used_ties; continue }
    # Any TIEHI that holds a member's pins, and the asynchronous flops' set and reset
    set async_ok 1
    foreach member $members {
      foreach iterm [$member getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach driver [$pin_net getITerms] {
          if {![$driver isOutputSignal]} continue
          set tie [$driver getInst]
          if {[string match TIEHI* [[$tie getMaster] getName]] && [lsearch -exact $members $tie] < 0} { lappend members $tie }
        }
      }
      if {[string match DFFASRHQN* [[$member getMaster] getName]]} {
        foreach pin {SETN RESETN} {
          set pin_net [[$member findITerm $pin] getNet]
          set high 0
          if {$pin_net ne "NULL"} {
            foreach driver [$pin_net getITerms] {
              if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} { set high 1 }
            }
          }
          if {!$high} { set async_ok 0 }
        }
      }
    }
    foreach member $members {
      if {[dict exists $claimed [$member getName]]} { error "[$member getName] lies in two clusters" }
      dict set claimed [$member getName] 1
    }
    # Mix
    set counts {}
    foreach member $members { dict incr counts [cell_of $member] }
    set wanted $base_mix
    set async [dict exists $counts DFFASRHQNx1]
    if {$async} {
      dict set wanted SDFHx1 1
      dict set wanted DFFASRHQNx1 1
      dict set wanted TIEHIx1 1
    } else {
      dict set wanted SDFHx1 2
    }
    set icg [dict exists $counts ICGx1]
    if {$icg} { dict set wanted ICGx1 1 }
    set faults {}
    foreach cell [lsort -unique [concat [dict keys $wanted] [dict keys $counts]]] {
      set have [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      set want [expr {[dict exists $wanted $cell] ? [dict get $wanted $cell] : 0}]
      if {$have != $want} { lappend faults "$cell $have of $want" }
    }
    if {$async && !$async_ok} { lappend faults "DFFASRHQNx1 set or reset not on a TIEHI net" }
    # Centre of the cluster's cells
    set x1 1e18; set y1 1e18; set x2 -1e18; set y2 -1e18
    foreach member $members {
      set box [$member getBBox]
      set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
    }
    set index ""
    regexp {^spare_c0*([0-9]+)_tie_lo$} [$net getName] -> index
    lappend clusters [dict create net [$net getName] index $index members $members others $others \
      faults $faults async $async icg $icg complete [expr {![llength $faults]}] \
      x [expr {($x1 + $x2) / 2.0}] y [expr {($y1 + $y2) / 2.0}] box [list $x1 $y1 $x2 $y2]]
  }
  set spare_cells 0
  foreach cluster $clusters { incr spare_cells [llength [dict get $cluster members]] }
  set complete [lmap cluster $clusters { expr {[dict get $cluster complete] ? $cluster : [continue]} }]
  puts "spares: [llength $clusters] clusters with [expr {$spare_cells}] cells, [llength $complete] complete; $used_ties tie-low cells of the logic left aside"

  # Count of clusters
  if {$level eq "channel"} {
    set wanted_clusters [expr {$spare_columns * $spare_rows}]
    set enough [expr {[llength $clusters] == $wanted_clusters}]
    set wanted_text "wanted $wanted_clusters"
  } else {
    # The units' clusters, and as many more as the spine's fill distance called for
    set unit_clusters 0
    foreach {pattern count async} $spare_units { incr unit_clusters $count }
    set enough [expr {[llength $clusters] >= $unit_clusters}]
    set wanted_text "wanted $unit_clusters for the units and any to fill the spine"
  }
  verdict spare_clusters $enough "[llength $clusters] clusters ($wanted_text)"

  # Mix of each cluster
  set bad {}
  foreach cluster $clusters {
    if {![dict get $cluster complete]} { lappend bad "[dict get $cluster net]: [join [dict get $cluster faults] {, }]" }
  }
  verdict spare_mix [expr {[llength $clusters] && ![llength $bad]}] \
    "[llength $complete] of [llength $clusters] clusters hold the whole mix[expr {[llength $bad] ? "; [join [lrange $bad 0 4] {; }]" : ""}]"

  # Clock gates: every fourth cluster (index 3, 7, 11, ...), by the index its tie net carries
  set bad {}
  set with_icg 0
  foreach cluster $clusters {
    set index [dict get $cluster index]
    if {$index eq ""} { lappend bad "[dict get $cluster net] carries no cluster index"; continue }
    if {[dict get $cluster icg]} { incr with_icg }
    if {[dict get $cluster icg] != ($index % 4 == 3)} {
      lappend bad "c$index [expr {[dict get $cluster icg] ? "holds" : "lacks"}] a clock gate"
    }
  }
  set wanted_icg [expr {[llength $clusters] / 4}]
  verdict spare_clock_gates [expr {$with_icg == $wanted_icg && ![llength $bad]}] \
    "$with_icg clusters with a clock gate (wanted $wanted_icg, every fourth)[expr {[llength $bad] ? "; [join [lrange $bad 0 4] {, }]" : ""}]"

  # Cells of a name pattern: their centre and bounding box
  proc cells_of {pattern} {
    set sx 0.0; set sy 0.0; set n 0
    set x1 1e18; set y1 1e18; set x2 -1e18; set y2 -1e18
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr n
      set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
    }
    if {!$n} { return {} }
    return [list [expr {$sx / $n}] [expr {$sy / $n}] [list $x1 $y1 $x2 $y2] $n]
  }
  proc nearest {x y clusters} {
    set best {}
    set best_distance 1e18
    foreach cluster $clusters {
      set distance [expr {hypot([dict get $cluster x] - $x, [dict get $cluster y] - $y)}]
      if {$distance < $best_distance} { set best $cluster; set best_distance $distance }
    }
    return [list $best $best_distance]
  }
  # A unit's rule at the top: a cluster within the limit of its cells' centre, or inside their box
  proc near_unit {cluster unit limit} {
    lassign $unit ux uy box
    lassign $box bx1 by1 bx2 by2
    set cx [dict get $cluster x]
    set cy [dict get $cluster y]
    return [expr {hypot($cx - $ux, $cy - $uy) <= $limit * $::dbu || ($cx >= $bx1 && $cx <= $bx2 && $cy >= $by1 && $cy <= $by2)}]
  }

  # Asynchronously reset flops
  set async_clusters [lmap cluster $clusters { expr {[dict get $cluster async] ? $cluster : [continue]} }]
  if {$level eq "channel"} {
    set sync [cells_of "^[string map {* .*} $reset_sync_pattern]"]
    if {![llength $sync]} { error "no cells match $reset_sync_pattern" }
    lassign $sync sx sy
    lassign [nearest $sx $sy $clusters] closest distance
    set ok [expr {[llength $async_clusters] == 1 && [llength $closest] && [dict get $closest async]}]
    verdict spare_async $ok "[llength $async_clusters] cluster(s) with an asynchronously reset flop (wanted 1);\
      nearest to the reset synchronizer ([fmt [um $sx]], [fmt [um $sy]]) um is [dict get $closest net] at [fmt [um $distance]] um,\
      [expr {[dict get $closest async] ? "which holds it" : "which does not hold it"}]"
  } else {
    set wanted_async 0
    set bad {}
    set text {}
    foreach {pattern count async} $spare_units {
      if {!$async} continue
      incr wanted_async
      set unit [cells_of "^${pattern}\[./\]"]
      if {![llength $unit]} { lappend bad "no cells in $pattern"; continue }
      set beside [lmap cluster $async_clusters { expr {[near_unit $cluster $unit $spare_unit_limit] ? [dict get $cluster net] : [continue]} }]
      if {![llength $beside]} { lappend bad "none beside $pattern" } else { lappend text "$pattern: [join $beside {, }]" }
    }
    verdict spare_async [expr {[llength $async_clusters] == $wanted_async && ![llength $bad]}] \
      "[llength $async_clusters] cluster(s) with an asynchronously reset flop (wanted $wanted_async); [join [concat $text $bad] {; }]"
  }

  # Blocks with their halo, and hard placement blockages
  set blocks {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$blockage isSoft]} { lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other ox1 oy1 ox2 oy2
    return [expr {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1}]
  }
  set spare_boxes {}
  foreach cluster $clusters {
    foreach member [dict get $cluster members] {
      set box [$member getBBox]
      lappend spare_boxes [list [$member getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }

  # No spare within a block's halo
  set inside {}
  foreach item $spare_boxes {
    lassign $item name box
    foreach blk $blocks {
      lassign $blk bname bx1 by1 bx2 by2
      if {[overlaps $box [list [expr {$bx1 - $halo}] [expr {$by1 - $halo}] [expr {$bx2 + $halo}] [expr {$by2 + $halo}]]]} {
        lappend inside "$name by $bname"
      }
    }
  }
  verdict spare_halo [expr {[llength $spare_boxes] && ![llength $inside]}] \
    "[llength $spare_boxes] spare cells, [llength $inside] within [fmt $halo_um] um of [llength $blocks] blocks[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"

  # Rows of the level, and the top's spine: the rows between the partition rows
  set rows [$block getRows]
  if {![llength $rows]} { error "the DEF has no rows" }
  if {$level eq "top"} {
    set north_low 1e18
    set south_high -1e18
    foreach blk $blocks {
      lassign $blk name x1 y1 x2 y2 orient
      if {$orient eq "MX"} { set south_high [expr {max($south_high, $y2)}] } else { set north_low [expr {min($north_low, $y1)}] }
    }
    if {$north_low >= 1e18 || $south_high <= -1e18} { error "no partition rows found" }
    set spine_rows [lmap row $rows { expr {[[$row getBBox] yMax] <= $south_high || [[$row getBBox] yMin] >= $north_low ? [continue] : $row} }]
    set spine_low [tcl::mathfunc::min {*}[lmap row $spine_rows { [$row getBBox] yMin }]]
    set spine_high [tcl::mathfunc::max {*}[lmap row $spine_rows { [$row getBBox] yMax }]]

    # Monitor keep-out: no spare in a placement blockage
    set inside {}
    foreach item $spare_boxes {
      lassign $item name box
      foreach blockage $blockages { if {[overlaps $box $blockage]} { lappend inside $name } }
    }
    verdict spare_keepout [expr {[llength $blockages] && ![llength $inside]}] \
      "[llength $inside] spare cells in [llength $blockages] placement blockage(s)[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"

    # Edge strips: every spare in the spine's rows
    set outside {}
    foreach item $spare_boxes {
      lassign $item name box
      lassign $box x1 y1 x2 y2
      if {$y1 < $spine_low || $y2 > $spine_high} { lappend outside $name }
    }
    verdict spare_edge_strips [expr {![llength $outside]}] \
      "[llength $outside] spare cells outside the spine's rows ([fmt [um $spine_low]] to [fmt [um $spine_high]] um)[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"

    # Every unit of the spine has a cluster inside or beside it
    set bad {}
    set text {}
    foreach {pattern count async} $spare_units {
      set unit [cells_of "^${pattern}\[./\]"]
      if {![llength $unit]} { lappend bad "$pattern: no cells"; continue }
      lassign $unit ux uy
      set near [lmap cluster $complete { expr {[near_unit $cluster $unit $spare_unit_limit] ? $cluster : [continue]} }]
      lassign [nearest $ux $uy $complete] closest distance
      if {![llength $complete]} {
        lappend bad "$pattern: no complete cluster"
      } elseif {![llength $near]} {
        lappend bad "$pattern: nearest complete cluster [fmt [um $distance]] um from its centre, outside its cells"
      } else {
        lappend text "$pattern [llength $near] ([fmt [um $distance]] um)"
      }
    }
    verdict spare_units [expr {![llength $bad]}] \
      "every unit a complete cluster within [fmt $spare_unit_limit] um of its cells' centre or inside their box:\
      [join [concat $bad $text] {, }]"
  }

  # Distance from every free site of a row (not under a block, its halo or a hard blockage) to
  # the nearest complete cluster's centre, in a straight line. Per row, the squared distance is
  # the lower envelope of one parabola per cluster; its largest value over a run of free sites
  # lies at the run's ends or next to a breakpoint of the envelope, so only those sites are
  # measured.
  proc row_envelope {yc clusters} {
    set lowest {}
    foreach cluster $clusters {
      set cx [dict get $cluster x]
      set g [expr {($yc - [dict get $cluster y]) ** 2}]
      if {![dict exists $lowest $cx] || $g < [dict get $lowest $cx]} { dict set lowest $cx $g }
    }
    set centres [lsort -real [dict keys $lowest]]
    set v [list [lindex $centres 0]]
    set z {}
    foreach q [lrange $centres 1 end] {
      set gq [dict get $lowest $q]
      while {1} {
        set p [lindex $v end]
        set s [expr {(($gq + $q * $q) - ([dict get $lowest $p] + $p * $p)) / (2.0 * ($q - $p))}]
        if {[llength $z] && $s <= [lindex $z end]} {
          set v [lrange $v 0 end-1]
          set z [lrange $z 0 end-1]
        } else {
          break
        }
      }
      lappend v $q
      lappend z $s
    }
    return [list $lowest $z]
  }
  proc site_distance {xc yc lowest} {
    set best 1e36
    dict for {cx g} $lowest { set best [expr {min($best, ($xc - $cx) ** 2 + $g)}] }
    return [expr {sqrt($best)}]
  }
  # Largest distance over a row's free sites with their lower edges from x1 to x2 (inclusive
  # range of site indices k1..k2): {distance x y}
  proc run_worst {x0 pitch width yc k1 k2 lowest breaks} {
    set candidates [list $k1 $k2]
    foreach b $breaks {
      set k [expr {($b - $width / 2.0 - $x0) / $pitch}]
      foreach kk [list [expr {int(floor($k))}] [expr {int(ceil($k))}]] {
        if {$kk > $k1 && $kk < $k2} { lappend candidates $kk }
      }
    }
    set worst {-1 0 0}
    foreach k $candidates {
      set xc [expr {$x0 + $k * $pitch + $width / 2.0}]
      set d [site_distance $xc $yc $lowest]
      if {$d > [lindex $worst 0]} { set worst [list $d $xc $yc] }
    }
    return $worst
  }
  # Free runs of a row's sites, clipped to [clip_x1, clip_x2]: list of {k1 k2}
  proc free_runs {row obstacles clip_x1 clip_x2} {
    set box [$row getBBox]
    lassign [$row getOrigin] x0 y0
    set pitch [$row getSpacing]
    set width [[$row getSite] getWidth]
    set count [$row getSiteCount]
    set cuts {}
    foreach obstacle $obstacles {
      lassign $obstacle ox1 oy1 ox2 oy2
      if {$oy1 >= [$box yMax] || $oy2 <= [$box yMin]} continue
      lappend cuts [list $ox1 $ox2]
    }
    lappend cuts [list -1e18 $clip_x1] [list $clip_x2 1e18]
    # Sites k with x0 + k * pitch >= a and x0 + k * pitch + width <= b between cuts
    set runs {}
    set start 0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut cx1 cx2
      set last [expr {int(floor(($cx1 - $width - $x0) / double($pitch)))}]
      if {$last >= $count} { set last [expr {$count - 1}] }
      if {$last >= $start} { lappend runs [list $start $last] }
      set start [expr {max($start, int(ceil(($cx2 - $x0) / double($pitch))))}]
    }
    return $runs
  }
  proc worst_site {rows obstacles clusters clip_x1 clip_x2} {
    set worst {-1 0 0}
    set sites 0
    foreach row $rows {
      set box [$row getBBox]
      lassign [$row getOrigin] x0 y0
      set pitch [$row getSpacing]
      set width [[$row getSite] getWidth]
      set yc [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lassign [row_envelope $yc $clusters] lowest breaks
      foreach run [free_runs $row $obstacles $clip_x1 $clip_x2] {
        lassign $run k1 k2
        incr sites [expr {$k2 - $k1 + 1}]
        set result [run_worst $x0 $pitch $width $yc $k1 $k2 $lowest $breaks]
        if {[lindex $result 0] > [lindex $worst 0]} { set worst $result }
      }
    }
    return [concat $worst $sites]
  }
  proc site_text {worst limit} {
    lassign $worst distance x y sites
    return "$sites free sites, the farthest [fmt [um $distance]] um from a complete cluster's centre\
      at ([fmt [um $x]], [fmt [um $y]]) um (limit [fmt $limit] um)"
  }

  if {![llength $complete]} {
    verdict spare_sites 0 "no complete cluster to measure from"
  } elseif {$level eq "channel"} {
    # Logic between the memory columns: from the west column's east edge to the east
    # column's west edge, each with its halo; the core is the die less the flow's margin
    set die [$block getDieArea]
    set margin [expr {round($core_margin * $dbu)}]
    set core_x1 [expr {[$die xMin] + $margin}]
    set core_x2 [expr {[$die xMax] - $margin}]
    set logic_x1 $core_x1
    set logic_x2 $core_x2
    foreach blk $blocks {
      lassign $blk name x1 y1 x2 y2
      if {$x1 == $core_x1} { set logic_x1 [expr {max($logic_x1, $x2 + $halo)}] }
      if {$x2 == $core_x2} { set logic_x2 [expr {min($logic_x2, $x1 - $halo)}] }
    }
    set logic [worst_site $rows $obstacles $complete $logic_x1 $logic_x2]
    verdict spare_sites_logic [expr {[lindex $logic 3] > 0 && [lindex $logic 0] <= $spare_site_limit_logic * $dbu}] \
      "between the memory columns ([fmt [um $logic_x1]] to [fmt [um $logic_x2]] um): [site_text $logic $spare_site_limit_logic]"
    set all [worst_site $rows $obstacles $complete -1e18 1e18]
    verdict spare_sites [expr {[lindex $all 3] > 0 && [lindex $all 0] <= $spare_site_limit * $dbu}] \
      "every row of the level: [site_text $all $spare_site_limit]"
  } else {
    set spine [worst_site $spine_rows $obstacles $complete -1e18 1e18]
    verdict spare_sites_spine [expr {[lindex $spine 3] > 0 && [lindex $spine 0] <= $spare_site_limit * $dbu}] \
      "the spine's rows: [site_text $spine $spare_site_limit]"
  }
} message]} {
  puts "FAIL check_spares: $message"
  exit 1
}

if {$failures} {
  puts "check_spares: $failures rules failed"
  exit 1
}
puts "check_spares: all rules pass"
