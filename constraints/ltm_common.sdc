# Adhafera-LTM common constraints

# Drive inputs and load outputs
# A timing view is written without drivers, because write_timing_model would
# count the driver into every arc of the view.
if {![info exists ::env(LTM_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# Derate cells and nets
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Derate the SRAM macros
# Their Liberty views exist only at the typical corner, so they take twice the
# standard derate on delay and on their setup and hold times. The early check
# derate lengthens the hold times.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

# Set uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
