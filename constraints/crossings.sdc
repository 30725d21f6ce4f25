# every crossing is bounded to the core period, the shortest of the clocks. A Gray pointer then moves
# at most one code between samples, and a held word settles before the synchronized flag that qualifies it.
set crossing_bound 8.5734

# first stages of the synchronizers, by the domain that they sample
set packet_flags [get_pins {u_core.u_rx_fifo.u_write_sync.meta_q*/D u_core.u_tx_fifo.u_read_sync.meta_q*/D}]
set core_flags [get_pins {u_core.u_rx_fifo.u_read_sync.meta_q*/D u_core.u_tx_fifo.u_packets_sync.meta_q*/D
  u_core.u_spi_slave.u_rsp_sync.meta_q/D u_core.u_reset_control.u_datapath_reset_sync.meta_q/D}]
set spi_flags [get_pins u_core.u_registers.u_req_sync.meta_q/D]

# fifo pointers from the packet side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pkt_rx_clk] -to $packet_flags
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks pkt_rx_clk] -to $packet_flags

# fifo pointers, response toggle and datapath reset from the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_flags
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $core_flags

# request toggle from the spi shifter
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_sclk] -to $spi_flags
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks spi_sclk] -to $spi_flags

# held words, read only after their flag has crossed
set rx_entries [get_cells u_core.u_rx_fifo.u_storage.*value*]
set tx_entries [get_cells u_core.u_tx_fifo.u_storage.*value*]
set request_word [get_cells {u_core.u_spi_slave.spi_req_write u_core.u_spi_slave.spi_req_addr*
  u_core.u_spi_slave.spi_req_wdata*}]
set response_word [get_cells u_core.u_registers.spi_rsp_rdata*]

# receive fifo entries into the core
set_max_delay $crossing_bound -ignore_clock_latency -from $rx_entries -to [get_clocks core_clk]
# no hold between unrelated clocks
set_false_path -hold -from $rx_entries -to [get_clocks core_clk]

# transmit fifo entries to the packet side
set_max_delay $crossing_bound -ignore_clock_latency -from $tx_entries -to [get_clocks pkt_rx_clk]
# no hold between unrelated clocks
set_false_path -hold -from $tx_entries -to [get_clocks pkt_rx_clk]

# spi request word into the core
set_max_delay $crossing_bound -ignore_clock_latency -from $request_word -to [get_clocks core_clk]
# no hold between unrelated clocks
set_false_path -hold -from $request_word -to [get_clocks core_clk]

# spi read word to the shifter
set_max_delay $crossing_bound -ignore_clock_latency -from $response_word -to [get_clocks spi_sclk]
# no hold between unrelated clocks
set_false_path -hold -from $response_word -to [get_clocks spi_sclk]
