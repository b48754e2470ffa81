Archerfish-SCU specification
============================

Archerfish-SCU is the scatter-combining unit of the router chip. It takes flits of indexed vector stores and reductions
from the router's input crossbar, combines the elements that update the same 64-bit memory word while they wait in a
store of partial sums, and sends the combined elements toward memory on the egress link. Target memory then sees one
update where the router received many. The unit is built in ASAP7 for a core clock of 1.0625 GHz (941 ps).

The top level ``scu`` is a spine that holds the links, the fold array, the crossbar and the control registers, with four
instances of the combining-bank partition ``scu_bank`` around it. The partition is hardened once and placed four times,
in mirrored pairs on either side of the spine. What you can see at the ports and registers is fixed by the interface
definition, which you should read first. This specification describes how the unit is built to meet it, and derives the
sizes and margins that the implementation is held to. Where the two differ, the interface definition wins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Where
     - Function
   * - Ingress FIFO
     - spine, north
     - 5 entries, written straight from the pins. Returns ingress credits and drives ``ing_rx_ready``
   * - Unpacker and hash
     - spine, north
     - Splits the head flit into four elements, drops op 7 and computes each element's bank and set
   * - Fold array
     - spine, north
     - Compares the four keys pairwise and combines equal keys within the flit
   * - Crossbar and bank queues
     - spine, middle
     - Steers each element to its bank's queue (8 entries, up to four writes a cycle, slot order kept)
   * - Request and eviction registers
     - spine, beside each bank's pins
     - Request register, request credit count, eviction register, the grant and age tick relays and the captured status
       pulses
   * - Egress packer
     - spine, north
     - Holds the egress credits, broadcasts the send grant and drives the egress flit register
   * - Control
     - spine, south
     - APB bridge, registers, counters, age timer and flush control
   * - Input buffer
     - bank
     - 6 entries, one for each request credit, bypassed when empty
   * - Bank pipeline
     - bank
     - Read, compare (D), execute (E) and write stations around eight 128x64 macros
   * - State flops
     - bank
     - Valid (512), pseudo-LRU (384) and a 2-bit age for each entry (1,024)
   * - Sweep control
     - bank
     - Issues sweep ops for aged entries and for a flush
   * - Victim queue
     - bank
     - 8 entries of evicted elements, sent to the spine on the send grant

Each bank has a register group of its own, placed beside its pins. The send grant and the age tick reach all four
groups from one source, so their relay registers hold the same value in every group. Merged into one flop they would
drive all four banks across the die. Synthesis keeps every module of the spine, however small, so each group keeps
registers of its own (one of each in every group in the top synthesis at 4 ways). A flat synthesis merges them, with
or without a keep attribute. After global placement the flow moves each group's request, flush, grant and age-tick
registers to the spine side of the bank pins they drive.

Pipeline
--------

Edges are counted from ingress capture (edge 0). An element that meets no contention has its combined value written into
the macros of the farthest bank at edge 9. The limit is 11, so two stations are spare, and they are held for the
spine-to-bank wires in case placement needs them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Station
     - Where
   * - 0
     - The flit is written into an ingress FIFO entry from the pins
     - spine, north
   * - 1
     - FIFO read, unpack, hash and fold compare (six key comparisons, ops and operand order)
     - spine, north
   * - 2
     - Fold combine
     - spine, north
   * - 3
     - Crossbar write into the bank queues
     - spine, middle
   * - 4
     - Bank queue head into the bank's request register
     - spine, beside the bank's pins
   * - 5
     - Bank issue register, loaded from the pins when the input buffer is empty and from the buffer's head otherwise. It
       drives the macro read address
     - bank
   * - 6
     - All eight macros read the set
     - bank
   * - 7
     - D. Key compare against the macros and against the three ops ahead. Hit way and decision registered, the four
       ways' sums captured
     - bank
   * - 8
     - E. Valid, pseudo-LRU and age update, way select through the forwarding mux, ALU into the write register
     - bank
   * - 9
     - The macros write the data, and the key and op on an allocation
     - bank

Every boundary between the spine and a bank is registered on both sides, so no stall or credit is a long combinational
signal.

Flits, keys and the hash
------------------------

The flit layout, the op codes and the hash are given in the interface definition (Flit format, Operations, Key hash and
banks). The ingress FIFO stores the 480 bits that carry information. The reserved header bits [47:16] are not stored.

Two properties of the hash are used by the testbench to build its traffic:

- Four words of one node at a word address that is a multiple of 4 differ only in key bits [1:0], so they fall in four
  different banks and in the same set of each. A flit of such keys is evenly spread.
