# hold delay at the sram inputs
# Every macro input needs 50 ps of hold. The delay is placed now, beside
# each pin, while the clocks are ideal: a pin is given buffers until its
# hold slack at the fast corner reaches the margin, which leaves room for
# the skew of the tree between its launching flops and the macro. Later
# repair then finds these pins met and adds no buffers far from them.
source $::env(FLOW_DIR)/hold_steps.tcl
macro_hold_pass macro_hold 30.0 60.0
