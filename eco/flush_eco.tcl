# Release 1.1 ECO on the routed release 1.0 top: the candidate flush. The new flops and
# the synthesized flush logic (eco/flush_patch.v) join the release 1.0 netlist at the D
# pins of the flops whose next state changes. Timing is then repaired with no edit of the
# clock tree, only new and resized cells are placed, and the changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
package require json

# Timing from sign-off's extraction of the release 1.0 database, each corner on its own
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $spef]} {
    error "flush eco: no sign-off parasitics $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
est::set_parasitics_src placement
proc ::report_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "flush eco $when, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1],\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
  }
}
::report_slack before

# Nets and pins before the edits, to find the nets that must be routed again
proc ::net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getMaster]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [::net_pins]
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Registers by their RTL name, the part of the instance name before the cell type,
# without the escapes that the database keeps before brackets
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ ""} $register] $inst
  }
}
proc ::register {name} {
  if {![dict exists $::registers $name]} {
    error "flush eco: no register $name"
  }
  return [dict get $::registers $name]
}

# New registers, named as the synthesis of the patched RTL names them
set new_registers {u_acq_regs.flush_command u_acq_regs.flushes_selected u_acq_regs.flushes[0] u_acq_regs.flushes[1]
                   u_acq_regs.flushes[2] u_acq_regs.flushes[3] u_acq_regs.flushes[4] u_acq_regs.flushes[5]
                   u_acq_regs.flushes[6] u_acq_regs.flushes[7]}
set synth [open $::env(ECO_SYNTH_NETLIST)]
set netlist [read $synth]
close $synth
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set added {}
foreach register $new_registers {
  set pattern "\\\\[string map {. \\. [ \\[ ] \\]} $register](\\\$_\[A-Z0-9_\]+_) "
  if {![regexp $pattern $netlist -> type]} {
    error "flush eco: the patched synthesis has no register $register"
  }
  set inst [odb::dbInst_create $block $scan_flop [string map {[ \\[ ] \\]} $register]$type]
  dict set registers $register $inst
  lappend added $inst
}

# A flop's QN net, made where the flop's output had no load
proc ::output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] flush_eco_[$inst getName]_QN]
    $pin connect $net
  }
  return [$pin getNet]
}

# Ports of the flush logic and their registers: an input NAME_n reads the register's QN,
# an input NAME_next the net on its D pin, and an output NAME_d drives its D pin
set ports {
  regs_rst u_regs_reset.rst
  access u_acq_regs.access
  write u_acq_regs.write
  flushes_selected u_acq_regs.flushes_selected
  req_write u_ring_node.req_write
  req_addr u_ring_node.req_addr
  req_wdata_1 u_ring_node.req_wdata[1]
  flush_command u_acq_regs.flush_command
  flushes u_acq_regs.flushes
  resp_status_1 u_acq_regs.resp_status[1]
  queue_rst u_queue_reset.rst
  arrived u_candidate_queue.arrived
  planned u_candidate_queue.planned
  reading u_candidate_queue.reading
  stored u_candidate_queue.stored
  read_ptr u_candidate_queue.read_ptr
  cand_ready u_candidate_queue.cand_ready
  write_ptr u_candidate_queue.write_ptr
  pass_rst u_pass_reset.rst
  waiting u_pass_control.waiting
}
proc ::port_register {port bit width} {
  if {![regexp {^(.+)_(n|next|d)$} $port -> base suffix] || ![dict exists $::ports $base]} {
    error "flush eco: port $port names no register"
  }
  set name [dict get $::ports $base]
  if {$width > 1} {
    set name "$name\[$bit\]"
  }
  return [list [::register $name] $suffix]
}