- XORing the same nine-bit value into key bits [8:0] and [17:9] leaves the hash unchanged. Keys built this way from one
  base key all fall in one set of one bank, which fills a set and forces full-set evictions.

Uniformly random keys fall in each bank with equal probability.

Fold in the spine
-----------------

The fold array works on one flit. At edge 1 it compares the keys of the six slot pairs, and at edge 2 it combines. A
slot folds into the nearest earlier slot of the same key, and only when that slot has the same op. If the nearest
earlier slot of that key has another op, the slot does not fold, so ops on one key reach the bank in arrival order. A
chain of equal slots folds into its first slot, which carries the combined operand in arrival order (overwrite keeps the
latest operand, min and max keep one of the members). Slots with op 7 are dropped before the compare and take no part in
a fold, and invalid slots are ignored.

For example, add(K,1), min(K,0), add(K,1) in slots 0 to 2 do not fold, because the min lies between the adds. Add(K,1),
add(J,5), add(K,2) fold into add(K,3) in slot 0 and add(J,5) in slot 1.

Every folded slot counts one in FOLD_COUNT. The combine is a four-operand sum, AND, OR or XOR, or a selection among the
members for min, max and overwrite, and it fits in one station.

Bank
----

Each bank is 4-way set associative with 128 sets, 512 entries. Way w has a key macro (key[51:0] and op[2:0] in one
64-bit word) and a data macro (the 64-bit partial sum). All eight macros are ``fakeregfile_128x64`` behind the SRAM
wrapper, with the read and write clocks tied to the bank's gated clock and the write mask tied high. Valid, pseudo-LRU
and age bits are flops, with a tree of three pseudo-LRU bits a set.

The way count is the package constant ``scu_bank_pkg::WAYS``, which is 4. The RTL and the testbench also build at
2 ways. A 2-way bank was implemented once, and its runs are kept as records (see Cells).

Forwarding
~~~~~~~~~~

An op reads the macros at edge 6 and writes them at edge 9. The ops one, two and three ahead of it have not yet written
when it reads, and the op three ahead writes at the very edge at which it reads. The macro's read of an address written
at the same edge is undefined, and the simulation model returns the inverted old word to make any use of it visible. D
therefore compares the set and key of its op with all three ops ahead, and E takes the partial sum from one of seven
sources:

.. list-table::
   :header-rows: 1

   * - Source
     - Used when the latest update of that way came from
   * - Way 0, 1, 2 or 3 data captured in D
     - an op four or more ahead, already in the macro
   * - Write register
     - the op one ahead
   * - Write-in-flight register
     - the op two ahead
   * - Last-written register
     - the op three ahead

Forwarded key, op and sum replace the stale macro word of that way, victim data included, so the victim's sum also
passes through E's forwarding mux. D registers only the hit way and the decision, because the key compare, the hit and a
64-bit select after the macro's clock-to-output do not fit in one cycle. Valid, pseudo-LRU and age bits are written in
E, and D sees an update that is still pending through its compare with E. The pipeline never stalls for a hazard.

The one-cycle fold loop runs from the write register through the forwarding mux and the 64-bit ALU back to the write
register. An element folds into the sum left by the element just ahead of it on the same key in one cycle. The select
of the forwarding mux is set in D and held in five copies, each in an instance of the forwarding select module
(``scu_bank_forward``) with the part of the mux that it drives: one for each 16-bit slice of the partial sum
(``data_forward[0]`` to ``data_forward[3]``) and one for the stored key and op (``u_word_forward``). A single select
register driving all 64 data and 55 key bits left the fold loop 4.5 ps short at the slow corner after routing in the
bank trial run, lost to the wire load of its fan-out. The copies are in modules of their own because synthesis merged
them back into one register when they stood side by side in the pipeline, even under a keep attribute (see the cell
count record).

Decisions
~~~~~~~~~

The outcome of each case is listed in the interface definition (Evictions). The bank implements it as follows:

- A miss allocates the lowest-numbered free way.
- A miss in a full set evicts the way that the pseudo-LRU bits point to and allocates there, in the same op.
- A hit with another op evicts the entry and allocates the element in the same way, in the same op.
- Every element sets the pseudo-LRU bits on its way's path to point away from its way, and clears its entry's age.
  The bit values are given in the interface definition (Evictions).

The pseudo-LRU bits have no reset. A set can only become full after an allocation in each of its ways, and those
allocations write all three bits, so the bits are defined whenever a victim is chosen by them.

Every op evicts at most one entry, so a bank emits at most one element a cycle. The victim queue has 8 entries, and the
bank issues an op from its input buffer only while the victim queue has a free entry for every op in flight.

Age and sweeps
~~~~~~~~~~~~~~

