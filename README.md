# Khiva-OC

Khiva-OC is the operand collector of a tile-based mobile GPU shader core, in
ASAP7 at 1.0 GHz. It accepts a pair of decoded instructions per cycle, reads
up to three 16-lane sources per instruction from a 32 KB banked vector
register file and a 4 KB uniform register file, applies quad swizzles and
cross-quad shuffles, and drives both instructions' operands north to the ALU
lanes on a 3,072-bit bus. It writes two 512-bit results per cycle back into
the register file and carries the L1 load-return bus from south to north in
two cycles. The design is a top level, `khiva_oc`, and four copies of one
hardened partition, `khiva_part`, each serving four lanes.

![khiva_oc after detailed routing (run DT1): the four partitions along the north edge, crossed on M7, the top logic below them](runs/images/khiva_oc_routed.png)

The design is **not signed off**. Both levels were routed to GDS once (D2
and DT1) and had a first full `signoff` run (S1 for the partition, S2 for the
top), which failed. Every miss stands in `signoff/pending` with its figure.
Since then the partition's floorplan and placement were reworked and judged
at global route (G7 to G17), and the top's placement (T6, GT2); none of these
has been routed yet, because no partition global route has met the flow's
gate before detailed routing (at most 50 overflows). The latest routed
databases are therefore still those of D2 and DT1, built on an earlier
flow.

## Targets and results

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock `clk` at SS, placed, khiva_part | 1.0 ns, WNS >= 0 | +5.9 ps | P5, e41e7d9 |
| Clock `clk` after the clock tree, khiva_part | setup at SS, hold at FF >= 0 | +5.0 ps, +9.6 ps | C3, e41e7d9 |
| Clock `clk` after global routing, khiva_part | setup at SS, hold at FF >= 0 | -383.4 ps, -12.7 ps | G5, d651ed7 |
| Clock `clk` after global routing, khiva_part, read net repeaters | setup at SS, hold at FF >= 0 | -81.1 ps, -13.1 ps (overflow 1,788) | G16, flow of 7395e8e without its second global placement |
| Clock `clk` after global routing, khiva_part, committed flow | setup at SS, hold at FF >= 0; overflow 0 | -153.3 ps, -8.3 ps; overflow 98 | G17, 7395e8e |
| Clock `clk` after global routing, khiva_oc | setup at SS, hold at FF >= 0 | -200.1 ps, -50.6 ps, overflow 0 | GT2, b01ce3e with G16's views |
| Partition register clock insertion (mean, SS) | as low as the tree allows | 328.4 ps (SLVT tree) | G16 |
| Clock `clk` at SS, placed, khiva_oc | 1.0 ns, WNS >= 0 | +3.8 ps | T4, e168c74 |
| Clock `clk` after detailed routing, khiva_oc | setup at SS, hold >= 0 | -291.9 ps, -45.1 ps (placement parasitics) | DT1, d651ed7 |
| Throughput, two-source pairs in distinct banks | 1,000 pairs per 1,000 cycles | 1,000 | bench `workload`, 3014ea9 |
| Throughput, balanced banks | 1,000 pairs per 1,000 cycles | 1,000 | bench `balanced`, 3014ea9 |
| Pair to operands, no conflict | at most 7 cycles | 7 (5 without a shuffled pair ahead) | bench, all runs, 3014ea9 |
| Shuffled operands | at most 9 cycles | 8 | bench, all runs, 3014ea9 |
| Write-back to readable | at most 4 cycles | 4 | bench, all runs, 3014ea9 |
| Per-bank grant among all waiting requests | one cycle | one cycle (assertion in `oc_bank_sched`, no failure in any run) | bench, 3014ea9 |
| Partition utilization at floorplan | 48% | 47.9% cells and macros, 48.4% with taps (135 x 117.72 um) | P5 |
| SLVT share of cells | at most 28% | 11.8% partition (G16), 3.2% top (GT2) | G16, GT2 |
| Partition cells (synthesis) | lock plans 48,000 | 37,555 | f387b90 |
| Top cells (synthesis, partitions as black boxes) | lock plans 34,000 | 13,026 | T3 |
| Clock `clk` after detailed routing, khiva_part, signoff | setup and hold at SS, TT, FF >= 0 | setup -702 ps (FF), -698 ps (SS); hold -19.9 ps (TT) | S1, 4c53ea3 on D2 (93d8fc3) |
| Clock `clk` after detailed routing, khiva_oc, signoff | setup and hold at SS, TT, FF >= 0 | setup -596.4 ps (SS); hold -155.4 ps (SS), -140.4 ps (FF) | S2, 4c53ea3 on DT1 with D2's views |
| Flat timing, both levels, extracted | setup and hold >= 0 | setup -695.2 ps (SS, inside u_part1), -609.0 ps across the boundary; hold -163.0 ps (SS, scan_out[5]) | `make flat-timing` on S1 and S2 outputs |
| Detailed route markers | none | 492 partition (D2), 1 top (DT1) | D2, DT1 |
| Static IR drop | 0.5% partition, 2.0% top | top 1.43% VSS, 1.33% VDD; partition not computed (its workload failed on the netlist) | S2, S1 |
| Uncertainty setup 30 ps, hold 8 ps | in every SDC | in every SDC | |

