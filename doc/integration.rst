Integration
===========

Natore-CES sits on a metro access line card between the card's STM-1 telecom
bus and one POS-PHY Level 3 port of the card's switch. It takes its core clock
from the card's timing source, which is locked to Synchronous Ethernet, and it
is configured over SPI by the card's processor. The chip is ``natore_chip``, a
die of 3686 x 3686 um with 94 pads. The Interface chapter defines the
behaviour at every pin, and the Specification chapter derives the die size.

The hand-off views described below are built from the final database of a
whole run. Run 28 is the last one (Runs, run 28). It ended SIGNOFF FAIL, so
its database is not signed off, and the README, section Status, lists what
still misses its limit. Its views serve integration and the ECO team until a
run passes.

Pads
----

Every pad cell has a bond pad of 70 x 70 um on TopMetal2 between the seal ring
and the pad row, with its centre 105 um from the die edge. The pad map
(``pad_map.csv`` in the hand-off) is read from the final database and gives
one row per pad.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``side``, ``order``
     - side of the die, and the position along it from 1: north and south
       from west to east, east and west from south to north
   * - ``pad``
     - pad cell instance
   * - ``signal``
     - port of a signal pad, or the supply net (``VDD``, ``VSS``,
       ``IOVDD``, ``IOVSS``)
   * - ``type``
     - ``signal``, ``core supply`` or ``IO supply``
   * - ``direction``
     - ``input`` or ``output`` for a signal pad
   * - ``cell``
     - kit pad cell
   * - ``bond_pad_x_um``, ``bond_pad_y_um``
     - centre of the bond pad in die coordinates

The pads stand in this order, as in run 16's pad map.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
     - Signal, core, IO
   * - north
     - ``pkt_rx_data[7:4]``, ``pkt_rx_sop``, ``pkt_rx_eop``,
       ``pkt_rx_clk``, ``pkt_rx_val``, ``pkt_rx_err``, ``pkt_rx_prty``,
       ``pkt_rx_data[3:0]``, VDD, VSS, IOVDD, IOVSS, VDD, VSS
     - 14, 4, 2
   * - east
     - IOVSS, ``pkt_tx_data[0:3]``, IOVDD, ``pkt_tx_clk``, ``pkt_tx_val``,
       ``pkt_tx_sop``, ``pkt_tx_eop``, IOVSS, ``pkt_tx_err``,
       ``pkt_tx_prty``, ``pkt_tx_data[4:7]``, IOVDD, VSS, VDD
     - 14, 2, 4
   * - south
     - ``tb_in_data[0:7]``, ``tb_in_c1j1``, ``tb_in_spe``, ``tb_in_par``,
       VSS, VDD, IOVSS, ``tb_clk``, ``tb_out_data[0:3]``, IOVDD,
       ``tb_out_data[4:7]``, IOVSS, ``tb_out_c1j1``, ``tb_out_spe``,
       ``tb_out_par``, IOVDD
     - 23, 2, 4
   * - west
     - IOVSS, ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``,
       ``scan_out[1]``, ``scan_in[2]``, ``scan_out[2]``, IOVDD,
       ``scan_in[3]``, ``scan_out[3]``, ``scan_in[4]``, ``scan_out[4]``,
       ``scan_en``, ``test_mode``, VSS, ``rst_n``, ``pkt_rst_n``, VDD,
       ``core_clk``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, IOVSS,
       ``spi_miso``, ``irq_n``
     - 20, 2, 3

Inputs use ``sg13g2_IOPadIn``. ``pkt_tx_*``, ``tb_clk``, ``tb_out_*`` and
``spi_miso`` use ``sg13g2_IOPadOut16mA``, and ``irq_n`` and ``scan_out[4:0]``
use ``sg13g2_IOPadOut4mA``. Pads beside the PLL keep-out carry slow nets only
(scan, test, resets and ``tb_in``).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pad cell
     - Pads (north, east, south, west)
   * - ``VDD``
     - 1.2 V, timed from 1.08 V to 1.32 V
     - ``sg13g2_IOPadVdd``
     - 5 (2, 1, 1, 1)
   * - ``VSS``
     - 0 V
     - ``sg13g2_IOPadVss``
     - 5 (2, 1, 1, 1)
   * - ``IOVDD``
     - 3.3 V, timed from 3.0 V to 3.6 V
     - ``sg13g2_IOPadIOVdd``
     - 6 (1, 2, 2, 1)
   * - ``IOVSS``
     - 0 V
     - ``sg13g2_IOPadIOVss``
     - 7 (1, 2, 2, 2)

