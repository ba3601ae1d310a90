P3 and P4: five collector entries and legalization
==================================================

P3 placed the partition with five collector entries. Timing repair ended at
+10.0 ps, but detailed placement ended at -169.3 ps on one endpoint:

.. code-block:: text

   37   97.3   49.7  239.8  239.8 v u_bank0/u_sram_lo/u_macro/rdata_out[30] (fakeregfile_128x64)
    1    0.6   20.7  400.9  640.7 v u_xbar/_28564_/Y (AO222x2_ASAP7_75t_R)
    1   16.2  186.4  109.4  750.1 v u_xbar/_28565_/Y (AO21x1_ASAP7_75t_R)
                                 -169.3   slack (VIOLATED)

The macro's read data bit drives 37 loads (the storage inputs of five entries
and six sources, the arrival select and the exchange output). Legalization
lengthened that net after repair had sized its buffering for the global
placement. The flow now runs a setup repair on legal positions and legalizes
again. P4 ended detailed placement at +8.5 ps with TNS 0.

.. list-table::
   :header-rows: 1

   * - Run
     - After repair (ps)
     - After detailed placement (ps)
   * - P3
     - +10.0
     - -169.3
   * - P4
     - +10.0
     - +8.5

The top, T3, placed against P4's views at +3.8 ps. Neither level has a clock
tree yet, so these figures have ideal clocks, and hold has not been repaired.
