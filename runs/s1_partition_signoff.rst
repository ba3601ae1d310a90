S1: the partition's first full sign-off run
===========================================

S1 ran ``signoff run signoff/khiva_part.toml --record`` at commit 4c53ea3 on
the partition's final database, GDS and views of D2. It took 18 minutes and
ended with ``SIGNOFF FAIL``: 14 checks passed, 13 failed or could not run,
and 7 did not apply.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst item
   * - lock, design, bench, coverage, mutants, size, crossings, placement, macros, grid, corners, parasitics, sdc, exceptions
     - pass
     -
   * - structure
     - fail
     - 8 undriven pins: ``rclk`` and ``wclk`` of the four ``u_bankN/u_sram_hi`` macros
   * - constrained
     - fail
     - the same four ``rclk`` pins have no clock, so 576 macro inputs are unconstrained
   * - equiv, rtl
     - fail
     - every register differs, because the configuration had no ``[[inserted]]`` entry for scan, and the 8 open macro clock pins
   * - gatesim
     - fail, 0 of 24
     - ``shuffle_oldest`` in ``oc_bank_sched`` fails at 1 ns from each random start
   * - power, ir
     - error
     - the workload fails on the final netlist (operand slot 0 source 0 at edge 682), so there is no power figure
   * - slack
     - fail
     - setup -0.702 ns at FF and -0.698 ns at SS (``rdata_out[23]`` of ``u_bank0/u_sram_lo`` to ``xchg_out_data[23]``), 1,537 of 12,610 endpoints at SS; hold -0.020 ns on scan SI
   * - electrical
     - fail
     - 810 pins over the 0.32 ns slew limit at SS, worst 1.454 ns at ``output1077/A``
   * - clocks
     - fail
     - port skew 60.5 ps against 50 ps on 2 of 3,149 port registers; clock slew 93.5 ps against 60 ps at TT on 2 pins
   * - routing
     - fail
     - the router's 492 markers, among them 98 shorts
   * - drc
     - fail
     - 8 markers in M4.AUX.3, M4.S.2 and M5.S.2, on the 36 of 168 windows that the deck ran
   * - lvs
     - fail
     - 52 shorts, at the router's markers
   * - antenna, frozen, rebuilt, levels, goals, faults, record
     - not applicable
     - the kit has no antenna rules; the record was written to ``runs/signoff.csv``

Causes
------

**Open register file clocks.** The clock tree stage takes the register
files' clock pins off the net and hangs them on a buffer per bank and port.
It grouped them with ``dict lappend`` under the bank alone, so each bank's
list read back as a dictionary with repeated keys and gave one macro per
port. The upper macros of all four banks were left with open ``rclk`` and
``wclk``, which broke structure, constrained, equiv, rtl and the netlist
simulation behind power and ir. The stage now groups by bank and port and
stops with FLW-0032 if any register file clock pin is left without a net.
That check fails on D2's routed database:

::

  [ERROR FLW-0032] u_bank0/u_sram_hi/u_macro/wclk has no clock after the register file taps

**Scan in the comparisons.** The configuration now lists the stitched scan
in an ``[[inserted]]`` entry that holds ``scan_en`` low.

**Assertions before the first reset.** The bench starts the netlist from a
random state with ``rst_n`` high and resets it later. The RTL's concurrent
assertions are disabled only while ``rst_n`` is low, so they judge the
random state in the first cycle. They need to wait for a first reset, which
is an RTL change after the freeze.

**Routing load.** Slack, electrical, routing, drc and lvs all come from D2's
crowded bank channels and crossbar band (see the D2 record).

Not run: a second full run after these fixes. The partition must be rebuilt
from its clock tree stage for the clock fix.

S1b: after the configuration entries
------------------------------------

``signoff run signoff/khiva_part.toml --only structure,equiv,rtl --out
build/signoff/khiva_part.fix`` at commit 3f734eb, on the same database,
with scan listed under ``[[inserted]]``. Every register now matches the
synthesised netlist with ``scan_en`` held low. What is left is the 8 open
register file clock pins in all three checks, and in rtl 268 ``opd_data``
registers of ``u_operand_out`` whose next state differs from the RTL. These
were not traced further; the open clocks of the upper macros feed them.
