Run 13: tb_in gated in shift, reset chains, frame count off the gated clock
===========================================================================

A trial of three changes on the RTL and flow of ``0066a51`` (run 12's
commit), in a build folder of its own at four threads, from synthesis to the
shift hold stage, with timing one mode and one corner per session
(``make timing TIMING_STAGE=5_1_test_hold``). Run 12, the whole pass from a
clean checkout, ran beside it on the other cores and gives the same stages
without the changes.

What changed
------------

* Ingress gates ``tb_in`` with ``scan_en`` ahead of its capture registers
  (design review R21), so scan shift times no path from those pins.
* The shift hold stage puts delay cells behind each reset pad until the
  reset pins' removal in shift is met at both corners, before its general
  hold repair (design review R22). The repair used to put that delay after
  the synchronizers' bypass, on the reset tree of the operating mode.
* ``frame_following`` is loaded with the next frame count plus one at each
  frame advance, on the ungated clock, instead of every cycle from
  ``play_frame``, whose gated clock and wide fanout made it the second worst
  path of run 11 (-0.87 ns).

The bench, coverage and mutants pass on the changed RTL (14 of 14 bench
items; mutants 26 of 30 and 18 of 20 in control, as before).

Shift hold stage
----------------

.. code-block:: text

   run 12  Found 3137 endpoints with hold violations.  Inserted 254 hold buffers.
   run 13  rst_n: shift hold -3.368 ns before its chain
           rst_n: shift hold 0.171 ns after 8 chain cells
           pkt_rst_n: shift hold -3.393 ns before its chain
           pkt_rst_n: shift hold 0.161 ns after 8 chain cells
           Found 27 endpoints with hold violations.  Inserted 45 hold buffers.

The fast corner's -3.98 ns in the stage's own figures is the pkt_tx port
artefact of two corners loaded together; one corner at a time, shift holds.

Timing after the shift hold stage
---------------------------------

Placement parasitics, one mode and one corner per session:

.. code-block:: text

   run 12  5_1_test_hold func slow setup wns -4.799 tns -81.82 hold wns 0.111 tns 0.00
   run 13  5_1_test_hold func slow setup wns -0.715 tns -7.79 hold wns 0.153 tns 0.00
   run 13  5_1_test_hold func fast setup wns 0.000 tns 0.00 hold wns 0.050 tns 0.00
   run 13  5_1_test_hold shift slow setup wns 0.000 tns 0.00 hold wns 0.153 tns 0.00
   run 13  5_1_test_hold shift fast setup wns 0.000 tns 0.00 hold wns 0.041 tns 0.00

Worst endpoints at the slow corner in func:

.. code-block:: text

   run 12  u_core.u_tdm_ingress.par_q/D                      -4.80  (nine shift delay cells behind tb_in_par)
           u_core.u_bank_5_collar.mismatch_q[6]/RESET_B      -1.09  (recovery, shift delay cells on the reset tree)
   run 13  u_core.u_playout.out_q[7]/D                       -0.71
           u_core.u_reorder_table.gen_bundle[74].gen_entry[0].sequence_number[6]/D   -0.32
           asynchronous group (recovery)                     +0.59

The remaining miss is the playout's byte select into ``out_q``: an
``sg13g2_nand4_1`` and ``sg13g2_nor4_2`` take 2.03 and 1.33 ns on it at
placement, which the repair after global route has yet to size.

Cells at synthesis: 84,346 (run 12: 84,409); area 1.453 mm2.
