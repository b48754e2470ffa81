Archerfish-SCU floorplan note
=============================

The unit is a rectangle of 289.224 by 234.63 um with a vertical spine in the middle and two copies of the combining
bank on each side. The figures below are release 1.1's, from the routed layouts of its clean ``make signoff`` run at
commit fff9eaf (the clean sign-off run in runs/). A later run on the same flow inputs made those databases again,
byte for byte, and judged power and static IR drop at the slow corner. The clock latencies and the IR drop are read
from its databases (the power corner record in runs/).

.. image:: ../runs/images/hold_top_eco.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Item
     - Place and size
   * - Die and core
     - 289.224 x 234.63 um (67,861 um2), core 2.16 um inside the north and south edges (66,611 um2)
   * - Banks
     - 109.512 x 109.35 um each. ``u_bank0`` north-west and ``u_bank2`` south-west, mirrored (MY), ``u_bank1``
       north-east and ``u_bank3`` south-east (R0). Every copy faces the spine with its pin edge
   * - Spine
     - 70.2 um wide, from x = 109.512 to 179.712 um. Ingress FIFO, fold array and egress packer at the north edge, bank
       queues in the middle, a register group at each bank's pins, APB bridge and registers at the south edge
   * - Channels
     - 11.61 um between the north and south bank on each side, with no rows
   * - North edge
     - ingress, egress, both credit returns, the link-ready levels, ``clk`` and ``rst_n``, 1,034 pins on M5 and M7,
       the link pins from x = 115.296 to 173.880 um
   * - South edge
     - APB, ``pclk``, ``presetn``, ``scan_en``, ``scan_in`` and ``scan_out``, 134 pins
   * - Power grid
     - bank: M1 and M2 rails, M5 and M6 straps, supply pins on M6. Top: the same up to M6, M7 straps over the whole die
       at a 10.8 um pitch, and an M8 and M9 mesh at the same pitch with the supply pins on M9 alone (27 shapes a rail)
   * - Layers
     - banks route M1 to M6, the top routes signals up to M7
   * - Bank inside
     - four data macros in two facing pairs across a 14 um fold channel at the east edge, four key macros across a
       10 um compare channel beside them, input buffer, victim queue, state flops and sweep control between the pin
       edge and the macros

.. list-table::
   :header-rows: 1

   * - Measured
     - Bank
     - Top
   * - Utilization
     - 52.6% placed, 56.2% routed
     - spine cells 6,175 um2 placed, 7,213 um2 routed (44.6% of the spine)
   * - Clock latency at the slow corner, late
     - registers and macros 312.9 to 367.3 ps after the bank's clock pin (span 54.4 ps)
     - spine registers 456.6 to 534.0 ps (span 77.4 ps) after the clock pin, behind 4 delay buffers and the ECO's BUFx2
   * - Clock latency at the fast corner, early
     - 165.8 to 205.6 ps (span 39.7 ps)
     - 236.2 to 286.9 ps (span 50.7 ps)
   * - Across the unit, flat
     - every register and macro clock pin within 92.2 ps at the slow corner, each register group within
       13.3 ps of its bank's input registers
     -
   * - Hold cells inserted
     - 488 (10 ps margin)
     - 4,124 (15 ps margin, then 10 ps in the ECO)
   * - Static IR drop per rail at the slow corner
     - 0.39% VDD, 0.38% VSS (at most 0.75%)
     - 1.70% VDD, 1.65% VSS (at most 1.75%), 2.09% with the bank's against 2.5%
