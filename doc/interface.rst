Interface
=========

Natore-CES connects one STM-1 telecom bus to one POS-PHY Level 3 packet bus
and is configured over SPI. This manual gives what is seen at the pins and in
the registers and memories, exactly enough to build a testbench from. Numbers
in bytes count from 0. Bit 63 is the most significant bit of a 64-bit word,
and multi-byte fields are sent most significant byte first.

Pins
----

Every signal passes through a kit pad (``sg13g2_IOPadIn`` for inputs,
``sg13g2_IOPadOut16mA`` or ``sg13g2_IOPadOut4mA`` for outputs).

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Clock
     - Function
   * - ``core_clk``
     - in
     - west
     - own
     - 116.64 MHz core clock from the card's timing source
   * - ``rst_n``
     - in
     - west
     - async
     - chip reset, low active
   * - ``pkt_rst_n``
     - in
     - west
     - async
     - packet-side reset, low active
   * - ``pkt_rx_clk``
     - in
     - north
     - own
     - 100 MHz receive clock, forwarded by the switch
   * - ``pkt_rx_data[7:0]``
     - in
     - north
     - ``pkt_rx_clk``
     - receive byte
   * - ``pkt_rx_prty``
     - in
     - north
     - ``pkt_rx_clk``
     - odd parity over ``pkt_rx_data``
   * - ``pkt_rx_sop``, ``pkt_rx_eop``
     - in
     - north
     - ``pkt_rx_clk``
     - first and last byte of a frame
   * - ``pkt_rx_err``
     - in
     - north
     - ``pkt_rx_clk``
     - frame is bad; read with ``pkt_rx_eop``
   * - ``pkt_rx_val``
     - in
     - north
     - ``pkt_rx_clk``
     - the other receive pins carry a byte in this cycle
   * - ``pkt_tx_clk``
     - out
     - east
     - ``pkt_rx_clk``
     - forwarded transmit clock
   * - ``pkt_tx_data[7:0]``, ``pkt_tx_prty``, ``pkt_tx_sop``, ``pkt_tx_eop``, ``pkt_tx_err``, ``pkt_tx_val``
     - out
     - east
     - ``pkt_tx_clk``
     - transmit byte and flags, as on the receive side
   * - ``tb_clk``
     - out
     - south
     - ``core_clk`` / 6
     - 19.44 MHz telecom bus clock
   * - ``tb_in_data[7:0]``
     - in
     - south
     - ``tb_clk``
     - telecom bus byte into the chip
   * - ``tb_in_c1j1``, ``tb_in_spe``, ``tb_in_par``
     - in
     - south
     - ``tb_clk``
     - frame marker, payload envelope, odd parity over ``tb_in_data``
   * - ``tb_out_data[7:0]``, ``tb_out_c1j1``, ``tb_out_spe``, ``tb_out_par``
     - out
     - south
     - ``tb_clk``
     - the same, out of the chip
   * - ``spi_sclk``
     - in
     - west
     - own
     - SPI clock, up to 20 MHz
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - west
     - ``spi_sclk``
     - SPI select (low active) and data in
   * - ``spi_miso``
     - out
     - west
     - ``spi_sclk``
     - SPI data out
   * - ``irq_n``
     - out
     - west
     - ``core_clk``
     - interrupt, low active
   * - ``test_mode``
     - in
     - west
     - static
     - 1 in scan test; 0 in operation
   * - ``scan_en``
     - in
     - west
     - static
     - scan shift enable; 0 in operation. While it is 1, ingress reads
       ``tb_in`` as all zeros.
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - west
     - shift clock
     - scan chains 0 to 4; ``scan_out`` is 0 in operation
   * - ``tb_in_spe``, ``tb_out_spe``
     - in, out
     - south
     - shift clock
     - also scan chain 5 in and out while ``test_mode`` is 1

The remaining 23 pads are supplies: five core VDD and five core VSS pads
(one pair on each side and a second pair on the north) and thirteen IO supply
pads.

