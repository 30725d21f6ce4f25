Run 18: overflow, repair at global route and port register clocks, trials on run 17's databases
================================================================================================

Stage scripts of ``86b6569`` and ``72f1a52`` run by hand on copies of run
17's placed and tree databases (``c28a424``'s floorplan), at four and three
threads, beside the helper work on other folders. Each trial starts from the
stage that its change touches.

Global route overflow
---------------------

Run 17's 78 overflow lay in the gap between the bank columns, around the
mouth of the lower channel, with two nets (``_051689_`` from the lower to
the upper channel, and a byte-select net of banks 1 and 3) taken over bank 5
on edges of zero capacity:

.. code-block:: text

   y\x   2300 2400 2500 2600
   3000         2    8
   2600        17   37    9

The total demand was 26% of the tracks, so the overflow is local. The
router's six rip-up iterations were the bound. Global routing the same
database again with forty iterations ended at no overflow after ten, in a
minute:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 10/40
   Total          6634567       1738969           26.21%             0 /  0 /  0

The flow now gives the router forty iterations and fails the stage on any
overflow.

Repair at global route
----------------------

With the slow corner alone loaded (both corners mix the forwarded clocks'
latencies, which read -2.97 ns on ``pkt_tx_data`` that sign-off does not
see), 165 endpoints failed setup on run 17's global routes, worst -1.94 ns.
Nearly all are long nets from a few drivers: the line mode register
``line_ds1_q`` into bank addresses and the write engine, the BIST pattern
register into every memory's ``A_BIST_DIN``, and ``datapath_reset_q``. The
stage now repairs there: design repair to the flow's slew target, setup
repair with a 0.1 ns margin, legal placement and incremental global
routing, then antenna repair.

.. code-block:: text

   global route: slow setup wns -1.594 ns tns -82.81 ns
   [INFO RSZ-0038] Inserted 1174 buffers in 847 nets.
   [INFO RSZ-0051] Resized 63 instances: 63 up, 0 up match, 0 down, 0 VT
   global route after repair: slow setup wns -0.119 ns tns -0.12 ns
   [INFO GRT-0012] Found 777 antenna violations.
   ...
   [INFO GRT-0012] Found 2 antenna violations.

The remaining path runs from ``line_ds1_q`` to ``A_REN`` of bank 2. The
stage took 32.8 minutes at four threads (run 17: 22.8 minutes at three,
without repair), of which pin access is about 15.

Port register clocks
--------------------

Run 16's ``u_pkt_rx.prty_q``, by the north pads, was clocked from a level 5
branch buffer 1.5 mm away through a long-wire repair buffer, 0.85 ns after
the mean of the pkt_rx_clk port registers at sign-off. The tree builder
already left it there in run 17. The tree stage now moves a port register
whose clock driver stands over 300 um off to the nearest leaf net of its
own tree with room under the fanout limit; the transmit output registers
stay on the forwarded clock's branch. On run 17's placement it moved
``data_q[1]``, ``err_q`` and ``prty_q`` (from 767 to 800 um off to leaves
185 to 211 um off) and two ``tb_out_data`` registers. Arrivals at the slow
corner, from the placement estimate, against the mean of each clock's port
registers:

.. code-block:: text

                         run 17's tree      the trial's tree
   pkt_rx_clk worst       0.548 ns (prty_q)   0.092 ns (data_q[5])
   core_clk worst         0.167 ns            0.088 ns

These are estimates before routing. Sign-off's figure waits for a whole run.

Detailed routing
----------------

A route of the repaired global route at nine threads was stopped during its
first iteration (20% done, 13,269 violations), when the whole run of
``0ca729b`` started on a clean clone with every change above: the router's
end figures come from that run.

Not run
-------

No detailed route, ECO or sign-off on these trials. The ECO's new guard
against an overflowing incremental route (``b35195f``) has not run yet.
