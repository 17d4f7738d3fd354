Bench bring-up on the full RTL
==============================

Run B1 built the testbench in Verilator on commit 49e5d94 and ran its nine
runs with ``tests/run_bench.sh``. Eight passed. The workload run failed:

.. code-block:: text

   workload     FAIL    4.2 s  ERROR: 101735.000 ns: line figure 1935 is below the 3840 columns of the line

The head subtracted every cycle in which a finished word waited at the full
output FIFO. The pipeline behind that word keeps filling while the walker
still moves, so cycles of real work were taken off, and a 3,840-pixel line
read 1,935. Counting only the cycles in which the walker was held and a word
waited gave 4,590, because the cycle after each write to the FIFO restarts
the pipeline and was still counted as work.

The fix in commit 39c391f counts a cycle as held by the FIFO when the FIFO
is full and the walker issues no column. Run B2 on that commit:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figure
   * - workload
     - PASS
     - FIGURE line_cycles 3882
   * - throughput (``fifo_bypass``, nothing subtracted)
     - PASS
     - FIGURE line_cycles 3862
   * - labels (R5)
     - PASS
     - FIGURE label_line_cycles 3864
   * - mosaic, layout, columns, resets, modes, registers
     - PASS
     -

All nine runs took 24.5 s. ``signoff run --only design,bench`` on the head,
whose bench is the top's, passed with ``bench_line_cycles=3882``.
