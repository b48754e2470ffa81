Clean sign-off run
==================

This record holds two runs of ``make signoff`` for release 1.0 and one for release 1.1 (see Release 1.1 run, at the
end), each on a fresh clone whose ``build/`` was an empty folder, with 8
threads for the bank and 12 for the top. Each built the 4-way bank from synthesis to GDS and its views, the top on them
to GDS, then ran ``signoff`` on both levels, flat timing in both modes at both corners, the project's own checks and
the hand-off collection. The checkout stood beside the locked limits, so the lock check compared them.

- The first run, at commit c53582a, took 3 h 17 min in its second invocation. The bank's stages up to global routing
  were made by a first invocation of the same command at commit 2f26ab1, which was stopped in the bank's detailed
  routing when the top's constraints changed. The bank's inputs are the same at both commits, so the second invocation
  took those stages from its stamps and made the rest. Its top verdict was SIGNOFF FAIL on stale pending rows (see
  Sign-off of the top).
- The repeat, at commit 817f611, ran as one invocation from the empty folder in 3 h 14 min and ended with every step
  passed and SIGNOFF PASS at both levels (see Repeat run). Its flow inputs are those of c53582a, and it made both
  levels' routed databases byte for byte as the first run did, so every figure below stands for both runs.

.. image:: images/signoff_top_final.png
   :width: 400

The picture is the routed top: ingress FIFO (green, north), packer (red), fold array (yellow), the four bank queues
(cyan), the register groups (magenta, at each bank's pins) and the registers (dark green, south), between the outlines
of the four bank copies.

Changes since the previous runs
-------------------------------

The previous top (see the top record) routed clean but left six items open. Each was fixed at its cause before this
run.

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - Bank hold, two scan shift paths 0.29 ps short
     - Hold repaired 10 ps clear before routing lost about 10 ps there
     - The bank repairs hold 20 ps clear
   * - Flat hold on the eviction bus, -25.8 ps slow and -13.9 ps fast
     - The bank's Liberty view gives each clocked output from the latest path only, so the top read +28.5 ps on a
       path that flat timing read at -25.8 ps, and never padded it
     - Both modes' constraints derate the view's arcs early by 0.75, which puts the top's reading below flat timing's
       at both corners (review row C9)
   * - Shift hold on ``scan_in[24]``, -11.7 ps
     - The flow timed every scan input's hold against ``clk``, but the last chain is on ``pclk``
     - The flow's constraints time that input from ``pclk``'s mean arrival
   * - Top IR drop 1.95% against its 1.75% share (typical corner)
     - The M8 and M9 straps were 21.6 um apart, as sized at 2 ways
     - M8 and M9 at 10.8 um
   * - Clock slew 63 ps at the typical corner on two egress registers
     - Two leaf nets of a gated packer branch reached 78 and 101 um from their buffer
     - The top's clock hook gives the far loads of such a net a copy of its buffer, halfway to them
   * - Data slew 0.3264 ns at the slow corner, ``u_port0/req_operand[7]``
     - A routed net came out 20% over the repair's target at a margin of 15%
     - Slew repaired 25% clear

Bank
----

.. image:: images/signoff_bank_final.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ps)
     - Hold WNS / TNS, fast (ps)
     - Utilization
     - Clock span slow / fast (ps)
     - Hold buffers inserted
   * - Placement (ideal clocks)
     - -3.6 / -4.2
     - -11.2 / -499.4
     - 52.6%
     -
     -
   * - Clock tree
     - +14.0 / 0
     - +19.3 / 0
     - 59.8%
     -
     - 4,803
   * - Routed and extracted
     - +8.9 / 0
     - +11.6 / 0
     - 59.8%
     - 51.1 / 36.9
     - 4,803 and 376 at global route

Global routing had no overflow (M2 36.0%, M3 39.4%, M4 24.3%), and detailed routing ended with 0 violations::

   13540. 2401. 1981. 76. 4. 3. 3. 0.   (violations at the end of each iteration)

The 20 ps hold margin costs 3 points of utilization and about 3,600 more hold buffers than the 10 ps margin of run 2
(1,548 buffers, 56.9%). The worst setup path is the fold's forwarding select into the write register (+8.9 ps), and the
worst hold path at sign-off is the sweep's aged flag into the input buffer's scan input (+11.6 ps at the fast corner).

