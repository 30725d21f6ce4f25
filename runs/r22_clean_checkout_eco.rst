Run 22: make signoff on a clean checkout, with the ECO's decap kept in place
=============================================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``e251b63`` (cores 0 to
11), the first whole run with every change made after ``0ca729b``: the
memory grid's margin and 20 um rings, the reorder table's one-cycle clear,
the pad feeds' TopVia2 arrays, corner and metal fill, far registers moved
to near leaves, the split place stage, and the ECO that leaves routed decap
in place.

The clone was moved forward twice while it ran, each time before the stage
that reads the changed files: to ``f47695a`` during the clock tree (the ECO
script and the ECO's inputs in flow/flow.mk) and to ``0d87950`` during the
route (flow/fill.py). Every stage's checksum covers the files it reads, so
the stages up to the route are those of a clean checkout of ``0d87950``.
Legalising stopped the ECO (DPL-0036, below), and after ``0d67d88`` the
same folder went on from the ECO with ``make signoff``.

Stages
------

.. code-block:: text

   stage               seconds   figure
   synthesis                55   84,236 cells
   floorplan                 7
   scan                      3
   global placement        382
   power grid               12
   placement               831   setup wns 0.000 ns
   shift hold              153
   clock tree              208
   global route          1,242   overflow 0; setup -1.963 ns before repair, -0.275 ns after
   detailed route        8,874   0 violations after 20 iterations and three antenna rounds

Placement took 1,213 s in two stages against 1,308 s in one (run 19).

Detailed route
--------------

.. code-block:: text

   pass                 violations by iteration                          time
   route                66,491  45,043  42,067  2,044  239 ... 3, 2, 0   74.6 min
   antenna round 1      13,908  2,698  1,963  159  50  33 ... 1, 0       41.5 min
   antenna round 2      1,394  214  145  0                                7.5 min
   antenna round 3      259  38  30  0                                    7.0 min

The route needed 20 iterations against nine in run 19, mostly a tail of 25
to 2 violations that stood for two or three iterations each. After the
route 313 nets broke the antenna rule (run 19: 308), then 32, 5 and 3 after
the rounds; global route's own repair had left one. ``f95170b`` gives
antenna repair a margin of 30% of the ratio, at global route and in each
round, since every round costs a router pass.

On the extracted route
----------------------

.. code-block:: text

   routed: slow setup wns -0.479 ns tns -1.28 ns
   routed: slow hold wns -0.489 ns tns -5.65 ns
   hold misses in func at the slow corner: 71
   hold misses in func at the fast corner: 606

Run 19 had 6 and 40 or 41 hold endpoints. Of the 606 at the fast corner,
464 are scan inputs (``SCD``) of flops in the transmit FIFO (302 endpoints)
and the reorder table (170), with a median slack of -0.019 ns. The scan
flop's Liberty gives the hold check on ``SCD`` no condition on ``SCE``, so
the timer checks it in every mode. A path report at the fast corner shows
the cause in the transmit FIFO: its chain runs from one storage row to the
next, and each row's clock gate hangs on a leaf of the main tree. Row 5's
leaf buffer takes 0.15 ns and row 7's 0.30 ns, so row 7's flops are clocked
0.38 ns after row 5's:

.. code-block:: text

   clkbuf_leaf_14_core_clk_c/X   0.15   1.11   (row 5, launch)
   ...g_row[5].g_entry[7].value[1]/CLK        1.47
   clkbuf_leaf_13_core_clk_c/X   0.30   1.37   (row 7, capture)
   ...g_row[7].g_entry[7].value[1]/CLK        1.85
   slack (VIOLATED)                          -0.06

The clock tree of this run moved 100 of 116 registers whose clock driver
stood over 300 um away to leaves with room (run 19 moved port registers
only), and a leaf that takes such registers gains load and wire after the
tree's balancing. Whether the slow leaves are those is not yet read. The
worst endpoints are the memory inputs of bank 7 (``A_WEN`` -0.27 ns,
``A_DIN``), as in run 19, and a reorder table scan input behind a hold
buffer (-0.34 ns).

ECO
---

The ECO listed 606 hold endpoints over the modes and corners and put 777
delay cells in front of them, with 48 buffers from design repair (87 nets;
run 19's trial: 403 buffers in 332 nets with the antenna diodes counted).

Its first try stopped in legalising:

.. code-block:: text

   eco: 1500 decap cells taken away beside 836 new and resized cells
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_core.u_parser.sequence_number\[3\]
   [ERROR DPL-0036] Detailed placement failed.

The route stage thins decap evenly to 75% of the free sites, so the holes
that it leaves are one decap cell wide. A resized scan flop found none wide
enough within the legaliser's 500 sites. ``0d67d88`` takes decap out of the
rows for legalising, with every unchanged cell locked, and sets each decap
cell back in its old place unless a new or resized cell now stands there:

.. code-block:: text

   total displacement      12158.2 u
   max displacement          158.6 u
   eco: 108515 of 109619 decap cells back, the rest under 836 new, resized or moved cells
   eco: 1525 nets routed again

On run 19's route, the ECO of ``e251b63`` (decap in place, but with a fault
that took 54,840 decap cells away) routed its 199 nets from 17,998
violations to none in seven iterations. Run 19's ECO, which set decap down
anew, had started from 60,340 and stood at 38.

The ECO's router pass went from 23,754 violations to 4,323 and 3,480 in
its first iterations and stood at 10 for several iterations before it
reached none. Its antenna rounds then left 79, 8 and 1 nets.

Not run
-------

The machine that held the run was replaced during the ECO's third antenna
round, and its databases went with it. The run has no GDS, no hand-off
views and no sign-off, and its ECO's timing was not read. Run 23 repeats
it from a clean clone of ``7f878c1``, which adds the antenna margin of
``f95170b``.