The core ring is fed only from the ten core supply pads, and the IR-drop
budget assumes all of them, so every supply pad must be bonded. In the LEF
view each supply is one pin with a port at each of its bond pads, and in the
timing models each is a ``pg_pin`` at the corner's voltage.

Every input is assumed to be driven by a board driver like ``sg13g2_buf_8``,
and every output to drive 10 pF (a board trace and one receiver). A heavier
load slows the outputs and reduces the margins under Port timing at the
board.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Source and requirement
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
       must forward it whenever the chip is to send. The last byte of a frame
       reaches the core two rising edges after the edge that samples it, so
       a frame that ends just before the clock stops is taken when it runs
       again.
   * - ``pkt_tx_clk``
     - out
     - 100 MHz
     - ``pkt_rx_clk`` forwarded with the transmit data, for the switch to
       sample them.
   * - ``spi_sclk``
     - in
     - up to 20 MHz
     - From the card's processor. SPI mode 0, low between transactions.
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
     - ``core_clk`` running at the release, ``spi_cs_n`` high at the release
   * - ``pkt_rst_n``
     - 200 ns
     - ``core_clk`` running
   * - ``CONTROL.soft_reset``
     - 4.4 us, from the SPI write of 1 to the write of 0
     - none

The card brings the chip up in this order:

#. Hold ``rst_n`` low for at least 200 ns, and release it with ``core_clk``
   running and ``spi_cs_n`` high.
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

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Entered by
     - Clocks
   * - ``func``
     - ``test_mode`` and ``scan_en`` tied low on the card
     - every clock at speed
   * - ``shift``
     - the tester driving ``test_mode`` and ``scan_en`` to 1
     - every clock pin driven by the tester at up to 20 MHz
   * - ``bist``
     - an SPI write of ``CONTROL.bist_start`` in ``func``
     - ``core_clk`` at 116.64 MHz, ``pkt_rx_clk`` at 100 MHz, ``spi_sclk``
       at up to 20 MHz

On the card ``scan_out[4:0]`` stay 0 and ``tb_out_spe`` carries the telecom
bus. For scan test the tester drives and strobes every pin within 20 ns of
the 50 ns shift period. Five chains run from ``scan_in[4:0]`` to
``scan_out[4:0]``, and the sixth from ``tb_in_spe`` to ``tb_out_spe``, so the
tester must reach those two telecom pins as well. In ``test_mode`` the reset
pins act on the flip-flops directly. In run 16 the chains held 3,012 to 3,014
flip-flops each, 18,082 in all.

BIST over SPI
-------------

The March C- test is started and read back over SPI. The SPI transactions and
the register fields are those of the Interface chapter, sections SPI and
Address map.

#. Write ``CONTROL`` (address 0x0001) with ``bist_start`` (bit 2) set and
   ``soft_reset`` and ``line_ds1`` at the values that they are to keep. The
   transaction is 0x02, the address and the 64-bit word.
#. Wait for the end of the run, about 48 us. ``STATUS`` (0x0002) reads
   ``bist_busy`` (bit 1) as 1 until then, and ``bist_done`` (bit 2) as 1
   afterwards. Where ``IRQ_MASK`` bit 0 is set, ``irq_n`` goes low at the end,
   and a write of 1 to ``IRQ_STATUS`` bit 0 clears it.
#. Read ``STATUS.bist_fail`` (bit 3) and ``BIST_RESULT`` (0x0008).
#. Configure the chip again from step 3 of the start-up, since every memory
   holds zeros after the run.

.. list-table::
   :header-rows: 1

   * - ``BIST_RESULT`` bits
     - Field
     - Content
   * - 13:0
     - ``fail``
     - one bit per memory: 0 to 7 playout banks, 8 and 9 packetizer
       buffers, 10 header templates, 11 bundle state, 12 timeslot map,
       13 counters
   * - 24:16
     - ``first_address``
     - first failing address of the lowest failing memory
   * - 31:28
     - ``first_memory``
     - number of that memory

