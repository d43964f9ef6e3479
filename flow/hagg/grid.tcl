# supply pins on M9, where the chip's bumps feed the rails
cell_grid M9

# M7 straps over the whole die, down to the strip and to the partitions' M6 pins, under an
# M8/M9 mesh
# The cut pitches keep the V6 and V8 cuts at the spacing of the rule deck, which pdngen's
# default via arrays break. Straps over 1 um wide need 1 um apart on M8 and M9. The partitions
# draw almost all of the current, and at pitches of 8.64 um on M7 and 25 um on M8 and M9 the
# static drop at their middle was 4.3%, over the 2% limit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
# The M9 pitch divides the bump pitch of 50 um eight times, and its offset puts three straps of
# its own rail under every 16 um pad of either rail, whatever the die's width.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.023
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partition -macro -cells hagg_bucket
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# spill buffer: M5 straps of its own over each bank join its M4 supply bars to the M6 straps
define_pdn_grid -name spill -macro -cells fakeregfile_128x64 -halo 1.0
add_pdn_stripe -grid spill -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid spill -layers {M4 M5}
add_pdn_connect -grid spill -layers {M5 M6}

pdngen
