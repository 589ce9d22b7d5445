# Spare cells of a level's final database: the mix of each cluster, inputs on tie nets,
# outputs unloaded, and a cluster within reach of every row of the logic area. A spare
# that an ECO took is named in SPARES_USED (a file, a name a line): it must drive a load
# and have every input on a net, and any other spare must be free.
# openroad -no_init -exit tools/check_spares.tcl, with SPARES_DB (the database),
# SPARES_MIX (kind=master pairs), SPARES_DISTANCE (reach in um, straight to a cluster's
# centre), SPARES_AREA (rows, by default, or cells) with SPARES_SAMPLE (the sampling
# step in um along the rows, 1 by default) or SPARES_PITCH and SPARES_LOGIC (below).

set database $::env(SPARES_DB)
set mix {}
foreach pair [expr {[info exists ::env(SPARES_MIX)] ? $::env(SPARES_MIX) : {
    sdfh=SDFHx2_ASAP7_75t_R icg=ICGx2_ASAP7_75t_R nand2=NAND2x2_ASAP7_75t_R nor2=NOR2x2_ASAP7_75t_R
    aoi21=AOI21x1_ASAP7_75t_R oai21=OAI21x1_ASAP7_75t_R ao21=AO21x2_ASAP7_75t_R oa21=OA21x2_ASAP7_75t_R
    xor2=XOR2x2_ASAP7_75t_R inv1=INVx2_ASAP7_75t_R inv2=INVx2_ASAP7_75t_R buf=BUFx6f_ASAP7_75t_R
    tielo=TIELOx1_ASAP7_75t_R tiehi=TIEHIx1_ASAP7_75t_R}}] {
  lassign [split $pair =] kind master
  dict set mix $kind $master
}
set reach [expr {[info exists ::env(SPARES_DISTANCE)] ? $::env(SPARES_DISTANCE) : 10.5}]
set step [expr {[info exists ::env(SPARES_SAMPLE)] ? $::env(SPARES_SAMPLE) : 1.0}]

set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set stream [open $::env(SPARES_USED)]
  set used [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
  close $stream
  if {![llength $used]} {
    puts "SPARES FAIL $database: SPARES_USED names no spare"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc ::fail {text} {
  lappend ::failures $text
  if {[llength $::failures] <= 20} {
    puts "spares: $text"
  }
}

# Clusters by name
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_(.+)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  }
}
if {[dict size $clusters] == 0} {
  puts "SPARES FAIL $database: no spare cells"
  exit 1
}

# A tie net has one driver, a tie cell, and no port
proc ::tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers == 1}]
}

# Mix, ties and loads
set free {}
set taken {}
foreach name $used {
  if {![regexp {^spare_([^_]+)_(.+)$} $name -> cluster kind] || ![dict exists $clusters $cluster $kind]} {
    ::fail "$name is listed as used, but is no spare cell"
  }
}
dict for {cluster cells} $clusters {
  dict for {kind master} $mix {
    if {![dict exists $cells $kind]} {
      ::fail "cluster $cluster has no $kind"
      continue
    }
    set inst [dict get $cells $kind]
    if {[[$inst getMaster] getName] ne $master} {
      ::fail "[$inst getName] is [[$inst getMaster] getName], not $master"
      continue
    }
    if {[string match tie* $kind]} {
      if {![$inst isDoNotTouch]} {
        ::fail "[$inst getName] is not dont_touch"
      }
      continue
    }
    if {[$inst getName] in $used} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && ![llength [$net getBTerms]])} {
            ::fail "[$inst getName] is listed as used, but [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
          }
        } elseif {$net eq "NULL"} {
          ::fail "[$inst getName] is listed as used, but [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
      dict incr taken $kind
      continue
    }
    if {![$inst isDoNotTouch]} {
      ::fail "[$inst getName] is not dont_touch"
    }
    set clean 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          ::fail "[$inst getName]/$pin drives [$net getName]"
          set clean 0
        }
      } elseif {![::tie_net $net]} {
        ::fail "[$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie net"
        set clean 0
      }
    }
    if {$clean} {
      dict incr free $kind
    }
  }
  dict for {kind inst} $cells {
    if {![dict exists $mix $kind]} {
      ::fail "[$inst getName] is no kind of the mix"
    }
  }
}

