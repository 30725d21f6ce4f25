Run 6: bench passes, coverage and first mutants
===============================================

``signoff run signoff/natore.toml --only lock,design,bench`` on the RTL of
run 3 (``363e909``), which did not change for it. The six runs that failed in
run 3 failed on the bench's own faults: it expected unused memory bits and a
sticky status bit to read zero, and its model mistimed the transmit counters,
the playout gap after a delay rewrite and the data after a BIST. With the bench
brought in line with the interface manual (``cbe82f8``), the BIST phase sweep
folded into the bist run, all eight runs pass in 82 s of run time.

The runs then spent most of their time waiting. The helper that lands an SPI
write in a row's column-12 gap aimed at the current row, whose gap had usually
passed, so almost every such write waited most of a frame. With that fixed
and the waits for played data ended as soon as the bytes play, the runs take
57 s (``708dd75``), on the retimed RTL of ``38acfb4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles after
   * - workload
     - 391,362
     - 362,202
   * - bist
     - 675,396
     - 252,576
   * - resets
     - 607,510
     - 296,471
   * - playout
     - 429,775
     - 292,075
   * - silent
     - 284,523
     - 269,943
   * - loopback
     - 367,573
     - 244,453
   * - ds1
     - 225,655
     - 181,915
   * - spi
     - 253,771
     - 151,711

.. code-block:: text

   PASS  bench        13 of 13 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 174 s
   FAIL  mutants      1 of 2 items passed, 982 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Coverage was 98.2% of lines and 97.4% of branches before the new tests and
98.6% and 97.9% after, with no exclusions. Mutants were 23 of 30 over all
modules and 15 of 20 in control logic on the RTL of run 3, and 24 of 30 and
16 of 20 on the retimed RTL with the new bench. The bars are 26 and 14.

Not met: the 40 s that the runs should take together. About 37,000 core
cycles are simulated a second, and Verilator spends nearly all of it in the
RTL, where every gated clock costs an evaluation (run 3). Several runs are
bound by SPI at 20 MHz: the workload writes 508 configuration words and reads
256 counter words, about 20 frames of SPI.

Three more rounds of tests aimed at the survivors. The packet-reset probe had
been timed from a filler one byte longer than the one sent, so its frame
landed on an edge where the design and the mutant both drop it; the
workload's resends of each bundle's last four sequence numbers went newest
first, so the oldest entries had already retired. With both fixed
(``5741209``), 26 of 30 mutants are caught over all modules and 18 of 20 in
control logic, and CI runs coverage and mutants from ``826351c`` on.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 916 s

Reading the RTL, three of the four survivors change nothing the pins can
show in operation: the packet-side input register's reset (the soft-reset
hold covers it), the template collar's compare (it needs a failing memory,
which the models never give) and a zero loaded into the SPI response
register before the memory word overwrites it. The fourth, a packetizer read
left on during soft reset, looks idle there, but that is not proved.
