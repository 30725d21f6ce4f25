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

The picture is the routed design of run 12 (`make signoff` on a clean
checkout of 0066a51, drawn by `flow/layout_picture.py` from the streamed GDS
before fill): the playout banks in the north-east, bundle state and map
stacked below the east bank column, the south-east column of memories 100 um
east of the keep-out, and the south-west quarter kept empty for the next
revision's PLL. The dense horizontal bands across the banks are the nets
between the north-west logic and the south-east memories. The placed picture
of run 8 is in doc/images/natore_placed.png.

## Status

The design is **not signed off**. Run 12 ran `make signoff` on a clean
checkout of 0066a51: the flow to a filled and sealed GDS and hand-off views
in 3 h 5 min at eleven threads, then the whole sign-off in every mode and
corner, then the project's own checks. runs/r12_clean_checkout_signoff.rst
gives every figure, and signoff/pending lists every failing item with it.

* Pass: lock, design, size, placement, bench, coverage, mutants, grid,
  macros, corners, exceptions, constrained, and sdc (31 of 31; its only
  failure was its pending row, now removed). LVS matches in 25 of 26 items
  (140 shorts). DRC had not ended when this was written: the decks that had
  ended left 4,926 markers.
* Route: detailed routing is bounded to four iterations, which left 9,301
  violations and 417 shorts, and 961 nets over the antenna rule with antenna
  repair off; the ECO stage's repair is off too. Slew, capacitance and setup
  misses follow from that: setup -4.92 ns (the playout's byte select,
  whose register drives 768 fF unbuffered), recovery -4.25 ns, hold
  -0.46 ns (slow) and -0.38 ns (fast).
* A flow fault stopped seven checks: the tree stage named six clock branch
  nets after their buffers, so the layout's netlist could not be read (rtl,
  structure, crossings, equiv, gatesim, power, ir) and those nets got no
  parasitics. 0faeebe fixes it and checks for it. On a copy with the six
  nets renamed, rtl, structure, crossings, equiv, gatesim (18 of 18) and
  power (265.9 mW) passed and IR drop missed (2.24% against 1.6%); the
  project's own checks all passed on that copy and each caught its bad
  case. The own checks of run 12 itself come after the sign-off and had not
  reported when this was written.
* The routing check counts the chip's 71 signal ports, which are bond pads
  on TopMetal2, as nets above Metal5. The specification limits routing to
  Metal2 to Metal5, which the routing itself keeps (the floorplan check's
  routing:layers); the limit as applied to ports misstates it, and the item
  stands in signoff/pending.
* Since run 12 (run 13, runs/r13_scan_gate_and_reset_chains.rst): ingress
  ignores `tb_in` while `scan_en` is 1 (design review R21), the shift
  hold stage puts the reset pins' removal delay in front of the
  synchronizers' bypass (R22), and the frame count increment runs off the
  ungated clock. After the shift hold stage, func at the slow corner went
  from -4.80 ns (TNS -81.82) to -0.72 ns (TNS -7.79), and global-route
  overflow from 3,569 to 2,466. Not yet confirmed by a routed run.

The bench passes all runs, also on the synthesized and the final netlists
from random starts (gatesim, on the renamed copy for run 12), and coverage
(98.8% of lines, 98.1% of branches) and mutants (26 of 30, 18 of 20 in
control) pass and run in CI. The bench takes 50 s against its 40 s budget;
most of that is SPI configuration at 20 MHz and frame-paced scenarios.

**RTL freeze:** the RTL was frozen at commit 38acfb4. Three changes have
been made since, each with its reason: the reorder table's group clock-gate
enables are registered (run 8, design review R19, commit ee86cb5), which met
the gates' check by 4.94 ns; ingress reads `tb_in` as zeros while
`scan_en` is 1 (run 10, design review R21, f836052); and the frame count
increment is loaded at the frame advance on the ungated clock (run 11's
second worst path, 433506a). The flow derived the outline from each
synthesis, so the first of them moved the die from 3.690 to 3.686 mm. The outline is now
fixed in flow/settings.tcl: a die of 3.686 mm square and a core of 2945.28 x
2944.62 um at (370.08, 370.44) um, with the keep-out in its south-west
quarter. Later RTL changes need a reason from a report, a review or a
failing test.

| Target (specification) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Cells at synthesis | planned 80,000; locked 60,000, of which 1.5 times may stand | 84,409 | ee86cb5, run 9 |
| Starting utilization over the L-shaped core | 52% | 52.0% | ee86cb5, run 9 |
| Die | square, from 52% | 3.686 mm | ee86cb5, run 9 |
| Receive throughput (full bus) | at least 1.0 byte per cycle | 1.0000 | ba7e356, run 9 |
| Transmit frames per frame pair, 128 bundles | at least 128 | 128.00 | ba7e356, run 9 |
| Bench | every run passes, all runs under 40 s | 14 of 14 items pass; the runs take 50 s in all (not met) | 0066a51, run 12 |
| Coverage, lines and branches | 90% each | 98.8%, 98.1% | ba7e356, run 9 |
| Gate-level bench, synthesized and final netlists | every run, from random starts | 18 of 18 items (final netlist read from a copy with six clock nets renamed; the flow's own netlist could not be read) | 0066a51, run 12 |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 26 of 30, 18 of 20 | 0066a51, run 12; c9ff907, CI |
| Placed setup, func, slow corner | within about 5% of the period | register paths within 0.14 ns; ports to forwarded clocks -3.24 ns with ideal clocks | ee86cb5, run 9 |
| Setup after the clock tree, func, slow | WNS >= 0 at sign-off | -0.72 ns after the shift hold stage (the playout's byte select; run 12 -4.80 ns on tb_in) | c9ff907, run 13 |
| Hold after the clock tree, fast | WNS >= 0 | +0.050 ns (func); +0.041 ns (shift) | c9ff907, run 13 |
| Port budgets counted from the pin (sdc check) | every item | 31 of 31 at sign-off | 0066a51, run 12 |
| Fanout of gated clock roots | at most 8 | 8 after the split (16 in run 9) | 8831603, run 10 |
| Global route overflow | none | 3,569 (not met); 2,466 with run 13's changes | 0066a51, run 12; c9ff907, run 13 |
| Detailed route violations | none | 9,301 after the four iterations the flow allows, 417 shorts (not met); 7,190 after ten in run 11 | 0066a51, run 12 |
| Setup and hold at sign-off | WNS >= 0 in every mode and corner | setup -4.92 ns (slow); hold -0.46 ns (slow), -0.38 ns (fast); recovery -4.25 ns (not met) | 0066a51, run 12 |
| Decap share of free row sites | at least 70% | 75.0% | 0066a51, run 12 |
| Spare groups | at least 2% of instances, one within 150 um of every cell | 2.03%, 118.6 um | 0066a51, run 12 |
| TopMetal2 spacing beside wide lines | 5 um | 0 runs closer | 0066a51, run 12 |
| DRC, LVS, antenna, IR drop, power | see specification | DRC: 4,926 markers in the decks that ended, one deck unfinished; LVS: 25 of 26 items, 140 shorts; antenna: 961 nets over the rule; IR drop 2.24% against 1.6% and power 265.9 mW (on the renamed copy) | 0066a51, run 12 |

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
