Run 24: make signoff on a clean checkout, hold delays and the reroute after them
=================================================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``9b650aa`` (cores 0 to
11), moved to ``85bd677`` during synthesis (route and ECO scripts only). It
carries every fix of run 23 and the spare groups of ``e523528``. Its global
route stage was stopped or failed four times in the step that puts delay
cells in front of the hold endpoints; each time the clone was moved to the
commit with the fix and ``make signoff`` went on from the global route.
Every stage's checksum covers the files that it reads, so the stages up to
the shift hold stage are those of a clean checkout of the last commit.

Stages
------

.. code-block:: text

   stage               seconds   figure
   synthesis               114   84,236 cells
   floorplan                13
   power grid               22
   scan                      6   18,082 scan flops, six chains of 3,012 to 3,014
   global placement        502   633 spare groups (17 of them off the 100 um grid)
   placement             1,063   setup wns 0.000 ns
   clock tree              331
   shift hold              213
   first global route   about 1,260   overflow 0 after 27 of 40 rip-up iterations; setup -2.266 ns, -0.344 ns after repair
   hold delays              700   1,211 delay cells for 1,043 endpoints; overflow 0 after 30 of 80 iterations
   global route end         358   setup 0.000 ns, slow-corner hold -0.491 ns (TNS -1.98 ns)
   detailed route         7,534   0 violations after 20 iterations; 315 nets over the antenna rule

The first global route (now the stage ``6_1_grt``) placed 4,838 diodes by
the memories' pins, routed in 6 min 37 s and cleared its overflow in the
27th of 40 rip-up iterations. Its repair found 997 slew violations and
added 1,317 buffers and resized 420 cells; setup at the slow corner went
from -2.266 ns (TNS -214.03 ns) to -0.344 ns (TNS -3.53 ns), and hold at
the slow corner from -0.392 to -0.545 ns.

Hold lists on the first global route
------------------------------------

Each mode read at each corner in a session of its own (as sign-off reads
them) lists 1,043 endpoints below zero at the fast corner and 274 at the
slow corner, the same in func, shift and bist (run 23: 509 and 3). The
first listing stopped at 1,002, at a cap of 1,000 paths a group, which
``d6c13ca`` lifted. At the fast corner 462 endpoints lie in the transmit
FIFO, 411 in the reorder table, 58 in the counters memory, 52 in the
templates memory, 26 in bank 7 and the rest in the packetizer, the TDM
timing and playout; almost all the register endpoints are scan inputs
(SCD). The worst at the slow corner is
``u_core.u_reorder_table.gen_bundle[43].gen_entry[0].pair[1]/SCD`` at
-0.545 ns. On the placement estimate of the shift hold stage's database the
fast corner in func lists none, so the misses come with the global routes'
clock wires; the path reports of run 23 show the scan paths crossing
between the trees of the reorder table's and the transmit FIFO's clock
gates, whose leaves arrive up to 0.67 ns apart.

Four tries at the hold delays
-----------------------------

.. code-block:: text

   try  commit    cells   how                                            result
   1    85bd677   2,113   insert_buffer on the global routes' parasitics  stopped after 58 min, the last ten within one cell
   2    1576333   2,113   inside one incremental global route              end of the incremental route stood over an hour in maze routing, stopped
   3    a08854c   1,211   smallest covering delay cell, whole reroute      20 gcells one track over after 40 rip-up iterations, stage failed
   4    9131fd5   1,211   cells in front of a memory by the net's driver   overflow 0 after 30 of 80 iterations; EST-0104 in setup repair after antenna repair
   5    2c1a620   1,211   as 4, no placement estimate set for the insertion  the same EST-0104
   6    1c8ffa1   1,211   as 5, setup repair in a stage of its own           passed: setup 0.000 ns at the end

1. With global-route parasitics active, each ``insert_buffer`` routed the
   dirty nets again at once.
2. Inside ``global_route -start_incremental`` the 2,113 cells went in
   within minutes; ``-end_incremental`` then ran maze routing for over an
   hour with no end in sight.
3. ``7b5aca6`` picks for each endpoint the smallest delay cell that covers
   what is left of the miss (sd1, sd2 or sd3 at their fast-corner delays),
   which gave 1,211 cells for the 1,043 endpoints. The cells went in on the
   placement estimate and the whole chip was routed again: the route ended
   its 40 rip-up iterations with a total overflow of 20 (Metal2 2, Metal3
   8, Metal5 10), every gcell one track over, all in the 77 um channel
   between the templates memory (pins up) and the counters memory (pins
   down) at x = 2,002 to 2,009 um, and at the channel's east mouth at x =
   2,722 to 2,729 um. The west end of the channel opens only onto the
   placement blockage beside the L's notch, so its nets leave eastward.
