# braille_acq floorplan: partitions, SRAMs and pins, found by query

# The flow sources this file inside a procedure, so the values that our own
# procedures share are global
global dbu site_width row_height pin_depth die_y1 taken tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Macros land on the site grid and the row grid
set site_width 0.054
set row_height 0.27
set partition_gap 10.0
set channel 15.0
set spine 20.0
set north_channel 8.0

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put_macro {inst x y orient} {
    global dbu site_width row_height
    set x [snap $x $site_width]
    set y [snap $y $row_height]
    # place_macro moves the macro onto the routing tracks; a mirrored SRAM placed by
    # setLocation alone left its pins between tracks, and the router found no path to them
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    puts [format "floorplan: %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# The instances each port reaches through at most a few cells
proc reached_from {port_names depth} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $port_names {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] $inst
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $seen]
}

# South pin groups in the order of pin_order.txt. Each group has its unit in
# the south band, so another order moves the units with their pins.
set order_file [file join [file dirname [info script]] pin_order.txt]
set groups {}
set group_ports [dict create]
set file [open $order_file]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set group [lindex [split $line _] 0]
    if {$group ni $groups} {
        lappend groups $group
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $line} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $line} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: $line in [file tail $order_file] names no port"
    }
    foreach pair [lsort -integer -index 0 $bits] {
        dict lappend group_ports $group [lindex $pair 1]
    }
}
close $file
foreach needed {cand smp res} {
    if {$needed ni $groups} {
        error "floorplan: [file tail $order_file] has no $needed group"
    }
}

# Macros
set partitions [instances_of acq_corr]
set snapshots [instances_of fakeram7_256x256]
set small_rams [instances_of fakeram7_128x64]
if {[llength $partitions] != 4 || [llength $snapshots] != 5 || [llength $small_rams] != 2} {
    error "floorplan: expected 4 acq_corr, 5 fakeram7_256x256 and 2 fakeram7_128x64"
}

# The queue's SRAM is the one nearer the candidate inputs
set queue_ram ""
for {set depth 1} {$depth <= 12 && $queue_ram eq ""} {incr depth} {
    set near [lmap inst [reached_from [dict get $group_ports cand] $depth] {
        expr {[lsearch -exact $small_rams $inst] >= 0 ? $inst : [continue]}
    }]
    if {[llength $near] > 1} {
        error "floorplan: both fakeram7_128x64 are $depth cells from the candidate port"
    }
    set queue_ram [lindex $near 0]
}
if {$queue_ram eq ""} {
    error "floorplan: no fakeram7_128x64 within twelve cells of the candidate port"
}
set fifo_ram [lindex [lsearch -all -inline -not -exact $small_rams $queue_ram] 0]

# Partitions: a row under the north edge, all R0
lassign [master_size [lindex $partitions 0]] partition_w partition_h
set row_width [expr {4 * $partition_w + 3 * $partition_gap}]
set partition_x0 [snap [expr {($core_x0 + $core_x1 - $row_width) / 2}] $site_width]
# A channel of rows above the partitions holds the port buffers of their north
# pins and the nets to them. Flush with the core's edge, those nets had only the
# 2.16 um ring to run along, and the detailed router gave up on them.
set partition_y [expr {floor(($core_y1 - $north_channel - $partition_h) / $row_height) * $row_height}]
set partition_pitch [expr {ceil(($partition_w + $partition_gap) / $site_width) * $site_width}]
set index 0
foreach inst $partitions {
    put_macro $inst [expr {$partition_x0 + $index * $partition_pitch}] $partition_y R0
    incr index
}

# South band: from the core's south edge to the spine under the partitions
lassign [master_size [lindex $snapshots 0]] snapshot_w snapshot_h
lassign [master_size $queue_ram] small_w small_h
set band_top [expr {$partition_y - $spine}]
set sram_y [expr {$core_y0 + ($band_top - $core_y0 - $snapshot_h) / 2}]

