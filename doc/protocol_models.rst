Protocol models
===============

The receive side decides for every packet whether it may be written into the
playout banks, and the playout later trusts that decision through one valid
bit per buffered frame pair. These rules (interface manual, Receive
acceptance and Playout byte, and the outcomes listed there for requests that
meet on one resource) are checked in two Murphi models under
``model/murphi``, run with Rumur. The message model takes one
bundle through a network that reorders, drops and duplicates packets. The
pipeline model follows the parser and write engine cycle by cycle against the
reorder table, the valid bits and the bank port. Both are built at the
smallest size at which requests collide. The corrected rules at the end of
this chapter are part of the specification and override the interface manual
where they differ.

Running the models
------------------

``make model`` generates each verifier with Rumur (two threads, 32-bit values,
deadlock detection on), compiles it with ``-O2 -mcx16`` and runs it. The
target fails on a violated invariant or assertion, an ``error`` statement, a
deadlock, a failed liveness property, or a run over 300 s. ``make
model-cases`` applies each broken variant in ``tests/cases/murphi_*.patch``
to a copy of its model and passes only if the verifier stops with the error
named on the ``expect:`` line of the patch. Output is kept in
``build/murphi``.

Message model
-------------

The far end sends one packet per frame pair, numbered consecutively, and the
playout pair advances one pair per period. The playout delay is chosen at
the start as the distance at which an undelayed packet arrives (one to four
pairs ahead, four being the pair that shares its bank words with the playout
pair). The network holds up to three packets, delivers them in any order
within two pair periods, drops any of them and copies any of them. The far
end restarts with its sequence number moved by any amount, at any time when
no packet or entry from before an earlier restart is left.
An SPI write of the receive word or of ``REF_TIME`` clears the bundle and
moves its playout pair by up to three pairs.

The receiver applies the acceptance checks in the order of the interface
manual, takes the payload in one bank write, and sets the valid bit at end of
packet when the packet ended without error, was not cleared and its pair is
still ahead. The packet may end with an error, and any number of pair
boundaries may pass while it arrives. At each pair boundary the playout plays
the pair, then clears its valid bit and ends its entry.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Quantity
     - Chip
     - Model
   * - buffered frame pairs
     - 8
     - 4
   * - reorder table entries (``REORDER_WINDOW``)
     - 4 to 8
     - 2
   * - sequence number space
     - 2^16
     - 8
   * - pair number space
     - 2^31
     - relative to the playout pair
   * - packets in the network
     - any
     - 3, each at most two pair periods old
   * - bundles
     - 128
     - 1

Sequence numbers are stored relative to the far end's next number and pair
numbers relative to the playout pair, since every rule compares differences.
Bank contents are tracked as the pair whose data each buffered pair holds.
Counters, the payload length check and the ECID check are left out, because
they only drop packets, which the network already does.

Pipeline model
--------------

One rule is one ``core_clk`` edge. The receive FIFO offers one byte of a frame
at a time, with any gap between bytes: ECID, timestamp, one first-frame byte,
two second-frame bytes (one masked bank write each, on two banks) and an
optional padding byte. End of packet comes with the last second-frame byte
or the padding byte. The receive word is read at the ECID and the acceptance
is decided at the timestamp byte. A bank write waits one cycle when the
playout reads its bank. Playout reads are never in two consecutive cycles.
The valid bit of a read is sampled one cycle after the bank, as in the egress
pipeline. The valid bit of a pair is set at the later of end of packet and
the grant of its last write, when the packet ended without error, was not
cleared and its pair was ahead at end of packet. SPI writes of a receive word
(``bundle_clear``, with the playout pair moved by -1, 0 or +1) and of
``REF_TIME`` arrive at any cycle.

Bundle 0 has its own reorder table (a live entry and a valid bit per buffered
pair) and its own bank words. Bundle 1 has neither, but its packets pass
through the same parser and write register, its playout reads take the same
banks and its clears reach the same flags. Four buffered pairs are kept.

Sequence numbers are left out because they only reject more packets, and the
message model covers them. The access wheels are fixed and free of conflicts,
and counters are not part of the model. A pair boundary is allowed only in a
cycle without a playout read in flight, because no slot occupies byte times 0
to 45 of a frame.

A clear makes the model forget the bank data of the bundle, because the
playout pair may have moved. This is stricter than the design needs. Every
valid bit set after a clear must follow the writes of its own packet, and a
variant that sets the valid bit of a cleared packet is reported even when its
data are right. A run that tracked the data through clears was stopped after
600 s.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Check
   * - ownership: a valid pair holds its own data in every word
     - both
     - invariant ``valid pair holds its own data``
   * - data: a pair played with its valid bit set returns its own data
     - both
     - ``played another pair's data``
   * - order: no write into a pair whose valid bit is set
     - both
     - ``write into a pair that can still play``
   * - one valid bit per pair, set once
     - both
     - ``second packet marked for one pair``, ``valid bit over another
       pair's data``
   * - one live entry per pair and sequence number
     - message
     - invariant
   * - a valid pair keeps its entry until it is left
     - pipeline
     - invariant
   * - pair ``p + 8`` is never accepted
     - message
     - ``accepted a packet into the bank words of the playout pair``
   * - an in-order timely packet is accepted at every delay
     - message
     - ``timely in-order packet dropped``
   * - with no live entry a timely packet is accepted
     - message
     - ``first timely packet after the entries expired dropped``
   * - after a far-end restart the new sequence is taken up
     - message
     - liveness ``restart recovers``
   * - the pipeline can always drain
     - pipeline
     - liveness ``pipeline drains``
   * - no deadlock
     - both
     - Rumur stuttering detection

