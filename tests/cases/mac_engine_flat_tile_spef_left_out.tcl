# The parasitics of one tile copy are left out.
set spef_tiles [lsearch -all -inline -not -exact $spef_tiles u_tile_1_2]
