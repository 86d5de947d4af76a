Trial synthesis and cache size
==============================

The cache size was set by synthesizing the whole block (ORFS, ASAP7, LVT, RVT
and SLVT, ``VERILOG_TOP_PARAMS`` setting ``CACHE_ENTRIES``) at commit 7fdb360,
2 threads each. The 8 and 32 entry runs were made on the RTL just before
that commit's timing fixes. Cells are as Yosys counts them after mapping, macros
included.

.. list-table::
   :header-rows: 1

   * - CACHE_ENTRIES
     - Cells
     - Area (um2, macros included)
   * - 8
     - 41,627
     - 59,682
   * - 16
     - 47,474
     - 60,534
   * - 18
     - 49,065
     - 60,755
   * - 19
     - 49,262
     - 60,825
   * - 20
     - 50,422
     - 60,967
   * - 32
     - 61,922
     - 62,585

The first synthesis of the whole block, at 16 entries and before the timing
fixes, counted 47,236 cells. 20 entries come nearest to the planned 50,000
cells and are the default from commit d54f01a. Each entry costs about 850
cells, most of them in the 39-bit state and pointer copies and their source
multiplexers.

Second trial, after the parallel compare
----------------------------------------

The tag compare ahead of the grant (specification, "Cache and bypass") adds
five compares for each entry, so the size was tried again on the RTL with it
and with one spare entry, by ``make synth`` with a copy of the RTL whose top
parameter ``CACHE_ENTRIES`` was edited, 2 threads each (8 threads for 20).
Each entry now costs about 880 cells.

.. list-table::
   :header-rows: 1

   * - CACHE_ENTRIES
     - Cells
   * - 16
     - 49,351
   * - 17
     - 50,010
   * - 18
     - 51,149
   * - 20
     - 52,850

17 entries come nearest to 50,000 and are the default from this change.
