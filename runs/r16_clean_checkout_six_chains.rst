Run 16: make signoff on a clean checkout with six chains
========================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``c5ef4ea`` (cores 0
to 11), the design of run 15 (``tb_in`` captured at phase 5, the forwarded
clocks' own latency in placed timing, the flow's slew target, the ECO
stage's repair, six scan chains) with the ECO's supply fix of ``2d5e7d5``.
Run 15's results were lost with its machine before its ECO had ended.

Stages
------

.. code-block:: text

   stage               seconds   figure
   synthesis               104   84,561 cells, 1.453 mm2
   floorplan                14
   scan                      5
   power grid               16
   placement             1,363   setup wns 0.000 ns
   clock tree              273
   shift hold              194
   global route            558   overflow 2,718
   detailed route        4,520   6,924 violations after four iterations

Every figure up to the detailed route equals run 15's, at the same thread
count: the flow repeats.

At global route, with both corners loaded, setup reads -4.13 ns at the slow
corner; on the extracted route, with the slow corner alone, -4.33 ns, and
hold -0.63 ns (slow). The router's four iterations left 99,790, 48,714,
46,303 and 6,924 violations and 874 nets over the antenna rule.

ECO
---

The ECO stage (3,035 s) listed 11 hold endpoints at the slow corner and 378
at the fast one in each mode, repaired design rules and setup on the slow
corner (887 buffers in 1,409 nets, 1,149 cells resized; the estimate read
0.000 ns after it), put 410 delay cells in front of the hold endpoints and
routed 5,171 nets again; the router's ECO pass ended at 4,902 violations
(53,773, 12,196, 11,789) with 837 nets over the antenna rule. Its supply
check passed, so ``2d5e7d5`` holds.

On the extracted result the stage made setup much worse:

.. code-block:: text

   after eco: slow setup wns -13.992 ns tns -26399.64 ns
   after eco: slow hold wns -0.049 ns tns -0.05 ns

   nets over 0.5 pF (slow corner SPEF)   7_route: 8     8_eco: 122
   nets over 1.0 pF                      7_route: 0     8_eco: 57
   total wire length (um)                12,718,284     13,404,185
   max slew misses at 1 ns (flow target)                2,303 (worst 19.3 ns)

The worst endpoints are bank pins (``u_bank_4`` ``A_ADDR[4]``, -13.99 ns)
behind wires that the ECO routed again. One of them, ``net69943``, from the
repair buffer ``wire69944`` to two loads 0.63 mm apart, was routed 6.9 mm
long: from (1,306, 2,344) um south through the band that the notch's
routing blockage leaves along the core's west and south edges, down to
(437, 461) um, and back, at 1.32 pF on a ``sg13g2_buf_1``. The incremental
global route sees the routed wires' real use, and around the bank block,
where the first global route already overflowed by 2,718, the nearest free
tracks were in that band. The repairs themselves were judged on the
estimate, which cannot see such detours. The cause is the same congestion
as the router's violations; run 17's floorplan removes most of it (78
overflow). The ECO's reroute should also be judged on extracted wires
before it is kept, which the stage does not do yet.

Final, GDS and sign-off
-----------------------

The final stage, stream, seal ring, fill and hand-off views followed; the
whole ``make signoff`` took 263 min 44 s. The sign-off (4,451 s at twelve
jobs, with the own checks beside it) ended:

.. code-block:: text

   SIGNOFF FAIL natore (not signed off): 21 passed; failed: record; open: routing,
     antenna, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
     levels, faults

.. code-block:: text

   setup   func/bist  slow -13.992 ns (11,779 endpoints)  typ -8.058  fast -4.053
   setup   shift      0.000 at every corner
   hold    func/bist  slow -0.049 (1)  typ -0.035 (1)  fast -0.092 (61)
   hold    shift      slow -0.049 (1)  typ -0.054 (2)  fast -0.169 (62)
   recovery func/bist slow -5.542 (92 endpoints)
   electrical slow: 852 slew, 251 capacitance; typ: 509, 236; fast: 305, 212
   clocks  pkt_rx_clk port skew 0.849 ns slow, 0.529 typ; clock slew 594 ps typ (21 pins)
   ir      VDD 2.13% (25.5 mV), VSS within 1.6%
   routing 5,036 violations by rule, 180 shorts, 71 ports on TopMetal2
   lvs     68 shorts, 25 of 26 items pass
   drc     1,707 markers in 18 rules (NW.b1 780)
   antenna 837 nets
   power   264.8 mW on the BIST pass (typical)
   record  6 of 21 figures outside 2% of run 14's

Every failing item stands in signoff/pending with its figure. The record
check compares with run 14's figures: multicycles (14 against 17) and
excepted endpoints (1,552 against 1,548) moved with the phase 5 capture of
``tb_in`` and the sixth chain, on purpose; setup, hold, cell area and wire
length moved with the ECO's detours, a regression that the check rightly
shows. ``signoff run --only exceptions --record`` on this run's build
(815 s) renewed the exceptions figures in runs/signoff.csv (multicycles 14,
excepted endpoints 1,552); the others stay run 14's, so that the next run
is held to them. The NW.b1 markers lie in the two gaps between back-to-back memories
(bank rows 2 and 3, and the packetizer buffer under the templates),
which ``3caa43c`` and ``2adc78a`` widen.

IR drop
-------

The sign-off's static analysis of VDD (250 mW over the BIST pass, the five
VDD pads as sources) read an average drop of 14.3 mV and a worst of 25.5
mV. Binned by 250 um (core cells only, mean drop in mV), it is already 8
to 13 mV along the core's west and south edges, and 16 to 18 mV where the
two arms meet:

.. code-block:: text

   y\x(um)    250   750  1250  1750  2250  2750  3250
   3000      10.6  11.0  10.6   9.2   8.3   6.6   4.6
   2500       8.5  11.8  13.6  14.7  14.8  14.3  13.5
   2000      12.7  14.6  16.0  17.0  17.6  16.8  16.5
   1500                        17.7  18.1  17.8  17.3
   1000                        15.1  16.3  15.7  15.6
    500                        11.2  13.3  13.1  13.3

Four times the TopMetal2 strap density took the worst drop only from 2.35
to 2.13%, so the top straps are not what limits it. Each pad carries about
42 mA into a 10 um ring, and cells a millimetre from the nearest VDD pad
sit 10 mV down even at the core's edge. The ring, the pads' feeds into it
and the number of supply pads are where the next change belongs; none has
been made yet.

Own checks
----------

Scan shift through the six chains (3,012 to 3,014 flops each, 18,082 in
all, 0 of 512 bits wrong), BIST over SPI on the final netlist, four-state
after reset (10 of 10 control outputs), utilization 52.0%, decap 75.0%,
spare distance 115.2 um and TopMetal2 spacing pass. The spare share
misses: 2,800 spares are 1.99% of 141,027 instances once the ECO's 1,297
cells are in (run 14: 2.04%); ``568e040`` puts the groups on a 105 um grid.
Each check failed on its bad case but one: the TopMetal2 case stopped with
"no free place for the lines", since the straps of 4.4 um every 37.8 um
and the fill leave no 28 um clearing near the die's middle. ``61bcd54``
cuts the other TopMetal2 away round the two lines; on this run's GDS the
check then fails on the case as it should.

Not run or not reached
----------------------

The kit's extra DRC rules were left out. The route stays bounded to four
iterations with antenna repair off. The floorplan of ``3caa43c`` and
``2adc78a``, the ECO guard of ``67cc7fb`` and the spare grid of
``568e040`` came after this run and have not had a whole run.
