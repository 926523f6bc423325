# fanout limit for the placement repair
# in run 012 two nets of 109 and 113 loads (bank read selects) passed the slew
# repair on estimated wires, yet once routed their far loads read 369 ps at SS,
# 116 ps of it in the wire. the limit splits such nets into local trees before
# legalization. it is set only in this step, so the later stages and sign-off
# keep the constraints' own limits.
set_max_fanout 32 [current_design]
