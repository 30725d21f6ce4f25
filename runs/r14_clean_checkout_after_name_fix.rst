Run 14: make signoff on a clean checkout after the clock branch name fix
========================================================================

``make signoff NUM_THREADS=11`` on a clean clone of ``1fa598e``, the first
whole run with the clock branch names apart (0faeebe), the gated ``tb_in``
(design review R21), the reset chains of the shift hold stage (R22) and the
frame count off the ungated clock. The sign-off now leaves out the kit's
extra DRC rules, as a release does at over 10,000 cells, and ``make
signoff`` runs the project's own checks beside it. Run 12 is the same pass
before these changes.

Flow
----

.. code-block:: text

   stage            run 12 (s)   run 14 (s)
   synthesis             142          132
   placement           1,038          875
   clock tree            391          423
   shift hold            100          272
   global route          970          826
   detailed route      6,016        5,993
   ECO (repair off)      395          379

The flow reached the sealed, filled GDS and the hand-off views in about
2 h 55 min. Global route left 2,466 overflow (run 12: 3,569), and the four
router iterations left 94,534, 45,498, 42,697 and 6,945 violations (run 12:
101,431, 50,165, 47,599 and 9,301). The router's check found 946 nets over
the antenna rule.

The router's violations are mostly over the memories, not between cells.
Of the 6,945, 5,586 lie inside a macro's outline, and 4,014 of them are
Metal4 shorts against the supply in banks 2 to 5, the two pairs that stand
back to back in the middle of the bank block:

.. code-block:: text

   Short Metal4     u_bank_2 1,053   u_bank_4 1,031   u_bank_5 972   u_bank_3 958
   Metal2 spacing   outside 649      Metal2 shorts outside 541
   Metal4 spacing   banks 2 to 5, 156 to 181 each

The memories' Metal2 to Metal4 obstructions are drawn shape by shape, so the
global router finds tracks across them, and the nets from the channel between
bank rows 1 and 2 go straight over the 385 um of the stacked pair instead of
out through the 40 um gap between the columns or the channel mouths. The
detailed router then cannot place them beside the memories' own Metal4
supply shapes. A routing blockage over the memories on Metal2 to Metal4 would
show the real demand to the global router, which the bank block's channels
and column gap do not meet yet. This is the next change to the floorplan.

Sign-off
--------

Every name fault is gone: rtl, structure, crossings, equiv, gatesim,
parasitics and power now pass every item but their pending rows, which have
nothing left under them and are removed. Power over the BIST pass is
263.8 mW.

.. code-block:: text

   PASS  lock, design, size, placement, bench, coverage, mutants, grid, macros,
         corners, exceptions, constrained, sdc (31 of 31)
   PASS  rtl, structure, crossings, equiv, gatesim (19 items with the pending
         row), parasitics, power: only the pending row fails
   OPEN  antenna      946 nets
   OPEN  slack        setup -3.731 ns, u_core.u_bank_5.rdata[13] to
                      u_core.u_playout.out_q[7], 405 endpoints; hold -0.427
                      (slow), -0.343 (typical), -0.269 ns (fast), all at
                      u_core.u_bank_3.rdata[63] into a reorder-table scan input
   OPEN  electrical   1,019 pins over the slew limit at the slow corner (worst
                      4.69 ns against 2.51 ns), 217 over the capacitance limit
                      (worst u_core.u_write_engine.write_pair_data[14]/Q,
                      691 fF against 300 fF)
   OPEN  clocks       core_clk port registers 0.68 ns apart from their mean
                      (16 of 21, the tb_out registers early), pkt_rx_clk
                      port registers 1.17 ns (3 of 26), clock pin slew
                      311 ps at the typical corner (23 pins)
   OPEN  ir           VDD 2.35% (28.1 mV), VSS 1.90% against 1.6%
   OPEN  routing      359 shorts; rules items from 1 Via2 cut spacing to
                      4,369 Metal4 shorts; top_layer counts the 71 signal
                      bond pads on TopMetal2
   OPEN  lvs          25 of 26 items; 167 shorts, one of them VDD to VSS at
                      _065526_
   OPEN  drc          3 of 21 items; 1,958 markers in 18 rules: M2.b 375,
                      M4.b 315, M5.b 155, M4.e 105, V4.b 92, TV2.b 35,
                      TV2.a 25, M3.b 15, M2.a 8, M5.e 8, V2.b 1, NW.b1 780,
                      fill density 36 (M2Fil.h to M5Fil.h), GFil.d 6,
                      AFil.c1 2; the 1,109 Pad.fR markers where a bond pad
                      meets its I/O cell are noted and not counted
   ERROR record       runs/signoff.csv has no row yet

