Timing ECOs
===========

Both levels end in a scripted timing ECO on their routed database, run by one script (``flow/common/eco.tcl``) with
each level's settings (``flow/scu_bank/eco.mk``, ``flow/scu/eco.mk``). The bank's is described first, then the top's.

Bank timing ECO
---------------

The timing ECO is a scripted stage on the routed bank. Since release 1.1 it is part of ``make signoff``: it runs
between the bank's final stage and its views, and its second round's result is the bank's final layout. The bank's
views, its sign-off (``signoff/scu_bank.toml``), flat timing of the unit, the hand-off and the project's own checks
read that result. The bank's flow repairs hold 10 ps clear at the clock tree and global routing stages, and the ECO
then brings every bank path to its own margins on the routed bank's extracted parasitics, since flat timing of the
unit reads paths inside a block a few ps worse than the block alone.

The ECO changes no function and no pin. It carries no RTL or test patch, so this folder holds no patch, and a
functional ECO would place its patch here for make to apply to a copy of the RTL.

What the ECO does
~~~~~~~~~~~~~~~~~

The script ``flow/common/eco.tcl`` reads the routed bank and its extracted parasitics at the slow and the fast
corner, and then makes these changes, with the margins of ``flow/scu_bank/eco.mk``:

- Each macro whose clock pins still hang on a register leaf net gets a copy of that net's buffer. Since the clock
  tree stage gives each macro clock pin a buffer of its own, this finds nothing to do.
- Slew and capacitance are repaired to Liberty's limits, as the flow repairs them.
- Setup is repaired with 10 ps margin by swapping cells to the faster threshold voltage only. Such a swap keeps the
  footprint, so no net is routed again and the repair is timed on the extracted parasitics.
- Hold is repaired with 6 ps margin, with the library's delay cells HB1xp67 to HB4xp67 freed for that repair alone
  (``flow/common/hold_repair.tcl``).

Cells that keep their footprint are locked; new cells are legalized with one site clear on each side of every other
cell. The touched nets lose their wires and are routed again, globally and then in detail, and the rows are filled.
When no net is touched, nothing is routed again. A round that ends with any violation of the router fails.

Rounds
~~~~~~

The same script runs twice. The second round starts from the first round's extracted result and repairs what the
first round's own cells and wires left.

.. list-table::
   :header-rows: 1

   * - Round
     - Reads
     - Writes
   * - 1
     - ``build/flow/scu_bank/results/asap7/scu_bank/base``
     - ``build/flow/scu_bank/eco/results/asap7/scu_bank/round1``
   * - 2
     - the first round's result
     - ``build/flow/scu_bank/eco/results/asap7/scu_bank/round2``

Running it
~~~~~~~~~~

``make bank-eco`` runs it, and ``make bank-views`` and ``make signoff`` call it. Each round is followed by the flow's
own finishing steps (extraction, final netlist, DEF and GDS), and the second round's result gets the stage report
``eco_summary.txt``. A round runs again only when the content of its source database, parasitics or constraints, or
of the ECO's own files, changes. Each round writes the list of added, resized, moved and rewired cells to
``eco_changes.txt`` in its reports folder.

The bank's sign-off holds the ECO result to the routed bank by the ``[frozen]`` table of ``signoff/scu_bank.toml``:
the logic may differ only by sizes and buffers, and the ports, pins and outline must be unchanged.

Router faults and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults stopped the ECO's detailed route from converging before release 1.1:

- On the 2-way bank, the router found no access point for two scan-enable pins that the ECO had not touched
  (DRT-1231), once new hold cells had been placed against their flops. The router chooses the access points of a
  group of abutting cells together, so a new cell abutting a routed flop changes that flop's group. Destroying the
  flops' nets routed the large scan-enable net again, and the route stood at 578 violations after two iterations.
  New cells are now placed with a site clear on each side (``ECO_CELL_GAP``), so that they abut no routed cell.
- On release 1.0's bank, an ECO of one buffer stood at 391 violations after two iterations of the router, 389 of
  them metal spacings, most between the clock tree's root nets and the supply rails. Those nets carry a non-default
  rule of double spacing, which their routed wires met when the bank was routed, but which the ECO's router counts
  again against the rails. The nets whose wires stand are taken off their rule while the touched nets are routed, and
  put back on it after. The same ECO of eight cells then stood at 4 violations after two iterations.

The ECO's margins for slew and capacitance were 10% of the limits: on release 1.0's bank that put a buffer on a
routed enable net of 68 loads, whose limits were met, and routed the whole net again. They are now the limits.

Both levels' ECO read the routed database's extraction before their constraints, and again after them. The
constraints time the ports from the clock's mean arrival at the registers, which the wires' delay is part of; with
the constraints read first, the top's ECO read the third hold recovery top's hold at -6.4 ps against +8.7 ps in its
final report, and repaired 684 endpoints with 123 buffers that the final report did not ask for. The bank's ECO read
its constraints first until this change; run again from the hold recovery candidate's routed bank with the new order,
both rounds made the same edits and the same routed databases byte for byte.

Top timing ECO
--------------

The top's ECO runs after the top's final stage (``make top-eco``, and in ``make signoff``), and its result is the top's
final layout: flat timing, the top's sign-off (``signoff/scu.toml``, with a ``[frozen]`` table as the bank's), the
hand-off and the own checks read it. It does two things:

- It sets the spine's clock delay on the routed unit. The clock tree stage sets that delay in steps of one BUFx4
  (about 23 ps) on wires estimated at M5, and the router's choice of layer for three long clock nets moved the result
  by up to 20 ps between runs (the hold recovery record in ``runs/``). Flat sta reads the clock span and the register
  groups of the routed unit in both modes at the slow corner with each candidate cell put after the spine delay's
  first buffer (none, BUFx2, HB1xp67, BUFx4; ``scripts/spine_delay_choice.tcl``, eight sessions side by side), and
  ``scripts/spine_delay_pick.py`` picks the candidate with the largest margin against both limits, or fails when none
  keeps them. ``flow/scu/eco_edit.tcl`` adds the pick beside the delay's second buffer, so that only two short nets
  beside the clock port are routed again.
- It then repairs as the bank's ECO does, with hold 10 ps clear, since flat timing read the ingress ports about 4 ps
  worse than the top alone.

On the third top of the hold recovery, the pick was BUFx2 (worst margin +9.0 ps, against -2.7 ps with none); the ECO
added it and 6 more cells (5 hold buffers, 1 slew buffer), and its router met DRT-1231 on two untouched scan-enable
pins in ``u_ingress``, routed their flops' nets again, the scan-enable net among them, and converged to 0
violations in four iterations. The record is in ``runs/``.
