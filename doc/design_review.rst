Archerfish-SCU design review
============================

Each row is a case that broke an earlier version of the specification when it was worked through step by step. The fix
now stands in the specification and the interface definition. Rows R1 to R11 come from the review of the first plan,
S1 and S2 from a second reading of it, W1 to W4 from the review of the change from 4 to 2 ways, C1 to C8 from the
review of the structural changes that came with the return to 4 ways, and C9 to C12 from the review of the changes
that followed the first routed 4-way top. In the C rows the fix column also says what is still open.
Testbench runs are named by their ``+test=`` argument. The Murphi models run with ``make model``, and timing and
floorplan items are covered by placed and routed runs recorded in runs/. The table names the check that covers each
row. Its results are in runs/ and in the testbench log.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank had 2 or 3 eviction credits against a return loop of 4 to 6 cycles, so it sent at most 0.5 to 0.75
       elements a cycle. A full flush then took 683 to 1,536 cycles against 700, and keys that always miss in a full set
       were capped at 2 to 3 elements a cycle against 4.
     - serious
     - The egress packer broadcasts a registered send grant for each egress credit. The elements sent on one grant
       arrive together and leave as one flit, and an unused grant releases its credit.
     - flush (``flush_cycles``), evict with keys that always miss, stall, model/scu_link.m
   * - R2
     - Key K holds 10 in bank 0. Add(K,5) is followed by two other keys and then add(K,7). The last reads the macro at
       the edge at which the first writes it, and E had no source for the op three ahead, so memory got 17 instead of
       22. Had the first allocated K, the last would have missed and allocated K a second time.
     - serious
     - A last-written register is the third forwarding source, D compares set and key with the ops one, two and three
       ahead, and a read of an address written at the same edge is treated as undefined.
     - hazard (distances 1 to 4 on one key and on one set, for fold, allocation and eviction, and a full-set victim
       allocated three ops ahead), model/scu_bank_pipeline.m
   * - R3
     - One flit carries add(K,1), min(K,0), add(K,1), and memory holds 0. In order the result is 1, but folding the two
       adds gave add 2 beside min 0, and memory ended at 0 or 2.
     - serious
     - A slot folds only into the nearest earlier slot of the same key, and only when that slot has the same op.
     - fold (every op pair and order within one flit), random
   * - R4
     - CTRL.FLUSH is written in the cycle in which a flit leaves the ingress FIFO. The banks sweep an empty store and
       report done near edge 5, the flit's elements allocate at edge 7, and software sees the flush done with live
       partial sums.
     - serious
     - A flush marker follows the last element through each bank queue, a bank sweeps after its marker, and FLUSH_BUSY
       clears only when every sweep, victim queue and the egress packer are done.
     - flush (the write in each cycle of a flit's passage through the spine, and an aged victim held in its queue
       through the sweep and then sent), model/scu_link.m
   * - R5
     - At power-up, or in a core reset while a bank is idle, no element or sweep opens the root and group gates. Valid
       bits and queue pointers see no edge and keep X or live entries, the victim queue can emit garbage, and a core
       reset does not discard the store.
     - serious
     - Every gate enable is ORed with its domain's registered reset, and the minimum reset length allows an edge for
       the gates.
     - reset (minimum length, random start state, bank idle), four-state simulation after reset
   * - R6
     - With the macro budgeted at 316 ps clock-to-output and 73 ps setup, the key compare, the hit, the 64-bit select
       and the state update in D came to 963 to 1,024 ps against 913 ps.
     - serious
     - D registers only the hit way and the decision and captures the four ways' sums. E updates the state flops and
       selects the way through the forwarding mux.
     - placed timing of the bank at the slow corner, macro paths reported (runs/)
   * - R7
     - The spine-to-bank loop is 4 cycles and had 4 credits. A station on the wires in each direction makes it 6 cycles,
       and a bank then takes 2.7 elements a cycle.
     - minor
     - 6 request credits and a 6-entry input buffer.
     - even
   * - R8
     - The router registers the ingress credit before it sends, so the loop is 4 cycles, not 3, and 4 credits give
       exactly one flit a cycle with nothing to spare.
     - minor
     - 5 ingress credits, and the router's timing is stated in the interface definition.
     - even, with the testbench's router registering its credits
   * - R9
     - K holds an add sum of 10. A = add(K,1) folds to 11, and B = min(K,4) one behind evicts K on the op mismatch. In
       D, B captured 10, because 11 existed only at the end of that cycle, so the victim left as add 10 and memory
       missed the 1.
     - minor
     - Victim data passes through E's forwarding mux like a fold operand.
     - hazard and evict (op mismatch at distances 1 to 3, also with another key of the set between),
       model/scu_bank_pipeline.m
   * - R10
     - Macros of 2,247 um2, about 4,100 scan flops of 1,494 um2 and about 1,500 um2 of other cells over a 93 by 93 um
       bank come to 61%, against 53%.
     - minor
     - The bank was made about 100 by 100 um and the die about 270 by 212 um. The outline frozen at 4 ways replaces
       both (109.512 by 109.35 um and 289.224 by 234.63 um, derived in the specification's sizes).
     - utilization at the trial floorplan (runs/), the floorplan check in CI
   * - R11
     - 941 - 470 - 28 leaves 443 ps for insertion, clock-to-output and the path to an egress pin, so the port flops need
       at most about 300 ps of insertion, while the bank flops sit behind about 460 to 510 ps.
     - minor
     - A clock budget. Port budgets count from the mean clock arrival, not the pin, so the 443 ps cover the port
       flop's offset from the mean. The whole unit is balanced to the banks instead: the spine's tree is delayed until
       each register group meets its bank's input registers (row C5), and every clock pin of the flat netlist must lie
       within 100 ps at the slow corner.
     - flat timing in both modes at both corners (runs/)
   * - S1
     - One bank queue is full and the ingress FIFO holds five flits when CTRL.FLUSH is written. The spine stopped
       reading at once, the markers followed only the elements already read, and the flush completed. The 20 waiting
       elements then entered the store and stayed.
     - serious
     - A flush covers every flit captured no later than the edge at which the write takes effect. Those flits are read
       first, the markers follow them, and later flits wait in the FIFO.
     - flush (a full bank queue and a full FIFO at the write, and a covered flit for the idle banks waiting behind
       a backed-up bank), model/scu_link.m
   * - S2
     - Credits restarted by pulses alone. After a core reset the router still held 3 ingress credits and received 5
       more. On egress the router had returned every credit and the SCU restarted at zero, so egress hung. With both
       sides reset together, early ``egr_credit`` pulses arrived while the SCU was still in reset and were lost.
     - serious
     - Link-ready levels in each direction (``ing_rx_ready``, ``ing_tx_ready``, ``egr_tx_ready``, ``egr_rx_ready``).
       Credits are cleared while either level of a link is low, and full counts are advertised only once both are high.
     - reset (each reset alone and both together in mid-traffic, router-side ready levels dropped, and credits at
       each edge around the fall of a ready level and of a core reset of minimum length), model/scu_link.m
   * - W1
     - A set holds K in way 0 and J in way 1, both aged. Add(K) and add(J) issue back to back, an age sweep of the set
       follows and evicts nothing, and a new key N misses. At 2 ways the one PLRU bit alone picks N's victim, and a
       sweep that moved the bit would evict J instead of K. No test checked the victim after an empty sweep, and a
       mutant that moves the bit passed the whole testbench. At 4 ways the same holds for the three bits, with every
       way of the set touched in order before the empty sweep, so that the miss must evict way 0.
     - medium
     - The interface states that a sweep op never changes the pseudo-LRU bits, at any way count. A directed case checks
       the victim.
     - hazard (an aged set touched in way order just before the bank goes idle, the empty age sweep, and a miss
       that must evict way 0), at 4 ways
   * - W2
     - K in way 0 and J in way 1 of one set, then one flit of add(K), add(J), add(K), then a miss. Read element by
       element in ingress order, the eviction rule predicts J as the victim, while the bank, which sees the folded K
       and then J, evicts K. At 4 ways both readings give way 2 as the first victim, and the second miss evicts K in
       the bank and would evict J in ingress order.
     - low
     - The interface states that elements folded in the spine update the pseudo-LRU bits once, at the first slot's
       place in order.
     - fold (add(K), add(J), add(K) in one flit on a set filled in way order, then one miss for each pair of ways,
       the last of which must evict K), at 4 ways
   * - W3
     - The requirements name 32 SRAM macros, and 2 ways place 16. At 4 ways the unit places 32 and comes to 135,557
       cells against about 107,000, with the spine at 33,317 against its estimate of 15,000.
     - low
     - The banks have 4 ways. The ways size the partition, and at 4 ways the bank is within 11% of its own estimate,
       while the excess on the total is in the spine. The specification corrects the spine's planned size to what it
       measures. Nothing is added or removed to reach a size, and the miss on the total is listed with the targets in
       the README.
     - cell count record (runs/), bank and top synthesis at 4 ways
   * - W4
     - The spine's area falls by about 18% with the smaller die, so the spine cells of the trial would fill about 55% of
       it at global route instead of 45%. At 4 ways the die is again 289.224 x 234.63 um and the spine 70.2 um wide
       (16,168 um2 between the bank columns), as in the 4-way top trial.
     - low
     - None needed at 4 ways. The 4-way top trial placed 6,168 um2 of spine cells there (38%) and globally routed
       without overflow. The spine width is not capped and is widened if routing shows congestion there.
     - top trial global route (runs/), and the top runs at 4 ways, not yet made
   * - C1
     - At 4 ways each bank holds 1,920 state flops and eight macros, against 896 flops and four macros at 2 ways, and
       the die grows from 246.672 x 191.97 um to 289.224 x 234.63 um. The idle power ratio, the static IR drop, the
       scan shift simulation and the measured figures of the integration notes are still those of the 2-way unit, and
       the chain lengths in the specification's scan table predate the 28 flops of the forwarding select copies.
     - low
     - None needed in the design. The idle power check stops when the final netlists' macro count does not match the
       package's way count, so a 2-way figure cannot pass for a 4-way netlist. Open: each of these figures on the
       routed 4-way unit.
     - nothing yet at 4 ways
   * - C2
     - The forwarding select of E, one 7-bit register set in D and fanned out over 64 data and 55 key bits, is split
       into five copies, each in an instance of ``scu_bank_forward`` with the part of the mux that it drives (four
       16-bit data slices, and the stored key and op). A copy that differed from the others for one cycle would mix
       two sources into one partial sum, and a copy off the chains would be untested. The fan-out moves from the
       select's output to the compare logic that drives the five D inputs.
     - low
     - Every copy takes the same D (``source``) on the same clock with no reset and no enable, as the single register
       did, and one bit of ``source`` is set in every cycle. Open: the fold loop and the select paths after routing
       with extracted parasitics, where the single register missed by 4.5 ps, and the scan shift simulation of the
       4-way bank.
     - A sequential equivalence run of the pipeline module before and after the change at 4 ways (Yosys
       ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``, not kept in the repository) proved all 2,062
       compare points, and it fails when one copy is given rotated select bits. All 12 testbench runs pass on this
       RTL (latency 9, flush 529, 4.000 and 3.387 elements a cycle). In the bank's clock tree database all 35 copy
       flops are SDFHx1 scan flops fed on SI by a chain neighbour, some through a hold buffer. At global route the
       bank's worst setup path ends at a copy (way 2's key macro, the compare, ``source[0]`` and a BUFx2 with a
       fan-out of five at 117 ps slew), with +12.7 ps at the slow corner.
   * - C3
     - The grant and age-tick relay registers of the four register groups share D, clock and reset, and merged into
       one flop they would drive all four banks across the die. The specification (Units) gives a keep attribute on
       those outputs of ``scu_port_regs`` as what holds them apart. In Yosys a keep attribute on a port does not stop
       the merge once the hierarchy is flattened: in a small design of four such relays with the attribute and four
       without, flattening and optimization left one flop, with the built-in and the slang front end alike. What
       holds the copies apart at both levels is hierarchical synthesis (``SYNTH_HIERARCHICAL`` = 1 with
       ``SYNTH_MINIMUM_KEEP_SIZE`` = 0), and the same holds for the forwarding select copies of C2.
     - low
     - None yet. A ``keep_hierarchy`` attribute on ``scu_port_regs`` and ``scu_bank_forward`` would hold the copies
       apart under any synthesis setting. An equivalence check between RTL and netlist cannot catch a merge, because
       merged registers are equivalent. Open: the attribute, and the specification's reason.
     - The top synthesis netlist at 4 ways holds one ``evict_grant`` and one ``ctl_age_tick`` flop in each of
       ``u_port0`` to ``u_port3``, four of each, and so did a top synthesis made before the attribute was added. The
       bank netlist holds the 35 select flops in five modules. No flow check counts them.
   * - C4
     - After the bank's tree is built, each of the 16 macro clock pins is hung on the leaf net of a register within
       30 um, the one of six tried that brings the pin nearest the registers' mean late arrival at the slow corner.
       The choice is made on placement parasitics before timing repair and is not revisited. Each pin adds up to
       30 um of wire and a macro pin to a leaf sized for its registers, and the read and write clocks of one macro can
       land on different leaves.
     - medium
     - The hang took the span over registers and macros at the clock tree stage from 124.1 to 44.1 ps at the slow
       corner and from 64.1 to 36.7 ps at the fast corner. On the globally routed bank it is 60.8 ps and 52.1 ps, the
       eight macros are the latest pins (363.8 to 395.4 ps against a mean of 351.1 ps at the slow corner), their
       clock pins see up to 128 ps of slew, and the two clocks of way 3's key macro are 18.5 ps apart. The macro model
       ties both clocks and no timing check relates them, and a read of an address written at the same edge is
       already undefined, so the split has no functional effect. Open: the routed figures, and a buffer of its own
       for a macro whose leaf is overloaded.
     - The bank's clock tree stage reports and the record Clock tree runs at 4 ways. The figures after global route
       were read with OpenSTA on that database with global-route parasitics. The tool's message gives 476 hold
       buffers for both the nearest-register hang and this one, while the databases hold 1,174 and 1,246. Flat
       timing fails at the slow corner when the span over every register and macro clock pin exceeds 100 ps, and
       has not run at 4 ways.
   * - C5
     - The banks' clock pins hang on a branch of their own from the clock port (a BUFx24 on the die's axis and a
       BUFx12 beside each pin), and BUFx4 delay buffers between the port and the spine's tree bring the register
       groups to the banks' input registers. The two branches share only the port, so on every hop between a group
       and its bank the 5% derates act on about 500 ps of latency on each side at the slow corner, and pessimism
       removal gives nothing back. Scan shift uses the same tree, and ``pclk`` keeps its own.
     - medium
     - The four bank pins arrive within 0.6 ps of each other. The hop is a whole cycle with registers on both sides
       and no logic, so the derates cost hold margin only, and hold repair supplies it. Open: flat timing of the hops
       at both corners and in both modes on the routed unit, with the banks read as netlists.
     - Read with OpenSTA on the early top's clock tree database (banks as early Liberty views, placement parasitics).
       Hold into the banks is met by 29.7 ps at the fast corner without a hold buffer, hold into the groups is met at
       10.0 ps with 174 hold buffers on paths from the banks into the groups, and setup on the hop keeps at least
       278.7 ps. No ``pclk`` path is timed against the latency of the ``clk`` tree, because both bounds between the
       clocks ignore clock latency and hold between them is not timed. In the early top's chain list, chains 0 to 15
       hold no spine flop. Shift mode has not been timed at 4 ways. The tool's message gives 1,149 hold buffers at
       this clock tree and 4,420 at the 2-way top's, while the databases hold 3,345 and 3,413, and 2,196 of the 3,345
       sit on ``ing_flit`` inputs.
   * - C6
     - The number of delay buffers is set against a target taken once, at the slow corner, before the first buffer
       goes in. That buffer takes the two BUFx24 roots of the spine's tree off the port net and leaves one BUFx4 there,
       so the lighter port net brings the bank pins 16.2 ps earlier (192.3 to 176.1 ps) after the target was taken.
       The fast corner has no limit, although the chain and the banks' gated trees scale differently between corners.
     - low
     - Against the pins as built, the groups sit 0.3 to 23.2 ps after their banks' input registers at the slow corner
       (9.9 ps on average, where the hook reported -6.4 ps) and 5.1 to 19.0 ps before them at the fast corner. Both
       are inside the 30 ps that flat timing allows at the slow corner. Open: taking the target again after each
       buffer, and a limit on the fast corner's offsets.
     - Read with OpenSTA on the early top's clock tree database, once as built and once with the chain taken out in
       memory. Its bank views come from the default bank tree (span 124.1 ps), so the buffer count will change on the
       routed bank's views. Flat timing checks the offset at the slow corner and has not run at 4 ways. Note that the
       top's stage report counts the four bank clock pins among its registers, so its lowest arrival (175.8 ps, a
       bank pin) and its span of 373.1 ps are not register figures.
   * - C7
     - With the spine's tree delayed, every spine register, the north port flops included, sits 480 to 549 ps after
       the ``clk`` pin at the slow corner and 253 to 295 ps at the fast corner, and the pin drives only the bank
       branch's BUFx24 and the chain's first BUFx4. The specification's clock budget and the fix of R11 still hold
       the north port flops at most 300 ps from the pin so that egress meets 470 ps, and the integration notes give
       the 2-way latencies (spine registers from 153.3 ps).
     - medium
     - Sign-off counts the port budgets from the registers' mean clock arrival, which the stage report gives as
       519.6 ps late at the slow corner and 276.1 ps early at the fast corner. The north port flops now sit near that
       mean, which the specification allows as one of its two choices. The router's link registers must then be
       clocked about that much after the SCU's ``clk`` pin, on a branch that shares nothing with the SCU's tree, so
       the derates on both links also act on the added latency. Open: the specification's clock budget and R11 to
       state the delayed spine, and the integration notes to give the 4-way latencies at both corners.
     - port timing in sign-off, counted from the mean. Nothing checks the latencies given in the integration notes.
   * - C8
     - pdngen put supply pins on the ends of the M6 and M8 straps as well as on M9. A hook after the grid rebuilds
       each supply pin from its M9 boxes, drops the rest and stops if a supply is left with no pin. A pin rebuilt
       wrongly would leave a supply unfed in sign-off's IR check, which feeds each net at its pins.
     - low
     - Integration lands on M9, so one pin layer avoids a second connection below it. Sign-off's IR check feeds a net
       at its pins on their highest layer, which is M9 with or without the dropped shapes, so the static drop does
       not change. Open: the check on the routed 4-way top, and closing the open item on the top's supply pins once
       it passes there.
     - The top floorplan check (supply pins on M9 alone). Read on the early 4-way top after the floorplan and after
       the clock tree, VDD and VSS each have one pin of 14 boxes, all on M9, against 12 on M9, 18 on M8 and 4 or 6 on
       M6 on the 2-way top's floorplan. The hook's log gives 56 shapes dropped.
   * - C9
     - The bank's Liberty view gives each clocked output from the latest path inside the bank, because the timing
       model writes no early arc. On the first routed 4-way top the top read +28.5 ps of hold at
       ``u_port3/victim_key[50]`` at the slow corner, while flat timing of both netlists read -25.8 ps there and
       -13.9 ps at the fast corner. The top's hold repair therefore never padded the eviction bus.
     - serious
     - Both modes' constraints derate the view's cell arcs early by 0.75 (``*/scu_bank``). On the run before the
       change that factor puts the top 7 ps or more below flat timing at both corners (a first factor of 0.80 left the
       fast corner 5 ps above it). The derate acts on hold alone, because the view holds clocked outputs and input
       checks but no combinational arc, and no clock path passes through a bank. Flat timing reads no bank Liberty,
       so the query matches nothing there. Open: one factor serves both corners, and a cell-delay derate does not
       reach the view's input check arcs, so hold into the banks rests on flat timing alone.
     - ``make top-flat-timing`` in both modes at both corners, and the top's sign-off run, which reads the same
       constraints. See the record of the clean sign-off run.
   * - C10
     - Two leaf nets of the gated slot 3 branch of the egress packer reached 101.5 and 78.2 um from their BUFx24,
       because three of its registers sit about 100 um north of the others. Two clock pins came out of routing at
       63.0 ps of slew at the typical corner, against 60 ps.
     - minor
     - After the spine delay is sized, the top's clock tree hook splits each leaf net whose loads reach more than 60 um
       from its buffer. The far loads move to a copy of the buffer, fed from the buffer's input net and placed halfway
       to them, so that the long wire is shared between the two nets (40 to 52 um each on the run before the change).
       Nets into clock gates are left whole. Open: the register groups' offsets are not measured again inside the
       hook after the split (flat timing measures them after routing), and sign-off reads clock slew at register
       pins only, not at the copies' inputs.
     - The top's sign-off run (clock slew, port skew), ``make top-flat-timing`` (register group offsets) and the
       hook's lines FLW 995 and FLW 996.
   * - C11
     - The routed 4-way top dropped 1.95% on VDD and 1.88% on VSS against its 1.75% share, worst at ``u_bank1`` and
       ``u_bank3``. Its M8 and M9 straps were 21.6 um apart, as sized at 2 ways, where the drop was 1.29%.
     - moderate
     - M8 and M9 straps at 10.8 um, the M7 pitch, with the same 1.6 um width and spacing. Neither layer carries a
       signal, and the M7 straps and the banks' M6 to M7 connections are unchanged. Note that sign-off feeds each rail
       over every M9 strap, so half the pitch also doubles the source lines. The figure holds for a parent grid that
       reaches every M9 strap, as the integration notes ask.
     - The top's sign-off run (ir, and drc for the added V7 and V8 arrays), and ``make check-top-floorplan``.
   * - C12
     - Shift-mode hold on ``scan_in[24]``, the input of the ``pclk`` chain, missed by 11.7 ps in the top's sign-off and
       10.8 ps in flat timing. The flow timed the hold of every scan input against ``clk``, so this path was never
       repaired.
     - moderate
     - With scan_en free, the flow's functional constraints time ``scan_in[24]`` from the mean arrival of ``pclk``, as
       shift mode does, and the other 24 scan inputs from that of ``clk``. Sign-off's functional mode still leaves
       scan input hold untimed, so only the flow's repair changes.
     - The top's sign-off run (hold in shift mode at both corners), and ``make top-flat-timing`` in shift mode.
