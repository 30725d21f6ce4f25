Run 28: the ECO's mending rounds on run 27's route
===================================================

Run 28 continues run 27's build folder (``/var/cache`` on this machine, a
clean clone of ``0f0e468``) with the ECO split into stages: the try
(``flow/eco.tcl``, ``8_eco_try.odb``), a first mending round
(``flow/eco_mend.tcl`` with ``ECO_ROUND=1``, ``8_eco_mend1.odb``) and a
second one (``ECO_ROUND=2``, ``8_eco.odb``), then the final database, the
GDS, the hand-off views and the sign-off. ``make signoff NUM_THREADS=12``
on cores 0 to 11. The RTL, the constraints and every stage up to the route
are those of run 27; ``make`` found the checksums of all stages up to
``7_route`` unchanged.

Two stage results were put in place by hand and not made by ``make`` in
this run; both come from scripts whose steps up to the database they write
are those committed:

* ``8_eco_try.odb`` is run 27's try. Its steps are those of ``eco.tcl`` at
  ``0f0e468`` moved into ``flow/eco_steps.tcl``; run 27 wrote it under the
  same name. Its checksum was written by ``make`` and the database touched
  after it.
* ``8_eco_mend1.odb`` is the first mending round as it ran at ``4185614``
  (written there as ``8_eco_mend.odb``). ``43dcb16`` moved the judge that
  followed it into the second round and changed nothing before its write.

A clean checkout remakes both in about three and a half hours more than
this run took. The flow repeats at a fixed thread count, but this run does
not show that these two would come out the same.

The try
-------

Run 27's try (its record): setup -1.024 ns at the slow corner on its own
extraction, hold 0.056 ns, no net over the antenna rule. Its hold lists
give five fast-corner misses in each mode. Its slew and capacitance misses
outside the pad ring: 26 and 2.

Why the try missed
~~~~~~~~~~~~~~~~~~

The try repairs on the route's SPEF, and a net that its repairs create has
no parasitics (``EST-0027``), so its timing repair saw a new design-repair
buffer drive no wire (run 27's record). Reading the try's own database and
SPEF in sessions of their own on cores 0 to 11:

.. code-block:: text

   timing repair by sizing alone                       -1.024 -> -0.109 ns (7 cells sized up)
   all moves, placement estimates on new nets          -0.109 ns, u_bank_4.rdata[17]
   with a buffer after the sg13g2_o21ai_1 on that path   0.000 ns

The last path runs from a memory output through an ``sg13g2_o21ai_1``,
which has no larger size in the library, into a 0.03 pF net (0.40 ns),
then 200 um north to the register. ``buffer_weak_drivers`` puts an
``sg13g2_buf_4`` beside such a gate.

First mending round
-------------------

On the try, with placement estimates for the nets that it creates or
changes and the try's SPEF on the rest: design repair (295 buffers in 272
nets, 166 of them for fanout counted with antenna diodes), setup repair (24
cells sized up, 5 buffers removed), one split after the ``o21ai_1``, four
buffers one size up and one buffer at a memory output for slew and
capacitance, and five delay cells. On the estimate: setup 0.000 ns, slow
hold 0.056 ns, no slew or capacitance miss outside the pad ring. Legalising
moved 313 cells, and 543 nets were routed again. The router read 3,085
violations after its first optimization iteration, 2,451, 730, and 18
after the eighth, and was clean after the ninth; the antenna check found no
net over the rule.

Extracted, setup read -0.851 ns (tns -2.92 ns) and hold 0.014 ns at the
slow corner. The worst paths start at ``u_reorder_table.row_select[16]``
and pass two of the round's new fanout buffers, left at ``sg13g2_buf_1``:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
        3   0.06   0.32    0.88    5.95 v fanout71707/X (sg13g2_buf_1)
        8   0.28   1.42    1.25    8.20 v fanout72030/X (sg13g2_buf_1)
                                  -0.85   slack (VIOLATED), row_pair[0][1]/D

The placement estimate of their nets missed the routed length, as the
try's missing parasitics had. As it stood, the judge compared the round's
-0.851 ns with the route's -0.566 ns and sent the routed database to the
fallback's antenna rounds; that fallback was stopped after 13 minutes, and
the second round was written instead: sizing alone on the first round's
extraction, which keeps every net and so keeps its parasitics true.

Second mending round
--------------------

On the first round's database and extraction (setup -0.851 ns, slow hold
0.014 ns, four fast-corner hold endpoints in func and bist, three in
shift): setup repair by sizing alone (19 cells sized up), no split, eight
drivers one size up for slew (four ``sg13g2_a21oi_1`` and four of the first
round's ``sg13g2_buf_1`` fanout buffers), four delay cells. On the estimate:
setup 0.000 ns, slow hold 0.033 ns. Legalising moved 29 cells and 63 nets
were routed again. The router read 1,111, 123 and 94 violations after its
first three iterations and was clean after the fourth; one net broke the
antenna rule, and its round was clean after four iterations (28, 2, 2, 0).
The stage took 1,866 s.

Extracted, setup read 0.000 ns (no endpoint below zero) and hold 0.030 ns
at the slow corner, in func, on the flow's own extraction. The judge kept
it (``eco: kept, setup 0.000 ns against the routed -0.566 ns``).

Sign-off
--------

``signoff run`` over run 28's results: SIGNOFF FAIL, 20 checks passed;
failed: routing, antenna, ir, drc, lvs, slack; open: clocks, electrical,
record. Routing, antenna, IR and slack failed only because nothing failed
under their pending rows (``nothing fails under the pending row ...: remove
the row``); the rows are removed. Slack passed 63 of its 64 items with that
row. Clocks: clock-pin slew 223.61 ps at the typical corner on 10 of 18,131
pins (150 ps allowed, ``u_rx_fifo.start_count[4]``), and one port register of
``core_clk`` in shift 1.76 ns from the mean (1.5 ns allowed,
``u_reorder_table.row_live[3]``). DRC and LVS failed, with 3 of 4 and 26 of
27 items passing. The own checks passed. ``scripts/port_timing.py`` read the
hand-off models for the integration chapter's port table.

The summary line names no passing check, and its list of checks that were
not applicable was not kept. By count, the 20 that passed are the 21 that
passed in run 16 less lock, which in a clone under ``/var/cache`` has
nothing to compare and is then not applicable. Frozen, rebuilt, levels and
faults have nothing to judge in this configuration, as in run 16, and no
other check of the block can be not applicable here.

The build folder was lost with the machine before the DRC and LVS checks'
failing items, the electrical and record figures, the power and static drop,
and the slack check's own figures were read. They are not recorded; the
next whole sign-off measures them again.