4. The cells for a memory's endpoints had been put at the memory's
   origin, its lower left corner. Counted after legalisation on the first
   global route's database: 53 of them stood in the channel, all west of
   x = 2,100 um, where the overflow lay. Put at the memory's pins, 163 would
   stand in the channel (48 by its east mouth); put by the driver of the
   pin's net, 56, spread along it (7 west of 2,100 um, 19 east of 2,600
   um). The flow now puts them by the driver, splits the global route into
   two stages so that this step restarts from a checkpoint (``6_1_grt``,
   first route and repair; ``6_grt``, hold delays, antenna repair and
   decap), and gives the reroute after the delay cells twice the rip-up
   iterations of the first route.
5. Try 4's reroute after the delay cells cleared its overflow in the 30th
   of 80 rip-up iterations (Metal2 41.1%, Metal3 38.8%, Metal4 21.4% and
   Metal5 12.4% of their resources; 15.93 m of wire against 15.79 m before
   the cells), and read setup -0.504 ns (TNS -2.49 ns) and hold -0.502 ns
   (TNS -2.05 ns) at the slow corner. Antenna repair then ran, and the setup
   repair after it stopped with ``EST-0104`` (inconsistent parasitics
   state), both with the placement estimate set for the insertion (try 4)
   and with no estimate set before the reroute and a fresh one after
   antenna repair (try 5). Run 23's setup repair after antenna repair had
   passed in a session of its own, on the stage's database; ``6_grt`` is
   therefore split once more, the stage ``6_2_grt_hold`` ending after
   antenna repair with its database as checkpoint, and ``6_grt`` repairing
   setup, placing decap and reporting from a session of its own.

The end of the global route
---------------------------

.. code-block:: text

   global route after hold delays: slow setup wns -0.504 ns tns -2.49 ns
   [INFO GRT-0012] Found 805 antenna violations.
   [INFO GRT-0302] Inserted 516 jumpers for 368 nets.
   [INFO GRT-0015] Inserted 1054 diodes.   (then 33 jumpers, 42 diodes, 7 jumpers, 1 diode)
   global route after antenna repair: slow setup wns -0.504 ns tns -2.49 ns
   global route after antenna repair: slow setup wns 0.000 ns tns 0.00 ns   (after the setup repair)
   decap 692335 of 923117 free row sites (75.0%), 108334 cells, 19090 thinned out
   global route at the end of the stage: slow setup wns 0.000 ns tns 0.00 ns
   global route at the end of the stage: slow hold wns -0.491 ns tns -1.98 ns

Shift mode read on the stage's database, each corner in a session of its
own, lists 204 hold endpoints at the fast corner and 12 at the slow one;
only 22 of the 204 were on the first global route's list. The worst,
``u_core.u_packetizer.tx_data[0]/SCD`` (-0.511 ns at the fast corner),
already has an sd3 delay cell in front of it; its launching register in
the transmit FIFO is clocked at 1.375 ns, behind the row's clock gate,
while the capture register's leaf ``clkbuf_leaf_505_core_clk_c_regs`` is
reached at 2.352 ns, 0.762 ns of it from ``clkbuf_7_10__f_core_clk_c_regs``,
whose net carries 0.369 pF. The second, ``u_core.u_pkt_buffer_0.rdata[60]``
(-0.467 ns), hangs on the same driver (leaf 512, 0.779 ns). Neither
endpoint was on the first global route's list. Read the same way on the
first global route's database, the net
``clknet_7_10__leaf_core_clk_c_regs`` (driver at (2654, 1151) um, in the
templates-counters channel; three leaf buffers at y = 512 to 701 um, below
the templates memory) had 0.112 pF of wire, the leaf's stage took 0.112 ns
and the two endpoints passed by 0.096 and 0.303 ns. The whole reroute after
the delay cells gave that clock net 0.341 pF of wire, three times its first
route. The ECO mends what is left, on extracted parasitics.

A trial after the route had started
-----------------------------------

On three cores beside the router, from the first global route's database
(``6_1_grt``), the stage as in ``1c8ffa1`` but with the cells, still by
the memories' drivers, put in inside one incremental global route (the
form of try 2): the incremental route of their nets took 2 s. Read on the
trial's database in sessions of their own, as the stage's lists are:

