Microarchitecture
=================

This chapter fixes the units of ``natore_core``, the signals between them and
the access wheels of the shared memories. The external behaviour is in the
interface manual; where a unit must choose, the interface manual decides.

Conventions
-----------

All core units run on ``core_clk`` (port ``clk``) with an active-low reset
``rst_n`` that asserts asynchronously and releases synchronously (from
``reset_control``). ``datapath_reset`` is a synchronous, active-high hold:
while it is 1 a datapath unit returns to its idle state, issues no memory
request and produces no event. A pulse named ``ev_*`` is one cycle long and
counts one event.

Wrappers:

.. list-table::
   :header-rows: 1

   * - Module
     - Use
   * - ``sram_512x64``, ``sram_256x64``
     - SRAM macro, A_DLY tied to 1, read word registered at the pins
       (``rdata`` changes the cycle after the macro's read edge)
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``; ``test_enable`` is ``scan_en``
   * - ``clock_buffer``
     - a named buffer cell where a generated clock starts
   * - ``synchronizer``
     - two flip-flops, ``meta_q`` then ``sync_q``
   * - ``reset_synchronizer``
     - asynchronous assertion, release after two edges, bypass in
       ``test_mode``

Byte timing
-----------

``tdm_timing`` counts the six core cycles of a byte time in ``phase``
(0 to 5). Every unit that uses a memory wheel or the telecom bus works from
``phase``. The rising edge of ``tb_clk`` leaves the divider at the edge that
starts phase 0. ``tb_out`` registers load at the edge that starts phase 1 and
``tb_in`` is sampled at the edge that starts phase 5, and the ingress writes
its byte into the packetizer buffer in phase 5.

Outputs of ``tdm_timing`` for the playout pipeline, which start a byte time
(change at the start of phase 0) seven cycles before the byte is loaded into
the ``tb_out`` registers. The playout starts its map read one cycle earlier,
in phase 5 of the byte time before, from the ``ahead_*`` outputs, so a byte
takes eight cycles from its map read to ``tb_out``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``phase[2:0]``
     - cycle within the byte time
   * - ``byte_odd``
     - toggles every byte time
   * - ``play_bt[11:0]``
     - byte time (0 to 2429) that this pipeline slot will put on ``tb_out``
   * - ``play_is_slot``, ``play_slot[10:0]``
     - the byte time carries slot ``play_slot``
   * - ``play_is_fbit``, ``play_trib[6:0]``
     - the byte time is the DS1 framing byte of tributary ``play_trib``
       (only when ``line_ds1``)
   * - ``ahead_is_slot``, ``ahead_slot[10:0]``, ``ahead_is_fbit``,
       ``ahead_trib[6:0]``
     - the values that ``play_is_slot``, ``play_slot``, ``play_is_fbit`` and
       ``play_trib`` take at the next start of phase 0 (valid in phase 5)
   * - ``play_frame[31:0]``
     - the reference time ``R`` of the frame that byte belongs to
   * - ``ref_time[31:0]``
     - ``R`` of the frame now on ``tb_out`` (the ``REF_TIME`` register)
   * - ``pair_start``
     - one-cycle pulse at phase 0 of byte time 0 of every even frame; the
       frame pair before it is complete in the packetizer buffer
   * - ``tb_clk``
     - divider output through ``clock_buffer`` ``u_tb_clk_buf``

``tdm_timing`` takes ``ref_load`` and ``ref_load_value[31:0]`` from
``registers``; the value applies to the next frame.

Memory access wheels
--------------------

Each shared memory has a ``memory_wheel`` in front of its wrapper. A client
drives ``*_req``, ``*_we``, ``*_addr``, ``*_wdata[63:0]`` and
``*_wmask[63:0]``, and asserts ``*_req`` only in the phases that it owns. The
wheel forwards the owner's request of the current phase to the macro. The
registered read word ``*_rdata[63:0]`` is shared by all clients and holds
the word read in phase ``n`` during phase ``n + 2`` (modulo 6).

.. list-table::
   :header-rows: 1

   * - Memory
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - timeslot map
     - 
     - 
     - 
     - SPI
     - 
     - playout (next byte time)
   * - bundle state
     - packetizer
     - playout
     - 
     - SPI
     - parser
     - 
   * - counters
     - shared, read
     - playout, read
     - parser, read
     - shared, write
     - playout, write
     - parser, write
   * - header templates
     - packetizer
     - 
     - packetizer
     - SPI
     - packetizer
     - 

The counters memory is driven by ``counters`` alone. It takes increment
requests (``cnt_pl_inc``, ``cnt_pl_word[7:0]``, ``cnt_pl_field[1:0]`` from the
playout, ``cnt_pa_*`` from the parser and ``cnt_pz_*`` from the packetizer)
and performs each as a read in the client's read phase and a write of that
16-bit field alone, through the bit mask, three cycles later. A request is
held in a one-deep register until its read phase comes, and no client issues
more than one request per byte time. The shared pair serves the packetizer
in byte times where ``byte_odd`` is 0 and SPI word accesses where it is 1.
A client's next read of a word comes after its own write has landed, so no
bypass is needed. Counters wrap at 2^16.

Client signal names: ``map_pl_*``, ``map_spi_*``, ``bst_pz_*``,
``bst_pl_*``, ``bst_spi_*``, ``bst_pa_*``, ``cnt_spi_*``, ``tpl_pz_*``, ``tpl_spi_*`` (``pl`` playout,
``pa`` parser, ``pz`` packetizer). Shared read words: ``map_rdata``,
``bst_rdata``, ``cnt_rdata``, ``tpl_rdata``.

Playout banks and packetizer buffers have no wheel. ``bank_arbiter``
drives the eight banks (playout read in phase 3 on bank ``s mod 8``, else
one write engine write). The playout registers a one-hot reservation of that
bank in phase 2 (``read_reserved[7:0]``), and a write to the reserved bank
waits a cycle, so the write grant starts from registers. The bank word is
registered at the start of phase 5. In that phase the playout selects the
byte through a one-hot select of bank and lane (``select_byte[63:0]``,
registered in phase 3) and registers it (``out_q``), and ``tb_out`` loads
from that register at the end of phase 0. The ingress writes the packetizer buffer of the current pair and the
packetizer reads the other one.

Buffer layout
-------------

Byte ``j`` of a word is bits ``8j + 7`` to ``8j``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Slot ``s`` of frame ``f``
     - DS1 framing bit of tributary ``t``, frame ``f``
   * - playout bank
     - bank ``s mod 8``, word ``2 (s div 8) + (f div 8) mod 2``, byte
       ``f mod 8``
     - bank ``t mod 8``, word ``504 + (t div 8) div 2``, bit
       ``16 ((t div 8) mod 2) + f mod 16``
   * - packetizer buffer ``(f div 2) mod 2``
     - word ``252 (f mod 2) + s div 8``, byte ``s mod 8``
     - word ``504 + 2 (f mod 2) + t div 64``, bit ``t mod 64``

A packet's two frames ``T`` and ``T + 1`` of one slot share a playout word,
so the write engine writes both bytes, or both framing bits, in one masked
write.

BIST and the zero pass
----------------------

``bist`` drives, for every wrapper, ``func_block`` (functional A_MEN held
low), ``bist_en`` and a broadcast command (``bist_men``, ``bist_we``,
``bist_addr[8:0]``, ``bist_pattern``) that each ``bist_collar`` expands into
the macro's BIST port and checks against the registered read word. A
collar of a 256-word macro ignores addresses 256 to 511. Entry: datapath
held, ``func_block`` set, ``bist_en`` two cycles later. Exit: ``bist_en``
cleared, ``func_block`` cleared two cycles later. After ``rst_n`` the same
sequence runs with a single ascending write of zeros (the zero pass).

Units and the signals between them
----------------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``rx_fifo`` (core side)
     - ``parser``
     - ``rx_valid``, ``rx_ready``, ``rx_data[7:0]``, ``rx_sop``,
       ``rx_eop``, ``rx_err``, ``rx_abort`` (a cut frame; comes with
       ``rx_eop``)
   * - ``rx_fifo``
     - ``registers``
     - ``ev_rx_parity``
   * - ``rx_fifo``
     - ``parser``
     - ``rx_starts[5:0]`` (frame starts taken by ``pkt_rx``)
   * - ``tdm_ingress``
     - ``registers``
     - ``ev_tb_parity``, ``ev_tb_c1j1``
   * - ``parser``
     - ``registers``
     - ``ev_rx_errored``, ``ev_rx_other``, ``ev_rx_ecid``,
       ``ev_rx_aborted``, ``ev_rx_drop`` (any dropped frame)
   * - ``registers``
     - datapath units
     - ``datapath_reset``, ``line_ds1``
   * - ``registers``
     - ``reorder_table``
     - ``bundle_clear``, ``bundle_clear_index[6:0]`` (SPI wrote a receive
       word), ``clear_all`` (SPI wrote ``REF_TIME``)
   * - ``registers``
     - ``tdm_timing``
     - ``ref_load``, ``ref_load_value[31:0]``
   * - ``registers``
     - ``bist``
     - ``bist_start``; back ``bist_busy``, ``bist_done``, ``init_done``,
       ``bist_fail[13:0]``, ``bist_first_address[8:0]``,
       ``bist_first_memory[3:0]``
   * - ``packetizer``
     - ``tx_fifo`` (core side)
     - ``tx_write``, ``tx_data[7:0]``, ``tx_sop``, ``tx_eop``, ``tx_err``;
       back ``tx_free[8:0]`` (entries free) and ``tx_hold`` (FIFO in reset)
   * - ``spi_slave``
     - ``registers``
     - ``spi_req_toggle``, ``spi_req_write``, ``spi_req_addr[15:0]``,
       ``spi_req_wdata[63:0]`` (held between toggles); back
       ``spi_rsp_toggle``, ``spi_rsp_rdata[63:0]`` (held)
   * - ``reset_control``
     - all
     - ``core_rst_n``, ``pkt_rst_n_sync`` (packet domain),
       ``pkt_chip_rst_n`` (``rst_n`` alone in the packet domain),
       ``fifo_reset_core`` (core side of both FIFOs, assertion and release
       synchronized),
       ``datapath_reset_pkt`` (``datapath_reset`` in the packet domain)

Reset of the FIFOs
------------------

A reset of either domain resets both sides of both FIFOs. On the core side
it is applied synchronously (``fifo_reset_core``, assertion and release
both through a synchronizer), so the parser, write engine and packetizer
never sample a pointer that clears asynchronously. The packet side clears
at once. ``datapath_reset`` reaches ``pkt_rx`` through a synchronizer, and
``pkt_rx`` then drops bytes up to the first ``sop`` after its release, while
the parser drains the receive FIFO.

A frame that ``pkt_rst_n`` cuts may be lost inside the receive FIFO before
its start reaches the parser. ``rx_fifo`` therefore counts the frame starts
that ``pkt_rx`` takes, in a six-bit Gray count that only ``rst_n`` resets,
and sends it to the core beside the write pointer through the same
synchronizer. While ``fifo_reset_core`` is asserted the parser closes its
open frame and counts the starts that it has not read in ``rx_aborted``,
one per cycle. A soft reset reaches the parser about 30 ns before ``pkt_rx``,
so a frame that ``pkt_rx`` starts in that time is cut after the parser's
drain has begun. The drain therefore counts every start that it reads in the
same way. The input ``val`` register and the synchronizer of
``datapath_reset`` also take ``rst_n`` alone, so that a ``sop`` sampled as
``pkt_rst_n`` falls is still counted. Two flags behind ``pkt_rst_n_sync``
open the port, so the first byte taken after the release stays the one on
the fourth edge.

The transmit FIFO publishes its write pointer to the packet side only at the end
of a packet, so ``pkt_tx`` starts a frame only when all of it is stored and
never runs dry inside a frame. The packetizer starts a frame only when
``tx_free`` covers all of it.