The spine's age timer sends ``ctl_age_tick`` through the register group beside each bank every AGE_INTERVAL cycles,
and each bank counts the ages of its entries in its state flops, in the same cycle in all four. The rules for ages and
the bound on the sweep's wait are given in the interface definition (Age).

Sweep ops go through the pipeline like elements. In each cycle the bank issues, in order of priority, a flush sweep op,
a flush marker, an age sweep op that has waited 64 cycles, an element, and otherwise an age sweep op. An element
therefore waits at most one cycle in 65 for sweeps. The sweep control searches a registered copy of the aged flags of
the 128 sets, in 16 groups of 8, and offers the lowest set that holds an aged entry. A sweep op chooses its way in D,
from the valid and age bits with the updates of the ops one and two ahead forwarded, and evicts the lowest valid aged
way. An element ahead of the sweep that touched the entry has cleared its age, and the sweep op then evicts nothing.

The aged flags that the sweep control searches lag the state flops. An eviction or a touch made by an op issued at
edge n reaches them at edge n+4, so an age sweep op issued at edges n+1 to n+4 can be sent to a set that has nothing
left to evict. Such an op evicts nothing and restarts the 64-cycle wait, which is why the bound allows 69 cycles for
each aged entry. Because the sweep always starts from the lowest set, entries in low sets that keep becoming aged hold
back the sweep of higher sets in a busy bank, and the interface definition gives the interval above which the bound
holds.

For a flush, the bank takes the marker, lets the ops ahead of it leave the pipeline, and then issues one sweep op for
each valid entry, set by set and lowest way first, one a cycle. Sets with no valid entry are skipped, so a full bank
takes 512 sweep ops. A sweep op never changes the pseudo-LRU bits, even when it evicts nothing. Age sweeps wait until
the flush sweep has ended, while ages keep counting.

Flow control
------------

Each link's credit count covers its loop. The loops are counted below, edge by edge.

Ingress credits
~~~~~~~~~~~~~~~

The router registers ``ing_credit`` before it uses the credit, and launches the flit from a register. The edge at which
the SCU reads an entry also sets ``ing_credit``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - r
     - The SCU reads an entry and sets ``ing_credit``
   * - r+1
     - The router registers the credit
   * - r+2
     - The router launches a flit on it
   * - r+3
     - The SCU captures the flit into the freed entry
   * - r+4
     - The SCU can read that entry and return the credit again

The loop is 4 cycles, so 4 credits sustain one flit a cycle and the fifth is spare.

Request credits
~~~~~~~~~~~~~~~

The request link between the spine and each bank carries 6 credits, one for each input buffer entry. The bank sets
``req_credit`` at the edge at which a request moves into its issue register, from the buffer or straight from the pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 4
     - The request register beside the bank loads an element and uses a credit
   * - 5
     - The bank's issue register takes it from the pins, and the bank sets ``req_credit``
   * - 6
     - The spine captures ``req_credit``
   * - 7
     - The spine's credit count takes it
   * - 8
     - The request register loads the next element on that credit

The loop is 4 cycles, and the 6 credits leave two to spare. If placement needs a station on the spine-to-bank wires, it
is added in both directions, the loop becomes 6 cycles, and the 6 credits still cover it. A second station in each
direction would need 8 credits.

The spine reserves room in the bank queues for a flit's elements when it reads the flit, and gives it back when an
element folds or leaves a queue. It reads the head flit only when every bank queue has room reserved for the elements
bound to it, so no element is ever refused at a queue.

Egress credits and the send grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress packer holds the egress credits. In each cycle in which it has a credit not yet promised, it sets a
registered send grant to all four banks and promises that credit. Every bank whose victim queue is not empty sends its
head element on the grant. Every bank's path to the packer has the same number of stations, so the elements sent on one
grant arrive together and leave as one flit, slot i carrying bank i's element. A grant that no bank used releases its
credit. The packer needs no holding buffer and no crossbar.

With the router's timing taken like the SCU's own on ingress (credit launched from a register, flit captured into a
register and its entry freed at the next edge), the egress loop is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - t
     - The router launches an ``egr_credit`` pulse
   * - t+1
     - The SCU captures the pulse at the north edge
   * - t+2
     - The packer's credit count takes it
   * - t+3
     - The packer sets the send grant and promises the credit
   * - t+4
     - The register group beside each bank drives ``evict_grant``
   * - t+5
     - The bank captures the grant
   * - t+6
     - The bank's eviction register loads its victim queue head (``evict_valid``)
   * - t+7
     - The spine's eviction register beside the bank captures it
   * - t+8
     - The egress flit register loads the four slots (``egr_valid``)
   * - t+9
     - The router captures the flit
   * - t+10
     - The router frees the entry and launches the credit again

