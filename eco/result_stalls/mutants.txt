# Mutants of the RESULT_STALLS logic, each a patch of the same name in
# mutants/ on the patched RTL: name, file, change.
id_version             apb_regs.sv  ID reads 0x53534401 again
count_handshakes       drain.sv     the stalled beat register takes cycles with res_tvalid and res_tready both high
count_sink_not_ready   drain.sv     the stalled beat register takes every cycle with res_tready low
count_valid            drain.sv     the stalled beat register takes every cycle with res_tvalid high
count_not_cleared      drain.sv     a core reset keeps the count
gate_without_reset     drain.sv     the count's clock gate leaves out the reset, so a reset outside a stall keeps the count
snapshot_source        apb_regs.sv  the snapshot takes the DROPPED count instead
snapshot_bypass        apb_regs.sv  the APB copy takes the live count instead of the snapshot
copy_no_apb_reset      apb_regs.sv  an APB reset keeps the copy
read_mux               apb_regs.sv  0x018 reads the DROPPED copy
error_decode_released  apb_regs.sv  0x018 answers with apb_pslverr as in 1.0.1
error_decode_wide      apb_regs.sv  0x01C answers without apb_pslverr
count_16_bits          drain.sv     the count wraps at 2^16

# The clock gate's test enable has no mutant here. In the RTL the count's own
# condition holds the flops whatever the gate passes, so tying it changes no
# output. A tied test enable would break the scan chain through the count,
# which the scan flush of the ECO's netlist would show.

# Listed misses, one "miss NAME" line each: a survivor stays listed until a
# run catches it. None is listed now.
