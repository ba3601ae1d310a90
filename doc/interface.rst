Khiva-OC interface specification
================================

Khiva-OC is the operand collector of one shader core. It accepts a pair of
decoded instructions per cycle from the warp scheduler, reads their sources
from a 32 KB banked vector register file and a 4 KB uniform register file,
applies lane swizzles and cross-quad shuffles, and drives both instructions'
operands to the ALU lanes on a 3,072-bit bus. It writes two ALU results per
cycle back into the vector register file, and carries the L1 load-return bus
through two register stations.

This document specifies what is seen at the ports and registers. It is the
reference for the testbench and the transaction-level model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Description
   * - ``clk``
     - clock
     - Core clock, 1.0 GHz. Every port except APB is sampled and driven on its rising edge.
   * - ``pclk``
     - clock
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - reset, active low, asynchronous
     - Resets the ``clk`` domain. Minimum low time 2 ns, with ``clk`` and ``pclk`` running.
   * - ``presetn``
     - reset, active low, asynchronous
     - Resets the ``pclk`` domain. Minimum low time 10 ns, with ``clk`` and ``pclk`` running.

Each reset may be asserted alone, or together with the other, at any time.
The minimum lengths cover the reset synchronizers of both domains and the
request handshake between them, as described under Resets below. ``pclk``
may stop while no APB access is under way, and ``clk`` while no pair or result
is in flight and no ``clk`` register access is under way or made. In scan
shift mode (``scan_en`` high) both clocks run at 100 MHz and the functional
behaviour is not defined.

Ports
-----

Issue
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``iss_valid``
     - in
     - 1
     - A pair is offered.
   * - ``iss_ready``
     - out
     - 1
     - The block accepts the offered pair. Registered, and forced low while ``clk`` logic is in reset.
   * - ``iss_pair``
     - in
     - 136
     - Slot 0 in bits 67:0, slot 1 in bits 135:68.

A pair is accepted at a rising edge of ``clk`` where ``iss_valid`` and
``iss_ready`` are both high. This edge is the acceptance edge of the pair.
The sender holds ``iss_pair`` stable while ``iss_valid`` is high and the pair
has not been accepted. ``iss_valid`` may fall before its pair is accepted, and
the pair is then not taken. ``iss_ready`` may be high while ``iss_valid`` is
low.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``wb_valid``
     - in
     - 2
     - Result port k carries a result.
   * - ``wb_warp``
     - in
     - 8
     - Warp of result k in bits 4k+3:4k.
   * - ``wb_reg``
     - in
     - 10
     - Destination vector register of result k in bits 5k+4:5k.
   * - ``wb_mask``
     - in
     - 32
     - Lane write mask of result k in bits 16k+15:16k, bit l for lane l.
   * - ``wb_data``
     - in
     - 1,024
     - Data of result k, lane l in bits 512k+32l+31:512k+32l.

Results have no handshake. A result is taken at the rising edge where its
``wb_valid`` bit is high. This edge is the arrival edge of the result.

Operands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``opd_valid``
     - out
     - 2
     - Slot k of a pair is delivered in this cycle.
   * - ``opd_warp``
     - out
     - 8
     - Warp of slot k in bits 4k+3:4k.
   * - ``opd_tag``
     - out
     - 16
     - Tag of slot k in bits 8k+7:8k.
   * - ``opd_data``
     - out
     - 3,072
     - Operand of source s of slot k, lane l, in the 32 bits starting at bit ((3k+s)*16+l)*32.

All operand outputs are registered. The ALU side has no ready and never stalls
the bus. ``opd_warp``, ``opd_tag`` and ``opd_data`` of slot k are defined only
in a cycle in which ``opd_valid[k]`` is high.

