D5 to S23: reset crossings, the partition rebuilt at 48%, and a new top
=======================================================================

The build folder of E20 and E21 was empty at the start of this series, so
both levels were built again from their RTL. Before that build, the RTL was
changed where a reset that asserts asynchronously reached logic whose result
outlives the reset. The partition's floorplan was sized without the
synthesis buffers, and its register file clock buffers were moved apart. All
runs are at eight threads.

Reset crossings
---------------

Two paths took the output of a reset synchronizer, which falls as soon as
its reset does, as data:

- ``oc_uniform`` drove each uniform macro's ``we_in`` and ``ce_in`` through
  ``grant_write & core_sync_n``. A fall of ``rst_n`` between two ``clk``
  edges while a write was granted moved both pins inside the macro's 50 ps
  setup and hold window, and the word it was writing is kept through reset.
- ``oc_apb_regs`` cleared ``req``, ``uniform_address``, ``uniform_low`` and
  ``uniform_high`` with the same ``prst_n``. At the ``pclk`` edge where
  ``req`` rose, a falling ``presetn`` could leave ``req`` set and part of the
  address and data cleared, and the ``clk`` side copied them about 3 ns
  later and wrote a word that software never addressed.

Zero-delay simulation at the ports shows neither: the sign-off bench passed
on both, and ``crossings`` passed because the reset entries describe only
the synchronizers. Commit 4480557 changes three things:

- The write grant register in ``oc_bank_sched`` takes ``core_sync_n`` as
  data, so no uniform write is granted from the fall of ``rst_n`` on, and a
  write granted at the last edge before the fall is performed at the next
  edge. ``oc_uniform`` drives the macros from its grant registers alone.
- The address and both data words of a uniform write are copied into
  ``command_address``, ``command_low`` and ``command_high`` at the edge where
  ``req`` rises, together with the command, and no reset clears the copy.
  The ``clk`` side writes from it.
- The hold false path on ``rst_n`` and ``presetn`` ends at the ``RESETN``
  pins of ``u_rst_sync``, ``u_prst_sync`` and ``u_apb_regs/u_core_sync``,
  so any other path from a reset port keeps its hold check. The crossing
  reasons name those clears, and the qualified crossing lists the copy.

``make reset-sim`` (commit 44292a7, about 22 s, also in CI) simulates the
RTL in Verilator with a monitor on both uniform memories' enable, write,
address and data, and seven cases. On bdeecea's RTL it fails::

   RESET SIM FAIL: u_sram0 enable changed at 225.800 ns, 300 ps after the clk rise
   RESET SIM FAIL: case 2, rst_n falls 300 ps after the write grant to memory 0: 2 uniform macro input changes away from a clk rise
   RESET SIM FAIL: case 5, presetn at the request edge, cleared address and data, memory 0: word 0 of memory 0 changed from a5fffffc5a000003 to 0000000000000000
   RESET SIM FAIL: monitor: 6 of 48 uniform macro input changes away from a clk rise

and on 4480557 it passes::

   case 2, rst_n falls 300 ps after the write grant to memory 0: pass, rst_n fell at 225.800 ns, access slverr, word 21 of memory 0 new, 511 others unchanged
   case 5, presetn at the request edge, cleared address and data, memory 0: pass, req rose at 572.200 ns, access abandoned, 1 write grants, word 55 of memory 0 new, 511 others unchanged
   monitor: 54 uniform macro input changes, all at a clk rise
   RESET SIM PASS: 7 cases

On 4480557, ``signoff run --only lock,design,bench,coverage,mutants`` at the
top passes (coverage 404 s, mutants 783 s at ``-j 4``), with the survivors
14, 19 and 102 that the README explains (102 is the inverted capture condition of ``command_write``, numbered 103 in the earlier draw). The early run on the top's synthesized
netlist passes ``exceptions``, ``constrained`` and ``sdc`` with the
narrowed exception (8 exceptions, 496 excepted endpoints).

The other places where a synchronizer's output is used as data were read
and left as they are:

- ``part_rst_n``, the result arrival flops in ``oc_wb_select`` and the new
  write grant flop each take ``core_sync_n`` into one flop, whose value
  then decides alone, so their results are consistent whichever edge sees
  the fall.