# Unit spans: the snapshot group is as wide as its SRAMs and three channels,
# and the queue and the collector share the rest
set snapshot_span [expr {5 * $snapshot_w + 3 * $channel}]
set side_span [expr {($core_x1 - $core_x0 - $snapshot_span) / 2}]
set x $core_x0
foreach group $groups {
    set width [expr {$group eq "smp" ? $snapshot_span : $side_span}]
    dict set span $group [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
}

# Snapshot SRAMs: MY, channel, R0 | channel, R0 | MY, channel, R0. Pins are on
# the R0 west edge, so the outer channels serve two pin edges each and the
# middle one the third SRAM's.
lassign [dict get $span smp] x0 x1
set x $x0
foreach inst $snapshots orient {MY R0 R0 MY R0} gap_before {0 1 1 0 1} {
    set x [expr {$x + $gap_before * $channel}]
    put_macro $inst $x $sram_y $orient
    set x [expr {$x + $snapshot_w}]
}
set snapshot_center [expr {($x0 + $x1) / 2}]

# Queue and FIFO SRAMs: at the outer end of their unit, pins facing inward
foreach inst [list $queue_ram $fifo_ram] group {cand res} {
    lassign [dict get $span $group] x0 x1
    if {($x0 + $x1) / 2 < $snapshot_center} {
        put_macro $inst $x0 $sram_y MY
    } else {
        put_macro $inst [expr {$x1 - $small_w}] $sram_y R0
    }
}

# Pins: each layer's track offset, pitch and wire width, and each edge's
# record of the tracks taken
set pin_depth 0.512
set tracks {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}
set taken [dict create]

proc put_pin {name layer x edge} {
    global pin_depth die_y1 taken tracks
    lassign [dict get $tracks $layer] offset pitch width
    set track [expr {round(($x - $offset) / $pitch)}]
    while {[dict exists $taken $edge $track]} {
        incr track
    }
    dict set taken $edge $track 1
    set x [expr {$offset + $track * $pitch}]
    set y [expr {$edge eq "north" ? $die_y1 - $pin_depth / 2 : $pin_depth / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $pin_depth]
}

proc put_row {names layer center pitch edge} {
    set start [expr {$center - ([llength $names] - 1) * $pitch / 2}]
    set index 0
    foreach name $names {
        put_pin $name $layer [expr {$start + $index * $pitch}] $edge
        incr index
    }
}

# South pins, each group centered on its unit at up to 1.44 um apart
foreach group $groups {
    lassign [dict get $span $group] x0 x1
    set names [dict get $group_ports $group]
    set pitch [expr {min(1.44, 0.8 * ($x1 - $x0) / [llength $names])}]
    set pitch [expr {max(0.048, floor($pitch / 0.048) * 0.048)}]
    put_row $names M5 [expr {($x0 + $x1) / 2}] $pitch south
}

# North pins that feed one partition pin sit right above that pin
set north_rest {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(cand|smp|res)_} $name]} {
        continue
    }
    set partition_pins {}
    set others 0
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[lsearch -exact $partitions [$iterm getInst]] >= 0} {
                lappend partition_pins $iterm
            } else {
                incr others
            }
        }
    }
    if {[llength $partition_pins] == 1 && $others == 0} {
        set box [[lindex $partition_pins 0] getBBox]
        put_pin $name M7 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] north
    } else {
        lappend north_rest $name
    }
}

# The rest of the north pins: clock and reset in the middle channel, the ring
# group over the second partition and the test group over the third
set center [expr {($core_x0 + $core_x1) / 2}]
set ring_center [expr {$partition_x0 + 1.5 * $partition_pitch - $partition_gap / 2}]
set test_center [expr {$partition_x0 + 2.5 * $partition_pitch - $partition_gap / 2}]
put_row [lsearch -all -inline -regexp $north_rest {^(clk|rst_n)$}] M7 $center 1.28 north
put_row [lsearch -all -inline -regexp $north_rest {^ring_}] M7 $ring_center 0.64 north
put_row [lsearch -all -inline -regexp -not $north_rest {^(clk|rst_n|ring_.*)$}] M7 $test_center 0.64 north

# Figures
set macro_area 0.0
foreach inst [concat $partitions $snapshots $small_rams] {
    lassign [master_size $inst] w h
    set macro_area [expr {$macro_area + $w * $h}]
}
puts [format "floorplan: core %.2f x %.2f um, macros %.0f um2, spine %.1f um, channels %.1f um, partition gap %.2f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $macro_area $spine $channel [expr {$partition_pitch - $partition_w}]]
foreach group $groups {
    puts [format "floorplan: %s unit from %.2f to %.2f um" $group {*}[dict get $span $group]]
}