During the run the datapath is in soft reset. The telecom outputs are idle,
transmit sends only the frames left in its FIFO, received bytes are dropped,
and the SPI memory windows read zero and ignore writes, while the registers
stay readable and writable. The BIST simulation on run 16's final netlist
passed.

Port timing at the board
------------------------

The budgets below are those of the Specification chapter, section Port
timing. The constraints give them against each clock at its pin, and sign-off
checks them in every mode at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference at the pins
     - Board side
   * - ``pkt_rx_*``
     - rising ``pkt_rx_clk``
     - valid from 4.5 ns after an edge until 1 ns after the next one
   * - ``pkt_tx_*``
     - rising ``pkt_tx_clk``
     - change after an edge and are valid 5 ns before the next one
   * - ``tb_out_*``
     - rising ``tb_clk``
     - valid from 12 ns after an edge until the next edge, where the
       external device samples them
   * - ``tb_in_*``
     - rising ``tb_clk``
     - launched by the external device from an edge, valid 24 ns after it
       and held until 2 ns after the next edge
   * - ``spi_cs_n``, ``spi_mosi``
     - rising ``spi_sclk``
     - changed by the master after a falling edge, valid 20 ns after it
       (45 ns after the rising edge before it) and held until the next
       rising edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     - changes after an edge and is valid 20 ns before the next one, where
       the master samples it
   * - ``irq_n``
     - none
     - a low-active level from ``core_clk``, read asynchronously

One telecom byte moves in each direction per ``tb_clk`` cycle, and both
directions carry the same byte time in the same cycle. Both packet directions
carry one byte per cycle without backpressure. The receive bus may be full.
The transmit bus carries at most about 41% of its cycles, with at least one
idle cycle between frames.

The timing models give the chip's own side of these budgets. From run 28's
hand-off views (``natore_chip_slow.lib`` and ``natore_chip_fast.lib``, the
final netlist with each corner's SPEF, 10 pF on each output), read by
``scripts/port_timing.py``: the largest setup and clock-to-output at the
slow corner, the largest hold and the smallest clock-to-output at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Related pin
     - Slow
     - Fast
   * - ``pkt_rx_*``, setup and hold
     - ``pkt_rx_clk``
     - setup 2.86 ns
     - hold -0.60 ns
   * - ``spi_cs_n``, ``spi_mosi``, setup and hold
     - ``spi_sclk``
     - setup 2.74 ns
     - hold -0.38 ns
   * - ``pkt_tx_*``, clock to output
     - ``pkt_rx_clk``
     - 9.83 ns
     - 2.78 ns
   * - ``tb_out_*``, clock to output
     - ``core_clk``
     - 9.87 ns
     - 2.75 ns
   * - ``spi_miso``, clock to output
     - ``spi_sclk``
     - 10.16 ns
     - 2.77 ns
   * - ``irq_n``, clock to output
     - ``core_clk``
     - 13.63 ns
     - 2.94 ns

Before the clock uncertainty of the constraints, the receive inputs leave
10 - 4.5 - 2.86 = 2.64 ns of setup margin and 1 + 0.60 = 1.60 ns of hold
margin. The SPI inputs, valid 20 ns after the falling edge, arrive 45 ns
after the rising edge that comes before it and leave 50 - 45 - 2.74 =
2.26 ns of setup margin, 0.76 ns after the constraints' 1.5 ns of setup
uncertainty on ``spi_sclk``, and 0.38 ns of hold margin against the
constraints' hold of 0 ns from the rising edge (a mode-0 master holds them
until the falling edge, 25 ns at 20 MHz). The models relate
``tb_out``, ``tb_in`` and ``pkt_tx`` to the source clocks ``core_clk`` and
``pkt_rx_clk``, since the generated clocks ``tb_clk`` and ``pkt_tx_clk``
start at their own output pins. A Liberty reader drops the arcs of those two
pins (OpenSTA warns STA-1212), so the timing of a forwarded clock against its
data is taken from the SDC views, as sign-off times it.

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

