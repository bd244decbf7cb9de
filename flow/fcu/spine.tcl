# Spine figures

# The SRAMs stand upright in eight columns of four, one bank group a column. Each pair of columns
# faces a channel with its pins, and the pairs stand back to back. Every macro keeps rows 1 um
# away.
set spine_channel $unit_spine_channel
set back_gap 0.0
set macro_halo 1.0
