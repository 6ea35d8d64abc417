source constraints/nairn_lane/func.sdc

# SLOW BANKS
# Three times the delay of the view, against the 10% that the SDC allows.
set_timing_derate -late 3.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