.. code-block:: text

                                           whole reroute (run 24)   incremental (trial)
   clknet_7_10__leaf_core_clk_c_regs wire  0.341 pF                 0.112 pF (first route: 0.112 pF)
   shift hold endpoints, fast corner       204 (worst -0.511 ns)    22 (worst -0.221 ns, counters A_ADDR[0])
   shift hold endpoints, slow corner       12 (worst -0.491 ns)     0

Try 2's hour of maze routing thus came from the pile of cells at the
memories' origins, not from the incremental route itself. The flow now
puts the cells in inside one incremental global route and fails the stage
where that route leaves overflow (it writes its congestion report only
then; the guard, run on try 3's report, stopped with FLW-0086, and passed
with the report absent). Run 24's router had been running about 90
minutes on the whole reroute's database when the trial ended, so run 24
goes on from it, and the next whole run takes the incremental route.

Detailed route
--------------

.. code-block:: text

   iteration   violations   (elapsed at the last progress line)
   0           92,673       22.4 min
   1           45,927       16.1 min
   2           42,501       13.8 min
   3            2,024        7.9 min
   4              330        2.5 min
   5              143
   6              124
   7               75
   8               75        8.7 min (guides tiles)
   9                6       11.9 min (stubborn tiles)
   10 to 18         1        stubborn tiles iterations of 4 to 7 min each
   19               0

The stage took 7,534 s (run 23: about 143 minutes to its last iteration).
The router now writes its markers after every iteration, and from the
seventh iteration on they lie in one place: Metal2 shorts and spacing
between x = 1843 and 1846 um and y = 1845 and 1854 um, beside the keep-out
corner at (1842.72, 1844.64) um, where the rows above and east of the
keep-out let cells stand against the wires' obstruction (iteration 7: 75
markers, most of them there; iterations 10 to 18: the one short between
``net63137`` and ``net63169`` at (1843.6, 1846.3) um). ``dad450d`` keeps
cells 10 sites and 2 rows away from the keep-out's east and north edges;
CI passed on it in 31 min 8 s on three cores beside the router.

With the ECO on, the route runs no antenna rounds of its own; 315 nets
broke the antenna rule after it (run 23: 330), left to the ECO's router
pass.

On the extracted route
----------------------

.. code-block:: text

   routed: slow setup wns -1.019 ns tns -5.55 ns
   routed: slow hold wns -0.230 ns tns -3.31 ns
   7_route: hold misses at the slow corner: 62, at the fast corner: 300 (func, shift and bist alike)

The three worst setup paths end at the templates and counters memories:
``u_core.u_tdm_timing.phase[0]`` into templates ``A_DIN[31]`` (-1.019 ns),
``u_core.u_counters_control.field_q[0]`` into the counters memory (-0.780
ns) and ``phase[0]`` into the counters memory (-0.713 ns). On the first,
the global route's delay cells ``grt_hold_44271443`` (sd3) and
``grt_hold_44371444`` (sd1) stand by the driver, and the sd1 drives the
0.353 pF wire to the memory's pin at 2.219 ns of slew (1.69 ns of delay).
The global route's last stage had reported it: 249 slew misses inside the
chip at its end, led by the counters memory's ``A_ADDR[2]`` (2.42 ns
against 0.60 ns) and the templates memory's ``A_DIN[31]`` (1.80 ns), since
that stage repaired setup but not slew after the delay cells. ``576dfa6``
adds design repair there, ahead of the setup repair.

ECO
---

.. code-block:: text

   7_route: hold endpoints to mend: 328
   routed: 315 nets over the antenna rule
   eco: 6712 antenna diode pins out of design repair and back
   eco: 330 delay cells in front of hold endpoints
   eco: 107727 of 108334 decap cells back, the rest under 1221 new, resized or moved cells
   eco: 1195 nets routed again
   router: 24,651, 3,221, 2,557, 129, 87, 31, 28 violations after iterations 0 to 6

The ECO stage had run about 75 minutes at this record, its router pass in
its seventh iteration, with its last markers again beside the
keep-out's corner (iteration 6: 25 of 28 between x = 1800 and 1900 um and
y = 1800 and 1900 um, on Metal2 to Metal5), the place that ``dad450d``
clears. Its antenna rounds, its judgement on extracted parasitics, the
final stage, the GDS, the hand-off and the sign-off had not run when this
record was written.

Not run in this record: the sign-off of any stage, DRC, LVS, IR drop, the
GDS and the hand-off views.
