Run 1: sizing the reorder window
================================

The first synthesis of the full RTL counted cells for every legal
``REORDER_WINDOW``. Each run is ``make synth REORDER_WINDOW=N`` on the same
sources (commit after ``9ea4b4e``), Yosys at the slow corner, flat, pads and
SRAM macros as black boxes. Counts include the 94 pads and 14 macros; area is
standard-cell area only.

.. list-table::
   :header-rows: 1

   * - REORDER_WINDOW
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (mm2)
   * - 4
     - 54,522
     - 17,640
     - 978
     - 1.245
   * - 5
     - 60,513
     - 20,221
     - 1,106
     - 1.399
   * - 6
     - 66,630
     - 22,802
     - 1,234
     - 1.566
   * - 8
     - 78,762
     - 27,964
     - 1,490
     - 1.892

Each entry of the window adds about 6,000 cells: 128 bundles of 20
flip-flops (live bit, sequence number, pair tag), 128 clock gates and the
read select. The rest of the chip is about 30,000 cells, so the plan's figure
of 30,000 left the reorder table out, and no legal window reaches it.

Decision: ``REORDER_WINDOW`` is 4, the value nearest the planned size, and
the specification now plans about 55,000 cells. The table is a flip-flop
array by the plan's choice, and its select cost grows with the number of bits
read, so reading entries one at a time would not make it smaller.

Not checked in this run: timing and placement, which the next runs take at
window 4.