``make handoff`` builds the views from the final database into
``build/natore/handoff``, and ``make signoff`` builds them from a clean
checkout on the way to sign-off. None of them is committed. The first line of
every text view names the script that wrote it. GDS and CSV have no comment
lines.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``natore_chip.gds``
     - the chip with seal ring and fill, the same bytes that DRC and LVS
       read
   * - LEF
     - ``natore_chip.lef``
     - outline, 71 signal pins and 4 supply pins on the 94 bond pads
       (TopMetal2), obstructions on Metal1 to TopMetal2 that leave the bond
       pads open
   * - Liberty
     - ``natore_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the chip in ``func`` at each corner, from the final
       netlist and that corner's SPEF
   * - netlist for LVS
     - ``natore_chip_lvs.v``
     - every cell of the layout, fill, decap and bond pads included, with
       supply connections
   * - netlist for simulation
     - ``natore_chip.v``
     - the cells with a function, without fill, decap, antenna diodes, pad
       fillers, corners and bond pads
   * - SPEF
     - ``natore_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics, capacitance scaled by 1.12, 1 and 0.88 as
       sign-off scales it
   * - SDC
     - ``natore_chip_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - each mode's constraints as the timer reads them on the final netlist,
       with propagated clocks
   * - pad map
     - ``pad_map.csv``
     - every pad, as under Pads
   * - spare-cell locations
     - ``spare_cells.csv``
     - every spare cell, as under Spare groups

.. list-table::
   :header-rows: 1

   * - Corner
     - Core, IO
     - Temperature
   * - slow
     - 1.08 V, 3.0 V
     - 125 C (memories 125 C)
   * - typ
     - 1.20 V, 3.3 V
     - 25 C (memories 25 C)
   * - fast
     - 1.32 V, 3.6 V
     - -40 C (memories -55 C)

Each timing model is written in an OpenROAD session of its own with only its
corner loaded, because a second corner in the same session moves the first
one's arcs (the fast view then carries the slow clock-to-output and hides hold
misses). The models are written from copies of the ``func`` constraints
without ``set_driving_cell``, since ``write_timing_model`` adds the clock
port's driving cell into every arc and the board's driver is the
integrator's own.

``make handoff-check`` reads every view back. It checks the GDS's top cell,
seal ring, fill and bytes, links the simulation netlist against the kit's
views, compares the LVS netlist's cell count with the database, the LEF's and
each model's pins with the netlist's ports, the models' clock-to-output in the
order fast, typical, slow, the SPEF nets and capacitance units, each SDC's
clocks and warnings, and the pad map and spare cells with the netlist, the
LEF's bond pads and the database. ``make handoff-check-case`` shows the check
failing on a slow model without its ``tb_out_par`` pin. On run 16's views,
rebuilt from its final database, every item passed: 136,297 cells in the
simulation netlist and 377,417 in the LVS netlist, 71 ports, 94 bond pads and
rows, 134,318 nets at each corner, and 560 spare groups.

Spare groups
------------

A spare group holds ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1`` beside one ``sg13g2_tielo``. Every
input of the group is tied low from that tie cell, and no output is connected.
The groups are placed after global placement on a square grid over the L-shaped
core, so that every cell is within 150 um of a group. The grid's pitch is
100 um, and a group is added wherever a row lies more than 120 um from the
grid's groups. Run 28 has run 27's 634 groups, 18 of them added off the grid,
and its own check found the share of spare cells (2% wanted) and the
distance within their limits; those two figures were not recorded.

``spare_cells.csv`` gives one row per cell of every group, read from the final
database.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``group``
     - group number
   * - ``instance``, ``cell``
     - instance name (``spare_<group>_<kind>``) and kit cell
   * - ``x_um``, ``y_um``, ``orientation``
     - placement origin and orientation, as in DEF
   * - ``inputs``
     - each input pin with its state: 0 or 1 when tied, else the net it
       reaches
   * - ``outputs``
     - each output pin with ``open`` or the net it drives

A metal-only fix takes the group nearest the logic that it changes. It cuts
the inputs of the cells that it needs from the group's tie net, connects them
and the outputs to the nets of the fix, and leaves every other layer as it
is. The spare flop is held in reset, because ``RESET_B`` is tied low like its
other inputs. A fix that uses it connects ``RESET_B`` to the reset of its
domain or to a logic 1, such as the group's inverter, and ``CLK`` to a branch
of the clock tree. The flop is on no scan chain. In the database the tie nets and
every spare cell but the flops are ``dont_touch``, and the fix clears that on
what it uses. After the fix, the ECO's extraction, timing,
DRC and LVS are run again on the changed database, and the views are built
again with ``make handoff``.
