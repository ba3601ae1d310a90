T1 and T2: first top placement
==============================

T1 placed the top with the partition views of P2. Detailed placement ended at
-582.4 ps, in two groups:

.. code-block:: text

   apb_rdata[30] (output)               2470.00 3052.36 -582.36 (VIOLATED)
   u_part3/wb_valid[1] (khiva_part)      789.81  879.43  -89.62 (VIOLATED)

The first path ran from ``apb_write`` through the response logic to
``apb_rdata``. Both sides carry 50% of the ``pclk`` period, so no path from an
APB input to an APB output can meet them. The read flag is now registered with
the access and the read data comes from flops alone.

The second path took ``wb_valid`` from the north strip to the reset gate at
the centre and back north to all four partitions. The partitions use it only
to enable their result data registers, so they now take the port directly,
and the gated copy stays with the top's destination registers.

T2 (5 collector entries, both fixes) ended detailed placement at +11.8 ps and
worst hold +5.8 ps at the fast corner before the tree. T1's hold figure from
the flow summary (-35.8 ns) was not reproduced in a later session that
reported hold per path group at the fast corner (worst +5.5 ps in group clk,
+15.7 ps in group pclk), and its source was not traced.
