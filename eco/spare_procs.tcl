# Release 1.2: procedures that both levels' spare stages share (eco/spare_eco.tcl for
# acq_corr, eco/top_spare_eco.tcl for braille_acq). A cluster is a set of spare cells
# named spare_CLUSTER_KIND, whose inputs the cluster's own tie cells hold and whose
# outputs stay open. The derivation of the mix is in doc/plan.rst, Spare cells.

# Cluster mix: kind, master and the tie that holds its inputs. The flop and the clock
# gate hold every input low, so the flop is on no chain and no sink of the tree.
set ::spare_mix {
  sdfh  SDFHx2_ASAP7_75t_R  lo
  icg   ICGx2_ASAP7_75t_R   lo
  nand2 NAND2x2_ASAP7_75t_R lo
  nor2  NOR2x2_ASAP7_75t_R  hi
  aoi21 AOI21x1_ASAP7_75t_R lo
  oai21 OAI21x1_ASAP7_75t_R hi
  ao21  AO21x2_ASAP7_75t_R  lo
  oa21  OA21x2_ASAP7_75t_R  hi
  xor2  XOR2x2_ASAP7_75t_R  lo
  inv1  INVx2_ASAP7_75t_R   lo
  inv2  INVx2_ASAP7_75t_R   hi
  buf   BUFx6f_ASAP7_75t_R  lo
}
set ::spare_ties {lo {TIELOx1_ASAP7_75t_R L} hi {TIEHIx1_ASAP7_75t_R H}}

# Placed cells other than fill, by name: master, location and orientation
proc ::spare_cells_now {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      lassign [$inst getLocation] x y
      dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  return $cells
}

# The fill, kept aside to go back where no new cell lands, then taken out
proc ::spare_take_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lassign [$inst getLocation] x y
      lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  remove_fillers
  return $fill
}

# Every cluster's cells at its point (a dict of cluster name to x y in database units)
proc ::spare_create {points} {
  set block [ord::get_db_block]
  set added {}
  dict for {cluster point} $points {
    lassign $point x y
    foreach {kind master tie} $::spare_mix {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    foreach {tie cell} $::spare_ties {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cell 0]] spare_${cluster}_tie$tie]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
  }
  return $added
}

# Legal sites for the cells that are new or changed: every placed cell of the start
# (before, from ::spare_cells_now) with its master unchanged is LOCKED meanwhile
proc ::spare_legalize {before} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}

# How far each cluster's cells landed from its point (database units)
proc ::spare_spread {points added} {
  set far 0
  foreach inst $added {
    regexp {^spare_(x\d+y\d+)_} [$inst getName] -> cluster
    lassign [dict get $points $cluster] x y
    lassign [$inst getLocation] cell_x cell_y
    set far [expr {max($far, abs($cell_x - $x) + abs($cell_y - $y))}]
  }
  return $far
}

# Tie nets, one of each kind a cluster, connected between global_route
# -start_incremental and -end_incremental so that only they are routed. Spare cells join
# the supply nets, and then they and their tie nets become dont_touch. Returns the number
# of spare inputs tied.
proc ::spare_tie {points} {
  set block [ord::get_db_block]
  set tied 0
  dict for {cluster point} $points {
    foreach {tie cell} $::spare_ties {
      set net [$block findNet spare_${cluster}_$tie]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block spare_${cluster}_$tie]
      }
      lassign $cell master pin
      set inst [$block findInst spare_${cluster}_tie$tie]
      [$inst findITerm $pin] connect $net
      dict set tie_nets $cluster $tie $net
    }
    foreach {kind master tie} $::spare_mix {
      set inst [$block findInst spare_${cluster}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [dict get $tie_nets $cluster [expr {$kind in {sdfh icg} ? "lo" : $tie}]]
          incr tied
        }
      }
    }
  }
  # Supply pins first: global_connect leaves dont_touch cells alone
  global_connect
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $tied
}

# A pin's net by the name that the router prints, and a net routed again
proc ::pin_net {name} {
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$cut + 1}] end]] eq "NULL"} {
    error "spare: no pin $name"
  }
  return [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
}
proc ::route_again {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

# Pins without access point: an earlier route of the stage found them (DRT-1231) and
# wrote them to 6_0_spare_no_access.txt in the results folder, INSTANCE/PIN a line.
# Their nets are routed again; call between -start_incremental and -end_incremental.
# Returns a dict of name to net.
proc ::spare_no_access_nets {} {
  set again {}
  set file $::env(RESULTS_DIR)/6_0_spare_no_access.txt
  if {[file exists $file]} {
    set stream [open $file]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    foreach name $names {
      if {$name ne ""} {
        set net [::pin_net $name]
        dict set again [$net getName] $net
      }
    }
  }
  dict for {name net} $again {
    ::route_again $net
  }
  return $again
}

# Detailed route of what the incremental route left. A pin that loses its access point
# next to a new cell stops the router (DRT-1231, as in release 1.0's ECO, on nets that
# were not touched). A second detailed route in the same session then left hundreds of
# markers, so the pins are added to 6_0_spare_no_access.txt and the stage stops: make
# starts the route stage again in a new session, which routes their nets again too.
proc ::spare_detailed_route {log report tag} {
  if {![catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
        -output_drc $report} message]} {
    set markers [llength [lsearch -all [split [exec cat $report] "\n"] "violation type:*"]]
    puts "$tag: $markers route markers left"
    return $markers
  }
  # The error names only its code: the pins are in the log
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [lsort -unique [lmap {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set name}]]
  if {![llength $pins]} {
    error "$tag: detailed route stopped: $message"
  }
  set file $::env(RESULTS_DIR)/6_0_spare_no_access.txt
  set known {}
  if {[file exists $file]} {
    set stream [open $file]
    set known [split [string trim [read $stream]] "\n"]
    close $stream
  }
  set pins [lmap pin $pins {expr {$pin in $known ? [continue] : $pin}}]
  if {![llength $pins]} {
    error "$tag: detailed route stopped again on pins whose nets were routed again: $message"
  }
  set stream [open $file a]
  puts $stream [join $pins "\n"]
  close $stream
  error "$tag: detailed route stopped on [llength $pins] pins without access point, written to\
    6_0_spare_no_access.txt for the next route: $pins"
}

# The fill back where no new cell landed, then in the sites that are left. Returns
# the number of fill cells that gave way and of those that went back.
proc ::spare_fill_back {fill} {
  set block [ord::get_db_block]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / 10000}]} {$bx <= [$box xMax] / 10000} {incr bx} {
      dict lappend bins $bx [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set kept 0
  set dropped 0
  foreach piece $fill {
    lassign $piece name master x y orient
    set master [[ord::get_db] findMaster $master]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set covered 0
    for {set bx [expr {$x / 10000}]} {$bx <= $x2 / 10000 && !$covered} {incr bx} {
      if {![dict exists $bins $bx]} {
        continue
      }
      foreach box [dict get $bins $bx] {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
  global_connect
  return [list $dropped $kept]
}

# Start cells that moved or changed master since before (fill aside)
proc ::spare_moved {before} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![[$inst getMaster] isFiller]} {
      lassign [$inst getLocation] x y
      if {[dict get $before $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
        lappend moved $name
      }
    }
  }
  return $moved
}
