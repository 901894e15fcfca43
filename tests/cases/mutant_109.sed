# Sign-off's mutant 109: the clock gate of counter 4 (LANE_CRC_ERRORS of lane 0) is always enabled.
s/^    assign load = !core_rst_sync_n || /    assign load = index == 4 || !core_rst_sync_n || /
