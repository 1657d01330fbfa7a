source flow/cts_settings.tcl

# The tag and request inputs reach their registers across half the die. Buffered beside their
# pins, the view's input tables see a short wire, as the block does.
set port_buffer_reach 20.0

# Lane 0's clock gates met the released slew aim at the smallest size and reached 56 ps once
# routed. Their branches came last of all, with the lane's port registers behind them.
set clock_gate_slew 35.0
