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

The picture is the routed design of run 14 (`make signoff` on a clean
checkout of 1fa598e, drawn by `flow/layout_picture.py` from the streamed GDS
before fill): the playout banks in the north-east, bundle state and map
stacked below the east bank column, the south-east column of memories 100 um
east of the keep-out, and the south-west quarter kept empty for the next
revision's PLL. The dense horizontal bands across the banks are the nets
between the north-west logic and the memories; most of the router's
remaining violations lie under them, over the two bank pairs that stand back
to back. The placed picture
of run 8 is in doc/images/natore_placed.png.

## Status

The design is **not signed off**. Run 15 (runs/r15_slew_target_eco_six_chains.rst,
a clean checkout of 62e1dc9) carries the changes since run 14: `tb_in`
captured one core cycle later (design review R23), the forwarded clocks'
own latency in placed timing, a flow slew target of 1 ns for design
repair, the ECO stage's repair and six scan chains. Placed setup is met
(0.000 ns), and the ECO's route left 4,902 violations against 6,924 before
it. Its first ECO pass stopped at its supply check (fixed in 2d5e7d5), and
its sign-off has not run yet; the figures below are run 14's. Run 14 ran `make signoff` on a clean
checkout of 1fa598e: the flow to a filled and sealed GDS and hand-off views
in about 2 h 55 min at eleven threads, then the whole sign-off in every mode
and corner with the project's own checks beside it.
runs/r14_clean_checkout_after_name_fix.rst gives every figure, and
signoff/pending lists every failing item with it.

* Pass: lock, design, size, placement, bench, coverage, mutants, grid,
  macros, corners, exceptions, constrained, sdc (31 of 31), and now rtl,
  structure, crossings, equiv, gatesim, parasitics and power, which run 12
  could not judge because of the clock branch names (fixed in 0faeebe,
  confirmed by run 14). The own checks all pass on the run's own database
  and each fails on its bad case. LVS matches in 25 of 26 items (167
  shorts). DRC passes 3 of its 21 items and finds 1,958 markers in 18
  rules, most of them metal spacing beside the router's own markers and
  780 NW.b1 between memories that stand back to back. runs/signoff.csv
  holds run 14's 19 main figures, written by a second whole sign-off of
  its build with `--record`; later runs are held to them.
* Route: detailed routing is bounded to four iterations, which left 6,945
  violations (run 12: 9,301) and 359 shorts, and 946 nets over the antenna
  rule with antenna repair off. 5,586 of the violations lie over the
  memories. The global router already counts the memories as blocked on
  Metal2 to Metal4 (an added obstruction changed nothing, runs/r15); the
  wires across the two bank rows that stand back to back are its overflow,
  and wider channels alone made it worse (4,735 against 2,718). The bank
  block needs another arrangement.
* Timing: the recovery miss of run 12 is gone (design review R22). Setup
  misses by 3.73 ns (the bank read registers through the playout's byte
  select, over long unrepaired wires) and hold by 0.43 ns (slow) to 0.27 ns
  (fast) on the scan hops out of the bank read registers; five `tb_in`
  inputs miss setup by up to 0.64 ns at the slow corner, which the later
  capture of design review R23 leaves 17.3 ns for the round trip against
  8.75. The ECO stage's repair was off in run 14; it now repairs on one
  corner and mends hold with delay cells (runs/r15).
* IR drop misses (2.35% on VDD against 1.6%) on run 14's grid. The TopMetal2
  straps are now 4.4 um every 37.8 um (67e9c6a), estimated by hand to halve
  the drop, not yet measured by a whole run.
* The routing check counts the chip's 71 signal ports, which are bond pads
  on TopMetal2, as nets above Metal5. The specification limits routing to
  Metal2 to Metal5, which the routing itself keeps (the floorplan check's
  routing:layers); the limit as applied to ports misstates it, and the item
  stands in signoff/pending.
* The sign-off leaves out the kit's extra DRC rules, as a release does at
  over 10,000 cells: on run 12 the first of their six decks had not ended
  after more than three hours.