The loop is 10 cycles. The router must therefore give at least 10 egress credits for one flit a cycle, and one more for
each cycle that its own side adds. Eleven give a cycle to spare, and the SCU accepts up to 15. Full rate is needed
whenever every element evicts an entry (keys that always miss in a full set) and during a flush. An unused grant holds
its credit for 5 cycles before it is released.

Stall
~~~~~

When egress credits stop, the grants stop in all four banks in the same cycle. The victim queues fill, the banks stop
issuing, the input buffers fill, the request credits stop, the bank queues fill, the spine stops reading the FIFO, and
the ingress credits stop. Each step holds its elements, so nothing is lost or reordered, and traffic resumes in order
when credits return.

Link ready
~~~~~~~~~~

Each link has a ready level from each side. The SCU drives ``ing_rx_ready`` and ``egr_tx_ready``, and the router drives
``ing_tx_ready`` and ``egr_rx_ready``. Credits count only while both levels of a link are high. While either is low, the
SCU takes the router to hold no ingress credits and owes it one for each free FIFO entry, and it clears its own egress
credits. Full credit counts are advertised only once both levels are high. A reset on either side therefore restarts a
link's credits from a state that both sides agree on. Pulses alone could not do that. After a core reset alone the
router could keep old ingress credits and be given 5 more, or the SCU could restart its egress credits at zero while the
router believed that it held them, and pulses sent early by a router released from reset first would be lost. The timing
of the levels is given in the interface definition (Ingress link, Egress link).

Flush
-----

A flush covers every flit captured on ingress no later than the edge at which the CTRL.FLUSH write takes effect in the
core domain. The spine counts the flits in the FIFO at that edge and keeps reading until it has read that many. It then
writes a flush marker into all four bank queues in one cycle, once each has room, behind the last covered element, and
reads no further flit until the flush is done. A marker uses a request credit like an element. A bank starts its flush
sweep when its marker leaves the input buffer, and pulses ``stat_flush_done`` once the sweep has ended and its
last victim has left on the eviction bus. STATUS.FLUSH_BUSY clears when all four banks have pulsed and the egress flit
register has sent their last elements.

A flush that stopped reading the FIFO at once would be wrong. With one bank queue full and five flits waiting in the
FIFO, the markers would follow only the elements already read, the flush would report done, and the 20 waiting elements
would then enter the store and stay there.

Registers and counters
----------------------

The register map is given in the interface definition (Registers). The registers sit in the control unit at the south
end of the spine. The counters take the bank event pulses after they are captured beside each bank. IN_COUNT,
DROP_COUNT and the spine's folds count a flit at the third edge after it is read from the FIFO (the edge that sets its
``ing_credit`` pulse), OUT_COUNT at the second edge after its flit is sent, and bank events at the third edge after the
bank's pulse. FOLD_COUNT can add up to three spine folds and four bank folds in one cycle.
STATUS.STORE_BUSY is the OR of the FIFO, the spine stages, the bank queues, the request and eviction registers, each
bank's ``stat_busy`` and the egress register. A bank registers a request before its ``stat_busy`` can show it, so the
spine counts a request that it has sent as busy until the bank's level has had time to come back.

Clocks and resets
-----------------

``clk`` is the core clock (941 ps) and ``pclk`` the APB clock (10 ns), asynchronous to it. Both run at 10 ns in scan
shift. Every register of the unit, the APB registers included, is in the ``clk`` domain except the APB half of the
bridge.

APB bridge
~~~~~~~~~~

The APB half passes each access to the core half by a request toggle, and the core half answers with an acknowledge
toggle. Each toggle crosses through a two-stage synchronizer, and address, write data and read data are held stable
while the toggle that announces them crosses. Every path between the clocks is bounded to 941 ps in the constraints.
While the core is in reset, as seen through the core reset's synchronizer in the ``pclk`` domain, the APB half completes
every access in its first access cycle with ``apb_slverr`` = 1.

Reset structure
~~~~~~~~~~~~~~~

Each reset is asserted asynchronously and released through a two-stage synchronizer in each clock domain, four in all.
The synchronizer flops are the only flops with an asynchronous reset. The other flops use a registered synchronous
reset, because ASAP7 scan flops have no reset pin. The spine registers its reset once, and each bank registers it once
more. Datapath flops have no reset. Every clock gate enable is ORed with its domain's registered reset, so the reset
reaches flops behind a gate that would otherwise stay closed. The toggle flops of both bridge halves are held in reset
while either reset is active. Their synchronizer stages have no reset and are flushed by the cleared toggles.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Discards every element in the unit (FIFO, queues, buffers, pipelines, store, victim queues and egress register),
       clears the counters, STATUS and AGE_INTERVAL, lowers ``ing_rx_ready`` and ``egr_tx_ready``, and drops the link
       credits. Flits that arrive meanwhile are dropped without a flag, and APB accesses complete with an error.
   * - ``presetn``
     - Resets the APB bridge. An access in progress is abandoned. Its write takes effect if its request toggle had
       reached the core half before the reset, and not at all otherwise. The store, the links and the core registers
       keep running.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The length that the interface definition sets for every reset, 40 ns and 8 ``clk`` cycles, follows from the edges that
