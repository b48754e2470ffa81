Archerfish-SCU interface
========================

The scatter-combining unit (SCU) receives flits of indexed stores and reductions on an ingress link, combines elements
that update the same memory word, and sends the combined elements on an egress link. This page gives everything that can
be seen at the ports of ``scu`` and of its partition ``scu_bank``: signals, formats, flow control, registers, resets and
the outcome wherever two requests meet on one key, entry or resource. Times are in cycles of ``clk`` unless stated, and an
edge is a rising edge of ``clk``.

Top-level ports
---------------

Every input is captured in a register at its first edge, and every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ing_valid``
     - in
     - 1
     - ``clk``
     - A flit is on ``ing_flit`` this cycle
   * - ``ing_flit``
     - in
     - 512
     - ``clk``
     - Ingress flit
   * - ``ing_credit``
     - out
     - 1
     - ``clk``
     - One pulse for each ingress FIFO entry that becomes free
   * - ``ing_rx_ready``
     - out
     - 1
     - ``clk``
     - The SCU's ingress receiver is out of reset
   * - ``ing_tx_ready``
     - in
     - 1
     - ``clk``
     - The router's ingress sender is out of reset
   * - ``egr_valid``
     - out
     - 1
     - ``clk``
     - A flit is on ``egr_flit`` this cycle
   * - ``egr_flit``
     - out
     - 512
     - ``clk``
     - Egress flit
   * - ``egr_credit``
     - in
     - 1
     - ``clk``
     - One pulse for each egress flit that the router can take
   * - ``egr_tx_ready``
     - out
     - 1
     - ``clk``
     - The SCU's egress sender is out of reset
   * - ``egr_rx_ready``
     - in
     - 1
     - ``clk``
     - The router's egress receiver is out of reset
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits [1:0] ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - Ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - Error response, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 25
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 25
     -
     - Scan chain outputs, low in the RTL

Flit format
-----------

Both links use one layout. Bits [47:0] are the header, and slot i (0 to 3) occupies bits [48+116*i +: 116]. In a slot,
bits [51:0] are the key and bits [115:52] are the 64-bit operand. A key is {node[11:0], word[39:0]}.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [3:0]
     - Slot valid, bit i for slot i
   * - [4+3*i +: 3]
     - Op of slot i
   * - [47:16]
     - Reserved. Ignored on ingress, zero on egress

On egress, slot i carries the element evicted by bank i, and a slot whose valid bit is 0 is all zeros. Op fields of
invalid slots are zero.

Operations
----------

An element applies its op to one 64-bit memory word ``m`` with its operand ``x``.

.. list-table::
   :header-rows: 1

   * - Code
     - Op
     - New value of m
     - Two elements a then b of this op combine to
   * - 0
     - add
     - m + x, modulo 2^64
     - add(a + b)
   * - 1
     - signed min
     - min(m, x), two's complement
     - min(min(a, b))
   * - 2
     - signed max
     - max(m, x), two's complement
     - max(max(a, b))
   * - 3
     - AND
     - m & x
     - AND(a & b)
   * - 4
     - OR
     - m | x
     - OR(a | b)
   * - 5
     - XOR
     - m ^ x
     - XOR(a ^ b)
   * - 6
     - overwrite
     - x
     - overwrite(b)
   * - 7
     - reserved
     - the element is dropped and counted in DROP_COUNT
     -

Combining rule
--------------

Only elements of one key and one op combine, and only when no element of that key with another op arrived between them.
The SCU keeps this contract: for every key, applying the egress elements of that key in egress order to any start value
gives the same word as applying the accepted ingress elements of that key in ingress order. Each egress element carries
the op of the elements that it combines. Ingress order is flit order, and slot order within a flit. Elements of
different keys may leave in any order.

Key hash and banks
------------------

