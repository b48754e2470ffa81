Archerfish-SCU integration notes
================================

Archerfish-SCU is delivered as one hard block, ``scu``, that sits between the router's input crossbar and its output
crossbar. It contains four instances of the hardened bank ``scu_bank``, which you never place yourself. These notes say
how the block connects, what the router must do on each link, and what the parent floorplan must respect. Signals,
formats and registers are defined in the interface definition, and the design and its budgets in the specification.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Connects to
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - the router's core clock (941 ps) and its core reset
   * - Ingress link
     - ``ing_valid``, ``ing_flit``, ``ing_credit``, ``ing_rx_ready``, ``ing_tx_ready``
     - the router's input crossbar
   * - Egress link
     - ``egr_valid``, ``egr_flit``, ``egr_credit``, ``egr_tx_ready``, ``egr_rx_ready``
     - the router's output crossbar
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - the chip's control bus, 100 MHz, asynchronous to ``clk``
   * - Scan
     - ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - the chip's test controller

Links
~~~~~

Both links carry 512-bit flits and are credit based. On ingress the SCU gives the router 5 credits. The router must
register ``ing_credit`` before it uses a credit and launch each flit from a register, which makes the loop 4 cycles and
leaves one credit spare. A flit that finds all 5 FIFO entries full is dropped and flagged in STATUS.

On egress the router gives the credits, one ``egr_credit`` pulse for each flit that it can take. The SCU's side of the
loop is 7 cycles from capturing a pulse to launching the flit, and the whole loop is 10 cycles when the router frees an
entry and returns its credit one edge after capturing the flit. Give at least 10 credits for one flit a cycle, and one
more for each cycle that your side adds. The SCU holds at most 15, and a sixteenth pulse is dropped and flagged. Full
egress rate is needed during a flush and when most elements evict an entry. With fewer credits the unit still works, at
a lower rate.

Link bring-up
~~~~~~~~~~~~~

Each link has a ready level from each side, and credits count only while both are high. Bring a link up as follows:

1. Keep ``ing_tx_ready`` and ``egr_rx_ready`` low while your side is in reset.
2. Wait for the SCU to raise ``ing_rx_ready`` and ``egr_tx_ready``, 2 edges after its core reset ends.
3. Raise ``ing_tx_ready``. The SCU then sends its 5 ingress credits, one a cycle.
4. Raise ``egr_rx_ready`` no later than your first ``egr_credit`` pulse, and send your egress credits.

Count a credit pulse only while both levels of its link are high at your pins. When your side resets, lower both of your
levels, keep ``ing_tx_ready`` low for at least 2 cycles and ``egr_rx_ready`` low for at least 8, and discard every
egress flit that arrives meanwhile. The SCU then takes you to hold no ingress credits and clears its egress
credits, and the link comes up again through the same steps. Flits that the SCU still sends in the 8 cycles after
``egr_rx_ready`` falls arrive while your side is in reset and are discarded, so their elements are lost. To avoid that,
stop ingress traffic, wait for STATUS.FLUSH_BUSY to read 0, write CTRL.FLUSH and wait for STATUS.STORE_BUSY to read 0
before you reset the egress receiver.

APB
~~~

The APB port is 32 bits wide with a 12-bit byte address, on its own clock ``pclk``. Each access takes at least 2
``pclk`` cycles in its access phase while the bridge passes it to the core clock and back. Accesses to unlisted
addresses and all accesses while the core is in reset complete with ``apb_slverr`` = 1.

Resets
~~~~~~

``rst_n`` resets the core and ``presetn`` the APB bridge. Both are active low, may be asserted asynchronously, and are
released inside the block through synchronizers. Apart from the synchronizers, every flop takes a registered
synchronous reset, so both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 40 ns and 8 ``clk`` cycles
     - Discards every element in the unit, clears the registers and counters, lowers the SCU's ready levels and drops
       the link credits
   * - ``presetn``
     - 40 ns and 8 ``clk`` cycles
     - Resets the APB bridge only. Traffic continues

At power-up, assert both resets with both clocks running for at least the minimum length, then release them in either
order. Either reset can later be applied alone. Note that ``rst_n`` discards partial sums that have not yet left, so the
reductions in flight at that time are lost.

Scan
~~~~

Scan shift mode holds ``scan_en`` at 1 and runs ``clk`` and ``pclk`` at 10 ns. The block has 25 chains. Chains 0 to 23
are on ``clk`` (16 through the banks and 8 in the spine) and chain 24 is on ``pclk``. Every chain holds at most 1,500
flops, and ``scan_en`` opens every clock gate. In functional mode ``scan_en`` must be 0.

Clocks
~~~~~~

``clk`` enters at the center of the north edge and ``pclk`` at the south edge. The two clocks have no phase relation,
and every path between them inside the block is bounded by a maximum delay of one ``clk`` period. There is no clock
output and no generated clock.