# The flush logic, synthesized from eco/flush_patch.v; its cells are named flush_eco_N
set patch_file [open $::env(ECO_PATCH_JSON)]
set patch [dict get [json::json2dict [read $patch_file]] modules flush_patch]
close $patch_file
set bit_nets {}
set d_pins {}
set read_nets {}
dict for {port info} [dict get $patch ports] {
  set bits [dict get $info bits]
  set width [llength $bits]
  for {set index 0} {$index < $width} {incr index} {
    set bit [lindex $bits $index]
    if {[dict exists $bit_nets $bit] || $bit in {0 1 x z}} {
      error "flush eco: port $port bit $index is tied or shared with another port"
    }
    # The read of FLUSHES, merged into the read multiplexer below
    if {$port in {read_select read_value}} {
      set net [odb::dbNet_create $block flush_eco_${port}_$index]
      dict set bit_nets $bit $net
      dict set read_nets $port $index $net
      continue
    }
    lassign [::port_register $port $index $width] inst suffix
    switch -- $suffix {
      n {
        dict set bit_nets $bit [::output_net $inst]
      }
      next {
        set d [$inst findITerm D]
        if {[$d getNet] eq "NULL"} {
          error "flush eco: [$inst getName] has no D net"
        }
        dict set bit_nets $bit [$d getNet]
      }
      d {
        set net [odb::dbNet_create $block flush_eco_[$inst getName]_D]
        dict set bit_nets $bit $net
        dict set d_pins [$inst getName] [list $inst $net]
      }
    }
  }
}
set index 0
dict for {name cell} [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "flush eco: no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master flush_eco_$index]
  lappend added $inst
  incr index
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "flush eco: a constant on $name/$pin"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block flush_eco_net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}

# Each changed flop takes its new next state
dict for {name found} $d_pins {
  lassign $found inst net
  set d [$inst findITerm D]
  $d disconnect
  $d connect $net
}

