# supply pins on M6, for the top to join from M7
cell_grid M6

# SRAMs: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
