Run 19: make signoff on a clean checkout, routed to convergence
================================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``0ca729b`` (cores 0 to
11): the floorplan of run 17 with the well gaps, spare groups on a 100 um
grid, port registers moved to near leaves of their tree, global routing
with forty rip-up iterations, repair and antenna repair, the router run to
its own bound with three antenna rounds after it, and the ECO that keeps a
try only if setup holds. It is the first whole run of each of these.

Stages
------

.. code-block:: text

   stage               seconds   figure
   synthesis                83   84,669 cells
   floorplan                11
   scan                      4
   power grid               14
   placement             1,308   setup wns 0.000 ns
   clock tree              296
   shift hold              174
   global route          1,335   overflow 0; setup -1.487 ns before repair, -0.381 ns after
   detailed route        6,317   0 violations after nine iterations and three antenna rounds

The clock tree moved four pkt_rx_clk port registers (``data_q[0]``,
``data_q[2]``, ``err_q``, ``prty_q``, each about 800 um from its driver) and
``tb_out_spe`` to leaves 200 to 230 um away.

Global route
------------

.. code-block:: text

   Total          6638063       1739143           26.20%             0 /  0 /  0
   global route: slow setup wns -1.487 ns tns -142.77 ns
   [INFO RSZ-0038] Inserted 1331 buffers in 912 nets.
   [INFO RSZ-0051] Resized 57 instances: 57 up, 0 up match, 0 down, 0 VT
   global route after repair: slow setup wns -0.381 ns tns -5.77 ns

The worst paths left are the BIST pattern register into every memory's
``A_BIST_DIN`` (-0.38 ns). Antenna repair there went from 756 nets to 1.
The stage took 22 minutes at twelve threads, against 9 in run 16 without
the repair.

Detailed route
--------------

.. code-block:: text

   iteration      0        1        2       3     4     5    6    7    8
   violations  90,070   43,504   41,291   1,763   437   108   45   45    0

Run 16 stopped after the fourth iteration at 6,924. The first three
iterations take about 13 minutes each at twelve threads, the others a
minute or two. After the route, 308 nets broke the antenna rule; each round
of repair and routing (about 15 minutes, from 19,174 and 2,974 violations
back to none) left 43, then 5, then 2.

On the extracted route, with the slow corner alone:

.. code-block:: text

   routed: slow setup wns -0.144 ns tns -0.14 ns
   routed: slow hold wns -0.057 ns tns -0.21 ns

One endpoint fails setup, ``u_reorder_table.row_sequence[0][3]`` from
``row_select[25]``. The hold lists give 6 endpoints at the slow corner and
40 or 41 at the fast one in each mode, 43 in all.

ECO
---

The ECO's design repair to the flow's slew target inserted 649 buffers in
637 nets, and 51 delay cells went in front of the hold endpoints; 2,779 nets
were routed again. The router's ECO pass started from 60,340 violations and
converged far more slowly than the route:

.. code-block:: text

   iteration      0        1        2       3       4       5     6     7     8
   violations  60,340   15,952   13,676   4,979   3,106   2,001   1,274   921   664

then 475, 227, 138, 87 and 38, where it stood for the iterations that
followed. The run was stopped there, in its thirteenth iteration of the
ECO's router pass, about 100 minutes into the stage, so the router wrote no
report of where the 38 lie, and the GDS, the hand-off views and the
sign-off of this run were not made.

Reading the ECO script gave the cause of the high start. It removed every
filler-class cell before the repairs, the decap among them, and set decap
down again with the route stage's script after legalising. That script thins
decap evenly over the whole core in one sweep, so a few new cells shift the
kept pattern everywhere after them, and decap cells came down on routed
Metal1 all over the core. ``e251b63`` leaves decap in place and takes it away
only beside new and resized cells (one cell width each side, in its row and
the rows next to it), which leaves every routed wire as it was.

The same reading gave a second source of change: 219 of the 332 nets that
the trial below buffered were fanout misses only with their antenna diodes
counted (836 nets have more than 8 loads with diodes, 220 of them 8 or fewer
without). The sign-off counts fanout without antenna diodes, so the ECO
takes the diodes off their nets for design repair and puts them back after.

The flow's slew target is tighter than the sign-off's limits, and on a route
that already meets setup within 0.144 ns its buffers are most of the ECO's
change. ``1428cbb`` repairs to the sign-off's limits only in the ECO. A trial
of it on this run's routed database, at three threads in a folder of its own,
inserted 403 buffers in 332 nets with the same 51 delay cells and routed 770
nets again instead of 2,779; its router pass, which still set decap down
again, was at 8,257 violations at 80% of its first iteration when it was
stopped.

Not run yet
-----------

The ECO's end, the GDS, the hand-off views and the sign-off of this run.
The changes made after ``0ca729b`` (the memory grid's margin and 20 um rings,
the reorder table's one-cycle clear, the pad feeds' TopVia2 arrays, the
corner and metal fill, every far register moved to a near leaf, the split
place stage) are not in it.
