igr_lane_SS.lib of the hand-off bad case
