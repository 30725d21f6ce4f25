Run 16: make signoff on a clean checkout with six chains
========================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``c5ef4ea`` (cores 0
to 11), the design of run 15 (``tb_in`` captured at phase 5, the forwarded
clocks' own latency in placed timing, the flow's slew target, the ECO
stage's repair, six scan chains) with the ECO's supply fix of ``2d5e7d5``.
Run 15's results were lost with its machine before its ECO had ended.

Stages
------

.. code-block:: text

   stage               seconds   figure
   synthesis               104   84,561 cells, 1.453 mm2
   floorplan                14
   scan                      5
   power grid               16
   placement             1,363   setup wns 0.000 ns
   clock tree              273
   shift hold              194
   global route            558   overflow 2,718
   detailed route        4,520   6,924 violations after four iterations

Every figure up to the detailed route equals run 15's, at the same thread
count: the flow repeats.
