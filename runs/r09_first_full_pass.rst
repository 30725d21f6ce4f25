Run 9: first full pass to GDS and the whole sign-off
====================================================

The RTL of ``ee86cb5`` (design review R19 fixed) with the flow of ``12eefc3``,
in ``build/natore`` at eight threads, from synthesis to a filled and sealed
GDS. Stage times: synthesis 147 s, placement 1,259 s, clock tree 614 s, global
route 1,296 s, detailed route 2,931 s, ECO stage 399 s, final 47 s. Timing
after the tree is from one mode and one corner per session (``make timing``).

Synthesis and placement
-----------------------

The registered group enables of the reorder table removed the decode behind
the sixteen gates, and synthesis gave 84,409 cells and 1.452 mm2 (85,260 and
1.459 mm2 at the freeze). The flow still derived the outline from each
synthesis, so the die shrank from 3,690 to 3,686 um. The outline is now fixed
in the settings at this run's values. Placement met every register path
within 0.14 ns (memory inputs of bank 5, bank 7 and the template memory),
and the flow's -3.24 ns is the forwarded-clock port artefact of run 7.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - func
     - -1.347 / -5.64
     - +0.151
     - -0.128
   * - shift
     - met
     - -0.516
     - -0.263
   * - bist
     - -1.347 / -5.64
     - +0.151
     - -0.128

The sixteen group gates now meet their clock-gating check by 4.94 ns or more
(-1.51 ns in run 8). The setup misses have moved to the frame counter of the
telecom timing unit:

.. code-block:: text

   u_core.u_tdm_timing.frame_following[31]/D (sg13g2_sdfrbpq_1)   12.11   13.45   -1.35 (VIOLATED)
   u_core.u_tdm_timing.frame_following[30]/D (sg13g2_sdfrbpq_1)   12.11   13.43   -1.31 (VIOLATED)
   u_core.u_tdm_timing.frame_following[29]/D (sg13g2_sdfrbpq_1)   12.11   13.14   -1.03 (VIOLATED)

The path is the 32-bit increment of ``play_frame``, which sits on the frame
gate's branch (latency 3.63 ns) while ``frame_following`` sits on the
register branch (4.01 ns). Hold repair, with both corners loaded, found 2,412
endpoints and put 2,980 delay cells in, four of them (2.7 ns) on the carry
chain of this increment, where each serves the short path of one bit. The
cells belong at the endpoints of the short paths, or the two branches need
closer latency. The fast-corner hold misses in func are the address and mask
pins of bank 6 (-0.13 ns); in shift they are the receive data registers of
``pkt_rx`` against their input ports (-0.52 ns at the slow corner).

Global route
------------

With the same settings as run 8 (adjustments 0.4, 0.15, 0.1, 0.1, six
congestion iterations), 4,838 memory antenna diodes and the stacked map
pair, the route ended at 3,635 overflow (2,033 on the run 8 netlist), most on
Metal2 and Metal4, at most 9 in one gcell:

.. code-block:: text

   Metal2         1131009        446752           39.50%             0 /  3 / 2311
   Metal3         1868991        704929           37.72%             6 /  0 / 49
   Metal4         1649429        340904           20.67%             0 /  1 / 1248
   Metal5         1982624        217408           10.97%             3 /  0 / 27
   Total          6632053       1709993           25.78%             9 /  4 / 3635
   decap 756662 of 1008890 free row sites (75.0%), 117614 cells, 22362 thinned out

Detailed route
--------------

A first attempt bounded at eight iterations ran iteration 0 in 34.6 minutes
to 101,307 violations, and iteration 1 still held 66,073 at 70% after 20
minutes, so each iteration costs about half an hour while the count falls by
a third at most. It was stopped, and the pass was bounded at the first
iteration so that the GDS and the whole sign-off could be reached in the same
run. The router then ended with 101,307 violations, 31,584 markers in the
report and 935 nets over the antenna rule:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0     11      0      2      0      0      0    479      0
   Metal Spacing        0      0  13494      0    387      0   1859      0   1062
   Recheck            174      0  11339      0   7984      0   4408      0   1516
   Short                0    197  32029    473  16979    308   6801    106   1691

The layout is therefore far from clean, and the sign-off results below
judge a route that is not finished. Converging it needs both less demand
where the overflow sits and more router time: Metal2 shorts are two thirds of
the violations.

ECO and final
-------------

The ECO stage extracted the routed database and listed 84 hold misses of the
test modes. Its repair is off while the route is unfinished, since a round
reruns the detailed router. The final stage filled the rows: 134,566 cells,
2,800 spare cells (2.04% of instances), decap in 75.0% of free row sites,
55.9% row utilization.

GDS and hand-off
----------------

``make gds handoff``: stream 29 s, seal ring 21 s, the kit's metal fill 1,069 s
(6.7 GB), Activ and GatPoly fill on the light copy 62 s, then the merge. The
hand-off views (LEF, netlist, Liberty and SPEF at three corners, SDC for each
mode, pad map and spare-cell locations) were written from ``final.odb``.

Whole sign-off
--------------

