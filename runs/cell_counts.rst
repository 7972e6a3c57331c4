Cell counts by FIFO depth
=========================

``make cell-counts`` synthesizes the RTL at ``FIFO_DEPTH`` 8, 16 and 24 and
writes ``runs/cell_count.csv``, one row for each unit with its instances
summed. The counts are taken after mapping and before the units are
flattened, and include the buffers and inverters that ABC leaves.

=============  =========  =========  =========
Unit           Depth 8    Depth 16   Depth 24
=============  =========  =========  =========
elastic_fifo   5,217      11,336     15,443
llr_unit       12,341     12,341     12,341
symbol_hist    8,867      8,867      8,867
deskew         5,896      5,900      5,921
sync_loop      4,582      4,582      4,582
csr            4,460      4,460      4,460
lane_rx        4,335      4,387      4,334
other units    4,811      4,811      4,810
Total          50,509     56,684     60,758
=============  =========  =========  =========

Only the FIFOs grow with depth. The total at depth 16 is 83% above the 31,000
cells of the plan and under the specification's ceiling of 62,000. Without
buffers and inverters the design holds 47,781 cells at depth 16.

Choice of depth
---------------

Depth 8 comes nearest the planned 31,000 cells, but the bench's ``slip_fast``
run loses an event at that depth: after a stalled close the lanes catch up,
closes come 16 cycles apart, and a lane whose events wait for their window
fills an 8-entry FIFO. The run checks every LLR word against the model, and
window 59 came out one count short.

.. code-block:: text

   slip_fast: window 59 word 0x07f907f8 last 0, model 0x08f808f7 last 0
   CHECK FAILED at 25437.300 ns: slip_fast: LLR word of window 59 differs from the model

Every run passes at depth 16, the plan's value, which therefore stays. The
cells saved at depth 8 (6,175) would not bring the block near 31,000 either:
the size is set by the LLR unit, the histogram and the registers, which do
not depend on the depth.

Depths 8 to 24 in the whole bench
---------------------------------

The whole bench (12 runs, seeds 1 to 10) was later run at depths 8, 10, 12,
14, 16 and 24 on the RTL of commit ``4a50d5e``, by a compile-time override of
``FIFO_DEPTH`` (``tb/run_bench.py --depth N``), with the default left at 16.

============  =====  =====  =====  =====  =====  =====
Run           8      10     12     14     16     24
============  =====  =====  =====  =====  =====  =====
slip_fast     9/10   pass   pass   pass   pass   pass
fold          2/10   pass   pass   pass   pass   pass
late          10/10  10/10  10/10  10/10  pass   pass
============  =====  =====  =====  =====  =====  =====

The figures are failing seeds out of 10. Every other run passes at every
depth, and throughput (26.668 Mb/s), LLR latency and word spacing are the
same at all six. The loss is not a design fault: a full FIFO drops the new
event and counts it as overflow, as specified. A monitor on the FIFO showed
that the write side sees ``S + 6`` entries when its lane leads the slowest
running lane by ``S`` slots at one entry a cycle, so a depth ``D`` holds a
lead of ``D - 7`` slots. The ``late`` run keeps a saturated lane 8 slots
ahead, which needs 15 entries. The plan's derivation of the depth is
corrected accordingly, and 16 is the smallest even depth at which the whole
bench keeps every event.
