Register arrays in synthesis
============================

The first logic checks on a netlist after the clock tree (``signoff run -D
stage=8_repair --only gatesim,equiv,rtl,crossings,structure``, netlist of
commit 8a6986c) passed the netlist-to-netlist comparison but failed the
comparison with the RTL:

.. code-block:: text

   fail registers: 3585 of 7098 registers' next states differ from the RTL
   fail macros: 526 of 1315 macro inputs differ from the RTL
   note: 2182 registers of the RTL have no partner: u_config.counter[8][14], ...
   note: 2022 registers of the final netlist have no partner: u_config.counter[0][16], ...

Yosys had inferred memories from the register arrays and merged pairs of
words into wider ones. ``u_config``'s ten 16-bit event counters became five
32-bit words, so ``counter[0][16]`` held what the RTL calls ``counter[1][0]``.
Registers without a partner are free in the comparison, and everything that
they feed then differs. The bench did not see it, since the merged memory is
the same logic.

The fix runs ``proc`` and ``memory -nowiden`` right after the design is read
(``flow/synth_memories.tcl``, through ``SYNTH_CANONICALIZE_TCL``), so each array
word becomes its own flip-flops before synthesis can widen it. On the new
netlist (``signoff run -D flow=build/flow2 -D stage=1_synth --only rtl``):

.. code-block:: text

   outputs    691 of 691 outputs proved equal to the RTL
   registers  9212 of 9213 registers' next states proved equal to the RTL
   macros     1315 of 1315 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: 1 of 29599 compare points rest on 20000 random cycles (u_link_rx.check_crc_good)

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area with macros (um2)
     - Registers matched to the RTL
   * - words merged
     - 50,422
     - 60,956
     - 3,513 of 7,098
   * - word by word
     - 50,688
     - 60,983
     - 9,212 of 9,213

The same run's gate simulation failed in every run at 2 and 3 ns, before the
reset had reached the flip-flops: the bench judged outputs from time zero,
while the netlist starts from random values. That is a bench fault and is
recorded with the bench.