APB
~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_sel``
     - in
     - 1
     - Select.
   * - ``apb_enable``
     - in
     - 1
     - Access phase.
   * - ``apb_write``
     - in
     - 1
     - Write access.
   * - ``apb_addr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_wdata``
     - in
     - 32
     - Write data.
   * - ``apb_rdata``
     - out
     - 32
     - Read data, valid in the cycle that completes a read, zero otherwise.
   * - ``apb_ready``
     - out
     - 1
     - Completes the access. Forced low while ``pclk`` logic is in reset.
   * - ``apb_slverr``
     - out
     - 1
     - The completing access failed. Low except together with ``apb_ready``.

The protocol is the usual AMBA APB with wait states. An access completes at
the rising edge of ``pclk`` in its access phase where ``apb_ready`` is high.
An access that stays in the ``pclk`` domain completes in its second
access-phase cycle (one wait state). Those are the accesses to ``pclk``
registers, reads of ``UNIFORM_WRITE``, and accesses that fail without
reaching the ``clk`` domain (no register at the address, a write to a
read-only register, or a ``clk`` register with ``CORE_READY`` 0 at the end of
its first access-phase cycle). Every other access completes at the latest in
its eighth access-phase cycle, unless ``presetn`` is asserted. ``apb_wdata``
is read only in a write.

Load return
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ldret_in_valid``
     - in
     - 1
     - A load-return beat enters from the south.
   * - ``ldret_in_data``
     - in
     - 512
     - Beat data.
   * - ``ldret_out_valid``
     - out
     - 1
     - The beat leaves to the north.
   * - ``ldret_out_data``
     - out
     - 512
     - Beat data.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 38
     - Chain inputs. Chains 0 to 5 are the top level's, chain 6+8p+c is chain c of partition p.
   * - ``scan_out``
     - out
     - 38
     - Chain outputs, numbered as ``scan_in``.

Issue slot format
-----------------

Each slot holds one instruction in 68 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``valid``
     - The slot holds an instruction.
   * - 4:1
     - ``warp``
     - Warp number, 0 to 15.
   * - 12:5
     - ``tag``
     - Returned unchanged on ``opd_tag``.
   * - 28:13
     - source 0
     - Source descriptor, see below.
   * - 44:29
     - source 1
     - Source descriptor.
   * - 60:45
     - source 2
     - Source descriptor.
   * - 61
     - ``shuffle_en``
     - Source 0 is shuffled across lanes.
   * - 63:62
     - ``shuffle_mode``
     - 0 index, 1 up, 2 down, 3 xor.
   * - 67:64
     - ``shuffle_lane``
     - Lane number or lane distance for the shuffle.

A source descriptor is 16 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - 0 none, 1 vector register, 2 uniform register, 3 reserved.
   * - 7:2
     - ``reg``
     - Register number. A vector source uses bits 4:0 and ignores bit 5. A uniform source uses all six bits.
   * - 15:8
     - ``swizzle``
     - Quad lane select, two bits per lane of a quad. Lane q of each quad takes lane ``swizzle[2q+1:2q]`` of the same quad. The identity is 0xE4.

Register organisation
---------------------

A vector register holds 16 lanes of 32 bits. There are 16 warps of 32 vector
registers. Register r of warp w lies in bank ``(r[1:0] + w[1:0]) mod 4`` at
row ``{w, r[4:2]}``. Each bank reads one row and writes one row per cycle.

A uniform register holds 32 bits and is the same for all lanes. There are 64
uniform registers per warp. Uniform register u of warp w lies in uniform
memory ``u[1]``, word ``{w, u[5:2]}``, in the low half of the 64-bit word if
``u[0]`` is 0 and in the high half otherwise. Each uniform memory performs one
read or one write per cycle.

Both register files keep their contents through either reset. Their contents
after power-up are undefined.

Operand values
--------------

The operand of source s of a valid slot, in lane l, is computed as follows.

