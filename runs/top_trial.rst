Top trial placement
===================

This run floorplanned and placed the spine of ``scu`` around four bank copies at commit a47c752 (``make top-place``,
4 threads). The bank copies were a placeholder abstract of the bank's size with made-up timing, and the spine's scan
chains were not stitched, so its timing figures only rank the spine's own paths.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 289.224 x 234.63 um
   * - Spine
     - 70.2 um wide (1,300 sites)
   * - Channel between north and south banks
     - 11.61 um
   * - North link pins
     - 115.308 to 173.868 um, inside the spine (109.512 to 179.712 um)
   * - Banks
     - u_bank0 MY and u_bank2 MY on the west, u_bank1 R0 and u_bank3 R0 on the east

The 1,034 north pins need about 57 um at two tracks on M5 and M7, which sets the spine width. The die is larger than
the plan's 270 x 212 um because the bank grew to 109.5 x 109.4 um (see the bank trial run).

Results
-------

The spine placed at 33,451 cells and 2,988 taps, 6,168 um2 of cells, no SLVT. Module centres run north to south as
planned: ingress at y = 210 um, unpacker and dispatch at 185, packer 171, fold 159, bank queues 98 to 146, APB bridge
and registers 5 to 17. Setup at the slow corner was +43.9 ps and hold before the tree -2.1 ps. The worst path is the
queue occupancy of the south-west bank queue back to the north ingress (``u_queue2/count[1]`` to
``u_ingress/owed[0]``), about 25 fF on one INVx2.

Scan stitching stopped because the shared stitching script built one clock's chains for the whole design, and the top
needs chains per clock after the 16 bank chains. That is the next change.

Second run, on the real bank views
----------------------------------

At commit c2fc71c the top was placed again on the routed bank's abstract and Liberty views, its scan chains stitched,
its clock tree built and its nets globally routed, with 8 threads (``make top-place top-cts top-grt``).

.. image:: images/top_trial_grt.png
   :width: 360

The picture shows the spine after global route, one colour a unit: ingress FIFO (green, north), fold array and packer
(north, below it), the four bank queues (middle), and the APB bridge and registers (blue, south). The bank copies are
the four outlines on either side.

Scan put all 9,615 spine flops on chains: 8 clk chains of 1,189 to 1,192 flops (chains 16 to 23) and one pclk chain of
82 (chain 24), after the 16 bank chains. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ps)
     - Hold WNS, fast (ps)
     - Cells
     - Notes
   * - Placement
     - +52.0 / 0
     - -8.9 (ideal clocks)
     - 33,525
     -
   * - Clock tree
     - +17.2 / 0
     - +9.2
     -
     - 3,222 hold buffers
   * - Global route
     - +10.4 / 0
     - +9.8
     - 42,704 (11,534 buffers)
     - 0 overflow, M3 at 37%

The first clock tree put the banks' clock pins and the 62 spine clock gates on one tree balanced to the banks'
Liberty insertion. Free flops came out at 307 ps and gated flops at 637 ps, and hold repair faced 4,015 endpoints, so
that run was stopped. The second run takes the bank clock pins off before the tree is built and drives them on a
branch of their own from the port (one BUFx24, then one BUFx12 a bank)::

   clk insertion: spine flops 186.7 to 389.9 ps, bank pins 166 to 271 ps (plus 228 to 337 ps inside the bank)
   reported skew 420.7 ps, setup skew 251.8 ps

This is still weak. The bank flops land well after the spine's, and the spine's gated branches spread over about
200 ps, which the 3,222 hold buffers paid for. The next run balances the gated branches and shortens the bank branch.

Detailed routing was stopped after 22.5 minutes with 16,871 violations open at 90% of its first pass and 17.7 GB in
use, while another job shared the cores. There is no top GDS, no flat timing and no top sign-off from this run.

Detailed route with the machine to itself
-----------------------------------------

The same global route (commit c2fc71c, 8 threads) was routed in detail once more with no other flow running, to see
whether the router converges on this spine. It did, but slowly::

   [INFO DRT-0199]   Number of violations = 27129.    (iteration 0, 19 min)
   [INFO DRT-0199]   Number of violations = 6871.     (iteration 1, 24 min)
   peak = 20182.36 (MB)

The run was stopped in its third iteration, because the bank changed from 4 to 2 ways (see the cell count record) and
the top had to be floorplanned again on the smaller bank. With 4 ways no top GDS was made. The first two iterations
take about 45 minutes and 20 GB, which sets how a top route is scheduled: alone on the machine, and only from a global
route without overflow.
