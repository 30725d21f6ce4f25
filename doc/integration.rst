Integration
===========

Natore-CES sits on a metro access line card between the card's STM-1 telecom
bus and one POS-PHY Level 3 port of the card's switch. It takes its core clock
from the card's timing source, which is locked to Synchronous Ethernet, and it
is configured over SPI by the card's processor. The chip is ``natore_chip``, a
square die with 94 pads. The Interface chapter defines the behaviour at every
pin, and the Specification chapter derives the die size.

Supplies and pads
-----------------

The core supply is 1.2 V, and timing is closed from 1.08 V to 1.32 V. The IO
supply is 3.3 V, and the pad models cover 3.0 V to 3.6 V. The core ring is
fed only from the ten core supply pads, and the IR-drop budget assumes all of
them, so every supply pad must be bonded.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - north
     - ``pkt_rx_clk``, ``pkt_rx_data[7:0]``, ``pkt_rx_prty``, ``pkt_rx_sop``,
       ``pkt_rx_eop``, ``pkt_rx_err``, ``pkt_rx_val`` (``sg13g2_IOPadIn``)
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
   * - east
     - ``pkt_tx_clk``, ``pkt_tx_data[7:0]``, ``pkt_tx_prty``, ``pkt_tx_sop``,
       ``pkt_tx_eop``, ``pkt_tx_err``, ``pkt_tx_val``
       (``sg13g2_IOPadOut16mA``)
     - 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
   * - south
     - ``tb_clk`` and ``tb_out_*`` (``sg13g2_IOPadOut16mA``), ``tb_in_*``
       (``sg13g2_IOPadIn``)
     - 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
   * - west
     - ``core_clk``, ``rst_n``, ``pkt_rst_n``, ``spi_sclk``, ``spi_cs_n``,
       ``spi_mosi``, ``test_mode``, ``scan_en``, ``scan_in[4:0]``
       (``sg13g2_IOPadIn``), ``spi_miso`` (``sg13g2_IOPadOut16mA``),
       ``irq_n`` and ``scan_out[4:0]`` (``sg13g2_IOPadOut4mA``)
     - 1 VDD, 1 VSS, 1 IOVDD, 2 IOVSS

Core supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and IO supply
pads ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The pad map in the
hand-off gives the order and position of every pad. Pads beside the PLL
keep-out carry slow nets only (scan, test, resets and ``tb_in``).

Every input is assumed to be driven by a board driver like ``sg13g2_buf_8``,
and every output to drive 10 pF (a board trace and one receiver). A heavier
load slows the outputs and reduces the margins below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Requirement
   * - ``core_clk``
     - in
     - 116.64 MHz
     - From the card's timing source. Must run while ``pkt_rst_n`` is low and
       whenever a reset is released.
   * - ``pkt_rx_clk``
     - in
     - 100 MHz
     - Forwarded by the switch with the receive data. The packet side leaves
       reset on its edges, and it also clocks the transmit side, so the switch
       must forward it whenever the chip is to send.
   * - ``pkt_tx_clk``
     - out
     - 100 MHz
     - ``pkt_rx_clk`` forwarded with the transmit data, for the switch to
       sample them.
   * - ``spi_sclk``
     - in
     - up to 20 MHz
     - SPI mode 0, low between transactions.
   * - ``tb_clk``
     - out
     - 19.44 MHz
     - ``core_clk`` divided by six, high for three core cycles and low for
       three. The chip is the telecom bus master.

``core_clk``, ``pkt_rx_clk`` and ``spi_sclk`` may be asynchronous to each
other.

Reset and start-up
------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 200 ns
     - ``core_clk`` running, ``spi_cs_n`` high at release
   * - ``pkt_rst_n``
     - 200 ns
     - ``core_clk`` running
   * - ``CONTROL.soft_reset``
     - one SPI write of 1 and one of 0
     - none

The card brings the chip up in this order:

#. Hold ``rst_n`` low for at least 200 ns with ``core_clk`` running and
   ``spi_cs_n`` high, and release it while ``spi_cs_n`` is still high.
#. Wait for the zero pass (512 core cycles, 4.4 us). SPI reads return zero
   until it ends, so poll ``STATUS.init_done`` until it reads 1.
#. For DS1 lines, write ``CONTROL`` with ``soft_reset`` and ``line_ds1`` set,
   then with ``line_ds1`` alone.
#. Load ``REF_TIME`` from the card's common time base, counted in 125 us
   frames. Both ends of a bundle must run the same reference time, because a
   received packet is placed by its absolute timestamp against the local
   one. A later load clears the state of every bundle.