# FLUSHES on the read multiplexer. Each bit of resp_rdata takes the count through
# the last gate of its release 1.0 multiplexer, split so that the late multiplexer
# output meets no new gate: the gate keeps its later inputs, and its earlier ones
# join the select and the count bit in a gate of their own. An AO32 late on its A
# inputs becomes an AO31 behind an AO22 of its B inputs and the read, and one late
# on B an AO21 behind an AO32 of its A inputs and the read. An OAI22 becomes an
# OAI21 on its later pair behind an OA21 of its earlier pair and the read's inverse.
# Any other last gate gets an AO21 behind it. An AO322 in place of the AO32 read
# 20 ps slower on the worst path, which crosses the die twice.
proc ::new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc ::connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}
set select [dict get $read_nets read_select 0]
set merged {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [::register "u_acq_regs.resp_rdata\[$bit\]"]
  set value [dict get $read_nets read_value $bit]
  set d_net [[$flop findITerm D] getNet]
  set driver ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$d_net getITerms]] != 2} {
    error "flush eco: resp_rdata\[$bit\] has no single-load driver"
  }
  set type [[$driver getMaster] getName]
  lassign [$driver getLocation] x y
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set stem flush_eco_read_$bit
  set old_name [$driver getName]
  proc ::group_slack {driver pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {get_property [get_pins [$driver getName]/$pin] slack_max}]]
  }
  if {[string match AO32x* $type]} {
    set term [odb::dbNet_create $block ${stem}_term]
    if {[::group_slack $driver {A1 A2 A3}] <= [::group_slack $driver {B1 B2}]} {
      set side [::new_cell AO22x1_ASAP7_75t_R ${stem}_early $x $y]
      ::connect_pin $side A1 [dict get $inputs B1]
      ::connect_pin $side A2 [dict get $inputs B2]
      ::connect_pin $side B1 $select
      ::connect_pin $side B2 $value
      set gate [::new_cell AO31x2_ASAP7_75t_R $stem $x $y]
      foreach pin {A1 A2 A3} {
        ::connect_pin $gate $pin [dict get $inputs $pin]
      }
      ::connect_pin $gate B $term
      set new_type "AO31x2 on the A pins, AO22x1 on the B pins"
    } else {
      set side [::new_cell AO32x1_ASAP7_75t_R ${stem}_early $x $y]
      foreach pin {A1 A2 A3} {
        ::connect_pin $side $pin [dict get $inputs $pin]
      }
      ::connect_pin $side B1 $select
      ::connect_pin $side B2 $value
      set gate [::new_cell AO21x2_ASAP7_75t_R $stem $x $y]
      ::connect_pin $gate A1 [dict get $inputs B1]
      ::connect_pin $gate A2 [dict get $inputs B2]
      ::connect_pin $gate B $term
      set new_type "AO21x2 on the B pins, AO32x1 on the A pins"
    }
    ::connect_pin $side Y $term
    odb::dbInst_destroy $driver
    ::connect_pin $gate Y $d_net
  } elseif {[string match OAI22x* $type]} {
    # The pair with the lower setup slack stays on the OAI21
    set slack_a [::group_slack $driver {A1 A2}]
    set slack_b [::group_slack $driver {B1 B2}]
    lassign [expr {$slack_a <= $slack_b ? {A B} : {B A}}] late early
    set read_n [odb::dbNet_create $block ${stem}_n]
    set gated [odb::dbNet_create $block ${stem}_gated]
    set nand [::new_cell NAND2x1_ASAP7_75t_R ${stem}_nand $x $y]
    ::connect_pin $nand A $select
    ::connect_pin $nand B $value
    ::connect_pin $nand Y $read_n
    set gate [::new_cell OA21x2_ASAP7_75t_R ${stem}_early $x $y]
    ::connect_pin $gate A1 [dict get $inputs ${early}1]
    ::connect_pin $gate A2 [dict get $inputs ${early}2]
    ::connect_pin $gate B $read_n
    ::connect_pin $gate Y $gated
    set last [::new_cell OAI21x1_ASAP7_75t_R $stem $x $y]
    ::connect_pin $last A1 [dict get $inputs ${late}1]
    ::connect_pin $last A2 [dict get $inputs ${late}2]
    ::connect_pin $last B $gated
    set new_type "OAI21x1 on the $late pins, OA21x2 on the $early pins"
    odb::dbInst_destroy $driver
    ::connect_pin $last Y $d_net
  } else {
    set old [odb::dbNet_create $block ${stem}_old]
    [$flop findITerm D] disconnect
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $old
      }
    }
    set gate [::new_cell AO21x2_ASAP7_75t_R $stem $x $y]
    ::connect_pin $gate A1 $select
    ::connect_pin $gate A2 $value
    ::connect_pin $gate B $old
    ::connect_pin $gate Y $d_net
    set new_type "AO21x2 behind it"
    [$flop findITerm D] connect $d_net
  }
  lappend merged "resp_rdata\[$bit\] $type $old_name to $new_type"
}
puts "flush eco: FLUSHES on the read multiplexer: [join $merged {, }]"
puts "flush eco: [llength $added] cells added, $index of them the synthesized flush logic"

# Clocks, scan enable and chain of the new flops. The flush command and the FLUSHES
# select are captured with the arm on the request word's gated clock, and the count
# runs on the leaf of the access strobe that it counts, whose branch also clocks the
# register bank's reset stage. The new flops go into the chain ahead of the arm
# command.
set arm [::register u_acq_regs.arm_command]
set strobe [::register u_acq_regs.access]
set chain_in [[$arm findITerm SI] getNet]
[$arm findITerm SI] disconnect

# A buffer beside the chain's previous flop takes the new flops' scan wire, so that its
# output net, which the status read also uses, gets no longer wire
set previous ""
foreach iterm [$chain_in getITerms] {
  if {[$iterm isOutputSignal]} {
    set previous [$iterm getInst]
  }
}
lassign [$previous getLocation] x y
set entry [::new_cell BUFx2_ASAP7_75t_R flush_eco_scan_entry $x $y]
::connect_pin $entry A $chain_in
set chain_in [odb::dbNet_create $block flush_eco_scan_entry_net]
::connect_pin $entry Y $chain_in
foreach register $new_registers {
  set inst [::register $register]
  set clock [expr {$register in {u_acq_regs.flush_command u_acq_regs.flushes_selected} ? $arm : $strobe}]
  [$inst findITerm CLK] connect [[$clock findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$arm findITerm SE] getNet]
  [$inst findITerm SI] connect $chain_in
  set chain_in [::output_net $inst]
}
[$arm findITerm SI] connect $chain_in
global_connect

