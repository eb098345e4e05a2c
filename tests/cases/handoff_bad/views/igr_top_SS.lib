igr_top_SS.lib of the hand-off bad case
