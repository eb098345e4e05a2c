igr_top.lef of the hand-off bad case
