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

A repair round that routes only what it changes (E3a to E3c)
------------------------------------------------------------

A second round on E3's final database was tried in a separate build folder
at four threads, beside the top's repair stage. The script is not part of
the flow. Its repair was small: 18 cells added and 30 resized, for an
estimate of +10.5 ps setup at SS and +5.5 ps hold at FF with no slew miss,
on 31 nets with new guides and 122 nets left without wires for the detailed
router.

- E3a stopped in ``repair_design`` with RSZ-0074 (a tree built from global
  routes that reached 2 of 4 pins): the parasitics came from global routes
  before the router held any. Loading the database's guides into the global
  router first cured it.
- The incremental global route that E2a had left in its rounds after
  15 minutes took 1 s. The number of congestion rounds is read at
  ``-start_incremental`` only, so E2a's count at ``-end_incremental`` left
  the default of 50; the layer reserve stored in the database also applies
  on top of the kept wires, and is set to 0 here.
- E3b and E3c reached the detailed route's first pass with no marker, but
  its memory grew by about 0.75 GB for every percent of the pass (13.1 GB at
  10%, 20.7 GB at 20%, four threads), with the kept nets' guides (E3b) or
  without them (E3c). Both were stopped, E3c at 17.6 GB, to protect the
  top's run beside it. No extracted figure after routing exists.

Keeping every wire is therefore not yet possible on this machine for the
partition. What is left to try is to route the changed nets in a scratch
session where the kept nets are special nets, or to remove every wire, keep
every guide and route in detail once (slack moved by under 7 ps when this
was done on another ASAP7 block).

Top repair on the routed views (E4)
-----------------------------------

E4 ran the repair stage on DT4's database with the views of E3's routed
partition. Extraction showed what the estimates had hidden:

::

  routed   ss setup -306.0 ps  hold -57.0 ps
  routed   ff setup 130.4 ps  hold -78.4 ps
  [INFO RSZ-0034] Found 821 slew violations.
  [INFO RSZ-0038] Inserted 689 buffers in 791 nets.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 1467 hold buffers.
  repaired ss setup -29.0 ps  hold 29.2 ps
  repaired ff setup 193.7 ps  hold 15.0 ps
  router markers 4

The full reroute took 36 min 10 s (peak 23.2 GB) and left four M3 spacing
markers at the bottom edge of ``u_uniform/u_sram0/u_macro`` (y 55.28 um), as
DT4 had. The finish stage read setup -155.3 ps at SS, hold -35.2 ps at FF and
383 violations in its report, most of them slew: the worst was 667 ps at
``output17750/A``, a north output buffer.

Its net ``net22025`` runs from a BUFx12f at (358.4, 106.9) um, just below
the partition row, to the buffer at (358.3, 230.0) um on the north edge.
The route went down and west on M5 and M6, climbed the channel between
``u_part1`` and ``u_part2`` on M3 from y 109.2 to 229.7 um at x 294.0 um, and
ran east on M2 along the north edge for 61 um. A straight M7 run over the
partition, which its abstract leaves free, would be 123 um. The global
router weighs vias but not layer resistance, so the thin layers in the
channels won. The worst setup paths (``wr_select`` to ``u_part0``, -155.3 ps)
and the slew at the exchange's return registers run the same way, between
the centre and the far partitions.

The cause was judged at global route, on E4's repaired database with every
wire removed (two threads each, side by side):

