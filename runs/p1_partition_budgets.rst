P1 and P2: partition port budgets
=================================

P1 placed the partition with 4 collector entries and the first port budgets,
which gave the top 300 ps of wire on every command, uniform and exchange port.
Detailed placement ended at -55.2 ps. The worst paths, as the flow's path
report grouped them:

.. code-block:: text

   -55.2  37 paths  SRAM read (u_bank3 macro) > u_xbar > output port xchg_out_data
   -48.8 149 paths  input xchg_ret_entry > u_xbar > u_operand_out > u_collector > opd_data registers
   -42.3  86 paths  input xchg_ret_source > same cone
   -38.7  14 paths  input wr_select > u_bank0 write mask > macro wmask_in
   -31.8 219 paths  u_operand_out register > u_xbar > u_collector > u_operand_out

Every path within 50 ps of the worst starts or ends at a boundary port. The
plan's own wire figure is about 150 ps for a buffered 350 um run on M7, so the
top's share was set to 250 ps (150 ps of wire and 100 ps for the fan-out to
four partitions), which gives the partition 50 ps more on each of those ports.

.. list-table::
   :header-rows: 1

   * - Port
     - P1 budget (ps)
     - P2 budget (ps)
   * - ``rd_*``, ``disp_*``, ``wr_*``, ``hold_*``, ``rst_n`` in
     - 410
     - 360
   * - ``uni_*`` in
     - 490
     - 440
   * - ``xchg_ret_*`` in
     - 410
     - 360
   * - ``xchg_out_data`` out
     - 350
     - 300

P2 ended detailed placement at +12.5 ps with no failing endpoint. The top's
side of these ports is not yet judged against the budgets: that needs the
flat timing run across both levels, which has not been made.
