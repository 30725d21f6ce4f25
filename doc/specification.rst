Specification
=============

Natore-CES is a circuit-emulation gateway for metro access line cards that are
locked to Synchronous Ethernet. It carries the 63 E1 or 84 DS1 tributaries of
one STM-1 telecom bus over Ethernet as MEF-8 frames. In the ingress direction
it collects the timeslots of up to 128 bundles from the telecom bus and sends
each bundle every two frames as one MEF-8 frame on a POS-PHY Level 3 bus. In
the egress direction it checks each received frame, stores its payload in the
playout buffer at the place that its RTP timestamp names, and plays every
bundle back onto the telecom bus at the reference time plus the bundle's
delay. Packets reordered within the reorder window land in place, late packets
are counted and dropped, and gaps play as all ones.

The chip is built in IHP SG13G2 as one flat level, ``natore_chip``, which holds
the 94-pad ring and ``natore_core``. The core runs at 116.64 MHz and contains
14 single-port SRAM macros, full scan, clock gating and a March BIST engine.
The Interface chapter is the external contract and decides wherever this
chapter differs from it. The Microarchitecture chapter fixes the units and the
signals between them, and the Protocol models chapter gives the model checks of
the reorder and valid-bit rules.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - pin, from the card's timing source
     - 8.5734 ns (116.64 MHz)
     - everything not listed below, and every SRAM macro
   * - ``pkt_rx_clk``
     - pin, forwarded by the switch
     - 10 ns (100 MHz)
     - receive front end, transmit back end, packet side of both FIFOs
   * - ``pkt_tx_clk``
     - output pin, forwarded from ``pkt_rx_clk``
     - 10 ns
     - reference for the transmit pins, no register
   * - ``spi_sclk``
     - pin, SPI mode 0
     - 50 ns (20 MHz) at the fastest
     - SPI shift and holding registers
   * - ``tb_clk``
     - output pin, ``core_clk`` divided by six
     - 51.4403 ns (19.44 MHz)
     - reference for the telecom pins, no register

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. The three
source clocks are asynchronous to each other. Data crosses between them at
three places only: the receive FIFO (packet to core), the transmit FIFO (core
to packet), and the SPI request and response. Each FIFO passes Gray pointers
through two-stage synchronizers. The SPI holding register is loaded on the
last rising ``spi_sclk`` edge of a word together with a request toggle, and it
is reset by ``rst_n`` alone. Raising ``spi_cs_n`` right after that edge
therefore cannot clear a request that the core has not yet taken. The core
answers with a response toggle and holds the read data stable until the master
has clocked it out. Resets cross as described under Resets.

Inside the core the telecom bus runs on ``core_clk``. ``tdm_timing`` counts the
six cycles of a byte time in ``phase``, and the divider raises ``tb_clk`` at
the edge that starts phase 0. ``tb_clk`` is high for three core cycles and low
for three.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en``. The reorder table is gated per eight
bundles. Each group's enable is a flip-flop, loaded from the same update
inputs as the table's update registers, so it opens the gate for any update
of a bundle in the group and the flip-flops' own enables decide what changes.
An enable decoded after the update registers missed the gate's setup check,
because the tree clocks a gate ahead of its registers (design review R19).
Both clock pins of every SRAM macro (``A_CLK`` and ``A_BIST_CLK``) hang on one
ungated branch of ``core_clk``, and each macro gates itself with its enables.
A gate on that branch would cost delay and skew that the read budget under
Memories does not have. A generated clock starts at a ``clock_buffer`` cell
(``u_tb_clk_buf`` for ``tb_clk``, and one on the ``pkt_rx_clk`` branch of the
transmit registers for ``pkt_tx_clk``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - every clock at speed
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - every clock pin driven by the tester at 20 MHz (``tb_clk``
       constrained at 3.33 MHz)
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - ``core_clk`` at 116.64 MHz, ``pkt_rx_clk`` at 100 MHz, ``spi_sclk`` at
       20 MHz
     - BIST enable 1, functional SRAM ports idle

Setup and hold are met in all three modes at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C), with extracted parasitics and 5% on-chip
variation.

Port timing
^^^^^^^^^^^

The budgets count from the clock at its pin. They are met through the kit pads,
with the board load given in the Integration chapter.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget outside the chip
     - Launch or capture inside
   * - ``pkt_rx_*``
     - rising ``pkt_rx_clk``
     - valid 4.5 ns after the edge, held 1 ns after it
     - registers under the north pads
   * - ``pkt_tx_*``
     - rising ``pkt_tx_clk``
     - valid 5 ns before the next edge
     - registers on the branch that feeds ``pkt_tx_clk``
   * - ``tb_out_*``
     - rising ``tb_clk``
     - valid 12 ns after the edge
     - edge that starts phase 1 (one core cycle after ``tb_clk`` rises)
   * - ``tb_in_*``
     - rising ``tb_clk``
     - valid 24 ns after the edge, held 2 ns after the next one
     - edge that starts phase 5 (five core cycles after ``tb_clk`` rises)
   * - ``spi_*``
     - rising ``spi_sclk``
     - 20 ns, the inputs counted from the falling edge
     - ``spi_miso`` launched on the rising edge

Packet receive leaves 10 - 4.5 - 0.3 = 5.2 ns for the data pad and wire beyond
the clock's pad and tree. For hold, the clock may reach the capture registers
at most 1 - 0.05 = 0.95 ns later than the data does. The capture registers of
``pkt_rx`` are therefore placed under the north pads on a short branch of the
``pkt_rx_clk`` tree.

``pkt_tx_clk`` leaves through the same pad type (``sg13g2_IOPadOut16mA``) as
the transmit data, from the branch that clocks the transmit output registers.
Data then trails the clock at the pins by about one register delay. This trail
is the hold margin, and setup lets it grow to 10 - 5 - 0.3 = 4.7 ns.

