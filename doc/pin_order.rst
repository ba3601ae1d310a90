Khiva-OC north edge pin order
=============================

The north edge of ``khiva_oc`` carries the operand bus to the ALU lanes, the
result bus from them and the load-return output, 4,687 pins in all. The four
partitions stand in one row under this edge, ``u_part0`` in the west serving
lanes 0 to 3 up to ``u_part3`` in the east serving lanes 12 to 15. Each is
135 um wide, with an 8 um channel between two partitions and at both ends of
the row. The channels are numbered 0 at the west end to 4 at the east end, so
channel 2 is the centre one, between ``u_part1`` and ``u_part2``.

Port names and bit numbering are those of the Khiva-OC interface
specification, section Ports. In the formulas below, k is the slot or result
port, s the source within the slot, L the lane (0 to 15), l the lane within
its partition (0 to 3) and b the bit within the lane.

Operands and results
--------------------

The operand and result pins of a lane lie over the partition that serves the
lane. Each top pin stands straight above the partition pin that it connects
to, on the same layer, so that the connection runs north through the port
buffers in the strip between the partitions and the die edge. Within
partition p, the pins run west to east in this order:

#. Lane by lane, local lanes 0 to 3, that is lanes L = 4p to 4p+3.
#. Within a lane, the six operand sources, slot 0 sources 0, 1 and 2 and
   then slot 1 sources 0, 1 and 2, each as 32 bits, bit 0 first:
   ``opd_data`` bit 512(3k+s)+32L+b for b = 0 to 31.
#. Then the two results, port 0 and then port 1, each as its 32 bits
   ``wb_data`` bit 512k+32L+b followed by its mask bit ``wb_mask`` bit
   16k+L.

A lane therefore takes 6 x 32 + 2 x 33 = 258 pins and a partition 1,032
pins. The west end of lane 4p, for example, reads ``opd_data[128p]``,
``opd_data[128p+1]`` and so on to ``opd_data[128p+31]``, then
``opd_data[512+128p]`` to ``opd_data[512+128p+31]``.

Controls and load return
------------------------

The operand and result controls (``opd_valid``, ``opd_warp``, ``opd_tag``,
``wb_valid``, ``wb_warp`` and ``wb_reg``, 46 pins) lie in the centre channel,
on M5 and M3. The load-return output (``ldret_out_valid`` and
``ldret_out_data``, 513 pins) lies on M7, spread evenly from the west edge of
``u_part0`` to the east edge of ``u_part3``, so its pins fall over the
partitions and the channels between them.

Pin table
---------

The table gives every north pin of the database it names, west to east, with
the x position of the pin centre on the north die edge and the partition or
channel below it.

.. include:: pin_order_table.rst
