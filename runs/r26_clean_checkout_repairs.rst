Run 26: make signoff on a clean checkout of the repaired RTL
============================================================

``make signoff NUM_THREADS=3`` on a clean clone of ``46415cd`` (cores 12
to 14, beside run 25 on cores 0 to 11). Its RTL, constraints and flow are
those of ``2816b8d``, which adds only the bench's ``reset_edges`` run. It
lays out the four RTL repairs (``b6b58a7``, ``609038d``, ``1ebe7cb``,
``4071b0b``) and the SPI input budget counted from the falling edge
(``453eb39``). It was paused for the half hour of a CI run on its cores.

Stages
------

.. code-block:: text

   stage               seconds   figure
   synthesis               153   84,507 cells (run 25: 84,236)
   floorplan                25
   power grid               33
   scan                     10   18,122 scan flops (run 25: 18,082)
   global placement        830   634 spare groups (18 off the 100 um grid)
   placement               807   setup wns -0.052 ns
   clock tree              384
   shift hold              284

At three threads, placement took no longer than run 25's at twelve (868 s);
global placement took twice as long. The 271 cells and 40 scan flops more
than run 25 are the receive side's frame start count, its Gray copy and
synchronizer, the packet side's reset synchronizer and the port flags.

SPI inputs
----------

On the shift hold stage's database (placement parasitics), func mode read
at each corner in a session of its own with the committed constraints:

.. code-block:: text

   corner   setup (ns)                      hold (ns)
   slow     spi_mosi 0.30, spi_cs_n 0.81    spi_mosi 1.32, spi_cs_n 1.37
   fast     spi_mosi 2.49, spi_cs_n 2.66    spi_mosi 0.17, spi_cs_n 0.22

The tree stage's hold repair now works under the new budget, and both
corners are met at this stage (run 25's database under the new budget:
-1.18 ns of setup). Routing and extraction can still move these figures;
the sign-off reads them at the end of the run.

Bench on the repaired RTL
-------------------------

The CI test on a clean checkout of ``2816b8d`` (three cores, ``.ci/run``)
ran the bench, coverage and mutants:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 1091 s
     lines 99.109 % (1558 of 1572), branches 98.901 % (630 of 637)
     all 27 of 30 caught, control 18 of 20 caught
     rtl_simulation_s 24.8

The new run ``reset_edges`` failed on the RTL before the repairs with one
message for each of the four faults (TX.sequence repeated after a soft reset
before the write-back; 40 of 40 bundles sent no frame of the pair after a
stall; the repeated frame after a ``REF_TIME`` reload played data; no
``rx_aborted`` count for a frame cut at byte 1 to 100 with the bus idle
after). It passes on ``2816b8d``.

The RTL change redraws the mutants, so their numbers differ from run 20's.
The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - 15, the test enable of the reorder table's clock gate for group 15
       (bundles 120 to 127) stuck at 1
     - As in run 20: the gate's registered enable covers every register
       enable behind it, so an open gate changes no register.
   * - 17, the packetizer buffer read left on in a soft reset
     - As in run 20: the stale word could go out only after a ``REF_TIME``
       load, where the interface manual gives no payload.
   * - 22, ``u_packet_chip_reset.sync_q`` never reset (new)
     - While ``rst_n`` is low the first ``pkt_rx_clk`` edge clears the flag
       from the synchronizer's first stage, so the flops behind it are reset
       one edge late, and with the clock stopped through the reset, one edge
       after the release. Every unit that their values reach (the port, the
       parser, the receive FIFO's core side) is held by ``rst_n`` until
       after that edge. This is reasoning on the RTL, not a proof, and no
       test was written for it.
   * - 94 (control), playout's ``framing_q`` loaded in every cycle
     - As run 20's 94.
   * - 108 (control), ``select_register`` decoded in every cycle
     - As run 20's 107: equivalent in operation.

Restart from the first global route
-----------------------------------

The run stopped in its first global route. Its folder was kept, moved to
``9403843`` (only records had changed since ``46415cd``) and went on from
the first global route with ``make signoff NUM_THREADS=12`` on cores 0 to
11. Every stage's checksum covers the files that it reads, so the stages up
to the shift hold stage are those of the clean checkout above.

An adjustment at the keep-out's corner, tried and taken out
-----------------------------------------------------------

Run 25's router kept 1,018 of its 1,476 markers after the tenth iteration
within 40 um north-east of the keep-out's corner at (1842.72, 1844.64) um,
where its global route had left no overflow. ``e823c0b`` gave the global
router less of each layer there (0.7, 0.5, 0.4 and 0.3 on Metal2 to
Metal5, against 0.4, 0.15, 0.1 and 0.1 elsewhere), so that the nets between
the arms would spread wider, in every global-route session and the ECO's.

The first form, a square from 20 um inside the corner to 120 um north-east
of it, also covered gcells that the keep-out's obstruction blocks. There
the global router subtracts the adjustment from a capacity of zero, warns
``GRT-0113`` and ``GRT-0114`` (16 gcell edges) and, by its source, stores
the wrapped value (about 65,530 tracks), which would have opened the
keep-out to the layer assignment. That try was stopped in its rip-up
iterations. The global route's gcells are 7.2 um squares from the die's
origin (read from run 25's guides), so ``fc0f676`` put the two regions on
the first free gcell column east of the corner and the first free row north
of it. That route read:

.. code-block:: text

                                      run 25    corner regions (fc0f676)
   rip-up iterations to no overflow   28        32 of 40
   global routing runtime             6 min 38 s  23 min 42 s
   wire                               15.76 m   17.12 m
   slow setup before repair (ns)      -1.827    -30.413
   slow hold before repair (ns)       -0.581    -16.649

The nets that cross the corner left the regions by long detours, so
``5d6ece7`` takes the regions out and the run went on with the flow of
``9403843``. About an hour of the run's time went into the two tries.

After the restart
-----------------

From the first global route the run went on at twelve threads:

.. code-block:: text

   stage                     seconds   figure
   first global route          1,221   overflow 0 after 20 rip-up iterations, wire 15.87 m,
                                        setup -2.701 ns (tns -174.76) before repair, 0.000 after;
                                        slow hold -0.372 ns
   hold delays                   110   233 fast and 15 slow endpoints in each of func, shift, bist;
                                        263 delay cells; setup 0.000, hold -0.004 ns
   last global route             350   798 antenna violations (19 + 234 + 4 jumpers, 1,868 diodes);
                                        setup -0.712 ns after antenna repair, 0.000 after repair;
                                        decap on 75.0% of free sites; hold -0.001 ns

The router started at 145,996 violations after its first iteration (run
25: 163,366; run 24: 92,673) and stood at 88,874 after the second (run 25:
101,534; run 24: 45,927).

Not run
-------

The run ended in the router's third iteration, when its build folder was
lost with the machine. Its route, ECO, GDS, hand-off views and sign-off were
never read. Run 27 lays out the same flow with one more RTL repair.
