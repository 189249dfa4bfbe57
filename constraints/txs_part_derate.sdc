# Partition derates

# Derate cells and nets
source [file join [file dirname [info script]] txs_derate.sdc]

# Double the derate on the memory macros, which are characterized at one
# corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
