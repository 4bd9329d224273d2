# Margins and the environment at the ports, alike in every mode

# Uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation. The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Slew. The SRAMs' timing tables reach 227 ps of input transition, beyond
# which the timer extrapolates. The timer takes a max transition only on the
# design, its ports and its clocks, not on a macro's pins, so the limit holds
# every pin and tightens the cells' own 320 ps too.
set_max_transition 227 [current_design]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
