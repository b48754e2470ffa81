The ECO's router-violation guard on a bad input
===============================================

The timing ECO (``flow/common/eco.tcl``, run by ``make bank-eco`` and ``make top-eco``) counts the ``violation
type:`` entries of the router's DRC report after its detailed route and stops with FLW-0995 on any. In every ECO round
of the hold recovery the router ended with no violation, so the guard had not been seen to fail.

Run on 2026-12-26, by hand, at commit 7cbb705 with the hook of this commit: the ECO script with the bank's ECO
settings (``flow/scu_bank/eco.mk``, 4 threads) on the candidate bank's routed database before its ECO, in a work folder
of its own, with ``ECO_EDIT_TCL`` set to ``tests/cases/eco_guard/one_violation.tcl``. That hook replaces
``detailed_route`` with a stand-in that routes nothing and writes a DRC report with one short. Everything before the
route ran as in the flow:

.. code-block:: text

   [INFO FLW-0991] eco after hold repair: setup slow WNS 18.0 ps TNS 0.0 ps, hold fast WNS 7.9 ps TNS 0.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0993] eco: 2 cells added, 0 removed, 1 resized, 0 moved, 2 rewired
   [INFO FLW-0994] eco: wires of 2 touched nets destroyed
   [INFO FLW-0999] eco: 87 routed nets off their non-default rule while the touched nets are routed
   [ERROR FLW-0995] eco: 1 router violations after detailed route, see .../reports/asap7/scu_bank/guard/5_eco_drc.rpt
   Error: eco.tcl, 357 FLW-0995
   make: *** [Makefile:839: run] Error 1

The ECO stopped before writing its database, and make failed. The guard is therefore seen to fail on a report with one
violation. What was not run: a real router ending with violations (no ECO of the project has produced one), and the
guard's other exit, where the router stops with an error that names no pin without access point, which ends the ECO
through Tcl's error and was not exercised. The hook is not part of any make target, since it needs a routed bank.