Latency figures are the largest seen in their runs, measured at the ports.
The placed timing is at SS with ideal clocks, 5% derates, the uncertainties,
scan flops and clock gates, and parasitics estimated from placement. After
the clock tree, clocks are propagated; the routed figures use the global
route's parasitics (G5) or, for DT1, the flow's placement estimate, not
extraction. They are flow figures, not sign-off ones.

## Status

Closed: the specification, plan and design review; the reference model, the
RTL of both levels and the bench (all twelve runs pass); sizing at five
collector entries; constraints by level and mode; the flow through detailed
placement at both levels; the partition's clock tree with the register files
clocked from their own buffers (run C3: setup +5.0 ps at SS, hold +9.6 ps at
FF, placement parasitics); the top's clock tree balanced against the
partition's latency (CT1) and the top's detailed route (DT1, one router
marker); the scan shift, four-state, flat timing and target scripts with
their bad-input cases; CI; both levels to GDS and a first full `signoff`
run at each level (S1, S2); the scan shift and four-state simulations on the
final databases of D2 and DT1 (all 8 and 38 chains, no unknown control
output).

Open:

- The partition's clock tree stage left the clocks of the four upper
  register file macros open in D2, which S1's structure, constrained, equiv,
  rtl and power checks found. The stage is fixed and now stops on any open
  register file clock; the partition was rebuilt through global route with
  it (G7 to G17), but not routed or signed off.
- The partition's routing load. Its SRAM read data (512 nets of 37 loads,
  31% of the wire) crowds the bank channels and the crossbar band, so the
  detailed route takes over three hours and leaves 492 markers after sixteen
  iterations (D2), and the detoured nets give -0.70 ns of setup and 810 slew
  violations at SS (S1). The reworked floorplan and the read net repeaters
  bring global route setup to -81.1 ps but leave 1,788 overflows over the
  crossbar (G16); a second global placement after repair brings the
  overflow to 98 with setup -153.3 ps on one output path (G17, the
  committed flow), still above the flow's gate of 50 overflows.
- The top's setup (-596.4 ps in S2) comes from the partition's read data
  through its views, the broadcast commands to the far partitions and the
  load-return station placement; its hold misses (-155.4 ps) are on scan
  paths across clock gates in the exchange. The repair stage (E1) cleared
  hold in its estimate but was stopped in its detailed route.
- The RTL's assertions fire from a random start before the first reset, so
  the netlist simulations of both levels fail (S1, S2).
- The configuration entries for scan (`[[inserted]]`), the unread APB
  address bits and the top's clock crossings were added after S1 and S2.
  Rerun alone (S1b, S2b), they clear structure, equiv, rtl and crossings at
  the top and leave only the open macro clocks at the partition.
- The targets script on the final databases, and IR drop at the partition
  (no power figure there). Flat timing ran on S1's and S2's outputs and fails
  on the misses above.

Since the first full pass:

- The assertions in `oc_bank_sched` and `oc_xbar` start at the first reset
  (commit 992d695), the cause of the netlist simulations' failures in S1 and
  S2. The bench passes on the RTL; the netlist simulations have not been run
  again.
- `make handoff` builds every hand-off view from the routed databases; its
  recipe was run by hand on D2 and DT1, not through make.