``tb_out`` must be valid at the pin 12 ns after ``tb_clk`` rises there, and the
external device samples it on the next rising edge. The only core edge in that
window is the one that starts phase 1, 8.57 ns after the edge that raises
``tb_clk``. A launch on the edge that raises ``tb_clk`` would race the clock at
the pins, and the edge after phase 1 (17.1 ns) is too late. The ``tb_out``
registers therefore load at the start of phase 1, and their path to the pin may
be longer than ``tb_clk``'s own path from the divider by 12 - 8.57 = 3.43 ns,
less the 1.54 ns setup uncertainty of ``tb_clk``, about 1.9 ns. The ``tb_clk``
pad stands among the ``tb_out`` pads, and the divider sits beside the
``tb_out`` registers, to keep the two paths alike. The constraints give this as
a multicycle path from ``core_clk`` to ``tb_clk``.

``tb_in`` is valid 24 ns after ``tb_clk`` rises at the pin. The round trip
(``tb_clk`` out through its divider, buffer and pad, ``tb_in`` back through an
input pad) comes on top of the 24 ns, so the edge that starts phase 3
(25.72 ns) is too early. The edge that starts phase 4 (34.29 ns) leaves
34.29 - 24 - 1.54 = 8.75 ns for the round trip, which the slow corner
exceeds: ``tb_clk``'s own latency to its pin is about 10 ns there (design
review R21, R23). ``tdm_ingress`` therefore captures at the edge that starts
phase 5 (42.87 ns), which leaves 42.87 - 24 - 1.54 = 17.3 ns for the round
trip. The hold margin is 51.44 + 2 - 42.87 = 10.6 ns, so the ``tb_in`` pads
can stand beside the notch with long routes. The constraints give this as a
multicycle path from ``tb_clk`` to ``core_clk``.

SPI allows 20 ns outside the chip in each direction. The master changes
``spi_cs_n`` and ``spi_mosi`` on the falling edge, so they reach the pins 45 ns
after the rising edge that starts the bit. That leaves 50 - 45 - 1.5 = 3.5 ns
for the input pad, the wire and the register's setup beyond the ``spi_sclk``
pad and tree, while hold repair must keep the shortest of these paths longer
than the tree. A ``spi_miso`` launch on
the falling edge would leave 50 - 25 - 20 - 1.5 = 3.5 ns for the ``spi_sclk``
pad, its tree, the register and the output pad, which need 3.9 to 5.5 ns at the
slow corner. ``spi_miso`` is therefore launched on the rising edge after the
master has sampled the previous bit, which leaves 50 - 20 - 1.5 = 28.5 ns. The
first bit is driven from the held data when ``spi_cs_n`` falls.

Every budget above, and the tester's 20 ns in scan shift, counts from the
clock's edge at its pin, and the constraints give them so. The tree reaches
the capture registers later than that edge: in shift, where an input may
change at the edge itself, up to about 4 ns at the slow corner. Hold repair
therefore puts delay cells behind the input pads where the tree is later than
the data, in the operating mode at the clock tree stage and in shift at a
stage of its own after it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Applied
     - Minimum length
   * - ``rst_n``
     - Asserted asynchronously everywhere and released through
       ``reset_synchronizer`` in ``core_clk`` and in ``pkt_rx_clk``.
     - 200 ns, released while ``spi_cs_n`` is high
   * - ``pkt_rst_n``
     - Packet domain asserted asynchronously and released through a
       synchronizer in ``pkt_rx_clk``. Core side of both FIFOs asserted and
       released through a synchronizer in ``core_clk`` (``fifo_reset_core``).
     - 200 ns, with ``core_clk`` running
   * - soft reset (``CONTROL.soft_reset``)
     - Core datapath, synchronous in ``core_clk``. Reaches ``pkt_rx`` through a
       synchronizer in ``pkt_rx_clk`` (``datapath_reset_pkt``).
     - from the SPI write of 1 to the write of 0, at least 4.4 us

What each reset clears and keeps is listed in the Interface chapter, section
Clocks and resets.

A reset must be long enough for every synchronizer that it passes through to
see it, and for the logic behind it to finish what it clears before it ends.
``rst_n`` clears every flip-flop at once and needs no clock while it is low.
The other chains are these:

.. list-table::
   :header-rows: 1

   * - Chain
     - Reset
     - Cycles
     - Time
   * - core side of the FIFOs takes the reset (two edges for the first stage
       to see it for certain, one for the second stage, one to apply it)
     - ``pkt_rst_n``
     - 4 core
     - 34.3 ns
   * - ``pkt_rx`` sees the datapath reset
     - soft reset
     - 3 packet
     - 30 ns
   * - parser drains the receive FIFO (32 entries, the bytes still arriving,
       the pointer crossing)
     - soft reset
     - about 40 core
     - 0.34 us

The 200 ns of ``pkt_rst_n`` is more than five times the 34.3 ns that it needs.
The packet side leaves reset only after ``pkt_rst_n`` rises, so it cannot run
while the core side still holds old pointers. ``rst_n`` has the same minimum,
which leaves margin for slow edges on the board. The soft reset lasts at least
as long as the SPI write that ends it (88 bits, 4.4 us at 20 MHz), more than
ten times the drain. A BIST run holds the datapath in soft reset for far
longer.

``rst_n`` must be released while ``spi_cs_n`` is high. The SPI shifter is held
in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and its release is
timed as recovery against ``spi_sclk``, which only holds when no transfer is
running.

FIFOs in reset
^^^^^^^^^^^^^^

A reset of either domain resets both sides of both FIFOs, so no pointer is ever
seen half reset. The packet side clears at once. The core side takes the reset
through a synchronizer in assertion and in release, so the parser, write engine
and packetizer never see flops that clear between clock edges. The pointer
that the packet side has just cleared also crosses into the core, and the core
side must not act on it before its own reset. On the core side of each FIFO,
the synchronizer of the other side's pointer has one register more than the
reset synchronizer, and the receive FIFO presents no byte while
``fifo_reset_core`` is asserted.

A receive frame cut by a reset is dropped and counted in ``rx_aborted``. A
transmit frame being sent when the packet side is reset ends at once without
end of packet, because ``pkt_tx_val`` clears with the packet domain.

Soft reset
^^^^^^^^^^

The soft reset holds the core datapath (ingress, packetizer, parser, reorder
table, write engine and playout) in its idle state. It reaches ``pkt_rx``
through a synchronizer, and ``pkt_rx`` then drops bytes until the first
``pkt_rx_sop`` after the release. Meanwhile the parser drains the receive FIFO
and discards what it reads, so no byte from before or during the reset reaches
the parser after it. Each frame start that the drain reads is counted in
``rx_aborted``, as is the frame that the parser had open. A frame that the
packetizer has open is closed with end of packet and the error flag.
Configuration registers, the memories, SPI, the reference time and the FIFO
pointers are kept.

