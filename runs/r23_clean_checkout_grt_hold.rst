Run 23: make signoff on a clean checkout, hold mended at global route
=====================================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``7f878c1`` (cores 0 to
11), on a new machine of the same kind, whose first stages ran about 1.2
to 1.6 times as long as on the machine of run 22. It repeats run 22 with
the antenna margin of ``f95170b``. After its first global route showed the
fast corner's hold misses already there, the router was stopped in its
first iteration, the clone was moved to ``b13d65e`` (hold mended at global
route) and ``make signoff`` went on from the global route stage, which is
the first stage whose inputs that commit changes.

Stages
------

.. code-block:: text

   stage               seconds   figure
   synthesis                79   84,236 cells
   floorplan                10
   power grid               16
   scan                      5
   global placement        446
   placement               997
   clock tree              330
   shift hold              225
   global route (first)  2,229   overflow 0; setup -1.963 ns before repair, -0.275 ns after, -0.791 ns at the end
   global route          2,373   overflow 0; 638 delay cells for 509 hold endpoints; setup -0.945 ns at the end

Synthesis gave run 22's 84,236 cells and global route run 22's slack
before and after its repair. The router's first iteration, stopped after
it, also ended at run 22's figure (66,491 violations at its end, 89,782
after its last pass), although run 22 had no antenna margin. Whether the
margin changed this stage's result is therefore not settled; what was
read of it is below.

First global route
------------------

Antenna repair with the 30% margin took three rounds of jumpers and diodes:

.. code-block:: text

   [INFO GRT-0012] Found 821 antenna violations.
   [INFO GRT-0302] Inserted 512 jumpers for 361 nets.
   [INFO GRT-0012] Found 481 antenna violations.
   [INFO GRT-0015] Inserted 1204 diodes.
   [INFO GRT-0012] Found 53 antenna violations.
   ...
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 2 diodes.

The stage reported setup -0.275 ns after its timing repair, but that figure
was taken before antenna repair. Read again on the stage's database, the
slow corner gives -0.791 ns (TNS -8.13 ns), with the worst path from
``u_core.u_registers.line_ds1_q`` through 7.6 ns of logic and long wires
into ``u_bank_0`` ``A_MEN``. With every antenna diode disconnected the
figure stays at -0.791 ns, so the loss comes from the nets that the repair
routed again (512 jumpers on 361 nets), not from the diodes' load.
``b13d65e`` makes the stage report its figures again at its end.

On the same database, each mode read at the fast corner in a session of
its own gives 493 hold endpoints below zero (worst -0.27 ns, TNS -19.9 ns):
363 scan inputs in the transmit FIFO, 17 scan and 19 data inputs in the
reorder table, the write data of the counters and templates memories and
five inputs of bank 7. That is the set that run 22's extracted route gave
its ECO (606 endpoints), so it is made before the router, by the clock
wires of the global routes, and not by the detailed route.

A trial of the fix on this database: the six lists (three modes, two
corners) side by side took 90 s on three cores; 603 delay cells in front
of the 493 endpoints, legalised with 42.9 um of largest displacement,
left one endpoint at -0.002 ns over all six lists, and moved setup from
-0.791 to -0.853 ns.

The memory paths at the end of this global route (slow corner, func), as
slack of the worst read path out of each memory and of the worst path into
it: every read path passes by 0.63 to 1.73 ns. Only two paths into a
memory fail, ``u_bank_0`` ``A_MEN`` (-0.79 ns) and ``u_bank_4`` ``A_REN``
(-0.27 ns). The memories' clock pins are reached about 1.3 ns before the
registers' (2.45 against 3.75 ns at bank 0), which gives the read paths
their room and takes it from the paths into the memories.

Global route with hold mended
-----------------------------

.. code-block:: text

   global route: slow setup wns -1.963 ns tns -171.15 ns
   global route after repair: slow setup wns -0.275 ns tns -1.95 ns
   6_grt: hold misses in func at the fast corner: 509   (slow corner: 3; shift and bist the same)
   global route: 638 delay cells in front of 509 hold endpoints
   global route after hold delays: slow setup wns -0.274 ns tns -2.01 ns
   global route after hold delays: slow hold wns 0.108 ns tns 0.00 ns
   [INFO GRT-0012] Found 866 antenna violations.
   [INFO GRT-0302] Inserted 537 jumpers for 384 nets.
   ...
   [INFO GRT-0015] Inserted 3 diodes.
   global route at the end of the stage: slow setup wns -0.945 ns tns -10.26 ns

The delay cells cost no setup (-0.275 to -0.274 ns). Antenna repair then
took setup from -0.274 to -0.945 ns, again on the path from
``line_ds1_q`` into ``u_bank_0`` ``A_MEN``. The stage took 144 s longer
than the first.

Two trials on the cause, each from the stage's own inputs or database on
three cores beside the router:

* Antenna repair by diodes only (``repair_antennas -diode_only``), the
  stage otherwise unchanged, from the shift hold database: 2,079, 149 and
  10 diodes in three rounds (866, 74 and 7 violations found), setup -0.693
  ns at the end (TNS -10.94 ns, the worst path now into the templates
  memory) and slow-corner hold -0.135 ns. Jumpers are thus only part of
  the loss, and diodes alone cost hold.
* A second setup repair after antenna repair, on the stage's database with
  decap taken out: setup from -0.945 to 0.000 ns in 39 s, hold unchanged
  at 0.112 ns at the slow corner, and the antenna check afterwards found no
  net over the rule. ``59397f1`` adds that repair to the stage, before
  decap.

Spare groups
------------

The project's layout check, run on the global route's database (not the
final one), passes the spare share (3,080 spare cells, 2.14% of 143,691
instances, 614 complete groups) and fails the distance: a cell at (3313.4,
2058.2) um stands 165.9 um from the nearest group centre (150 um wanted).
It lies in the 60 um strip east of the slot map, where the grid points on
the east memory column had moved to rows below and above it. ``e523528``
samples the rows every 20 um after the grid and adds a group wherever a
sample has none within 120 um: on this run's global placement, 17 groups
more, the farthest cell 125.2 um from a group centre.

Detailed route
--------------

.. code-block:: text

   iteration   violations   elapsed    processor
   0           91,085       19.6 min   3 h 39 min
   1           45,578       17.3 min   3 h 14 min
   2           42,590       16.7 min   3 h 07 min
   3            2,399       12.3 min   1 h 56 min
   4              311        5.6 min     16 min
   5              136        3.1 min      5 min
   6               78        2.1 min      2 min
   7               76       10.2 min     11 min
   8               76       10.0 min     12 min
   9               24       18.5 min     63 min   (three cores from here)
   10              24        2.1 min      2 min
   11               0       16.9 min     49 min

In the seventh and eighth iterations the router worked on one thread
(processor time equal to elapsed time) at about ten minutes an iteration,
with the count standing at 76. At that point the run was moved to three
cores, to start run 24 beside it, and the router reached none after its
twelfth iteration, 143 minutes after it started (run 22: 20 iterations,
74.6 minutes on the faster machine). The router writes its markers only at
its end, so where the 76 lay was not read; ``85bd677`` has it write them
after every iteration.

After the route, 330 nets broke the antenna rule (363 pins; run 22: 313
nets), against 3 left by global route's own repair with its 30% margin.
The margin has thus not brought the route's count down, and each antenna
round costs another router pass (run 22: 41.5 minutes for the first). The
first round was running on three cores when the run was stopped, so run
23 has no ECO, GDS or sign-off.
