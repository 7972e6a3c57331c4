Gray bus report of the seventh run
==================================

``scripts/check_gray_buses.tcl`` ran in ``make signoff`` on the final layout
of the seventh full sign-off run (commit ``53e6244``), with sign-off's
extracted parasitics at each corner. The slow corner's table:

.. code-block:: text

   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   Bus                       Synchronizer                  Bits  From       To         Spread   Limit   Delay   Limit  Result
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   time base to lane 0       u_lane_rx0.u_time_sync          12  clk_core   lane_clk0   1.765   1.500   2.275   6.000  FAIL
   FIFO 0 write pointer      u_fifo0.u_write_pointer_sync     5  lane_clk0  clk_core    0.788   1.500   2.088   6.000  PASS
   FIFO 0 read pointer       u_fifo0.u_read_pointer_sync      5  clk_core   lane_clk0   0.453   1.500   0.619   6.000  PASS
   time base to lane 1       u_lane_rx1.u_time_sync          12  clk_core   lane_clk1   1.762   1.500   2.264   6.000  FAIL
   FIFO 1 write pointer      u_fifo1.u_write_pointer_sync     5  lane_clk1  clk_core    0.725   1.500   2.160   6.000  PASS
   FIFO 1 read pointer       u_fifo1.u_read_pointer_sync      5  clk_core   lane_clk1   0.411   1.500   0.626   6.000  PASS
   time base to lane 2       u_lane_rx2.u_time_sync          12  clk_core   lane_clk2   1.698   1.500   2.405   6.000  FAIL
   FIFO 2 write pointer      u_fifo2.u_write_pointer_sync     5  lane_clk2  clk_core    0.701   1.500   1.956   6.000  PASS
   FIFO 2 read pointer       u_fifo2.u_read_pointer_sync      5  clk_core   lane_clk2   1.164   1.500   1.316   6.000  PASS
   time base to lane 3       u_lane_rx3.u_time_sync          12  clk_core   lane_clk3   1.716   1.500   2.427   6.000  FAIL
   FIFO 3 write pointer      u_fifo3.u_write_pointer_sync     5  lane_clk3  clk_core    0.838   1.500   2.103   6.000  PASS
   FIFO 3 read pointer       u_fifo3.u_read_pointer_sync      5  clk_core   lane_clk3   0.526   1.500   0.657   6.000  PASS
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======

The summary lines of both corners:

.. code-block:: text

   FAIL at the slow corner: 4 failures, 12 of 12 buses found
   PASS at the fast corner: 12 of 12 buses, worst spread 0.597 ns (time base to lane 3), worst delay 0.857 ns (FIFO 1 write pointer), parasitics extracted
