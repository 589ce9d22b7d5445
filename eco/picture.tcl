# Pictures of the flush ECO on the routed top: its cells over the whole die, and the
# register bank's corner where most of them lie

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# New cells in yellow, the new flops in red
select -type Inst -name flush_eco_* -highlight 0
select -type Inst -name u_acq_regs.flush* -highlight 1
gui::clear_selections

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_STEM)_die.png

# The box around the new flops and every flush cell within 100 um of them
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach inst [$block getInsts] {
  if {[string match u_acq_regs.flush* [$inst getName]]} {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set scale [$block getDbUnitsPerMicron]
set margin [expr {100 * $scale}]
save_image -area [list [expr {($x1 - $margin) / $scale}] [expr {($y1 - $margin) / $scale}] \
  [expr {($x2 + $margin) / $scale}] [expr {($y2 + $margin) / $scale}]] -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_STEM)_regs.png
