Hold cell recovery (release 1.1 candidate)
==========================================

This record takes both levels through the flow once more with the changes below, which recover most of the area and
power that hold repair spent in release 1.0 (see the hold cell record in ``runs/``). No RTL, constraint or test changed.
The flow inputs are those of commit 07a70f2. The run was made in a working tree whose bank synthesis, floorplan and
placement came from the repeat clean sign-off run at 817f611: their inputs did not change, so their stamps held, and
the bank was rebuilt from its clock tree stage on and the top from its floorplan on. Threads were pinned as in
``make signoff`` (bank 8, top 12).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why
   * - The bank repairs hold 10 ps clear at the clock tree and global routing stages, on top of the constraints'
       10 ps of hold uncertainty (release 1.0: 20 ps)
     - ``flow/scu_bank/cts.mk``
     - The 20 ps margin cost about 3,600 buffers against a 10 ps run. The few ps that flat timing reads worse inside
       a block are left to the ECO, which repairs the routed bank to 6 ps
   * - Hold repair may use the delay cells HB1xp67 to HB4xp67 (LVT). Setup repair runs first with the dont-use list
       as it stands, then hold repair with the delay cells freed; synthesis and placement keep the list
     - ``flow/common/hold_repair.tcl``, the clock tree and global route stages of both levels and the bank's ECO
     - The list's ``*xp*_ASAP7*`` bars the delay cells with the small logic cells. OpenROAD's hold repair takes the
       buffer with the most delay for its area, which is now HB4xp67 (0.102 um2, against two or three BUFx2 at
       0.0729 um2 each)
   * - Each scan chain is ordered anew once the clock tree is built: depth first along the tree, each leaf's flops
       together in a serpentine, and at each node the later-arriving branch first. Each chain keeps its flops, ports,
       port buffers and length, and the top's chain 24 stays on ``pclk``
     - ``flow/common/scan_restitch.tcl``, in the clock tree stage's hook of both levels
     - Two thirds of release 1.0's hold area sat on shift paths (see below)
   * - The bank's timing ECO is a stage of ``make signoff``, between the bank's final stage and its views; its
       second round's result is the bank's final layout
     - ``mk/flow_bank.mk``, ``flow/scu_bank/eco.tcl``, ``signoff/scu_bank.toml``, ``mk/checks.mk``,
       ``mk/flow_top.mk``, ``mk/handoff.mk``, ``scripts/run_signoff.sh``
     - Flat timing reads hold inside a block a few ps worse than the block alone, so the routed bank is brought to
       the ECO's margins (setup 10 ps, hold 6 ps) on its own extraction
   * - The ECO's router faults fixed at their causes (see the ECO folder's notes): new cells keep a site clear of
       every routed cell, and the clock root nets' non-default rule is lifted while the touched nets are routed
     - ``flow/scu_bank/eco.tcl``, ``flow/scu_bank/eco.mk``
     - Release 1.0's bank ECO did not converge: 578 violations after two iterations on the 2-way bank, and 391 on
       release 1.0's bank in a trial of this session

Why the chains are ordered along the tree
-----------------------------------------

At the fast corner an SDFHx1's clock-to-QN is about 30 ps and its SI hold time about 5 ps, and the constraints add
10 ps of hold uncertainty and derate the clock path by 0.95 early and 1.05 late. Two flops on one leaf share their whole
clock path, so their shift path keeps about 15 ps; between leaves of different gated branches, the derate on the
unshared clock path (over 100 ps) takes about 10 ps more, and the later leaf's clock can come on top. A first trial
ordered each chain by the flops' early clock arrival in steps of 8 ps: the bank's clock tree stage still found 3,045
hold violations and left 2,219 hold cells, 1,896 of them on shift paths, because neighbours in a step sat on different
branches. Ordered along the tree, the same stage found 1,145 violations and left 349 hold cells, 18 on shift paths.
In a session of its own on the first trial's clock tree database, ordering the chains along the tree (which took out
that trial's shift-path hold cells) left 22 of the bank's 5,327 SI pins below 10 ps of hold slack.

