Runs
====

One line per run that reached a stage. Slack is the slow corner in mode func
with 5% derates and 3% uncertainty; before the clock tree, clocks are ideal.
Area is standard-cell area without pads and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - 1 (sizing)
     - 9ea4b4e
     - synthesis, windows 4 to 8
     - 
     - 
     - 
     - 
     - 
     - 54,522 to 78,762
     - 1.245 to 1.892
   * - 2
     - 52437ff
     - detailed placement
     - -3.28
     - -64.5
     - not run
     - not run
     - not run
     - 54,442
     - 1.244

   * - 3 (bench)
     - 0b37cb7
     - RTL bench, 3 of 9 runs pass
     - 
     - 
     - 
     - 
     - 
     - 79,754
     - 1.427

   * - 4
     - fce0d6b
     - scan swap, detailed placement with spares
     - -5.22
     - -170.4
     - not run
     - not run
     - not run
     - 79,754
     - 1.427

   * - 5
     - a6313f5 RTL, fce0d6b flow (with working changes)
     - clock tree and repair
     - -3.43
     - -68.2
     - -4.22 (fast)
     - global route not converged
     - not run
     - 
     - 

   * - 6 (bench)
     - cbe82f8, 708dd75
     - RTL bench, all 8 runs pass; coverage passes, mutants 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 7
     - 38acfb4
     - detailed placement (retimed RTL); core_clk only
     - -0.50
     - -0.61
     - not run
     - not run
     - not run
     - 85,260
     - 1.459
   * - 7 (corridor, setup repair)
     - 9f98787
     - detailed placement; register paths met, forwarded-clock ports ideal
     - -3.22 (ports), 0.00 (core_clk)
     - -38.7
     - not run
     - not run
     - not run
     - 85,260
     - 1.459
   * - 8
     - 38acfb4 RTL, flow after 9f98787
     - clock tree, global route (not converged)
     - -1.51 (tree), -3.89 (global route)
     - -20.6 (tree)
     - -0.126 (shift, slow)
     - 14,874 side by side; 2,033 stacked map pair
     - not run
     - 85,260
     - 1.459
   * - 9
     - ee86cb5 RTL, 12eefc3 flow
     - GDS, hand-off and the whole sign-off; detailed route bounded to its first iteration
     - -1.35 (tree), -5.85 (sign-off)
     - -5.64 (tree)
     - -0.74 (shift, slow, sign-off)
     - 3,635
     - 101,307 router violations
     - 84,409
     - 1.452
   * - 10
     - ee86cb5 RTL, 8831603 flow
     - first detailed routing iteration, then stopped (blocked bank channels)
     - -3.14 (after the shift hold stage)
     - -51.17
     - +0.050 (func, fast); -0.051 (shift, fast)
     - 15,924
     - 145,546 router violations
     - 84,409
     - 1.452
   * - 11
     - ee86cb5 RTL, d38a1c5 flow with run 9's bank block
     - eleventh detailed routing iteration (route left running)
     - -1.44 (after the shift hold stage)
     - -37.97
     - +0.049 (func, fast)
     - 3,794
     - 100,538 after the first iteration, 9,798 after the fourth, 7,190 after the tenth
     - 84,409
     - 1.452
   * - 12
     - 0066a51, clean checkout
     - make signoff: GDS, hand-off views, whole sign-off, own checks
     - -4.92 (sign-off)
     - -279.8 (sign-off)
     - -0.38 (fast, sign-off)
     - 3,569
     - 9,301 router violations, 417 shorts
     - 84,409
     - 1.452
   * - 13
     - changed RTL and shift hold stage on 0066a51
     - shift hold stage (trial, four threads)
     - -0.72 (after the shift hold stage; run 12: -4.80)
     - -7.79
     - +0.050 (func, fast); +0.041 (shift, fast)
     - not run
     - not run
     - 84,346
     - 1.453
   * - 14
     - 1fa598e, clean checkout
     - make signoff: GDS, hand-off views, whole sign-off, own checks beside it
     - -3.73 (sign-off)
     - -269.8 (sign-off)
     - -0.43 (slow), -0.27 (fast, sign-off)
     - 2,466
     - 6,945 router violations, 359 shorts
     - 84,346
     - 1.453
   * - 15
     - 62e1dc9, clean checkout; ECO again on 2d5e7d5
     - make signoff to the ECO, whose first pass stopped at its supply check; ECO, GDS and hand-off views again
     - 0.000 (placement); -4.33 (routed, before the ECO)
     - 0.00 (placement)
     - -0.63 (slow, routed, before the ECO)
     - 2,718
     - 6,924 router violations; 4,902 after the ECO's route
     - 84,561
     - 1.453
   * - 16
     - c5ef4ea, clean checkout
     - make signoff: GDS, hand-off views, whole sign-off, own checks beside it
     - -13.99 (sign-off, after the ECO; -4.33 routed)
     - -25,950 (sign-off)
     - -0.049 (slow), -0.169 (fast, shift, sign-off)
     - 2,718
     - 1,707 DRC markers; 6,924 router violations, 4,902 after the ECO
     - 84,561
     - 1.453
   * - 17 (trial)
     - c28a424, clean checkout
     - detailed route, two of four iterations: bank gap 100 um, east strip 60 um
     - 0.000 (placement); -3.83 (global route, both corners)
     - 0.00 (placement)
     - 
     - 78
     - 42,910 router violations after the second iteration (run 16: 48,714)
     - 84,561
     - 1.453
   * - 18 (trials)
     - 86b6569 and 72f1a52, stages by hand on run 17's databases
     - global route with repair; clock tree
     - -0.119 (global route, slow corner alone, after repair; -1.594 before)
     - -0.12 (global route)
     - 
     - 0 (forty rip-up iterations)
     - 
     - 84,561
     - 
   * - 19
     - 0ca729b, clean checkout
     - make signoff, to the ECO, stopped in the ECO's router pass at 38 violations
     - 0.000 (placement); -0.381 (global route, after repair); -0.144 (extracted route)
     - 0.00 (placement); -5.77 (global route); -0.14 (route)
     - -0.057 (slow, extracted route)
     - 0
     - 0 router violations after nine iterations and three antenna rounds
     - 84,669
     - 
   * - 20 (bench)
     - cd7ac7a, run 16's RTL
     - RTL bench, coverage and mutants: 28 of 30, 18 of 20 in control
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 21 (bench)
     - 7b3cdfa, the reorder table's clear on one cycle
     - RTL bench, coverage and mutants: 28 of 30, 18 of 20 in control
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 22
     - e251b63 to 0d67d88, clean checkout
     - make signoff, to the ECO's third antenna round (the machine was replaced there; no GDS, no sign-off)
     - 0.000 (placement); -0.275 (global route, after repair); -0.479 (extracted route)
     - 0.00 (placement); -1.95 (global route); -1.28 (route)
     - -0.489 (slow, extracted route)
     - 0
     - 0 router violations after 20 iterations and three antenna rounds
     - 84,236
     - 
   * - 23
     - 7f878c1, clean checkout; b13d65e from global route
     - make signoff: first global route read, router stopped in its first iteration; again from global route with hold mended there, routed (none after 12 iterations, 330 antenna nets), stopped in the first antenna round
     - 0.000 (placement); -0.275 (global route, after repair); -0.945 (end of global route)
     - -10.26 (end of global route)
     - 0.112 (slow, end of global route; fast: 493 endpoints on the first global route, mended)
     - 0
     - 0 router violations after 12 iterations, before antenna rounds
     - 84,236
     - 
   * - 24
     - 9b650aa, clean checkout, moved to 85bd677 during synthesis and to 9131fd5, 2c1a620 and 1c8ffa1 before the tries of its global route (global route and ECO scripts only)
     - make signoff with every fix of this table's run 23: five tries at the global route's hold delays (two stopped, three failed), then routed from the three global-route stages (0 violations after 20 iterations, 315 antenna nets); in the ECO's router pass at this record
     - 0.000 (placement); -2.266 (global route, before repair); -0.344 (after repair); 0.000 (end of global route); -1.019 (extracted route)
     - -214.03 (global route, before repair); -3.53 (after repair); 0.00 (end of global route); -5.55 (extracted route)
     - -0.230 (slow, extracted route; fast: 300 endpoints, mended by the ECO's 330 delay cells)
     - 0
     - 0 router violations after 20 iterations, before the ECO
     - 84,236
     - 
   * - 25
     - b74111e, clean checkout
     - make signoff: global route in three stages (hold delays in one incremental route), router in its tail at this record (1,476 violations after iteration 10)
     - -0.049 (placement); -1.827 (global route, before repair); 0.000 (end of global route)
     - -191.32 (global route, before repair); 0.00 (end of global route)
     - -0.050 (slow, end of global route; fast: 382 endpoints on the first global route, 440 delay cells)
     - 0
     - 1,476 router violations after iteration 10, most north-east of the keep-out's corner
     - 84,236
     - 
   * - 26
     - 46415cd, clean checkout (RTL, constraints and flow of 2816b8d)
     - make signoff with the RTL repairs and the SPI budget from the falling edge; ended in the router's third iteration, its build lost with the machine
     - -0.052 (placement); -2.701 (global route, before repair); 0.000 (end of global route)
     - -174.76 (global route, before repair); 0.00 (end of global route)
     - -0.001 (slow, end of global route; fast: 233 endpoints, 263 delay cells); SPI inputs: setup 0.30 (slow), hold 0.17 (fast), placement parasitics
     - 0
     - 88,874 router violations after iteration 2
     - 84,507
     - 
   * - 27
     - 0f0e468, clean checkout
     - make signoff with the soft reset's abort count; router clean after 15 iterations; ECO try not kept; the fallback stopped at its supply check, no GDS or sign-off
     - -0.027 (placement); -1.598 (global route, before repair); 0.000 (end of global route); -0.566 (extracted route); -1.024 (ECO try)
     - -135.64 (global route, before repair); 0.00 (end of global route); -11.72 (extracted route)
     - 0.006 (slow, end of global route; fast: 41 endpoints, 46 delay cells); -0.281 (slow, extracted route)
     - 0
     - 0 router violations after iteration 15
     - 84,792
     - 
   * - 28
     - 43dcb16, run 27's build folder
     - ECO's mending rounds on run 27's try (try and first round put in place by hand, runs/r28), final, GDS, hand-off views, whole sign-off
     - -0.851 (first mending round, extracted); 0.000 (second round, extracted, kept)
     - -2.92 (first mending round); 0.00 (second round)
     - 0.014 (slow, first round); 0.030 (slow, second round)
     - 0
     - 0 router violations after the second round's four iterations and one antenna round
     - 84,792
     - 
   * - 29 (bench)
     - 3759a37, far-end restart in four clock-gate groups
     - RTL bench, coverage and mutants: 28 of 30, 18 of 20 in control; the retire's group decode fault caught by the playout run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 30
     - d552f0f, clean checkout
     - make signoff; every stage to the router gave run 27's figures; in the ECO's try when recorded (runs/r30)
     - -0.027 (placement); -1.598 (global route, before repair); 0.000 (end of global route)
     - -135.64 (global route, before repair); 0.00 (end of global route)
     - 0.006 (slow, end of global route; fast: 41 endpoints, 46 delay cells)
     - 0
     - 0 router violations after iteration 15
     - 84,792
     - 

Records: run 1 in r01_sizing.rst, run 2 in r02_first_placement.rst, run 3 in
r03_first_bench.rst, run 4 in r04_placement_with_scan.rst, run 5 in r05_first_clock_tree.rst, run 6 in
r06_bench_passes.rst, run 7 in r07_retimed_rtl.rst, run 8 in
r08_clock_tree_and_global_route.rst, run 9 in r09_first_full_pass.rst, run 10 in r10_pin_budgets_and_blocked_channels.rst, run 11 in r11_route_iterations.rst, run 12 in
r12_clean_checkout_signoff.rst, run 13 in
r13_scan_gate_and_reset_chains.rst, run 14 in
r14_clean_checkout_after_name_fix.rst, run 15 in
r15_slew_target_eco_six_chains.rst, run 16 in r16_clean_checkout_six_chains.rst, run 17 in
r17_bank_passages.rst, run 18 in r18_repair_at_global_route.rst, run 19 in r19_clean_checkout_routed.rst, run 20 in r20_bench_survivors.rst, run 21 in r21_bench_reorder_gates.rst, run 22 in r22_clean_checkout_eco.rst, run 23 in r23_clean_checkout_grt_hold.rst, run 24 in r24_clean_checkout_hold_reroute.rst, run 25 in
r25_clean_checkout_incremental_hold.rst, run 26 in r26_clean_checkout_repairs.rst, run 27 in
r27_clean_checkout_soft_reset_count.rst, run 28 in r28_eco_mending_rounds.rst, run 29 in
r29_bench_restart_gate_groups.rst, run 30 in r30_clean_checkout_repeat.rst.
