Gray bus report of the eighth run
=================================

``scripts/check_gray_buses.tcl`` ran in ``make signoff`` on the final layout
of the eighth full sign-off run (commit ``cbc0567``), with sign-off's
extracted parasitics at each corner, after the time base got one register
for each lane, placed beside that lane's synchronizer. The slow corner's
table:

.. code-block:: text

   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   Bus                       Synchronizer                  Bits  From       To         Spread   Limit   Delay   Limit  Result
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   time base to lane 0       u_lane_rx0.u_time_sync          12  clk_core   lane_clk0   0.510   1.500   0.455   6.000  PASS
   FIFO 0 write pointer      u_fifo0.u_write_pointer_sync     5  lane_clk0  clk_core    0.733   1.500   2.071   6.000  PASS
   FIFO 0 read pointer       u_fifo0.u_read_pointer_sync      5  clk_core   lane_clk0   0.508   1.500   0.634   6.000  PASS
   time base to lane 1       u_lane_rx1.u_time_sync          12  clk_core   lane_clk1   0.524   1.500   0.514   6.000  PASS
   FIFO 1 write pointer      u_fifo1.u_write_pointer_sync     5  lane_clk1  clk_core    0.646   1.500   2.133   6.000  PASS
   FIFO 1 read pointer       u_fifo1.u_read_pointer_sync      5  clk_core   lane_clk1   0.461   1.500   0.572   6.000  PASS
   time base to lane 2       u_lane_rx2.u_time_sync          12  clk_core   lane_clk2   0.394   1.500   0.389   6.000  PASS
   FIFO 2 write pointer      u_fifo2.u_write_pointer_sync     5  lane_clk2  clk_core    0.771   1.500   2.007   6.000  PASS
   FIFO 2 read pointer       u_fifo2.u_read_pointer_sync      5  clk_core   lane_clk2   0.836   1.500   1.000   6.000  PASS
   time base to lane 3       u_lane_rx3.u_time_sync          12  clk_core   lane_clk3   1.049   1.500   1.063   6.000  PASS
   FIFO 3 write pointer      u_fifo3.u_write_pointer_sync     5  lane_clk3  clk_core    0.734   1.500   1.994   6.000  PASS
   FIFO 3 read pointer       u_fifo3.u_read_pointer_sync      5  clk_core   lane_clk3   0.495   1.500   0.606   6.000  PASS
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======

   PASS at the slow corner: 12 of 12 buses, worst spread 1.049 ns (time base to lane 3), worst delay 2.133 ns (FIFO 1 write pointer), parasitics extracted

The fast corner's table:

.. code-block:: text

   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   Bus                       Synchronizer                  Bits  From       To         Spread   Limit   Delay   Limit  Result
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======
   time base to lane 0       u_lane_rx0.u_time_sync          12  clk_core   lane_clk0   0.223   1.500   0.182   6.000  PASS
   FIFO 0 write pointer      u_fifo0.u_write_pointer_sync     5  lane_clk0  clk_core    0.295   1.500   0.833   6.000  PASS
   FIFO 0 read pointer       u_fifo0.u_read_pointer_sync      5  clk_core   lane_clk0   0.229   1.500   0.249   6.000  PASS
   time base to lane 1       u_lane_rx1.u_time_sync          12  clk_core   lane_clk1   0.210   1.500   0.201   6.000  PASS
   FIFO 1 write pointer      u_fifo1.u_write_pointer_sync     5  lane_clk1  clk_core    0.260   1.500   0.849   6.000  PASS
   FIFO 1 read pointer       u_fifo1.u_read_pointer_sync      5  clk_core   lane_clk1   0.196   1.500   0.230   6.000  PASS
   time base to lane 2       u_lane_rx2.u_time_sync          12  clk_core   lane_clk2   0.175   1.500   0.159   6.000  PASS
   FIFO 2 write pointer      u_fifo2.u_write_pointer_sync     5  lane_clk2  clk_core    0.293   1.500   0.806   6.000  PASS
   FIFO 2 read pointer       u_fifo2.u_read_pointer_sync      5  clk_core   lane_clk2   0.318   1.500   0.379   6.000  PASS
   time base to lane 3       u_lane_rx3.u_time_sync          12  clk_core   lane_clk3   0.371   1.500   0.370   6.000  PASS
   FIFO 3 write pointer      u_fifo3.u_write_pointer_sync     5  lane_clk3  clk_core    0.282   1.500   0.804   6.000  PASS
   FIFO 3 read pointer       u_fifo3.u_read_pointer_sync      5  clk_core   lane_clk3   0.213   1.500   0.244   6.000  PASS
   ========================  ============================  ====  =========  =========  ======  ======  ======  ======  ======

   PASS at the fast corner: 12 of 12 buses, worst spread 0.371 ns (time base to lane 3), worst delay 0.849 ns (FIFO 1 write pointer), parasitics extracted