Zero pass
^^^^^^^^^

After ``rst_n`` the BIST engine writes zeros into every word of all fourteen
macros through their BIST ports before the datapath leaves reset. The pass
takes 512 core cycles (4.4 us), since the 256-word macros ignore the upper half
of the addresses. Afterwards no bundle is enabled and no template, map entry or
counter holds power-up data. During the pass SPI reads return zero and writes
are ignored, and ``STATUS.init_done`` rises at its end.

Ports in reset
^^^^^^^^^^^^^^

No port accepts a transfer while the logic behind it is in reset. Receive bytes
are dropped until the next start of packet after the reset, ``pkt_tx_val``
stays 0 while the packet side is in reset, ``tb_out`` carries the idle
pattern, and SPI behaves as the Interface chapter gives for each reset.

Data flow and units
-------------------

In the ingress direction, ``tdm_ingress`` writes each ``tb_in`` slot byte into
the packetizer buffer, and every two frames the ``packetizer`` builds one frame
per bundle from that buffer, the header templates and the bundle state. The
frames pass through ``tx_fifo`` to ``pkt_tx``. In the egress direction,
``pkt_rx`` captures the receive bus into ``rx_fifo``, the ``parser`` checks
each frame against the bundle state and the ``reorder_table``, and the
``write_engine`` writes accepted payload into the playout banks through the
``bank_arbiter``. The ``playout`` reads the banks slot by slot onto ``tb_out``.

``tdm_timing`` keeps the byte phase (six core cycles), the byte-time, slot and
frame counters, and the reference time (a 32-bit frame count that SPI can
load). It drives the ``tb_clk`` divider and tells the playout pipeline which
byte time it is working on, seven cycles ahead of the bus, and the slot that
follows it one cycle earlier still.

``tdm_ingress`` captures ``tb_in`` at the start of phase 5, checks parity and
the C1J1 marker, and writes every slot byte and DS1 framing bit into the
packetizer buffer of the current frame pair.

``packetizer`` starts at the first byte time of every even frame. For each
enabled bundle in bundle order it reads the bundle state and the template,
sends the header, ECID, control word with sequence number and RTP header with
the absolute timestamp, and gathers the payload from the other packetizer
buffer by the bundle's timeslot mask. It starts a frame only when the transmit
FIFO has room for all of it.

``tx_fifo`` is an asynchronous FIFO of 256 entries from core to packet clock.
It passes a Gray count of finished packets to the packet side, so
``pkt_tx`` starts a frame only when all of it is stored. A pointer that jumps
by a whole packet would change many Gray bits at once, which a two-stage
synchronizer cannot carry. ``pkt_tx``
then sends one byte per cycle without a gap, with parity, and forwards the
clock.

``pkt_rx`` captures the receive pins at the pads, checks parity and frames
(start, end, error, abort), and writes ``rx_fifo``, an asynchronous FIFO of 32
entries from packet to core clock.

``parser`` reads the Ethernet header, EtherType, ECID, control word and RTP
header. The low seven bits of the ECID select the bundle, and the whole ECID
must match. It applies the acceptance checks and counts what it drops.

``reorder_table`` holds, per bundle and in flip-flops, one valid bit for each
of the eight frame pairs that the banks hold and ``REORDER_WINDOW`` entries of
sequence number and pair tag. The entries decide duplicates, packets outside
the window and missing packets.

``write_engine`` buffers the first frame's bytes of an accepted packet and, as
the second frame's bytes arrive, writes each slot's two bytes in one masked
bank write. It sets the pair's valid bit when the last write has been granted
and the packet has ended without error.

``bank_arbiter`` gives each bank the playout read in its fixed cycle and
otherwise one write from the write engine. Arbitration, address select and the
wire to the farthest bank take one cycle.

``playout`` goes from slot to map, bundle state, bank read and byte, and puts
out all ones where the packet is missing, one byte every six cycles. It counts
a missing pair when it leaves the pair.

``counters`` keeps the per-bundle counters in SRAM by read and masked write of
one field, for the playout, the parser, the packetizer and SPI.

``spi_slave`` frames the SPI transactions and crosses them to ``registers``,
which holds the register file, the memory access windows and the interrupt.

``bist`` is one March sequencer that broadcasts a compact command (operation,
data polarity, address) to a ``bist_collar`` at each macro. The collar expands
the data and compares the registered read word.

``reset_control`` makes the synchronized resets of both domains and the FIFO
resets. A ``memory_wheel`` sits in front of the map, bundle state, counters
and templates and forwards the request of the phase's owner.

Rates and FIFO depths
^^^^^^^^^^^^^^^^^^^^^

A full receive bus delivers 100 / 116.64 = 0.857 bytes per core cycle. The core
side of ``rx_fifo`` can read one byte per core cycle, which leaves 14% of the
core cycles spare. The write engine issues one bank write per byte of a
packet's second frame, so at most 0.857 writes per core cycle and less than
half that over a packet. Each bank loses one cycle in six to the playout, but
only the bank of the slot being played, so a write waits at most one cycle in
six. These waits are the parser's only stalls. The largest E1 packet (102
bytes with a VLAN tag, 32 of them in the second frame) arrives over 119 core
cycles and needs 102 reads, which leaves 17 spare cycles against at most 7
waits. The smallest (60 bytes, at most 11 bytes in the second frame) leaves 10
spare cycles against at most 3 waits. The backlog therefore stays below about
13 entries, the waits of one packet and the pointer crossing. ``rx_fifo`` has
32 entries, more than twice that, which also bounds the drain in a soft reset.
It cannot overflow at these rates, and the workload run at a full receive bus
must show that it never fills.

The largest transmit frame is 102 bytes (a whole-line E1 bundle with a VLAN
tag). ``tx_fifo`` holds one such frame being sent and the next one being
written, 204 entries, plus the few entries by which the core's view of the free
space lags, in 256 entries. With room for one frame only, writing and sending
would alternate instead of overlapping, as the packetizer load below shows.

