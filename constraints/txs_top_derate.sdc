# Top derates

# Derate cells and nets
source [file join [file dirname [info script]] txs_derate.sdc]

# Double the derate on the in-flight register files, which are
# characterized at one corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
