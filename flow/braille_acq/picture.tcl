# Pictures of a braille_acq database: the cells and pins, and the supply grid

read_db $::env(PICTURE_ODB)

# Cells, macros and pins
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_STEM)_cells.png

# Supply grid
save_image -width 2400 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} $::env(PICTURE_STEM)_grid.png

# Routes, supply aside
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal true} -display_option {Nets/Clock true} $::env(PICTURE_STEM)_routes.png
