igr_lane_FF.lib of the hand-off bad case
