# Timing with crosstalk, which the sign-off does not time: neighbours that switch in the same window put
# late edges off and bring early ones forward, at the strength that the layout tool's help gives for
# sign-off (coupling 2). Late data keeps the tables' factor (share 1), as every other reading of the flow.
set_signoff_aim -coupling 2 -share 1