Inside the block, ``clk`` is balanced as one tree over the spine and the four banks. The banks' clock pins are driven on
a branch of their own from the port, and the spine's tree is delayed by a chain of buffers until the register group
beside each bank meets that bank's input registers. Every register therefore sees ``clk`` about half a nanosecond after
the pin at the slow corner (see Measured figures), and the port budgets below count from the mean of those arrivals,
not from the pin. Your tree must deliver the far end of each link balanced to that mean.

Port timing
-----------

The budgets below are those in the block's constraints. They count from the mean arrival of the clock at the block's
own registers, which is how sign-off times the ports. The measured latencies are listed at the end.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``ing_valid``, ``ing_flit``
     - ``clk``
     - input delay 425 ps
   * - ``egr_credit``, ``egr_rx_ready``, ``ing_tx_ready``
     - ``clk``
     - input delay 380 ps
   * - ``egr_valid``, ``egr_flit``
     - ``clk``
     - output delay 470 ps
   * - ``ing_credit``, ``ing_rx_ready``, ``egr_tx_ready``
     - ``clk``
     - output delay 380 ps
   * - ``apb_*``
     - ``pclk``
     - input and output delay 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` or ``pclk``, shift mode
     - input and output delay 5 ns
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, bounded to one ``clk`` period to the first synchronizer stage

Every input is taken to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to drive 5 fF.

Hand-off views
--------------

``make handoff`` collects the views under build/handoff/ once both levels are routed and ``signoff`` has run on each.
Each file is named after its level, and ``MANIFEST.txt`` (with ``MANIFEST.json``) lists every view with its size, its
SHA-256, the commit of the checkout and the run that made it. The collection stops and names the view when one is
missing, empty, or from another layout than the one sign-off judged (``make handoff-bad`` shows it failing).

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Content
   * - GDS
     - ``scu``
     - Full layout with the four banks merged
   * - LEF
     - ``scu``, ``scu_bank``
     - Abstracts with the outline, pins, obstructions and supply pins
   * - Liberty
     - ``scu`` at the slow and fast corners, ``scu_bank`` at the slow, typical and fast corners
     - Timing models of the ports, each corner written in a session of its own
   * - Netlist
     - ``scu``
     - Gate-level Verilog of the top and the bank in one file, with scan inserted
   * - SPEF
     - ``scu``, ``scu_bank``
     - Sign-off's own extraction of each final layout at the slow, typical and fast corners. For flat timing the bank's
       file is read once for each copy (``read_spef -path u_bankN``)
   * - SDC
     - ``scu``, ``scu_bank``
     - Constraints for the functional and scan shift modes
   * - Bank budgets
     - ``scu_bank``
     - A generated SDC with the bank's port budgets and its clock latency at each corner, which the top balances to

The SDCs source the ``at_mean_arrival`` procedure of the ``signoff`` installation (``/opt/signoff/sdc.tcl``) and must be
read after the netlist and parasitics, with ``::clock_tree_built`` set to 1. The manifest lists what else a reader of
the SDCs needs.

The macros are ``fakeregfile_128x64`` from the ASAP7 platform and are not part of the hand-off. Their timing model is
typical only, so every figure that depends on them is an estimate.

Floorplan constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Constraint
   * - Outline
     - Rectangle, 289.224 by 234.63 um
   * - North edge
     - ``clk`` and ``rst_n`` at the center, the ingress link west of center, the egress link east of center, 1,034 pins
       on M5 and M7
   * - South edge
     - ``pclk``, ``presetn``, APB and scan, 134 pins
   * - East and west edges
     - No pins
   * - Signal layers
     - M1 to M7 inside the block. Route no signal of the parent over it
   * - Power
     - M8 and M9 carry only the block's power grid, with its supply pins on M9. Connect your grid to them
   * - IR drop
     - 2.5% of the supply per rail inside the block, measured from its supply pins. Drop in your grid adds to it

Place the block so that its north edge faces the crossbars, and keep the area in front of the north pins free for the
1,032 link wires.

Sign-off run
------------

``make signoff`` builds both levels from the sources and then judges them. It takes several hours, so it is not part of
CI. The bank is built through routing, its timing ECO (``make bank-eco``, see the ECO folder's notes) and the views
that the top reads, and the top then through every stage to GDS and the hand-off views. The bank's sign-off runs as
soon as its ECO has passed, beside the top's flow. Each stage keeps its log under build/signoff/logs/. When a stage
fails, the stages after it and the checks that need its results are reported as not run, and every other check still
runs.

The bank's sign-off takes 3 threads beside the top's flow, which takes 12. Once the top is built, the checks run in four
groups side by side, with at most 14 threads in all.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - Sign-off
     - ``signoff`` on the top, after the bank's run, which its levels check reads
   * - Flat timing
     - The spine and the four banks on their extracted parasitics, in each mode at the slow and fast corners, then the
       same script on a 600 ps clock, where it must fail
   * - Netlists
     - Four-state reset simulation of the RTL and of the final netlists, scan shift through every chain, SLVT share
       and idle power
   * - Floorplans
     - The placed bank, the routed top, and each floorplan check and own check on its bad input

A level passes only when its ``signoff`` run ends with SIGNOFF PASS. OPEN and PARTIAL count as failures here, and so
does a run that ends without a verdict. The run ends with the count of passed and failed steps and the last lines of
each failed log, and it exits non-zero if any step failed. Run it from a clean checkout when the result must stand for
a commit. In a working tree, the flow's stamps rebuild only the stages whose inputs changed.

Top floorplan check
~~~~~~~~~~~~~~~~~~~

``make check-top-floorplan`` holds the routed top and its flow settings to the floorplan in the specification. It prints
the die outline and the spine width, and one PASS or FAIL line for each item below. To check the placed top instead,
set ``CHECKS_TOP_DB`` to its database and leave ``CHECKS_TOP_ROUTED`` empty. The wires are then reported as not
checked.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Banks
     - Four instances of ``scu_bank``, named ``u_bank0`` to ``u_bank3``
   * - Places and orientation
     - Bank i is east when bit 0 of i is set and south when bit 1 is set. East banks are R0 and west banks MY
   * - Pin edges
     - Every signal pin of a bank lies on its spine-facing edge, and that edge abuts the spine
   * - Channels
     - At most 12 um between the north and the south bank on each side
   * - Overlap
     - No two banks overlap, and every bank lies inside the core
   * - Pins
     - ``ing_*``, ``egr_*``, ``clk`` and ``rst_n`` on the north edge, ``apb_*``, ``scan_*``, ``pclk`` and ``presetn``
       on the south edge, and no other signal port
   * - Link span
     - The link pins lie within the spine, and the middle of their span is within one pin pitch (0.128 um, two M7
       tracks) of the middle of the die
   * - Layers
     - MAX_ROUTING_LAYER is M7, no signal wire lies above M7, and the supply pins are on M9 alone

``make check-top-floorplan-bad`` writes a copy of the placed top with ``u_bank2`` 8 um lower and ``u_bank1`` mirrored.
It passes only when the check fails on that copy with its own verdict, and the orientation, pin edge and channel items
are among the failures.

Measured figures
----------------

These figures are release 1.1's, from its clean ``make signoff`` run at commit fff9eaf: the routed bank, the top on
its views, their sign-off runs, flat timing and the own checks (the clean sign-off run in runs/). A later run on the
same flow inputs made the same databases again, byte for byte, and judged power and static IR drop at the slow corner.
The clock latencies and the IR drop are read from its databases (the power corner record in runs/).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 289.224 x 234.63 um (67,861 um2), core 66,611 um2
   * - Cell count and area
     - spine 39,696 standard cells after its ECO, taps and fill left out (7,126 um2), each bank 26,563 (4,150 um2)
       and eight macros
   * - ``clk`` latency at the slow corner
     - spine registers 456.6 to 534.0 ps, mean 496.7 ps, after the pin (top's own report), the bank's registers 312.9
       to 367.3 ps, mean 327.1 ps, after the bank's clock pin (bank's own report). In flat timing every register and
       macro clock pin lies within a span of 92.2 ps, and each register group within 13.3 ps of its bank's input
       registers
   * - ``clk`` latency at the fast corner
     - spine registers 236.2 to 286.9 ps, mean 262.8 ps, after the pin, bank registers 165.8 to 205.6 ps, mean
       175.8 ps, after the bank's pin
   * - Setup and hold slack
     - top setup +15.8 ps, hold +10.7 ps at FF in both modes and +9.3 ps at SS in sign-off, bank setup +17.8 ps and
       hold +7.9 ps at FF, flat setup +17.8 ps and flat hold +6.8 ps at the fast corner (see the clean sign-off run)
   * - Scan chains
     - 25 chains: 16 through the banks, 8 on ``clk`` in the spine, one on ``pclk``, 30,923 flops, the longest chain 1,332; ``make check-scan`` shifts through every chain of the final
       netlists
   * - Full-load and idle power
     - standard cells 66.60 mW at full load and 7.23 mW idle (10.86%) at the slow corner, 78.29 and 5.57 mW
       (7.11%) at the typical corner, from the workload run on both final netlists with their parasitics
   * - Static IR drop per rail
     - at the slow corner, bank 0.39% (VDD) and 0.38% (VSS) against 0.75%, top 1.70% (VDD) and 1.65% (VSS) against
       1.75%, with each macro at 3 mW and the top fed over every M9 strap
   * - Throughput, latency and flush time from the testbench
     - 4.000 and 3.387 elements a cycle, 9 cycles, 529 cycles