``signoff run signoff/scu_bank.toml`` in this run::

   SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank's figures had been recorded from the same database beforehand (``--record``, commit 2c8545a), after its hold
row was dropped from ``signoff/pending``, so the record check passed here. Static drop at the typical corner is 0.31% on VDD
and 0.31% on VSS, at a key macro.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Clock span slow / fast (ps)
     - Hold buffers inserted
     - Notes
   * - Placement
     - +27.7
     - -85.8 (ideal clocks)
     -
     -
     - 81.2% with the bank outlines
   * - Clock tree
     - +10.0
     - +9.4
     - 74.4 / 48.2 (spine only)
     - 1,697
     - 4 delay buffers, register groups at 486.9 ps against 498.5 ps; 2 leaf nets split
   * - Global route
     - +10.0 after repair
     - +10.0 after repair
     -
     - 567
     - 0 overflow, M3 at 36.9%, 23.7% of all resources
   * - Routed and extracted
     - +26.6
     - +2.8
     - 88.5 / 62.8 (spine only)
     - 2,264 in all
     - 0 violations after 62 minutes

From the clock hook::

   [INFO FLW-0994] cts_post: 4 delay buffers, register groups at 486.9 ps against 498.5 ps
   [INFO FLW-0995] cts_post: clock net clknet_4_11_0_u_packer\/g_slot\[3\].slot_clk reached 100.7 um, 1 of 6 loads moved to ...
   [INFO FLW-0995] cts_post: clock net clknet_4_14_0_u_packer\/g_slot\[3\].slot_clk reached 76.8 um, 2 of 4 loads moved to ...
   [INFO FLW-0996] cts_post: 2 clock leaf nets split

Detailed routing::

   27464. 6837. 6428. 468. 56. 0.   (violations at the end of each iteration)

The top needed fewer hold buffers than before (2,264 against 3,614), although the eviction bus is now padded. The
flow's own report reads hold at +2.8 ps, the flow's derated view of the bank included.

Flat timing
-----------

``make top-flat-timing`` read both netlists with their parasitics, in both modes at both corners::

   flat_timing: PASS func slow  clock span 93.1 ps (at most 100 ps at the slow corner)
   flat_timing: PASS func slow  register group offset 21.4 ps (at most 30 ps at the slow corner)
   flat_timing: PASS func slow  setup WNS 8.9 ps TNS 0.0 ps
   flat_timing: PASS func slow  hold WNS 29.8 ps TNS 0.0 ps
   flat_timing: PASS func fast  setup WNS 227.1 ps TNS 0.0 ps
   flat_timing: PASS func fast  hold WNS 5.0 ps TNS 0.0 ps
   flat_timing: PASS shift slow  hold WNS 36.1 ps TNS 0.0 ps
   flat_timing: PASS shift fast  hold WNS 7.4 ps TNS 0.0 ps

The worst flat hold path is now inside the spine (``u_unpack/s1_key[93]`` to ``s1_key[179]``, +5.0 ps at the fast
corner), and no eviction path is among the ten worst at either corner. The clock span (93.1 ps) is closer to its limit
than before (85.6 ps). The banks' own span also grew, from 46.0 to 51.1 ps, with the larger hold repair. The same script failed
on the bad input (a 600 ps clock) as it must.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, both levels
     - PASS, 25 chains, 30,923 flops, longest 1,332, at least 256 bits through each
   * - Four-state, RTL and gates
     - PASS, 0 control outputs unknown after reset, 0 unknown data samples while valid
   * - SLVT share
     - PASS, 0.72% of 170,018 standard cells
   * - Idle power, slow corner
     - PASS, 8.10 mW idle is 11.63% of 69.63 mW at full load (7.67% at TT)
   * - Bank floorplan, top floorplan
     - PASS (bank 52.6% placed; top 13 checks, supply pins on M9 alone)
   * - Each own check on its bad input
     - fails as it must

Sign-off of the top
-------------------