The packetizer load is largest with every slot in use and as many small bundles
as the frame padding favours. Without padding, 128 bundles covering all 2,016
E1 slots send 128 headers of 38 bytes (with a VLAN tag) and 2 x 2,016 payload
bytes, 8,896 bytes per frame pair. A frame shorter than 60 bytes is padded, so
single-slot bundles cost 60 bytes each. The worst case, with VLAN tags, is 67
such bundles and 61 bundles sharing the other 1,949 slots, 10,236 bytes. With
one idle cycle between frames this takes 10,364 cycles (104 us) of the transmit
bus in the 250 us of a frame pair, about 41%. The packetizer writes at most one
byte per core cycle, 88 us for the same bytes, so sending and writing in turn
would already take 190 us before any per-bundle reads. DS1 gives less (at most
9,976 bytes). All 128 frames leave in every frame pair.

Telecom bus and packet format
-----------------------------

A telecom frame is 2,430 byte times (125 us), nine rows of 270 columns. The
2,016 tributary slots stand at fixed byte times in columns 46 to 269 of every
row and are numbered in bus order. E1 slot ``s`` belongs to tributary
``s mod 63`` and timeslot ``s div 63``, DS1 slot ``s`` to tributary
``s mod 84`` and timeslot ``s div 84``. One line type holds for the whole chip.
The framing bit of each of the 84 DS1 tributaries has its own fixed byte time
in columns 18 to 45 of rows 0 to 2. The Interface chapter, section Telecom bus,
gives the exact byte times. Because every slot and framing bit has a fixed byte
time, the ingress, packetizer and playout address the memories from the byte
time alone, whatever the configuration.

A bundle is one tributary and a set of its timeslots. A whole-line bundle holds
all of them, and for DS1 it also carries the framing bit as a 25th payload byte
per frame (the F bit and seven zero bits), so it carries the full 1.544 Mb/s.

Each MEF-8 frame is an Ethernet frame without preamble and FCS. It carries the
addresses and optional VLAN tag from the bundle's template, EtherType 0x88D8,
the ECID, a control word with the sequence number, an RTP header and the
payload, padded to 60 bytes. Each packet carries two telecom frames of one
bundle.
The RTP timestamp is absolute and counts telecom frames (8 kHz units). It is
the reference time of the first frame, which is always even, so the packet's
frame pair is ``P = timestamp div 2``. The Interface chapter, section MEF-8
frame, gives every field.

Acceptance
^^^^^^^^^^

The playout pair of a bundle is ``p = (R - delay) div 2``, where ``R`` is the
reference time and the delay is 3 to 15 frames. The Interface chapter, section
Receive acceptance, gives the checks in order and the counter of each. Three
rules follow from the size of the banks.

* A packet is accepted only for pairs ``p + 1`` to ``p + 7``. The banks hold
  eight pairs, and pair ``p + 8`` uses the bank words of pair ``p``, which is
  being played.
* An entry of the reorder table is live from the packet's acceptance until
  the playout leaves its pair. With no live entry, any sequence number is
  accepted and starts a new window. After a far-end restart the old entries
  end within the eight pairs that the banks hold (2 ms), and the bundle is
  received again.
* A pair's valid bit is set only when the last bank write of its packet has
  been granted and the packet has ended without error while its pair is still
  ahead of the playout pair. A packet for the pair being played is late, so no
  pair can leave the playout between acceptance and marking. The bit is
  cleared when the playout leaves the pair. A write of the bundle's receive
  word clears its bits and entries, and a load of the reference time clears
  all of them, so a jump of the playout point leaves no stale entry.

The valid bits cover all eight buffered pairs whatever ``REORDER_WINDOW`` is,
so the playout delay can use all 16 frames of the banks. ``REORDER_WINDOW``
only limits how far out of order a packet may arrive.

Access wheels and egress pipeline
---------------------------------

The map, bundle state, counters and header templates each serve several
units. Each has a fixed six-cycle access wheel aligned with the byte time, and
each phase of a wheel belongs to one unit. Requests therefore never
meet, and every unit's latency is fixed. The Microarchitecture chapter,
section Memory access wheels, gives the owner of each phase.

The playout owns one phase of the map (phase 5 of the byte time before), of
the bundle state (phase 1) and of the bank of its slot (phase 3), which is all
that one byte per byte time needs. The counters wheel gives the playout a read phase and a write phase.
A run of 63 consecutive byte times (84 for DS1) can each end a missing pair,
since the last timeslots of the whole-line E1 bundles stand in slots 1,953 to
2,015 (1,932 to 2,015 for DS1). Each ends with a read and a masked write of the
``missing`` field, so the playout needs both in every byte time. The parser has
a second read and write pair, and the packetizer and SPI share the third in
alternate byte times. Every writer of a common word writes only its own fields
through the bit mask, so no unit's read and write can overwrite another's
field.

The egress pipeline has no contention and a fixed latency. Edge 0 is the start
of phase 5 of the byte time before the slot's own.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - look-ahead slot counter holds ``s``, map address presented
   * - 1
     - map macro samples
   * - 2
     - map word registered at the macro, bundle-state address presented
   * - 3
     - bundle-state macro samples, bank reserved for the playout read
   * - 4
     - bundle state registered, frame ``R - delay``, bank and word computed
       and driven to the bank, one-hot byte select registered
   * - 5
     - bank samples
   * - 6
     - bank word registered in its channel
   * - 7
     - byte selected in the channel and registered, valid bit from the
       reorder table
   * - 8
     - ``tb_out`` register loads (all ones where missing)

The byte reaches the ``tb_out`` register eight cycles after its slot comes up
(68.6 ns), which is the most allowed for it, and the pin within the ``tb_out``
budget. The first placement with a seven-cycle pipeline missed timing by 4 ns
in the byte select and parity ahead of the ``tb_out`` register, so the eighth
cycle went to the select.

Between edges 4 and 5 the bank address must cross to the farthest bank. The
512x64 macro needs at most 0.97 ns of address setup at the slow corner, so
8.57 - 0.26 - 0.97 = 7.35 ns remain for the bundle-state register, the
arithmetic, the arbiter and the wire, about 5 ns of it for the wire. Between
edges 7 and 8 the byte crosses from its channel to the telecom strip in a cycle
of its own.

Memories
--------