Bank
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold cells (um2)
     - Notes
   * - clock tree
     - +12.8
     - +9.4
     - 349 (35.39)
     - Scan chains ordered along the tree: 82, 160, 181 and 182 leaves; 2 buffers of the old order removed.
       Release 1.0: 5,827 hold cells here
   * - global route
     - +10.4
     - +10.1
     - 487 (49.38)
     - No overflow (M2 36.1%, M3 38.1%, M4 25.1%); release 1.0 M2 36.0%, M3 39.4%
   * - routed (flow report)
     - +9.3
     - +0.7
     - 487 (49.38)
     - Detailed route 13,031, 2,395, 1,893, 91, 8, 8, 0 violations by iteration (36 minutes); routed utilization
       56.2% (release 1.0: 59.8%)
   * - ECO round 1
     - +18.0
     - +7.9
     - 488
     - One hold cell (HB4xp67) on the shift path that routing left at +0.65 ps, one buffer on a net over its slew
       limit, one swap to SLVT; the incremental route stood at 143, 15, 7 and 0 violations
   * - ECO round 2
     - +17.8
     - +7.9
     - 488 (49.48)
     - Nothing below the margins, so no net was routed again

Hold slack is the flow's own report at the fast corner, with the constraints' derates and uncertainty.

In round 1 the router still stopped once on a pin without an access point (DRT-1231, ``u_sweep/aged_q[111]``'s SE),
on a flop 40 um from either new cell. The script rerouted that flop's nets, its scan-enable net among them, and the
route then converged. The cause of that fault was not found; it is listed in the README's open items.

The bank's sign-off on the ECO result (``signoff run signoff/scu_bank.toml --record``) ended in SIGNOFF PASS with 29
checks passed, the ``frozen`` check now among them (5 of 5 items: the ECO changed only sizes and buffers)::

   PASS  frozen       5 of 5 items passed, 73 s
   PASS  slack        36 of 36 items passed, 147 s
   figures: ... cell_area_um2=4150.1 wire_length_um=1.8702e+05 power_mw=54.682 ... setup_slack_ns=0.017809 hold_slack_ns=0.00787 ...
   SIGNOFF PASS scu_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make check-scan-bank`` flushed the reordered chains on the ECO result::

   PASS scan shift: 4 chains, 5327 flops, longest 1332, at least 256 bits through each

Top, first run
--------------

The first top on the new bank views (flow inputs of commit 07a70f2) reordered the spine's nine chains along its tree
(87 to 167 leaves a chain, 8 for the chain on ``pclk``; 28 buffers of the old order removed) and routed clean::

   clock tree:   1,604 hold cells (163.70 um2), 777 on input ports and 681 on paths into or out of the bank copies
   global route: setup +10.1 ps, hold +10.0 ps, no overflow (M2 25.1%, M3 36.7%, M4 19.5%)
   routed:       28,580, 7,440, 6,673, 633, 56, 6, 3, 3, 0 violations by iteration (58 minutes)
   final:        setup +20.6 ps, hold +0.1 ps (flow report); 1,801 hold cells (183.81 um2)

Flat timing of that top failed two items::

   flat_timing: FAIL func slow  clock span 119.2 ps (at most 100 ps at the slow corner)
   flat_timing: PASS func slow  register group offset 28.8 ps (at most 30 ps at the slow corner)
   flat_timing: FAIL func fast  hold WNS -15.7 ps TNS -1197.1 ps
   flat_timing: PASS shift fast  hold WNS 4.3 ps TNS 0.0 ps

The worst hold paths ran from ``ing_flit`` to the ingress registers. The spine's clock tree came out 2.7 ps shorter
before its delay than in release 1.0 (349.9 against 352.6 ps at the register groups), so after four delay buffers the
groups stood more than half a buffer short of the target and the flow took a fifth, which put them 11.5 ps after it
(release 1.0: four buffers, 11.6 ps before it). The whole spine then arrived about 23 ps later, and the unit's span
grew by as much. The ingress ports are timed from the clock's mean arrival at the registers: in flat timing that mean
(480.9 ps) counts the banks' registers and stood 37 ps before the mean of the top's own report (518.2 ps), against
16 ps in release 1.0 (475.4 and 491.5 ps), so the ingress paths that the top's hold repair had padded lost about
21 ps of hold in flat timing.
The spine delay now stops while the groups are within one buffer's delay of the target, so that the spine stays ahead
of the banks' inputs by at most one buffer and never after them (commit 46a11c7), and the top was built again from its
clock tree stage. This run's sign-off was stopped when flat timing failed.

Top, second run
---------------

With the spine delay rule of commit 46a11c7 the top was built again from its clock tree stage on the same bank views::

   clock tree:   4 delay buffers, register groups at 484.0 ps against 498.6 ps (release 1.0: 486.9 against 498.5)
   global route: setup +14.3 ps, hold +9.5 ps, no overflow (M2 25.0%, M3 36.8%)
   routed:       28,296, 7,241, 6,706, 605, 65, 21, 20, 20, 0 violations by iteration (69 minutes)
   final:        setup +22.0 ps, hold +3.0 ps (flow report); 1,570 hold cells (160.23 um2)

.. image:: images/hold_top_final.png
   :width: 320

The picture is the second top after routing, the spine between the outlines of the four bank copies; the bank after its
ECO is ``images/hold_bank_eco.png``.

Flat timing of this top::

   flat_timing: PASS func slow  clock span 96.8 ps (at most 100 ps at the slow corner)
   flat_timing: PASS func slow  register group offset 10.6 ps (at most 30 ps at the slow corner)
   flat_timing: PASS func slow  setup WNS 17.8 ps TNS 0.0 ps
   flat_timing: PASS func slow  hold WNS 5.8 ps TNS 0.0 ps
   flat_timing: PASS func fast  setup WNS 233.6 ps TNS 0.0 ps
   flat_timing: FAIL func fast  hold WNS -0.9 ps TNS -1.6 ps
   flat_timing: PASS shift slow  clock span 64.0 ps (at most 100 ps at the slow corner)
   flat_timing: PASS shift slow  register group offset 28.5 ps (at most 30 ps at the slow corner)
   flat_timing: PASS shift slow  hold WNS 33.5 ps TNS 0.0 ps
   flat_timing: PASS shift fast  hold WNS 7.6 ps TNS 0.0 ps

Two paths fail hold by 0.9 and 0.7 ps at the fast corner in the functional mode, both from ``ing_flit`` (bits 65 and 56)
to ingress entry 4's data registers, through one HB4xp67 and the port's buffer. Flat timing times the port from the
unit's mean clock arrival, 263.9 ps at the fast corner, 3.5 ps before the mean of the top's own report (267.4 ps); the
top's hold repair aimed 10 ps clear (the worst at global routing was +9.5 ps), and the flow read +3.0 ps at worst after
routing. Hold into the banks passed in flat timing in both modes at both corners. This is not fixed in this record: the
next step is a hold margin at the top that covers the 3.5 ps and the routing's erosion, or an ECO stage at the top, and
the clean run after it.

Top, third run: hold 15 ps clear
--------------------------------

Commit 1eb03a3 raised the top's hold margin from 10 to 15 ps (``flow/scu/cts.mk``), to cover the 3.5 ps between the
unit's mean clock arrival and the spine's and the routing's erosion. The top was built again from its clock tree stage on
the same bank views (working tree, 12 threads)::

   clock tree:   4 delay buffers, register groups at 484.0 ps against 498.6 ps (as in the second run)
   global route: hold repair ended at +13.4 ps (RSZ-0064 on a scan input of u_ingress), no overflow
   routed:       22,714, 6,995, 6,636, 504, 51, 14, 14, 0 violations by iteration (81 minutes)
   final:        setup +19.2 ps, hold +8.7 ps (flow report); 4,119 hold cells (420.39 um2), 2,590 of them (264.34 um2)
                 on scan shift paths

Flat timing of this top::

   flat_timing: PASS func slow  clock span 77.4 ps (at most 100 ps at the slow corner)
   flat_timing: FAIL func slow  register group offset 32.7 ps (at most 30 ps at the slow corner)
   flat_timing: PASS func slow  setup WNS 17.8 ps TNS 0.0 ps
   flat_timing: PASS func slow  hold WNS 30.4 ps TNS 0.0 ps
   flat_timing: PASS func fast  setup WNS 230.3 ps TNS 0.0 ps
   flat_timing: PASS func fast  hold WNS 7.9 ps TNS 0.0 ps
   flat_timing: PASS shift slow  clock span 63.4 ps (at most 100 ps at the slow corner)
   flat_timing: PASS shift slow  register group offset 29.9 ps (at most 30 ps at the slow corner)
   flat_timing: PASS shift slow  hold WNS 33.4 ps TNS 0.0 ps
   flat_timing: PASS shift fast  hold WNS 12.0 ps TNS 0.0 ps

Hold now passed, and the register groups failed: the spine's registers arrived 17.8 ps earlier at the median than in the
second run (9,537 spine clock pins compared one by one in sta on both routed databases), while the clock tree stage
reported the same spine delay and estimates in both. Both routed databases have the same clock tree cells and the same
four spine delay buffers in the same places (a few clock buffers moved by a site or a row); the difference is the routing of
``spine_clock_3``, the 104 um net from the last spine delay buffer (a BUFx4 beside the clock port) to the spine tree's
root buffer ``clkbuf_0_clk`` near the die's centre. In the second run it was routed on M5 (99.7 um), in the third on M7
(79.7 um) and M5 (19.8 um), and the root buffer's arc read 57.2 ps against 76.9 ps at the slow corner. The clock tree
stage sizes the spine delay on wires estimated at M5 (``set_wire_rc -clock -layer M5``), and the router was free to take
clock nets from M4 to M7, so a change elsewhere (here the hold margin) could move the spine by a whole delay buffer.
From commit 460e974 the top's clock nets are routed on M4 and M5 only (``flow/scu/grt_pre.tcl``, the global route
stage's hook); the clock port's pin stays on M7.

The 15 ps margin also cost hold cells on the top's own scan shift paths, whose natural hold slack lies between 10 and
15 ps: 2,590 cells against 42 at 10 ps. The unit's hold area stays within the target (see below), but a margin for the
ports alone would save most of them; that is not done here.

Top, fourth run: clock nets on M4 and M5
----------------------------------------

Commit 460e974 kept the clock nets of the top on M4 and M5 at global and detailed routing, the layer that the clock
tree stage estimates. The top was built again from its global route stage (the clock tree stage's inputs had not
changed)::

   global route: hold repair found 1,027 endpoints short (worst -17.9 ps, bank outputs into u_port0) and ended at
                 +15.0 ps, no overflow
   routed:       22,327, 6,968, 6,489, 530, 20, 3, 3, 0 violations by iteration (81 minutes)
   final:        setup -0.8 ps, hold +5.2 ps (flow report); 4,602 hold cells (469.68 um2)

Flat timing of this top::

   flat_timing: FAIL func slow  clock span 104.7 ps (at most 100 ps at the slow corner)
   flat_timing: PASS func slow  register group offset 26.3 ps (at most 30 ps at the slow corner)
   flat_timing: PASS func slow  setup WNS 5.1 ps TNS 0.0 ps
   flat_timing: PASS func slow  hold WNS 33.2 ps TNS 0.0 ps
   flat_timing: PASS func fast  setup WNS 227.4 ps TNS 0.0 ps
   flat_timing: PASS func fast  hold WNS 5.2 ps TNS 0.0 ps
   flat_timing: PASS shift slow  clock span 77.4 ps (at most 100 ps at the slow corner)
   flat_timing: FAIL shift slow  register group offset 42.7 ps (at most 30 ps at the slow corner)
   flat_timing: PASS shift slow  hold WNS 38.8 ps TNS 0.0 ps
   flat_timing: PASS shift fast  hold WNS 14.1 ps TNS 0.0 ps

Both the clock port's net and the spine's root net now ran on M5 (the third top had 80 um of the root net on M7, the
second top 23 um of the port's net on M7), so the banks' inputs arrived 8 to 10 ps later than on the third top and the
spine's far branch, through ``clkbuf_0_clk``, later again: the spine's span grew to 104.7 ps and the shift-mode groups
stood 26 to 43 ps before the banks' inputs. The branch to the four banks' clock buffers (254 um) ran on M4 and M5 in the
third and fourth tops and half on M7 in the second. Commit 5b629b6 returns the clock nets to M4 to M7.

What the four tops show together: the span and the register groups pull the spine's delay in opposite directions. The
span is the spine's latest gated registers (the queue entries) less the banks' earliest registers, and the groups want
the spine's port registers, which sit 50 to 70 ps before the spine's latest, at the banks' inputs, which sit about 38 ps
after the banks' earliest. That leaves a window of about 35 ps for the spine's delay, which the clock tree stage sets in
steps of one BUFx4 (about 23 ps) on wires estimated at M5, while the router's choice of layer for three long clock nets
moves the result by up to 20 ps. The next step is to make the result independent of that choice, or to set the spine's
delay on the routed parasitics (an ECO stage at the top), and to narrow the spine's own spread.

Top ECO on the third top
------------------------

Commit 9c3e772 adds a timing ECO stage to the top (the ECO folder's notes). Its scripts were run one by one from that
commit's working tree on a copy of the third top's routed database (flow inputs of 1eb03a3) and the candidate's bank
after its ECO; ``make top-eco`` itself had not yet run. The spine delay's candidates, in flat sta on the routed unit
at the slow corner::

   spine_delay_pick: none               func  span  77.4 ps, worst group 32.7 ps   shift span 63.4 ps, worst group 29.9 ps
   spine_delay_pick: BUFx2_ASAP7_75t_L  func  span  91.0 ps, worst group 14.5 ps   shift span 61.9 ps, worst group 11.8 ps
   spine_delay_pick: HB1xp67_ASAP7_75t_L func span  94.9 ps, worst group 10.6 ps   shift span 61.9 ps, worst group  9.3 ps
   spine_delay_pick: BUFx4_ASAP7_75t_L  func  span  97.8 ps, worst group 12.4 ps   shift span 61.9 ps, worst group 12.3 ps
   spine_delay_pick: BUFx2_ASAP7_75t_L, worst margin +9.0 ps

The ECO (``flow/common/eco.tcl`` with ``flow/scu/eco.mk``)::

   before:             setup +19.2 ps, hold +8.7 ps, 6 slew violations
   spine delay:        BUFx2 after spine_clock_delay_0: setup +16.9 ps, hold +7.5 ps
   repairs:            1 slew buffer, 5 hold buffers (7 endpoints under 10 ps); hold +10.9 ps
   routing:            7 nets; DRT-1231 on two untouched scan-enable pins in u_ingress, their flops' nets routed again
                       (the scan-enable net among them): 116, 5, 5, 0 violations by iteration
   extracted (report): setup +16.8 ps, hold +10.9 ps; 39,696 cells, 7,213.4 um2; 4,124 hold cells (420.90 um2)

.. image:: images/hold_top_eco.png
   :width: 320

Flat timing of the top after its ECO, with the candidate's bank::

   flat_timing: PASS func slow  clock span 92.2 ps (at most 100 ps at the slow corner)
   flat_timing: PASS func slow  register group offset 13.3 ps (at most 30 ps at the slow corner)
   flat_timing: PASS func slow  setup WNS 17.8 ps TNS 0.0 ps
   flat_timing: PASS func slow  hold WNS 24.7 ps TNS 0.0 ps
   flat_timing: PASS func fast  setup WNS 236.3 ps TNS 0.0 ps
   flat_timing: PASS func fast  hold WNS 6.8 ps TNS 0.0 ps
   flat_timing: PASS shift slow  clock span 61.9 ps (at most 100 ps at the slow corner)
   flat_timing: PASS shift slow  register group offset 10.3 ps (at most 30 ps at the slow corner)
   flat_timing: PASS shift slow  hold WNS 33.4 ps TNS 0.0 ps
   flat_timing: PASS shift fast  hold WNS 12.0 ps TNS 0.0 ps

Every flat timing item passes. The unit's hold cells are then 4 x 49.48 + 420.90 = 618.82 um2, 28.2% of release
1.0's.

The same ECO was then run as make targets on a second copy of the third top, rebuilt from its global route stage in
another working tree with the same flow inputs (``make top-eco``, then ``make top-flat-timing``, at commit cbbc4b8):
the pick, the seven cells and the flat timing figures came out the same, and the ECO's final netlist was the same
byte for byte as the scripted run's. The rebuilt top's own final ``6_final.odb`` differed from the first copy's in
about 1,100 bytes, while the DEF written from each was the same; two global route databases of equal inputs, whose
logs were the same, also differed in about 1,100 bytes. A comparison of a clean run with these candidates should
compare DEF or netlists as well as bytes.

``signoff run signoff/scu.toml --record -j 8`` on the scripted run's databases, with the candidate bank's sign-off
run beside it::

   SIGNOFF PASS scu: 30 passed; not applicable: antenna, rebuilt, faults, record
   scu: cell_area_um2=7126.2 wire_length_um=4.1619e+05 power_mw=232.71 setup_slack_ns=0.015807 hold_slack_ns=0.009298

Its ``frozen`` check (5 items) held the ECO's result to the routed top. The run before it, without ``--record``,
failed only the record check (cell area 3.8% above the second top's recorded figure). The top's figures in
runs/signoff.csv are now this run's; the bank's stay those of the candidate bank.

The project's own checks on this pairing (``CHECKS_OUT=build/checks_eco`` in the second working tree)::

   PASS scan shift: 4 chains, 5327 flops, longest 1332, at least 256 bits through each
   PASS scan shift: 25 chains, 30923 flops, longest 1332, at least 256 bits through each
   PASS four-state: 0 of 6 control outputs unknown after reset, 0 unknown data samples while valid (424 control and 14 data samples)
   PASS slvt share: SLVT 0.82% of 145948 standard cells, limit 25%
   PASS top floorplan: 13 checks passed
   PASS idle power: idle 7.2324 mW is 10.86% of full load 66.6033 mW at ss (scu, limit 15%), 7.11% at tt (5.5696 of 78.2911 mW)

The hold cells' power on that run's activity (``scripts/hold_power.py``), with the bank's table of the candidate bank::

   hold_power: load at ss: standard cells 66.603 mW, hold cells 1.333 mW (2.00%)
   hold_power: idle at ss: standard cells 7.232 mW, hold cells 0.387 mW (5.35%)

Against the first candidate (1.71% and 4.81%), the top's shift-path cells from its 15 ps margin add 0.17 mW at full
load; the ingress ports' cells carry most of the idle share (0.372 mW).

The bank in this pairing is the candidate's, whose ECO read its constraints before its extraction (the ECO folder's
notes). Both of its rounds were run again, script by script in a copy, from the candidate's routed bank with
the ECO script of 9c3e772, which reads the extraction first: they made the same edits (one SLVT swap, one hold cell,
one slew buffer; nothing in round 2), met the same DRT-1231 on ``u_sweep/aged_q[111]``'s SE, and wrote the same
routed databases byte for byte (``5_route.odb`` of both rounds).

Top with a 10 ps margin (not finished)
--------------------------------------

The top's 15 ps hold margin put about 2,500 hold cells on the top's own shift paths. With the top's ECO repairing
hold on the routed top, a 10 ps margin at the flow's stages was tried on the third top's placement, in a working tree
whose only change was ``HOLD_SLACK_MARGIN`` 10 in ``flow/scu/cts.mk`` (not committed)::

   clock tree:   3,111 hold endpoints under the margin, 176 hold cells (15 ps on the same placement: 5,617 and 2,568)
   global route: 188 more hold cells, hold +10.0 ps after repair, no overflow, 82% utilization

Its detailed route was stopped at 30% to leave memory to the clean run's top route, and its
databases were not kept. Its route, the top's ECO on it and its flat timing were not run, so whether 10 ps and
the ECO keep flat hold at the fast corner above zero is untried; the flow keeps 15 ps.

Sign-off, own checks and figures
--------------------------------

``signoff run --record`` on both levels of the candidate wrote runs/signoff.csv (the record of this candidate)::

   SIGNOFF PASS scu_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scu: cell_area_um2=6865.3 wire_length_um=4.1396e+05 power_mw=232.59 setup_slack_ns=0.021186 hold_slack_ns=0.002692

The project's own checks on the candidate's final layouts, run one by one with ``CHECKS_OUT=build/checks_r11``::

   PASS scan shift: 25 chains, 30923 flops, longest 1332, at least 256 bits through each
   PASS four-state: 0 of 6 control outputs unknown after reset, 0 unknown data samples while valid (424 control and 14 data samples)
   PASS slvt share: SLVT 0.84% of 143394 standard cells, limit 25%
   PASS idle power: idle 7.2085 mW is 10.86% of full load 66.3942 mW at ss (scu, limit 15%), 7.11% at tt (5.5522 of 78.0383 mW)
   PASS top floorplan: 13 checks passed
   top-flat-timing-bad: flat timing failed on the short period, as it must

The hold cells of the candidate, by ``scripts/hold_cells.py`` on the bank after its ECO and on the second top, and
their power by ``scripts/hold_power.py`` on the idle power check's activity (run with ``--keep-vcd``):

.. list-table::
   :header-rows: 1

   * - Class
     - Bank, cells (um2)
     - Top, cells (um2)
     - Unit, cells (um2)
     - Full load, mW
     - Idle, mW
   * - scan
     - 47 (4.80)
     - 42 (4.29)
     - 230 (23.49)
     - 0.014
     - 0.001
   * - functional
     - 117 (11.94)
     - 141 (14.39)
     - 609 (62.15)
     - 0.112
     - 0.002
   * - input ports
     - 258 (26.24)
     - 796 (81.24)
     - 1,828 (186.20)
     - 0.622
     - 0.340
   * - macros or bank copies
     - 66 (6.50)
     - 591 (60.32)
     - 855 (86.32)
     - 0.385
     - 0.004
   * - all
     - 488 (49.48)
     - 1,570 (160.23)
     - 3,522 (358.15)
     - 1.132 (1.71%)
     - 0.347 (4.81%)

Against release 1.0 (30,123 cells, 2,195.95 um2, 7.35% and 16.74% of the standard cells' power), the unit's hold cells
take 16.3% of the area, 11.7% of the cells, 22% of the full-load power and 26% of the idle power. The README's table
sets the other figures beside release 1.0's.

What was not run
----------------

- No clean ``make signoff`` was run while these candidates were built: both were built stage by stage in working
  trees. A later clean ``make signoff`` at commit fff9eaf (flow inputs of 9c3e772) made the second candidate again,
  with the top's ECO in it (the clean sign-off run, Release 1.1 run).
- ``make handoff`` was not run on either candidate; it ran inside the clean run.
- The bank's floorplan check (``make bank-check``) was not run again: it reads the bank's placement, whose inputs did
  not change.
- The ECO's new guard (a round that ends with router violations fails) was later seen failing on a DRC report with
  one violation written by a stand-in router (the ECO guard record); a real route that ends with violations has not
  occurred.