# New cells start at the centre of the drivers of their inputs, scan and clock aside,
# or of their loads where no input driver is placed yet. A release 1.0 net so gets a
# short branch only, and the new nets carry the distance, which the repair buffers.
# The flush logic takes three passes, so that a cell between new cells follows them.
proc ::place_at_pins {inst} {
  set sum_x {}
  set sum_y {}
  set count {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"
          || [$iterm isInputSignal] != [$other isOutputSignal]} {
        continue
      }
      lassign [$peer getLocation] x y
      set side [expr {[$iterm isInputSignal] ? "in" : "out"}]
      dict incr sum_x $side $x
      dict incr sum_y $side $y
      dict incr count $side
    }
  }
  set side [expr {[dict exists $count in] ? "in" : "out"}]
  if {[dict exists $count $side]} {
    set sum_x [dict get $sum_x $side]
    set sum_y [dict get $sum_y $side]
    set count [dict get $count $side]
  } else {
    set count 0
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
set unplaced [lmap inst $added {expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}}]
foreach pass {1 2 3} {
  foreach inst $unplaced {
    ::place_at_pins $inst
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "flush eco: [$inst getName] joins no placed cell"
  }
}

# Legal sites for the new cells alone, before the repair sees their wires
proc ::place_new {} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_insts $name]
        && [dict get $::before_insts $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}
::place_new
estimate_parasitics -placement
::report_slack "after the edits"

if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {fanout cap slew} -format full_clock_expanded
  report_checks -path_delay min -fields {fanout cap slew} -format full_clock_expanded
  orfs_write_db $::env(RESULTS_DIR)/6_0_edit.odb
  puts "flush eco: dry run, the edited netlist is written unrouted to 6_0_edit.odb"
  exit
}

# Repair with the clock tree left alone: slews with a margin, then setup and hold
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
::report_slack "repaired (placement estimates on changed nets)"
report_check_types -max_slew -max_capacitance -violators

# The repair's own cells take the ECO's prefix, so that the frozen check can name them
set repair 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    if {![string match flush_eco_* $name] && ![string match u_acq_regs.flush* $name]} {
      $inst rename flush_eco_repair_$repair
      incr repair
    }
  } elseif {[dict get $before_insts $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "flush eco: the repair added $repair cells and resized [llength $resized]: [lsort $resized]"
::place_new

# Wires of every net whose pins changed or moved, and of the nets beside a new or
# resized cell, whose pin access can change (DRT-1231 otherwise, as in release 1.0)
set after [::net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / 10000}]} {$bx <= [$box xMax] / 10000} {incr bx} {
    for {set by [expr {[$box yMin] / 10000}]} {$by <= [$box yMax] / 10000} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}
set beside 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - 1000}]
  set y1 [expr {[$box yMin] - 300}]
  set x2 [expr {[$box xMax] + 1000}]
  set y2 [expr {[$box yMax] + 300}]
  set near {}
  for {set bx [expr {$x1 / 10000}]} {$bx <= $x2 / 10000} {incr bx} {
    for {set by [expr {$y1 / 10000}]} {$by <= $y2 / 10000} {incr by} {
      if {[dict exists $bins $bx,$by]} {
        lappend near {*}[dict get $bins $bx,$by]
      }
    }
  }
  foreach other [lsort -unique $near] {
    set area [$other getBBox]
    if {[$area xMax] < $x1 || [$area xMin] > $x2 || [$area yMax] < $y1 || [$area yMin] > $y2} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr beside
    }
  }
}
puts "flush eco: $changed nets changed, $beside nets beside new or resized cells, all routed again"
global_route -end_incremental
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt
set markers [llength [lsearch -all [split [exec cat $::env(REPORTS_DIR)/5_route_drc_eco.rpt] "\n"] "violation type:*"]]
puts "flush eco: $markers route markers left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
::report_slack "after the route (placement estimates on the new nets)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
