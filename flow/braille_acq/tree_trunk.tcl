# The top's clock trunk, placed by hand ahead of the tree builder

# The clock enters at the north edge in the channel between u_corr1 and u_corr2. A
# trunk runs down that channel to a central driver in the spine under the partitions,
# and from there an H of equal arms reaches the four columns of the die. At the end of
# each arm a tap drives the partition's clock pin, and a column driver beside it drives
# taps at the middle of the column's registers in the south band and in the spine, for
# each of which the tree builder makes a small tree, and the column's clock gates. The
# registers in the north channel get a tap of their own off the trunk.
# The branches then differ by their taps' trees alone, and tree_balance.tcl matches
# them with delay ahead of each tap and each clock gate.
source $::env(TREE_SRAMS_OFF_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TREE_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(TREE_TAP_BUFFER)]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer at x y (um) from one net onto a new one
proc trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_corr"} {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] != 4} {
  utl::error FLW 950 "expected four partitions, found [llength $partitions]"
}

# Trunk geometry
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMin]]
set channel_x [um [expr {([[[lindex $partitions 1] getBBox] xMax] + [[[lindex $partitions 2] getBBox] xMin]) / 2}]]
set partition_y [um [[[lindex $partitions 0] getBBox] yMin]]
set spine_y [expr {$partition_y - $::env(TREE_SPINE_DEPTH)}]
set pins {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $iterm [um $x] [um $y]]
}

# Buffers that repair put on the clock net during placement go, so that every sink hangs
# on the port's net. One in t15's placement drove two registers 100 um apart and made its
# column's tree spread 94 ps.
while {1} {
  set buffers {}
  foreach iterm [$clock_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend buffers [[$iterm getInst] getName]
    }
  }
  if {![llength $buffers]} {
    break
  }
  puts "Clock net buffers removed: $buffers"
  remove_buffers {*}$buffers
}

# Sinks of the clock port, but for the partitions, by column and the north channel.
# Columns split the die at the gaps between the partitions.
set partition_top [um [[[lindex $partitions 0] getBBox] yMax]]
set bounds {}
for {set k 0} {$k < 3} {incr k} {
  lappend bounds [um [expr {([[[lindex $partitions $k] getBBox] xMax] + [[[lindex $partitions [expr {$k + 1}]] getBBox] xMin]) / 2}]]
}
set band_top [expr {$partition_y - 2 * $::env(TREE_SPINE_DEPTH)}]
set groups [dict create north {}]
for {set k 0} {$k < 4} {incr k} {
  dict set groups $k {}
  dict set groups spine_$k {}
}

# The middle of a group's sinks
proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [um [expr {$sx / $n}]] [um [expr {$sy / $n}]]]
}

foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "acq_corr"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set x [um $x]
  set y [um $y]
  if {$y >= $partition_top} {
    dict lappend groups north $iterm
  } else {
    set column 0
    foreach bound $bounds {
      if {$x > $bound} {
        incr column
      }
    }
    dict lappend groups [expr {$y >= $band_top ? "spine_$column" : $column}] $iterm
  }
}

# Each register then goes to the nearest middle of these groups, so that one placed
# across a border from the rest of its unit doesn't stretch a tree (t15's
# u_fifo_bist/done sat 100 um from its column's other sinks)
set middles {}
dict for {key iterms} $groups {
  if {$key ne "north" && [llength $iterms]} {
    dict set middles $key [centroid $iterms]
  }
}
set regrouped [dict create north [dict get $groups north]]
foreach key [dict keys $groups] {
  if {$key ne "north"} {
    dict set regrouped $key {}
  }
}
dict for {key iterms} $groups {
  if {$key eq "north"} {
    continue
  }
  foreach iterm $iterms {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend regrouped $key $iterm
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best $key
    set shortest ""
    dict for {other middle} $middles {
      set distance [expr {abs([um $x] - [lindex $middle 0]) + abs([um $y] - [lindex $middle 1])}]
      if {$shortest eq "" || $distance < $shortest} {
        set best $other
        set shortest $distance
      }
    }
    dict lappend regrouped $best $iterm
  }
}
set groups $regrouped

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Trunk, central driver and the H
set trunk_net [trunk_buffer clk_trunk_north $trunk_master $clock_net $channel_x [expr {$port_y - 3.0}]]
set center_net [trunk_buffer clk_trunk_center $trunk_master $trunk_net $channel_x $spine_y]
set west_x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
set east_x [expr {([lindex $pins 2 1] + [lindex $pins 3 1]) / 2}]
set arm_nets [list \
  [trunk_buffer clk_arm_west $trunk_master $center_net $west_x $spine_y] \
  [trunk_buffer clk_arm_east $trunk_master $center_net $east_x $spine_y]]

