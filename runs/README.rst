Runs
====

Each row is one run of a level's flow. Setup slack is at the slow corner (SS, 0.63 V, 100 C) and hold slack at the
fast corner, both as the flow's own report reads them after that stage, with 5% derates and the specification's
uncertainty. Sign-off figures are recorded separately in the run's record. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - bank-trial (placement)
     - ``scu_bank``, 4 ways
     - a13abab
     - placement
     - +14.9
     - 0
     - -7.2 (before the tree)
     -
     -
     - 6,027
     - 24,368 + 2,439 taps
   * - bank-trial (clock tree)
     - ``scu_bank``, 4 ways
     - a13abab
     - clock tree
     - +11.3
     - 0
     - +9.6
     -
     -
     - 6,479
     - 26,890 + taps
   * - bank-trial (final)
     - ``scu_bank``, 4 ways
     - a13abab
     - routed, GDS
     - -4.5
     - -4.5
     - +0.9
     - 0
     - 0
     - 6,501
     - 27,189 + taps
   * - top-trial (placement)
     - ``scu``, 4-way banks
     - a47c752
     - placement, on a placeholder bank view
     - +43.9
     - 0
     - -2.1 (before the tree)
     -
     -
     - 6,168 (spine cells)
     - 33,451 + 2,988 taps
   * - top-trial (global route)
     - ``scu``, 4-way banks
     - c2fc71c
     - global route on the real bank views; detailed route stopped
     - +10.4
     - 0
     - +9.8
     - 0
     - 16,871 (unfinished)
     - 7,303 (spine cells)
     - 42,704
   * - bank (placement)
     - ``scu_bank``, 2 ways
     - 0c002b2
     - placement
     - +40.8
     - 0
     - -7.3 (before the tree)
     -
     -
     - 3,879
     - 17,388 + 1,607 taps
   * - bank (final)
     - ``scu_bank``, 2 ways
     - 0c002b2
     - routed, GDS, views
     - +25.4
     - 0
     - +3.2
     - 0
     - 0
     - 4,243
     - 19,880 + taps
   * - top (global route)
     - ``scu``, 2-way banks
     - 0854b25
     - global route
     - +14.1
     - 0
     - +9.8
     - 0
     -
     - 7,076 (spine cells)
     - 39,915
   * - top (final)
     - ``scu``, 2-way banks
     - 0854b25
     - routed, GDS, sign-off run
     - +18.1
     - 0
     - +3.9
     - 0
     - 0
     - 7,107 (spine cells)
     - 40,347

   * - bank 4-way run 1 (final)
     - ``scu_bank``, 4 ways
     - 4ee073e
     - routed, GDS, sign-off run
     - +15.5
     - 0
     - -0.1
     - 0
     - 0
     - 6,560
     - 28,053 + taps
   * - bank 4-way run 2 (final)
     - ``scu_bank``, 4 ways
     - dcc1b95
     - routed, GDS, sign-off run
     - +5.9
     - 0
     - -0.3
     - 0
     - 0
     - 6,546
     - 27,820 + taps
   * - top on the 4-way bank (clock tree)
     - ``scu``, 4-way banks
     - dcc1b95
     - clock tree
     - +10.4
     - 0
     - +9.8
     -
     -
     - 7,028 (spine cells)
     - 38,877
   * - top on the 4-way bank (final)
     - ``scu``, 4-way banks
     - dcc1b95, final stage adcf9cf
     - routed, GDS, sign-off run, flat timing
     - +29.2
     - 0
     - +5.5
     - 0
     - 0
     - 7,062 (spine cells)
     - 39,330
   * - clean sign-off run, bank (final)
     - ``scu_bank``, 4 ways
     - c53582a
     - routed, GDS, sign-off run
     - +8.9
     - 0
     - +11.6
     - 0
     - 0
     - 6,877
     - 32,361 without taps
   * - clean sign-off run, top (final)
     - ``scu``, 4-way banks
     - c53582a
     - routed, GDS, sign-off run, flat timing
     - +26.6
     - 0
     - +2.8
     - 0
     - 0
     - 7,161 (spine cells)
     - 40,574 without taps
   * - clean sign-off repeat, bank (final)
     - ``scu_bank``, 4 ways
     - 817f611
     - routed, GDS, sign-off run; database byte for byte the clean run's
     - +8.9
     - 0
     - +11.6
     - 0
     - 0
     - 6,877
     - 32,361 without taps
   * - clean sign-off repeat, top (final)
     - ``scu``, 4-way banks
     - 817f611
     - routed, GDS, sign-off run, flat timing; database byte for byte the clean run's
     - +26.6
     - 0
     - +2.8
     - 0
     - 0
     - 7,161 (spine cells)
     - 40,574 without taps
   * - hold recovery, bank (clock tree)
     - ``scu_bank``, 4 ways
     - 07a70f2
     - clock tree
     - +12.8
     - 0
     - +9.4
     -
     -
     - 6,454
     - 26,423 without taps
   * - hold recovery, bank (final)
     - ``scu_bank``, 4 ways
     - 07a70f2
     - routed, GDS
     - +9.3
     - 0
     - +0.7
     - 0
     - 0
     - 6,468
     - 26,561 without taps
   * - hold recovery, bank after its ECO
     - ``scu_bank``, 4 ways
     - 07a70f2
     - ECO round 2, GDS, sign-off run
     - +17.8
     - 0
     - +7.9
     -
     - 0
     - 6,468
     - 26,563 without taps
   * - hold recovery, first top (final)
     - ``scu``, 4-way banks
     - 07a70f2
     - routed, GDS, flat timing (failed)
     - +20.6
     - 0
     - +0.1
     - 0
     - 0
     - 6,977 (spine cells)
     - 37,373 without taps
   * - hold recovery, second top (final)
     - ``scu``, 4-way banks
     - 46a11c7
     - routed, GDS, flat timing (failed hold by 0.9 ps)
     - +22.0
     - 0
     - +3.0
     - 0
     - 0
     - 6,952 (spine cells)
     - 37,142 without taps
   * - hold recovery, third top (final)
     - ``scu``, 4-way banks
     - 1eb03a3
     - routed, GDS, flat timing (failed a register group by 2.7 ps)
     - +19.2
     - 0
     - +8.7
     - 0
     - 0
     - 7,213 (spine cells)
     - 39,689 without taps
   * - hold recovery, fourth top (final)
     - ``scu``, 4-way banks
     - 460e974
     - routed, GDS, flat timing (failed the clock span and shift-mode groups)
     - -0.8
     - -1.2
     - +5.2
     - 0
     - 0
     - 7,262 (spine cells)
     - 40,172 without taps
   * - hold recovery, third top after the top's ECO
     - ``scu``, 4-way banks
     - 9c3e772 (scripts run one by one)
     - ECO, extraction, GDS, flat timing (passed)
     - +16.8
     - 0
     - +10.9
     - 0
     - 0
     - 7,213 (spine cells)
     - 39,696 without taps
   * - release 1.1 clean run, bank after its ECO
     - ``scu_bank``, 4 ways
     - fff9eaf (``make signoff``)
     - ECO round 2, GDS, sign-off (passed)
     - +17.8
     - 0
     - +7.9
     -
     - 0
     - 6,468
     - 26,563 without taps
   * - release 1.1 clean run, top after its ECO
     - ``scu``, 4-way banks
     - fff9eaf (``make signoff``)
     - ECO, extraction, GDS, flat timing and sign-off (passed)
     - +16.8
     - 0
     - +10.9
     - 0
     - 0
     - 7,213 (spine cells)
     - 39,696 without taps
   * - power corner run, bank after its ECO
     - ``scu_bank``, 4 ways
     - d22cb49 (stages of ``make signoff``)
     - ECO round 2, GDS, sign-off at the SS power corner (passed)
     - +17.8
     - 0
     - +7.9
     -
     - 0
     - 6,468
     - 26,563 without taps
   * - power corner run, top after its ECO
     - ``scu``, 4-way banks
     - d22cb49, sign-off at 3c24c0f
     - ECO, extraction, GDS, flat timing and sign-off at the SS power corner (passed)
     - +16.8
     - 0
     - +10.9
     - 0
     - 0
     - 7,213 (spine cells)
     - 39,696 without taps

