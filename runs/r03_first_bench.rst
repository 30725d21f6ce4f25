Run 3: first bench on the full RTL
==================================

``signoff run signoff/natore.toml --only lock,design,bench`` at commit
``0b37cb7`` (RTL of ``363e909``, bench of ``36c473a``), nine runs in parallel.

The first attempt, with a clock gate on every entry of the reorder table, the
FIFOs and the frame buffer (978 gates), ran at 26 us of simulated time per
second; four of the nine runs had not finished after 27 minutes. A build with
the gates bypassed ran at 654 us/s, and one with 82 gates at 255 us/s, so
the cost follows the number of gated clocks. The table is now gated per eight
bundles, the FIFOs per row and the frame buffer as a whole (design review
R18), and all nine runs finish in 264 s of run time, 147 s of wall time.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   OPEN  bench        8 of 14 items passed, 147 s
           note: the runs took 264 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What failed
   * - workload
     - fail
     - transmitted counters one frame short of the model for some bundles
   * - bist
     - fail
     - no data played after the BIST and the reconfiguration
   * - loopback, ds1, silent
     - pass
     - 
   * - resets
     - fail
     - transmit sequence numbers trail the model after a soft reset; the
       bench's own schedule slips
   * - spi
     - fail
     - the bench expects unused memory bits to read zero
   * - playout
     - fail
     - bytes play after a delay rewrite and a reference-time load where the
       model expects all ones
   * - bist_phase
     - fail
     - no data after a BIST in wheel cycle 0; the bench expects the sticky
       ``bist_done`` to read 0

The workload run measured the throughput targets on the way:

.. code-block:: text

   full receive bus: 6 rounds, 55020 bytes in 550.2 us
   FIGURE rx_bytes_per_cycle 1.0000
   FIGURE tx_packets_per_frame_pair 128.00
   bundles 0..127: received 768, late 0, duplicate 0, out of window 0, missing 322, transmitted 1152, errored 0

Not run: mutants and coverage, which wait for a passing bench, and gate-level
simulation. The bench's 264 s are far over the 40 s that gate-level runs and
mutants can afford.