- `doc/` holds the integration notes, the partition's abstract and budgets,
  the north-edge pin order and the bus plan. The pin table and the bus table
  are generated from DT1's database and from the flat run on S1 and S2, by
  `make pin-order` and `make bus-plan`; the bus plan's generator fails,
  because the flat run has no figure for the issue bus.
- The partition floorplan by bit columns (G6, record in `runs/`) and its
  design review. The congestion it met lies in the middle of the partition,
  where the selects and the write data crossed it.
- `make targets` on the final databases fails on the summed IR drop (no
  partition figure) and on the flat clock spread; utilization, channels and
  the SLVT share pass.
- The partition's south pins are placed by the logic they feed, the bank
  channels are 16.92 um wide, and the 512 register file read nets get
  repeaters at a 60 um wire length limit (records G7 to G17 in `runs/`).
  The global route overflow fell from 1,172 (G7, the flow of D2 with the
  clock fix) to 92 (G15), and setup at global route rose from -471.5 ps to
  -81.1 ps with the repeaters (G16), whose overflow is 1,788 over the
  crossbar. A second, routability-driven global placement after repair took
  the overflow to 98 with setup -153.3 ps and hold -8.3 ps (G17, the
  committed flow of 7395e8e). The clock tree is built of SLVT buffers (328.4 ps of mean
  insertion at SS in G16, against 395.9 ps with LVT in G9).
- The top's placement follows its data flow (region guides, load-return
  stations under their pins), its scan chains run by clock gate, and the
  `pclk` chain's scan ports are timed against `pclk`. Each 64-bit group of
  a load-return station has its own clock gate (RTL change, commit
  b01ce3e, reason in the commit and in the record of CT2). At global route
  (GT2) the top has no overflow, setup -200.1 ps and hold -50.6 ps, against
  -480.8 ps and -167.8 ps in GT1.
- The partition's views give every input a 320 ps transition limit, and the
  flat timing script times the issue bus, which the bus plan needs.

RTL freeze: the RTL of commit f387b90 was frozen. It has changed twice
since, each for a reason named in its commit: the assertions start at the
first reset (992d695, netlist simulations of S1 and S2), and each 64-bit
group of a load-return station has its own clock gate (b01ce3e, the top's
clock tree stage CT2). Measured at floorplan, after scan insertion (the floorplan logs of
the partition's P5 and the top's T4 runs):

| Level | Cells | Cell area | Macro area | Outline |
| --- | --- | --- | --- | --- |
| khiva_part | 37,546 | 5,367 um2 | 2,247 um2 (8 register files) | 135.0 x 117.72 um, 15,892 um2, 47.9% cells and macros |
| khiva_oc | 13,020 | 2,299 um2 | 64,973 um2 (4 partitions, 2 uniform memories) | 580.0 x 232.2 um, 134,676 um2, 2.50:1 |

The partition's width is set by its macro row and north pins, and its height
by 48% utilization. The top's width is the partition row (4 x 135 um and
five 8 um channels), and its height follows from 2.5:1.

Known weaknesses:

- Seven mutants survived the bench in the sign-off mutants check at commit
  992d695 (four at the top, three in the partition). Two of them are now
  caught, and five still survive. Each was worked through cycle by cycle
  from the interface specification and the RTL, not proved equivalent. Edges
  are counted from the first rising edge of `clk` after `rst_n` falls as
  edge 1.
  - The partition's registered reset `rst_n_q` held inactive (top 93,
    partition 98) lets the dispatch station take one more dispatch after
    `rst_n` falls, so `opd_data` loads again at edge 4 while `opd_valid` is
    low. The unchanged design loads it only for a delivery, and at edges 1
    to 3 for the dispatches already under way. The bench therefore requires
    `opd_data` to hold in every cycle without a delivery from edge 4 on, and
    the runs `reset_core`, `reset_cross`, `ldret` and `mixed` fail on both
    mutants.
  - The first result-valid bit of partition 0's result registers stuck at 1
    (top 14) keeps the clock gate of the registers beside the banks open, so
    they reload from the north registers on every edge. The north registers
    also load on a result that arrives while the partition is in reset, and
    only then do the two designs hold different values. Every bank write and
    hold-register load follows a result that the top logic took, and the top
    logic takes results only on edges where the partition is out of reset
    too, so in both designs that result has reloaded the registers on the
    edge after its arrival. Only the write data and mask at the register
    files' pins differ, in cycles without a write.
  - Without its clear, the ready flag synchronizer's output flop (top 19)
    falls at the first `pclk` edge after the ready flag falls instead of at
    once. The ready flag falls at edge 3, and the core reset synchronizer
    holds `CORE_READY` low from the fall of `rst_n` until the second `pclk`
    edge after `rst_n` rises. Because `rst_n` is low for at least 2 ns, the
    late fall comes at that edge at the latest, so `CORE_READY` is the same
    in every cycle.
  - A bank's read-command valid bit without its reset (partition 102 and
    104) clears at edge 4 instead of edge 3, so the register file is read
    once more at edge 4. The bank's read-valid bit keeps its reset, so the
    read is never tagged, and the arrival match it sets lasts until edge 5,
    while the dispatch station is held in reset and the output registers do
    not load. Every later use of the bank's read data follows a new read.
  - With the capture condition of `command_write` inverted (top 103 in the
    current draw), the register follows `apb_write` on every `pclk` edge
    except the one where the request rises. The `clk` side reads it only
    when it starts a command, within three `clk` cycles of that rise. The
    mutant has loaded `apb_write` on the transfer's setup edge, where
    `apb_enable` is low, and APB holds `apb_write` stable from then until
    completion, so the command started is the same.
  The exchange-tag survivor of the earlier draw (commit 691a324) is no
  longer drawn. The one stuck tag bit that the bench misses there (bit 2 of
  the return source held at 0) cannot be seen, because the exchange returns
  only to sources 0 and 3. A side-by-side simulation of each of the five
  survivors against the unchanged design compared every output once a cycle
  of its clock and found no difference. At the top it covered the twelve
  runs and seeds 13 to 32 of the runs `apb`, `reset_core`, `reset_apb`,
  `reset_cross`, `ldret` and `mixed`, and in the partition seeds 1 to 32 of
  the five reset and load-return runs and the other runs once. It used the
  sign-off command's generated mutants and is not part of the repository.
  Both bench configurations already hold twelve runs, the most that the
  sign-off command takes, so any later test must go inside an existing run.
- The bench's ALU counted pairs with neither slot valid in the warp
  scheduler's limit of k+1 destinations in one bank in any k consecutive
  pairs until commit 84f46d2. Such a pair is accepted but never delivered,
  and its `writeback` test failed at seed 14 with "bench broke the
  write-back rule" (six results in bank 0 at edges 2284 to 2287, behind an
  empty pair accepted at edge 2275). The bench now leaves them out, and the
  write-back section of the interface specification counts delivered
  pairs.
- From the random start `+verilator+seed+3 +verilator+rand+reset+2`, every
  run of the bench stopped at 2 ns on the assertion "exchange return to
  source 1" in partition 0's `oc_xbar`, during the random inputs ahead of
  the first reset: the random state of the reset pipeline made the
  partition's reset low for an edge. Since commit 3e871a8 the assertions
  start at a reset seen after the first eight edges, and the 36 runs of
  seeds 6, 9 and 12 of every test from that start pass.
- The partition is about 37,500 cells at synthesis, against the estimate
  of 24,000, because of the crossbar into the entry storage, and that
  crossbar fills the partition's routing (67.5% of the global route's
  capacity in G5).
- The top's clock tree and routing use the partition's views from its
  clock tree stage, not from the routed partition; the top was balanced to
  346.2 ps of partition latency at SS.
- The top's flow sessions leave `scan_en` free, so its paths into the APB
  registers show as the worst setup there (-255.1 ps in CT1); the sign-off
  modes hold it by case analysis.
- The top's crossing constraints count `scan_en`'s input delay from the
  register clock latency while the crossing's maximum delay ignores it, so
  the flow's free `scan_en` reaches the `pclk` registers' scan enables as a
  false miss; the partition's inputs carry no transition limit, so long
  command nets such as `wr_row` reached 3.5 ns of slew at a trial global
  route of the top.
- The top's clock taps are set with placement estimates and moved by up to
  64 ps in a trial global route; a routed leaf of the exchange's tree
  detoured to 311 um there.
