source flow/adccal/setup.tcl

# 1.2 GHz grade: the constraints take the period from it
set ::grade 1200

# the grade's own tile
set hard_block_dirs {adccal_tile build/adccal_tile_1200}
