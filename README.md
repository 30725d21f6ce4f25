# Natore-CES

Natore-CES is a circuit-emulation gateway for metro access line cards. It
carries the 63 E1 or 84 DS1 tributaries of one STM-1 telecom bus over
Ethernet as MEF-8 frames: up to 128 bundles, whole-line or N x 64 kb/s, are
packetized every two frames, and received frames are reordered into an 8-bank
playout buffer and played back at reference time plus each bundle's delay.
The chip is one flat level in IHP SG13G2 (`natore_chip`: a 94-pad ring around
`natore_core`), with a 116.64 MHz core, a 100 MHz POS-PHY Level 3 packet bus,
an SPI control port, 14 single-port SRAM macros, full scan, clock gating and
a March BIST.

![routed layout](doc/images/natore_routed.png)

The picture is the routed design of run 16 (`make signoff` on a clean
checkout of c5ef4ea, drawn by `flow/layout_picture.py` from the streamed GDS
before fill): the playout banks in the north-east, bundle state and map
stacked below the east bank column, the south-east column of memories 100 um
east of the keep-out, and the south-west quarter kept empty for the next
revision's PLL. The dense horizontal bands across the banks are the nets
between the north-west logic and the memories. The thin wires that hug the
notch's edges are nets that the ECO routed again round it (runs/r16). The
placed picture in doc/images/natore_placed.png is run 17's: the same netlist
on the floorplan of 3caa43c, with a 100 um gap between the bank columns and a
60 um strip between the east column and the core's edge.

## Status

The design is **not signed off**. The last whole sign-off is run 16's
(runs/r16_clean_checkout_six_chains.rst): `make signoff` on a clean checkout
of c5ef4ea, SIGNOFF FAIL with 21 checks passing, and its failing items stand
in signoff/pending with their figures. Four whole runs of the new flow have
followed, none yet to a sign-off:

* Run 19 (runs/r19_clean_checkout_routed.rst, clean checkout of 0ca729b):
  global route without overflow, the router clean after nine iterations and
  three antenna rounds, and on the extracted route setup -0.144 ns and hold
  -0.057 ns at the slow corner (run 16: -4.33 and -0.63 ns). Its ECO set
  the thinned decap down anew over routed Metal1, and its router pass went
  from 60,340 violations to 38, where it stood until the run was stopped.
* Run 22 (runs/r22_clean_checkout_eco.rst, clean checkout of e251b63,
  moved to 0d87950 before the stages that read the later changes) carries
  every change since 0ca729b: the memory grid's margin and 20 um rings, the
  reorder table's one-cycle clear, the pad feeds' TopVia2 arrays, the
  corner and metal fill, far registers moved to near leaves, the split
  place stage and an ECO that leaves routed decap in place. Global route had
  no overflow and -0.275 ns of setup after its repair; the router was clean
  after 20 iterations and three antenna rounds (3 nets left over the rule).
  On the extracted route setup is -0.479 ns and hold -0.489 ns at the slow
  corner, with 606 hold endpoints at the fast one, 464 of them scan inputs
  in the transmit FIFO and the reorder table (run 19: 40). Its ECO (777
  delay cells) routed to no violations and one net over the antenna rule
  after two antenna rounds;
  the machine was then replaced, and the run ended without GDS or sign-off.
