Run 12: make signoff from a clean checkout
==========================================

``make signoff NUM_THREADS=11`` on a clean clone of ``0066a51``, with an
empty build folder, on eleven cores: the flow from synthesis to the filled
and sealed GDS and the hand-off views, then the whole sign-off (``-j 11``)
and the project's own checks. The flow took 3 h 5 min; the sign-off started
at 3 h 5 min into the run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 142
     - 84,409 cells, 1.452 mm2 (as run 9)
   * - floorplan, scan, grid
     - 39
     - 18,082 scan flops on five chains
   * - placement
     - 1,038
     -
   * - clock tree
     - 391
     - 2,605 hold endpoints in func, 3,201 delay cells
   * - shift hold
     - 100
     - 3,137 hold endpoints, 254 delay cells
   * - global route
     - 970
     - overflow 3,569; decap in 75.0% of free row sites
   * - detailed route
     - 6,016
     - 101,431, 50,165, 47,599 and 9,301 violations after iterations 0 to 3
       (28.4, 24.3, 23.6 and 14.8 min); 961 nets over the antenna rule
   * - ECO, final
     - 447
     - ECO repair off; 135,092 cells, 2,800 spares (2.03%), rows 56.1% used
   * - GDS
     - 1,388
     - stream, seal ring, metal fill (1,286 s), light fill

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   ERROR rtl          0 of 1 items passed
   ERROR structure    0 of 1 items passed
   ERROR crossings    0 of 1 items passed
   ERROR equiv        0 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        14 of 14 items passed
   OPEN  antenna      0 of 1 items passed
   PASS  coverage     3 of 3 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   PASS  grid         11 of 11 items passed
   ERROR gatesim      9 of 10 items passed
   PASS  macros       11 of 11 items passed
   FAIL  parasitics   0 of 3 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        50 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   OPEN  clocks       26 of 33 items passed
   FAIL  sdc          31 of 32 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  routing      2 of 13 items passed
   FAIL  lvs          25 of 26 items passed

Every ERROR and the parasitics failure have one cause: the tree stage's
clock branch buffers (the fanout split of the packetizer's second and third
gates, and the forwarded-clock branch) named their output nets after
themselves, so the netlist written from the layout declares six names twice
and Yosys refuses it; the extraction names the same six nets apart from the
layout's, which leaves them without parasitics. ``0faeebe`` names the nets
apart and adds a check after the tree and at the final stage that fails on
such a clash (seen to fail on this run's final database: six nets). To learn
what the checks would say, the failed checks were run again on a copy of
this run's final database with the six nets renamed by a script outside the
flow (``signoff run --only``, own output folders):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        5 of 5 items passed      power_mw=265.88
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.2367 % (at most 1.6), 26.8 mV at memory_diode_2118 (2179.92, 2551.5)
         fail drop/VSS: 1.9233 % (at most 1.6), 23.1 mV at clkbuf_6_38_0_u_core.u_reorder_table.gen_group[4].u_group_gate.gated_clk (1997.24, 1814.7)

Routing: the router's checker finds the 9,301 markers of the route's last
iteration again (Metal4 shorts, 6,142 of them, against the supply straps
first), and the trace 417 shorts; opens and wires outside the die pass. Its
item top_layer counts the 71 signal ports, which are the bond pads' TopMetal2
openings, as nets above Metal5; the routing itself keeps to Metal2 to Metal5.
LVS matches in 25 of its 26 items; the 26th finds 140 shorts in the layout,
one of them VDD to VSS at ``_065589_``.

The sdc check passes all 31 of its items; its only failure is that the
pending row for it has nothing left under it, so the row goes.

DRC, levels, goals, faults and record never reported: the first of the kit's
six extra-rule decks was still running when the session ended, over three
hours after it started, and the own checks of ``make signoff`` came after the
sign-off, so they never ran on run 12 itself. The sign-off now leaves the
extra rules out, as a release does at over 10,000 cells, and ``make signoff``
runs the own checks beside the sign-off (1fa598e). The decks that had ended
left 4,926 markers in 24 rules:

.. code-block:: text

   NW.b1 2328   Pad.fR_M2 606   M4.b 587   M2.b 290   M5.b 207   M4.e 191
   Pad.fR_TM2 127   Pad.fR_M3/M4/M5/TM1 94 each   V4.b 88   TV2.b 36   TV2.a 25
   M2Fil.h 13   M3.b 12   M5Fil.h 9   M4Fil.h 8   Slt.c.TM2 7   GFil.d 6
   M5.e 4   Slt.c.TM1 3   AFil.c1 2   M3Fil.h 1

The metal spacing markers (M2.b to M5.b, M4.e, V4.b) sit with the router's
markers. Of the 2,328 NW.b1 markers, 2,316 lie in the six 512x64 memories
that stand back to back with 1.44 um between them (banks 2 and 4, banks 3
and 5, packet buffer 1 and the templates): 258 strips 1.66 um wide and 145.9
um tall inside each of them, and 768 markers 1.44 um tall in the gaps, on the
memories' 2.81 um column pitch. Two of these memories alone at the same gap,
checked with the same deck, give no marker, so the cause lies in the chip
around them and is not found yet. The other 12, and the pad-ring rules
(Pad.fR), have not been traced.

The project's own checks were run on the renamed copy too (``make own-checks
own-checks-cases`` with the copy as FINAL_DB): all pass, scan shift through
the five chains (18,082 flops), BIST on the final netlist, four-state after
reset, utilization 52.0%, decap 75.0% of free row sites, spares 2.03% with
every cell within 118.6 um of a group, TopMetal2 spacing (0 close runs), and
each fails on its bad case.