``signoff run signoff/scu.toml`` in this run met every check but ended::

   SIGNOFF FAIL scu (not signed off): 26 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
           fail pending/drop/*: nothing fails under the pending row scu:ir:drop/*: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row scu:slack:hold/shift/*: remove the row
           fail pending/slew/*/TT: nothing fails under the pending row scu:clocks:slew/*/TT: remove the row
           fail pending/slew/*/SS: nothing fails under the pending row scu:electrical:slew/*/SS: remove the row

The four failures are rows of ``signoff/pending`` for the items that this run closed. Sign-off fails a row that covers
nothing, so the rows were removed (commit 699d54f, together with the flat timing row). The measured items:

.. list-table::
   :header-rows: 1

   * - Item
     - Before (previous top)
     - This run
   * - Setup, slow corner
     - +28.6 ps
     - +24.5 ps (``ing_valid`` to an ingress clock gate's enable)
   * - Hold, functional
     - +5.5 ps
     - +5.0 ps at FF (in the spine), +8.0 ps at SS on the eviction bus (``u_bank3/evict_operand[4]``)
   * - Hold, shift
     - -11.7 ps on ``scan_in[24]``
     - +3.1 ps at FF (``scan_in[20]`` into ``u_port3``)
   * - Static IR drop, typical corner
     - 1.95% VDD, 1.88% VSS
     - 1.41% VDD, 1.37% VSS (at ``u_bank1`` and ``u_bank3``)
   * - Clock slew, typical corner
     - 63.0 ps on 2 pins
     - 31.2 ps worst, 0 of 9,623 pins over 60 ps
   * - Data slew, slow corner
     - 0.3264 ns on 1 pin
     - 0.2988 ns worst, 0 pins over 0.32 ns
   * - Port skew, slow corner
     - 28.2 ps
     - 36.4 ps (at most 47.1 ps)
   * - DRC, LVS, mutants, levels
     - pass
     - pass (mutants 27 of 30)

The record check passed, because every figure lay within 2% of runs/signoff.csv. The sign-off runs that follow, on
the same databases with the empty pending list, are in the release record.

Hand-off
--------

``make handoff`` ran in this run after both sign-off runs and passed::

   handoff: bank insertion delay at slow: mean 303.5 ps, 259.6 to 323.8 ps in the Liberty view
   handoff: bank insertion delay at typical: mean 231.3 ps, 198.9 to 254.1 ps in the Liberty view
   handoff: bank insertion delay at fast: mean 191.5 ps, 165.5 to 215.9 ps in the Liberty view
   handoff: PASS, 20 views (560.5 MB) in build/handoff, listed in MANIFEST.txt

Its manifest names commit 699d54f, because the checkout had been moved on to it for the pending list before the
collection ran. The flow inputs are the same as at c53582a. It records the top's sign-off verdict of this run (SIGNOFF
FAIL, on the stale rows) and the bank's (SIGNOFF PASS).

Repeat run
----------

``make signoff`` at commit 817f611 (the pending list empty, the figures of both levels recorded) ran from an empty
``build/`` in one invocation::

   == bank_place: pass (316 s)
   == bank_final: pass (3012 s)
   == bank_views: pass (68 s)
   == top_route: pass (3175 s)
   == flat_timing: pass (128 s)
   == idle_power: pass (1157 s)
   == scu_bank_signoff: pass (704 s)
   == scu_signoff: pass (2780 s)
   == handoff: pass (65 s)
   24 passed, 0 failed

   SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(excerpts of the run's step lines; every other step passed too). The top's record check compared the figures recorded
from the first run's databases (``PASS record 23 of 23 items passed``). Both levels' ``6_final.odb`` have the same MD5
sums as the first run's (bank ``c1b5b767...``, top ``6fe4b300...``), as do the bank's three Liberty views and the
top's routed database before the final stage. Of the sign-off figures in both levels' ``report.json``, only the RTL
simulation time differs (top 5.89 s against 5.02 s, bank 6.73 s against 4.77 s). Flat timing, scan, four-state, SLVT
and idle power printed the same lines as in the first run. The hand-off views are listed in the hand-off record:
their manifest names commit 817f611 and both levels' SIGNOFF PASS. The top GDS has the same size as the first run's
and differs in 990 bytes, all inside the date fields of the library and cell headers (compared record by record).

What was not run
----------------

The bank's ECO stage (``make bank-eco``) was not needed and did not run. ``make handoff-bad`` is not part of
``make signoff``. It was run on these results afterwards and failed as it must::

   handoff: FAIL view scu_bank SPEF typical (scu_bank_typical.spef): build/handoff_bad/scu_bank_signoff/parasitics/TT.spef holds no net
   handoff-bad: the hand-off failed on the bank's typical SPEF, as it must

Release 1.1 run
---------------

``make signoff`` at commit fff9eaf (flow inputs of 9c3e772; the pending list empty; both levels' figures recorded from
the release 1.1 candidate, see the hold recovery record) ran on a fresh clone with an empty ``build/``, beside the
locked limits, in one invocation::

   == bank_place: pass (552 s)
   == bank_final: pass (3987 s)
   == bank_eco: pass (1114 s)
   == bank_views: pass (67 s)
   == scu_bank_signoff: pass (1171 s)
   == top_cts: pass (600 s)
   == top_grt: pass (531 s)
   == top_route: pass (5301 s)
   == top_final: pass (365 s)
   == top_eco: pass (1613 s)
   == flat_timing: pass (181 s)
   == scan: pass (502 s)
   == idle_power: pass (2043 s)
   == scu_signoff: pass (4521 s)
   == handoff: pass (124 s)
   26 passed, 0 failed

   SIGNOFF PASS scu_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, faults

(excerpts of the run's step lines; every other step passed too). For the first minutes a landing check of the
project ran beside it on the same machine, so the bank's placement and final stages took longer than in the release
1.0 runs. Each level's record check compared its figures with those recorded from the candidate (``PASS record``, bank
22 of 22 items, top 23 of 23).

The run made the candidate again, as far as these comparisons show (the candidate's databases were not kept, so they
were not compared byte for byte):

- the bank's ECO made the same edits (2 cells added, 1 resized, DRT-1231 on ``u_sweep/aged_q[111]``'s scan-enable pin
  and its nets routed again, no router violation; nothing in round 2), and the bank's sign-off figures are the
  recorded ones to the last digit (setup +17.809 ps, hold +7.87 ps at FF, 4,150.12 um2, 54.6815 mW at the typical corner);
- the top's detailed route went through the same violation counts as the third top's (22,714, 6,995, 6,636, 504, 51,
  14, 14, 0);
- the top's ECO priced the same spine delay candidates to the tenth of a ps, picked the BUFx2 (worst margin +9.0 ps)
  and added the same seven cells;
- flat timing printed the candidate's lines (span 92.2 ps, register groups 13.3 and 10.3 ps, setup +17.8 ps, hold
  +24.7, +6.8, +33.4 and +12.0 ps), scan shift, SLVT (0.82% of 145,948 cells) and idle power (7.2324 of 66.6033 mW,
  10.86% at SS; 7.11% at TT) printed the candidate's figures;
- ``scripts/hold_cells.py`` on both levels' final databases counted the candidate's hold cells class by class: bank 488
  (49.48 um2; 477 HB4xp67, 11 BUFx2), top 4,124 (420.90 um2; 4,109 HB4xp67, 15 BUFx4 SLVT).

The hold cells' share of power was not computed again on this run (``scripts/hold_power.py`` needs the idle power
check's waveforms, which ``make signoff`` does not keep); the candidate's figures (2.00% at full load, 5.35% idle)
stand for it, on the grounds above: the same hold cells and the same idle and full-load power to the last digit.

.. image:: images/hold_top_eco.png
   :width: 400

The picture is the top after its ECO, as the ECO stage saved it (``eco.png``); it has the same MD5 sum as the
candidate's picture of the hold recovery record, so the file there serves both.

Both levels' ``6_final.odb`` (the ECOs' results) have these MD5 sums, for a later run to compare: bank ``5441fe1e...``,
top ``5ff216c6...``; the top's database can differ by about 1,100 bytes between runs of equal inputs (the hold recovery
record), so compare its netlist too: ``6_final.v`` bank ``275ca9b7...``, top ``7c02cd16...``.
