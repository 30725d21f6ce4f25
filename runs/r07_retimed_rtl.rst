Run 7: retimed RTL at placement
===============================

Three placements of the RTL while its long paths were retimed, the last one
on the RTL committed as ``38acfb4``, with the flow scripts of ``fce0d6b``,
four threads. Slack is core_clk at the slow corner in mode func, with
placement parasitics, scan flops, clock gates, 5% derates and 3% uncertainty.

The worst paths of run 4 were all in the RTL: a 33-bit priority search in the
packetizer that synthesis turned into a 50-deep ripple chain, the write
engine's search for the lowest timeslot with its multiply, the playout's 512:8
byte select and parity in one cycle, the parser's 31-bit pair distance, the
reorder table's row read and the receive FIFO's read side, which waited on
the write grant. Each was split or registered ahead of use. The playout
pipeline now starts its map read in phase 5 of the byte time before, so the
byte takes the eight core cycles that the egress budget allows, with the pin
timing of ``tb_out`` unchanged. The bench passed all eight runs on the
committed bench after the change.

.. list-table::
   :header-rows: 1

   * - Placement
     - core_clk WNS (ns)
     - core_clk TNS (ns)
     - Failing endpoints
     - Cells at synthesis
   * - run 4 RTL (``363e909``)
     - -5.18
     - -120.1
     - 96
     - 79,754
   * - packetizer, write engine, frame counter
     - -2.08
     - -55.7
     - 141
     - 
   * - with playout, parser, reorder table, receive FIFO
     - -1.18
     - -2.42
     - 16
     - 
   * - ``38acfb4`` (one-hot byte select, second write register)
     - -0.50
     - -0.61
     - 3
     - 85,260

.. code-block:: text

   u_core.u_playout.out_q[7]/D                7.96    8.45   -0.50 (VIOLATED)
   u_core.u_reorder_table.row_sequence[2][0]  7.92    8.01   -0.09 (VIOLATED)
   u_core.u_reorder_table.row_pair[0][1]/D    7.78    7.80   -0.02 (VIOLATED)

The three paths left have seven to nine levels of logic, and most of their
delay is unsized cells driving long wires (slews of 1.4 to 1.8 ns), which
placement does not repair. The flow's own summary still reads about -5.8 ns,
because a scan lockup latch clocked by ``spi_sclk`` is timed into core_clk
flops: the exception on lockup latches in the func SDC is read before
the chains are stitched. That is for the placement script to fix, and the
clock tree and hold were not run on this RTL.

Placement with the corridor and setup repair
--------------------------------------------

The flow of ``9f98787`` reads the SDC again once the chains are stitched, so
the exception on lockup latches binds, and repairs setup on the placement
(27 endpoints, 52 cells resized and 28 buffers). With the south-east column
100 um east of the notch, placement of the same RTL gives:

.. code-block:: text

   die 3690 um (core 3688, pad ring 3105), core 2948.16 x 2948.40 um at 370.56 370.44
   scan flops 18066, enable on scan_en_c
   core_clk     scan_end_1/D              0.56    0.56    0.00 (MET)
   pkt_tx_clk   pkt_tx_data[0] (output)   4.70    5.04   -0.34 (VIOLATED)
   tb_clk       tb_out_data[0] (output)  44.75   47.97   -3.22 (VIOLATED)
   setup wns -3.218 ns, tns -38.73 ns

Every register-to-register path of every clock meets setup at placement.
The two failing groups are output ports timed against the forwarded clocks
``tb_clk`` and ``pkt_tx_clk``, whose ideal latency leaves out their own pad
delay (about 4.5 ns) until the tree is built. After the tree of run 5 the
same ports had 0.93 ns (``pkt_tx``) and more (``tb_out``) of slack.