.. list-table::
   :header-rows: 1

   * - Global route of E4's repaired database
     - default
     - ``-resistance_aware -critical_nets_percentage 10``
   * - Setup at SS, hold at FF (ps)
     - -150.4, -44.9
     - -7.5, +3.2
   * - Setup TNS (ps)
     - -1,056.0
     - -14.7
   * - Pins over the slew limit in the estimate
     - 230
     - 114
   * - Partition (E3's database), setup at SS, hold at FF (ps)
     - -54.5, +2.0
     - -55.5, +0.5

The option makes no difference inside the partition, whose misses are in
its structure (see above), and takes the top's global route estimate close
to its repair's. The repair stage's reroute now uses it (commit be46678).

Sign-off of E4 (S5)
-------------------

S5 (``signoff run signoff/khiva_oc.toml --record`` on commit b8fd6fa, E4's
database with E3's partition) took 80 minutes and ended ``SIGNOFF FAIL``.
It showed three things that the flow's reports had not:

- ``gatesim`` and ``drc`` now pass at the top, so their pending rows from S2
  were removed.
- ``crossings`` failed on the entry that named the flop at the end of the
  ``pclk`` scan chain (``u_apb_regs.uniform_address`` in DT1): ``scan_out[5]``
  is timed against ``pclk``, and the chain now ends on
  ``u_apb_regs/uniform_low[28]``, so no crossing reaches ``scan_out`` and the
  entry matched nothing. The entry was removed (commit 444a2ed), and
  ``signoff run --only crossings`` then passed 8 of 8.
- ``ir`` failed with a drop of 40.9% on VSS and 38.1% on VDD, worst at
  ``output21052`` (509.7, 230.6) um on the north edge and at
  ``load_slew14644`` (358.0, 107.7) um just below the partition row. Since
  T7 the top's M5 straps stay out of the strip above the partitions and end
  2.5 um below them, and no M6 strap crosses either band, so the M1 and M2
  rails there are fed only from the channels between partitions, up to
  70 um away, and the north edge holds the 3,072 operand output buffers.
  S2, before that change, read 1.43%. The cure is a supply connection into
  both bands that keeps off the pins' tracks; it changes the top's
  floorplan and was not tried in this session.

The other open checks were slack (setup -155.4 ps, hold -35.2 ps at FF),
clocks (port skew 91.9 ps at SS on 404 of 1,220 port registers, clock slew
198.8 ps at TT on 21 of the exchange's return registers), electrical (363
pins over the slew limit, worst 0.667 ns at ``output17750/A``), routing (the
four M3 markers) and levels.

Top repair with the resistance-aware reroute (E5)
-------------------------------------------------

E5 ran the repair stage of commit be46678 on DT4's database. The repair is
the same as E4's, cell for cell; only the reroute differs. The partition's
repair stage was not run again for it (``make top-eco -o
build/khiva_part/9_eco.odb``), so the top's views are E3's.

::

  [INFO DRT-0199]   Number of violations = 13294.   (iteration 0)
                    ... 3425, 3046, 353, 133, 101, 90, 28, 28, 6, 5, 5, 4, 4, 4, 4, 4
  router markers 4

.. list-table::
   :header-rows: 1

   * - Finish stage, extracted
     - E4
     - E5
   * - Setup at SS, hold at FF (ps)
     - -155.3, -35.2
     - -80.9, +7.5
   * - Setup TNS (ps)
     - -1,753.1
     - -209.8
   * - Lines over a limit in the stage report
     - 383
     - 218
   * - Worst slew
     - 667 ps at ``output17750/A``
     - 696 ps at ``output17607/A``
   * - Detailed route
     - 36 min 10 s, 4 markers
     - 36 min 57 s, 4 markers

Setup and hold improved as the global route had predicted. The slew at the
north output buffers did not: their nets are not among the most critical
tenth, so the router still takes them up the channels on M3.

Sign-off of E5 (S6), the flat run (FL2) and the targets
-------------------------------------------------------

S6 (``signoff run signoff/khiva_oc.toml --record`` on commit 444a2ed, E5's
database with E3's partition) took 86 minutes and ended ``SIGNOFF FAIL``:
21 checks passed, ``gatesim`` and ``drc`` failed only because their pending
rows, which S5 had shown to be empty, were removed after S6 had read the
list, and ``ir`` failed because its row was added after that too. Open:
slack, clocks, electrical, routing and levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (E4)
     - S6 (E5)
   * - Setup at SS (ps), failing endpoints, total
     - -155.4, 47, -1.751 ns
     - -80.9, 6, -0.210 ns
   * - Worst hold (ps)
     - -35.2 at FF, 23 endpoints
     - +7.5, met at SS, TT and FF
   * - Port skew at SS
     - 91.9 ps, 404 of 1,220 registers
     - 57.9 ps, 150 of 1,220
   * - Clock slew at TT
     - 198.8 ps on 21 pins
     - passes (51.2 ps)
   * - Pins over the slew limit at SS, worst
     - 363, 0.667 ns
     - 212, 0.696 ns
   * - Static drop, VSS
     - 40.9%
     - 40.9%
   * - Workload power at TT
     - not recorded here
     - 328.4 mW, each partition at 75.7 mW

The flat run FL2 (``make flat-timing`` on the outputs of S4 and S6, both
levels' netlists and extracted parasitics, propagated clocks, one session a
corner and mode, 18 min 37 s) ended ``FLAT FAIL: 3 failures``:

::

  SS     func   setup  partition       -20.9  u_part1/u_bank1/read_exchange$_DFF_P_/QN -> u_part1/u_collector/gen_operand[27].data[73]$_DFF_P_/D
  SS     func   setup  top             -33.9  u_exchange/input_select[49]$_SDFF_PP0_/QN -> u_exchange/ret_data[142]$_DFF_P_/D
  SS     func   setup  boundary       -188.5  u_wb_select/wr_select[2]$_SDFF_PP0_/QN -> u_part0/u_bank1/u_sram_lo/u_macro/wmask_in[0]
  FF     func   hold   top               7.5  u_bank_sched/g_entry[3].stored[49]$_DFF_P_/QN -> u_bank_sched/disp_swizzle[9]$_DFF_P_/D

Every hold check and every FF setup check is met, and ``check_setup``
reports no line in any corner and mode. The earlier flat run on S1 and S2
had missed setup by 695.2 ps and hold by 163.0 ps. The buses that miss at
SS are ``wr_*`` (-188.5 ps), ``xchg_ret_*`` (-69.6 ps), ``wb_*`` (-43.9 ps)
and ``hold_*`` (-35.1 ps). ``make bus-plan`` now passes on this run, once the
issue bus took its figure from it, and regenerated the bus table.

``make targets`` on E3, E5, S4, S6 and FL2 failed on three targets: the
partition's utilization at the floorplan (46.5% once the synthesis buffers
are removed, against 48% +- 0.5 point), the summed static drop (41.7%) and
the flat clock spread (115.4 ps at SS, judged by the flat slack). Channels
(at most 8.21 um) and the SLVT share (10.3% partition, 4.3% top, 9.5% of
both levels) pass.

The scan shift and four-state simulations passed on both final databases
(8 and 38 chains), and ``make handoff`` built every view from them.

Not run: ``make signoff`` from a clean checkout, and the partition's repair
stage on commit be46678, which ``make`` will run again (its global route
estimate with the change was the same as without, see above).
