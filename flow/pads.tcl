set pad_width 80.0
set pad_gap 5.0

# each group is spread evenly over its span, given as fractions of the row between the corners. The north
# and south rows run west to east, the east and west rows south to north.

# north: packet receive over the north-west logic, supplies over the bank block
set pad_groups(north) {
  {0.00 0.46} {
    pkt_rx_data[7] pkt_rx_data[6] pkt_rx_data[5] pkt_rx_data[4] pkt_rx_sop pkt_rx_eop pkt_rx_clk
    pkt_rx_val pkt_rx_err pkt_rx_prty pkt_rx_data[3] pkt_rx_data[2] pkt_rx_data[1] pkt_rx_data[0]
  }
  {0.52 1.00} {
    u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_iovdd_north u_pad_iovss_north u_pad_vdd_north_1 u_pad_vss_north_1
  }
}

# east: packet transmit beside the packetizer, with IO supplies among the drivers
set pad_groups(east) {
  {0.00 0.66} {
    u_pad_iovss_east_0 pkt_tx_data[0] pkt_tx_data[1] pkt_tx_data[2] pkt_tx_data[3] u_pad_iovdd_east_0
    pkt_tx_clk pkt_tx_val pkt_tx_sop pkt_tx_eop u_pad_iovss_east_1 pkt_tx_err pkt_tx_prty
    pkt_tx_data[4] pkt_tx_data[5] pkt_tx_data[6] pkt_tx_data[7] u_pad_iovdd_east_1
  }
  {0.72 1.00} {
    u_pad_vss_east u_pad_vdd_east
  }
}

# south: telecom inputs beside the keep-out, tb_clk and the outputs beside the telecom strip
set pad_groups(south) {
  {0.00 1.00} {
    tb_in_data[0] tb_in_data[1] tb_in_data[2] tb_in_data[3] tb_in_data[4] tb_in_data[5] tb_in_data[6]
    tb_in_data[7] tb_in_c1j1 tb_in_spe tb_in_par u_pad_vss_south u_pad_vdd_south
    u_pad_iovss_south_0 tb_clk tb_out_data[0] tb_out_data[1] tb_out_data[2] tb_out_data[3] u_pad_iovdd_south_0
    tb_out_data[4] tb_out_data[5] tb_out_data[6] tb_out_data[7] u_pad_iovss_south_1 tb_out_c1j1 tb_out_spe
    tb_out_par u_pad_iovdd_south_1
  }
}

# west: scan and resets beside the keep-out, then clock and SPI
set pad_groups(west) {
  {0.00 1.00} {
    u_pad_iovss_west_0 scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
    u_pad_iovdd_west scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_en test_mode
    u_pad_vss_west rst_n pkt_rst_n u_pad_vdd_west core_clk spi_sclk spi_cs_n spi_mosi
    u_pad_iovss_west_1 spi_miso irq_n
  }
}

foreach side [array names pad_groups] {
  set pad_order($side) {}
  foreach {span names} $pad_groups($side) {
    lappend pad_order($side) {*}$names
  }
}

# a signal is named by its port, and its pad is the instance on the port's net
proc pad_instance {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set inst [$block findInst $name]
  } else {
    set inst NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set inst [$iterm getInst]
      }
    }
  }
  if {$inst eq "NULL"} {
    utl::error FLW 10 "no pad for $name"
  }
  return $inst
}
