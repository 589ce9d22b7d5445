# Pictures of the flush ECO on the routed top: its cells over the whole die, and the
# box that holds them, with the new cells highlighted (flush logic and repair cells in
# the first group, the new flops in the second)

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

select -type Inst -name flush_eco_* -highlight 0
select -type Inst -name u_acq_regs.flush* -highlight 1
gui::clear_selections

# The box around the new flops and the flush logic, the repair's cells aside, 10 um
# wider on each side and inside the die
set die [$block getDieArea]
set x1 [$die xMax]
set y1 [$die yMax]
set x2 [$die xMin]
set y2 [$die yMin]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match flush_eco_* $name] && ![string match flush_eco_repair_* $name]) || [string match u_acq_regs.flush* $name]} {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set scale [$block getDbUnitsPerMicron]
set margin [expr {10 * $scale}]
set area [list [expr {max($x1 - $margin, [$die xMin]) / double($scale)}] [expr {max($y1 - $margin, [$die yMin]) / double($scale)}] \
  [expr {min($x2 + $margin, [$die xMax]) / double($scale)}] [expr {min($y2 + $margin, [$die yMax]) / double($scale)}]]
puts "flush cells lie in $area"
save_image -area $area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_STEM)_cells.png

save_image -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(PICTURE_STEM)_die.png
exit