The hash XORs the key's nine-bit fields into ``h[8:0]``::

   h = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ key[44:36] ^ {2'b00, key[51:45]}

The bank is ``h[1:0]`` and the set within the bank is ``h[8:2]``. A key lives in exactly one bank. Each bank is 4-way
set associative with 128 sets, so a bank holds 512 partial sums and the unit 2,048.

Ingress link
------------

The ingress link is credit based with 5 credits, one for each ingress FIFO entry. The router may send a flit only while
it holds a credit, and the flit uses one. The SCU captures ``ing_valid`` and ``ing_flit`` at an edge (ingress capture,
edge 0) and writes the flit into the FIFO at that edge. It reads the flit one edge later at the earliest, and the edge at
which it reads an entry also sets ``ing_credit`` for one cycle. Slots are read in slot order.

Link ready. ``ing_rx_ready`` rises at the fifth ``clk`` edge after ``rst_n`` rises at the pin (two synchronizer
stages, the registered core reset and two further edges), and falls when the core reset is asserted again. The SCU sends credits only while ``ing_rx_ready`` is high and ``ing_tx_ready``, as captured at its last edge, is
high. Whenever the captured ``ing_tx_ready`` is low, the SCU takes the router to hold no credits, and owes it one credit
for each free FIFO entry. While the link is up, it returns owed credits one a cycle, the first at the edge after the
one that captures ``ing_tx_ready`` high, or after ``ing_rx_ready`` rises if that is later. The router must hold no
credits and send nothing while either level is low, must keep ``ing_tx_ready`` low for at least 2 cycles once it lowers
it, and counts a credit pulse only while both levels are high at its pins.

Partner timing. The router registers ``ing_credit`` before it uses the credit, and launches the flit from a register.
A credit pulse set at edge r is registered by the router at edge r+1, the flit is launched at edge r+2 and captured by
the SCU at edge r+3. With the FIFO read one edge after capture, an entry is reused 4 edges after it was written, so 4
credits sustain one flit a cycle and the fifth is spare.

Errors. A flit that arrives while all 5 entries are full is dropped, and STATUS.ERR_NO_CREDIT is set. A flit that arrives
while the core is in reset is dropped without a flag. A valid slot with op 7 is dropped, counted in DROP_COUNT, and sets
STATUS.ERR_RESERVED_OP. It takes no part in folding, so it neither folds nor stops a fold of other slots. A flit with no valid slot uses and frees one entry and has no other effect.

Egress link
-----------

The SCU holds no egress credits after a core reset. Each edge that captures ``egr_credit`` high adds one credit, so a
level held high adds one a cycle, up to 15. A pulse that would make 16 is dropped and sets STATUS.ERR_CREDIT_OVERFLOW.
Each egress flit uses one credit. A flit carries one to four elements, and the SCU never sends a flit with no valid
slot.

Link ready. ``egr_tx_ready`` rises at the same edge as ``ing_rx_ready``, and falls when the core reset is asserted
again. The SCU counts credit pulses only while ``egr_tx_ready`` is high and the captured ``egr_rx_ready`` is high, and
clears its credits to zero whenever the captured ``egr_rx_ready`` is low. The router may return its credits once it
sees ``egr_tx_ready`` high and has raised ``egr_rx_ready`` no later than its first pulse. The SCU may still send the
flits for which it had credits in the 8 cycles after ``egr_rx_ready`` falls. The router must keep ``egr_rx_ready`` low
for at least 8 cycles once it lowers it, and discards the flits that arrive meanwhile.

Send grant. The egress packer holds the credits. In each cycle in which it has a credit not yet promised, it sends a
grant to all four banks and promises that credit. Every bank whose victim queue is not empty sends its head element on
the grant. The elements sent on one grant arrive at the packer together and leave as one flit, slot i carrying bank i's
element. A grant that no bank used releases its credit. A stall of the egress credits therefore stops all four banks in
the same cycle, and no element is lost or reordered.

Flush
-----

Writing 1 to CTRL.FLUSH starts a flush, which evicts every partial sum of the store. A flush covers every flit captured
on ingress no later than the edge at which the register write takes effect in the core domain. Those flits are read and
their elements reach the banks ahead of the flush, and flits captured later wait in the FIFO until the flush is done. The
spine then sends a flush marker into each bank queue behind the last element of the covered flits. A bank starts sweeping
when its marker leaves its input buffer, and evicts every valid entry. STATUS.FLUSH_BUSY reads 1 from the write until
every covered element has left on egress. A full store of 2,048 entries drains in at most 700 cycles while egress credits
are returned without delay, counted from the ``pclk`` edge that samples the write's setup phase to the last egress
flit. Writing CTRL.FLUSH while a flush is busy has no effect. FLUSH_BUSY and STORE_BUSY fall at the second edge after
the last element that they wait for leaves on egress. In an idle unit a flush of an empty store ends within 16 cycles
of the write.

Age
---

When AGE_INTERVAL is not zero, an age tick occurs every AGE_INTERVAL cycles. Writing AGE_INTERVAL restarts the
interval, so the first tick comes AGE_INTERVAL cycles after the write takes effect in the core domain, and writing 0
stops the ticks. Each entry has a two-bit age that is cleared when an element allocates the entry or folds into it, and
that counts age ticks up to 3. An entry that an element updates in the cycle of a tick gets age 0. An entry of age 3 is
aged, so it becomes aged at the third tick after its last update, more than 2 and at most 3 intervals after it.

A bank evicts its aged entries by age sweep ops, one entry an op, in sweep order: the lowest set that holds an aged
entry, and in that set the lowest aged way. It issues an age sweep op in every cycle in which it has no element to
issue, and an age sweep op that has waited 64 cycles takes the next cycle from the elements. It issues none while a
flush runs or while its victim queue has no room. An element that updates an aged entry before the sweep reaches it
keeps the entry, and the sweep op then evicts nothing.

The wait for the sweep is bounded as follows, for a bank that runs no flush and always has room in its victim queue:

- Let n be an aged entry's place in sweep order among the bank's aged entries just after a tick. The entry is
  evicted, or updated by an element, within 69 x n cycles of that tick, unless a later tick makes another entry aged
  ahead of it. The 69 cycles are 64 of waiting, the cycle taken and 4 more, because an age sweep op issued in the 4
  cycles after an eviction or an update can still see the old aged flags, evict nothing and restart the wait.
- A bank holds 512 entries, so n is at most 512 and 69 x n at most 35,328 cycles. With AGE_INTERVAL at least 35,328,
  no later tick comes before the entry is evicted, and an entry that no element touches is evicted at most 3 intervals
  and 35,328 cycles after its last update. At the ports this adds the fixed path from ingress capture to the bank and
  from the bank to egress.
- With a shorter interval, entries that become aged at later ticks in lower sets are swept first. In a bank that takes
  an element in at least 64 of every 65 cycles, an aged entry in a higher set then has no bound on its wait. A bank
  with no element to issue takes an age sweep op every cycle.

Evictions
---------

.. list-table::
   :header-rows: 1

   * - Element meets
     - Outcome
   * - A valid entry of its key with the same op
     - The operand is folded into the entry's partial sum
   * - A valid entry of its key with another op
     - The entry leaves as an element (op mismatch), and the element is allocated in the same way
   * - No entry of its key, a free way in the set
     - The element is allocated in the lowest-numbered free way
   * - No entry of its key, a full set
     - The pseudo-LRU way leaves as an element (full set), and the element is allocated there
   * - An age tick with an aged entry
     - The entry leaves as an element (age)
   * - A flush
     - Every entry leaves as an element (flush)

Each set has a tree of three pseudo-LRU bits, which point to the way to replace:

.. list-table::
   :header-rows: 1

   * - Bit
     - 0 means
     - 1 means
   * - 0
     - replace in ways 0 and 1, as bit 1 points
     - replace in ways 2 and 3, as bit 2 points
   * - 1
     - way 0
     - way 1
   * - 2
     - way 2
     - way 3

At 2 ways each set has one bit, which names the way to replace, and every element sets it to the other way.

Every element that reaches a bank updates the bits of its set once, in bank order, whether it folds, allocates a free
way, replaces the pseudo-LRU way or replaces its own entry on an op mismatch. It sets bit 0 and the bit below it on its
way's path to point away from its way (way 0 sets bit 0 to 1 and bit 1 to 1, way 1 sets bit 0 to 1 and bit 1 to 0,
way 2 sets bit 0 to 0 and bit 2 to 1, way 3 sets bit 0 to 0 and bit 2 to 0), and leaves the third bit. Elements that
the spine folds together reach the bank as one element, in the place of the first slot of the chain, so they update the
bits once, there. A sweep op never changes the bits, whether it evicts an entry or not.