Records
-------

- :doc:`bank_trial` takes the bank from its first synthesis to GDS.
- :doc:`top_trial` places the spine around four bank copies.
- :doc:`cell_count` gives the first synthesis counts of both levels and the choice of ways.
- :doc:`bank_2way` takes the 2-way bank to GDS and through sign-off.
- :doc:`top_2way` takes the top on the 2-way bank to GDS, sign-off, flat timing and the project's own checks.
- :doc:`clock` gives the clock tree runs that set the bank's macro clocking and the top's spine delay.
- :doc:`bench` gives the testbench, coverage and mutants at 4 ways.
- :doc:`bank` takes the 4-way bank to GDS and through sign-off.
- :doc:`top` takes the top on the 4-way bank to GDS, sign-off, flat timing and the project's own checks.
- :doc:`signoff_run` gives the clean ``make signoff`` runs at 4 ways (release 1.0's first run and its repeat in one
  invocation, and release 1.1's run), with both levels, flat timing and the own checks.
- :doc:`handoff` collects the hand-off views of release 1.0's repeat run and of release 1.1's run.
- :doc:`release` gives the release bars of releases 1.0 and 1.1.
- :doc:`hold_cells` counts the hold repair cells of release 1.0 by level and path class, with their area and power.
- :doc:`hold_recovery` takes both levels through the flow again with the hold cell recovery (release 1.1 candidate).
- :doc:`power_corner` builds release 1.1's databases again and judges power and static IR drop at the slow corner.