# Ends of the arms: a partition tap and a column driver each
set tree_roots {}
set gate_nets {}
set column_nets {}
set index 0
foreach pin $pins {
  lassign $pin iterm x y
  set arm [lindex $arm_nets [expr {$index / 2}]]
  set tap_net [trunk_buffer clk_tap_$index $tap_master $arm $x [expr {$y - 2.0}]]
  $iterm disconnect
  $iterm connect $tap_net
  # Clock gates hang on the column's wire beside its tap, so that delay ahead of the
  # tap moves the column's own registers and not the gated ones
  set sinks {}
  set gates {}
  set spine {}
  foreach sink [concat [dict get $groups $index] [dict get $groups spine_$index]] {
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
      lappend gates $sink
    } elseif {$sink in [dict get $groups spine_$index]} {
      lappend spine $sink
    } else {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] || [llength $gates] || [llength $spine]} {
    set column_net [trunk_buffer clk_column_drive_$index $trunk_master $arm $x [expr {$y - 4.0}]]
    dict set column_nets $index $column_net
    move_sinks $gates $column_net
    lappend gate_nets {*}[lmap gate $gates {[[$gate getInst] findITerm GCLK] getNet}]
  }
  if {[llength $sinks]} {
    lassign [centroid $sinks] column_x column_y
    set root_net [trunk_buffer clk_column_$index $trunk_master $column_net $column_x $column_y]
    move_sinks $sinks $root_net
    lappend tree_roots $root_net
  }
  if {[llength $spine]} {
    lassign [centroid $spine] spine_x spine_y
    set root_net [trunk_buffer clk_spine_$index $trunk_master $column_net $spine_x $spine_y]
    move_sinks $spine $root_net
    lappend tree_roots $root_net
  }
  puts [format "Clock column %d: partition pin at x %.2f, %d sinks in the south band, %d in the spine, %d clock gates" \
    $index $x [llength $sinks] [llength $spine] [llength $gates]]
  incr index
}

# SRAMs: a buffer of their own beside the clock pin, off the column's wire like the clock
# gates. Hung on a net of a column's tree, the pin's long wire made that net's registers late.
set index 0
foreach pin $::tree_macro_pins {
  lassign $pin name terminal
  set iterm [[$block findInst $name] findITerm $terminal]
  lassign [$iterm getAvgXY] found x y
  set column 0
  foreach bound $bounds {
    if {[um $x] > $bound} {
      incr column
    }
  }
  set sram_net [trunk_buffer clk_sram_$index $tap_master [dict get $column_nets $column] [um $x] [um $y]]
  $iterm connect $sram_net
  incr index
}
set ::tree_macro_pins {}

# North channel
set sinks [dict get $groups north]
if {[llength $sinks]} {
  lassign [centroid $sinks] north_x north_y
  set root_net [trunk_buffer clk_north $trunk_master $trunk_net $north_x $north_y]
  move_sinks $sinks $root_net
  lappend tree_roots $root_net
}
puts [format "Clock trunk: channel at x %.2f, spine at y %.2f, H arms at x %.2f and %.2f, %d sinks in the north channel" \
  $channel_x $spine_y $west_x $east_x [llength $sinks]]

# Nets for the tree builder: the core root's, every gated net below it, and the ring clock's.
# Listed, the builder leaves the trunk as it is.
set tree_nets {}
set queue [concat $tree_roots $gate_nets]
set ring_port [$block findBTerm ring_clk]
if {$ring_port ne "NULL" && [$ring_port getNet] ne "NULL"} {
  lappend queue [$ring_port getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets " "]}"
puts "Tree nets: [llength $tree_nets]"
