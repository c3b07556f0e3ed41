# The buffers of repair_design have no supply connection until detailed
# placement, and the database after this stage is gated and handed on.
global_connect
