Run 2: first placement at full size
===================================

The flow ran from synthesis to detailed placement on the RTL of commit
``52437ff`` at ``REORDER_WINDOW`` 4, with four threads: synthesis 104 to
151 s, floorplan 10 to 15 s, power grid 13 to 18 s, placement 411 to 527 s.

.. code-block:: text

   macros 1930668 um2, cells 1244464 um2, core square 2853.3 um, utilization over the L 0.520
   die 3594 um (core 3594, pad ring 3105), core 2853.12 x 2853.90 um at 370.08 366.66
   Design area 3380760 um^2 42% utilization.
   setup wns -3.282 ns, tns -64.51 ns

The core, not the pad ring, sets the die: the ring needs 3.105 mm. The
floorplan check passed (utilization over the L, keep-out empty, pad sides,
macro orientation, routing layers) and failed, as intended, on its two bad
cases. A first version left seven cells in a 1.9 um sliver of the keep-out,
which the check caught; the keep-out is now rounded up to whole rows.

Slack by group, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ns)
     - Cause
   * - core_clk
     - -2.66
     - playout: byte select, parity and the wire from the bank channels to
       the ``tb_out`` register near the south pads
   * - core_clk
     - -2.54
     - packetizer: 31-bit timestamp decrement, mapped as a ripple chain
   * - tb_clk port
     - -3.28
     - the port clock's pad delay is not counted before the clock tree
   * - pkt_tx_clk port
     - -0.30
     - as above
   * - pkt_rx_clk, spi_sclk, crossings, recovery
     - +2.5, +20.7, +2.9, +2.5
     - met

Fix that followed: the timestamp decrement now takes two registered cycles
after the pair starts (commit ``addffbb``). The playout path and the port
clocks are open; the port clocks need the clock tree before they can be
judged. Not run: clock tree, routing, hold, IR drop, DRC.