# Reach: sample the rows on a grid and take the straight distance from each point to the
# nearest cluster's centre, the mean of its cells' centres
set centres {}
dict for {cluster cells} $clusters {
  set sum_x 0
  set sum_y 0
  dict for {kind inst} $cells {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list $cluster [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
}
set core [$block getCoreArea]
# The points whose distance is judged: in the partition (SPARES_AREA rows) every point of
# the rows on a grid of SPARES_SAMPLE um; at the top (SPARES_AREA cells) the centre of
# every standard cell of the top's logic, which is each square of SPARES_PITCH um that
# holds at least SPARES_LOGIC of its cells (taps, fill, decaps and spares aside)
set area [expr {[info exists ::env(SPARES_AREA)] ? $::env(SPARES_AREA) : "rows"}]
set targets {}
if {$area eq "rows"} {
  set pitch [expr {round($step * $dbu)}]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set first [expr {int(ceil(double([$box yMin] - [$core yMin] - $pitch / 2) / $pitch))}]
    for {set k $first} {[$core yMin] + $pitch / 2 + $k * $pitch < [$box yMax]} {incr k} {
      dict lappend spans $k [list [$box xMin] [$box xMax]]
    }
  }
  dict for {k intervals} $spans {
    set y [expr {[$core yMin] + $pitch / 2 + $k * $pitch}]
    foreach interval $intervals {
      lassign $interval xa xb
      set first [expr {int(ceil(double($xa - [$core xMin] - $pitch / 2) / $pitch))}]
      for {set x [expr {[$core xMin] + $pitch / 2 + $first * $pitch}]} {$x < $xb} {incr x $pitch} {
        lappend targets [list $x $y]
      }
    }
  }
} elseif {$area eq "cells"} {
  set square [expr {round($::env(SPARES_PITCH) * $dbu)}]
  set squares {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
        || [string match DECAP* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend squares [expr {($x - [$core xMin]) / $square}],[expr {($y - [$core yMin]) / $square}] [list $x $y]
  }
  dict for {key cells} $squares {
    if {[llength $cells] >= $::env(SPARES_LOGIC)} {
      lappend targets {*}$cells
    }
  }
} else {
  puts "SPARES FAIL $database: SPARES_AREA is $area, not rows or cells"
  exit 1
}
if {![llength $targets]} {
  puts "SPARES FAIL $database: no point of the logic area"
  exit 1
}
# Clusters in bins of 20 um, searched outwards until no nearer one can be found
set bin [expr {20 * $dbu}]
set binned {}
foreach centre $centres {
  lassign $centre cluster cx cy
  dict lappend binned [expr {$cx / $bin}],[expr {$cy / $bin}] $centre
}
set worst 0
set worst_at {}
set points 0
foreach target $targets {
  lassign $target x y
  incr points
  set best {}
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  for {set ring 0} {$best eq "" || $best > ($ring - 1) * $bin} {incr ring} {
    if {$ring > 1000} {
      break
    }
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $binned $i,$j]} {
          continue
        }
        foreach centre [dict get $binned $i,$j] {
          lassign $centre cluster cx cy
          set distance [expr {hypot($x - $cx, $y - $cy)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $cluster
          }
        }
      }
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_at [list $x $y $nearest]
  }
}
lassign $worst_at x y nearest
puts [format "spares: %d points of the logic area ($area), the farthest %.2f um from the centre of cluster %s at (%.2f, %.2f), reach %.2f um" \
  $points [expr {double($worst) / $dbu}] $nearest [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reach]
if {$worst > $reach * $dbu} {
  ::fail [format "(%.2f, %.2f) is %.2f um from the nearest cluster's centre" [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($worst) / $dbu}]]
}

# Free spares of each kind
set counts {}
dict for {kind master} $mix {
  if {![string match tie* $kind]} {
    lappend counts "$kind [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]"
  }
}
puts "spares: free [join $counts {, }]"
if {[llength $used]} {
  puts "spares: used [join [lmap {kind count} $taken {list $kind $count}] {, }]: [lsort $used]"
}
if {[llength $failures]} {
  puts "SPARES FAIL $database: [llength $failures] failures in [dict size $clusters] clusters, first: [lindex $failures 0]"
  exit 1
}
puts "SPARES PASS $database: [dict size $clusters] clusters of [dict size $mix] cells,\
  [expr {[llength $used] ? "all free but the [llength $used] listed as used" : "all free"}],\
  every point of the logic area ($area) within $reach um"