- In the flat run on placed databases (estimated parasitics, ideal clocks),
  an inverter at the top drove a partition's `hold_select` pin with a
  1.06 ns slew that the partition's view hides; it has not been judged again
  on the fenced partition.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `oc_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two SRAM macros under their LEF pin names |
| `tb/` | reference model and self-checking top-level bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan check and the flow's path report |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the plan, the interface specification, the design review, the integration notes, the partition budgets, the north-edge pin order and the bus plan |
| `runs/` | table of runs, run records, layout pictures |
| `tests/cases/` | inputs that the project's own checks use |

## Building

`make place` builds both levels from the RTL to detailed placement under
`build/`. `make part-final` and `make top-final` continue each level through
the clock tree, global and detailed routing to the final database, SPEF and
GDS. `make handoff` writes the views for chip integration under
`build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists with scan,
SPEF, and SDC in `func` and `shift`, for both levels, with a README that
names their sources). Views that rest on the register files' and uniform
memories' typical-only models give estimates. `make signoff` does all of
that and then runs `signoff` on the partition and the top and the project's
own checks below. A stage reruns only
when the content of its inputs changes. `THREADS` sets the thread count of
the placement stages and `ROUTE_THREADS` that of the clock tree and routing
stages (both 8 by default), and runs repeat exactly at a fixed count.

The top is floorplanned and placed with the partition's views written from
its placed database. Its clock tree and routing use the views written from
the partition's clock tree stage, so that the top is built while the
partition is routed. The top's repair stage (`make top-eco`), its finish and
its sign-off use the views written from the routed partition. Each level has
a repair stage on its routed database (`make part-eco`, `make top-eco`): it
extracts the routed wires, repairs slew, load, setup and hold, legalizes
only the new and resized cells, and routes the whole level again with the
routing stages' settings. Rerouting only the repaired nets was tried on the
partition and did not serve (record E2 in `runs/`). The LEFs of the placed
and the routed partition must be identical, and the build stops if they are
not.

## Tests

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition's flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), a case that plants each of those four faults and
requires the checks to catch it, the floorplan check on the placed partition
and on two cases that must fail (one macro lifted off the south edge, one
pin moved under a supply strap), and
`signoff run --early` at both levels. At the top, the early run has no
partition views in CI, so paths into the partitions are not judged there (its
notes say so). It ends with a line `ci: N passed, N failed`.

## The project's own checks

`signoff` does not trace scan chains, simulate the netlists in four states,
time the two levels flat, or judge every target of the specification. These
checks do, and `make signoff` runs them after the two `signoff` runs. Each
exits non-zero on a failure, and each has bad inputs in `tests/cases/` that
it must reject.

| Command | Checks | Bad inputs |
| --- | --- | --- |
| `make scan-sim` | traces every chain of both levels in the database (at most 1,000 flops, one clock and edge, no flop left out), then shifts a pattern through every chain in Verilator at the 10 ns shift period and requires it at `scan_out` after exactly the traced length and inversion; asserts that `scan_en` is steady for 10 shift cycles around each change, the condition under which the flow's multicycle on `scan_en` holds | `make sim-cases` |
| `make four-state` | Icarus simulation of each level's netlist with minimum-length resets and a little traffic; no control output may be X or Z after reset | `make sim-cases` |
| `make flat-timing` | both levels' final netlists and SPEF from the `signoff` runs in one `sta` session a corner and mode, the partitions by `read_spef -path`; worst setup and hold inside a partition, inside the top and across the boundary, and each long bus's slack | `make flat-cases` |
| `make targets` | partition utilization, plain channels, SLVT share, the sum of both levels' IR drops and the flat clock spread | `make targets-cases` |
| `make pin-order` | writes the north pin table into `doc/` from the top database; fails on a north port that is missing or off the north edge, or on two pins overlapping on one layer | `make pin-order-cases` |
| `make bus-plan` | writes the bus table into `doc/` from the flat run and both databases; fails on a missing input or a bus without a slack figure | `make bus-plan-cases` |

The simulations use the kit's RVT models for every flavour and no delays
beyond 10 ps on each flop output, so timing in shift mode is left to STA.
`make flat-estimated` runs the flat timing on the placed databases with
estimated parasitics and ideal clocks, for work on the scripts only.

## Tools

The project needs the tools installed on the chip machine image: `signoff`
(the sign-off command, configured in `signoff/`), Yosys with `read_slang`,
OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout, tcllib (its
`json` package), GNU make and `taskset`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
