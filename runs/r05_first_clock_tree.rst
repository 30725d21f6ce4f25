Run 5: first clock tree
=======================

The clock-tree stage (``flow/cts.tcl``) on the placement of the RTL of
``a6313f5`` (entry-gated reorder table, row-gated FIFOs), with the flow
scripts of ``fce0d6b`` and working changes to ``flow/cts.tcl`` and
``flow/settings.tcl`` that are not committed. Eight threads, 474 s.

.. code-block:: text

   before repair: slow setup wns -4.092 ns tns -324.50 ns
   before repair: slow hold wns -1.249 ns tns -462.10 ns
   before repair: fast hold wns -4.185 ns tns -1010.95 ns
   [INFO RSZ-0032] Inserted 1735 hold buffers.
   after repair: slow setup wns -3.426 ns tns -68.19 ns
   after repair: slow hold wns 0.121 ns tns 0.00 ns
   after repair: fast hold wns -4.224 ns tns -54.18 ns
   Design area 3986231 um^2 48% utilization.

Setup skew reads 2.16 ns on core_clk and 1.74 ns on pkt_rx_clk, far above
what the port budgets allow, and the fast-corner hold misses by 4.2 ns. An
earlier attempt at this stage crashed in the timer (signal 11 in
``sta::Sta::findFaninPins``). Global routing of this tree had not removed its
overflow by the end of the session, so routing, GDS and the whole sign-off run
are not reached. The skew and the hold misses are the next work, ahead of
routing.
