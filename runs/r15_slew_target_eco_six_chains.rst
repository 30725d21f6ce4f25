Run 15: make signoff with the flow's slew target, ECO repair and six chains
===========================================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``62e1dc9``. Against
run 14 it carries five changes:

* ingress captures ``tb_in`` at the edge that starts phase 5 (design review
  R23), since five ``tb_in`` setup paths missed by up to 0.64 ns at run 14's
  sign-off;
* placement gives the forwarded clocks ``tb_clk`` and ``pkt_tx_clk`` their
  own delay out to the pin as source latency, so that their port paths no
  longer read about 3 ns short with ideal clocks;
* design repair holds every net to 1 ns of slew at placement, after the
  tree and in the ECO;
* the ECO stage repairs: design repair, setup repair at the slow corner
  alone, then delay cells in front of every hold endpoint that misses in
  any mode at the slow or the fast corner;
* a sixth scan chain on the telecom pins ``tb_in_spe`` and ``tb_out_spe``
  (design review R17).

The TopMetal2 straps of 67e9c6a (4.4 um every 37.8 um) are in a whole run
for the first time.

First start
-----------

The first start, on ``9cbc61b``, stopped in placement:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_tdm_timing.u_tb_clk_buf.u_buf/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.u_tdm_timing.tb_clk_q$_DFF_PN1_.Q

The new slew target made design repair buffer the net into the ``tb_clk``
buffer, which is dont_touch as the start of a generated clock. ``bc6e093``
holds the input nets of both forwarded clock buffers around each design
repair. A second start on ``bc6e093`` was stopped during placement to take
in the six chains, and the run started again from a clean clone of
``62e1dc9``.

Placement
---------

.. code-block:: text

   forwarded clock tb_clk: 5.485 ns from u_core.u_tdm_timing.tb_clk_q/CLK to its pin
   forwarded clock pkt_tx_clk: 4.730 ns from u_core.u_pkt_tx.u_clk_fwd.u_buf/A to its pin
   [INFO RSZ-0039] Resized 1899 instances.
   [INFO RSZ-0038] Inserted 5679 buffers in 1984 nets.
   setup wns 0.000 ns, tns 0.00 ns

Placed setup at the slow corner, with scan, clock gates, 5% derates and 3%
uncertainty, is met in func (run 14: -0.59 ns on register paths, -3.22 ns
on the forwarded clocks' ports). The playout's byte select had missed
because many of the kit's complex gates come in one drive strength, so
the resizer could neither upsize the gates that drive the select's long
wires nor rebuffer them (``makeBufferedNet failed`` 167 times in the ECO
trial on run 14's routed database). The slew target makes design repair
buffer those wires first. CI on ``62e1dc9`` gives the same figure.

.. code-block:: text

   stage                run 14       run 15
   cells at synthesis   84,346       84,561
   placement (s)           875        2,130
   placed area (mm2)     3.974        4.019
   placed setup (ns)     -3.22        0.000
   clock tree (s)          423          446
   shift hold (s)          272          300
   global route (s)        826          912
   overflow              2,466        2,718

The six chains are 3,012 to 3,014 flops long, the sixth from ``tb_in_spe``
through the southern stripe to ``u_core.u_playout.tb_out_c1j1`` and the
select in front of ``tb_out_spe``. Placement takes 2.4 times as long: the
first design repair under the slew target works on all 116,068 nets.

Global route
------------

Global routing left 2,718 overflow, in the same place as run 14's: over the
two bank rows that stand back to back. With both corners loaded, the
timing at global route reads -4.13 ns. The worst register path is the write
engine's ``pending`` into ``write_framing`` (-3.32 ns), whose wires grew
on the global route's detours: ``pending/Q`` drives 0.29 pF at 1.82 ns of
slew. No repair runs at global route, so these wait for the ECO.

Run 14's record took the wires over the memories to come from obstructions
drawn shape by shape. A trial on run 14's shift hold database says
otherwise: with a routing obstruction over each memory on Metal2 to Metal4,
or on Metal4 alone, the global router's resources and overflow came out
exactly as without (6,632,053 and 2,270 with pin access skipped), so it
already counts the memories as blocked there. The wires across them are
its overflow: with congestion allowed, the nets that the channels and the
column gap cannot carry are routed straight across the stacked banks, and
the detailed router then meets the memories' own supply shapes. The cure
is capacity around the bank rows, not a blockage.

Wider channels alone do not give that capacity. A trial of this run's
commit with bank channels of 150 um (100) and a column gap of 80 um (40),
taken to global route at three threads, left 4,735 overflow against this
run's 2,718: the west bank column moves 40 um west and the lower rows 50 to
100 um south, the demand grows
from 1,728,927 to 1,831,231 track units, and the overflow spreads along the
core's east edge beside the channels' ends and over the stacked pair. Placed
setup stays met there (0.000 ns).

Detailed route
--------------

The four router iterations took 6,463 s and left 99,790, 48,714, 46,303
and 6,924 violations (run 14: 94,534, 45,498, 42,697 and 6,945), with 874
nets over the antenna rule. On the extracted route, with the slow corner
alone loaded, setup reads -4.33 ns and hold -0.63 ns at the slow corner,
over long wires that no repair has seen since the tree.

ECO
---

The stage lists the hold misses of each mode at each corner on the
extracted route (11 endpoints at the slow corner in every mode, 378 at the
fast corner), then repairs on the slow corner alone:

.. code-block:: text

   [INFO RSZ-0034] Found 1853 slew violations.
   [INFO RSZ-0035] Found 262 fanout violations.
   [INFO RSZ-0036] Found 143 capacitance violations.
   [INFO RSZ-0039] Resized 1149 instances.
   [INFO RSZ-0038] Inserted 887 buffers in 1409 nets.
          0* | ... |   -0.316 |  -41.0 |  -1.5 |  30 | u_core.u_reorder_table.row_sequence\[3\]\[9\]/D
       final | ... |    0.000 |  -40.0 |   0.0 |   7 | scan_end_1/D
   eco: 410 delay cells in front of hold endpoints
   eco: 5171 nets routed again

After design repair the setup miss left at the slow corner was 0.32 ns,
which timing repair closed on the estimate (the seven endpoints left are
chain-end latches at zero slack). The router's ECO pass then took the
violations from 53,773 after its first iteration to 12,196, 11,789 and
4,902 (the routed database's 6,924), and found 837 nets over the antenna
rule. The stage then stopped at its own supply check:

.. code-block:: text

   [ERROR FLW-0003] 820 supply pins are not connected, first test_hold_40970367/VDD

The 410 delay cells had been made dont_touch as they were inserted, and
global_connect leaves dont_touch cells alone. ``2d5e7d5`` connects their
supplies first. The clone took that commit and ran ``make gds handoff`` at
fourteen threads from the ECO stage on, the earlier stages' results
standing, since none of their inputs changed.

End of the run
--------------

The machine was replaced while that second ECO pass ran, and the clone
with every result of this run went with it: the ECO's outcome, the final
database, the GDS and the sign-off of this run were never produced. Run 16
(r16_clean_checkout_six_chains.rst) repeats the whole ``make signoff`` on
a clean clone of ``c5ef4ea``, which holds the supply fix.