- ``iss_ready`` and ``opd_valid`` are gated by ``core_sync_n`` at the ports,
  as the interface specification states. The accept strobe behind
  ``iss_ready`` reaches several issue registers, which can disagree at the
  edge where ``rst_n`` falls; they feed only reads and counters, which the
  reset clears two edges later, and nothing that outlives the reset.
- On the ``pclk`` side, ``CORE_READY`` (the core reset's and the ready
  flag's synchronizers) decides the access sequence in several flops at
  once. Where they disagree at the edge of its fall, an APB response can
  come a cycle early or late; ``req`` may then rise with a stale command,
  but the ``clk`` side is in reset whenever ``CORE_READY`` is low and needs
  ``req`` low before it starts again. This was reasoned from the RTL and is
  not simulated.

The test's own weaknesses: each case reports only its first fault, the
``pclk`` to ``clk`` phase and the three reset delays are fixed, the forced
race clears every address and data bit (a partly cleared word is not
tried), the memory contents are read from the model's array, and the
monitor cannot see a change within the time step of a ``clk`` rise.

Partition floorplan and register file clock buffers
---------------------------------------------------

The floorplan stage sized the core from the synthesized cell area and then
removed the 3,094 synthesis buffers, so the partition came out at 46.5%
against the specification's 48% (``make targets`` on E20). Commit c30fb73
removes them first::

   [INFO RSZ-0026] Removed 3094 buffers.
   floorplan: cells 5142 um2, macros 2247 um2, core 135.0 x 114.21 um

The same commit places each bank's read clock buffer 1.08 um below its
macro pins' centre and the write clock buffer 1.08 um above, since S21's
worst VSS point (0.552%, 3.86 mV at ``clkbuf_regfile_3``) lay on the one M1
rail between the two buffers that legalization had stacked in an N and an
FS row. In D5 the pairs stand 1.89 um apart, on rails 2.16 um apart::

   clkbuf_regfile_2 50.652 30.780 R0
   clkbuf_regfile_3 50.652 32.670 MX

Two makes on one partition
--------------------------

The first top placement was started by a second make beside the
partition's, and both checked the partition's stage stamps through the
views the top depends on. One make's stamp file was moved away by the
other's (``mv: cannot stat 'build/khiva_part/inputs/floorplan.md5.new'``),
the top make stopped, and later both rebuilt the partition's synthesis and
floorplan at once; stopping the top make deleted ``3_gpl.odb``. The global
placement run again from the same floorplan gave the same database (md5
``0c1cbea98d7c15c6c21597f2bb9cce82``, as the resize stamp records), so the
partition's later stages stand. Commit a3e43dc adds ``PART_GIVEN=1``, which
leaves the partition's rules out of a top make.

Partition (D5, E22, S23)
------------------------

D5 built the partition of c30fb73 from synthesis. Placement met setup at
+4.8 ps (ideal clocks). The clock tree stage read -40.5 ps at SS and +5.0 ps
of hold at FF after its repair, and the global route -66.7 ps and +0.3 ps
with an overflow of 1. The detailed route converged to no marker in 77 min
(peak 19.4 GB), in the same pattern as D3 (28,989, 7,644, 6,844, 371 markers
after the first four iterations), with the CI run beside it for half an
hour. Extracted, D5 read -93.2 ps at SS and -7.2 ps of hold at FF (D4:
-110.3 ps).

E22 ran the repair stage on D5: 102 select trees (891 repeaters removed, 698
buffers added), 39 write mask trees, two hold chains, 3,470 cells added, 505
resized and 1,032 removed, estimated -35.6 ps at SS and +15.0 ps of hold at
FF (E20: +4.8 ps). Its detailed route converged to no marker in 85 min (peak
21.2 GB). The finish stage reads -61.2 ps at SS and +11.6 ps of hold at FF.

S23 (``signoff run --record -j 6``, beside a CI run) fails setup::

   fail setup/func/SS: -0.060889 ns (at least 0), xchg_ret_entry[0] to u_operand_out/opd_data[48]$_DFF_P_/D; 102 of 13186 endpoints miss, by 2.157 ns in all

The worst paths start at the exchange return inputs, whose budget is
360 ps after the mean register clock arrival (374.6 ps), and run through the
crossbar's decode, the operand output select and the swizzle to the output
registers of the first lanes, whose clocks arrive 43 ps before that mean::

   360.0  734.6 v input external delay
    46.7  781.3 v xchg_ret_entry[0] (in)
    ...
    52.3 1280.3 v u_operand_out/gen_source[0].u_swizzle/_281_/Y (AO21x2_ASAP7_75t_SL)
    60.1 1340.4 v wire3704/Y (BUFx6f_ASAP7_75t_SL)
   331.6 1331.6   clock network delay (propagated)
                -60.9   slack (VIOLATED)

The same paths met on E20's taller floorplan. Why the shorter and denser
partition costs them about 60 ps (the swizzle's placement against its
output registers, or those registers' clock leaves) is not traced yet.

The static drop on VSS passes at 0.47% (S21: 0.552%), so the new place of
the register file clock buffers cleared it. VDD now fails::

   fail drop/VDD: 0.55643 % (at most 0.5), 3.89 mV at hold7885 (134.595, 111.51)

at the north-east corner. At the height of 114.21 um the grid's M6 pairs
(pitch 5.4 um, offset 0.513 um) end with VDD at y = 108.753 um and VSS at
113.769 um, since the next VDD strap would not fit below the edge, and the
last M5 straps stand at x = 129.84 and 130.03 um. The fix is an M6 offset
derived from the core height, which needs the partition built again from
its floorplan. ``routing`` reports one rule marker that the detailed route's
own check did not (``Corner_Spacing`` on M3 between net7432 and
``u_operand_out/swizzled[62]`` at 43.767, 85.519 um), not traced.

Every other check of S23 passes: hold (+11.6 ps at FF), port skew (30.3 ps
at SS), clock slew (40.6 ps at TT), electrical, drc and lvs, equivalence,
crossings, the bench on RTL and netlists, coverage and mutants. Power is
75.5 mW at TT (S21: 75.9 mW). The run took 32 minutes beside CI.
On E22, ``make scan-sim-part`` traced and shifted all 8 chains (5,997 scan
flops, 749 or 750 long) and ``make four-state-part`` passed::

   SCAN SHIFT PASS: 8 chains
   FOUR STATE PASS

Top (GT10)
----------

The top of 4480557 was floorplanned against D5's placed views (the
partition's row now 114.21 um tall under the same north strip) and placed
at +8.7 ps with ideal clocks. Its clock tree stage read -20.0 ps at SS and
+9.9 ps of hold at FF, and its global route -141.4 ps at SS and -19.3 ps of
hold at FF with no overflow (GT9: -283.0 and -41.0 ps). At placement, the
exchange return from ``u_exchange/ret_entry[2]`` to ``u_part3`` read
+13.8 ps through four BUFx16f repeaters (about 280 ps from the first to the pin). Its
detailed route was not started, because beside the partition's repair
stage two detailed routes would not fit in memory, and it would not have
ended before this series had to stop.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition outline
     - 135.0 x 117.72 um (E20)
     - 135.0 x 114.21 um (D5)
   * - Partition utilization at floorplan, cells and macros
     - 46.5% (E20, ``make targets``)
     - 47.9% (D5, floorplan log)
   * - Partition setup at SS, sign-off
     - +1.5 ps (S21)
     - -60.9 ps on 102 endpoints (S23)
   * - Partition hold at FF, sign-off
     - +6.7 ps (S21)
     - +11.6 ps (S23)
   * - Partition static drop, VSS and VDD
     - 0.552%, 0.360% (S21)
     - 0.47%, 0.556% (S23)
   * - Partition router markers
     - 0 (E20, S21)
     - 0 (E22), 1 in sign-off (S23)
   * - Top global route, setup at SS and hold at FF
     - -283.0 ps, -41.0 ps (GT9)
     - -141.4 ps, -19.3 ps (GT10)
   * - ``make reset-sim``
     - fails (bdeecea)
     - passes (4480557)

Not run in this series: the top's detailed route, repair stage, finish and
sign-off on the new layout, the flat run, ``make targets``, the hand-off
views and the top's scan shift and four-state simulations. CI (``.ci/run`` on
a clean clone with an empty HOME) passed on a3e43dc and on 3c6007e with the
partition's runs beside it (12 passed, 0 failed, 25 minutes each).
