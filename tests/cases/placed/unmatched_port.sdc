# ----------------------------------------------------------------
# unmatched_port.sdc    Functional constraints plus one dead name
# ----------------------------------------------------------------

source flow/constraints/avezzano_tmo.sdc

set_load 0.010 [get_ports vout_no_such_port]
