# cells added by repair take their supplies
global_connect
