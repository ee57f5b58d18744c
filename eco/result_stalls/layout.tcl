# ANCHORS OF THE NEW REGISTERS
# Pattern of a new register, then the registers of the starting point that
# it stands by. The register of the stalled beat goes by the result stream's
# registers. The stall count, the APB copy and the read multiplexer go by the
# snapshot's held and copied registers on the west, so that one bit, not the
# count's 32, crosses the south band channel. With the count by the result
# stream, its 32 bits took the channel over tile 3 past its capacity
# (overflow 542 at global route), and 11,478 of the router's 11,873 markers
# after three passes lay there, at x 100 to 200 um and y 80 to 120 um (run
# eco_result_stalls, B).
set top_eco_anchors {
  u_drain.stalled* u_drain.res_t*
  u_drain.*        u_apb.held_*
  u_apb.held_*     u_apb.held_*
  u_apb.*          u_apb.*_copy*
}
