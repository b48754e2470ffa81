Top on the 4-way bank
=====================

This run floorplanned, placed, clocked and routed ``scu`` around four copies of run 2 of the 4-way bank (see the bank
record), from the bank's views written one corner a session, at commit dcc1b95 with 12 threads (``make top-grt``,
``make top-route``, ``make top-final``). The final stage was run again at commit adcf9cf after a fix described below.

.. image:: images/top_final.png
   :width: 400

The picture shows the routed spine, one colour a unit: ingress FIFO (green, north), packer (red, beside it), fold
array (yellow), the four bank queues (cyan, middle), the register groups (magenta, along the spine's edges at each
bank's pins) and the registers (dark green, south). The bank copies are the four outlines on either side.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 289.224 x 234.63 um (67,861 um2), core 66,611 um2
   * - Spine
     - 70.2 um wide, from 109.512 to 179.712 um
   * - Channel between the north and south banks
     - 11.61 um
   * - Banks
     - ``u_bank0`` and ``u_bank2`` MY on the west, ``u_bank1`` and ``u_bank3`` R0 on the east
   * - Supply pins
     - M9 only (56 shapes on M6 and M8 dropped after the grid)
   * - Register groups
     - each bank's request, flush, grant and age-tick registers 5.1 to 7.6 um on average from the bank pins they drive
       (at most 12.5 um); 984 cells moved there after global placement

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Clock span, slow / fast (ps)
     - Hold buffers
     - Notes
   * - Placement
     - +25.6
     - -37.1 (ideal clocks)
     -
     -
     - 33,484 cells, 81.2% with the bank outlines
   * - Clock tree
     - +10.4
     - +9.8
     - 69.8 / 44.3 (spine only)
     - 3,191
     - 5 delay buffers, register groups at 511.9 ps against 498.2 ps
   * - Global route
     - +11.0 after repair
     - +10.0 after repair
     -
     - 3,614
     - 0 overflow, M3 at 36.6%, 23.6% of all resources
   * - Routed and extracted
     - +29.2
     - +5.5
     - 71.9 / 45.2 (spine only)
     - 3,614
     - 0 violations after 68 minutes

Detailed routing converged as the bank's did::

   27214. 7062. 6616. 548. 42. 9. 1. 1. 0.   (violations at the end of each iteration)

The spine's tree sits about half a nanosecond after the clock pin at the slow corner, behind the five delay buffers,
so that the register groups meet the banks' input registers. Balancing did not cut the hold buffers (3,614 against the
2-way top's 3,830), most of which sit on the ingress inputs.

The final netlist first gave the delay buffers and their nets the same names, which Verilog forbids, so the gate
simulations of the own checks could not compile it. The hook was corrected (commit adcf9cf) and the five nets of this
routed database were renamed by script to the names that the corrected hook gives, before the final stage was run
again. Nothing else changed, but a build from the commit will repeat the top from its clock tree.

Flat timing
-----------

``make top-flat-timing`` read both final netlists with their SPEF (the bank's once for each copy):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS / TNS (ps)
     - Clock span (ps)
     - Register group offset (ps)
   * - func, slow
     - +5.9
     - -25.8 / -1,979.9
     - 85.6
     - 14.1
   * - func, fast
     - +230.7
     - -13.9 / -343.5
     - 58.5
     - 28.7
   * - shift, slow
     - +817.0
     - -4.0 / -4.0
     - 55.9
     - 6.6
   * - shift, fast
     - +850.3
     - -10.8 / -10.8
     - 51.2
     - 19.2

Setup is met in every mode, and the clock limits are met at the slow corner: every register and macro clock pin of
the flat netlist lies within 85.6 ps, and each register group within 14.1 ps of its bank's input registers (100 and
30 ps allowed). Against the 2-way top (232.6 and 170.3 ps) the unit is now one tree.

Hold is not met. The functional misses are on the eviction bus, from the banks' victim registers into the register
groups::

   Startpoint: u_bank3/u_victim/evict_key[50]$_DFF_P_
   Endpoint: u_port3/victim_key[50]$_DFF_P_
                         398.7  clock network delay (propagated)   launch, inside the bank
                         493.7  clock network delay (propagated)   capture, register group
                         -25.8  slack (VIOLATED)

The banks' victim registers are among their earliest, and the spine and the banks share no clock path below the port,
so the derates act on all of both latencies with no reconvergence credit. The top's own timing reads these outputs
from the bank's Liberty view and found them met. The shift misses are on ``scan_in[24]``, the ``pclk`` chain,
whose hold the flow's constraints time against ``clk`` only. Both are open (see signoff/pending).

Sign-off
--------

``signoff run signoff/scu.toml --record`` on the final top, with the bank's run-2 sign-off beside it::

   SIGNOFF FAIL scu (not signed off): 24 passed; failed: ir, clocks, electrical, levels; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +28.6 ps, functional hold +5.5 ps; shift hold -11.7 ps on ``scan_in[24]`` (open). The scan inputs into the
       banks, 48 ps short at 2 ways, meet hold
   * - ir
     - 1.95% on VDD and 1.88% on VSS against 1.75% at the typical corner, worst over ``u_bank1`` and ``u_bank3``
   * - clocks
     - 2 of 9,623 clock pins at 63.0 ps of slew at the typical corner, against 60 ps
   * - electrical
     - the fast corner's 19 slew misses of the 2-way top are gone; one pin at 0.326 ns at the slow corner against
       0.32 ns (``u_port0/req_operand[7]/D``)
   * - levels
     - fails because the bank's run ended in SIGNOFF FAIL
   * - drc, lvs, equiv, gatesim, bench, coverage, mutants, power, goals and the rest
     - pass; DRC 0 violations

The IR drop, clock slew and slow-corner data slew were listed in signoff/pending after this run. The project's own
checks on the final netlists passed: scan shift through 25 chains (30,923 flops), four-state reset, SLVT 0.84% of
150,610 cells, idle power 11.65% at the slow corner (7.91% at the typical one), and the top floorplan check (13 items,
supply pins on M9 alone).