Timing at sign-off
------------------

.. code-block:: text

   recovery/func/slow: -4.2456 ns, u_core.u_reset_control.u_core_reset.sync_q/Q to
                       u_core.u_bank_5_collar.mismatch_q[3]/RESET_B; 718 of 2773 endpoints miss
   setup/func/slow:    -4.9199 ns, u_core.u_playout.select_byte[23]/Q to u_core.u_playout.out_q[7]/D;
                       391 of 39243 endpoints miss
   hold/func/slow:     -0.46334 ns, u_core.u_pkt_tx.pkt_tx_data[5]/Q to
                       u_core.u_reset_control.u_datapath_reset_sync.meta_q/SCD; 9 endpoints
   hold/func/fast:     -0.38337 ns, u_core.u_write_engine.write_pair_data[7]/Q to
                       u_core.u_bank_6.u_macro/A_DIN[55]; 126 endpoints
   port_skew/func/slow/pkt_rx_clk: 0.95755 ns (at most 0.5), u_core.u_pkt_rx.data_q[1]/CLK
   clock slew/func/typ: 393.4 ps (at most 150), u_core.u_bank_0.rdata[37]/CLK; 26 of 18090 pins
   slew/func/slow: 1082 pins over, worst 6.27 ns (at most 2.507)
   capacitance/func/slow: 249 pins over, worst u_core.u_playout.select_byte[23]/Q 767.8 fF (at most 300)

The recovery miss is design review R22: shift's hold repair had put delay
after the synchronizers' bypass, on the operating reset tree; run 13 moves
that delay in front of the bypass. The setup miss is the playout's byte
select, whose register drives 768 fF unbuffered after routing, since the
ECO stage's repair is off: with the route bounded to four iterations the
repair's own reroute did not fit the session. The 26 port registers of
pkt_rx_clk are clocked from 2.34 to 3.87 ns against their mean of 2.92 ns at
the slow corner: the transmit output registers, on the forwarded clock's
branch, 0.49 to 0.58 ns early (six over the 0.5 ns bound; 1.19 ns late in
run 9), and one receive input register, ``data_q[1]``, 0.96 ns late.