Clocks and resets
-----------------

``core_clk``, ``pkt_rx_clk`` and ``spi_sclk`` are asynchronous to each other.
``tb_clk`` and ``pkt_tx_clk`` are outputs derived from ``core_clk`` and
``pkt_rx_clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Kept
   * - ``rst_n``
     - 200 ns, with ``spi_cs_n`` high at release
     - everything; then the zero pass runs
     - nothing
   * - ``pkt_rst_n``
     - 200 ns
     - receive and transmit front ends, both FIFOs (both sides)
     - core datapath, configuration, memories, ``STATUS``, ``IRQ_STATUS``,
       the global counters and ``BIST_RESULT``
   * - soft reset (``CONTROL.soft_reset``)
     - one SPI write of 1, held until a write of 0
     - core datapath (ingress, packetizer, parser, reorder table, write
       engine, playout), receive FIFO contents
     - configuration registers, ``STATUS``, ``IRQ_STATUS``, the global
       counters and ``BIST_RESULT``, memories, SPI, reference time, FIFO
       pointers

The zero pass starts when ``rst_n`` has been released and writes zeros into
every word of all fourteen memories. It takes 512 core cycles. Until it ends
(``STATUS.init_done`` = 1), ``tb_out`` carries the idle pattern, transmit is
idle, receive bytes are dropped, SPI reads return zero and SPI writes are
ignored.

While any logic behind a port is in reset, the port takes no transfer:

* receive bytes are dropped until the first ``pkt_rx_sop`` after the reset
  ends, and a frame cut by a reset is dropped and counted in
  ``GLOBAL_COUNTERS.rx_aborted``. So is a frame whose ``sop`` was taken
  but which a soft reset drops from the receive FIFO. After ``pkt_rst_n``
  rises, the first byte taken is the one sampled on the fourth rising edge of
  ``pkt_rx_clk`` (the fifth when the rise falls inside that clock's setup
  window), so a frame whose ``sop`` comes earlier is dropped without a
  count. A frame cut in its first two bytes is counted at that reset only
  when ``pkt_rx_clk`` gives two rising edges while ``pkt_rst_n`` is low, and
  otherwise at the next ``pkt_rst_n``;
* ``pkt_tx_val`` stays 0 while ``rst_n`` or ``pkt_rst_n`` holds the packet
  side. During a soft reset the transmit port sends the frames that are
  complete in the transmit FIFO and the frame that the reset closes, which
  ends with ``pkt_tx_eop`` and ``pkt_tx_err`` both 1;
* ``tb_out`` carries the idle pattern (data all ones, ``tb_out_c1j1``,
  ``tb_out_spe`` and ``tb_out_par`` as in normal operation);
* during soft reset, SPI keeps working; during ``rst_n`` and the zero pass,
  SPI reads return zero and writes are ignored.

Telecom bus
-----------