The egress order of the elements of one key is their order of eviction.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two slots of one flit with the same key and op, no other op of that key between them
     - The later is folded into the earlier in the spine, and counted in FOLD_COUNT
   * - Two slots of one flit with the same key and different ops
     - No fold. Both reach the bank in slot order
   * - add(K,a), min(K,b), add(K,c) in one flit
     - No fold, since min lies between the adds. Memory sees a, then b, then c
   * - Elements of one key in consecutive cycles, at distances 1 to 4 in the bank pipeline
     - Each sees the partial sum left by the one before it, as if the bank handled one element at a time
   * - An element of key K and a sweep of K's entry in the same cycles
     - In bank order. The sweep evicts what K's earlier elements left, and a later element of K allocates anew
   * - An age tick and an element touching the aged entry
     - In bank order. An element ahead of the sweep clears the age, and the sweep then finds nothing to evict
   * - A sweep op that finds nothing to evict
     - The pseudo-LRU bits stay as the last element left them
   * - add(K), add(J), add(K) in one flit, K in way 0 and J in way 1 of a set filled in way order
     - The spine folds the second add(K) into the first, so the bank sees K and then J, and updates the pseudo-LRU bits
       once for each. The next two misses in the set evict way 2 and then K
   * - CTRL.FLUSH written while a flit passes through the spine
     - The flit was captured before the write, so it is covered and leaves before STATUS.FLUSH_BUSY clears
   * - A flit captured after CTRL.FLUSH takes effect
     - It waits in the FIFO and is read after the flush is done
   * - An ingress flit with all 5 credits in use
     - Dropped, STATUS.ERR_NO_CREDIT set
   * - Egress credit pulses beyond 15
     - Dropped, STATUS.ERR_CREDIT_OVERFLOW set
   * - Two banks with an element on one grant
     - One flit, each in its own slot
   * - An APB access while the core is in reset
     - Completes in the access phase's first cycle with ``apb_slverr`` = 1 and ``apb_rdata`` = 0. A write has no effect
   * - An APB access while ``presetn`` is low
     - Not accepted. ``apb_ready`` is 0 until the reset ends
   * - ``presetn`` asserted during an access
     - The access is abandoned. A write takes effect only if its request had already reached the core domain
   * - An APB access that starts within 3 ``pclk`` cycles after ``rst_n`` rises
     - May still complete with ``apb_slverr`` = 1, since the bridge learns of the core reset through a synchronizer
   * - CTRL.FLUSH written in the cycle a counter register changes
     - The counter keeps counting. Reads return the value at the core-domain read edge

