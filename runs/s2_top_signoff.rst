S2: the top's first full sign-off run
=====================================

S2 ran ``signoff run signoff/khiva_oc.toml --record`` at commit 4c53ea3 on
the top's final database of DT1, streamed with the partition's GDS of D2,
and with the views written from the routed partition. It started beside the
partition's run S1 and took 85 minutes. It ended with ``SIGNOFF FAIL``: 18
checks passed, 11 failed and 5 did not apply.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst item
   * - lock, design, bench, coverage, mutants, size, placement, macros, grid, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     - power 28.62 mW at TT on the workload (partition and macros from their views, an estimate); static drop 1.43% on VSS and 1.33% on VDD against 2%
   * - structure
     - fail
     - ``apb_addr[0]`` and ``apb_addr[1]`` unread
   * - equiv, rtl
     - fail
     - 3,877 registers differ, because the configuration had no ``[[inserted]]`` entry for scan
   * - gatesim
     - fail, 0 of 24
     - the partition's exchange return assertion in ``oc_xbar`` fails at 1 ns from each random start
   * - crossings
     - fail
     - 126 crossings of the APB handshake and the resets with no ``[[crossing]]`` entry
   * - slack
     - fail
     - setup -0.596 ns at SS, ``u_part0/xchg_out_data[23]`` to ``u_exchange/input_data[23]``; output setup -0.238 ns at ``opd_data[297]``; hold -0.155 ns at SS and -0.140 ns at FF on ``u_exchange/ret_data`` SI; output hold -0.168 ns at ``scan_out[5]``
   * - clocks
     - fail
     - port skew 111.5 ps against 50 ps on 40 of 1,217 port registers; clock slew 252.6 ps at TT on 49 pins, all on the exchange's return registers
   * - electrical
     - fail
     - 1,347 pins over the 0.32 ns slew limit at SS, worst 0.633 ns inside ``u_exchange``
   * - routing
     - fail
     - 1 M6 spacing marker at ``u_part2``'s edge, the marker that DT1's router left
   * - drc
     - fail
     - 40 markers in six metal and via spacing rules, on the 279 of 1,392 windows that the deck ran, most near (343, 198) um
   * - levels
     - fail
     - the partition's run S1 says FAIL
   * - antenna, frozen, rebuilt, faults, record
     - not applicable
     - the record was written to ``runs/signoff.csv``

The worst setup path starts inside the partition, at the read data that
D2 detoured, and is carried into the top by the routed partition's views.
The other timing misses are the top's own and were seen in ST1 with the
clock tree stage's views: the broadcast commands to the far partitions, the
load-return bus's north station, and the exchange's return registers on a
detoured clock leaf.

The configuration entries that structure, equiv, rtl and crossings lacked
were added after the run. Not run in S2: a flat timing of both levels.

S2b: after the configuration entries
------------------------------------

``signoff run signoff/khiva_oc.toml --only structure,equiv,rtl,crossings
--out build/signoff/khiva_oc.fix`` at commit 3f734eb, on the same database.
With scan under ``[[inserted]]``, the two ignored APB address bits under
``[[allow]]`` and seven ``[[crossing]]`` entries, all four checks found
nothing beyond their pending rows, which were then removed. The scan chain
end on ``scan_out`` is listed as scheme ``other`` and is not verified by
the check.
