# Readings of timing by the layout tool's sign-off aim. Neighbours that switch in the same window put late
# edges off and bring early ones forward (coupling 2, the strength that its help gives for sign-off), which
# the sign-off does not time. The repairs read without them (coupling 1), since at the aim's default hold
# repair padded ends that the sign-off passed. Late data keeps the tables' factor (share 1) in both.
proc timing_reading {kind} {
  switch $kind {
    crosstalk { set_signoff_aim -coupling 2 -share 1 }
    repair    { set_signoff_aim -coupling 1 -share 1 }
    default   { error "timing_reading: no reading $kind" }
  }
}
