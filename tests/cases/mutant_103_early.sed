# Not equivalent: the candidate's lane register loads in PICK_ENCODE, from the entry before the one it checks.
/^      cand_lane_q <= cand_lane;$/d
s/^    if (state_q == PICK_READ) begin$/    if (state_q == PICK_ENCODE) cand_lane_q <= cand_lane;\n&/
