GT4, DT4, E3 and E4: both levels routed and repaired on the current flow
=======================================================================

The top was placed again at a lower density, routed in detail (DT4) and
repaired on the routed partition's views (E4). The partition's repair stage
ran again from its routed database of D3 with margins taken from what E2c's
full reroute had cost (E3), and was signed off (S4). Every run used eight
threads in the main build folder.

Top placement density (GT4, DT4)
--------------------------------

DT3, the top's detailed route on GT3 at four threads, was stopped with
8,795 markers after its fourth iteration, 1 h 40 min in. Its markers were on
the lower layers (after the third iteration, M2 eolKeepOut 1,626, M2 shorts
1,024, M3 eolKeepOut 956, M4 eolKeepOut 1,153), which is pin access and
local crowding rather than a lack of tracks: the global route had no
overflow and used 12% of the routing resource. GT3's global route cells over
the centre's exchange and bank scheduler ran at 90 to 100%, and its
placement picture showed the exchange packed into a block of about 45 by
40 um. The top's die has room to spare, so the top is now placed at the
partition's density of 0.50 in place of 0.62 (commit 406e81e).

The global route did not improve by its own measure: the cells at 90% or
more below the partition row rose from 4,118 to 4,440, and M2 demand rose by
24% with the longer wires. The detailed route, which was the reason for the
change, did:

::

  DT3 (GT3, 4 threads)  [INFO DRT-0199]   Number of violations = 24288.   (iteration 0)
                         ... 14636, 12836, 8795, stopped
  DT4 (GT4, 8 threads)  [INFO DRT-0199]   Number of violations = 11981.   (iteration 0)
                         ... 2219, 1706, 100, 56, 53, 53, 6, 6, 6, 5, 5, 4, 4, 4, 4, 3
  [INFO FLW-0051] detailed route: 3 router markers, 0 antenna violations

DT4 took 45 min 55 s for seventeen iterations, with a peak of 21.7 GB. Its
three markers are M3 spacing between nets of the bank scheduler and the
bottom edge of ``u_uniform/u_sram0/u_macro`` at y 55.28 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - GT3
     - GT4
   * - Clock tree setup SS, hold FF (ps)
     - +4.8, +10.0
     - -19.5, +10.0
   * - Global route setup SS, hold SS, hold FF (ps)
     - -105.6, not recorded, -65.5
     - -104.4, -55.8, -79.7
   * - Global route overflow
     - 0
     - 0
   * - Instances after the clock tree
     - 40,405
     - 42,323
   * - Detailed route
     - DT3 stopped at 8,795 markers (4 iterations, 1 h 40 min, 4 threads)
     - DT4 3 markers (17 iterations, 45 min 55 s, 8 threads)

Partition repair with margins (E3, S4)
--------------------------------------

In E2c the repair had estimated +1.3 ps of setup and +9.0 ps of hold, and
the partition routed again gave -48.4 and +0.4 ps, with 20 pins over the slew
limit at sign-off (S3). The stage now repairs setup with a margin of 50 ps,
hold with 15 ps and slew and load with 20% (commit 5776aa6). E3 ran the stage
again on D3's database:

::

  routed   ss setup -118.9 ps  hold 11.1 ps
  routed   ff setup 155.8 ps  hold -11.0 ps
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 109 hold buffers.
  repaired ss setup 1.4 ps  hold 24.6 ps
  repaired ff setup 197.9 ps  hold 12.4 ps
  router markers 0

The setup repair reached +13 ps in its own table and stopped on 72
endpoints at the operand output registers, and the hold buffers took it back
to +1.4 ps, so the larger margin bought little. The full reroute ended with
no marker after seven iterations (29,659, 8,238, 6,905, 393, 75, 6, 6, 0) in
46 min 55 s, peak 20.7 GB. The finish stage then read setup -43.5 ps at SS
and hold -1.0 ps at FF from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (E2c)
     - S4 (E3)
   * - Setup at SS (ps), failing endpoints, total
     - -68.3, 186, -2.327 ns
     - -61.1, 102, -1.603 ns
   * - Hold at FF (ps)
     - +6.0
     - +5.5
   * - Pins over the 0.32 ns slew limit at SS, worst
     - 20, 0.382 ns
     - 2, 0.370 ns
   * - Static IR drop, VSS and VDD
     - 0.854%, 0.817%
     - 0.854%, 0.817%
   * - Workload power at TT
     - 75.5 mW
     - 75.7 mW

S4 (``signoff run signoff/khiva_part.toml --record`` on commit 5776aa6)
passed 25 checks and left slack, electrical and ir open. The worst setup
path is the same as in S3, ``wr_select[6]`` to
``u_bank3/u_sram_hi/u_macro/wmask_in[33]``:

::

  0.3600    0.7335 ^ input external delay
  0.0408    0.7965 ^ u_bank3/hold15011/Y (BUFx2_ASAP7_75t_R)
  0.0339    0.8414 v u_bank3/hold14691/Y (BUFx2_ASAP7_75t_R)
  0.0530    0.9512 v u_bank3/hold14693/Y (BUFx2_ASAP7_75t_R)
  0.0579    1.0091 v u_bank3/_1215_/Y (AO222x2_ASAP7_75t_SL)
  0.0327    1.0418 v u_bank3/u_sram_hi/load_slew5959/Y (BUFx12f_ASAP7_75t_SL)
  ...       (nine BUFx6f_ASAP7_75t_SL, about 26 ps each, three loads each)
  0.0013    1.2948 v u_bank3/u_sram_hi/u_macro/wmask_in[33] (fakeregfile_128x64)
  -0.0611   slack (VIOLATED)

Two causes stand out. The mask select drives its 32 mask pins through a
chain of ten buffers that the slew repair strung along the macro's pin edge
(about 250 ps, where one strong driver or a two-level tree would take about
50), and three hold buffers (128 ps) stand on the same path, since the
register file's mask pins need 50 ps of hold and the port's minimum input
delay leaves little. The timing repair does not restructure a chain that the
slew repair built. Both belong to the placement stages, and changing them
rebuilds the partition and, through its placed views, the top, so they were
not tried in this session.