* Run 23 (runs/r23_clean_checkout_grt_hold.rst, clean checkout of 7f878c1,
  moved to b13d65e before global route) repeats run 22 on a new machine.
  Its first global route showed the fast corner's 493 hold endpoints
  already there, so b13d65e mends hold at global route, before the router
  (on that database 603 delay cells left one endpoint at -0.002 ns), and
  the run went on from that stage: 638 delay cells for 509 endpoints at no
  cost in setup, then antenna repair took setup from -0.274 to -0.945 ns
  (59397f1 repairs it again after). The router reached no violations after
  12 iterations in 143 minutes, with 330 nets over the antenna rule (the
  margin did not lower the route's count), and the run was stopped in its
  first antenna round, without ECO, GDS or sign-off.
* Run 24 (runs/r24_clean_checkout_hold_reroute.rst, clean checkout of
  9b650aa, moved forward before each try of its global route) carries every
  fix above and the spare groups of e523528. Its first global route listed
  1,043 fast-corner and 274 slow-corner hold endpoints (run 23: 509 and 3),
  mostly scan inputs of the transmit FIFO and the reorder table. Putting
  delay cells in front of them took five tries: on global-route parasitics
  each cell rerouted its nets (58 minutes, stopped); an incremental global
  route of the 2,113 cells stood over an hour (stopped); 1,211 cells (the
  smallest covering delay cell each, 7b5aca6) with a whole reroute left 20
  gcells one track over in the channel between the templates and counters
  memories, where the memories' cells had been put at their origin; by the
  nets' drivers the reroute cleared (9131fd5), but setup repair after
  antenna repair then stopped twice with EST-0104 in that session, and
  passed in a stage of its own (the global route is now three stages:
  6_1_grt, 6_2_grt_hold, 6_grt). The global route ended at setup 0.000 ns
  and slow-corner hold -0.491 ns (TNS -1.98 ns). The router was clean after
  20 iterations (7,534 s), its last ten on one short beside the keep-out's
  corner (dad450d keeps cells off the keep-out's edges); on the extracted
  route setup is -1.019 ns (a delay cell driving the wire into the
  templates memory; 576dfa6 repairs slew after the delay cells) and hold
  -0.230 ns at the slow corner, 300 endpoints at the fast one. Its ECO (330 delay
  cells, 1,195 nets routed again) was in its router pass at this writing,
  28 violations after its seventh iteration, most of them again at the
  keep-out's corner; final, GDS, hand-off and sign-off were not reached. A trial on its first global route showed that
  the delay cells routed incrementally keep the clock routes, leaving 22
  fast-corner hold endpoints against 204 after a whole reroute (c2c8781).

Changes not yet in a whole sign-off: antenna repair with a margin of 30%
of the ratio (f95170b), hold mended at global route (b13d65e), setup
repaired again after antenna repair (59397f1) and spare groups where the
grid leaves rows beyond 120 um (e523528), antenna diodes for the route's
misses in the ECO's own router pass (ada81f4), the global route's hold
delays in three stages (9131fd5 and after) and inside one incremental global
route (c2c8781), design repair after them (576dfa6), and cells kept off the
keep-out's edges (dad450d). A clean-checkout `make signoff`
would take about seven hours on this machine (an estimate from the stage
times of runs 22 and 23) (stages to global route 75
minutes, the router over two hours with its antenna rounds, then the ECO,
the GDS and about 75 minutes of sign-off), over its six-hour target.
On run 16's GDS the flow's metal fill now gives
every 800 um window of Metal2 to Metal5 28.0% or more (three Metal2 windows
stood at 23.8 to 24.0%, 0d87950), and an estimate on run 16's database reads
the grid's static drop at 1.26% on VDD (2.13% at its sign-off). CI passed on
clean checkouts of a14b583 and 3f33e00 in 20 min 51 s and 18 min 44 s on
three cores (47 min before global placement became a stage of its own), on
e33c1e2 in 32 min 47 s on three cores beside run 23's router, and on 9131fd5
in 32 min 2 s on three cores beside run 24's global route, on dad450d in
31 min 8 s beside its router, and on 5d91163 in 29 min 9 s beside its ECO.

Open, with the figures in signoff/pending: run 16's routing, antenna, DRC,
LVS, slack, electrical, clocks, IR and record items and the own check's
spare share, each until a whole sign-off on the new flow measures it. The
sign-off leaves out the kit's extra DRC rules, as a release does at over
10,000 cells: on run 12 the first of their six decks had not ended after
more than three hours.

The bench passes all runs, also on the synthesized and the final netlists
from random starts (gatesim, run 16), and coverage (98.8% of lines, 98.6%
of branches) and mutants (28 of 30, 18 of 20 in control, run 20, a bench run)
pass and run in CI. The bench's runs take 32.6 s in all (CI on 45c63c5), within
their 40 s budget, since every delay in the testbench is now a constant,
which lets the simulator keep the design's registers out of its active
region.

**RTL freeze:** the RTL was frozen at commit 38acfb4. Six changes have
been made since, each with its reason: the reorder table's group clock-gate
enables are registered (run 8, design review R19, commit ee86cb5), which met
the gates' check by 4.94 ns; ingress reads `tb_in` as zeros while
`scan_en` is 1 (run 10, design review R21, f836052); the frame count
increment is loaded at the frame advance on the ungated clock (run 11's
second worst path, 433506a); ingress captures `tb_in` one core cycle later,
at the edge that starts phase 5 (run 14's sign-off, five `tb_in` setup
misses, design review R23, e9d585c); and a select in front of the
`tb_out_spe` pad carries a sixth scan chain on the telecom pins in test mode
(the scan target of six chains against the five west pad pairs, design
review R17, e08e493); and a clear opens the reorder table's group clock
gates for its first cycle only, since held through the datapath reset of a
BIST pass it clocked the whole table for 132.9 of the pass's 264.8 mW (run
16's power by unit, `make power-units`, 7b3cdfa). The flow derived the outline from each
synthesis, so the first of them moved the die from 3.690 to 3.686 mm. The outline is now
fixed in flow/settings.tcl: a die of 3.686 mm square and a core of 2945.28 x
2944.62 um at (370.08, 370.44) um, with the keep-out in its south-west
quarter. Later RTL changes need a reason from a report, a review or a
failing test.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Cells at synthesis | planned 80,000, at most 160,000 | 84,561 (the size check counts 84,557 without buffers and ties) | c5ef4ea, run 16 |
| Starting utilization over the L-shaped core | 52% | 52.0% | c5ef4ea, run 16 |
| Die | square, from 52% | 3.686 mm | ee86cb5, run 9; fixed since |
| Receive throughput (full bus) | at least 1.0 byte per cycle | 1.0000 | c5ef4ea, run 16 |
| Transmit frames per frame pair, 128 bundles | at least 128 | 128.00 | c5ef4ea, run 16 |
| Bench | every run passes, all runs under 40 s | 14 of 14 items pass; the runs take 32.6 s in all | c5ef4ea, run 16; 45c63c5, CI |
| Coverage, lines and branches | 90% each | 98.8%, 98.6% | cd7ac7a, run 20 (bench) |
| Gate-level bench, synthesized and final netlists | every run, from random starts | 18 of 18 items on the run's own final netlist | c5ef4ea, run 16 |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 18 of 20 | cd7ac7a, run 20 (bench) |
| Placed setup, func, slow corner | within about 5% of the period (WNS no worse than -0.43 ns) | 0.000 ns | e251b63, run 22 |
| Port budgets counted from the pin (sdc check) | every item | 31 of 31 at sign-off | c5ef4ea, run 16 |
| Fanout of gated clock roots | at most 8 | 8 after the split (16 in run 9) | 8831603, run 10 |
| Global route overflow | none | 0 | e251b63, run 22 |
| Detailed route violations | none | 0 after 20 iterations and three antenna rounds (run 19: nine); the routing check of run 16 listed 5,036 and 180 shorts, run 22's sign-off pending | e251b63, run 22 |
| Setup and hold at sign-off | WNS >= 0 in every mode and corner | setup -13.99 ns (slow, after the ECO's detours; -4.33 ns on the route before it); hold -0.049 ns (slow), -0.169 ns (fast, shift); recovery -5.54 ns (not met) | c5ef4ea, run 16 |
| Port skew and clock slew | 0.5 ns; 150 ps | pkt_rx_clk port registers 0.85 ns (slow); clock slew 594 ps (typical) on 21 pins (not met) | c5ef4ea, run 16 |
| Decap share of free row sites | at least 70% | 75.0% | c5ef4ea, run 16 |
| Spare groups | at least 2% of instances, one within 150 um of every cell | 1.99% (not met; 105 um grid in 568e040), 115.2 um | c5ef4ea, run 16 |
| TopMetal2 spacing beside wide lines | 5 um | 0 runs closer | c5ef4ea, run 16 |
| DRC, LVS, antenna | see specification | DRC: 1,707 markers in 18 rules (3 of 21 items pass); LVS: 25 of 26 items, 68 shorts; antenna: 837 nets over the rule (not met) | c5ef4ea, run 16 |
| IR drop, static, BIST pass | 1.6% | 2.13% on VDD (not met), VSS within | c5ef4ea, run 16 |
| Power, BIST pass, typical | figure recorded | 264.8 mW | c5ef4ea, run 16 |
| Power, full receive bus, typical (the other peak load) | smaller than the BIST pass, or it becomes the workload | 61.1 mW (estimate, `make power-workload` on run 16's netlist and parasitics) | 1dcfe1c (merged in 0b95d4d), on run 16's files |

## Use

The test command is `make check`, which CI runs through `.ci/run`: the
sign-off's lock, design, bench, coverage and mutants checks, the flow through
global placement, the sign-off's early checks and the floorplan check with its
four failing cases. The global placement stage writes the database that the
place stage continues from, and a copy with the scan chains and spare groups
stitched, legally placed and checked for supplies and macros, which the early
checks and the floorplan check read. The place stage stitches the chains again
after its design repair, which takes longer than global placement and is
left to `make signoff`. `make signoff` rebuilds
everything to GDS and hand-off views, then runs the whole sign-off with the
project's own checks (`make own-checks own-checks-cases`, which include the
hand-off views' read-back, `make handoff-check`) beside it. `make
model` runs the Murphi protocol models (outside CI). `make power-workload` takes the sign-off's power check over the full receive bus (the other peak load), `make power-units` splits the last sign-off's power and that run's by unit and by clock, and `make checklist RUN=...` writes doc/checklist.rst from the last `make signoff`, all outside CI. `runs/signoff.csv`,
when present, is written by `signoff run signoff/natore.toml --record` over
a whole sign-off, and the sign-off's record check holds later runs to it.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus,
KLayout, and Rumur (Debian package `rumur`) for `make model`. The kit is
ihp-sg13g2 in `$PDK_ROOT` and the platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`, read where they lie.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/, model/ | top-level testbench and its reference model; model/murphi holds the protocol models |
| constraints/ | one SDC per mode (func, shift, bist) and the crossings |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by flow/flow.mk |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, microarchitecture, protocol models, design review, integration |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | inputs written here, each a deliberately bad case for a check |