each domain needs with its clock running. On the core side, counted in ``clk`` edges after the reset falls:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - The synchronizer output falls asynchronously
   * - 1
     - The spine's registered reset is asserted
   * - 2
     - Spine flops are reset, and each bank's registered reset is asserted
   * - 3
     - Bank flops are reset, and the reset has opened every clock gate
   * - 4
     - Flops behind a gate are reset (one edge allowed for the gate)

On the APB side, counted in ``pclk`` edges, the APB half takes its synchronizer outputs directly, so its flops and its
request toggle are cleared at edge 1. The core half clears its acknowledge toggle within 2 ``clk`` edges, but the first
``pclk`` edge can come before that, so the acknowledge synchronizer is certain to hold the cleared value only from
``pclk`` edge 3. Until then a stale acknowledge could complete the next access at once. The core half's request
synchronizer holds the cleared request 2 ``clk`` edges after ``pclk`` edge 1. Both halves are therefore consistent by
``pclk`` edge 3, which can be up to 30 ns after the reset falls, and the 40 ns minimum leaves one ``pclk`` period to
spare. The core needs 4 ``clk`` edges, and the 8-cycle minimum doubles that. It governs in scan shift, where ``clk``
also runs at 10 ns.

After release, each synchronizer releases its domain at the second edge, the spine one edge later, and each bank one
edge after that. ``ing_rx_ready`` and ``egr_tx_ready`` rise as the interface definition states, and a bank returns its 6
request credits one a cycle once it is out of reset. The APB half still sees the core in reset for up to 3 ``pclk``
edges after ``rst_n`` rises, so an access that starts in that window can complete with an error, and one that starts
later is handled. An access that starts while the core half is still held in reset waits for it, because the toggle it
sent remains until it is seen. Both resets may be released in either order.

Clock gating
------------

Clock gates are ICG cells behind the clock gate wrapper, with ``scan_en`` as the test enable. The router idles between
vector phases, and gating is what holds the idle standard-cell power, clock tree included, to at most 15% of full-load
power.

- Each bank has one root gate at its clock entry for the pipeline, the victim queue, the state flops and the macros. The
  wake logic opens it for a request, an op in flight, a victim, a sweep, a grant or an age tick.
- The state flops have group gates, opened by a write to the group or an age tick.
- Each input buffer entry has its own gate, opened by a write.
- The credit counters, the captured input pulses and the wake logic stay on the free branch.
- The spine gates each FIFO and queue entry by its write and each pipeline stage and port register by its valid.

With the store empty and no traffic, only the root branches, the gates and the free flops toggle.

Scan
----

Scan is full and is inserted by the flow. Chains stay within one clock domain, hold at most 1,500 flops, and never end
on the first stage of a synchronizer. Reset synchronizer flops are not scanned. Each bank has 4 chains, declared in its
RTL with the outputs tied low, and the top connects them through its own chains. In scan shift ``scan_en`` is 1, which
opens every clock gate, and both clocks run at 10 ns. The planned lengths are the synthesized flop counts at 4 ways
shared evenly. The measured lengths are from the 4-way trial runs (bank trial on the placed bank, second top trial run on
the spine), before the bank gained the 28 flops of the sliced forwarding select.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Domain
     - Contents
     - Planned length
     - Measured length
   * - 0 to 3
     - ``clk``
     - ``u_bank0``
     - about 1,330
     - 1,324 to 1,325
   * - 4 to 7
     - ``clk``
     - ``u_bank1``
     - about 1,330
     - 1,324 to 1,325
   * - 8 to 11
     - ``clk``
     - ``u_bank2``
     - about 1,330
     - 1,324 to 1,325
   * - 12 to 15
     - ``clk``
     - ``u_bank3``
     - about 1,330
     - 1,324 to 1,325
   * - 16 to 23
     - ``clk``
     - spine
     - about 1,190
     - 1,189 to 1,192
   * - 24
     - ``pclk``
     - APB half of the bridge
     - under 100
     - 82

Floorplan
---------

