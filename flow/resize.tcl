# setup repair at placement, with ideal clocks
repair_timing_helper -setup
