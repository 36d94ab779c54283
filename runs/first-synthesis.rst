First synthesis of both levels
==============================

Both levels were synthesized with the project's flow settings (Yosys through
OpenROAD-flow-scripts, ASAP7 SS libraries, flops in LVT, logic in LVT, RVT
and SLVT, empty adder map, ``-noabc`` in the generic step). Counts are from
``synth_stat.txt`` of each run. The slice runs were made side by side on the
same RTL, with only ``NUM_CONTEXTS`` changed.

.. list-table::
   :header-rows: 1

   * - level
     - contexts
     - cells
     - flip-flops
     - clock gates
     - cell area (um2, with macros)
   * - ``fre_slice``
     - 8
     - 42,168
     - 10,154
     - 82
     - 11,400
   * - ``fre_slice``
     - 6
     - 39,695
     - 9,612
     - 
     - 11,100
   * - ``pauillac_fre`` (8 slices and the register file as macros)
     - 8
     - 74,264 (74,255 of its own)
     - 15,952
     - 515
     - 109,000

SLVT cells were 11.1% of the slice (eight contexts) and 19.9% of the top's
own cells, against the limit of 28%. The six-context slice placed with 43,363
instances (*Slice placement at 1.0 GHz*).

The slice was planned at about 27,000 placed instances and the top's own
logic at about 18,000. Both come out well above the plan. In the slice, most
cells are 256-bit storage that the pipeline needs whatever the number of
contexts: the input queue of six beats (about 2,040 flops), the bypass buffer
of four beats (about 1,260), the egress FIFO (about 1,050), the write queues
(1,152) and the S2 to S4 pipeline (about 1,170); the contexts themselves take
about 2,050 flops at eight. At the top, the pending table takes 10,753 flops
and about 46,000 cells, against the plan's 4,900 flops, because each entry
keeps two lists, two difference counters, the younger entry's link and
opening number, and its own compares (64 rows of about 550 cells).

Contexts per slice are set to six, the allowed setting that comes nearest
the slice estimate: six contexts save 2,473 cells (6%) against eight. At ten
contexts the slice would grow further. With six, 48 datagrams can be
assembled at once across the block, against 64 pending entries.

Not met: the top's own logic is 74,255 cells against the specification's
36,000 with sign-off's allowance of 1.5 times (54,000). It stands in
``signoff/pending``. The planned fix is a smaller pending-table row (one list
per entry with an insertion point for REENTRY descriptors, and the younger
entry's opening number replaced by a hit-vector lookup in the second match
stage), and no reset on the ingress and egress beat buffers.