The die is a rectangle with a vertical spine in the middle and two banks on each side, 289.224 by 234.63 um
(67,861 um2). The outline is fixed at the RTL freeze at 4 ways (see RTL freeze below).

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_bank0``
     - north-west
     - MY
   * - ``u_bank1``
     - north-east
     - R0
   * - ``u_bank2``
     - south-west
     - MY
   * - ``u_bank3``
     - south-east
     - R0

In its own frame a bank has its pins on the west edge, so every copy faces the spine with its pin edge. The banks abut
the spine. The channel between the north and the south bank on each side is at most 12 um, so the height is two banks,
one channel and two edge margins of 2.16 um (109.35 + 11.61 + 109.35 + 4.32 um), and the width is two banks and the
spine (109.512 + 70.2 + 109.512 um). The channel is the widest up to 12 um that puts the north banks on a multiple of
2.16 um.

Spine
~~~~~

The spine's width is set by the north pin span. The north edge carries 1,034 pins (the ingress and egress flits and
valids, both credits, the four ready levels, ``clk`` and ``rst_n``) on M5 and M7 at a two-track pitch, 0.096 um on M5
and 0.128 um on M7. Split evenly, the M7 half spans 517 x 0.128 = 66.2 um, which sets the spine at about 70 um. Its area
is not capped.

From north to south, the spine holds the ingress FIFO, the fold array and the egress packer at the north edge, the bank
queues and the crossbar between the north and south bank pins, a request and eviction register group beside each bank's
pins, and the APB bridge and registers at the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, center
     - ``clk``, ``rst_n``
   * - north, west of center
     - ``ing_valid``, ``ing_flit``, with ``ing_credit``, ``ing_rx_ready`` and ``ing_tx_ready`` beside them
   * - north, east of center
     - ``egr_valid``, ``egr_flit``, with ``egr_credit``, ``egr_tx_ready`` and ``egr_rx_ready`` beside them
   * - south
     - ``pclk``, ``presetn``, the APB signals, ``scan_en``, ``scan_in`` and ``scan_out`` (134 pins)

Bank
~~~~

A bank is 109.512 by 109.35 um at 53% utilization (cells and macros over the core). Its pins are grouped on the
spine-facing edge on M4 and M6, with the request and eviction pins near the middle.

The macro is 8.36 by 33.6 um with its signal pins on M4 along its west edge, and it blocks M1 to M4, so only M5 and M6
cross it. Macros are placed only R0, MY, MX or R180, which keep the pins on a vertical edge. The four data macros stand
in two rows, ways 0 and 1 below and ways 2 and 3 above, centred on the core height and flush with the east edge. In each
row the two data macros face each other across the 14 um fold channel (the even way MY with pins east, the odd way R0
with pins west), and the channel holds the D, E and write registers and the ALU. The four key macros are arranged the
same way across the 10 um compare channel, west of the data macros. The input buffer, the victim queue, the state flops
and the sweep control lie between the pin edge and the macros.

Layers and power
~~~~~~~~~~~~~~~~

The banks route M1 to M6. The top routes signals up to M7. M8 and M9 carry only power.

The bank grid has M1 and M2 rails and M5 and M6 straps, joins the macros' M4 supply pins, and has its supply pins on M6.
The top grid is M8 and M9, and it reaches the banks' M6 pins through M7.

Sizes and margins
-----------------

Area
~~~~

Areas are from the bank synthesis at 4 ways (``make bank-synth`` on the current RTL) and from the 4-way bank trial run.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Planned
     - Measured
   * - Bank macros
     - 8 x 275.2 um2 in the Liberty view, each 8.36 x 33.6 um (280.9 um2) in the abstract
     - 2,202 um2
     - fixed by the macro
   * - Bank cells
     - 5,327 flops and their logic, at synthesis
     - 3,412 um2
     - 3,412 um2 at synthesis
   * - Bank cells with scan flops and taps
     - synthesis plus about 15%, as measured on the 4-way trial bank
     - about 3,920 um2
     - see the run records
   * - Bank utilization
     - 6,122 um2 over a core of 107.352 x 107.19 um (11,507 um2)
     - 53%
     - 52.4% placed, 56.5% routed (bank trial)
   * - Die
     - two banks and the 70.2 um spine wide, two banks, the channel and the edge margins high
     - 289.2 x 234.6 um
     - as planned

Cells
~~~~~

The number of ways sizes the partition, so the ways are chosen against the bank's own estimate and not against the
unit's total. At 4 ways the bank synthesizes to 25,560 cells with its eight macros, 11% over the 23,000 estimated for
it, and the unit places the 32 SRAM macros that the requirements give as its size. The unit's total of about 135,000
cells is above the 107,000 of the requirements because the spine measures about 33,000 cells against its estimate of
15,000, and the spine does not depend on the ways. The banks therefore have 4 ways (2,048 entries in the unit), and the
planned size of the spine is corrected to what it measures. Nothing is added to or removed from either level to reach
a total.

