# Top input drivers

# Drive every input, the clocks too, as the neighbour's buffer does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
