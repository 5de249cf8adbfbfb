# TRANSMIT SYMBOLS
set sym_outside [at_mean_arrival sym_clk]
set_input_delay {*}$sym_outside -max 3.3 [get_ports {tx_sym[*] tx_valid}]
set_input_delay {*}$sym_outside -min 0.0 [get_ports {tx_sym[*] tx_valid}]

# UPSTREAM SAMPLES
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 5.7 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {adc_data[*] adc_valid}]
set_output_delay {*}$rx_outside -max 4.7 [get_ports {us_data[*] us_valid}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {us_data[*] us_valid}]