Results
-------

Measured on two threads, with the range of run times seen:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 1,347,744
     - 13,713,208
     - 72 to 76 s
     - no error, with the corrected rules below
   * - ``pipeline.m``
     - 3,035,978
     - 11,955,119
     - 84 to 99 s
     - no error, with the corrected rules below

Each broken variant is caught:

.. list-table::
   :header-rows: 1

   * - Case
     - Rule broken
     - Caught as
   * - ``messages_table_as_written``
     - entries live until their pair is left, in a table of
       ``REORDER_WINDOW`` entries
     - reorder table full
   * - ``messages_far_pair``
     - pair eight ahead (four in the model) accepted
     - accepted into the bank words of the playout pair
   * - ``messages_leave_at_last_timeslot``
     - pair left only when playout reads the bundle's last timeslot
     - valid pair does not hold its own data
   * - ``messages_window_kept_after_expiry``
     - newest sequence number kept after every entry has expired
     - timely in-order packet dropped
   * - ``pipeline_valid_at_header``
     - valid bit set at acceptance
     - valid pair does not hold its own data
   * - ``pipeline_valid_before_last_write``
     - valid bit set at end of packet before the last write is granted
     - valid pair does not hold its own data
   * - ``pipeline_no_parser_hold``
     - parser takes the next byte while a write waits
     - valid bit over another pair's data
   * - ``pipeline_clear_from_decision``
     - a clear reaches the packet only after its acceptance
     - valid bit over another pair's data
   * - ``pipeline_clear_misses_write_register``
     - a clear does not reach a last write waiting in the write register
     - valid bit over another pair's data
   * - ``pipeline_clear_at_ref_time_write``
     - ``clear_all`` at the ``REF_TIME`` write instead of when the new
       reference time takes effect
     - valid pair does not hold its own data

Findings
--------

Reorder table overflow
^^^^^^^^^^^^^^^^^^^^^^

An entry is live from acceptance until playout leaves its pair, so in-order
traffic that arrives ``A`` pairs ahead keeps ``A + 1`` entries live (pairs
``p`` to ``p + A``). A packet sent at the start of frame ``T + 2`` and received
in that frame arrives ``A = ceil((delay - 2) / 2)`` pairs ahead. The table
therefore needs more than ``REORDER_WINDOW`` entries whenever the delay
exceeds ``2 x REORDER_WINDOW`` frames: from 9 frames at a window of 4, from 13
at 6, never at 8. The interface manual does not say what happens then, and
the bundle cannot meet the design review's case of a 15-frame delay with a
window of 4. In the model (two entries, packets arriving two pairs ahead) the
third in-order packet finds no free entry. Two choices of the entry to give
up were checked, and both pass every check of the message model: the entry
nearest the playout pair (1,347,744 states) and the entry furthest behind in
sequence (1,413,172 states). Rule 1 below takes the first because it compares
3-bit pair distances instead of 16-bit sequence numbers.

Pairs left only at the last timeslot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the map entry of a bundle's last timeslot is missing (not yet written,
or rewritten while the bundle runs), playout never reads that slot and never
leaves the bundle's pairs. A valid bit set before that survives the pair
boundary. Eight pairs later it stands for pair ``p + 8``, which it then
rejects as a duplicate, and once the map entry is back it plays 2 ms old data
as good.

``REF_TIME`` cleared too early
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A ``REF_TIME`` write takes effect at the next frame start, up to 125 us later.
Valid bits cleared at the write are set again by packets accepted before the
new reference time takes effect. When it moves the playout pair back by one
pair, a pair that was seven ahead becomes eight ahead, and its valid bit lies
on the bank words of the pair being played.

Receive word rewritten before acceptance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The parser reads the receive word at the ECID and decides at the timestamp.
If the delay is rewritten in between and the clear reaches only accepted
packets, the packet is judged with the old delay. With the delay two frames
longer, a pair judged seven ahead is eight ahead. It is written into the bank
words of the pair being played and marked valid.

Pending last write missed by a clear
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The last write of a packet can wait in the write register after end of packet
while the parser already holds the next frame, possibly of another bundle. A
clear that only marks the parser's packet lets the waiting write set the
valid bit of a cleared bundle, with the same consequence as above.

