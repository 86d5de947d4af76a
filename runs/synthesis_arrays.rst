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

We tried three ways to keep the words apart and kept the third, which
passes the comparison and has the best timing of the four netlists.

The first runs ``proc`` and ``memory -nowiden`` right after the design is
read, so each array word becomes its own flip-flops before synthesis can
widen it. The comparison then passed (``signoff run -D flow=build/flow2 -D
stage=1_synth --only rtl``):

.. code-block:: text

   outputs    691 of 691 outputs proved equal to the RTL
   registers  9212 of 9213 registers' next states proved equal to the RTL
   macros     1315 of 1315 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles

But the early mapping left the descriptor store's write-buffer hit logic and
the state pipeline's tag match in one long chain (``buffer_valid`` through the
issue arbiter and a 20-entry tag match into ``update_from_bank``), and the
design missed by 53 ps after placement and by 86 ps after the tree's repair.

The second reads the RTL with ``--no-implicit-memories``, so slang never makes
a memory of a register array (``SYNTH_SLANG_ARGS`` in ``flow/config.mk``). Its
timing is close to the first netlist's. Its flip-flops carry the array's bits
as one flat vector (``buffer_entry[103]``), which again matches no word of the
RTL as the comparison reads it:

.. code-block:: text

   fail registers: 1531 of 5101 registers' next states differ from the RTL
   note: 4170 registers of the RTL have no partner: u_request_gen.input_depth[1][12], ...
   note: 4039 registers of the final netlist have no partner: u_descriptor_store.buffer_entry[0], ...

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Placed core_clk WNS / TNS (ps)
     - Registers matched to the RTL
   * - memories, words merged
     - 50,422
     - -4.2 / -24.3
     - 3,513 of 7,098
   * - ``memory -nowiden`` after reading
     - 50,688
     - -53.4 / -355.5
     - 9,212 of 9,213
   * - ``--no-implicit-memories``
     - 52,898
     - -11.5 / -249.3
     - 3,570 of 5,101
   * - ``memory_collect`` and ``memory_map`` after reading
     - 49,875
     - -7.9 / -59.9
     - 9,212 of 9,213 (one rests on random runs)

The third way runs only ``proc``, ``memory_collect`` and ``memory_map`` right
after reading (``flow/synth_arrays.tcl``, through ``SYNTH_CANONICALIZE_TCL``).
The arrays are collected as memories and mapped to flip-flops word by word
at once, with none of the memory optimizations that merged words or folded
the write logic into feedback. The comparison with the RTL passed on its
synthesized netlist (``signoff run -D flow=build/flow4 -D stage=1_synth
--only rtl``, all items but the stale pending row).

The same run's gate simulation failed in every run at 2 and 3 ns, before the
reset had reached the flip-flops: the bench judged outputs from time zero,
while the netlist starts from random values. That is a bench fault and is
recorded with the bench.
