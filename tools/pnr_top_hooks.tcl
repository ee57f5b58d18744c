# REPAIR
# The repairs leave out their cures against coupling noise on nets into and
# over the tiles, which no limit asks for and which took thousands of
# buffers at the top.
set_signoff_parts -noise_cures 0