1. A source of kind none or reserved gives 0 in every lane. Its shuffle and swizzle have no effect.
2. A uniform source gives the value of the uniform register in every lane. Its shuffle and swizzle have no effect, and it never uses the exchange.
3. A vector source first reads register ``reg[4:0]`` of the slot's warp in all 16 lanes, giving v.
4. If s is 0 and ``shuffle_en`` is set, v is shuffled: lane m takes lane ``src(m)`` of v, where for lane value n = ``shuffle_lane``

   * index: ``src(m) = n``
   * up: ``src(m) = m - n`` if ``m >= n``, else m
   * down: ``src(m) = m + n`` if ``m + n <= 15``, else m
   * xor: ``src(m) = m xor n``

5. The swizzle is applied last. Lane l = 4q + i takes lane 4q + ``swizzle[2i+1:2i]`` of the shuffled value.

A source that is a shuffled vector register is called a shuffled source. Only
source 0 of a slot can be one.

Read pipeline and latency
-------------------------

Pairs are delivered in acceptance order, one pair per cycle at most, with both
slots of a pair in the same cycle. A slot whose ``valid`` bit is clear is not
read and its ``opd_valid`` bit is low when its pair is delivered. A pair with
neither slot valid is accepted, produces no output and delays no other pair.

The latency of a pair is the number of ``clk`` cycles from its acceptance edge
to the rising edge after which its ``opd_valid`` bits are high. The reads of a
pair are scheduled per bank, oldest pair first. A pair has no bank conflict
when its vector sources lie in distinct banks and its uniform sources in
distinct uniform memories. In traffic without bank conflicts the latencies are
as follows.

.. list-table::
   :header-rows: 1

   * - Pair
     - Latency (cycles)
     - Limit
   * - No shuffled source, nothing ahead of it delayed
     - 5
     - 7
   * - No shuffled source, behind a pair with a shuffled source
     - at most 7
     - 7
   * - One shuffled source
     - 7
     - 9
   * - Two shuffled sources
     - 8
     - 9

The exchange moves one shuffled source per cycle, so ``iss_ready`` is low in
the cycle after a pair with two shuffled sources is accepted. A bank conflict
delays its pair by one cycle for each read that waits, and delays the pairs
behind it by the same amount. The throughput is one pair per cycle for pairs
whose sources ask each bank and each uniform memory for at most one read per
cycle on average over any two consecutive pairs, and whose pairs carry no
shuffled source.

Write-back
----------

A result arriving at edge n is written into its bank at edge n+2, or at edge
n+3 if it waits. A read of the register by the block sees the result if the
read is made at edge n+3 or later (n+4 if the result waited). The write-back
latency of a result is 3 if it did not wait and 4 if it did.

Each bank writes one result per cycle and holds one more in a queue. At each
edge the candidates for a bank are, oldest first, the result waiting in its
queue and then the results arriving for that bank, port 0 before port 1. The
first candidate is written, the second waits, and a third is dropped. A
result dropped from a full queue at arrival edge n sets ``ERROR.WB_OVERRUN``
at edge n+2. Results dropped by a reset do not set it.

The ALU side keeps to this rule: in any k consecutive cycles, at most k+1
valid results address one bank. Under that rule no result waits more than one
cycle and none is dropped. The rule holds at ``wb_`` when the warp scheduler
issues at most k+1 destinations in one bank in any k consecutive delivered
pairs and the ALU returns each pair's results a fixed number of cycles after
its operands. Because pairs are delivered in order and at most one per cycle,
any k consecutive delivery cycles hold at most k consecutive pairs. A pair
with neither slot valid is accepted but never delivered, so it is left out of
the count.

A result with an all-zero mask is queued like any other result and changes no
lane. Two results to the same register are written in queue order, so the
later one wins in the lanes that both write.

Ordering of reads and writes
----------------------------

A pair accepted at or after the arrival edge of a result reads the result's
value. A pair accepted before the arrival edge reads the register's value
either before or after that result: the order is free. A pair without bank
conflicts, accepted at edge a, reads its vector registers at edge a+4, which
the testbench can use to measure the write-back latency of a result.

