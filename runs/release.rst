Release bars
============

``signoff run --release`` was run on both levels' configurations against the databases of the clean sign-off run
(commit c53582a, see its record), each with its own ``--out``. Under the release bars nothing may stay open, and the
pending list was empty. The bank's run was made at commit 99b481c, after the bank's figures were recorded::

   SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run was made at commit 699d54f, beside the run that recorded the top's figures
(``signoff run signoff/scu.toml --record``, SIGNOFF PASS scu with 29 checks passed). Its record check compared the
recorded figures::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars.

The bars were run again on the databases of the repeat run at commit 817f611 (see the clean sign-off run), which
are byte for byte those above, from that run's checkout with the empty pending list, each with its own ``--out``::

   SIGNOFF PASS scu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 goes on from the repeat run's databases.

Release 1.1
-----------

``signoff run --release`` was run on both levels' configurations against the databases of the release 1.1 clean run
(commit fff9eaf, see the clean sign-off run), from that run's checkout beside the locked limits, with the empty pending
list, each level with its own ``--out`` (``build/release/scu_bank``, ``build/release/scu``) and while the run's later
steps were still going (the bank's once its sign-off had passed, the top's once its ECO had passed)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 137 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS scu_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 187 s
   PASS  drc          3 of 3 items passed, 5833 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scu: 31 passed; not applicable: antenna, rebuilt, faults

Both levels pass the release bars, and release 1.1 goes on from the clean run's databases. The hand-off views were
collected by the run's own hand-off step (the hand-off record).

Release 1.1 at the slow power corner
------------------------------------

The locked limits now judge power and static IR drop at SS. ``signoff run --release`` ran again on the databases of
the power corner run (the power corner record), which are release 1.1's byte for byte, each level with its own
``--out``::

   PASS  power        3 of 3 items passed, 1106 s
   PASS  ir           2 of 2 items passed, 1461 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS scu_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

On the top, ``--release`` ran beside the full sign-off run and was stopped in its DRC (66 of 140 windows), with 26
checks passed and none failed, so the top's release bars were not judged at SS. The full run on the same database
passed with the empty pending list (SIGNOFF PASS, 31 passed, the power corner record).

New user's pass
---------------

The README was followed from a fresh clone at commit 2f26ab1, with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``
and ``PDK_ROOT`` set. ``make test`` passed (10 checks, the function group in 529 s). ``make model`` ran the three
models within their five-minute bound (``scu_link`` 77 s, ``scu_link_3`` 114 s, ``scu_bank_pipeline`` 69 s), and
``make model-bad`` failed both broken models as it must. Every command that the README names exists as a make target
(``make -n`` on each). ``make handoff`` and the own checks ran inside the clean sign-off run, as the README says.
``.ci/run`` passed again on a fresh clone of commit 2f88ff9 with an empty ``HOME`` (10 passed, 0 failed), and on one
of commit 817f611 (10 passed, 0 failed, 9 min 11 s). For release 1.1 it passed on fresh clones of commits fff9eaf
and d5643c3, each run with an empty ``HOME`` and only ``PATH`` in the environment (10 passed, 0 failed each).
