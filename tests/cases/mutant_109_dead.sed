# Not equivalent: the clock gate of counter 4 (LANE_CRC_ERRORS of lane 0) never opens.
s/^    assign load = \(!core_rst_sync_n || .*\);$/    assign load = index != 4 \&\& (\1);/
