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

The picture is the placed design of run 4 (commit fce0d6b, `make place`, drawn
by `flow/picture.py`): the playout banks in the north-east, bundle state and map
below them, the south-west quarter kept empty for the next revision's PLL.

## Status

The design is **not signed off**. The RTL, testbench, constraints and flow
through placement are in place at full size, and the later stages are
scripted. A clock tree has been built once (run 5); routing, GDS and the whole
sign-off run are not reached yet. signoff/pending lists every open item with its
figure.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Cells at synthesis | planned 80,000; locked 60,000, of which 1.5 times may stand | 79,754 | 0b37cb7, run 3 |
| Starting utilization over the L-shaped core | 52% | 52.0% | 0b37cb7, run 3 |
| Die | square, from 52% | 3.674 mm | 0b37cb7, run 3 |
| Receive throughput (full bus) | at least 1.0 byte per cycle | 1.0000 | 0b37cb7, run 3 (workload run, which fails on a counter) |
| Transmit frames per frame pair, 128 bundles | at least 128 | 128.00 | 0b37cb7, run 3 (same run) |
| Bench | every run passes | 3 of 9 pass | 0b37cb7, run 3 |
| Core clock, setup at slow corner | WNS >= 0 at sign-off | -5.22 ns placed, ideal clocks | fce0d6b, run 4 |
| Core clock, setup after the clock tree | WNS >= 0 at sign-off | -3.43 ns | a6313f5 RTL, run 5 |
| Hold at the fast corner, after the clock tree | WNS >= 0 | -4.22 ns | a6313f5 RTL, run 5 |
| IR drop, DRC, LVS, antenna, density, decap, spares | see specification | not reached yet | |

## Use

The test command is `make check`, which CI runs through `.ci/run`: the
sign-off's lock, design and bench checks, the flow through placement, the
sign-off's early checks on the placed database and the floorplan check with its
two failing cases. `make model` runs the Murphi protocol models (outside CI).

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
