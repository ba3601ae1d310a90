C1 and G1: first clock tree and global route of the partition
=============================================================

C1 built the partition's clock tree from P4's database. The 16 SRAM clock
pins were taken off the clock net before the tree was built and then hung on
the nearest leaf buffers that drive ungated flops. A first attempt hung them
on leaves that drive the clock gates, which clocked the SRAMs at 113 ps
against about 500 ps at the flops, and was stopped. Setup was then repaired
at SS and hold at FF, both with a 10 ps margin, with parasitics estimated
from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS
     - -92.7 ps
     - -23.3 ps (TNS -180.2 ps)
   * - Worst hold at FF
     - -159.6 ps (3,402 endpoints)
     - -71.0 ps, repair stopped with RSZ-0064
   * - Clock latency
     - 160.6 to 489.0 ps
     - not measured again
   * - Instances
     - 44,344
     - 53,844 (57.3%)

The worst setup path runs from an SRAM's ``rdata_out`` to ``xchg_out_data``,
and the worst hold endpoints are SRAM ``wmask_in`` and ``waddr_in``. Both
come from the SRAM clock arriving late: 429.6 ps at ``u_bank0/u_sram_lo``
against 383.3 ps at the capturing flop, and a hold skew of -194.8 ps from the
result mask registers to the SRAM write clock. The next attempt gives each
bank's SRAM pair its own buffer, about 40 to 50 ps ahead of the mean flop
arrival.

G1 ran global routing on C1 with layers M2 to M6. Overflow remained after
ten congestion iterations, the router then dropped the clock nets'
non-default rules (GRT-0273) and started further rounds, and the run was
stopped as not converging. No overflow table or congestion picture was
written, so the cause is not confirmed; the 9,500 cells that the tree and
hold repair added, and the utilization of 57.3%, are the likely cause.
Detailed routing was not started.