The bench passes all runs, also on the synthesized and the final netlists
from random starts (gatesim, run 14), and coverage
(98.8% of lines, 98.1% of branches) and mutants (26 of 30, 18 of 20 in
control) pass and run in CI. The bench's runs take 32.6 s in all (CI on
45c63c5), within their 40 s budget, since every delay in the testbench is
now a constant, which lets the simulator keep the design's registers out of
its active region.

**RTL freeze:** the RTL was frozen at commit 38acfb4. Five changes have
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
review R17, e08e493). The flow derived the outline from each
synthesis, so the first of them moved the die from 3.690 to 3.686 mm. The outline is now
fixed in flow/settings.tcl: a die of 3.686 mm square and a core of 2945.28 x
2944.62 um at (370.08, 370.44) um, with the keep-out in its south-west
quarter. Later RTL changes need a reason from a report, a review or a
failing test.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Cells at synthesis | planned 80,000; locked 60,000, of which 1.5 times may stand | 84,561 | 62e1dc9, run 15 |
| Starting utilization over the L-shaped core | 52% | 52.0% | ee86cb5, run 9 |
| Die | square, from 52% | 3.686 mm | ee86cb5, run 9 |
| Receive throughput (full bus) | at least 1.0 byte per cycle | 1.0000 | ba7e356, run 9 |
| Transmit frames per frame pair, 128 bundles | at least 128 | 128.00 | ba7e356, run 9 |
| Bench | every run passes, all runs under 40 s | 14 of 14 items pass (run 14); the runs take 32.6 s in all | 1fa598e, run 14; 45c63c5, CI |
| Coverage, lines and branches | 90% each | 98.8%, 98.1% | ba7e356, run 9 |
| Gate-level bench, synthesized and final netlists | every run, from random starts | 18 of 18 items on the run's own final netlist | 1fa598e, run 14 |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 26 of 30, 18 of 20 | 1fa598e, run 14; 45c63c5, CI |
| Placed setup, func, slow corner | within about 5% of the period (WNS no worse than -0.43 ns) | 0.000 ns, ports to the forwarded clocks with their own latency to the pin | 62e1dc9, run 15 and CI |
| Setup after the clock tree, func, slow | WNS >= 0 at sign-off | -0.72 ns after the shift hold stage (the playout's byte select; run 12 -4.80 ns on tb_in) | c9ff907, run 13 |
| Hold after the clock tree, fast | WNS >= 0 | +0.050 ns (func); +0.041 ns (shift) | c9ff907, run 13 |
| Port budgets counted from the pin (sdc check) | every item | 31 of 31 at sign-off | 1fa598e, run 14 |
| Fanout of gated clock roots | at most 8 | 8 after the split (16 in run 9) | 8831603, run 10 |
| Global route overflow | none | 2,466 (not met; run 12: 3,569) | 1fa598e, run 14 |
| Detailed route violations | none | 6,945 after the four iterations the flow allows, 5,586 of them over the memories, 359 shorts (not met); run 12: 9,301 | 1fa598e, run 14 |
| Setup and hold at sign-off | WNS >= 0 in every mode and corner | setup -3.73 ns (slow); hold -0.43 ns (slow), -0.27 ns (fast); recovery met (not met) | 1fa598e, run 14 |
| Decap share of free row sites | at least 70% | 75.0% | 1fa598e, run 14 |
| Spare groups | at least 2% of instances, one within 150 um of every cell | 2.04%, 117.6 um | 1fa598e, run 14 |
| TopMetal2 spacing beside wide lines | 5 um | 0 runs closer | 1fa598e, run 14 |
| DRC, LVS, antenna, IR drop, power | see specification | DRC: 1,958 markers in 18 rules (3 of 21 items pass); LVS: 25 of 26 items, 167 shorts; antenna: 946 nets over the rule; IR drop 2.35% against 1.6%; power 263.8 mW | 1fa598e, run 14 |

## Use

The test command is `make check`, which CI runs through `.ci/run`: the
sign-off's lock, design, bench, coverage and mutants checks, the flow through
placement, the sign-off's early checks on the placed database and the
floorplan check with its four failing cases. `make signoff` rebuilds
everything to GDS and hand-off views, then runs the whole sign-off with the
project's own checks (`make own-checks own-checks-cases`) beside it. `make
model` runs the Murphi protocol models (outside CI). `runs/signoff.csv`,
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