Registers
---------

The APB port is 32 bits wide. Accesses take at least 2 ``pclk`` cycles in the access phase, while the bridge passes
each to the core clock and back. Every register is in the core domain. Reading or writing an address that is not listed
completes with ``apb_slverr`` = 1 and reads 0. Writes to read-only registers are ignored without error. Counters are 32
bits, wrap at 2^32, and are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5343_0100
     - Unit and version
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - Bit 0 FLUSH: writing 1 starts a flush
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - Bit 0 FLUSH_BUSY. Bit 1 STORE_BUSY (an element or entry is anywhere in the unit). Sticky, cleared by writing 1:
       bit 8 ERR_NO_CREDIT, bit 9 ERR_RESERVED_OP, bit 10 ERR_CREDIT_OVERFLOW. An event at the edge of the clearing
       write leaves its bit set
   * - 0x00C
     - AGE_INTERVAL
     - RW
     - 0
     - Cycles per age tick, 32 bits, 0 for off
   * - 0x010
     - IN_COUNT
     - RO
     - 0
     - Elements accepted on ingress (valid slots with ops 0 to 6)
   * - 0x014
     - OUT_COUNT
     - RO
     - 0
     - Elements sent on egress
   * - 0x018
     - FOLD_COUNT
     - RO
     - 0
     - Elements folded, in the spine or in a bank
   * - 0x01C
     - EVICT_FULL_COUNT
     - RO
     - 0
     - Evictions from a full set
   * - 0x020
     - EVICT_MISMATCH_COUNT
     - RO
     - 0
     - Evictions by op mismatch
   * - 0x024
     - EVICT_AGE_COUNT
     - RO
     - 0
     - Evictions by age
   * - 0x028
     - EVICT_FLUSH_COUNT
     - RO
     - 0
     - Evictions by flush
   * - 0x02C
     - DROP_COUNT
     - RO
     - 0
     - Elements dropped for op 7

