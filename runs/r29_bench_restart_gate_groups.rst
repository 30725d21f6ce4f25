Run 29 (bench): far-end restart in four clock-gate groups
=========================================================

The reorder table clocks its entries and valid bits through one gate per
eight bundles. A retire opens the gate of its bundle's group in the cycle in
which it lands, and an entry ends only then. The one-line fault below decodes
the retire's group from the wrong bundle bits. It opens group b/4 for bundles
0 to 63 and no group above, which is the right gate for bundles 0 to 3 alone.

.. code-block:: text

   rtl/reorder_table.sv, the retire term of group_enable_q
   as written:  | (retire & (retire_bundle[6:3] == 4'(g)));
   fault:       | (retire & (retire_bundle[6:2] == 4'(g)));

Every run passed with the fault on ``052541c``. The only run that needs an
entry to end is the playout run's far-end restart, and it ran on bundle 3.
The other bundles never reuse a pair slot within a run, so a stale entry or
valid bit changes nothing that they play or count.

Bundles 6, 45 and 126 now take bundle 3's packets and delay in the same run:
sequence numbers 1,000 and 1,001, then 0 (out of window), and after their
entries end a restart at 0 and 1. They sit in the upper half of the first
group, in group 5 and in group 15. Their counters are read against the model
at the end of the run.

Results
-------

``signoff run signoff/natore.toml --only design,bench`` on ``3759a37``, and on
a copy of it with the fault applied by hand to ``rtl/reorder_table.sv``:

.. code-block:: text

   as written   PASS  bench        16 of 16 items passed
   with fault   FAIL  bench        15 of 16 items passed
     fail run/test=playout: BENCH FAIL: 29 errors (23 bench, 6 model), after:
     [1628052.6 ns] ERROR: tb_out frame 00000004 byte time 51 (slot 5): ff, expected 64
     [2509425.7 ns] ERROR: SPI read of 120c returned 0003000000000002, expected
       [0+:16]=4 [16+:16]=0 [32+:16]=0 [48+:16]=1

With the fault the restarted bundles play all ones, and count 2 frames
received and 3 out of window where the model counts 4 and 1.

The CI test on ``3759a37`` (clean checkout, empty HOME) passed in 24 min 9 s.
The draw of mutants depends only on the RTL, so it is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 532d945 (CI test)
     - 3759a37 (CI test)
   * - bench items
     - 16 of 16
     - 16 of 16
   * - lines, branches
     - 99.1%, 98.9%
     - 99.1%, 98.9%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - survivors
     - 15, 17, 94, 108
     - 15, 17, 94, 108
   * - runs in all (sign-off's figure)
     - 24.5 s
     - 56.4 s

The 56.4 s is summed over runs that the sign-off starts nine at a time beside
the flow's global placement, on this machine. The same eleven runs started one
after another on the idle machine take 34.5 s, of which the playout run takes
4.3 s (4.1 s before the change). The 40 s budget is therefore met only when
the runs do not share the machine.

The same change of bit range in the other two terms of the enable was tried
on copies of ``3759a37`` in the same way. The bench already caught both: with
``bundle_clear_index[6:2]`` the workload run fails (105 errors), and with
``parser_bundle[6:2]`` six runs fail, among them workload, loopback and
playout.
