# Sign-off's mutant 103: the candidate's lane register loads in every cycle, not only in PICK_CHECK.
/^      cand_lane_q <= cand_lane;$/d
s/^    if (state_q == PICK_READ) begin$/    cand_lane_q <= cand_lane;\n&/
