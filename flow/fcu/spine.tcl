# Spine figures

# Rows of a pair face a 20 um channel and sit back to back with the next pair, 1.08 um apart.
# Four SRAMs of a row stand 8 um apart, and every macro keeps rows 1 um away.
set spine_channel 20.0
set back_gap 1.08
set sram_gap 8.0
set macro_halo 1.0