#. Write the timeslot map.
#. Write the bundle state, each receive word in full and each transmit word
   with ``enable`` 0 and the first sequence number.
#. Write the header templates.
#. Write the transmit words again with ``enable`` 1.

A slot plays only once its map entry and its bundle's receive word are in
place. A bundle must not send before its template is written, so the transmit
enable comes last. Set in step 6, it would let frames with empty headers leave
within 250 us.

``pkt_rst_n`` resets the packet side alone, for example when the switch port
restarts. A frame being received is dropped and counted, and a frame being sent
ends at once without ``pkt_tx_eop``, so the switch must discard a frame that is
not closed before the next ``pkt_tx_sop``. The soft reset holds the datapath
and keeps the configuration, which allows the line type to be changed.

Telecom bus at the pins
-----------------------

One byte moves in each direction per ``tb_clk`` cycle, and both directions
carry the same byte time in the same cycle.

.. list-table::
   :header-rows: 1

   * - Signals
     - Timing against the rising edge of ``tb_clk`` at the pins
   * - ``tb_out_*``
     - valid from 12 ns after an edge until the next edge, where the external
       device samples them
   * - ``tb_in_*``
     - launched by the external device from an edge, valid 24 ns after it and
       held until 2 ns after the next edge

Packet bus at the pins
----------------------

Both directions carry one byte per cycle without backpressure.

.. list-table::
   :header-rows: 1

   * - Signals
     - Timing
   * - ``pkt_rx_*``
     - valid from 4.5 ns after a rising edge of ``pkt_rx_clk`` until 1 ns
       after the next one
   * - ``pkt_tx_*``
     - change after a rising edge of ``pkt_tx_clk`` and are valid 5 ns before
       the next one

The receive bus may be full. The transmit bus carries at most about 41% of its
cycles, with at least one idle cycle between frames.

SPI and interrupt
-----------------

``spi_mosi`` and ``spi_cs_n`` change after a rising edge of ``spi_sclk`` and
must be valid 20 ns after it. ``spi_miso`` changes after a rising edge and is
valid 20 ns before the next one, where the master samples it. ``irq_n`` is a
low-active level from ``core_clk`` for the processor to read asynchronously.

Scan and BIST
-------------

On the card, ``test_mode`` and ``scan_en`` are tied low, ``scan_out[4:0]``
then stay 0 and ``tb_out_spe`` carries the telecom bus. For scan test the
tester sets both to 1 and drives every clock pin at up to 20 MHz. It drives and strobes every pin within 20 ns of the 50 ns
shift period. Five chains run from ``scan_in[4:0]`` to ``scan_out[4:0]``, and
the sixth from ``tb_in_spe`` to ``tb_out_spe``, so the tester must reach those
two telecom pins as well.
In ``test_mode`` the reset pins act on the flip-flops directly. runs/ records
the chain lengths.

BIST is started over SPI by writing ``CONTROL.bist_start``. It runs March C-
on all fourteen memories in about 48 us, during which ``STATUS.bist_busy`` is
1, the telecom and transmit outputs are idle and received bytes are dropped.
``STATUS.bist_done`` and ``STATUS.bist_fail``, ``BIST_RESULT`` and the
``bist_done`` interrupt report the result. The memories are zero afterwards,
so the card writes the configuration again from step 3.

PLL keep-out
------------

The south-west quarter of the core square, ``S/2`` on a side (1.25 to 1.35 mm),
holds no cells. A 100 um band along the pad ring carries the nets of the pads
beside it, and the rest is a routing blockage on Metal2 to Metal5. The next
revision may place a jitter-attenuator PLL for ``core_clk`` in the area clear
of the band, about 1.15 to 1.25 mm on a side. Nothing else in this revision
depends on that area.

Hand-off views
--------------

The Makefile builds these views from a clean checkout into build/. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the full chip with seal ring and fill, as checked by DRC and LVS
   * - LEF
     - outline and pad pins of the chip
   * - Liberty
     - timing model of the chip at the slow and fast corners
   * - netlist
     - final Verilog netlist with pads, macros and spare groups
   * - SPEF
     - extracted parasitics at the slow (maximum RC), typical and fast
       (minimum RC) corners
   * - SDC
     - constraints of the ``func``, ``shift`` and ``bist`` modes
   * - pad map
     - order and position of every pad along each side, with its pin and
       pad cell
   * - spare-cell locations
     - every spare group with its instance names, cells and coordinates,
       for metal-only changes after first silicon
