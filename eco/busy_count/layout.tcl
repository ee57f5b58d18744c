# ANCHORS OF THE NEW REGISTERS
# The wider segment count stands by the bits of the count that it extends.
set top_eco_anchors {
  u_seq.segments_in_flight* u_seq.segments_in_flight*
}
