Archerfish-SCU floorplan note
=============================

The unit is a rectangle of 289.224 by 234.63 um with a vertical spine in the middle and two copies of the combining
bank on each side. The figures below are from the routed layouts of the clean ``make signoff`` run at commit c53582a
and of its repeat at commit 817f611, which made the same databases byte for byte, recorded in runs/ (the clean sign-off
run).

.. image:: ../runs/images/signoff_top_final.png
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
     - 52.6% placed, 59.8% routed
     - spine cells 6,176 um2 placed, 7,161 um2 routed (44.3% of the spine)
   * - Clock latency at the slow corner, late
     - registers and macros 312.5 to 363.6 ps after the bank's clock pin (span 51.1 ps)
     - spine registers 449.6 to 538.0 ps after the clock pin (span 88.5 ps), behind 4 delay buffers
   * - Clock latency at the fast corner, early
     - 166.0 to 202.9 ps (span 36.9 ps)
     - 230.6 to 293.5 ps (span 62.8 ps)
   * - Across the unit, flat
     - every register and macro clock pin within 93.1 ps at the slow corner, each register group within 21.4 ps of its
       bank's input registers
     -
   * - Hold buffers inserted
     - 5,179 (20 ps margin)
     - 2,264
   * - Static IR drop per rail
     - 0.31% VDD, 0.31% VSS (at most 0.75%)
     - 1.41% VDD, 1.37% VSS (at most 1.75%), 1.72% with the bank's against 2.5%
