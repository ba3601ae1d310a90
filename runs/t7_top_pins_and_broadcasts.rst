T7, T8 and GT3: the top's pins, broadcasts and scan chain heads
===============================================================

T7 and T8 took the top from the floorplan to global route at four threads in
a separate build folder, on the views of G21's placed and clock tree
databases (the partition's pins off its straps). GT3 repeated the merged flow
(commit b06ef64) in the main build, with placement at eight threads and the
clock tree and global route at four. GT2 (commit b01ce3e, G16's views) is
the reference.

Causes and fixes
----------------

- Supply straps. The top placed its pins before its grid, so 5 west pins
  (``apb_addr[0,2,4,6]``, ``apb_enable``) stood in line with M6 straps, and
  the top's M5 straps stopped 0.5 um below the partitions' south edges in
  line with 124 partition pins (229 within one track). The grid now goes in
  first, the west pins keep 2 um off the straps, and the partition grid's
  halo is 2.5 um on the south side, so the straps end 2.8 to 3.0 um below the
  partitions, where a wire can step round their ends (design review row W2).
  No M5 strap runs in the 5 um strip above the partitions any more, where the
  north ports stand straight above their partition pins. The counts from the
  databases fell to 0 and 0.
- Load-return station gates. ``ldret_in_valid`` stood at x 8.7 um, at the
  west end of the row, while station 1's group gates spread from x 46 to
  447 um, so the enable needed six buffers (GT2: -124.7 ps at a gate's ENA).
  Both valid pins now stand at the middle of their buses (x 290 um).
- Broadcasts. At T7's global route ``uni_data`` to ``u_part3`` ran 691.5 ps
  of unbuffered wire, because the uniform macros' pins have no load limit,
  and ``wr_select`` to ``u_part0`` reached 427 ps of slew at the pin. After
  global placement the 830 nets into partition pins or from the uniform
  macros get a repeater at least every 150 um (1,654 buffers).
- Scan chain heads. The first flops of the ``clk`` chains lie in the
  exchange, clocked up to 130 ps after the mean register arrival at FF, and
  the global route's clock wires moved that skew by up to 90 ps against the
  clock tree stage's estimate (``scan_in[4]`` to the exchange, -78.5 ps). The
  nets from the ``scan_in`` ports to their first flops are repaired again
  with 90 ps of hold margin (58 buffers).
- Synthesis buffers are removed at the floorplan, as in the partition (GT3
  only).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - GT2
     - T7
     - T8
     - GT3
   * - Clock tree setup SS, hold FF (ps)
     - -26.0, +9.8
     - -10.5, +10.0
     - -6.2, +9.8
     - +4.8, +10.0
   * - Global route setup SS, FF (ps)
     - -200.1, -108.8
     - -119.2, +12.5
     - -84.3, +149.1
     - -105.6, +136.9
   * - Global route hold SS, FF (ps)
     - -38.1, -50.6
     - -87.2, -78.5
     - -62.3, -80.0
     - -35.3, -65.5
   * - Overflow
     - 0
     - 0
     - 0
     - 0
   * - Slew violations at global route (pins)
     - not counted
     - 764
     - 878
     - not counted

T7 carries the pin and grid change only, T8 all four changes. GT3's worst
setup paths at global route are the exchange's return data (``ret_data[388]``
-105.6 ps, ``u_part2/xchg_ret_data[104]`` -102.3 ps) and ``iss_ready``
(-97.5 ps); its worst hold misses are inside the exchange's scan chain
(``input_data[141]/SI`` -65.5 ps at FF) and four select registers (-8.9 to
-23.7 ps). These are left to the top's repair stage on the routed database.

Not done: the exchange's own return data paths, and the 20 to 23 slew
violations at T8's detailed placement (top inverters on ``opd_tag`` and
``opd_warp``, about 345 ps against 320 ps). The floorplan check passes on the
top's placed database only since commit b06ef64, which leaves the supply
pins on M9 out of its routing layer rule.

DT3, the detailed route of GT3's database, ran at four threads beside the
partition's repair stage and then alone. After four iterations in about 1 h
40 min it held 8,795 markers (24,288, 14,636, 12,836, 8,795), at 18.8 GB,
and it was still running when this record was written; its database was
not used.
