Run 20 (bench): the mutant survivors of run 16
==============================================

``signoff run signoff/natore.toml --only bench,coverage,mutants -j 3`` on the
RTL of run 16, which did not change for it, with the bench of ``cd7ac7a``.
The draw depends only on the RTL, so the mutants are the same as in run 16
and keep their numbers.

Run 16 left five survivors. Each was traced through the RTL against the
Interface chapter, to find the behaviour that it breaks and why no run saw
it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run saw it
     - Outcome
   * - 9, ``u_pkt_rx.val_q`` never reset
     - In operation the packet side's copy of the datapath reset is reset to
       1 with the packet domain and masks every byte sampled before the
       fourth ``pkt_rx_clk`` edge after the release, and ``val_q`` leaves its
       own reset earlier. With ``test_mode`` at 1 the reset
       synchronizers pass ``pkt_rst_n`` straight through (Specification,
       Test), so a byte sampled during the reset would be taken on the
       first edge after it.
     - New event in run resets: in test mode, ``pkt_rst_n`` rises 5 ns after
       the edge that samples a frame's ``sop``, and a second frame for the
       same pair follows. The first must be dropped without a count (Interface,
       Clocks and resets). Caught by run resets: the second frame counts as a
       duplicate.
   * - 15, test enable of the reorder table's clock gate for bundles 120 to
       127 stuck at 1
     - The gate's registered enable covers every register enable behind it
       in the same cycle (Specification, Clocks and modes), so a gate that
       stays open changes no register. It is equivalent, and sign-off's
       proofs do not settle it on the whole chip within their time limits.
     - No test can see it.
   * - 17, packetizer buffer read left on in the first cycles of a soft reset
     - The read only reloads the buffer's read register, and every payload
       byte is taken from a read two cycles before it. The stale word could
       go out only if that later read were lost to an ingress write on the
       same buffer, which happens only after a ``REF_TIME`` load, and the
       Interface chapter gives no payload for that pair.
     - No specified sequence shows it.
   * - 94, playout's ``framing_q`` loaded in every cycle, not in phase 3
     - The flag is used in phase 5, and ``play_is_fbit`` changes within a
       byte time only through ``CONTROL.line_ds1``. The Interface chapter
       (Registers) allows that change only in soft reset, where the
       datapath reset forces the idle byte in phase 3 or phase 5 of the
       byte time in which the write lands.
     - No specified sequence shows it.
   * - 107, the registers' ``select_register`` decoded in every cycle
     - It is read only in the ACCESS cycle, which always follows DECODE, so
       both versions hold the same value there. They can differ only where
       ``scan_en`` opens the response register's clock gate in every cycle.
     - Equivalent in operation.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 595 s
   PASS  coverage     3 of 3 items passed, 738 s
   PASS  mutants      2 of 2 items passed, 3272 s
           all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 20 (bench)
   * - mutants caught over all modules
     - 27 of 30
     - 28 of 30
   * - mutants caught in control logic
     - 18 of 20
     - 18 of 20
   * - branches not covered
     - 12
     - 9
   * - core cycles simulated, all runs
     - 2,052,110
     - 2,052,110

The test-mode event also covers the ``test_mode`` arms of the reset
synchronizers and of ``reset_control``. It adds no simulated time, because
the next soft-reset event waits for the end of an odd frame, which the added
18 us do not reach. The bench's run time on the loaded machine (25.3 s of
processor time against 37.4 s in run 16) says nothing about the change.

Sign-off gives no way to spend more time on a survivor. Its prover stops
after 20 s of processor time and its follow-through analysis after about
34 s on this design, and ``patience`` scales neither. Both were run again by
hand on the same models with longer limits. The prover cuts the clock gate
cells out and compares their pins, so it finds survivor 15 different in the
first frame, and its proof of 107 had not ended after 7 minutes. The
follow-through analysis takes the gates as enables and is the one that could
clear 15 and 107. With 600 s per question and ``scan_en`` held low, its
first two questions on 15 ended undecided, the second after 311 frames of
PDR, and the analysis was stopped there. Survivors 15 and 107 therefore stand on the reasons above,
not on a proof.