When the store is empty, IN_COUNT equals OUT_COUNT plus FOLD_COUNT.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Either clock may run slower than its rated period, in any ratio to the other,
and ``pclk`` may stop between APB accesses while neither reset is held. Each reset is asserted asynchronously and
released through a two-stage synchronizer in each domain that it resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 40 ns and 8 ``clk`` cycles
     - Discards every element in the unit, clears the counters, STATUS and AGE_INTERVAL, lowers both ready levels
       and drops the link credits. Holds the bridge's two halves in reset, so that APB accesses complete with an error
   * - ``presetn`` alone
     - 40 ns and 8 ``clk`` cycles
     - Resets the APB bridge. An access in progress is abandoned. Core registers, the store and the links are untouched
   * - both
     - 40 ns and 8 ``clk`` cycles
     - Both of the above

The first edge of ``pclk`` after ``presetn`` rises may start an APB access (an access whose setup phase
falls while the bridge is still leaving reset is taken from its access phase), and the first ``clk`` cycle after
``ing_rx_ready`` rises may carry a credit. Traffic and APB accesses may start from any state of the other domain.

Scan
----

Scan shift mode holds ``scan_en`` at 1 and runs both clocks at 10 ns. ``scan_in[i]`` enters chain i, and ``scan_out[i]``
leaves it. The chains, their clock domains and lengths are listed in the implementation notes. In functional mode
``scan_en`` is 0.

Partition ``scu_bank``
----------------------

Each bank is one hardened partition, with the ports below. All but the scan ports are registered on both sides of the
boundary, and all use ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Registered synchronous reset from the spine, active low. The bank registers it once more
   * - ``req_valid``
     - in
     - 1
     - A request is on the request bus
   * - ``ctl_flush``
     - in
     - 1
     - With ``req_valid``, the request is a flush marker, and op, key and operand are ignored
   * - ``req_op``, ``req_key``, ``req_operand``
     - in
     - 3, 52, 64
     - The element
   * - ``req_credit``
     - out
     - 1
     - One pulse for each input buffer entry that becomes free, and 6 pulses one a cycle after reset
   * - ``ctl_age_tick``
     - in
     - 1
     - One-cycle pulse, an age tick
   * - ``evict_grant``
     - in
     - 1
     - One-cycle pulse, a send grant from the packer
   * - ``evict_valid``
     - out
     - 1
     - An evicted element is on the eviction bus, exactly 2 cycles after a grant at the pins and only then
   * - ``evict_op``, ``evict_key``, ``evict_operand``
     - out
     - 3, 52, 64
     - The evicted element
   * - ``stat_busy``
     - out
     - 1
     - The bank holds a request, an operation in flight, a valid entry or a victim
   * - ``stat_flush_done``
     - out
     - 1
     - One-cycle pulse when the sweep that follows a marker has ended and its last victim has left on the eviction bus
   * - ``stat_fold``
     - out
     - 1
     - One-cycle pulse for each element folded into an entry
   * - ``stat_evict_full``, ``stat_evict_mismatch``, ``stat_evict_age``, ``stat_evict_flush``
     - out
     - 1 each
     - One-cycle pulse for each eviction, by cause
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 4
     - Scan
   * - ``scan_out``
     - out
     - 4
     - Scan, low in the RTL

The request link carries 6 credits, one for each input buffer entry. The spine sends a request or a marker only while it
holds a credit. The bank handles requests and markers in arrival order, accepts a request every cycle while its
victim queue has room, and needs no request after a marker until it has pulsed ``stat_flush_done``.
