final.def of the hand-off bad case