Every memory is a kit macro behind a wrapper (``sram_512x64`` around
``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um, and ``sram_256x64``
around ``RM_IHPSG13_1P_256x64_c2_bm_bist``, 784.48 x 118.78 um). Each wrapper
registers the read word at the macro's pins, ties ``A_DLY`` to 1, and passes
the BIST port to its collar.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
     - Users
   * - playout buffer
     - 8 x 512x64
     - bank ``s mod 8``, word ``2 (s div 8) + (frame div 8) mod 2``, byte
       ``frame mod 8``, so 2,016 slots x 16 frames (2 ms), with the DS1
       framing bits in words 504 to 511
     - write engine, playout
   * - packetizer buffer
     - 2 x 512x64
     - buffer ``(frame div 2) mod 2``, word ``252 (frame mod 2) + s div 8``,
       byte ``s mod 8``, with the DS1 framing bits in words 504 to 511
     - ingress writes one, packetizer reads the other
   * - header templates
     - 1 x 512x64
     - four words per bundle
     - packetizer, SPI
   * - bundle state
     - 1 x 256x64
     - two words per bundle (receive, transmit)
     - playout, parser, packetizer, SPI
   * - timeslot map
     - 1 x 256x64
     - eight slots per word (valid and bundle), 252 words used
     - playout, SPI
   * - counters
     - 1 x 256x64
     - two words per bundle
     - parser, playout, packetizer, SPI

The macros cover 11 x 0.1501 + 3 x 0.0932 = 1.931 mm\ :sup:`2`. The playout
buffer holds 2,016 x 16 = 32,256 bytes in words 0 to 503 of the eight banks.
The DS1 framing bits are stored as one bit per tributary and frame, 84 x 16 =
1,344 bits in the 4,096 bits of words 504 to 511, and 84 x 2 = 168 bits in the
512 bits of those words in a packetizer buffer. As bytes they would not fit.
The Interface chapter, section Memories, gives the fields of the other
memories.

The 512x64 macro gives read data 6.42 to 6.56 ns after its clock at the slow
corner (5.15 to 5.29 ns for the 256x64). With 5% late derate (6.89 ns) and
0.257 ns of uncertainty, 8.573 - 6.89 - 0.26 = 1.43 ns remain in the period,
and about 0.9 ns after the capture register's setup and the clock skew. The
read word therefore goes straight into a register beside the pins, no logic
follows the macro in that cycle, and the macro's clock pins are never behind a
clock gate.

BIST
----

A write of ``CONTROL.bist_start`` first puts the datapath into soft reset and
drives every functional ``A_MEN`` low. ``A_BIST_EN`` rises two cycles later,
because the macro allows no access in the cycle before or after ``A_BIST_EN``
changes. The sequencer then runs March C- on all fourteen macros at once
(10 x 512 core cycles, 43.9 us), records the result, and writes zeros over
every word. It leaves by the entry steps in reverse (``A_BIST_EN`` falls, and
the functional enables return two cycles later) and releases the datapath
unless ``soft_reset`` is 1. A run takes about 48 us in all. ``STATUS`` and
``BIST_RESULT`` report it, as the Interface chapter gives. The zero pass after
``rst_n`` uses the same entry and exit around a single ascending write of
zeros.

Test
----

Every flip-flop is on one of six scan chains. Chains 0 to 4 start at
``scan_in[4:0]`` and end at ``scan_out[4:0]`` on the west side, where no pad is
left for a sixth pair. Chain 5 shares two telecom pins on the south side. It
starts at ``tb_in_spe``, which the core does not read, and ends at
``tb_out_spe``, where a select in front of the pad passes the chain's end while
``test_mode`` is 1 and the core's ``tb_out_spe`` otherwise. The chains are
balanced in length, and each takes a stripe of the core in the order of its
input pad from south to north. A chain stays in one clock domain or passes
into another through a lockup latch, because in shift mode each clock pin is
driven separately by the tester. No chain ends on the first stage of a
synchronizer. That stage may be left unresolved by the capture cycle, and the
register after it gives it a full shift period before the value reaches the
chain's output pin. In ``test_mode`` the reset synchronizers pass the reset pin straight through, and every clock gate opens
with ``scan_en``. The delay that the reset pins' removal needs in shift sits
behind each reset pad, ahead of the bypass, so that it does not slow the reset
tree that the synchronizers drive in operation. While ``scan_en`` is 1, ingress reads ``tb_in`` as all
zeros: the tester may change those pins at the core clock's edge in shift, and
the capture registers are clocked about 4 ns after it, so without the gate the
hold repair of shift would delay an input that operation needs early. Shift
runs at 20 MHz, so a load takes 50 ns times the longest chain. The first synthesis gives the chain lengths, and runs/ records
them.

The scan shift simulation runs through every chain on the final netlist, and
the BIST simulation runs the March test on it.

Floorplan
---------

Die and core
^^^^^^^^^^^^

The die is square. The core is a square of side ``S`` with its south-west
quarter kept out for the next revision's jitter-attenuator PLL, so the L-shaped
core is three quarters of ``S x S``. ``S`` is set so that this core is at 52%
utilization with the macros and the synthesized cells.

.. math::

   0.75 \times 0.52 \times S^2 = 1.931\ \mathrm{mm^2} + A_{cells}

The die adds the pad row (180 um), the bond pad and seal-ring offset
(70 + 70 um) and a 50 um gap for the core ring on each side, so
``D = S + 0.74 mm``.

.. list-table::
   :header-rows: 1

   * - Synthesized cell area
     - ``S``
     - Die ``D``
   * - 0.5 mm\ :sup:`2`
     - 2.50 mm
     - 3.24 mm
   * - 0.7 mm\ :sup:`2`
     - 2.60 mm
     - 3.34 mm
   * - 0.9 mm\ :sup:`2`
     - 2.69 mm
     - 3.43 mm

The longest side of the pad ring is the south, 29 pads of 80 um, which needs
2.32 mm between the 180 um corner cells and a die of 2.32 + 2 x (180 + 140) um
= 2.96 mm. The core therefore sets the die. The first synthesis fixes the cell
area, runs/ records ``S`` and ``D``, and the outline is frozen at RTL freeze.

