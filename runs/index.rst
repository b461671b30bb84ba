Runs
====

Each row is one run of the flow on the commit that it names. Setup slack is at SS,
0.63 V, 100 C with 5% OCV and 33 ps of uncertainty, against the 1,111 ps clock
up to run 25 and the 1,000 ps clock of the 1 GHz grade from run 26 on.
Before the clock tree, clocks are ideal and hold is not judged. Area is the
standard-cell area reported by the placement stage, SRAMs included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - faa1351
     - synthesis
     - -933 (estimate)
     - -161,349 (estimate)
     - not judged
     - not run
     - not run
     - 11,350
     - `001_sizing <001_sizing.rst>`__
   * - 2
     - 2f87684
     - placement
     - -944.7 (clk +101.4)
     - -944.7
     - not judged
     - 0 (trial global route)
     - not run
     - 12,657
     - `002_first_placement <002_first_placement.rst>`__
   * - 3
     - a58409d
     - placement
     - +26.7
     - 0
     - not judged
     - not run
     - not run
     - 12,630
     - `002_first_placement <002_first_placement.rst>`__
   * - 4
     - ead4589
     - sign-off
     - +38.8
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 13,173
     - `003_routed <003_routed.rst>`__
   * - 5
     - e4f10e0
     - sign-off, SIGNOFF PASS
     - +38.8
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 13,173
     - `004_signoff <004_signoff.rst>`__
   * - 6
     - 96d4744
     - sign-off, SIGNOFF PASS
     - +29.0
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 13,170
     - `005_ir_at_ss <005_ir_at_ss.rst>`__
   * - 7
     - df88ace
     - sign-off, SIGNOFF PASS
     - +52.6
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 13,174
     - `006_closure <006_closure.rst>`__
   * - 8
     - df05afd
     - sign-off, SIGNOFF PASS (release 1.0)
     - +52.6
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 13,174
     - `007_release <007_release.rst>`__
   * - 9
     - 05ba8d1
     - ECO of release 1.1 on run 7's database, sign-off (all but record passed)
     - +52.6
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 13,212
     - `008_eco <008_eco.rst>`__
   * - 10
     - 54bea40
     - release 1.0 and the ECO from a clean checkout, SIGNOFF PASS for both (release 1.1)
     - +52.6
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 13,212
     - `008_eco <008_eco.rst>`__
   * - 11
     - d64c420
     - ECO sign-off with its record compared, SIGNOFF PASS
     - +52.6
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 13,212
     - `008_eco <008_eco.rst>`__
   * - 12
     - a500c6d
     - folded base of release 1.2 by the 1.1 flow, SIGNOFF PASS (the baseline)
     - +56.5
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 13,221
     - `009_baseline <009_baseline.rst>`__
   * - 13
     - 46c829f and later 5e7eae4, c9bfede
     - synthesis clock gates, second scan stitch; power check 54.00 mW
     - +50.7 (flow)
     - 0
     - +15.9 (flow)
     - 0
     - 0
     - 12,638
     - `010_recovery <010_recovery.rst>`__
   * - 14
     - 888dc68
     - ports drawn from the 1.1 pin table; flow to GDS
     - +38.0 (flow)
     - 0
     - +15.7 (flow)
     - 0
     - 0
     - 12,504
     - `010_recovery <010_recovery.rst>`__
   * - 15
     - c9bfede
     - SRAM clock lead, setup margin 15 ps; sign-off: all but the record passed, 52.40 mW
     - +33.9
     - 0
     - +15.9 (FF)
     - 0
     - 0
     - 12,418
     - `010_recovery <010_recovery.rst>`__
   * - 16
     - not kept
     - a power recovery pass after global-route repair; route stage only, no cell changed
     - +29.8 (flow)
     - 0
     - +16.1 (flow)
     - 0
     - 0
     - 12,418
     - `010_recovery <010_recovery.rst>`__
   * - 17
     - 32777e4
     - synthesis with a price on power; power check 52.00 mW
     - +33.5 (flow)
     - 0
     - +17.7 (flow)
     - 0
     - 0
     - 12,405
     - `010_recovery <010_recovery.rst>`__
   * - 18
     - ba13415
     - candidate with the spare cells; sign-off up to LVS, own checks passed
     - +41.7
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 12,494
     - `011_release <011_release.rst>`__
   * - 19
     - ba13415
     - first release run from a clean checkout; cut off by a machine stop during sign-off, no verdict
     - +41.7
     - 0
     - +15.5 (FF)
     - 0
     - not run
     - 12,494
     - `011_release <011_release.rst>`__
   * - 20
     - abc2ac8 (release 1.2 is 9dc5aa2)
     - release run from a clean checkout, SIGNOFF PASS with the goals met
     - +41.7
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 12,494
     - `011_release <011_release.rst>`__
   * - 21
     - 577eb64 with tests/cases/eco_trial/status_revision.patch
     - trial ECO on run 20's base (not released); sign-off's layout, timing and logic checks under --only passed
     - +41.7
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 12,496
     - `012_eco_trial <012_eco_trial.rst>`__
   * - 22
     - ca02e20
     - release 1.3 ECO on spare cells, first layout: sign-off's frozen check failed on the new flop as a clock sink, which the configuration then lists
     - not run
     - not run
     - not run
     - 0 (M2 to M5 only)
     - 0 (router)
     - 12,494
     - `013_spare_eco <013_spare_eco.rst>`__
   * - 23
     - ca02e20 with the sink listed
     - sign-off's logic, layout, decks and timing checks under --only: 22 passed, but 1 cell counted as removed (a tie left with no connection)
     - +41.7
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 12,494
     - `013_spare_eco <013_spare_eco.rst>`__
   * - 24
     - 96bb303
     - the tie keeps its net: frozen 14 of 14 with no cell added, removed, moved or resized, 24 nets rerouted; structure, routing and LVS passed; own checks passed
     - not run
     - not run
     - +18.3 at the new flop (FF, own report)
     - 0
     - not run
     - 12,494
     - `013_spare_eco <013_spare_eco.rst>`__
   * - 25
     - f868c6e (release 1.3 is 22b89a0)
     - release run from a clean checkout: the 1.2 base SIGNOFF PASS with its record compared, the ECO SIGNOFF PASS with [frozen] and its goals met
     - +41.7
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 12,494
     - `013_spare_eco <013_spare_eco.rst>`__
   * - 26
     - 004f1e3
     - baseline of the 1 GHz grade: the folded RTL with the release 1.3 flow, to GDS; sign-off's power and ir checks under --only
     - -6.4
     - -49.8
     - +17.5 (FF)
     - 0
     - 0
     - 12,666
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 27
     - 004f1e3 with an SLVT tree, skew bound 20 ps (scratch copy of the flow)
     - routed; endpoint slack on the global routes and the extraction compared
     - +8.6
     - 0
     - +18.0 (FF)
     - 0
     - not run
     - 12,575
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 28
     - 27 with gate cloning
     - as 27: no gate was copied
     - +8.6
     - 0
     - +18.0 (FF)
     - 0
     - not run
     - 12,575
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 29
     - 27 with hold margins of 5 and 14 ps
     - routed
     - +9.1
     - 0
     - +13.5 (FF)
     - 0
     - not run
     - 12,521
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 30
     - 29 with useful skew
     - as 29: no room under the skew bound
     - +9.1
     - 0
     - +13.5 (FF)
     - 0
     - not run
     - 12,521
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 31
     - 29 with an LVT tree
     - routed: insertion 300.5 ps
     - +0.6
     - 0
     - +12.9 (FF)
     - 0
     - not run
     - 12,619
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 32
     - 29 with an RVT tree
     - routed: insertion 341.9 ps
     - -2.1
     - -3.2
     - +11.2 (FF)
     - 0
     - not run
     - 12,650
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 33
     - 29 without hold repair at the tree
     - routed
     - +7.0
     - 0
     - +12.7 (FF)
     - 0
     - not run
     - 12,482
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 34
     - 33 with a hold margin of 12 ps
     - routed
     - +7.8
     - 0
     - +12.3 (FF)
     - 0
     - not run
     - 12,472
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 35
     - 34 with the units' tables left out of synthesis's clock gating
     - to GDS
     - +18.4
     - 0
     - +11.5 (FF)
     - 0
     - not run
     - 12,704
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 36
     - b9d8e66 and eb762f9 (the flag lead working)
     - to GDS; own checks passed
     - +27.8
     - 0
     - +12.4 (FF)
     - 0
     - not run
     - 12,696
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 37
     - f65cfb5 (M6 and M7 at 5.4 um)
     - to GDS; own checks passed; whole sign-off: 28 passed, record not yet written
     - +36.1 (sign-off; +28.3 by the router's extraction)
     - 0
     - +12.2 (FF, sign-off; +12.5 by the router's extraction)
     - 0
     - 0
     - 12,698
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 38
     - 982481e (release 2.0 is 9948df3)
     - release run from a clean checkout: every own check passed, SIGNOFF PASS mlse_1g (28 passed) with the four goals met, record written
     - +36.1 (sign-off)
     - 0
     - +12.2 (FF, sign-off)
     - 0
     - 0
     - 12,698
     - `014_speed_grade <014_speed_grade.rst>`__
   * - 39
     - bba0a49 (tall part, first floorplan)
     - to GDS; sign-off of slack, clocks, electrical, power, ir, goals and placement on a copy: power goal failed (59.52 mW)
     - +32.1 (sign-off; +25.2 by the router's extraction)
     - 0
     - +10.6 (FF, sign-off)
     - 0
     - 0
     - 12,738
     - `015_tall_outline <015_tall_outline.rst>`__
   * - 40 to 46
     - bba0a49 with trial changes (SRAM lead, ``clk`` place, power pricing)
     - to GDS, each judged by the router's extraction and its power report
     - +8.4 to +25.2
     - 0
     - +11.3 to +12.9 (FF)
     - 0
     - 0
     - not recorded
     - `015_tall_outline <015_tall_outline.rst>`__
   * - 47
     - e9d4c37 (tall part prices power from the clock tree stage on)
     - to GDS; sign-off of power, slack and goals on a copy: 59.117 mW
     - +25.3 (sign-off; +19.0 by the router's extraction)
     - 0
     - +11.2 (FF, sign-off)
     - 0
     - 0
     - 12,754
     - `015_tall_outline <015_tall_outline.rst>`__
   * - 48
     - d318040
     - release run from a clean checkout: the wide part's DEF equal to run 38's, every own check passed, SIGNOFF FAIL mlse_1g_tall (27 passed; routing failed on two M4 spacing violations at the stacked input banks)
     - +25.3 (sign-off)
     - 0
     - +11.2 (FF, sign-off)
     - 0
     - 2 (sign-off's routing check)
     - 12,754
     - `015_tall_outline <015_tall_outline.rst>`__
   * - 49
     - 1fa6ac2 (input banks 0.432 um apart; release 3.0 is a810ccd)
     - release run from a clean checkout: the wide part's DEF equal to run 38's, every own check passed, SIGNOFF PASS mlse_1g_tall: 28 passed with the four goals met, record written
     - +27.3 (sign-off)
     - 0
     - +11.6 (FF, sign-off)
     - 0
     - 0
     - 12,720
     - `015_tall_outline <015_tall_outline.rst>`__
   * - 50
     - 7b6c939 (SRAM clock gates), both parts
     - to GDS; sign-off of power and IR on each part and of slack on the wide part: 47.318 mW (wide), 47.331 mW (tall); the wide part's hold +8.8 ps, under its goal
     - wide +33.4 (sign-off; +27.8 by the router's extraction), tall +27.6 (router)
     - 0
     - wide +8.8 (FF, sign-off), tall +12.0 (router)
     - 0
     - 0
     - 12,457 (wide), 12,435 (tall)
     - `016_sram_clock_gates <016_sram_clock_gates.rst>`__
   * - 51
     - fa32ad3 (hold mend after routing), both parts
     - to GDS; sign-off of slack, electrical and routing on copies of both parts
     - wide +33.4, tall +31.9 (sign-off)
     - 0
     - wide +12.1, tall +11.0 (FF, sign-off)
     - 0
     - 0 (sign-off's routing check on both parts)
     - 12,457 (wide), 12,435 (tall)
     - `016_sram_clock_gates <016_sram_clock_gates.rst>`__
   * - 52
     - fa32ad3 with the other power pricing on each part (trial part files, not committed)
     - to GDS; sign-off of power on each, slack on the wide part: wide priced 46.720 mW, tall not priced 47.548 mW
     - wide priced +24.6 (sign-off), tall not priced +25.5 (router)
     - 0
     - wide priced +9.6 (FF, sign-off), tall not priced +11.2 (router)
     - 0
     - 0
     - not recorded
     - `016_sram_clock_gates <016_sram_clock_gates.rst>`__
   * - 53
     - fa32ad3, the tall part's layout of run 51
     - sign-off's ir alone with the column-aligned bump array of slots 8 and 10
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 12,435
     - `016_sram_clock_gates <016_sram_clock_gates.rst>`__
   * - 54
     - a30811d (release 4.0 is c45195d)
     - release run from a clean checkout: every own check passed on both parts, SIGNOFF PASS mlse_1g: 29 passed, then SIGNOFF PASS mlse_1g_tall: 29 passed, each with its four goals met, record written
     - wide +33.4, tall +31.9 (sign-off)
     - 0
     - wide +12.1, tall +11.0 (FF, sign-off)
     - 0
     - 0
     - 12,457 (wide), 12,435 (tall)
     - `016_sram_clock_gates <016_sram_clock_gates.rst>`__
   * - 55
     - 7d2eef7 and 61d3f00, both parts
     - synthesis only: the same netlist at both commits, byte for byte (sha256 9fa806b9)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
     - `017_gate_check_scan_exit <017_gate_check_scan_exit.rst>`__
   * - 56
     - b4c2459 (release 4.1)
     - release run from a clean checkout: both final DEFs equal run 54's, every own check passed on both parts, SIGNOFF PASS mlse_1g: 29 passed, then SIGNOFF PASS mlse_1g_tall: 29 passed, each with its goals met, record written
     - wide +33.4, tall +31.9 (sign-off)
     - 0
     - wide +12.1, tall +11.0 (FF, sign-off)
     - 0
     - 0
     - 12,457 (wide), 12,435 (tall)
     - `017_gate_check_scan_exit <017_gate_check_scan_exit.rst>`__
