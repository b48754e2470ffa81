Top on the 2-way bank
=====================

This run floorplanned, placed, clocked and routed ``scu`` around four copies of the routed 2-way bank, from the bank's
views (abstract LEF and one Liberty model a corner, each written in a session of its own), at commit 0854b25 with
8 threads (``make top-grt``, then ``make top-route SKIP_REPORT_METRICS=1`` and ``make top-final``).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 246.672 x 191.97 um
   * - Spine
     - 70.2 um wide, from 88.236 to 158.436 um
   * - Channel between the north and south banks
     - 11.07 um
   * - North link pins
     - 94.092 to 152.604 um, inside the spine
   * - Banks
     - u_bank0 and u_bank2 MY on the west, u_bank1 and u_bank3 R0 on the east

.. image:: images/top_cts.png
   :width: 400

The picture shows the spine after the clock tree, one colour a unit: ingress FIFO (green, north), packer (red, beside
it), fold array (yellow), the four bank queues (cyan, middle), the register groups beside the banks (magenta, along
the spine's edges) and the registers (dark green, south). Grey cells belong to no highlighted unit (the unpacker,
dispatch, APB bridge, clock and repair buffers).

Results before detailed routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cells
     - Notes
   * - Placement
     - +28.0 / 0
     - -9.0 (ideal clocks)
     - 33,458 + 2,435 taps
     - spine cells 6,151 um2, 46.7% of the spine
   * - Clock tree
     - +11.3 / 0
     - +9.3
     - 39,915
     - 4,420 hold buffers at 3,762 endpoints
   * - Global route
     - +14.1 / 0
     - +9.8
     -
     - 0 overflow, M2 30.9%, M3 42.4%, M5 33.6%

Clock tree
----------

The bank clock branch now starts at a buffer on the die's axis, level with the middle of the four bank clock pins,
instead of at the port, and the tree builder balances levels across the clock gates. On a trial of the same placement,
the four bank pins then came out equal at 163.6 ps at the fast corner, where they had spread from 145 to 280 ps, and
hold repair needed 4,730 buffers instead of 6,281. The spine is still uneven: its free flops are clocked about 100 ps
before its gated ones, which is where most hold buffers go. From the tree's report at the slow corner::

   163.6         network latency u_age_tick/remaining[16]$_SDFF_PP0_/CLK
         169.7 network latency u_bank0/clk
   0.0   343.6 internal clock latency
   163.6 513.3 latency
         349.7 skew

The banks' flops sit at about 513 ps behind their 344 ps of internal latency, so the register groups beside the banks
are not balanced to them as the plan asks (review row R11). Setup still closes, because every spine-to-bank and
bank-to-spine path is registered on both sides, and hold is repaired with buffers.
