igr_top_FF.lib of the hand-off bad case