The recovery miss of run 12 (-4.25 ns, 718 endpoints) is gone, as R22
intended: no recovery, removal or output port check misses in any mode or
corner (worst recovery +0.07 ns at the slow corner). The setup miss is the
playout's byte select again, now from the bank read registers, through
unrepaired long wires. Five of the ten ``tb_in`` setup paths still miss at
the slow corner, by up to 0.64 ns (``tb_in_data[1]`` into
``u_core.u_tdm_ingress.data_q[1]``), in func and bist (R21 took them from
-5.71 ns at run 12's global route). The hold misses are the scan hops from
the bank read registers into the reorder table, which the sign-off times in
every mode.

The bench took 64 s in this run, against 50 s in run 12 on the same
testbench, while the own checks ran beside the sign-off. The testbench of
45c63c5 takes 32.6 s in CI.

Own checks
----------

Run beside the sign-off on the run's own final database, all pass, and each
fails on its bad case: scan shift through the five chains (18,082 flops),
BIST on the final netlist over SPI, four-state after reset (10 of 10
control outputs), utilization 52.0%, decap 75.0% of free row sites, spares
2.04% in 560 groups with every cell within 117.6 um of one, TopMetal2
spacing (no close run).

The ECO stage copies the routed database when its repair is off, and the
copy kept the routed database's date, older than the stage's checksum. Each
own check's make therefore ran the ECO stage again (the same bytes, six
minutes each). During the second such rerun the routed database's date was
set to the present by hand, which changes no content. f5abd92 dates the
copy in the stage itself.

ECO repair trial
----------------

The ECO stage with its repair on, run on a copy of this run's routed
database at three threads, shows why it stays off. Design repair took a few
minutes and inserted 681 buffers in 962 nets, but timing repair then worked
on parasitics that the new nets did not have (``EST-0027 no estimated
parasitics. Using wire load models``), its setup repair chased the tb_out
port paths of the two-corner view (-3.41 ns at ``tb_out_data[4]``), and its
hold repair stopped the tool (``RSZ-3009 insert_buffer failed on drvr_pin
u_core.u_bank_3.rdata[63]/Q``). The stage needs its parasitics estimated
after each repair step and its timing taken one corner at a time before its
repair can be turned on.

The DRC's NW.b1 markers stand where run 12 had them: 768 in the 1.44 um
gaps between the back-to-back 512x64 memories, counted, and 1,548 inside
those memories, which the check leaves out with the black boxes. The metal
spacing rules sit with the router's markers, and the 36 fill density
markers are 800 um windows that the fill leaves under 25%.

The verdict line reads failed for rtl, structure, crossings, equiv,
gatesim, parasitics and power only because their pending rows had nothing
left under them; the rows are removed. The record check needs
runs/signoff.csv, which the sign-off writes with ``--record``. A second
whole sign-off of this run's build with ``--record`` (88 min at eleven
threads) wrote its 19 main figures there, the same verdicts as the first.

Not run or not reached
----------------------

The kit's extra DRC rules were left out. The route stays bounded to four
iterations with antenna repair off. The power grid change of 67e9c6a
(TopMetal2 straps 4.4 um every 37.8 um) came after this run's commit and is
not in it.
