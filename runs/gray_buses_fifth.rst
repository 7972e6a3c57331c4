Gray bus report of the fifth run
================================

``scripts/check_gray_buses.tcl`` ran in ``make signoff`` on the final layout
of the fifth full sign-off run (commit ``8d18bab``), with sign-off's
extracted parasitics at each corner. The slow corner's table:

.. code-block:: text

   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   Bus                       Synchronizer                  Bits  From       To         Spread   Limit   Delay   Limit  Result
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   time base to lane 0       u_lane_rx0.u_time_sync          12  clk_core   lane_clk0   0.896   1.500   1.474   6.000  PASS
   FIFO 0 write pointer      u_fifo0.u_write_pointer_sync     5  lane_clk0  clk_core    0.716   1.500   2.046   6.000  PASS
   FIFO 0 read pointer       u_fifo0.u_read_pointer_sync      5  clk_core   lane_clk0   0.443   1.500   0.576   6.000  PASS
   time base to lane 1       u_lane_rx1.u_time_sync          12  clk_core   lane_clk1   1.001   1.500   1.458   6.000  PASS
   FIFO 1 write pointer      u_fifo1.u_write_pointer_sync     5  lane_clk1  clk_core    1.060   1.500   2.329   6.000  PASS
   FIFO 1 read pointer       u_fifo1.u_read_pointer_sync      5  clk_core   lane_clk1   0.496   1.500   0.666   6.000  PASS
   time base to lane 2       u_lane_rx2.u_time_sync          12  clk_core   lane_clk2   1.348   1.500   2.459   6.000  PASS
   FIFO 2 write pointer      u_fifo2.u_write_pointer_sync     5  lane_clk2  clk_core    0.789   1.500   2.034   6.000  PASS
   FIFO 2 read pointer       u_fifo2.u_read_pointer_sync      5  clk_core   lane_clk2   0.981   1.500   1.087   6.000  PASS
   time base to lane 3       u_lane_rx3.u_time_sync          12  clk_core   lane_clk3   1.341   1.500   2.472   6.000  PASS
   FIFO 3 write pointer      u_fifo3.u_write_pointer_sync     5  lane_clk3  clk_core    0.843   1.500   2.005   6.000  PASS
   FIFO 3 read pointer       u_fifo3.u_read_pointer_sync      5  clk_core   lane_clk3   0.608   1.500   0.720   6.000  PASS
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======

The summary lines of both corners:

.. code-block:: text

   PASS at the slow corner: 12 of 12 buses, worst spread 1.348 ns (time base to lane 2), worst delay 2.472 ns (time base to lane 3), parasitics extracted
   PASS at the fast corner: 12 of 12 buses, worst spread 0.465 ns (time base to lane 2), worst delay 0.906 ns (FIFO 1 write pointer), parasitics extracted

The worst spread, 1.348 ns on the time base into lane 2, is the figure
closest to its limit.
