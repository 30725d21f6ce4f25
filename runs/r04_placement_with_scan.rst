Run 4: placement with scan flops and spares
===========================================

The CI flow at commit ``fce0d6b``, from a clean clone with four threads:
synthesis 133 s, floorplan 15 s, power grid 17 s, scan swap 6 s, placement
673 s. The RTL now gates the reorder table per eight bundles and the FIFOs
per row (design review R18), so synthesis grew to 79,754 cells.

.. code-block:: text

   macros 1930668 um2, cells 1426567 um2, core square 2934.0 um, utilization over the L 0.520
   die 3674 um (core 3674, pad ring 3105), core 2933.76 x 2933.28 um at 370.08 366.66
   scan flops 17675, enable on scan_en_c
   Design area 3920911 um^2 46% utilization.
   setup wns -5.223 ns, tns -170.42 ns

The floorplan check passed every item, and sign-off's early checks passed
(constrained, exceptions, sdc). Against run 2 the worst slack is 1.9 ns
worse: the scan multiplexer in front of every flip-flop, the hold
multiplexers of the coarser gating, and a larger core. The worst paths are
still the playout's byte select and parity into ``tb_out``, the parser's 31-
and 32-bit subtractions and the transmit FIFO's 256-entry read; they need
RTL changes (a registered parity per byte lane, split subtractions, a
registered row select) before the clock tree. Not run: clock tree, routing,
hold, IR drop, DRC.
