# port drivers and loads, clock ports included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
