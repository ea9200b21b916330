# hold margin
# The block keeps 5 ps of hold at FF by sign-off's figure, because flat timing at the chip reads hold inside a
# block 4 to 6 ps worse than the block alone. Repair aims 3 ps higher, for the difference between this
# extraction and sign-off's.
repair_timing -hold -hold_margin 8