This reverses the earlier choice of 2 ways, which was made to bring the unit's total nearest 107,000. That choice
halved the store and the macros while the excess stayed in the spine. Its figures are kept in the cell count record,
and rows W1 to W4 of the design review say what holds of its review at 4 ways.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate in the requirements
     - Planned here
     - Synthesized at 4 ways
   * - Bank, each
     - about 23,000
     - about 25,500 and 8 macros
     - 25,560, of which 8 are macros
   * - Spine
     - about 15,000
     - about 33,000
     - 33,317
   * - Whole unit
     - about 107,000
     - about 135,000 and 32 macros
     - 135,557, of which 32 are macros

The spine's cells are counted by unit below, from the top synthesis of the 4-way RTL (``make top-synth``). Most of them
hold or steer whole elements: the five 480-bit FIFO entries, the four 8-entry bank queues with up to four writes a
cycle, and the fold array's six 52-bit key compares and four-operand combine.

.. list-table::
   :header-rows: 1

   * - Spine unit
     - Cells
     - Flops
   * - Ingress FIFO
     - 4,738
     - 2,526
   * - Unpacker and hash
     - 2,763
     - 508
   * - Fold array
     - 6,014
     - 693
   * - Crossbar allocation
     - 698
     - 26
   * - Bank queues, four
     - 12,430
     - 3,880
   * - Register groups beside the banks, four
     - 2,104
     - 1,012
   * - Egress packer
     - 1,656
     - 499
   * - Registers and counters
     - 2,393
     - 353
   * - APB bridge
     - 215
     - 82
   * - Age timer
     - 265
     - 33
   * - Reset synchronizers and top-level cells
     - 41
     - 11
   * - Spine
     - 33,317
     - 9,623

Latency
~~~~~~~

An element without contention is written into the farthest bank's macros at edge 9 after ingress capture, against a
limit of 11. A spine-to-bank station in each direction, if placement needs one, makes it 10. The testbench takes the
figure ``latency_cycles`` from the macro model's write record.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Link or unit
     - Rate
     - Because
   * - Ingress
     - one flit (four elements) a cycle
     - 5 credits against a 4-cycle loop
   * - Spine to bank
     - one element per bank a cycle
     - 6 credits against a 4-cycle loop
   * - Bank
     - one element a cycle
     - the pipeline never stalls for a hazard
   * - Egress
     - one flit a cycle
     - at least 10 credits from the router
   * - Sweeps
     - one cycle in 65 at most
     - a sweep op takes a cycle after waiting 64

With evenly spread keys the unit takes four elements a cycle. With uniformly random keys a queue model of 8-entry bank
queues taking up to four writes a cycle gave 3.5 elements a cycle, against at least 3 required. Both rates hold while
the store fills and once it is full. That model leaves out
the fold and the ingress credit loop and is optimistic. The testbench measures both rates on ingress over a steady
window, after the pipeline has filled, with AGE_INTERVAL at 0 and 15 egress credits.

Flush time
~~~~~~~~~~

A full store of 2,048 entries empties at four entries a cycle, one from each bank, in 512 cycles, against 700 counted
from the ``pclk`` edge that samples the write's setup phase to the last egress flit. The register write's crossing into the core domain, the markers' way through the spine, the pipeline drain before the first
sweep op and the eviction path after the last add about 20 cycles. Covered elements waiting in the spine delay
the markers, by up to 34 cycles when all of them go to one bank (five flits, a full queue and a full input buffer). This
figure needs at least 10 egress credits and their prompt return. The testbench counts ``flush_cycles`` in ``clk``
cycles over that span, so the crossing is included.

IR drop
~~~~~~~

The static drop limit is 2.5% of the supply on each rail at the slow corner, and the drops of the two levels add. It
is shared as 0.75% in the bank and 1.75% at the top. Each macro is taken at 3 mW, 24 mW in a bank and 96 mW in the unit, and the macros draw
most of a bank's current through the macros' M4 supply pins. The macro power rests on the typical-only model and is an
estimate.

Clock budget
~~~~~~~~~~~~

