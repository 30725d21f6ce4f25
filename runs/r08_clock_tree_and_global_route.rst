Run 8: clock tree and global route of the frozen RTL
====================================================

The RTL of ``38acfb4`` with the flow of ``9f98787`` and the routing settings
committed after it, in ``build/natore`` at eight threads: synthesis 85,260
cells, placement, clock tree (657 s) and global route (1,171 s). Timing below
is from one mode and one corner per session (``make timing``), since a session
with both corners loaded mixes their latencies on the divided clocks and read
-3.76 ns of fast hold that the single-corner sessions do not show.

Clock tree
----------

The tree builder put 62 buffers and 2,406 hold buffers in during repair, and
the port registers of the telecom bus got 3 to 5 clock buffers each to sit at
the mean arrival. Area after the tree is 4.25 mm2 (49% of the die's rows).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - func
     - -1.507 / -20.57
     - -0.070
     - +0.032
   * - shift
     - met
     - -0.126
     - -0.112
   * - bist
     - -1.507 / -20.57
     - -0.070
     - +0.032

.. code-block:: text

   u_core.u_reorder_table.gen_group[10].u_group_gate.u_icg/GATE   10.85   12.35   -1.51 (VIOLATED)
   u_core.u_reorder_table.gen_group[13].u_group_gate.u_icg/GATE   10.86   12.36   -1.50 (VIOLATED)
   u_core.u_reorder_table.gen_group[0].u_group_gate.u_icg/GATE    10.81   12.30   -1.49 (VIOLATED)

Every setup miss is the clock-gating check of the reorder table's sixteen
group gates. Each gate clocks 32 entries, so the tree places it about 2.8 ns
ahead of the registers (latency 2.96 ns at the gate, 5.77 ns at the entries),
and its enable, decoded from the registered bundle index and ORed over eight
bundles, starts from a register at the full latency. Hold repair in the
two-corner session also put two delay cells (2.0 ns) on that enable path. The
fix is in the RTL: register each group's enable one cycle ahead from the
unregistered update, so that the gate's enable leaves a flip-flop, or gate
per bundle. It is the first change after the freeze. The hold misses are the
scan inputs in shift mode and one scan input in func, which the ECO's
test-mode hold step addresses.

Global route
------------

The first global route of this placement at the platform's recommended
layer adjustments (0.65, 0.5, 0.15) started at 71,249 overflow, concentrated
at the inner corner of the L, where every net between the north-west and
south-east arms turns, and over the macros. At 0.4, 0.15 and 0.1 it started at
38,650. With fifteen congestion iterations it ended at 9,208 in 30 minutes,
and its first antenna round, which reruns the congested incremental route of
5,387 nets, had not ended after 25 minutes, so antenna repair moved to after
detailed routing. With six iterations:

.. code-block:: text

   Metal2         1142127        456309           39.95%             1 /  3 / 3232
   Metal3         1879323        717667           38.19%             8 /  1 / 3521
   Metal4         1668418        374128           22.42%             1 /  5 / 6123
   Metal5         1990060        255429           12.84%             7 /  1 / 1998
   Total          6679928       1803533           27.00%            17 / 10 / 14874
   global route: slow setup wns -3.888 ns tns -315.59 ns
   global route: slow hold wns -0.458 ns tns -10.60 ns
   decap 762333 of 1016450 free row sites (75.0%), 118167 cells, 22718 thinned out

Global route did not converge: 14,874 overflow is left to the detailed
router. The demand is 27% of the resources over the die, so the cause is
local. Binned in 250 um squares of the die, 11,632 of the overflow (78%) lies
on gcells without capacity, where a route has been pushed through a blockage:
along the keep-out's east edge beside the corridor and the column (x 1.25 to
2.0 mm, y 0.75 to 1.75 mm, up to 2,032 in one square) and across the map pair
and the lowest bank row (x 1.75 to 3.25 mm, y 2.0 to 2.5 mm, up to 1,132). The first
detailed-route iteration progressed at about 10% in 8 minutes at eight
threads, so detailed routing is bounded to that iteration in this pass. The
floorplan change that this calls for (a wider neck between the keep-out and
the map pair, or the wheel multiplexers of the south-east memories moved
beside them so that fewer buses cross the corner) is open.

Gate-level simulation of the synthesized netlist
------------------------------------------------

``signoff run signoff/natore.toml --only gatesim`` on the synthesis of this
run (``build/natore/1_synth.v``), five jobs, 447 s: every bench run passes on
the netlist from three random starts and from all ones. The check's second
half, on the final netlist, could not run, since there is no routed database
yet.

.. code-block:: text

   pass synth/test=workload passes from seed1, seed2, seed3, ones
   pass synth/test=bist passes from seed1, seed2, seed3, ones
   pass synth/test=resets passes from seed1, seed2, seed3, ones
   error final/build files.odb: there is no file build/natore/final.odb

Detailed route
--------------

The router started on the global route above at eight threads, bounded to
its first iterations. Iteration 0 took 49 minutes and left 141,567
violations, most of them shorts and spacing on Metal2 to Metal4, in line with
the overflow it was given:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  15136      0    474      0   5690      0   2511
   Recheck            122      0  12163      0   9424      0   6052      0   2057
   Short                0    134  36936    548  24434    439  18975    288   5264
   Total wire length = 13310051 um.
   Total number of vias = 1085665.

A routed database at this state has no sign-off value beyond showing the
later stages run. The route is dirty because of the overflow, so R20 comes
first.

Stacked map pair
----------------

The overflow sat under the 1.57 mm wall that the map and bundle state made
side by side below the bank block, and at the keep-out's corner, where the
nets that could not cross the wall turned. A run from synthesis with the two
macros stacked under the east bank column (bundle state in R0 above the map
in MX, an 81.6 um channel between them) and nothing else changed, at six
threads:

.. code-block:: text

   Metal2         1142854        446711           39.09%             0 /  1 / 824
   Metal3         1879098        715089           38.05%             1 /  0 /  4
   Metal4         1669013        350509           21.00%             0 /  1 / 1195
   Metal5         1990152        246335           12.38%             2 /  0 / 10
   Total          6681117       1758644           26.32%             3 /  2 / 2033
   global route: slow setup wns -3.675 ns tns -603.48 ns

.. list-table::
   :header-rows: 1

   * - Map and bundle state
     - Overflow after six iterations
     - Largest per gcell (H / V)
   * - side by side
     - 14,874
     - 17 / 10
   * - stacked
     - 2,033
     - 3 / 2

The stacked pair is now the floorplan, and the floorplan check and the
specification follow it. The setup figure comes from a session with both
corners loaded and is read again once each corner is timed alone.
