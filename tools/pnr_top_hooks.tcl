# REPAIR
# The repairs leave out their cures against coupling noise on nets into and
# over the tiles, which no limit asks for and which took thousands of
# buffers at the top.
set_signoff_parts -noise_cures 0
# TOP CLOCK TREE
# The tree is built of buffers alone, so that the branches which the SRAMs
# and tiles are hung on keep the clock's sense. Once they hang, the tree is
# frozen, and repair then leaves it as it stands.
set top_cts_options {-no_inverters}
proc keep_clock_tree {} {
  clock_tree_synthesis -keep_tree
}