A pair accepted after an APB write to ``UNIFORM_WRITE`` has completed reads
the new uniform value. A pair accepted before completion reads the old or the
new value.

Uniform memories and APB writes
-------------------------------

Software writes the uniform registers over APB, one 64-bit word at a time: it
writes ``UNIFORM_ADDR``, ``UNIFORM_DATA_LO`` and ``UNIFORM_DATA_HI``, then
writes any value to ``UNIFORM_WRITE``. That access completes once the word has
been written into its uniform memory. An APB write takes the uniform memory's
cycle ahead of every read, and delays the reads of that memory by one cycle.

APB registers
-------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Description
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x4B4F0100.
   * - 0x004
     - ``STATUS``
     - RO
     - pclk
     - Bit 0 ``CORE_READY``: the ``clk`` domain is out of reset and accepts APB accesses. Other bits read 0.
   * - 0x008
     - ``ERROR``
     - RW1C
     - clk
     - Bit 0 ``WB_OVERRUN``: a result was dropped from a full queue. Writing 1 clears the bit. Other bits read 0.
   * - 0x00C
     - ``PAIR_COUNT``
     - RO
     - clk
     - Pairs accepted since the ``clk`` domain left reset, modulo 2^32.
   * - 0x010
     - ``STALL_COUNT``
     - RO
     - clk
     - Cycles from edge 5 of the core reset release on with ``iss_valid`` high and ``iss_ready`` low, modulo 2^32.
   * - 0x020
     - ``UNIFORM_ADDR``
     - RW
     - pclk
     - Bits 8:5 warp, bits 4:0 ``u[5:1]`` of the uniform register pair. Other bits read 0.
   * - 0x024
     - ``UNIFORM_DATA_LO``
     - RW
     - pclk
     - Value for uniform register ``{u[5:1], 0}``.
   * - 0x028
     - ``UNIFORM_DATA_HI``
     - RW
     - pclk
     - Value for uniform register ``{u[5:1], 1}``.
   * - 0x02C
     - ``UNIFORM_WRITE``
     - WO
     - clk
     - A write stores ``UNIFORM_DATA_HI`` and ``UNIFORM_DATA_LO`` into the word that ``UNIFORM_ADDR`` names. Reads return 0.

``pclk`` registers reset to 0 on ``presetn``, except ``CORE_READY``, which
``presetn`` does not change. ``clk`` registers reset to 0 on ``rst_n``. A
counter read returns its value in some cycle during the access. A ``STATUS``
read returns ``CORE_READY`` as it is at the end of its first access-phase
cycle.

An access completes with ``apb_slverr`` high when it addresses no register,
writes a read-only register, or addresses a ``clk`` register and
``CORE_READY`` is 0 at any time from the end of its first access-phase cycle
to its completion. A failed access has no effect, except a write under way
when ``rst_n`` falls (see Resets). A read that fails returns 0.

Load-return stations
--------------------

A beat sampled on ``ldret_in_valid`` and ``ldret_in_data`` at rising edge n
is driven on ``ldret_out_valid`` and ``ldret_out_data`` from edge n+1 to edge
n+2, so the receiver samples it at edge n+2, exactly two cycles later. When
``ldret_out_valid`` is low, ``ldret_out_data`` holds the last valid beat. The
stations belong to the L1 and have no reset. ``rst_n`` does not affect the
bus. ``ldret_out_valid`` is unknown after power-up until two edges after
``ldret_in_valid`` is first low, and the L1 holds ``ldret_in_valid`` low
during its own reset.

Resets
------

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

Assertion is seen at once: ``iss_ready`` and ``opd_valid`` fall as soon as
``rst_n`` falls, and results arriving from then on are dropped. Results that
arrived before ``rst_n`` fell are written. Pairs accepted before ``rst_n``
fell and not yet delivered are lost. Counters and ``ERROR`` clear.