Setup uncertainty is 28 ps, hold uncertainty 10 ps, and the derate is 5% on cells and nets at every corner.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - Egress outputs
     - 941 - 470 - 28 = 443 ps for the port flop's offset from the mean clock arrival, its clock-to-output and the
       path to the pin
     - north port flops within 50 ps of the mean
   * - ``ing_credit``, ``ing_rx_ready``, ``egr_tx_ready``
     - 941 - 380 - 28 = 533 ps for the same
     - driven from north port flops
   * - Ingress inputs
     - 941 - 425 - 28 = 488 ps plus the capture flop's insertion, less setup
     -
   * - ``egr_credit``, ``egr_rx_ready``, ``ing_tx_ready``
     - 941 - 380 - 28 = 533 ps plus the capture flop's insertion, less setup
     -
   * - Macro clock-to-output
     - 218 ps typical, 240 ps with the 10% derate
     - timed at 316 ps, so paths from a macro keep 76 ps of slack in sign-off
   * - Macro setup and hold
     - 50 ps typical, 55 ps with the 10% derate
     - timed at 73 ps, so paths into a macro keep 18 ps of slack in sign-off

The macros have only a typical view. The budgets of 316 ps and 73 ps are the kit's own slowdown from typical to slow, so
every macro figure is an estimate.

Port budgets count from the mean clock arrival at the registers of each clock, which is what the router sees at the
unit's clock pin, not from the pin. The unit's tree is therefore balanced as one: the bank flops sit behind the bank's
own tree, the banks' clock pins get a branch of their own from the port, and the spine's tree is delayed until the
register group beside each bank meets that bank's input registers. Every register and macro clock pin of the flat
netlist must then lie within 100 ps at the slow corner, and each register group within 30 ps of its bank's input
registers, which the bank's port budgets allow. The north port flops are then within 50 ps of the mean, so the 443 ps
cover their offset, their clock-to-output and the pin path. The project's flat timing measures both limits.

Targets and results
~~~~~~~~~~~~~~~~~~~

The measured figures are from the testbench's runs at 4 ways in sign-off's bench check (``signoff run
signoff/scu.toml --only design,bench``), in which every run passed. The same figures came again from the bench
check of both levels' sign-off runs on the routed layouts of the clean sign-off run (see its record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Planned
     - Measured
   * - ``even_elements_per_cycle``
     - at least 4.0
     - 4.0
     - 4.000
   * - ``random_elements_per_cycle``
     - at least 3.0
     - about 3.5 (estimate from a queue model)
     - 3.387
   * - ``latency_cycles``
     - at most 11
     - 9
     - 9
   * - ``flush_cycles``
     - at most 700
     - about 530 from an idle full store
     - 529
   * - Idle standard-cell power
     - at most 15% of full load
     -
     - 10.86% at the slow corner, 7.11% at the typical corner (``make check-idle-power`` on the final netlists)
   * - Static IR drop
     - 0.75% bank, 1.75% top
     -
     - bank 0.39%, top 1.70% at the slow corner (see the power corner record)

RTL freeze
----------

The RTL of both levels was first frozen at 2 ways, with an outline of 246.672 x 191.97 um. It is frozen again at
4 ways, as an RTL change after that freeze, for the reason given under Cells: the ways size the partition, and the
excess over the planned total is in the spine. The same change slices the bank's forwarding select (see Forwarding) and
keeps the relay registers of the register groups apart (see Units). Later RTL changes need a reason from a report, a
review or a failing test, and take the route of an ECO (eco/). The outline that the frozen RTL gives is the one above.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 289.224 x 234.63 um, 67,861 um2
   * - Core
     - 66,611 um2, 2.16 um inside the north and south edges
   * - Bank
     - 109.512 x 109.35 um (11,975 um2), 52.4% placed in the bank trial (53% planned)
   * - Spine
     - 70.2 um wide, 16,168 um2 between the bank columns, 6,168 um2 of cells placed in the top trial (38%)
   * - Channels between the north and south banks
     - 11.61 um

The outline joins the limits as the goal on ``die_area_um2``: at most 12,000 um2 for ``scu_bank`` and 68,000 um2 for
``scu``, which leave 0.2% over the outline for row and site snapping.

Protocol models
---------------

Two Murphi models check the protocols before the bank RTL, and ``make model`` runs them outside CI. The link model
(model/scu_link.m) has the messages: ingress credits and ready levels, bank queues, bank input, request credits, the
victim queue, the send grant, egress credits and the flush marker. A message that a state does not expect is an error.
The pipeline model (model/scu_bank_pipeline.m) is the bank pipeline cycle by cycle, with its tables and only the
forwarding paths stated above, and with the macro's read of an address written at the same edge left undefined. Both run
with the full pipeline depth and check ownership, data, order and deadlock. The pipeline model keeps two ways and a
one-bit pseudo-LRU, the smallest size at which requests collide, so it leaves out the 4-way tree of the RTL. The link
model runs with two elements and, in a run of its own, three. The models' document lists each run, its states and time,
and what it leaves out.
