# New buffers and resized cells join the supply nets.
global_connect
