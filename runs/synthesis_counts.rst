Cell counts by unit
===================

Counts from the flow's synthesis (hierarchy kept, SS libraries, before scan
insertion and placement buffering) on commit f387b90 with five collector
entries, as written to each level's ``reports/2_floorplan.units.txt``.

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Cells
     - Area (um2)
   * - ``u_xbar``
     - 19,005
     - 2,167.4
   * - ``u_collector``
     - 10,014
     - 1,877.8
   * - ``u_operand_out``
     - 4,373
     - 646.2
   * - ``u_result_in``
     - 1,064
     - 217.3
   * - ``u_bank0`` to ``u_bank3``
     - 770 each
     - 114.3 each
   * - partition level
     - 11
     - 1.0
   * - ``khiva_part``
     - 37,547
     - 5,367 (sum of the units, without macros)

.. list-table::
   :header-rows: 1

   * - Top unit
     - Cells
     - Area (um2)
   * - ``u_exchange``
     - 4,530
     - 824.9
   * - ``u_bank_sched``
     - 4,075
     - 683.8
   * - ``u_apb_regs``
     - 1,270
     - 195.7
   * - ``u_ldret_station1``, ``u_ldret_station2``
     - 1,027 each
     - 209.7 each
   * - ``u_issue``
     - 514
     - 77.6
   * - ``u_wb_select``
     - 374
     - 62.0
   * - ``u_uniform``
     - 72
     - 9.9
   * - ``u_rst_sync``, ``u_prst_sync``
     - 5 each
     - 0.9 each
   * - top level
     - 127
     - 23.9
   * - ``khiva_oc`` without partitions
     - 13,026
     - 2,299 (sum of the units)

After placement (runs P4 and T3) a partition holds 41,466 standard cells,
taps, scan flops and repair buffers included, and the top 23,729, most of the
increase being the port buffers of about 5,400 switching ports and the
repeaters on the long buses. The whole block is therefore about 189,600
placed cells, against the estimate of about 113,000 in the requirements. The
partition's crossbar and entry storage make most of the difference (the plan,
section Sizing).
