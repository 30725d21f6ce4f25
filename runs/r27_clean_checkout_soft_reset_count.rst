Run 27: make signoff on a clean checkout with the soft reset's abort count
==========================================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``0f0e468`` (cores 0
to 11). It lays out the repairs of run 26 (the four RTL repairs and the SPI
input budget counted from the falling edge) and one more: the parser counts
in ``rx_aborted`` every frame start that its drain reads during a soft
reset (``0f0e468``). A frame that ``pkt_rx`` started in the 30 ns between
the soft reset reaching the parser and reaching ``pkt_rx`` was cut there,
but the drain read its start and dropped it without a count.

Stages
------

.. code-block:: text

   stage                     seconds   figure
   synthesis                      78   84,792 cells (run 26: 84,507)
   floorplan                      10
   power grid                     18
   scan                            5   18,122 scan flops
   global placement              503   634 spare groups (18 off the 100 um grid)
   placement                     869   setup wns -0.027 ns
   clock tree                    286
   shift hold                    167
   first global route            780   overflow 0 after 14 rip-up iterations (run 26: 20),
                                        wire 15.48 m (run 26: 15.87 m); setup -1.598 ns
                                        before repair, -0.308 ns after
   hold delays                    78   41 fast-corner endpoints (run 26: 233), 46 delay cells;
                                        809 antenna violations, 2,140 diodes, 206 jumpers
   last global route             299   setup 0.000 ns, slow hold 0.006 ns; decap on 75.0%
                                        of free sites (107,354 cells)
   detailed route              5,963   0 violations after 15 iterations; 482 nets over
                                        the antenna rule

Run 24's router took 7,534 s for 20 iterations, and run 25's stood at
1,476 violations after its tenth. This one fell as run 26's did through its
first three iterations and then cleared the keep-out's corner in two:

.. code-block:: text

   iteration     0        1       2      3     4    5    6    7    8   9  10  11  12  13  14
   violations  143,796  86,345  79,749  5,422  740  300  225  200  143  49  21  11   5   5   0

ECO
---

On the extracted route, setup read -0.566 ns at the slow corner (tns
-11.72 ns) and hold -0.281 ns (18 fast-corner and 10 slow-corner misses in
func, 22 endpoints to mend). The ECO's repairs (29 buffers for slew and
capacitance, 26 cells sized up, 23 delay cells, 1,099 diodes) rerouted 639
nets. Its router was clean after 14 iterations, and three antenna rounds
(90, 5 and 1 nets) routed clean after them, leaving no antenna violation.
Extracted again, setup read -1.024 ns (tns -3.58 ns) and hold 0.056 ns. The
try is judged on its worst slack, so it was not kept:

.. code-block:: text

   [WARNING FLW-0081] eco: not kept, setup -1.024 ns against the routed -0.566 ns; the routed database goes on

The routed database went on with the antenna rounds of
``flow/eco_fallback.tcl``, so its hold misses stand.

The try's worst path, read from its own database and slow-corner SPEF in
func mode, runs from ``u_tdm_timing.phase[2]`` to ``A_ADDR[3]`` of
``u_pkt_buffer_1``, and ends in a buffer that the ECO's design repair put
on the net:

.. code-block:: text

   Fanout   Cap     Slew    Delay     Time   Description
        2   0.213   0.349   0.430    9.528 ^ place29476/X (sg13g2_buf_4)
        3   0.229   1.447   1.180   10.709 ^ wire71823/X (sg13g2_buf_1)
                    1.948   0.122   10.830 ^ u_core.u_pkt_buffer_1.u_macro/A_ADDR[3]
                                    -1.024   slack (VIOLATED)

The ECO reads the route's extracted parasitics, which cover only the nets
that existed before the repairs. The nets that design repair creates have
none, and the resizer warns ``EST-0027`` and takes them as bare pins, so
its timing repair saw ``wire71823`` drive no wire and left it at the
smallest size. Extracted after the reroute, that net carries 0.229 pF. The
next ECO must give the new nets estimated parasitics before its timing
repair, or judge the try on its own extraction and size such buffers up in
a second round. The other violators of the try are within -0.39 ns
(``u_reorder_table`` sequence numbers of bundle 33).

Bench on the repaired RTL
-------------------------

The CI test on a clean checkout of ``532d945`` (three cores, ``.ci/run``,
beside the run's antenna rounds, 34 min 48 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 1578 s
     lines 99.109 % (1558 of 1572), branches 98.901 % (630 of 637)
     all 28 of 30 caught, control 18 of 20 caught
     rtl_simulation_s 24.5

The soft-reset sweep in ``reset_edges`` failed on the parser before
``0f0e468`` at landings of -40, -20, 1, 3, 5 and 7 ns (no count), and the
run ``stopped_clock`` failed on a hand-built copy of mutant 22 (``rx_aborted
reads 7 after three whole frames, expected 0``); both pass on ``0f0e468``.
The mutants check now catches 22. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - 15, the test enable of the reorder table's clock gate for group 15
       stuck at 1
     - As in run 20: the gate's registered enable covers every register
       enable behind it, so an open gate changes no register.
   * - 17, the packetizer buffer read left on in a soft reset
     - As in run 20: the stale word could go out only after a ``REF_TIME``
       load, where the interface manual gives no payload.
   * - 94 (control), playout's ``framing_q`` loaded in every cycle
     - As run 20's 94.
   * - 108 (control), ``select_register`` decoded in every cycle
     - As run 20's 107: equivalent in operation.

A soft reset that lands 50 ns or more before a frame's ``sop`` can reach
``pkt_rx`` before it takes the ``sop``, and the frame is then dropped
without a count. The sweep allows that case, since the interface manual
counts only frames whose ``sop`` was taken.

End of the run
--------------

The fallback's antenna rounds ran for 69 minutes on the routed database and
left one net over the rule. The fallback then stopped at its supply check,
which it called without reading ``flow/checks.tcl``:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   Error: eco_fallback.tcl, 14 invalid command name "check_supplies"

The ECO stage failed with it after 11,675 s, and ``make signoff`` ended
there (exit 2, 345 minutes in all), before the final database, the GDS,
the hand-off views and the sign-off. None of their figures exists for this
run. Run 28 continues from this run's build folder.
