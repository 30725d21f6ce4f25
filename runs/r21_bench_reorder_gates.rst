Run 21 (bench): the reorder table's clear on one cycle
======================================================

``signoff run signoff/natore.toml --only lock,design,bench,coverage,mutants -j 3``
on ``7b3cdfa``, whose reorder table opens its group clock gates for the first
cycle of a clear only (the power by unit of run 16 put 132.9 of the BIST
pass's 264.8 mW in the table's clock while the datapath reset held the clear).
The bench is run 20's.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 1494 s

.. code-block:: text

                          run 20 (cd7ac7a)    run 21 (7b3cdfa)
   lines, branches        98.8%, 98.6%        98.8%, 98.6%
   mutants, all           28 of 30            28 of 30
   mutants, control       18 of 20            18 of 20

The draw is the same, and so are the survivors (15, 17, 94 and 107, run 20).
The power of the BIST pass with the change has not been measured yet: it
needs a whole run, whose sign-off measures it on the final netlist.
