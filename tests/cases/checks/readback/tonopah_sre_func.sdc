# tonopah_sre_func.sdc    Small functional constraints for the read-back tests
create_clock -name clk -period 940 [get_ports {clk}]
set_clock_uncertainty -setup 28 [get_clocks {clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {tap_valid tap_data[0] tap_data[1]}]
set_load 10 [get_ports {res_valid scan_out[0]}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay 375 -clock [get_clocks {clk}] -max [get_ports {tap_valid tap_data[0] tap_data[1]}]
set_input_delay 0 -clock [get_clocks {clk}] -min [get_ports {tap_valid tap_data[0] tap_data[1]}]
set_output_delay 425 -clock [get_clocks {clk}] -max [get_ports {res_valid}]
set_output_delay 0 -clock [get_clocks {clk}] -min [get_ports {res_valid}]
