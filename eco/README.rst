Bank timing ECO
===============

The combining bank is closed by a timing ECO on its routed database, so that the frozen RTL and flow scripts still
rebuild that database unchanged. The ECO changes no function and no pin. It carries no RTL or test patch, so this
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

``make bank-views`` writes the bank's LEF, GDS and Liberty views from the second round's result. Sign-off
(``signoff/scu_bank.toml``) judges that result and holds it to the routed bank by its ``[frozen]`` table: the logic
may differ only by sizes and buffers, and the ports, pins and outline must be unchanged.

Router stops
------------

The detailed router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not touch. The
script then destroys the wires of every net of that cell and routes again, up to three times. The router's own count
of remaining violations is reported, and sign-off's routing check on the final database judges the layout.
