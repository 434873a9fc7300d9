# The stock repair step after legal placement reads no list of barred cells,
# and its setup repair strung HB1xp67 delay cells as repeaters (736 at the
# top), which global routing then found up to 147 ps slow. The flow's list
# is set here as in every other stage.
set_dont_use $::env(DONT_USE_CELLS)
