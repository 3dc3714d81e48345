# Buffering options in the placer's timing rounds
#
# In each timing-driven round the global placer sizes and buffers a copy of the design to weight
# the nets, and drops that copy again. On main's RTL, this OpenROAD build (26Q2) stopped in the
# second round with "[CRITICAL RSZ-2008] buffering pin u_matched_filter/_20441_/Y: wire step
# options empty": the buffering's pruning had left no option at one wire step of that net, an
# inverter driving 140 loads (runs 34 and 35). Keeping every option lets the rounds finish
# (run 35). The setting holds only in this session, whose buffers are all dropped.
set_opt_config -disable_buffer_pruning true
