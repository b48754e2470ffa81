Hand-off
========

The hand-off views come from the repeat of the clean sign-off run, at commit 817f611 (see its record). ``make handoff``
ran inside that run, after both sign-off runs had ended in SIGNOFF PASS, and passed, so the manifest carries both
levels' passing verdicts from the same invocation. The top's own views (``scu.lef``, ``scu_slow.lib``,
``scu_fast.lib``) are written one corner a session by the flow's view script, as are the bank's.

The first run at commit c53582a collected the views too, with its top verdict SIGNOFF FAIL on the stale pending rows;
they were collected again at commit 2efb8ce with the top's sign-off folder of the run on the same databases after the
rows were removed (``make handoff HANDOFF_TOP_SIGNOFF=<folder>``). The repeat's databases are byte for byte the first
run's, and its netlist ``scu.v`` has the same MD5 sum as that collection's.

From the collector::

   handoff: bank insertion delay at slow: mean 303.5 ps, 259.6 to 323.8 ps in the Liberty view
   handoff: bank insertion delay at typical: mean 231.3 ps, 198.9 to 254.1 ps in the Liberty view
   handoff: bank insertion delay at fast: mean 191.5 ps, 165.5 to 215.9 ps in the Liberty view
   handoff: PASS, 20 views (560.5 MB) in build/handoff, listed in MANIFEST.txt

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``scu.gds`` (121 MB)
   * - Netlist
     - ``scu.v``, the top and the bank in one file
   * - LEF
     - ``scu.lef``, ``scu_bank.lef``
   * - Liberty
     - ``scu_slow.lib``, ``scu_fast.lib``, ``scu_bank_slow.lib``, ``scu_bank_typical.lib``, ``scu_bank_fast.lib``
   * - SPEF
     - ``scu_{slow,typical,fast}.spef``, ``scu_bank_{slow,typical,fast}.spef``, from sign-off's extraction. ASAP7 has
       one set of extraction rules, so the three corners' files are the same
   * - SDC
     - ``scu_func.sdc``, ``scu_shift.sdc``, ``scu_bank_func.sdc``, ``scu_bank_shift.sdc``, ``scu_bank_budgets.sdc``

The manifest gives each file's size, SHA-256 and run, the commit (817f611, clean checkout) and both sign-off verdicts
(SIGNOFF PASS at both levels, dated 2026-12-25 21:01 and 21:47 UTC, version 1.6d). ``make handoff-bad`` was run on the repeat's results afterwards and
failed on the bank's typical SPEF, as it must::

   handoff-bad: the hand-off failed on the bank's typical SPEF, as it must

Release 1.1
-----------

The release 1.1 views come from the release 1.1 clean run at commit fff9eaf (the clean sign-off run, Release 1.1
run). ``make handoff`` ran inside that run after both sign-off runs had ended in SIGNOFF PASS, and read both levels'
ECO results. From the collector::

   handoff: bank insertion delay at slow: mean 302.5 ps, 259.0 to 327.2 ps in the Liberty view
   handoff: bank insertion delay at typical: mean 230.3 ps, 198.4 to 257.2 ps in the Liberty view
   handoff: bank insertion delay at fast: mean 190.6 ps, 165.2 to 218.9 ps in the Liberty view
   handoff: PASS, 20 views (547.2 MB) in build/handoff, listed in MANIFEST.txt

The views are the twenty of the table above. The manifest names commit fff9eaf (clean checkout) and both levels'
SIGNOFF PASS from the same invocation (bank at 20:43 UTC, top at 00:10 UTC); the top GDS is 118,844,372 bytes and the
netlist ``scu.v`` has SHA-256 ``a5da2676...``. ``make handoff-bad`` was not run on these results.

