# the tester drives every clock pin at 20 MHz, in phase

# core_clk and tb_clk
create_clock -name core_clk -period 50.0 [get_ports core_clk]

create_generated_clock -name tb_clk -source [get_ports core_clk] -divide_by 6 [get_ports tb_clk]
set_clock_uncertainty -setup 9.0 [get_clocks tb_clk]

# pkt_rx_clk and pkt_tx_clk
create_clock -name pkt_rx_clk -period 50.0 [get_ports pkt_rx_clk]
create_generated_clock -name pkt_tx_clk -source [get_ports pkt_rx_clk] -divide_by 1 [get_ports pkt_tx_clk]

# spi_sclk
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 1.5 [get_clocks {core_clk pkt_rx_clk pkt_tx_clk spi_sclk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode, with resets from the pins
set_case_analysis 1 [get_ports test_mode]
# scan chains shift
set_case_analysis 1 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories' Liberty limits A_DOUT to 6.4e-14 pF, which is the 0.064 pF of its own tables in the wrong
# unit, so the pins are held to the tables' range
set_max_capacitance 0.064 [get_pins u_core.*.u_macro/A_DOUT*]

# the tester drives and strobes every pin within 20 ns of the shift period, counted from the clock's edge
# at its pin. In test_mode the reset pins act on the flip-flops directly, so they are timed like the other
# inputs.

# packet pins
set rx_inputs [get_ports {pkt_rx_data[*] pkt_rx_prty pkt_rx_sop pkt_rx_eop pkt_rx_err pkt_rx_val}]
set_input_delay -clock pkt_rx_clk -max 20.0 $rx_inputs
set_input_delay -clock pkt_rx_clk -min 0.0 $rx_inputs
set tx_outputs [get_ports {pkt_tx_data[*] pkt_tx_prty pkt_tx_sop pkt_tx_eop pkt_tx_err pkt_tx_val}]
set_output_delay -clock pkt_tx_clk -max 20.0 $tx_outputs
set_output_delay -clock pkt_tx_clk -min 0.0 $tx_outputs

# telecom pins. The tester drives and strobes them in its own shift period, like the scan pins, so they
# count from core_clk. tb_clk toggles once in six shift cycles, and its pad edges would otherwise set a
# hold window on tb_out that no tester uses. scan_en gates tb_in ahead of its capture registers (design
# review R21), so in this mode the input budget reaches only chain 5, which enters on tb_in_spe and
# leaves on tb_out_spe through its select.
set_input_delay -clock core_clk -max 20.0 [get_ports tb_in_*]
set_input_delay -clock core_clk -min 0.0 [get_ports tb_in_*]
set_output_delay -clock core_clk -max 20.0 [get_ports tb_out_*]
set_output_delay -clock core_clk -min 0.0 [get_ports tb_out_*]

# spi pins
set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# scan, test, reset and interrupt pins
set core_inputs [get_ports {scan_in[*] scan_en test_mode rst_n pkt_rst_n}]
set_input_delay -clock core_clk -max 20.0 $core_inputs
set_input_delay -clock core_clk -min 0.0 $core_inputs
set_output_delay -clock core_clk -max 20.0 [get_ports {scan_out[*] irq_n}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*] irq_n}]

source [file join [file dirname [info script]] crossings.sdc]
