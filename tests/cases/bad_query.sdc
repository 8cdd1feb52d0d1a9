# -----------------------------------------------------------------------------
# bad_query.sdc : a budget on a port that does not exist
# -----------------------------------------------------------------------------
# Deliberately wrong: check-place-bad passes only when check_place refuses it.

set_input_delay 100 -clock core_clk [get_ports tq_no_such_port]
