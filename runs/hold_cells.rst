Hold cells of release 1.0
=========================

This record counts the cells that hold repair put into the released databases, before any change to the flow. It
reads both levels' ``6_final.odb`` of the repeat clean sign-off run at commit 817f611, which are byte for byte those of
the run at c53582a (the clean sign-off run in ``runs/``).

Method
------

``scripts/hold_cells.py`` (run with ``openroad -python``) takes every instance whose leaf name is ``hold<N>``, the
names that timing repair gives the cells it adds for hold, joins the cells that one net's loads were moved behind into
a chain, and sorts each chain by its two ends:

- scan: the chain ends on a scan flop's SI pin and is driven by a flop, a shift path inside the level;
- functional: register to register through logic;
- input: the chain starts at an input port, through at most the port's own buffer;
- output: the chain ends on an output port;
- macro or bank copy: the chain starts at an output of a register file macro (bank) or a bank copy (top), or ends on
  one's input.

For a chain driven by logic, the script searches the driver's fan-in backwards, breadth first through combinational
cells, and the nearest start point names the class. That is a structural stand-in for the shortest path, not a timing
report; it was not compared with sta's paths one by one.

Power comes from the idle power check (``scripts/idle_power.py``, the same command as ``make check-idle-power``) run
again on the same databases with ``--keep-vcd``, which gave the same totals as the clean run (standard cells
69.6309 mW at full load and 8.0994 mW idle at SS). ``scripts/hold_power.py`` then runs the check's own sta scripts up
to the activity, and sums ``report_power -instances`` over the hold cells of each class, the bank's in all four
copies, at the slow corner (SS) in the workload's full-load and idle windows.

Counts and area
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Bank, cells
     - Bank, um2
     - Top, cells
     - Top, um2
     - Unit, cells
     - Unit, um2
   * - scan (shift, inside the level)
     - 4,611
     - 336.14
     - 1,187
     - 86.53
     - 19,631
     - 1,431.09
   * - functional
     - 652
     - 47.53
     - 235
     - 17.13
     - 2,843
     - 207.25
   * - input ports
     - 887
     - 64.66
     - 2,268
     - 165.34
     - 5,816
     - 423.98
   * - output ports
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - macros (bank) or bank copies (top)
     - 134
     - 9.77
     - 1,297
     - 94.55
     - 1,833
     - 133.63
   * - all
     - 6,284
     - 458.10
     - 4,987
     - 363.55
     - 30,123
     - 2,195.95

The unit counts the bank four times. Every hold cell is a BUFx2_ASAP7_75t_L (0.0729 um2). The hold cells are 17.7%
of the unit's 170,018 standard cells and 8.7% of its standard-cell area (25,310.5 um2: top 7,074.06, bank
4,559.12 four times, sign-off's cell area).

The log lines of the resizer (``Inserted 4803 hold buffers`` at the clock tree stage, 376 at global routing) count
fewer cells than the database holds: the bank's clock tree stage left 5,827 cells named ``hold<N>`` in
``4_cts.odb`` and global routing 6,284 in ``5_1_grt.odb``. This record counts the database.

The target of the area recovery is a third of the unit's hold-cell area: at most 731.98 um2.

Power at SS
-----------

.. list-table::
   :header-rows: 1

   * - Class
     - Full load, mW
     - Share
     - Idle, mW
     - Share
   * - scan
     - 1.590
     - 2.28%
     - 0.240
     - 2.96%
   * - functional
     - 0.701
     - 1.01%
     - 0.036
     - 0.45%
   * - input ports
     - 2.056
     - 2.95%
     - 1.054
     - 13.01%
   * - output ports
     - 0
     - 0
     - 0
     - 0
   * - macros or bank copies
     - 0.772
     - 1.11%
     - 0.026
     - 0.32%
   * - all hold cells
     - 5.120
     - 7.35%
     - 1.356
     - 16.74%

Shares are of the unit's standard-cell power in the window (69.631 mW full load, 8.099 mW idle). The input ports'
cells switch in the idle window too: 0.99 mW of their 1.05 mW there is internal and switching power, against
0.24 mW of leakage alone for the scan class. Why their inputs toggle in the idle window was not traced.

Causes
------

- Scan shift paths take two thirds of the area. At the fast corner an SDFH's clock-to-QN (about 30 ps) less its SI
  hold time and the 10 ps of hold uncertainty leaves 15 ps, and between two leaves of different gated branches the
  constraints' clock derate (0.95 early, 1.05 late) on the clock path that the two flops do not share costs about as
  much. Chains ordered by clock gate branch at placement put such neighbours next to each other, and the bank's hold
  repair 20 ps clear then needed a cell or two on most shift paths.
- The input ports at the top are timed for hold from a minimum input delay of 0 at the mean clock arrival, and the
  bank's inputs from their port budgets.
- Every cell is a buffer, because the dont-use pattern ``*xp*_ASAP7*`` bars the delay cells HB1xp67 to HB4xp67.

Commands
--------

::

   openroad -python -no_init -exit scripts/hold_cells.py --odb <level>/6_final.odb --level <level> --table <level>.tsv
   python3 scripts/idle_power.py <the arguments of make check-idle-power> --keep-vcd --out <power>
   python3 scripts/hold_power.py --power-dir <power> --bank-table scu_bank.tsv --top-table scu.tsv --out <out>

Bad input
---------

``scripts/hold_cells.py`` on the bank's placed database (``3_place.odb``, before any hold repair) fails::

   hold_cells: FAIL scu_bank: no hold cell in .../3_place.odb
