# Mutants of the BUSY_COUNT logic, each a patch of the same name in mutants/
# on the patched RTL: name, file, change.
bound_three         seq_control.sv  the bound leaves out the drain's second segment, so the count is two bits and wraps at four
bound_four          seq_control.sv  the bound leaves out one segment, so the count's assertion fails at five
busy_low_bits       seq_control.sv  busy reads only the count's two low bits
done_lost           seq_control.sv  the last accepted result beat no longer takes a segment off the count
empty_not_counted   seq_control.sv  a segment with no complete token stays on the count
window_not_cleared  ssd_tile.sv     a tile reset leaves the latency window's edge count as it was

# Listed misses, one "miss NAME" line each: a survivor stays listed until a
# run catches it. None is listed now.