At RTL freeze the synthesized cell area was 1.459 mm\ :sup:`2`, so ``S`` was
2.948 mm and the die 3.690 mm square. The flow still derived the outline from
each synthesis, and the first change after the freeze (design review R19,
1.452 mm\ :sup:`2`) took it to a die of 3.686 mm square and a core of
2945.28 x 2944.62 um with its south-west corner at (370.08, 370.44) um. That
outline is now fixed in the flow's settings, and the keep-out is its
south-west quarter.

Regions
^^^^^^^

Coordinates count from the south-west corner of the core square. The bank block
is ``W`` = 1.57 to 1.67 mm wide (two macro columns with a gap of up to 100 um)
and ``H`` = about 1.0 mm tall (four rows, two channels of 100 um, halos).

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - keep-out (notch)
     - 0 to ``S/2``
     - 0 to ``S/2``
     - No cells. A 100 um band along the pad ring may carry the nets of the
       pads beside it, and the rest is a routing blockage on Metal2 to
       Metal5.
   * - bank block
     - ``S - W`` to ``S``
     - ``S - H`` to ``S``
     - eight playout banks, their channels, read registers, byte select and
       address drivers
   * - map and bundle state
     - ``S - 0.79`` to ``S``
     - just below the bank block
     - the two 256x64 macros stacked, bundle state above the map, pins
       facing each other across a channel of about 80 um
   * - north-west
     - 0 to ``S - W``
     - ``S/2`` to ``S``
     - receive front end under the north pads, receive FIFO, parser, reorder
       table, write engine, SPI, registers, BIST sequencer, reset and clock
       entry from the west
   * - routing corridor
     - ``S/2`` to ``S/2 + 0.10``
     - 0.10 to about 1.0 mm
     - no logic (soft blockage), wires of the column's channels
   * - south-east column
     - ``S/2 + 0.10`` to ``S/2 + 0.89``
     - 0.10 to about 1.0 mm
     - counters and header templates facing each other, then the two
       packetizer buffers facing each other, channels of at most 80 um
   * - transmit
     - east of the column to ``S``
     - 0.10 mm up to the central area
     - packetizer, transmit FIFO, transmit front end beside the east pads
   * - telecom strip
     - ``S/2`` to ``S``
     - 0 to 0.10 mm
     - ``tdm_ingress`` capture, ``tb_out`` registers, ``tb_clk`` divider
   * - central area
     - around ``S/2``
     - between the column and the map pair
     - playout, bank arbiter, counters and the rest of the core

The north-west region is 0.8 to 1.1 mm wide. The south-east column is
118.78 + 3 x 191.34 um of macros, two channels and the halos, about 0.9 mm, and
leaves 0.25 to 0.35 mm of the quarter above it. The map pair sits north of the
centre line for every ``S`` in range. The regions are derived again from the
real ``S`` at the first floorplan, and runs/ records the coordinates used.

Macro placement
^^^^^^^^^^^^^^^

The macros have their signal pins on the south edge in Metal2, and they block
Metal1 to Metal4. Pairs face each other across a channel, with the upper macro
in R0 and the lower one in MX, so both pin rows open into the channel that
holds their registers. The bank block needs the largest free rectangle. With
the notch in the south-west, the receive logic under the north-west pads and
the packetizer buffers beside the telecom strip, only the north-east corner
holds it, and because two columns are wider than a quarter the block reaches
about 0.26 mm west of the centre line. The banks are then far from the telecom
pads, which the egress pipeline pays for with the cycle between edges 7 and 8.
Rows 1 and 2 face each other across one channel of about
100 um, and rows 3 and 4 across another. Each channel holds the registered read
words, byte select and address drivers of its four banks, and one byte leaves
the array per channel. Since the banks carry Metal5 straps, the channels open
to the west, and to the south through the gap between the columns where there
is one. In run 9, 820 and 1,083 nets left the two channels against about 400
horizontal tracks at each mouth, and global routing overflowed over the banks.
Channels of 130 um and a gap of 80 um, kept free of logic by soft placement
blockages, moved that logic into the rest of the L, where global routing then
overflowed more (15,924 against 3,635), the first detailed routing iteration
left more violations (145,546 against 101,307) and the bank reads lost 0.8 ns
at placement (run 10), so the channels stay at 100 um and hold logic. The bank arbiter and the
playout sit at the west mouths of the channels.

Synthesis builds the byte select as one tree over all 64 bytes, so its
wires, and the read words into it, run between the two channels and south
of the block. The memories leave no vertical track over them, so the
block has two passages to the south: a gap of 100 um between the columns
and a strip of 60 um between the east column and the core's east edge.
With a 40 um gap and the east column flush with the edge, 2,587 of the
2,718 global route overflow of run 16 was vertical, over the stacked
rows and the bottom row, where the wires between the channels crossed the
memories; with the two passages the same netlist ended at 78 (run 17, a
trial to global route). Rows 2 and 3 stand back to back 5.2 um apart,
more than the 1.8 um that their wells need (NW.b1), and so do the packetizer
buffer and the templates in the south-east column; at 1.44 um and less, the
DRC of runs 14 and 16 found 780 markers in those two gaps.

The map and bundle state sit just below the east bank column, stacked in
line with it, 60 um from the east edge, near where the parser, the playout and the banks meet. Side by
side they formed a 1.57 mm wall under the bank block, so every net between the
north-west and south-east arms squeezed through the band between that wall
and the keep-out. The first global route of that floorplan ended at 14,874
overflow after six iterations. Stacked, the same netlist and settings ended
at 2,033. The south-east column stands
100 um east of the notch with the packetizer buffers at the bottom, next to the
ingress in the telecom strip, and the packetizer beside them. The notch's
routing blockage would otherwise close the west ends of the column's two
channels. Each channel then opens only to the east, where about 250 tracks
on Metal3 and Metal5 meet 550 to 620 nets that leave it, and the first global
route of the flush column overflowed by 6,126 gcells, 5,054 of them around
the column. The corridor lets both ends of each channel route. On the same placement,
a global route with the notch's blockage kept 100 um clear of the column had
no overflow.

