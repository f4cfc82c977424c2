# Hold repair pads only the ends that miss the margin: by default it also pads ends that meet it, for
# coupling that the sign-off does not time (985 buffers in the top's last repair)
set ::hold_repair_options -hold_missed_only
