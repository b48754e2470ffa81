Power and IR drop at the slow corner
====================================

The requirements set the power and static IR drop targets at the slow corner (SS, 0.63 V, 100 C), but neither level's
sign-off configuration named a power corner, so sign-off judged power and IR drop at its default, the typical corner,
in every run up to release 1.1. The locked limits of both levels now set ``[power] corner = "SS"``. At SS the supply
is 10% lower and each macro's fixed 3 mW draws about 11% more current, so the drop, as a share of the supply, rises.
This run judged both levels of release 1.1 at SS. No RTL, constraint setting or flow setting changed.

What was run
------------

The databases of the release 1.1 clean run were not kept, so they were built again. A fresh clone of commit d22cb49
(the flow inputs of 9c3e772, and a comment in the bank's functional constraints) ran every layout stage of
``make signoff`` from an empty ``build/``, stage by stage with the same make targets and thread counts (bank 8, top
12), with the top's synthesis beside the bank's placement and the locked limits beside the checkout::

   top-synth rc=0 81 s        bank-place rc=0 655 s      bank-final rc=0 4262 s     bank-eco rc=0 1545 s
   bank-views rc=0 98 s       top-floorplan rc=0 138 s   top-place rc=0 773 s       top-cts rc=0 907 s
   top-grt rc=0 725 s         top-route rc=0 6695 s      top-final rc=0 469 s       top-eco rc=0 2230 s

``signoff run`` then ran on each level with its own ``--out``, and ``signoff run --release`` beside it. The top's
power check also ran alone on the routed top before its ECO (``--only power,ir``), to set the record's power figure
before the full run. ``make top-flat-timing`` ran on the final databases (PASS).

Bank
----

The bank came out byte for byte as in the release 1.1 clean run: its ``6_final.odb`` and ``6_final.v`` after the ECO
have the MD5 sums recorded there (``5441fe1e...``, ``275ca9b7...``). Its sign-off ended in SIGNOFF PASS (30 passed,
record check 22 of 22 items), and so did ``--release``::

   PASS  power        3 of 3 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1231 s
   drop/VDD 0.38794 % (at most 0.75), 2.44 mV at way[3].u_key_sram/u_macro (73.462, 73.104)
   drop/VSS 0.37873 % (at most 0.75), 2.39 mV at way[3].u_key_sram/u_macro (73.462, 72.72)
   SIGNOFF PASS scu_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top
---

The top's detailed route reported other violation counts by iteration than the release run's record gives (28,565,
7,439, 7,022, 540, 51, 14, 14, 0 against 22,714, 6,995, 6,636, 504, 51, 14, 14, 0) and took 112 minutes, with the
bank's sign-off beside it. Its final stage read the release run's flow figures (setup +19.2 ps, hold +8.7 ps), its ECO
made the same edits (the BUFx2 after the spine's first delay buffer, 7 new cells, hold +10.9 ps after repair), and
the ECO's ``6_final.odb`` and ``6_final.v`` have the MD5 sums recorded for the release run (``5ff216c6...``,
``7c02cd16...``). Flat timing printed the release run's lines (span 92.2 ps, register groups 13.3 and 10.3 ps,
setup +17.8 ps, hold +24.7, +6.8, +33.4 and +12.0 ps).

The power check on the routed top before its ECO read 227.73 mW, 2.1% below the recorded 232.713 mW of the typical
corner, which the record check would fail, so that figure went into ``runs/signoff.csv`` (commit 3c24c0f) before the
full run. Sign-off of the top after its ECO::

   PASS  power        4 of 4 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1149 s
   drop/VDD 1.70 % (at most 1.75), 10.74 mV at u_bank1 (234.468, 176.397)
   drop/VSS 1.65 % (at most 1.75), 10.42 mV at u_bank3 (234.468, 55.053)
   PASS  drc          3 of 3 items passed, 2388 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, faults

.. image:: images/hold_top_eco.png
   :width: 400

The picture is the top after its ECO. The database is the release run's byte for byte, so the release run's picture
serves. The drop lies 0.05 points under the top's share. Each bank instance counts with the 53.9 mW of the bank's own run,
and the worst points lie where the east banks' current comes down the top's grid to their M6 pins, as at the typical
corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical corner (release 1.1 clean run, fff9eaf)
     - Slow corner (this run)
   * - Bank power in sign-off
     - 54.68 mW
     - 53.90 mW
   * - Bank static IR drop
     - 0.31% VDD, 0.31% VSS
     - 0.39% VDD (2.44 mV), 0.38% VSS (2.39 mV), against 0.75%
   * - Top power in sign-off, four banks counted
     - 232.71 mW
     - 227.73 mW (each bank at its own run's 53.9 mW)
   * - Top static IR drop
     - 1.40% VDD, 1.36% VSS
     - 1.70% VDD (10.74 mV), 1.65% VSS (10.42 mV), against 1.75%
   * - Both levels, worst rail
     - 1.71%
     - 2.09% (VDD) against 2.5%

The bank's power falls slightly at SS, because its standard cells draw less at 0.63 V than at 0.7 V, but its current
rises with the lower supply, so the drop rises by a quarter as a share of the supply. The top's drop is set by the
banks' current through the top's grid down to their M6 pins, so it rises with them.

What was not run
----------------

``signoff run --release`` on the top, started beside its full run with 5 threads, had passed 26 checks with none
failed and was in its DRC (66 of 140 windows) when it was stopped, so the top's release bars were not judged at SS.
The project's own checks (scan shift, four-state, SLVT, idle power, floorplan checks) and the hand-off collection
were not run again on these databases: they are the release run's byte for byte, and those checks do not depend on the
power corner. The idle power check measures SS and TT itself, and its figures (10.86% at SS, 7.11% at TT) are the
release run's. The hold cells' power share was not recomputed. ``make handoff-bad`` was not run.
