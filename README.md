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

The picture is the routed design of run 28 (runs/r28, drawn by `flow/layout_picture.py` from the streamed GDS
before fill): the playout banks in the north-east, bundle state and map
stacked below the east bank column, the south-east column of memories 100 um
east of the keep-out, and the south-west quarter kept empty for the next
revision's PLL. The dense horizontal bands across the banks are the nets
between the north-west logic and the memories. The
placed picture in doc/images/natore_placed.png is run 17's: the same netlist
on the floorplan of 3caa43c, with a 100 um gap between the bank columns and a
60 um strip between the east column and the core's edge.

## Status

The design is **not signed off**. The last whole sign-off is run 28's
(runs/r28_eco_mending_rounds.rst): run 27's route of 0f0e468 with the ECO's
try and two mending rounds (flow at 43dcb16; the try and the first round were
put in place by hand from the same scripts, as the record says), then the
final database, GDS, hand-off views and `signoff run`. It ended SIGNOFF FAIL.
Slack, routing, antenna and IR drop were within their limits. DRC and LVS
failed on one item each, and clocks, electrical and record stayed open. The
project's own checks passed. The sign-off's summary named the failed and
open checks and counted 20 passing ones: by that count they are the 21 that
passed in run 16 less lock, which had nothing to compare in the run's clone
under /var/cache (runs/r28). Run 28's results were lost with the machine
before most of its figures were read (DRC, LVS, electrical, record, power,
static drop and the slack check's own), so the table below gives those items
without a figure.

A clean-checkout `make signoff` takes seven hours or more, an estimate from
stage times: 52 minutes to the router and 99 in it in run 27, 89 and 161 in
run 30 (the same stages with the same figures, runs/r30), then over two
hours of ECO, the GDS, the hand-off views and about 75 minutes of sign-off.
That is over its six-hour target.

Open, each with a row in signoff/pending that gives run 28's figure or says
that it was not recorded: DRC, LVS, clocks (a `core_clk` port register in
shift and clock-pin slew at the typical corner), electrical and record. The
sign-off leaves out the kit's extra DRC rules, as a release does at over
10,000 cells: on run 12 the first of their six decks had not ended after
more than three hours.

The bench passes all eleven runs (16 items) on the RTL of 0f0e468 with the
bench of 3759a37, and passed on the synthesized and final netlists of run 28
from random starts (gatesim). Coverage (99.1% of lines, 98.9% of branches)
and mutants (28 of 30, 18 of 20 in control) pass and run in CI; the
survivors and why no run sees them are in
runs/r27_clean_checkout_soft_reset_count.rst. The playout run's far-end
restart covers four of the reorder table's clock-gate groups
(runs/r29_bench_restart_gate_groups.rst). The bench's runs take 34.5 s in all
when run one after another on an idle machine, within their 40 s budget, but
56.4 s as the sign-off counts them in CI, nine at a time beside the flow (not
met there). CI passed on clean checkouts of 3759a37 and d552f0f in 24 min
9 s and 21 min 3 s.

**RTL freeze:** the RTL was frozen at commit 38acfb4. Eleven changes have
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
16's power by unit, `make power-units`, 7b3cdfa). Four repairs follow the
interface manual, each with a check in the bench's `reset_edges` run that
failed before it (15d28e9): a frame already whole in the transmit FIFO
advances `TX.sequence` and counts as transmitted through a soft reset
(b6b58a7); a frame pair that starts while a stalled batch still writes a
frame waits for that frame, then starts its own batch (609038d); a
`REF_TIME` load clears every bundle at the frame start where it takes
effect, also when it repeats the current value (1ebe7cb); and a receive
frame cut by `pkt_rst_n` is counted once in `rx_aborted` at the reset,
whatever byte it was cut at (4071b0b). The parser's drain during a soft
reset counts each frame start that it reads in `rx_aborted`, since a frame
that `pkt_rx` starts as the soft reset arrives is cut there but read by the
drain (0f0e468, checked in `reset_edges` since d0f7854). The flow derived the outline from each
synthesis, so the first of them moved the die from 3.690 to 3.686 mm. The outline is now
fixed in flow/settings.tcl: a die of 3.686 mm square and a core of 2945.28 x
2944.62 um at (370.08, 370.44) um, with the keep-out in its south-west
quarter. Later RTL changes need a reason from a report, a review or a
failing test.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Cells at synthesis | planned 80,000, at most 160,000 | 84,792 at synthesis (run 27); the size check passed in run 28 on the same netlist, its count not recorded | 0f0e468, runs 27 and 28 |
| Starting utilization over the L-shaped core | 52% | 52.0% | c5ef4ea, run 16 |
| Die | square, from 52% | 3.686 mm | ee86cb5, run 9; fixed since |
| Receive throughput (full bus) | at least 1.0 byte per cycle | 1.0000 | 3759a37, CI test (bench) |
| Transmit frames per frame pair, 128 bundles | at least 128 | 128.00 | 3759a37, CI test (bench) |
| Bench | every run passes, all runs under 40 s | 16 of 16 items pass (eleven runs); the runs take 34.5 s one after another on an idle machine, 56.4 s as the sign-off counts them in CI beside the flow (not met in CI) | 3759a37, CI test and run 29 |
| Coverage, lines and branches | 90% each | 99.1%, 98.9% | 3759a37, CI test |
| Gate-level bench, synthesized and final netlists | every run, from random starts | passed in run 28; its item count was not recorded | 43dcb16 on the route of 0f0e468, run 28 |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 18 of 20 (survivors in runs/r27) | 3759a37, CI test |
| Placed setup, func, slow corner | within about 5% of the period (WNS no worse than -0.43 ns) | -0.027 ns | 0f0e468, run 27 (the placement that run 28 continues) |
| Port budgets counted from the pin (sdc check) | every item | passed in run 28; its item count was not recorded | 43dcb16 on the route of 0f0e468, run 28 |
| Fanout of gated clock roots | at most 8 | 8 after the split (16 in run 9) | 8831603, run 10 |
| Global route overflow | none | 0 after 14 rip-up iterations | 0f0e468, run 27 (the route that run 28 continues) |
| Detailed route violations | none | 0: the router was clean after the ECO's second mending round, and the sign-off's routing check met every item | 43dcb16 on the route of 0f0e468, run 28 |
| Setup and hold at sign-off | WNS >= 0 in every mode and corner | met: the slack check passed every setup, hold, recovery, removal, gating and pulse-width item in every mode and corner; its slack figures were not recorded. The ECO's second mending round read setup 0.000 ns and hold 0.030 ns (slow, func) on the flow's extraction | 43dcb16 on the route of 0f0e468, run 28 |
| Port skew and clock slew | port registers within 3% of the period or 0.5 ns of the mean, whichever is larger (1.5 ns in shift); clock-pin slew 150 ps at the typical corner | a `core_clk` port register in shift 1.76 ns from the mean; 223.61 ps on 10 of 18,131 clock pins (not met) | 43dcb16 on the route of 0f0e468, run 28 |
| Decap share of free row sites | at least 70% | met (the own checks passed); the share was not recorded | 43dcb16 on the route of 0f0e468, run 28 |
| Spare groups | at least 2% of instances, one within 150 um of every cell | met (the own checks passed); share and distance were not recorded | 43dcb16 on the route of 0f0e468, run 28 |
| TopMetal2 spacing beside wide lines | 5 um | 0 runs closer (the own check passed) | 43dcb16 on the route of 0f0e468, run 28 |
| DRC, LVS, antenna | see specification | DRC: 3 of 4 items pass, the failing item not recorded (not met); LVS: 26 of 27 items pass, the failing item not recorded (not met); antenna: no violation | 43dcb16 on the route of 0f0e468, run 28 |
| IR drop, static, BIST pass | 1.6% | within the limit on VDD and VSS; the drops were not recorded | 43dcb16 on the route of 0f0e468, run 28 |
| Power, BIST pass, typical | figure recorded | not recorded: the power check passed in run 28, but its figure was not read before the run's results were lost with the machine (not met) | 43dcb16 on the route of 0f0e468, run 28 |
| Power, full receive bus, typical (the other peak load) | smaller than the BIST pass, or it becomes the workload | 61.1 mW against 264.8 mW for the BIST pass (estimates, `make power-workload` and the sign-off on run 16's netlist and parasitics; not repeated since) | 1dcfe1c (merged in 0b95d4d), on run 16's files |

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
