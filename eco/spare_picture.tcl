# Picture of a level's routed database with its spare cells highlighted (group 0) and
# the new cells of the top's repair round (margin_eco_*, group 1), wires hidden.
# openroad -gui -no_init eco/spare_picture.tcl with PICTURE_ODB and PICTURE_STEM.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
select -type Inst -name spare_* -highlight 0
select -type Inst -name margin_eco_* -highlight 1
gui::clear_selections
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(PICTURE_STEM)_spares.png
exit
