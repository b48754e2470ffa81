Cell counts and ways
====================

Both levels were counted at their first synthesis in the flow (bank at commit a13abab, spine at commit a47c752) and
again after placement. Counts are standard cells without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate in the requirements
     - First synthesis
     - Placed
     - Flops
   * - ``scu_bank`` (each)
     - about 23,000
     - 25,005
     - 24,368
     - 5,299
   * - ``scu`` spine
     - about 15,000
     - 33,320
     - 33,451
     - 9,615 and 8 reset synchronizer cells
   * - all, four banks and the spine
     - about 107,000
     - 133,340
     - 130,923
     -

The bank is within 6% of its estimate. The spine is over twice its estimate, and about 50% over the plan's 22,000,
because its 9,615 flops are mostly the ingress FIFO (2,400), the four bank queues (3,808) and the register groups beside
the banks, each with its read multiplexers. The spine's synthesized count stays inside the sign-off bar of 1.5 times the
planned 30,000.

Ways
----

The plan sets the ways between 2 and 4 to come nearest 107,000 cells in all. The bank RTL takes the way count from the
package constant ``scu_bank_pkg::WAYS``. The bank was synthesized at both counts by the flow's synthesis step with the
bank's own configuration, in a scratch work folder, on copies of the RTL with the constant set to each value.

.. list-table::
   :header-rows: 1

   * - Ways
     - Bank cells
     - Bank flops
     - Bank area (um2, macros included)
     - Macros in the unit
     - Unit cells, with the spine's 33,320
   * - 4
     - 25,013
     - 5,299
     - 5,584
     - 32
     - 133,340
   * - 2
     - 17,725
     - 4,016
     - 3,552
     - 16
     - 104,220

At 4 ways the bank is 1,283 flops larger, of which 1,024 are the extra valid, PLRU and age bits and 238 the two extra
captured ways in the pipeline. A 3-way bank was not synthesized. Its count lies between the two, at about 21,400 cells
and 119,000 in all by interpolation, and a non-binary pseudo-LRU would have to be designed for it. At 2 ways the unit
is 2,780 cells (2.6%) below 107,000, and at 3 ways about 12,000 above, so the banks have 2 ways.

The choice halves the store to 1,024 entries and the macros to 16, both within what the requirements accept, but the
requirements' headline of 32 SRAM macros then no longer holds. The unit stays far from the planned split between spine
and banks, because the spine's FIFO, queues and register groups are twice its estimate. Nothing was added or removed to
reach the total. The 4-way RTL still builds and passes the testbench, and the 4-way trial runs (bank trial, top trial)
remain as records of the first full pass.