Release takes five rising edges of ``clk``. Counting from the first rising
edge after ``rst_n`` rises as edge 1, results arriving at edge 5 or later are
written, and ``iss_ready`` is high after edge 5, so the first pair is accepted
at edge 6 if ``iss_valid`` is high. The constraints bound the path from
``rst_n`` to the reset synchronizer only to 1,000 ps, so a rise of ``rst_n``
may be seen at one ``clk`` edge or the next when it comes within 1,000 ps
plus the synchronizer flop's recovery time before the edge. That window is as
long as the ``clk`` period, so for any rise every count here may be one later.

An access to a ``clk`` register that is under way when ``rst_n`` falls
completes with ``apb_slverr``. A write to ``ERROR`` that the ``clk`` domain
had already performed stands. A write to ``UNIFORM_WRITE`` either stands or
has no effect, and if it stands, its word is written at the latest at the
first ``clk`` edge after ``rst_n`` falls and no other word changes. Any other
such access has no effect. Accesses to ``pclk`` registers complete normally.
``CORE_READY`` falls as soon as ``rst_n`` falls, and rises within four
``pclk`` cycles after the ``clk`` domain has left reset. After a core reset,
the ``clk`` domain ignores an APB request until it has seen the request line
low, so an access that was reported as failed never takes effect later.

APB reset (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~

``apb_ready`` falls as soon as ``presetn`` falls. The ``pclk`` logic leaves
reset at the second rising edge of ``pclk`` after ``presetn`` rises, and
``apb_ready`` is low until then. An access whose setup phase is on the first
rising edge after ``presetn`` rises therefore completes one cycle later than
stated under APB, in its third access-phase cycle. The path from ``presetn``
to its synchronizer has the same 1,000 ps bound, so a rise of ``presetn``
that comes within 1,000 ps plus the synchronizer flop's recovery time before
a ``pclk`` edge may be seen at that edge or the next, and the counts here may
then be one ``pclk`` cycle later.

An access under way when ``presetn`` falls is abandoned. A write to ``ERROR``
or ``UNIFORM_WRITE`` under way then takes effect or not. A uniform write that
takes effect stores the values that ``UNIFORM_ADDR`` and the data registers
held before ``presetn`` fell, so the addressed word gets the new value or
keeps the old one, and no other word changes. After ``presetn`` rises, a new
``clk`` access starts only once the previous one has finished in the ``clk``
domain. ``presetn`` does not affect the ``clk`` domain.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of the same bank row at the same edge
     - The read returns the old row.
   * - Two results for one register in one cycle
     - Port 0 is written first, then port 1. Port 1 wins in the lanes both write.
   * - Two results for one bank in one cycle
     - Port 0 is written, port 1 waits one cycle.
   * - A third result for a bank whose queue is full
     - Dropped, ``ERROR.WB_OVERRUN`` set.
   * - Two sources of one pair in one bank, or in one uniform memory
     - Read in successive cycles in source order, slot 0 sources 0 to 2 then slot 1 sources 0 to 2, except that a shuffled source waiting for the exchange lets later reads of its bank, of its own pair or of younger pairs, go first.
   * - Sources of different pairs in one bank, or in one uniform memory
     - The older pair's read goes first, except that a shuffled source waiting for the exchange lets later reads of its bank, of its own pair or of younger pairs, go first.
   * - Two shuffled sources waiting for the exchange
     - The older one goes first, the other waits a cycle.
   * - An APB uniform write and uniform reads of the same memory
     - The write goes first. Pairs accepted before completion read the old or the new value.
   * - Shuffle or swizzle on a uniform source
     - No effect.
   * - Shuffle or swizzle on a source of kind none or reserved
     - No effect, the operand is 0.
   * - ``reg[5]`` set on a vector source
     - Ignored.
   * - A slot with ``valid`` clear
     - Not read, ``opd_valid`` low for that slot.
   * - Results while ``rst_n`` is low or within the release
     - Dropped without setting ``ERROR.WB_OVERRUN``, see Resets.