``signoff run signoff/natore.toml -j 10 --record`` on ``final.odb`` and
``final.gds``, with the three modes and the slow, typical and fast corners.
The stages above were held with ``make -o`` after the settings changed for
the detailed route, and the own checks ran beside it on copies of
``final.odb`` and ``2_floorplan.odb``. A first start of the run was ended
with the own checks' make, whose recursive call had begun to rebuild the
flow from synthesis (``-o`` does not pass to a recursive make); the
databases the run reads were not touched, and the run was started again.

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, coverage, equiv, gatesim
   PASS  grid, parasitics, corners, crossings, macros, exceptions, constrained, power
   FAIL  antenna      935 nets break an antenna rule (worst ratio 472.41, at most 200)
   FAIL  electrical   1 of 28 items passed
   FAIL  slack        48 of 63 items passed
   FAIL  clocks       24 of 33 items passed
   FAIL  sdc          25 of 31 items passed

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.8521 ns (at least 0), u_core.u_playout.select_byte[42]/Q to
        u_core.u_playout.out_q[7]/D; 372 of 39243 endpoints miss, by 248 ns in all
   fail recovery/func/slow_1p08V_125C: -1.9246 ns (at least 0), u_core.u_reset_control.u_core_reset.sync_q/Q
        to u_core.u_bank_5_collar.mismatch_q[2]/RESET_B; 13 of 2773 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.32106 ns (at least 0), u_core.u_write_engine.write_address[7]/Q to
        u_core.u_bank_6.u_macro/A_ADDR[7]; 73 of 39127 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.74103 ns (at least 0), pkt_rx_data[1] to u_core.u_pkt_rx.data_q[1]/D
   fail port_skew/func/slow_1p08V_125C/pkt_rx_clk: 1.1909 ns (at most 0.5), u_core.u_pkt_tx.pkt_tx_data[7]/CLK
   fail input_delay/func: pkt_rx_data[0] ... [4.074, 7.574] ns against the pin edge (min at most 1, max at least 4.5)

DRC (the kit's decks had run for 50 minutes), LVS, routing, IR drop,
mutants and the RTL comparison had not reported when this was written, so
the run's verdict and its runs/signoff.csv are not in this record.

Setup, slew and capacitance misses follow the unfinished route: the worst
paths run from the playout's byte select and the write engine to the banks
over detoured wires. Two findings stand apart from the route. The sign-off
judges port budgets at pads against the pin, while the SDC counts them from
the registers' mean clock arrival (``at_mean_arrival``), which moves every
pad port's window by the tree's latency (3.07 ns on ``pkt_rx_clk``, 2.01 ns
on ``spi_sclk``), so the SDC must time the pad ports against the pin and the
flow must then repair the input hold that follows. And the root buffers of
the packetizer's second and third gated clocks drive 16 sinks against the
fanout limit of 8, which the tree's cluster size does not reach behind a
gate.

Own checks
----------

``make own-checks own-checks-cases`` on the final layout: every check passes
and every check fails on its bad case.

.. code-block:: text

   PASS  scan_shift: a random pattern came through each of the five chains intact (18082 flops)
   PASS  bist_sim: started over SPI, done without a failing memory, every marked word zero afterwards
   PASS  four_state: 10 of 10 control outputs known in 63703 samples from 0.279 to 140.0 us
   PASS  utilization: 52.0% over the L-shaped core at the floorplan (52% wanted)
   PASS  decap: 75.0% of free row sites hold decap (756662 of 1008890 sites; 70% wanted)
   PASS  spares:share: 2800 spare cells, 2.04% of 137366 instances, in 560 complete groups
   PASS  spares:distance: every placed cell within 118.1 um of a group centre (150 um wanted)
   PASS  topmetal2: runs of over 50 um closer than 5 um to a wide line: 0
   PASS  clock_slew: not applicable, no set_max_transition -clock_path in the SDC files

Bench and mutants
-----------------

The R19 change moved the mutant draw, and 25 of 30 were caught. A new run,
``bist_fault``, plants stuck cells through the project's own SRAM models in
five macros in turn and checks BIST_RESULT exactly, which covers the
collars' failure branch and catches mutant 13: 26 of 30 overall and 18 of 20
in control logic. The survivors were traced through the RTL and are not
seen at the chip's ports under the interface manual:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 10, ``u_pkt_rx.val_q`` never reset
     - the packet-side datapath reset masks the byte until the fourth
       ``pkt_rx_clk`` edge, where ``val_q`` is first read; it differs only
       with ``test_mode`` high
   * - 16, a group gate's test enable stuck at 1
     - the registered group enable already covers every register's own
       enable, so an open gate changes no register
   * - 17, a packetizer read during the datapath reset
     - the word it loads is never used before the next real read
   * - 29, a memory read also loads the register word
     - the SPI side reads the word only after the response toggle, which
       needs an SPI clock above 20 MHz to overtake
   * - 94 and 107, decodes loaded every cycle
     - their inputs hold for the cycles in which they are loaded

Shortening waits that the manual allows took the bench from 61 s to 51 s at
one job. The rest is SPI configuration at 20 MHz and scenarios paced by
frame pairs, so 40 s is not met. The manual says a read word is the content
of its location when its first bit is driven, while the RTL fetches it one
field earlier (16 SPI bits for the first word of a burst, 64 for later
ones), and the bench's model accepts reads up to 1.6 us early. No run writes
a location inside that window during a burst read, so the difference is not
tested; the manual or the RTL must be brought into line.

Next
----

Converge the route before anything else: less demand where the overflow
sits (the bands across the banks in the picture), more router iterations
once the first leaves far fewer violations, then the antenna rounds and the
ECO repair. Time the pad ports against the pin, give the packetizer's gated
clocks a tree that keeps the fanout limit, and move the frame counter's hold
cells off its carry chain.
