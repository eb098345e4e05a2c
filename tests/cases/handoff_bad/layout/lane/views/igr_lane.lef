igr_lane.lef of the hand-off bad case