Late and out-of-window counts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The interface manual calls a packet late when its pair is not ahead, which
with ahead defined as 1 to 7 also takes in pairs eight or more ahead, so the
``out_of_window`` row for them can never be reached. The counts are split by
sign below.

Recovery after a far-end restart
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The models confirm that the rules recover. How long it takes follows from the
rules. When the sequence number moves back by ``d`` (or forward by more than
2^15), new packets are dropped until the newest old entry expires, which takes
``A`` pairs. They are counted ``duplicate`` while they equal a live entry and
``out_of_window`` while they are ``REORDER_WINDOW`` or more behind. At most
``min(d, A)`` pairs play all ones, which is 7 pairs (1.75 ms) at a delay of 15
frames.

Corrected and decided rules
---------------------------

The first five rules correct the interface manual. The others decide what
the plan leaves open, as the models require.

#. When ``REORDER_WINDOW`` entries are live and a packet passes every check,
   it takes the entry whose pair is nearest the playout pair, and that entry
   ends. The duplicate check for that pair then rests on its valid bit. A
   later copy of the packet whose entry was given up is counted ``duplicate``
   if its pair is valid. Otherwise only the sequence checks judge it, and in
   in-order traffic they count it ``out_of_window``.
#. The models leave pair ``p`` when the playout pair ``(R - delay) div 2``
   advances past ``p``, at the frame start, whether or not playout reads any
   of the bundle's timeslots. The design does not: it leaves a pair at the
   bundle's last timeslot, which needs no per-bundle delay at the frame
   start, and the interface manual instead requires software to write a
   bundle's receive word again after changing the map entries of an enabled
   bundle (which clears its valid bits and entries). With that order the
   failing case above cannot arise, but the models were not rerun with the
   software rule in place of rule 2, so this rests on reasoning alone.
#. ``clear_all`` takes effect in the cycle in which a written ``REF_TIME``
   becomes ``R``, not when ``REF_TIME`` is written.
#. A packet is in flight from the cycle in which its bundle's receive word is
   read. A ``bundle_clear`` of that bundle, or a ``clear_all``, from then on
   prevents it from setting a valid bit, wherever the packet is (in the parser
   or as a last write waiting in the write register). If the clear comes
   before acceptance, the packet is dropped without an entry and is not
   counted. If it comes later, its remaining bank writes still take place.
#. A packet is late when ``(P - p) mod 2^31``, read as a signed number, is 0
   or less. It is out of window when that number is 8 or more.
#. Acceptance is decided once, at the timestamp, against the valid bits and
   entries of that cycle. An error or a wrong length found at end of packet
   leaves the entry live.
#. A bank write that waits for the playout read holds the parser
   (``rx_ready`` low) for that cycle, so one write register is enough.
#. The valid bit is set in the cycle of the later of end of packet and the
   grant of the last write, if the packet ended without error, was not
   cleared and its pair was ahead at end of packet.
#. A clear wins over an entry made or a valid bit set in the same cycle.
#. Sequence distances are signed 16-bit differences. A packet is out of
   window when it is ``REORDER_WINDOW`` or more behind any live entry.

Bench scenarios
---------------

Each counterexample becomes a testbench scenario. All bank data are checked
on ``tb_out`` and all drops in the bundle counters.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Expected outcome
   * - delay 15 frames and ``2 x REORDER_WINDOW + 1`` frames, in-order
       packets, ``REORDER_WINDOW`` at its built value
     - every pair plays, nothing is dropped
   * - as above, one packet ending in error followed by its copy after the
       table has given up its entry, then a copy of a good packet
     - the first copy is counted ``out_of_window``, the second ``duplicate``
   * - packet with its pair eight ahead, then seven ahead
     - the first is counted ``out_of_window`` and pair ``p`` plays unchanged,
       the second is accepted
   * - packet at the playout pair and one pair behind
     - both counted ``late``
   * - map entry of a running bundle's last timeslot removed for more than
       eight pairs, then restored
     - valid bits end at each pair boundary, no old data plays after the
       restore
   * - receive word written after the map, and the reverse order
     - no old data plays in either order
   * - ``REF_TIME`` written with packets accepted before it takes effect, new
       ``R`` moving the playout pair back by one pair and forward by one pair
     - no pair plays another pair's data, and every valid bit is clear at
       the frame start where the new ``R`` takes effect
   * - receive word of the bundle written (delay +2 frames) between the ECID
       and the timestamp of its packet
     - the packet is dropped uncounted, and no pair plays its data
   * - receive word written between acceptance and end of packet
     - the packet is completed and its pair stays missing
   * - receive word of bundle ``b`` written while ``b``'s last write waits
       and the parser holds a packet of another bundle
     - ``b``'s pair stays missing, the other bundle's packet plays
   * - playout read on the bank of the first second-frame write, with the
       second-frame bytes back to back
     - every timeslot of the pair plays its own byte
   * - far-end restart with the sequence number moved back by 1, and by
       1000
     - one packet counted ``duplicate``, or ``A`` packets dropped (counted
       ``duplicate`` or ``out_of_window`` as above) and then normal traffic
