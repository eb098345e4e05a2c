top.func.sdc of the hand-off bad case