The chip is the bus master. ``tb_clk`` is high for three core cycles and low
for three. While ``rst_n`` is low, ``tb_clk`` is held high. It first falls at
the fifth rising edge of ``core_clk`` after ``rst_n`` rises (the sixth when
the release falls in the synchronizer's setup window) and runs from then on.
A bus cycle runs from one rising edge of ``tb_clk`` to the next, and both
directions carry the same byte time in the same bus cycle.

* ``tb_out_*`` change once per bus cycle, one core cycle (8.57 ns) after the
  rising edge of ``tb_clk``, and are valid at the pins 12 ns after that edge.
  The external device samples them on the next rising edge.
* ``tb_in_*`` are launched by the external device from the rising edge of
  ``tb_clk``, must be valid 24 ns after it, and must be held 2 ns after the
  next rising edge. The chip samples them five core cycles (42.9 ns) after
  the rising edge.

A frame is 2430 byte times (125 us): nine rows of 270 columns, byte time
``bt = 270 x row + column``. ``c1j1`` is 1 in byte time 0 only. ``spe`` is 1
in columns 9 to 269. ``par`` makes the number of ones in ``data`` and ``par``
odd. The chip takes the frame position from its own byte time count and does
not read ``tb_in_spe``, which carries scan chain 5 in test mode.

Byte times that carry tributary timeslots are columns 46 to 269 of every row:
2016 slots, numbered ``s = 224 x row + column - 46``. The line type
(``CONTROL.line_ds1``) is the same for all tributaries.

.. list-table::
   :header-rows: 1

   * - Line type
     - Tributaries ``t``
     - Timeslots ``k``
     - Slot of (t, k)
   * - E1
     - 0 to 62
     - 0 to 31
     - ``s = 63 k + t``
   * - DS1
     - 0 to 83
     - 0 to 23
     - ``s = 84 k + t``

For DS1, the framing bit of tributary ``t`` travels in its own byte time:
row ``t div 28``, column ``18 + t mod 28``. The F bit is bit 7 of that byte
and bits 6 to 0 are 0. On ``tb_in`` the chip reads bit 7 only, and a transmit
payload carries the framing byte as ``{F, 7'b0}``. All other byte times
carry no tributary data. The chip takes no data from ``tb_in`` in them and
drives all ones on ``tb_out``.

Ingress checks the parity of ``tb_in`` in every byte time, including those
that carry no tributary data, and counts errors in
``GLOBAL_COUNTERS.tb_parity``. It checks that ``tb_in_c1j1`` is 1 exactly in
byte time 0 and counts every byte time where it differs in
``GLOBAL_COUNTERS.tb_c1j1``. The byte is used in both cases.

Playout byte
^^^^^^^^^^^^

For slot ``s`` of the frame with reference time ``R`` (see ``REF_TIME``),
``tb_out`` carries:

* all ones, unless the map entry of ``s`` is valid, its bundle is enabled
  (``RX.enable``) and the timeslot of ``s`` is in the bundle's mask, and the
  valid bit of the bundle's pair ``(R - delay) div 2`` is set;
* otherwise the byte that the accepted packet of that pair carried for this
  timeslot and frame ``R - delay``.

A DS1 framing byte time of tributary ``t`` uses the map entry of slot ``t``
(timeslot 0). It carries ``{F, 7'b0}`` when that bundle is a whole-line
bundle (all 24 mask bits set) and the rules above give a byte; otherwise
all ones.

Packet bus
----------

Both directions are 8-bit POS-PHY Level 3 at 100 MHz without backpressure.
A byte is transferred in every rising edge of the clock where ``val`` is 1.
``sop`` marks the first byte of a frame and ``eop`` the last; ``err`` is
read with ``eop``. ``prty`` is odd parity over ``data`` and is checked on
receive (errors counted in ``GLOBAL_COUNTERS.rx_parity``, byte used).

* Receive: inputs are valid from 4.5 ns to at least 1 ns after the rising
  edge of ``pkt_rx_clk`` (setup budget 4.5 ns, hold 1 ns). ``pkt_rx_val``
  may fall for any number of cycles inside a frame. A frame is a run of
  valid bytes from ``sop`` to ``eop``. A second ``sop`` inside a frame aborts
  that frame (counted in ``rx_aborted``). A run of valid bytes outside a
  frame lasts until the next ``sop``, whatever idle cycles it contains, and
  counts once in ``rx_aborted``. ``eop`` and ``err`` in it are ignored.
  Bytes before the first ``sop`` after a reset are dropped without a count.
* Transmit: outputs change after the rising edge of ``pkt_tx_clk`` and are
  valid 5 ns before the next one. A frame is sent with ``val`` = 1 in every
  cycle from ``sop`` to ``eop``, without gaps. Between frames ``val`` is 0 for
  at least one cycle.

The receive bus can be full (``val`` = 1 in every cycle, frames back to
back). The chip takes every byte.

MEF-8 frame
^^^^^^^^^^^

Frames on the packet bus are Ethernet frames without preamble and FCS.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Transmit value
     - Receive check
   * - 0 - 5
     - destination MAC
     - template word 0 [63:16]
     - none
   * - 6 - 11
     - source MAC
     - template word 0 [15:0], word 1 [63:32]
     - none
   * - 12 - 15
     - VLAN tag, only when template word 2 [63] is 1
     - template word 1 [31:0]
     - skipped when bytes 12 - 13 are 0x8100
   * - 12 - 13 (+4)
     - EtherType
     - 0x88D8
     - must be 0x88D8
   * - 14 - 17 (+4)
     - ECID [31:12], reserved [11:0]
     - template word 2 [51:32], 0x102
     - ECID [6:0] selects the bundle; all 20 bits must equal ``RX.ecid``
   * - 18 - 21 (+4)
     - control word: 4'b0, L, R, M[1:0], FRG[1:0], length[5:0], sequence[15:0]
     - L = R = M = FRG = 0; length as below; ``TX.sequence``
     - length and sequence as under acceptance; L, R, M and FRG are ignored
   * - 22 - 33 (+4)
     - RTP: 0x80, payload type, sequence[15:0], timestamp[31:0], SSRC[31:0]
     - PT = template word 2 [62:56]; RTP sequence equal to the control
       word's; timestamp = reference time of the first frame; SSRC =
       template word 2 [31:0]
     - byte 22 must be 0x80
   * - 34 (+4) on
     - payload, then zero padding
     - see below
     - length must match

The RTP timestamp counts frames (8 kHz units) in absolute mode: a packet
carries frames ``T`` and ``T + 1`` of the bundle's tributary, where ``T`` is
even and is the timestamp. The payload is the bundle's bytes of frame ``T``
in timeslot order, then those of frame ``T + 1``: ``2 n`` bytes for ``n``
mask bits, plus the framing byte after each frame's bytes for a whole-line
DS1 bundle (``2 x 25`` bytes). A frame shorter than 60 bytes is padded with
zeros to 60 bytes, and its control word's length field is ``16 +`` payload
bytes; otherwise the length field is 0. The receiver takes the payload
length from the length field when it is not 0, else from ``eop``.

Packetizer
^^^^^^^^^^

At the start of every even frame ``F + 2``, the frames ``F`` and ``F + 1``
are complete, and the packetizer sends one frame for each bundle whose
``TX.enable`` is 1, in bundle order, with timestamp ``F``. It increments
``TX.sequence`` (modulo 2^16) after each frame. A frame cut by a soft reset
does not advance ``TX.sequence``, so the bundle's next frame carries the
same number. All 128 bundles fit in one frame pair. A bundle whose mask is
empty sends nothing.

Payload bytes are undefined for a telecom frame that ingress did not capture
whole while the datapath ran, after the last ``REF_TIME`` load and after the
last BIST run.

A batch (the frames sent for one frame pair) that ``pkt_rst_n`` stalls waits
for the release. When the next batch starts before the old one has ended, the
frame being written is finished, the rest of the old batch is dropped without
advancing ``TX.sequence``, and the new batch is sent.

Receive acceptance
^^^^^^^^^^^^^^^^^^

A received frame is dropped and counted, in this order of checks, when:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - ``err`` with ``eop``, parity aside
     - ``GLOBAL_COUNTERS.rx_errored``, and the bundle's ``errored`` when the
       frame reached its ECID, the bundle is enabled and the ECID equals
       ``RX.ecid``. A frame has reached its ECID when it holds byte 16
       (byte 20 with a VLAN tag). Whether a frame with a wrong EtherType or
       byte 22 counts in the bundle's ``errored`` is free.
   * - EtherType not 0x88D8, or byte 22 not 0x80, or timestamp odd, or
       frame shorter than its header
     - ``GLOBAL_COUNTERS.rx_other``
   * - bundle's ``RX.enable`` is 0, or the ECID differs from ``RX.ecid``
     - ``GLOBAL_COUNTERS.rx_ecid``
   * - payload length not as the bundle's mask and line type give
     - bundle ``errored``
   * - pair not ahead of the playout pair (late)
     - bundle ``late``
   * - pair eight or more ahead of the playout pair (see below)
     - bundle ``out_of_window``
   * - sequence number equal to a live entry's, or a live entry holds the
       same pair, or the pair's valid bit is set (duplicate)
     - bundle ``duplicate``
   * - sequence number ``REORDER_WINDOW`` or more behind a live entry's
     - bundle ``out_of_window``

Here the playout pair of a bundle is ``p = (R - delay) div 2``, taken when
the check is made, and the packet's pair is ``P = timestamp div 2``. Let
``d`` be ``(P - p) mod 2^31`` read as a signed number. The packet is late
when ``d`` is 0 or less, ahead when ``d`` lies in 1 to 7, and out of window
when ``d`` is 8 or more. A packet of frames ``T`` and ``T + 1`` leaves
during frame ``T + 2`` and plays only if it has been received before frame
``T + delay`` begins, so the delay must cover the packet's transit.

An entry of the bundle's reorder table is live from the packet's acceptance
until playout leaves its pair. With no live entry, any sequence number is
accepted and starts a new window. Sequence distances are taken modulo 2^16
as signed numbers. ``REORDER_WINDOW`` is 4 in this chip. When all
``REORDER_WINDOW`` entries are live, an accepted packet takes the entry whose
pair is nearest the playout pair, and that entry ends, so in-order packets
are accepted at every delay up to 15 frames.

A packet's acceptance is decided once, at its timestamp byte. A packet whose
length field is not 0 and disagrees with the bundle's mask and line type is
not accepted and makes no entry. An accepted packet is counted in
``received`` when it ends without error, has the right length and its pair
is still ahead of the playout pair at ``eop``. Only then is the pair's valid
bit set, so a packet that ends in error, has a wrong length or becomes late
while it arrives never plays. It is counted in the bundle's ``errored``
counter (ending in error or with a wrong length) or in its ``late`` counter.
Its entry stays live, so a resent copy counts as a duplicate. A frame
shorter than its header never plays either. When it ends after its
timestamp it may already have been accepted, so whether it leaves a live
entry is free.

When playout leaves a pair (after the bundle's last timeslot of the pair's
second frame), it counts the bundle's ``missing`` counter if the pair's valid
bit is clear, clears the bit and ends the entry of that pair. Playout visits
a bundle only through its map entries, so the map must list exactly the
bundle's timeslots while the bundle is enabled. After changing the map
entries of an enabled bundle, software writes the bundle's receive word
again.

Writing a bundle's receive word over SPI clears that bundle's valid bits and
entries. A packet of that bundle whose receive word was read before the
write is dropped without a count if it has not been accepted yet, and never
sets its valid bit otherwise. Writing ``REF_TIME`` does the same for every
bundle, in the cycle that the new reference time takes effect.

SPI
---

SPI mode 0 (clock idle low). The master changes ``spi_mosi`` on falling
edges of ``spi_sclk`` and samples ``spi_miso`` on rising edges. The chip samples ``spi_mosi``
on rising edges and changes ``spi_miso`` just after each rising edge, so the
master samples each bit on the rising edge after the one that launched it.
A transaction starts with ``spi_cs_n`` falling and ends with it rising.
``spi_cs_n`` may rise right after the last rising edge, and it stays high for
at least one ``spi_sclk`` period (50 ns) between transactions.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Bits on ``spi_mosi`` (most significant bit first)
     - ``spi_miso``
   * - write
     - 0x02, address[15:0], then one or more data words [63:0]
     - 0
   * - read
     - 0x03, address[15:0], 16 dummy bits, then any number of 64-bit words
     - 0 until the dummy bits end, then data words [63:0]

Word ``i`` of a transaction goes to or comes from ``address + i``, and
addresses wrap from 0xFFFF to 0x0000 within a burst. A write word takes
effect once its last bit has been sampled, even when ``spi_cs_n`` rises
right after. Word 0 of a read is the content of the location within 0.2 us
after the last address bit is sampled, and each later word within 0.2 us
after the first bit of the word before it is driven. Any other command byte
is ignored until ``spi_cs_n`` rises. A transaction with fewer than 64 bits
of a word does not write that word.

Address map
^^^^^^^^^^^

Addresses count 64-bit words.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
   * - 0x0000
     - ``ID``
     - read 0x4E41544F52450001
   * - 0x0001
     - ``CONTROL``
     - read, write
   * - 0x0002
     - ``STATUS``
     - read
   * - 0x0003
     - ``REF_TIME``
     - read, write
   * - 0x0004
     - ``IRQ_STATUS``
     - read, write 1 to clear
   * - 0x0005
     - ``IRQ_MASK``
     - read, write
   * - 0x0006
     - ``GLOBAL_COUNTERS``
     - read, write
   * - 0x0007
     - ``GLOBAL_COUNTERS_2``
     - read, write
   * - 0x0008
     - ``BIST_RESULT``
     - read
   * - 0x1000 - 0x10FF
     - bundle state memory, word ``2b`` receive, ``2b + 1`` transmit
     - read, write
   * - 0x1100 - 0x11FF
     - timeslot map
     - read, write
   * - 0x1200 - 0x12FF
     - counters, words ``2b`` and ``2b + 1``
     - read, write
   * - 0x1400 - 0x15FF
     - header templates, word ``4b + i``
     - read, write

Other addresses read zero and ignore writes. Reserved bits of the registers
read zero. A memory word stores and returns all 64 bits, including bits that
no unit uses.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CONTROL``
     - 0
     - ``soft_reset``
     - 1 holds the core datapath in reset
   * - 
     - 1
     - ``line_ds1``
     - 0 E1, 1 DS1; change only in soft reset
   * - 
     - 2
     - ``bist_start``
     - write 1 to run the March test; reads 0
   * - ``STATUS``
     - 0
     - ``init_done``
     - zero pass finished
   * - 
     - 1
     - ``bist_busy``
     - BIST running, including its entry, exit and zero pass
   * - 
     - 2
     - ``bist_done``
     - a BIST run has ended since reset
   * - 
     - 3
     - ``bist_fail``
     - some memory failed in the last run
   * - ``REF_TIME``
     - 31:0
     - ``frame``
     - the reference time ``R`` of the frame now on ``tb_out``, counting
       at byte time 0. A write whose last bit is sampled at least 0.2 us
       before a frame start on ``tb_out`` takes effect at that frame start,
       and a later one there or at the next. It counts on through a soft
       reset and a BIST run.
   * - ``IRQ_STATUS``
     - 0
     - ``bist_done``
     - BIST ended
   * - 
     - 1
     - ``tb_alarm``
     - a ``tb_in`` parity or C1J1 error
   * - 
     - 2
     - ``rx_alarm``
     - a receive frame was dropped and counted under Receive acceptance.
       Frames counted in ``rx_aborted`` do not set it.
   * - ``IRQ_MASK``
     - 2:0
     - 
     - ``irq_n`` is low while ``IRQ_STATUS & IRQ_MASK`` is not zero
   * - ``GLOBAL_COUNTERS``
     - 15:0, 31:16, 47:32, 63:48
     - ``tb_parity``, ``tb_c1j1``, ``rx_parity``, ``rx_aborted``
     - 16-bit counters, saturating at 0xFFFF; a write sets them
   * - ``GLOBAL_COUNTERS_2``
     - 15:0, 31:16, 47:32
     - ``rx_errored``, ``rx_other``, ``rx_ecid``
     - as above
   * - ``BIST_RESULT``
     - 13:0
     - ``fail``
     - one bit per memory, order as in the memory table below
   * - 
     - 24:16
     - ``first_address``
     - first failing address of the lowest failing memory, 0 when none
       failed
   * - 
     - 31:28
     - ``first_memory``
     - its number, 0 when none failed

Memories
^^^^^^^^

Bundle ``b`` is 0 to 127.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - receive word ``2b``
     - 63
     - ``enable``: bundle plays and receives
   * - 
     - 62:56
     - ``tributary``
   * - 
     - 55:52
     - ``delay``: playout delay in frames, 3 to 15
   * - 
     - 51:32
     - ``ecid``: expected ECID
   * - 
     - 31:0
     - ``mask``: timeslot ``k`` is in the bundle when bit ``k`` is 1
   * - transmit word ``2b + 1``
     - 63
     - ``enable``: bundle is sent
   * - 
     - 15:0
     - ``sequence``: next sequence number to send
   * - map word ``w``
     - ``8j + 7``
     - valid, for slot ``8w + j``
   * - 
     - ``8j + 6 : 8j``
     - bundle of slot ``8w + j``
   * - counters word ``2b``
     - 15:0, 31:16, 47:32, 63:48
     - ``received``, ``late``, ``duplicate``, ``out_of_window``
   * - counters word ``2b + 1``
     - 15:0, 31:16, 47:32
     - ``missing``, ``transmitted``, ``errored``
   * - template word ``4b``
     - 63:16, 15:0
     - destination MAC, source MAC [47:32]
   * - template word ``4b + 1``
     - 63:32, 31:0
     - source MAC [31:0], VLAN tag
   * - template word ``4b + 2``
     - 63, 62:56, 51:32, 31:0
     - VLAN present, RTP payload type, ECID, SSRC
   * - template word ``4b + 3``
     - 63:0
     - free for software

The transmit path uses the receive word's ``tributary`` and ``mask``, so a
bundle has one set of timeslots in both directions. Bundle counters count
modulo 2^16 and are cleared by writing the word.

BIST memories, numbered for ``BIST_RESULT``: 0 to 7 playout banks, 8 and 9
packetizer buffers, 10 header templates, 11 bundle state, 12 timeslot map,
13 counters. The playout banks and packetizer buffers have no SPI window.

Shared resources
----------------

Where two requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write and the packetizer's sequence update on one transmit word
     - each writes its own bits only if SPI writes a field the packetizer
       also writes (``sequence``): the later write wins; the order is free
   * - SPI write of a counters word and a unit's increment of it
     - the later write wins for that unit's field, so one count may be lost
       or kept; the order is free
   * - SPI write of ``GLOBAL_COUNTERS`` or ``GLOBAL_COUNTERS_2`` and an
       event of one of its fields
     - the write wins in its cycle, so an event in that cycle is lost; the
       order is free
   * - SPI write of a receive word and a packet of that bundle in flight
     - the bundle's valid bits and entries are cleared. The packet in
       flight is completed and never sets its valid bit. If it was accepted,
       it is counted in ``received`` when it ends as a good packet.
   * - SPI write of ``REF_TIME`` and packets in flight
     - as above, for every bundle
   * - SPI read of any memory and a unit's access in the same cycle
     - never meet: each memory has a fixed six-cycle access wheel
   * - playout read and write engine write on one bank
     - never meet: the playout has a fixed cycle, the write waits one cycle
   * - parser, playout and packetizer on one counters word
     - never meet in one cycle; each writes only its own fields, so no
       count is lost
   * - ``bist_start`` while BIST runs
     - ignored
   * - two writes of one location in one SPI burst
     - only 65,536 words apart, after the address wraps, and the later
       write wins

BIST
----

Writing ``CONTROL.bist_start`` puts the core datapath into soft reset, runs
a March C- test on all fourteen memories at once (``10 x 512`` core cycles),
records the result, runs the zero pass and releases the datapath (unless
``soft_reset`` is 1). Memory contents are zero afterwards, so software
configures the bundles again. While BIST runs, ``tb_out`` is idle, transmit
sends only the frames left in the transmit FIFO, receive bytes are dropped
and the SPI memory windows read zero and ignore writes. The registers stay
readable and writable.
