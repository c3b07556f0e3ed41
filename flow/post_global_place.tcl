# after global placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Timing-driven placement keeps the buffers it inserts, with no supply
# connection. The next stage would connect them, but the placed database is
# gated and handed on as it is, so they are connected here.
global_connect
