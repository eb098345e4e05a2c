igr_lane_TT.lib of the hand-off bad case