Pads
^^^^

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supplies
     - Pads
   * - north
     - 14 receive (``pkt_rx_clk``, ``pkt_rx_data[7:0]``, ``pkt_rx_prty``,
       ``pkt_rx_sop``, ``pkt_rx_eop``, ``pkt_rx_err``, ``pkt_rx_val``)
     - core 2 VDD, 2 VSS, IO 1 each
     - 20
   * - east
     - 14 transmit (``pkt_tx_clk``, ``pkt_tx_data[7:0]``, ``pkt_tx_prty``,
       ``pkt_tx_sop``, ``pkt_tx_eop``, ``pkt_tx_err``, ``pkt_tx_val``)
     - core 1 each, IO 2 each
     - 20
   * - south
     - 23 telecom (``tb_clk``, ``tb_in_*`` 11, ``tb_out_*`` 11, with
       ``tb_in_spe`` and ``tb_out_spe`` also scan chain 5)
     - core 1 each, IO 2 each
     - 29
   * - west
     - 20 (``core_clk``, ``rst_n``, ``pkt_rst_n``, four SPI, ``irq_n``,
       ``test_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``)
     - core 1 each, IO 1 VDD and 2 VSS
     - 25

That is 71 signal pads, 10 core supply pads and 13 IO supply pads, 94 in all.
The receive pads stand above the north-west logic and the north supply pads
above the bank block, which draws most of the peak current. Pads beside the
notch carry slow nets. On the west these are the scan, test and reset pins,
with ``core_clk`` and SPI on the northern half. On the south these are the
``tb_in`` pins, with ``tb_clk`` and ``tb_out`` beside the telecom strip.

Power
-----

Signals route on Metal2 to Metal5. The grid is Metal1 rails along the rows,
Metal5 straps over every macro crossing its Metal4 supply pins, TopMetal1 and
TopMetal2 straps over the core, and two 20 um core rings fed only from the ten
core supply pads. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for more than 50 um, in straps and rings alike.

The top straps carry the supply current across the core. With 2.2 um straps
every 75.6 um on both top layers, the static drop grew evenly from the pads to
26.8 mV (2.24%) in the middle of the core (runs/, run 12). TopMetal2 straps are
therefore 4.4 um wide every 37.8 um, four times the metal per unit width, but
run 16 still measured 2.13%. TopMetal1 straps stay 2.2 um wide every 75.6 um,
because each of their via stacks down to the Metal1 rails blocks the routing
layers under the strap.

The peak load is BIST on every macro. At about 75 pJ per access (69 pJ read and
80 pJ write for the 512x64 at the typical corner), 14 macros at 116.64 MHz draw
about 120 mW of SRAM power, against about 10 mW in traffic (about 1.1 accesses
per core cycle). These are estimates from the kit's per-access energies. The
sign-off power workload is the BIST phase, and the measured figures of both
loads follow under Power of the two loads. Static drop is linear in load
current, so 2% at 1.25 times the peak load is a limit of 2 / 1.25 = 1.6% per
rail at the workload's power. The chip is one level, so the whole budget
applies to it.

Decap fills at least 70% of the row sites that cells and spares leave free, and
is inserted before detailed routing. Spare groups (``sg13g2_inv_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, a scan flop, inputs
tied) are placed after global placement on a grid of 150 um pitch, which puts
every point within 150 um of a grid point in Manhattan distance (75 + 75 um).
A grid point on a macro moves to the nearest free site. At 150 um the grid
gives 0.75 ``S``\ :sup:`2` / 0.0225 mm\ :sup:`2`, about 270 groups of five
instances on a core of 2.85 mm, against 2% of about 95,000 instances after
scan, the clock tree and repair (380 groups of five). The pitch is therefore
set from the final instance count, and runs/ records both figures.

Static drop budget
^^^^^^^^^^^^^^^^^^

The limit of 1.6% is 19.2 mV at 1.2 V. On run 16 the BIST pass drew 250 mW
from VDD in the core cells and macros, 208 mA. The five VDD pads shared it as
72 mA (west), 44 mA (south), 35 and 19 mA (north, at x = 2,026 and 3,000 um)
and 39 mA (east), 42 mA on average. The west pad carries the most because the
reorder table in the north-west draws half of the pass (see Power of the two
loads).

The drop has three parts in series: the pad feed (bond pad, pad cell and the
feed into the ring), the ring, and the core grid from the ring to the cells.
Each was measured with OpenROAD's static analysis on run 16's final database,
with the sign-off's resistances and per-instance power, by moving the sources
from the bond pads first onto the ring under each feed and then onto the whole
ring. The same analysis with the sources on the bond pads gives the sign-off's
25.5 mV exactly. The first step removes the pad
feeds, and the second leaves the core grid alone.

.. list-table::
   :header-rows: 1

   * - Part
     - Run 16, 10 um rings (mV)
     - Budget (mV)
     - 20 um rings (mV)
   * - pad feed
     - 1.4
     - 2.0
     - 1.4
   * - ring
     - 12.1
     - 8.0
     - 7.8
   * - core grid
     - 6.0
     - 7.0
     - 5.9
   * - margin
     -
     - 2.2
     -
   * - worst drop
     - 19.5 (1.62%)
     - 19.2 (1.6%)
     - 15.2 (1.26%)

The figures are those at the cell with the worst drop once the bank channel's
rail is joined (2,510, 2,196 um). With 20 um rings, only the whole ring was
moved into the sources, so the 9.2 mV of pad feed and ring are split with run
16's pad feed. Run 16's sign-off reported 25.5 mV, because
the VDD rail of the lower bank channel's bottom row had no via stack to the
straps along the banks' width of 1.6 mm. The memory grid covered the macro
and its 20 um placement halo, and the TopVia1 of a rail just outside the halo
reached into it and was left out, so the row stood 10.8 mV below its
neighbours. The memory grid therefore covers a 16 um margin, one row less than
the halo.

A pad feed is a 70 um square of TopMetal2, about 15 mOhm. On the east and
west it ends on a TopVia2 array of 350 cuts (10 by 35) onto the TopMetal1 ring,
another 6 mOhm, so the west pad's 72 mA loses about 1.5 mV. The analysis joins
the pad cell's pins without resistance, and the kit gives none for the cell,
so the budget leaves 0.6 mV for it.

The ring is the largest part. Each pad's current runs both ways along the ring
until the straps take it off, about 1.2 mm each way at five pads on a ring of
12 mm, and a 10 um ring has 1.45 mOhm/um on TopMetal2 (north and south) and
2.1 mOhm/um on TopMetal1 (east and west). The ring's share falls with its
width, but the grid carries part of the current in parallel, so a 20 um ring
took it from 12.1 to 7.8 mV rather than to half. 20 um is the widest pair
that fits the 50 um between the core and the pad row (2.5 + 20 + 5 + 20 + 2.5
um). The straps' TopVia2 arrays on the ring grow with it (20 cuts for a
TopMetal2 strap, 10 for a TopMetal1 strap).

