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

![placed layout](doc/images/natore_placed.png)

The picture is the placed design of run 8 with the stacked map pair (the
floorplan of commit 6ab7116, `make place`, drawn by `flow/picture.py`): the
playout banks in the north-east, bundle state and map stacked below the east
bank column, the south-east column of memories 100 um east of the keep-out,
and the south-west quarter kept empty for the next revision's PLL.

## Status

The design is **not signed off**. The RTL, testbench, constraints and flow
are in place at full size. The bench passes every run, and coverage and
mutants pass and run in CI. Placement meets setup on every register path.
The clock tree misses setup only at the reorder table's sixteen group clock
gates (run 8). Global routing does not converge yet: 14,874 overflow with the
map pair side by side under the banks, 2,033 with the pair stacked, which is
now the floorplan. Detailed routing, GDS and the whole sign-off run had not
finished on the frozen RTL when this was written. signoff/pending lists open
sign-off items once the whole run has been made.

**RTL freeze:** the RTL is frozen at commit 38acfb4. At 52% starting
utilization it gives a die of 3.690 mm square and a core of 2948.16 x 2948.40
um at (370.56, 370.44) um, with the keep-out in its south-west quarter; this
outline is fixed. Later RTL changes need a reason from a report, a review or
a failing test. The first one is due: the clock-gating check of the reorder
table's group gates (run 8).

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Cells at synthesis | planned 80,000; locked 60,000, of which 1.5 times may stand | 85,260 | 38acfb4, run 7 |
| Starting utilization over the L-shaped core | 52% | 52.0% | 38acfb4, run 7 |
| Die | square, from 52% | 3.690 mm | 38acfb4, run 7 |
| Receive throughput (full bus) | at least 1.0 byte per cycle | 1.0000 | 708dd75, run 6 |
| Transmit frames per frame pair, 128 bundles | at least 128 | 128.00 | 708dd75, run 6 |
| Bench | every run passes, all runs under 40 s | 8 of 8 pass; 59 s (not met) | 5741209, run 6 |
| Coverage, lines and branches | 90% each | 98.6%, 97.9% | 708dd75, run 6 |
| Gate-level bench on the synthesized netlist | every run, from random starts | 8 of 8, from three seeds and all ones | 38acfb4 RTL, run 8 |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 26 of 30, 18 of 20 | 5741209, run 6; CI at 826351c |
| Placed setup, func, slow corner | within about 5% of the period | register paths met; ports to forwarded clocks -3.22 ns with ideal clocks | 9f98787, run 7 |
| Setup after the clock tree, func, slow | WNS >= 0 at sign-off | -1.51 ns (clock-gating checks only) | 38acfb4 RTL, run 8 |
| Hold after the clock tree, fast | WNS >= 0 | +0.032 ns (func); -0.112 ns (shift) | 38acfb4 RTL, run 8 |
| Global route overflow | none | 2,033 (map pair stacked; 14,874 side by side) | 38acfb4 RTL, flow of 6ab7116, run 8 |
| Decap share of free row sites | at least 70% | 75.0% | 38acfb4 RTL, run 8 |
| IR drop, DRC, LVS, antenna, density, spares | see specification | not reached yet | |

## Use

The test command is `make check`, which CI runs through `.ci/run`: the
sign-off's lock, design, bench, coverage and mutants checks, the flow through
placement, the sign-off's early checks on the placed database and the
floorplan check with its three failing cases. `make signoff` rebuilds
everything to GDS and hand-off views, then runs the whole sign-off and the
project's own checks (`make own-checks own-checks-cases`). `make model` runs the Murphi protocol models (outside CI).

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
