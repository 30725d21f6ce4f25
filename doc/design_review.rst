Design review
=============

The plan of Natore-CES was worked through with concrete cases before design
work began, and each fault below was shown by a case in which it fails. Cases
R1 to R11 come from the first pass, R12 to R17 from a second pass over the
corrected plan, R18 from the first bench run on the full RTL, which changed
the clock gating, and R19 and R20 from the first clock tree and global route
of the frozen RTL, R21 from the port budgets counted from the pin (run 10),
R22 from the global route of run 12, R23 from the sign-off of run 14. R20 is reduced and still open. The
specification carries every fix made. Bench runs are named with the scenario
that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two columns of 784.48 um banks are 1,569 um wide, against a north-east
       quarter of 1,250 to 1,345 um. Moving macros south puts six macros and
       three 100 um channels into 1,230 of the 1,250 um south-east quarter and
       leaves no telecom strip.
     - serious
     - Bank block across the centre line with bundle state and map below it.
       South-east column of four macros with channels of at most 80 um and a
       telecom strip of at least 100 um. North supply pads over the banks.
       Regions derived from the real core size.
     - * first floorplan and placement run in runs/
       * CI floorplan check (keep-out, pin sides, macro orientation,
         utilization)
   * - R2
     - A falling-edge launch of ``spi_miso`` leaves 25 - 20 - 1.5 = 3.5 ns,
       and the pad, tree, register and output pad need 3.9 to 5.5 ns at the
       slow corner.
     - serious
     - ``spi_miso`` launched on the rising edge after the master's sample, the
       first bit from held data when ``spi_cs_n`` falls (28.5 ns available).
     - * sign-off timing, ``spi_miso`` setup and hold in ``func`` and
         ``bist`` at both corners
       * spi run, reads at 20 MHz with the master sampling on rising edges
   * - R3
     - The last bit is sampled at t0 and the core sees the request toggle 17
       to 34 ns later. A master that raises ``spi_cs_n`` at t0 + 25 ns resets
       the shifter and the toggle, and the write is lost.
     - serious
     - Holding register and toggle loaded on the last rising edge and reset
       by ``rst_n`` alone. ``rst_n`` released only while ``spi_cs_n`` is high.
     - * spi run, writes and reads with ``spi_cs_n`` raised right after the
         last edge, each checked by read-back
       * resets run, ``rst_n`` across an SPI transfer
   * - R4
     - ``pkt_rst_n`` clears the Gray write pointer from 01011 to 00000. The
       core captures 01010 while its read pointer is 13 and reads 31 stale
       entries with stored end-of-packet flags. A soft reset does the same to
       the transmit FIFO.
     - serious
     - Each FIFO reset as a whole from either domain. The soft reset keeps the
       pointers and closes an open packet with end and error. The transmit
       FIFO takes whole packets only.
     - resets run, ``pkt_rst_n``, soft reset and ``rst_n`` alone and together
       in mid-packet at every cycle offset of a crossing, with no stale byte
       and no frame left open except the transmit frame that ``pkt_rst_n``
       itself cuts
   * - R5
     - No macro is cleared by ``rst_n``. About half of 128 random transmit
       words read as enabled, random frames leave every 250 us, and the
       four-state run sees X on ``pkt_tx_*``.
     - serious
     - Zero pass over all fourteen macros after ``rst_n``, with the datapath
       in reset and SPI returning zeros until it ends.
     - * four-state Icarus run (no control output unknown after reset)
       * netlist bench runs from random start states
       * resets run, no transmit frame and idle ``tb_out`` before configuration
   * - R6
     - The macro allows no access in the cycle before or after ``A_BIST_EN``
       changes, and the playout reads every six cycles. A start over SPI hits
       a live access in three of six phases, and functional reads return March
       data to ``tb_out`` and transmit.
     - serious
     - BIST start puts the datapath in soft reset and drives functional
       ``A_MEN`` low, and ``A_BIST_EN`` rises two cycles later. Exit mirrors
       it around the zero pass. Both clock pins of every macro on one ungated
       branch.
     - * bist run, BIST started during traffic at each phase of the
         wheel, ``tb_out`` idle and transmit idle during BIST, clean traffic
         after reconfiguration
       * BIST simulation on the final netlist
   * - R7
     - A delay rewritten from 10 to 4 frames skips three pairs. Their entries
       never retire, and a later lost packet plays 16-frame-old data as valid.
       The same happens at the 32-bit wrap with an index modulo 6.
     - moderate
     - One valid bit per buffered pair (eight, indexed by pair modulo 8). A
       write of the receive word clears the bundle's bits, and a load of the
       reference time clears all of them.
     - playout run, delay rewrite and reference-time load in mid-traffic with
       the gap playing all ones, reference time started near its wrap
   * - R8
     - The parser marks the entry at byte 34, and the write engine writes
       timeslot k at byte 66 + k. A timeslot played in between sends 2 ms old
       data as good, and a packet that ends in error plays as valid.
     - serious
     - Valid bit set when the last bank write of a packet that ended without
       error is granted. A packet for the pair being played is late.
     - * playout run, packets arriving during the first frame of their own pair
         and packets ending in error
       * the write-engine model in the Protocol models chapter, whose
         counterexamples become bench scenarios
   * - R9
     - 63 whole-line E1 bundles, all missing, end their pairs in 63
       consecutive byte times. A read and a write for each make 126 counter
       accesses, where the playout owned 63.
     - moderate
     - Playout owns a read phase and a write phase of the counters wheel, the
       parser a second pair, and the packetizer and SPI share the third.
     - silent run, 63 whole-line E1 bundles with the far end silent, every
       counter matching the model. No run has 84 whole-line DS1 bundles
       with the far end silent, so that case is not covered.
   * - R10
     - A whole-line DS1 bundle of 24 timeslots carries 192 bits per frame. The
       framing bit is never sent, and the far end loses frame alignment.
     - serious
     - The framing bit and seven zero bits travel as a 25th payload byte per
       frame. Framing bits stored in words 504 to 511 of the banks and the
       packetizer buffers.
     - ds1 run, whole-line DS1 bundles with a changing framing pattern checked
       end to end
   * - R11
     - With a window of 6, a delay of 13 frames puts every in-order packet
       beyond the window, and the bundle plays all ones.
     - moderate
     - Valid bits cover all eight buffered pairs. ``REORDER_WINDOW`` limits
       only how far out of order a packet may arrive.
     - playout run, a delay of 15 frames playing in-order packets, and
       reordering beyond the window counted and dropped
   * - R12
     - ``pkt_rst_n`` falls just before a ``core_clk`` edge and clears the
       core-side FIFO flops asynchronously. Some read-pointer and flag flops
       miss recovery and keep their value while others clear, and the parser
       reads stale entries in mid-frame.
     - serious
     - The core side of both FIFOs takes the reset through a synchronizer in
       assertion and in release, and sees the other side's cleared pointer
       only after its own reset.
     - * resets run, ``pkt_rst_n`` alone in mid-traffic at every core-cycle
         offset
       * sign-off clock-domain crossing check
   * - R13
     - The far end restarts at sequence 1,000 after 5,000. With no rule to
       resynchronize, every new packet is behind the window and dropped until
       the far end passes 5,000 again, 4,000 packets or 1 s, and up to 32,768
       packets (8.2 s) in the worst case.
     - serious
     - An entry ends when the playout leaves its pair, and with no live entry
       any sequence number starts a new window. A restart then costs at most
       the 2 ms that the banks hold.
     - playout run, far-end restart with a backward sequence jump, on
       bundles 3, 6, 45 and 126, so that the entries end in four of the
       reorder table's sixteen clock-gate groups (both halves of the
       first, a middle one and the last)
   * - R14
     - Pair p + 8 uses the bank words of pair p. A packet accepted eight pairs
       ahead overwrites the pair being played, and the playout sends the newer
       data in its place.
     - serious
     - Packets accepted for pairs p + 1 to p + 7 only. Eight or more ahead is
       counted as out of window.
     - playout run, packets seven and eight pairs ahead of the playout pair
   * - R15
     - During a soft reset ``pkt_rx`` keeps writing the receive FIFO while
       the parser is held. The FIFO fills in 0.32 us, and after the release
       the parser starts inside a frame.
     - serious
     - The datapath reset is synchronized into ``pkt_rx_clk``. ``pkt_rx``
       drops bytes until the first start of packet after the release, and the
       parser drains the FIFO during the reset.
     - resets run, soft reset in mid-packet and a frame starting in the first
       cycle after the release
   * - R16
     - ``pkt_tx`` starts a frame when its first bytes arrive. A soft reset or
       a wait for a template word stops the packetizer in mid-frame, the FIFO
       runs dry, and ``pkt_tx_val`` falls inside the frame, which the transmit
       bus does not allow. Checking free space alone does not prevent it.
     - serious
     - The transmit FIFO publishes its write pointer once per packet, at end
       of packet, so ``pkt_tx`` starts a frame only when all of it is stored.
     - * workload run, 128 bundles with every transmit frame checked for gaps
       * resets run, soft reset in mid-frame closing the frame with end and
         error
   * - R17
     - The plan listed 13 receive signals, so either ``pkt_rx_clk`` or
       ``pkt_rx_val`` had no pad. With 14 on the north and 22 on the west
       (six scan chains) the ring needs 95 pads against 94.
     - serious
     - Five dedicated scan chains (20 west signals) and a sixth on the
       shared telecom pins ``tb_in_spe`` and ``tb_out_spe``, ``pkt_rx_clk``
       and ``pkt_rx_val`` on the north, and a second IO ground on the west, so
       71 signal and 23 supply pads.
     - * CI floorplan check (pin sides, six chains)
       * scan shift simulation through all six chains
       * sign-off LVS
   * - R18
     - A clock gate on every entry of the reorder table, the FIFOs and the
       write engine's frame buffer gave 978 gated clocks. The sign-off
       simulator spends time on each gated clock in every evaluation, so the
       bench ran at 26 us of simulated time per second, against 654 us/s
       with the gates bypassed, and a single run of 7 ms took over four
       minutes.
     - moderate
     - One gate per eight bundles of the reorder table, one per row of each
       FIFO and one for the frame buffer, with the entry selected by its own
       enable: 56 gates in all, and 255 us/s measured at 82. Every flip-flop
       of the table and the FIFOs gains a hold multiplexer: synthesis grew
       from 54,442 to 79,754 cells and from 1.244 to 1.427 mm2.
     - bench run times; placed area of the next run
   * - R19
     - Each of the reorder table's sixteen group clock gates clocks 32
       entries, so the tree clocks the gate about 2.8 ns ahead of the
       registers. Its enable is decoded from a registered bundle index and
       ORed over eight bundles, and misses the gate's clock-gating setup
       check by 1.5 ns at the slow corner after the tree.
     - serious
     - Fixed after the freeze, with run 8 as the reason. Each group's
       enable is a flip-flop loaded from the update inputs in the cycle
       before the update lands, and opens the gate for any update of a
       bundle in the group. The flip-flops keep their own enables. After the
       tree of run 9 the sixteen gates meet the check with 4.94 ns or more
       at the slow corner (1.51 ns short before).
     - * clock-tree timing in mode func, slow corner (runs/, runs 8 and 9)
       * bench runs and coverage after the change (run 9)
   * - R20
     - Every net between the north-west and south-east arms of the L turns at
       the keep-out's north-east corner, and nets cross the banks on Metal5
       only. Global routing starts at 38,650 to 71,249 overflow there,
       depending on the layer adjustments, and ends at 14,874 after six
       iterations, with 27% of the resources used over the die.
     - serious
     - Map and bundle state stacked under the east bank column instead of
       side by side, which opens the band under the west bank column: the
       same netlist and settings end global routing at 2,033 overflow
       (maximum 3 per gcell, against 17). Open until a route converges.
     - * global-route overflow (runs/, run 8)
   * - R21
     - With the port budgets counted from the clock at the pin, as the
       specification gives them, the tester may change ``tb_in`` at the
       core clock's edge in scan shift, while the tree clocks the capture
       registers about 4 ns later at the slow corner. Hold repair in shift
       then puts about 6 ns of delay behind ``tb_in``, and the same path in
       operation has about 3 ns to spare after the 24 ns budget and the
       10.2 ns of ``tb_clk``'s own pad latency: setup misses by 3.14 ns.
     - serious
     - An exception on the shift hold was refused by the sign-off's
       constrained check (a port timed for setup must keep its hold).
       Ingress now gates ``tb_in`` with ``scan_en`` ahead of the capture
       registers, so shift times no path from those pins and no exception
       is needed. In run 12, without the gate, global route read -5.71 ns
       on ``tb_in_par`` behind nine delay cells; in run 13, with it, no
       ``tb_in`` path is among the misses after the shift hold stage. At
       sign-off in run 14, five of the ten ``tb_in`` setup paths still miss
       at the slow corner, by up to 0.64 ns (``tb_in_data[1]``), in func
       and bist.
     - * timing after the shift hold stage (runs/, runs 10, 12 and 13)
       * sign-off timing of run 14
   * - R23
     - ``tdm_ingress`` captured ``tb_in`` at the edge that starts phase 4,
       34.29 ns after the edge that raises ``tb_clk``, which left 8.75 ns
       for ``tb_clk``'s way out and ``tb_in``'s way back after the 24 ns
       budget. At the slow corner ``tb_clk``'s own latency to its pin is
       about 10 ns, and five ``tb_in`` setup paths missed by up to 0.64 ns
       at sign-off in run 14, in func and bist.
     - serious
     - The capture moves to the edge that starts phase 5 (42.87 ns), which
       leaves 17.3 ns for the round trip and 10.6 ns of hold margin; the
       buffer write moves with it to phase 5, where the bus byte's address
       registers still hold. The constraints' multicycle path is 5 for setup
       and 4 for hold. The testbench drives each ``tb_in`` byte only from 4.5
       to 5.5 core cycles after the rising edge, so its data checks fail on
       a capture at any other edge (seen to fail on the phase 4 capture).
     - * bench, every run that checks ``tb_out`` against ``tb_in``
       * sign-off timing of the next whole run
       * bench runs, coverage and mutants after the change (scan_en is 0
         in every operating run)
   * - R22
     - In ``test_mode`` the reset pins reach the flip-flops' reset pins
       through the synchronizers' bypass, and removal in shift needs about
       the tree's latency of delay (-3.37 ns before repair). Hold repair
       put that delay after the bypass, on the reset tree that the
       synchronizers drive in operation: in run 12 the BIST collars'
       recovery missed by 2.54 ns at global route, behind 2.1 ns of shift
       delay cells, and by 4.25 ns at sign-off (718 endpoints).
     - serious
     - The shift hold stage puts a chain of delay cells behind each reset
       pad first, until removal in shift is met at both corners (eight
       cells each in run 13); the pads' own paths in operation are bounded
       by the tester's 20 ns. The stage's repair then found 27 hold
       endpoints instead of 3,137, and the asynchronous group in operation
       met with 0.59 ns after the stage. At sign-off in run 14 no
       recovery or removal check misses in any mode or corner.
     - * timing after the shift hold stage (runs/, runs 12 and 13)
       * sign-off timing of run 14
