Bank timing ECO
===============

The timing ECO is a scripted stage on the routed bank, kept for the last violations that a routed bank or the flat
timing of the unit may show, so that the frozen RTL and flow scripts still rebuild the routed database unchanged. The
2-way bank passed every layout and timing check of sign-off straight from routing (setup +25.4 ps, hold +3.2 ps), so
its views and its sign-off take the routed bank, and the ECO is not part of ``make signoff``. Its own sign-off
configuration is ``signoff/scu_bank_eco.toml``, with the same limits and a ``[frozen]`` table.

At 2 ways the first round was started once and stopped: it gave the four macros their own clock buffers and added 47
cells (hold +6.5 ps before routing), and its detailed route met DRT-1231 on one scan flop, routed that cell's nets again
and still had 633 violations after 25 minutes.

The ECO changes no function and no pin. It carries no RTL or test patch, so this
folder holds no patch, and a functional ECO would place its patch here for make to apply to a copy of the RTL.

What the ECO does
-----------------

The script ``flow/scu_bank/eco.tcl`` reads the routed bank and its extracted parasitics at the slow and the fast
corner, and then makes these changes:

- Each macro gets a copy of the leaf clock buffer that its two clock pins hang on, so that the 50 fF of those pins no
  longer slows the clock edge at the registers on the same leaf net.
- Slew and capacitance are repaired with 10% margin.
- Setup is repaired with 10 ps margin by swapping cells to the faster threshold voltage only. Such a swap keeps the
  footprint, so no net is routed again and the repair is timed on the extracted parasitics.
- Hold is repaired with 6 ps margin by buffers.

New and resized cells are legalized with every other cell locked, the touched nets are routed again, globally and
then in detail, and the rows are filled. The margins are set in ``flow/scu_bank/eco.mk``.

Rounds
------

The macro clock buffers take load off the register leaf nets, which moves those registers' clock by several
picoseconds. The first round cannot see that move, because it times the edited clock nets on their old parasitics.
The same script therefore runs twice. The second round starts from the first round's extracted result, finds no
macro clock left to change, and repairs setup and hold again on real parasitics.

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
----------

You run the ECO with ``make bank-eco``. Each round is followed by the flow's own finishing steps (extraction, final
netlist, DEF and GDS), and the second round's result gets the stage report ``eco_summary.txt``. A round runs again
only when the content of its source database, parasitics or constraints, or of the ECO's own files, changes. Each
round writes the list of added, resized, moved and rewired cells to ``eco_changes.txt`` in its reports folder.

Sign-off of the ECO result (``signoff/scu_bank_eco.toml``) holds it to the routed bank by its ``[frozen]`` table: the
logic may differ only by sizes and buffers, and the ports, pins and outline must be unchanged. Taking the ECO result
into the hand-off means pointing ``make bank-views`` and ``signoff/scu_bank.toml`` at the second round's folder.

Router stops
------------

The detailed router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not touch. The
script then destroys the wires of every net of that cell and routes again, up to three times. The router's own count
of remaining violations is reported, and sign-off's routing check on the final database judges the layout.