The core grid takes 5.9 mV, against 7 mV allowed, which is why the 4.4 um
TopMetal2 straps stay as they are. On the same database VSS reads 14.3 mV
(1.19%), against 17.7 mV (1.47%) at the sign-off of run 16. Run 28's
sign-off found the drop within 1.6% on both nets; its figures were not
recorded.

Power of the two loads
^^^^^^^^^^^^^^^^^^^^^^

``make power-units`` groups the power of every instance by unit (the
``u_core.u_*`` level of its name in the flat netlist) and by clock. A cell
without such a name (synthesized logic, repair and hold buffers) takes the
unit and clock of the first named register that it drives. A clock buffer is
named after the net that it drives, so the buffers behind a clock gate count
to the gate's unit. The BIST pass is taken from the sign-off's power run. The
other peak load that the IR target names, all bundles active with the packet
bus full, is ``test=workload``, which configures all 128 bundles and keeps the
receive bus full for about 550 us between the bench's marks
``rx_full_start_ns`` and ``rx_full_end_ns``. ``make power-workload`` takes
the sign-off's power check over that window, from a copy of the sign-off
configuration that ``scripts/checks.mk`` generates with only the ``[power]``
window changed, and ``make power-units`` groups both runs' instance power.
Where a sign-off power run is missing, the script simulates the final
netlist itself and reads the activity as SAIF. All figures are at the
typical corner, whose memory model is the only one with power, so they are
estimates.

.. list-table:: BIST pass, run 16, 264.8 mW over the 52.6 us between the bench's marks (mW)
   :header-rows: 1

   * - Unit
     - Clock tree
     - Flip-flops
     - Logic
     - Macros
     - Total
   * - ``u_reorder_table``
     - 79.4
     - 53.6
     - 0.0
     -
     - 132.9 (50.2%)
   * - ``u_bank_0`` to ``u_bank_7``
     -
     - 2.1
     - 1.5
     - 55.3
     - 58.9 (22.3%)
   * - ``u_pkt_buffer_0``, ``u_pkt_buffer_1``
     -
     - 0.5
     - 0.4
     - 14.1
     - 15.0 (5.7%)
   * - ``u_templates``
     -
     - 0.3
     - 0.5
     - 7.4
     - 8.1 (3.1%)
   * - ``u_bundle_state``, ``u_slot_map``, ``u_counters``
     -
     - 0.8
     - 0.8
     - 7.8
     - 9.4 (3.6%)
   * - ``core_clk`` tree ahead of the gates
     - 13.4
     -
     -
     -
     - 13.4 (5.1%)
   * - ``u_bist`` and the collars
     -
     - 1.7
     - 0.8
     -
     - 2.5 (0.9%)
   * - all other units, ``pkt_rx_clk`` and ``spi_sclk`` trees
     - 2.1
     - 6.1
     - 1.4
     -
     - 9.6 (3.6%)
   * - pads
     -
     -
     - 14.9
     -
     - 14.9 (5.6%)

By clock, ``core_clk`` takes 246.1 mW (92.9%), ``pkt_rx_clk`` 3.5 mW,
``spi_sclk`` 0.2 mW, and the pads 14.9 mW, mostly the ``pkt_tx_clk`` output
driving its 10 pF at 100 MHz. The macros draw 84.6 mW, less than the 120 mW
estimated from the per-access energies.

Half of the BIST pass is idle logic. BIST holds the datapath in soft reset,
and soft reset clears the reorder table through ``clear_every``, which also
opens every group's clock gate. All 16 gates therefore stay open for the whole
pass, and the table's 11,558 flip-flops are clocked on every cycle while
holding their cleared value: 53.6 mW in their clock pins (no switching at
all) and 79.4 mW in the 5,387 buffers behind the gates. A clear therefore
opens the gates for its first cycle only, which clears every register, and
the table then holds its cleared state with its clock stopped. The pass
should then draw about 132 mW, most of it in the 14 macros (an estimate from
run 16's figures; run 28's sign-off measured the pass, but its figure was not
recorded).

On run 16's netlist and parasitics, ``make power-workload`` read 61.1 mW
over 550.7 us of the full receive bus, against 264.8 mW for the BIST pass
(typical-corner estimates). In traffic the macros draw far less than in the
March pass, and a reorder-table gate opens only for an update of one of its
eight bundles, where BIST holds all 16 open. The BIST pass is therefore the
peak load, and the sign-off takes power and static drop over it. The
simulation path of the script (a SAIF-traced build of the gate-level
testbench) has not run to its end: on run 16's netlist its compile had not
finished after 80 minutes.

Sizing
------

The reorder table is the one large flip-flop array. Each of its 128 x
``REORDER_WINDOW`` entries holds a 16-bit sequence number, a 3-bit pair tag and
a live bit, 20 flip-flops, beside 1,024 valid bits that do not depend on the
window. A step of ``REORDER_WINDOW`` therefore adds 2,560 flip-flops and their
selection logic, and at 6 the entries take 15,360. ``REORDER_WINDOW`` was
planned at 6 and is accepted from 4 to 8. The banks stay eight whatever its
value, and the line rate does not depend on it.

The first synthesis counted the cells at every legal window (runs/, run 1).
Each entry of the window adds about 6,000 cells, and the rest of the chip is
about 30,000 cells, so no legal value reaches the planned 30,000.
``REORDER_WINDOW`` is therefore 4, the value nearest it (54,522 cells and
1.245 mm\ :sup:`2` of standard cells at the first synthesis).

The table and the FIFOs were first gated entry by entry, 978 clock gates in
all. The sign-off simulator spends time on every gated clock in each
evaluation, and the bench ran 25 times slower than with the gates bypassed.
The table is therefore gated per eight bundles and the FIFOs per row, with a
hold multiplexer on every flip-flop (design review R18). The planned size is
corrected to 80,000 cells (79,754 and 1.427 mm\ :sup:`2` at synthesis), and
the die grows with it by the floorplan rule.
